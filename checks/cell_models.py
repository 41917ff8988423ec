#!/usr/bin/env python3
"""LVT and SLVT simulation models for ASAP7, copied from the kit's RVT models."""

import glob
import os
import re
import sys

# The kit ships Verilog for RVT only, and the flavours share function and pins.
# Primitives stay in the RVT files, which are read beside these copies.
MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule\b", re.M | re.S)


def main():
    source_dir, out_dir = sys.argv[1], sys.argv[2]
    sources = sorted(glob.glob(os.path.join(source_dir, "asap7sc7p5t_*_RVT_*.v")))
    sources.append(os.path.join(source_dir, "empty.v"))
    os.makedirs(out_dir, exist_ok=True)
    for flavour in ("L", "SL"):
        count = 0
        path = os.path.join(out_dir, f"asap7_cells_{flavour}.v")
        with open(path, "w") as out:
            out.write("`timescale 1ns/10ps\n")
            for source in sources:
                with open(source) as text:
                    for match in MODULE.finditer(text.read()):
                        body = match.group(0)
                        out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", body, count=1) + "\n")
                        count += 1
        if count < 200:
            sys.exit(f"only {count} cell models found in {source_dir}")
        print(f"{path}: {count} cells")


if __name__ == "__main__":
    main()
