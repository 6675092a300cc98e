include = "signoff/flexen_dba.limits.toml"
design = "build/flexen_dba_1g1/src/design.json"

# flexen_dba at 1.1 GHz, laid out anew from the corrected sources with the grade's flow, in the
# outline and with the pins of release 1.3

# axi_clk comes from the source of clk, with its rising edges on every other clk rising edge
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/flexen_dba_1g1/synth/synth.v"
def = "build/flexen_dba_1g1/final/flexen_dba_1g1.def"
gds = "build/flexen_dba_1g1/final/flexen_dba_1g1.gds"

[[mode]]
name = "func"
sdc = ["constraints/flexen_dba.func.sdc", "constraints/flexen_dba.sensor_ready.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/flexen_dba.shift.sdc", "constraints/flexen_dba.sensor_ready.sdc"]

# SRAMs from the kit, with our own models
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

# Thermal and voltage sensor, a black box with our own views
[[macro]]
name = "pvt_sensor"
lef = "views/pvt_sensor.lef"
lib = { slow = "views/pvt_sensor_ss.lib", typical = "views/pvt_sensor_tt.lib", fast = "views/pvt_sensor_ff.lib" }
model = ["models/pvt_sensor.sv"]

# Scan flops are swapped in and stitched after the floorplan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in the layout, and scan_out is tied low in the RTL"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n", "sensor_rst_n"]
modes = ["func"]
reason = "each reset pin is asserted asynchronously and released through reset_sync in its own domain"

# Sensor crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_sensor_if.code_toggle"]
reason = "the sensor toggles code_toggle once per new code, and u_regs synchronizes it into the AXI domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_sensor_reset.stage[1]"]
reason = "the sensor domain's reset stage is synchronized into clk by u_sensor_ready_sync, two flops whose level qualifies the code arrival"

[[crossing]]
scheme = "qualified"
from = ["u_sensor_if.code_held*"]
reason = "the held code is loaded into the AXI domain only after the synchronized toggle has changed while the synchronized sensor ready level is high"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.sensor_enable*", "u_regs.sensor_select*"]
reason = "enable and select have one synchronizer each, and select changes only while enable is low"

# The specification's IR target is at SS, 0.63 V, 100 C, which also draws the most current for the
# fixed macro power
[power]
corner = "SS"
workload = "test=workload"

# Report word bits that the specification ignores
[[allow]]
what = "unread_input"
names = ["rpt_data[24]", "rpt_data[25]", "rpt_data[26]", "rpt_data[27]", "rpt_data[28]", "rpt_data[29]", "rpt_data[30]", "rpt_data[31]", "rpt_data[32]", "rpt_data[33]", "rpt_data[34]", "rpt_data[35]", "rpt_data[36]", "rpt_data[37]", "rpt_data[38]", "rpt_data[39]", "rpt_data[40]", "rpt_data[41]", "rpt_data[42]", "rpt_data[43]", "rpt_data[44]", "rpt_data[45]", "rpt_data[46]"]
reason = "bits 46:24 of the report word are reserved and ignored, as doc/interface.rst states"

# Hand-off views of the level, held to the ones that make 1g1-views writes from its final database
[[rebuilt]]
committed = "views/1g1/flexen_dba.lef"
built = "build/flexen_dba_1g1/views/flexen_dba.lef"

[[rebuilt]]
committed = "views/1g1/flexen_dba_*.lib"
built = "build/flexen_dba_1g1/views/flexen_dba_*.lib"

[[rebuilt]]
committed = "views/1g1/spare_cells.csv"
built = "build/flexen_dba_1g1/views/spare_cells.csv"
