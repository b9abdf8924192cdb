#!/usr/bin/env python3
# Kit cell models at every threshold

import argparse
import pathlib
import re
import sys

# The kit ships four-state models for the RVT cells only. The LVT and SLVT
# cells share their function, so their models are the RVT ones renamed.
THRESHOLDS = ("L", "R", "SL")
MODEL_GROUPS = ("INVBUF", "SIMPLE", "AO", "OA", "SEQ")
CELL_SUFFIX = re.compile(r"_ASAP7_75t_R\b")

# Give flop and latch outputs 20 ps. The models have zero delays, so without
# it a flop behind a clock gate or buffer can take its neighbour's new value
# in the same edge.
FLOP_OUTPUT = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.MULTILINE)


def find_models(model_dir):
    models = []
    for group in MODEL_GROUPS:
        found = sorted(model_dir.glob(f"asap7sc7p5t_{group}_RVT_*.v"))
        if not found:
            sys.exit(f"cell models: no {group} model in {model_dir}")
        models.append(found[-1])
    return models


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="platform folder of the kit")
    parser.add_argument("--out", required=True, help="model file to write")
    args = parser.parse_args()

    model_dir = pathlib.Path(args.kit) / "verilog" / "stdcell"
    parts = []
    modules = 0

    # rename every model for each threshold
    for path in find_models(model_dir):
        text = path.read_text()
        if "_SEQ_" in path.name:
            text = FLOP_OUTPUT.sub(r"\1buf #0.02 (\2, \3);", text)
        for threshold in THRESHOLDS:
            parts.append(f"// {path.name}, threshold {threshold}\n")
            parts.append(CELL_SUFFIX.sub(f"_ASAP7_75t_{threshold}", text))
            modules += text.count("\nmodule ")

    # add the physical-only cells
    empty = (model_dir / "empty.v").read_text()
    physical = re.findall(r"^module (\w+)_ASAP7_75t_R;", empty, re.MULTILINE)
    for threshold in THRESHOLDS:
        for name in physical:
            parts.append(f"module {name}_ASAP7_75t_{threshold};\nendmodule\n")
            modules += 1

    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("".join(parts))
    print(f"cell models: {modules} modules written to {out}")


if __name__ == "__main__":
    main()
