"""Design file of flexen_dba_1g1, written from the patched design file of the sources.

Usage: design_json.py SOURCE OUT

The level keeps the block's function, clocks, bench and runs, and takes its own layout settings
and the constraints of release 1.3.
"""
import json
import sys

CLOCKS = {"clk": 0.909, "axi_clk": 1.818, "sensor_clk": 20.0}
FLOW = {
    "config": "flow/flexen_dba_1g1/config.tcl",
    "sdc": [
        "constraints/flexen_dba.func.sdc",
        "constraints/flexen_dba.shift.sdc",
        "constraints/flexen_dba.sensor_ready.sdc",
    ],
}


def main(source, out):
    with open(source) as stream:
        design = json.load(stream)
    periods = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
    if periods != CLOCKS:
        sys.exit(f"design_json.py: clocks {periods} are not the block's {CLOCKS}")
    if design["clocks"][0]["port"] != "clk":
        sys.exit("design_json.py: the bench's period comes from the first clock, which must be clk")
    design["flow"] = FLOW
    with open(out, "w") as stream:
        json.dump(design, stream, indent=1)
        stream.write("\n")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2])
