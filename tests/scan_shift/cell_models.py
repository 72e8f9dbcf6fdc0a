#!/usr/bin/env python3
"""Simulation models of the ASAP7 cells for every threshold voltage, from the kit's RVT models."""

import argparse
import pathlib
import re

KIT_FILES = [
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
]

PRIMITIVE = re.compile(r"^primitive\s+(\w+).*?^endprimitive\s*$", re.M | re.S)

# Flop and latch outputs get 20 ps, because the kit's zero delay lets a
# flop on a gated clock take its neighbour's new value in the same time
# step, depending on event order.
FLOP_OUTPUT = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="the kit's stdcell Verilog folder")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    primitives = {}
    modules = []
    for name in KIT_FILES:
        text = (pathlib.Path(args.kit) / name).read_text()
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
        text = PRIMITIVE.sub("", text)
        if "SEQ" in name:
            text = FLOP_OUTPUT.sub(r"\1buf #(0.02) (\2, \3);", text)
        modules.append(text)

    with open(args.out, "w") as out:
        out.write("`timescale 1ns/10ps\n")
        for text in primitives.values():
            out.write(text + "\n\n")
        for suffix in ("R", "L", "SL"):
            for text in modules:
                out.write(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + suffix, text))


if __name__ == "__main__":
    main()
