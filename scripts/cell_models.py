#!/usr/bin/env python3

import argparse
import os
import re
import sys
from pathlib import Path

MODEL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
FLAVOURS = ["R", "L", "SL"]


def main():
    parser = argparse.ArgumentParser(description="Run-time copies of the kit's cell models for netlist simulation")
    parser.add_argument("--out", required=True, help="folder for the copies and their file list")
    args = parser.parse_args()

    source = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "verilog" / "stdcell"
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    listed = []
    for name in MODEL_FILES:
        path = source / name
        if not path.is_file():
            print(f"missing cell models {path}")
            return 1
        text = path.read_text()

        # The kit models the RVT cells only, and the other flavours have the
        # same function under their own suffix.
        # A flop's output gets 10 ps, so that a clock tree of zero-delay
        # buffers, however deep, still samples the old data at every flop.
        text = re.sub(r"^(\s*)buf \((QN?), ", r"\1buf #(0.01) (\2, ", text, flags=re.MULTILINE)
        for flavour in FLAVOURS:
            copy = out / f"{Path(name).stem}_{flavour}.v"
            copy.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
            listed.append(copy)
    (out / "cells.f").write_text("".join(f"-v {path}\n" for path in listed))
    print(f"{len(listed)} model files in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
