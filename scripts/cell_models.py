#!/usr/bin/env python3
# Cell models for every threshold

import argparse
import glob
import os
import re
import sys

FLAVORS = ("R", "L", "SL")


def main():
    parser = argparse.ArgumentParser(description="Write the kit's cell models once for each threshold flavor.")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    # Take the kit's RVT models, which the other flavors share in function, and its empty physical cells
    sources = sorted(glob.glob(os.path.join(arguments.kit, "asap7sc7p5t_*_RVT_*.v")))
    sources.append(os.path.join(arguments.kit, "empty.v"))
    if len(sources) < 2 or not os.path.exists(sources[-1]):
        print(f"cell_models: FAIL, no RVT cell models in {arguments.kit}")
        return 1

    # Rename each module for its flavor
    # Primitive definitions stand behind `ifdef guards in each file, so the copies compile together.
    parts = []
    modules = 0
    for flavor in FLAVORS:
        for path in sources:
            with open(path) as source:
                text = source.read()
            renamed, count = re.subn(r"\b(\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{flavor}", text)
            modules += len(re.findall(r"^\s*module\s", renamed, re.MULTILINE))
            parts.append(f"// {os.path.basename(path)} as flavor {flavor}\n{renamed}\n")

    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output, "w") as sink:
        sink.write("".join(parts))
    print(f"cell_models: {modules} cell modules from {len(sources)} files in {len(FLAVORS)} flavors, {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
