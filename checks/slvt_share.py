#!/usr/bin/env python3
"""SLVT share of the cells, per level and over the chip, from netlists or DEF."""

import argparse
import os
import re
import sys

CELL = re.compile(r"_ASAP7_75t_(L|SL|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp|DECAP)")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri",
            "parameter", "localparam", "defparam"}
NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(r"^(" + NAME + r")\s*(?:#\s*\(.*?\)\s*)?(" + NAME + r")\s*(?:\[[^\]]*\]\s*)?\(", re.S)


class ParseError(Exception):
    pass


def read_verilog(path):
    """Instances by module: {module: [master, ...]}"""
    with open(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"`[^\n]*", " ", text)
    modules = {}
    for body in re.split(r"\bendmodule\b", text):
        if not body.strip():
            continue
        header = re.search(r"\bmodule\s+(" + NAME + r")", body)
        if not header:
            raise ParseError(f"{path}: text outside a module: {body.strip()[:60]!r}")
        masters = []
        statements = body[header.end():].split(";")[1:]
        for statement in statements:
            statement = statement.strip()
            if not statement or statement.split()[0] in KEYWORDS:
                continue
            match = INSTANCE.match(statement)
            if not match:
                raise ParseError(f"{path}: unparsed statement in {header.group(1)}: {statement[:60]!r}")
            masters.append(match.group(1))
        modules[header.group(1)] = masters
    if not modules:
        raise ParseError(f"{path}: no module")
    return modules


def read_def(path):
    design = None
    masters = []
    inside = False
    entry = ""
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN" and len(words) > 1:
                design = words[1]
            elif words[0] == "COMPONENTS":
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                inside = False
            elif inside:
                entry += " " + line.strip()
                if entry.rstrip().endswith(";"):
                    fields = entry.split()
                    if len(fields) < 3 or fields[0] != "-":
                        raise ParseError(f"{path}: unparsed component {entry.strip()[:60]!r}")
                    masters.append(fields[2])
                    entry = ""
    if design is None or not masters:
        raise ParseError(f"{path}: no DESIGN line or no COMPONENTS")
    return {design: masters}


def pick_source(level, path, stages):
    """A level's build folder stands for its latest stage's DEF, else its synthesized netlist."""
    if os.path.isfile(path):
        return path
    for stage in stages:
        candidate = os.path.join(path, stage, level + ".def")
        if os.path.isfile(candidate):
            return candidate
    candidate = os.path.join(path, "synth", level + ".v")
    if os.path.isfile(candidate):
        return candidate
    raise ParseError(f"no netlist or DEF of {level} under {path}")


def count(level, modules, levels, memo):
    """Logic cells, SLVT cells and the blocks of a level, through its own submodules."""
    if (level, "own") in memo:
        return memo[(level, "own")]
    cells = slvt = 0
    blocks = {}
    macros = {}
    for master in modules[level]:
        if master in levels and master != level:
            blocks[master] = blocks.get(master, 0) + 1
        elif master in modules:
            sub_cells, sub_slvt, sub_blocks, sub_macros = count(master, modules, levels, memo)
            cells += sub_cells
            slvt += sub_slvt
            for name, number in sub_blocks.items():
                blocks[name] = blocks.get(name, 0) + number
            for name, number in sub_macros.items():
                macros[name] = macros.get(name, 0) + number
        elif PHYSICAL.match(master):
            continue
        elif CELL.search(master):
            cells += 1
            slvt += master.endswith("_SL")
        else:
            macros[master] = macros.get(master, 0) + 1
    memo[(level, "own")] = (cells, slvt, blocks, macros)
    return memo[(level, "own")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, default=28.0)
    parser.add_argument("--stages", default="final route cts place")
    parser.add_argument("--chip", help="the level that holds the others")
    parser.add_argument("levels", nargs="+", metavar="LEVEL=PATH")
    args = parser.parse_args()

    failed = False
    sources = {}
    for item in args.levels:
        level, _, path = item.partition("=")
        try:
            sources[level] = pick_source(level, path, args.stages.split())
        except ParseError as error:
            print(f"FAIL  SLVT share of {level}: {error}")
            failed = True

    modules = {}
    for level, path in sources.items():
        try:
            found = read_def(path) if path.endswith(".def") else read_verilog(path)
        except (ParseError, OSError, UnicodeDecodeError) as error:
            print(f"FAIL  SLVT share of {level}: {error}")
            failed = True
            continue
        if level not in found:
            print(f"FAIL  SLVT share of {level}: {path} does not define {level}")
            failed = True
            continue
        for name, masters in found.items():
            if name == level or name not in sources:
                modules[name] = masters

    memo = {}
    totals = {}
    for level in sources:
        if level not in modules:
            continue
        cells, slvt, blocks, macros = count(level, modules, set(sources), memo)
        totals[level] = (cells, slvt, blocks)
        share = 100.0 * slvt / cells if cells else 100.0
        verdict = "PASS" if cells and share <= args.limit else "FAIL"
        failed |= verdict == "FAIL"
        others = ", ".join(f"{number} {name}" for name, number in sorted(macros.items()))
        print(f"{verdict}  SLVT share of {level}: {share:.1f}% ({slvt} of {cells} cells"
              f"{', besides ' + others if others else ''}) in {sources[level]}, at most {args.limit:g}%")

    if args.chip:
        if args.chip not in totals:
            print(f"FAIL  SLVT share of the chip: no figure for {args.chip}")
            sys.exit(1)
        cells, slvt, blocks = totals[args.chip]
        parts = [f"{args.chip} {cells}"]
        for name, number in sorted(blocks.items()):
            if name not in totals:
                print(f"FAIL  SLVT share of the chip: {number} copies of {name} without a netlist or DEF")
                sys.exit(1)
            block_cells, block_slvt, _ = totals[name]
            cells += number * block_cells
            slvt += number * block_slvt
            parts.append(f"{number} x {name} {block_cells}")
        share = 100.0 * slvt / cells if cells else 100.0
        verdict = "PASS" if cells and share <= args.limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict}  SLVT share of the chip: {share:.1f}% ({slvt} of {cells} cells: {', '.join(parts)}), "
              f"at most {args.limit:g}%")

    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
