#!/usr/bin/env python3
"""Map of the top's static drop from a sign-off run, by region.

drop_map.py SIGNOFF_DIR DEF [OUT_RST]

Reads the run's ir/VDD.voltage.csv and ir/VSS.voltage.csv (each instance's
supply pin and its voltage), the instance powers that the drop was solved
for (ir/VDD.tcl, the sign-off run's own input list) and power/instances.tsv
for the cell names, and the final DEF for the SRAMs, the tiles and the M5
straps. Each instance falls into one region of the leg or the strip:

  bank column   the leg east of the last SRAM column
  SRAM column   the SRAMs and the cells between them, in each column's span
  leg logic     the rest of the leg: pair channels, and the bands above and
                below the SRAM array
  strip         east of the leg, above the tile row

and prints, for each rail, the worst instances of each region with the M5
strap of their net that they draw from and their rail run to it, and each
region's share of the current. The drop at the strap nearest a hot spot is
read from the instances within NEAR (0.6 um) of that strap, so the hot spot's
drop splits into the grid's part and the rail's part.
"""
import bisect
import csv
import re
import sys

SUPPLY = 0.7
NEAR = 0.6
LEF_SRAM = (33.25, 46.8)


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    comps = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    srams, tiles = [], []
    for name, master, x, y in re.findall(
            r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", comps):
        if master.startswith("fakeram"):
            x0, y0 = int(x) / units, int(y) / units
            srams.append((x0, y0, x0 + LEF_SRAM[0], y0 + LEF_SRAM[1]))
        elif master == "ddb_tile":
            tiles.append((int(x) / units, int(y) / units))
    straps = {"VDD": [], "VSS": []}
    stacks = {"VDD": {}, "VSS": {}}
    special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    for block in re.split(r"\n\s*- ", special)[1:]:
        net = block.split()[0]
        if net not in straps:
            continue
        for width, x, y1, y2 in re.findall(
                r"M5 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (?:\*|-?\d+) (-?\d+) \)", block):
            straps[net].append((int(x) / units, int(y1) / units, int(y2) / units))
        # Via stacks from the M2 rails up to M5: where a strap feeds a rail
        for x, y in re.findall(r"\( (-?\d+) (-?\d+) \) VIA23_\S+", block):
            stacks[net].setdefault(int(y), []).append(int(x) / units)
    for net in stacks:
        for y in stacks[net]:
            stacks[net][y].sort()
    return srams, tiles, straps, stacks, units


def read_watts(tcl):
    for line in open(tcl):
        if line.startswith("set ::so::watts"):
            pairs = re.findall(r'"([^"]*)" "([^"]*)"', line)
            return {name.replace("\\", ""): float(value) for name, value in pairs}
    raise SystemExit(f"drop_map: no instance powers in {tcl}")


def main():
    if len(sys.argv) < 3:
        raise SystemExit(__doc__)
    run, def_path = sys.argv[1], sys.argv[2]
    out = sys.argv[3] if len(sys.argv) > 3 else None
    srams, tiles, straps, stacks, units = read_def(def_path)
    if not srams or not tiles or not straps["VDD"] or not straps["VSS"]:
        raise SystemExit("drop_map: the DEF has no SRAMs, tiles or M5 straps")
    leg_east = min(x for x, _ in tiles)
    columns = sorted({(s[0], s[2]) for s in srams})
    array_y = (min(s[1] for s in srams), max(s[3] for s in srams))
    last_column = max(x2 for _, x2 in columns)
    cells = {}
    with open(f"{run}/power/instances.tsv") as f:
        for row in csv.DictReader(f, delimiter="\t"):
            cells[row["instance"].replace("\\", "")] = row["cell"]
    watts = read_watts(f"{run}/ir/VDD.tcl")

    def region(name, x, y):
        if x >= leg_east:
            return "strip"
        if cells.get(name, "").startswith("fakeram"):
            return "SRAM column"
        if x >= last_column:
            return "bank column"
        if array_y[0] <= y <= array_y[1] and any(x1 <= x <= x2 for x1, x2 in columns):
            return "SRAM column"
        return "leg logic"

    regions = ["bank column", "leg logic", "SRAM column", "strip"]
    lines = []
    shares = {}
    for net in ("VDD", "VSS"):
        rows = []
        with open(f"{run}/ir/{net}.voltage.csv") as f:
            reader = csv.reader(f)
            header = next(reader)
            if header[:6] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
                raise SystemExit(f"drop_map: unexpected header in {net}.voltage.csv: {header}")
            for inst, term, layer, x, y, v in reader:
                inst = inst.replace("\\", "")
                x, y, v = float(x), float(y), float(v)
                drop = SUPPLY - v if net == "VDD" else v
                rows.append((drop, inst, term, layer, x, y))
        if not rows:
            raise SystemExit(f"drop_map: {net}.voltage.csv is empty")
        # The strap that feeds an instance is the nearest via stack from its
        # rail up to M5: a strap over an SRAM's halo, where no row runs,
        # feeds nothing there
        feeds = stacks[net]

        def strap_of(x, y):
            xs = feeds.get(round(y * units))
            if not xs:
                return (float("nan"), float("nan"))
            i = bisect.bisect_left(xs, x)
            return min((abs(xs[j] - x), xs[j]) for j in (i - 1, i) if 0 <= j < len(xs))

        # Drop at each strap, by 5 um of height: the smallest drop of the
        # cells within NEAR of it
        near = {}
        for drop, inst, term, layer, x, y in rows:
            if layer != "M1":
                continue
            d, sx = strap_of(x, y)
            if d <= NEAR:
                key = (sx, int(y // 5))
                near[key] = min(near.get(key, drop), drop)
        lines.append(f"{net}: worst instances by region (drop in mV)")
        for reg in regions:
            worst = sorted((r for r in rows if region(r[1], r[4], r[5]) == reg), reverse=True)[:5]
            if not worst:
                lines.append(f"  {reg}: none")
                continue
            lines.append(f"  {reg}:")
            for drop, inst, term, layer, x, y in worst:
                d, sx = strap_of(x, y)
                grid = near.get((sx, int(y // 5)))
                grid_txt = f"{grid * 1000:.1f}" if grid is not None else "n/a"
                lines.append(f"    {drop * 1000:5.1f}  {inst} ({cells.get(inst, '?')}) at ({x:.2f}, {y:.2f}) on {layer}, "
                             f"strap x={sx:.3f}, rail run {d:.2f} um, strap {grid_txt} mV")
        # Each region's current share (the powers sign-off solved for)
        total = 0.0
        by = {reg: 0.0 for reg in regions}
        seen = set()
        for drop, inst, term, layer, x, y in rows:
            if inst in seen:
                continue
            seen.add(inst)
            w = watts.get(inst, 0.0)
            by[region(inst, x, y)] += w
            total += w
        # Tile-internal points carry the tiles' own power in the strip's name
        shares[net] = (by, total)
        lines.append(f"{net}: current by region (mA at {SUPPLY} V, of {total / SUPPLY * 1000:.1f} mA solved on the top's pins)")
        for reg in regions:
            lines.append(f"  {reg}: {by[reg] / SUPPLY * 1000:7.2f} mA  {100 * by[reg] / total if total else 0:5.1f}%")
        sram_w = sum(w for name, w in watts.items() if cells.get(name, "").startswith("fakeram"))
        n_sram = sum(1 for name in watts if cells.get(name, "").startswith("fakeram"))
        leg_w = by["bank column"] + by["leg logic"] + by["SRAM column"]
        if n_sram:
            lines.append(f"{net}: {n_sram} SRAMs at {sram_w / n_sram * 1000:.2f} mW each, {sram_w * 1000:.1f} mW, "
                         f"{100 * sram_w / leg_w:.1f}% of the leg's {leg_w * 1000:.1f} mW")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if out:
        with open(out, "w") as f:
            f.write(text)


if __name__ == "__main__":
    main()
