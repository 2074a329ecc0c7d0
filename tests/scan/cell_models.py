#!/usr/bin/env python3
import argparse
import glob
import os
import re

SUFFIXES = ("R", "L", "SL")


def main():
    parser = argparse.ArgumentParser(description="Cell models of every threshold voltage for the shift simulation.")
    parser.add_argument("out")
    parser.add_argument("--clock-to-q", default="0.05", help="ns added at every flop output")
    args = parser.parse_args()
    folder = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "verilog", "stdcell")

    modules = []
    primitives = {}
    for path in sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_RVT_*.v"))):
        text = open(path).read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        modules += re.findall(r"^module\s+\w+_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M)

    # The kit's flops have no clock-to-output delay. A small one keeps a flop behind
    # a clock gate, whose edge comes a few zero-time steps late, from taking its
    # neighbour's new value, whatever order a simulator takes the events in.
    delayed = []
    for module in modules:
        if "altos_dff" in module:
            module = re.sub(r"\bbuf\s*\((Q|QN),", rf"buf #{args.clock_to_q} (\1,", module)
        delayed.append(module)

    with open(args.out, "w") as f:
        f.write("`timescale 1ns/1ps\n")
        for text in primitives.values():
            f.write(text + "\n")
        for suffix in SUFFIXES:
            for module in delayed:
                f.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", module) + "\n")
    print(f"cell_models: {len(delayed)} cells in {len(SUFFIXES)} threshold voltages, {len(primitives)} primitives")


if __name__ == "__main__":
    main()
