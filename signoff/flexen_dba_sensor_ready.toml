include = "signoff/flexen_dba.limits.toml"
design = "build/flexen_dba_sensor_ready/src/design.json"

# axi_clk comes from the source of clk, with its rising edges on every other clk rising edge
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/flexen_dba_sensor_ready/synth/synth.v"
def = "build/flexen_dba_sensor_ready/final/flexen_dba.def"
gds = "build/flexen_dba_sensor_ready/final/flexen_dba.gds"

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
reason = "the sensor domain's reset stage is synchronized into clk by two flops, spare_17_dff_1 and spare_17_dff_0 (u_sensor_ready_sync in the RTL), whose level qualifies the code arrival"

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

# Against the released 1.2 database. The fix is made on metal alone: every cell of 1.2, spares and
# fillers included, keeps its place, and the supply grid keeps its wiring.
[frozen]
start = "build/flexen_dba_spare/final/flexen_dba.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "placement", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]

# Written before the layout run: no cell added, removed, resized or moved, and 15 nets routed again
# (doc/plan.rst lists them)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 15

# Hand-off views of release 1.3, held to the ones that make sensor-ready-views writes from the ECO's database
[[rebuilt]]
committed = "views/sensor_ready/flexen_dba.lef"
built = "build/flexen_dba_sensor_ready/views/flexen_dba.lef"

[[rebuilt]]
committed = "views/sensor_ready/flexen_dba_*.lib"
built = "build/flexen_dba_sensor_ready/views/flexen_dba_*.lib"
