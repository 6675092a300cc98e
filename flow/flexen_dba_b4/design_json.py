"""Design file of the 4-bank derivative, written from the patched release 1.3 design file.

Usage: design_json.py SOURCE TOP_FILE OUT

SOURCE is the design file of the patched copy of the sources and TOP_FILE the derivative's top,
which instantiates the block at four banks. The derivative keeps the clocks, constraints and bench
runs of 1.3, and takes its own top and layout settings.
"""
import json
import sys

TOP = "flexen_dba_b4"
FLOW = {
    "config": "flow/flexen_dba_b4/config.tcl",
    "sdc": [
        "constraints/flexen_dba.func.sdc",
        "constraints/flexen_dba.shift.sdc",
        "constraints/flexen_dba.sensor_ready.sdc",
    ],
}


def main(source, top_file, out):
    with open(source) as stream:
        design = json.load(stream)
    if design["top"] != "flexen_dba":
        sys.exit(f"design_json.py: the source's top is {design['top']}, not flexen_dba")
    design["top"] = TOP
    design["files"].append(top_file)
    design["flow"] = FLOW
    with open(out, "w") as stream:
        json.dump(design, stream, indent=1)
        stream.write("\n")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    main(*sys.argv[1:])
