#!/usr/bin/env python3
# Box declarations of hardened partitions

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Write a partition's ports as an empty box module")
    parser.add_argument("--module", action="append", required=True, help="NAME=NETLIST")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    boxes = []
    for item in arguments.module:
        name, _, path = item.partition("=")
        with open(path) as source:
            text = source.read()

        # Take the header and the port declarations
        match = re.search(rf"\bmodule\s+{re.escape(name)}\s*\((.*?)\);(.*?)\bendmodule\b", text, re.DOTALL)
        if match is None:
            print(f"box_modules: FAIL, no module {name} in {path}")
            return 1
        declarations = re.findall(r"^\s*(?:input|output|inout)\b[^;]*;", match.group(2), re.MULTILINE)
        if not declarations:
            print(f"box_modules: FAIL, module {name} in {path} declares no port")
            return 1
        boxes.append(f"(* blackbox *)\nmodule {name}({match.group(1)});\n" + "\n".join(declarations) + "\nendmodule\n")
        print(f"box_modules: {name} with {len(declarations)} port declarations")

    with open(arguments.out, "w") as out:
        out.write("\n".join(boxes))
    return 0


if __name__ == "__main__":
    sys.exit(main())
