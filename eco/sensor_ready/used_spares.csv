# Spare cells of release 1.2 that release 1.3 puts to use, under their unchanged names
instance,cell,island,use
spare_17_dff_1,SDFHx1_ASAP7_75t_R,17,first_stage
spare_17_dff_0,SDFHx1_ASAP7_75t_R,17,chain_flop
spare_18_inv_1,INVx1_ASAP7_75t_R,18,logic
spare_18_ao22,AO22x1_ASAP7_75t_R,18,logic
spare_08_inv_0,INVx1_ASAP7_75t_R,08,end_inverter
