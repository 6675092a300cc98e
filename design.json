{
 "top": "flexen_dba",
 "files": [
  "rtl/flexen_pkg.sv",
  "rtl/sync_cell.sv",
  "rtl/reset_sync.sv",
  "rtl/clock_gate.sv",
  "rtl/sram_128x64.sv",
  "rtl/sram_256x32.sv",
  "rtl/sram_256x64.sv",
  "rtl/sram_regfile_128x64.sv",
  "rtl/rpt_ingress.sv",
  "rtl/bank_xbar.sv",
  "rtl/bank_pipe.sv",
  "rtl/sched_fifo.sv",
  "rtl/sched_sweep.sv",
  "rtl/sched_level_list.sv",
  "rtl/sched_list_reader.sv",
  "rtl/sched_grant.sv",
  "rtl/sched_final.sv",
  "rtl/sched.sv",
  "rtl/map_hec.sv",
  "rtl/map_build.sv",
  "rtl/axil_regs.sv",
  "rtl/sensor_if.sv",
  "rtl/flexen_dba.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.909,
   "target_ns": 0.909
  },
  {
   "port": "axi_clk",
   "period_ns": 1.818,
   "target_ns": 1.818
  },
  {
   "port": "sensor_clk",
   "period_ns": 20.0,
   "target_ns": 20.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "axi_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "sensor_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "flexen_dba_tb",
  "files": [
   "tb/dba_model_pkg.sv",
   "tb/flexen_dba_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases/exact_contracts.hex",
   "tests/cases/exact_profiles.hex"
  ],
  "seconds": 20,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=flood",
   "+test=exact",
   "+test=overhead",
   "+test=forward",
   "+test=wrap",
   "+test=overload",
   "+test=full",
   "+test=resets",
   "+test=reset_commands",
   "+test=registers",
   "+test=races"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "tb/dba_model_pkg.sv",
 "macros": [
  "fakeram_256x64",
  "fakeregfile_128x64",
  "fakeram7_128x64",
  "fakeram7_256x32",
  "pvt_sensor"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/flexen_dba/config.tcl",
  "sdc": [
   "constraints/flexen_dba.func.sdc",
   "constraints/flexen_dba.shift.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
