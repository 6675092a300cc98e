rtl/flexen_pkg.sv
rtl/sync_cell.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/sram_128x64.sv
rtl/sram_256x32.sv
rtl/sram_256x64.sv
rtl/sram_regfile_128x64.sv
rtl/rpt_ingress.sv
rtl/bank_xbar.sv
rtl/bank_pipe.sv
rtl/sched_fifo.sv
rtl/sched_sweep.sv
rtl/sched_level_list.sv
rtl/sched_list_reader.sv
rtl/sched_grant.sv
rtl/sched_final.sv
rtl/sched.sv
rtl/map_hec.sv
rtl/map_build.sv
rtl/axil_regs.sv
rtl/sensor_if.sv
rtl/flexen_dba.sv
