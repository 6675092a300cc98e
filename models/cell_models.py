#!/usr/bin/env python3
# Copies of the kit's cell models for the gate-level bench, one per threshold flavour

import argparse
import os
import re
import sys

# Verilator runs the kit's sequential primitives as blocking assignments in the clock edge's own
# evaluation, so a flop whose D comes from another flop through buffers or inverters alone could take
# that flop's new value on the same edge. Each flop's primitive is therefore replaced by an always block
# with a nonblocking assignment, which updates the output after every flop of the edge has sampled, as an
# RTL register does. Latches, clock gates included, keep the kit's primitive.
FLOP = re.compile(r"^(\s*)altos_dff \((\w+), \w+, (\w+), (\w+), \w+\);\s*$")
FLOP_SET_RESET = re.compile(r"^(\s*)altos_dff_sr_0 \((\w+), \w+, (\w+), (\w+), (\w+), (\w+), \w+\);\s*$")
PRIMITIVE_INSTANCE = re.compile(r"^\s*(altos_\w+)\s*\(")
KEPT = {"altos_latch", "altos_dff_err", "altos_dff_sr_err"}

FLAVOURS = {"": "_ASAP7_75t_R", "L_": "_ASAP7_75t_L", "SL_": "_ASAP7_75t_SL"}


def flop(indent, output, clock, data):
    return [
        f"{indent}reg state;",
        f"{indent}always @(posedge {clock}) state <= {data};",
        f"{indent}assign {output} = state;",
    ]


# Reset wins over set, as in the kit's table
def flop_set_reset(indent, output, clock, data, set_input, reset_input):
    return [
        f"{indent}reg state;",
        f"{indent}always @(posedge {clock} or posedge {set_input} or posedge {reset_input}) begin",
        f"{indent}\tif ({reset_input}) state <= 1'b0;",
        f"{indent}\telse if ({set_input}) state <= 1'b1;",
        f"{indent}\telse state <= {data};",
        f"{indent}end",
        f"{indent}assign {output} = state;",
    ]


def rewrite(path, lines):
    result = []
    flops = 0
    in_primitive = False
    for number, line in enumerate(lines, 1):
        if line.startswith("primitive "):
            in_primitive = True
        elif line.startswith("endprimitive"):
            in_primitive = False
        if in_primitive:
            result.append(line)
            continue
        match = FLOP.match(line)
        if match:
            result.extend(flop(*match.groups()))
            flops += 1
            continue
        match = FLOP_SET_RESET.match(line)
        if match:
            result.extend(flop_set_reset(*match.groups()))
            flops += 1
            continue
        match = PRIMITIVE_INSTANCE.match(line)
        if match and match.group(1) not in KEPT:
            sys.exit(f"cell_models: {path}:{number}: no rewrite for primitive {match.group(1)}")
        result.append(line)
    return result, flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", action="store_true", help="copy the kit's flops unchanged")
    parser.add_argument("folder")
    parser.add_argument("models", nargs="+")
    arguments = parser.parse_args()

    os.makedirs(arguments.folder, exist_ok=True)
    flops = 0
    for path in arguments.models:
        with open(path) as model:
            lines = model.read().splitlines()
        if not arguments.kit:
            lines, count = rewrite(path, lines)
            flops += count
        text = "\n".join(lines) + "\n"
        for prefix, suffix in FLAVOURS.items():
            name = os.path.join(arguments.folder, prefix + os.path.basename(path))
            with open(name, "w") as copy:
                copy.write(re.sub(r"_ASAP7_75t_R\b", suffix, text))

    if arguments.kit:
        print(f"cell models: {len(arguments.models)} files copied unchanged")
    elif flops == 0:
        sys.exit("cell_models: no flop found in the models")
    else:
        print(f"cell models: {len(arguments.models)} files, {flops} flop cells with nonblocking outputs")


if __name__ == "__main__":
    main()
