#!/usr/bin/env python3
"""Power by group and by unit from a sign-off run folder, as RST tables.

Reads report.json (the group figures), power/instances.tsv (each instance's
power) and activity/activity.tcl (each pin's toggle rate in the workload).
A flop is on the free-running clock when its clock pin toggles in at least
95% of the clock's cycles; its load rate is its output's toggle rate per
cycle, and a gated flop's is its clock's edge rate.
"""
import argparse
import collections
import json
import re
import sys

GROUPS = ["clock", "sequential", "combinational", "macro", "leakage", "internal", "switching"]


def read_activity(path):
    rates = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                rates[match.group(1).replace("\\", "")] = float(match.group(2))
    if not rates:
        sys.exit(f"power_breakdown: no activity in {path}")
    return rates


def unit_of(name, cell, level):
    if cell.startswith("fakeram"):
        return "SRAMs"
    if name.startswith(("clkbuf", "clkload")) or (name.startswith("clk_") and cell.startswith(("BUF", "INV"))):
        return "clock tree buffers"
    if cell.startswith("HB"):
        return "hold delay cells"
    parts = re.sub(r"\[[^\]]*\]", "", name).split(".")
    if len(parts) > 1:
        return ".".join(parts[:level]) if len(parts) > level else parts[0]
    base = re.sub(r"\$.*", "", parts[0])
    if re.match(r"^_\d+_$", base):
        return "logic outside named units"
    if base.startswith(("port_buffer", "input", "output")):
        return "port buffers"
    if base.startswith(("rebuffer", "split", "buffer", "hold", "repair", "wire", "load_slew", "max_length",
                        "remap", "g15_hold")):
        return "repair buffers"
    if base.startswith("rec_eco"):
        return "u_merge"
    return base


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="sign-off run folder")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--level", type=int, default=1, help="hierarchy levels that name a unit")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    report = json.load(open(f"{args.run}/report.json"))
    figures = report["figures"]
    rates = read_activity(f"{args.run}/activity/activity.tcl")
    clock_rate = 2.0 / (args.period_ns * 1e-9)

    power = collections.defaultdict(float)
    flops = collections.Counter()
    free = collections.Counter()
    free_loads = collections.defaultdict(float)
    gated_loads = collections.defaultdict(float)
    instances = 0
    with open(f"{args.run}/power/instances.tsv") as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            sys.exit("power_breakdown: unexpected columns in instances.tsv")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            name, cell, total = fields[0], fields[1], float(fields[-1])
            unit = unit_of(name, cell, args.level)
            power[unit] += total
            instances += 1
            if not cell.startswith(("SDF", "DFF")):
                continue
            flops[unit] += 1
            clock = rates.get(f"{name}.CLK")
            output = rates.get(f"{name}.QN", rates.get(f"{name}.Q"))
            if clock is None or output is None:
                sys.exit(f"power_breakdown: no activity for flop {name}")
            if clock >= 0.95 * clock_rate:
                free[unit] += 1
                free_loads[unit] += output / clock_rate
            else:
                gated_loads[unit] += clock / clock_rate

    title = args.title or report.get("name", args.run)
    print(f"{title}: {figures['power_mw']:.3f} mW over {figures['workload_ns']:.0f} ns of the workload")
    print()
    table(["group", "mW"], [[group, f"{figures[group + '_power_mw']:.3f}"] for group in GROUPS])
    print()
    rows = []
    for unit, value in sorted(power.items(), key=lambda item: -item[1]):
        if value * 1e3 < 0.005 and not flops[unit]:
            continue
        gated = flops[unit] - free[unit]
        rows.append([unit, f"{value * 1e3:.3f}", str(flops[unit]), str(gated), str(free[unit]),
                     f"{free_loads[unit] / free[unit]:.3f}" if free[unit] else "-",
                     f"{gated_loads[unit] / gated:.3f}" if gated else "-"])
    table(["unit", "mW", "flops", "gated", "free", "free: change rate", "gated: edge rate"], rows)
    print()
    print(f"{instances} instances, {sum(power.values()) * 1e3:.3f} mW in the instance table. A free flop's")
    print("change rate is the share of cycles in which its output changes; a gated flop's edge rate is the")
    print("share of cycles in which its gate passes an edge.")


def table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)

if __name__ == "__main__":
    main()
