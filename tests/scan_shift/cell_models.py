#!/usr/bin/env python3
"""Write the kit's cell models for every threshold flavour into one file."""

import argparse
import pathlib
import re
import sys

MODULE = re.compile(r"^module\s+\w+.*?^endmodule\b", re.MULTILINE | re.DOTALL)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, type=pathlib.Path, help="folder of the kit's RVT models")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--flavours", nargs="+", default=["L", "SL"])
    args = parser.parse_args()

    # dff.v redefines the kit's flops for another simulator and would clash
    sources = sorted(path for path in args.kit.glob("*.v") if path.name != "dff.v")
    if not any("SEQ" in path.name for path in sources):
        sys.exit(f"no sequential cell models in {args.kit}")

    parts = []
    for path in sources:
        parts.append(f"// {path.name}\n")
        parts.append(path.read_text())

    # The kit ships RVT only. The other flavours behave alike, so each module is
    # copied under the flavour's name, leaving the shared primitives defined once.
    modules = [match.group(0) for path in sources for match in MODULE.finditer(path.read_text())]
    for flavour in args.flavours:
        for module in modules:
            renamed = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", module)
            parts.append(f"\n`timescale 1ns/10ps\n`celldefine\n{renamed}\n`endcelldefine\n")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("".join(parts))
    print(f"{len(modules)} cells in {len(args.flavours) + 1} flavours written to {args.out}")


if __name__ == "__main__":
    main()
