#!/usr/bin/env python3
"""The top's M8/M9 supply mesh after the supply ECO against its start.

Sign-off's frozen check names its changes by net, so its exception for the
ECO's new M7 to M8 vias covers the whole of VDD and VSS on M8, V8 and M9.
This check covers that gap shape by shape, on the special nets of both DEFs:

* every wire on M8 and M9 of the start is in the final layout, and no other;
* every via with a shape on M8, V8 or M9 of the start is in the final layout;
* a via that is new in the final layout is one of the allowed kinds
  (--allow, by name pattern), lies on M7 and M8 only, and its M8 shape lies
  wholly inside one M8 wire of its net in the start.

A later ECO may add whole M8 straps where the drop needs them: each one that
--added-strap names (net, y of its centre, x from and to, in um; 1.6 um
wide) must be in the final layout exactly, and is then counted as the
start's. A new via may then also reach M9 (an M8 to M9 via), if its M9
shape lies wholly inside one M9 wire of its net in the start.

Special wires are taken without end extension, which can only make the
containment test stricter. A special-net line that names one of these
layers, or a via, and is not read fails the check, as does a via whose
definition is missing.

Usage: frozen_mesh.py START.def FINAL.def --lef TECH.lef [--allow PATTERN ...]
       [--added-strap NET Y X1 X2 ...]
Prints PASS or FAIL lines.
"""
import argparse
import fnmatch
import re
import sys

LAYERS = ("M8", "V8", "M9")

POINT = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*(?:-?\d+\s*)?\)"
WIRE = re.compile(r"^(?:\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)|NEW)\s+(\S+)\s+(\d+)\s*(.*)$")


def parse_vias(lines):
    """Via name -> {layer: (x1, y1, x2, y2)} relative to the via's origin."""
    vias = {}
    text = []
    inside = False
    for line in lines:
        if line.startswith("VIAS "):
            inside = True
            continue
        if line.startswith("END VIAS"):
            break
        if inside:
            text.append(line.strip())
    for stmt in " ".join(text).split(";"):
        stmt = stmt.strip()
        if not stmt.startswith("-"):
            continue
        name = stmt.split()[1]
        boxes = {}
        if "+ VIARULE" in stmt:
            def field(key, count):
                m = re.search(r"\+ " + key + r"\s+" + r"\s+".join([r"(\S+)"] * count), stmt)
                return m.groups() if m else None
            bottom, cut, top = field("LAYERS", 3)
            cx, cy = map(int, field("CUTSIZE", 2))
            sx, sy = map(int, field("CUTSPACING", 2))
            bx, by, tx, ty = map(int, field("ENCLOSURE", 4))
            rows, cols = map(int, field("ROWCOL", 2)) if field("ROWCOL", 2) else (1, 1)
            ox, oy = map(int, field("ORIGIN", 2)) if field("ORIGIN", 2) else (0, 0)
            offset = field("OFFSET", 4)
            bxo, byo, txo, tyo = map(int, offset) if offset else (0, 0, 0, 0)
            width = cols * cx + (cols - 1) * sx
            height = rows * cy + (rows - 1) * sy
            # The cut array is centred on the origin; ORIGIN moves the whole
            # via and OFFSET each metal shape
            ax1, ay1 = -width / 2 + ox, -height / 2 + oy
            ax2, ay2 = width / 2 + ox, height / 2 + oy
            boxes[bottom] = (ax1 - bx + bxo, ay1 - by + byo, ax2 + bx + bxo, ay2 + by + byo)
            boxes[top] = (ax1 - tx + txo, ay1 - ty + tyo, ax2 + tx + txo, ay2 + ty + tyo)
            boxes[cut] = (ax1, ay1, ax2, ay2)
        else:
            for m in re.finditer(r"\+ RECT\s+(\S+)\s+" + POINT + r"\s*" + POINT, stmt):
                layer = m.group(1)
                x1, y1, x2, y2 = (int(v) for v in m.groups()[1:])
                old = boxes.get(layer)
                box = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                boxes[layer] = box if old is None else (min(old[0], box[0]), min(old[1], box[1]),
                                                         max(old[2], box[2]), max(old[3], box[3]))
        vias[name] = boxes
    return vias


def parse_lef_vias(path, dbu):
    """The technology's fixed vias: name -> {layer: box} in DEF units."""
    vias = {}
    name = None
    layer = None
    with open(path) as f:
        for line in f:
            words = line.split()
            if not words:
                continue
            if words[0] == "VIA" and len(words) >= 2:
                name = words[1]
                vias[name] = {}
            elif name and words[0] == "END" and len(words) >= 2 and words[1] == name:
                name = None
            elif name and words[0] == "LAYER":
                layer = words[1]
            elif name and words[0] == "RECT" and layer:
                x1, y1, x2, y2 = (round(float(v) * dbu) for v in words[1:5])
                old = vias[name].get(layer)
                box = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                vias[name][layer] = box if old is None else (min(old[0], box[0]), min(old[1], box[1]),
                                                               max(old[2], box[2]), max(old[3], box[3]))
    return vias


def parse_special(path, lef_vias):
    """(wires, vias, via definitions, errors): wires {(net, layer, box)},
    vias {(net, name, x, y)} for every special net."""
    with open(path) as f:
        lines = f.read().split("\n")
    via_defs = dict(lef_vias)
    via_defs.update(parse_vias(lines))
    wires = set()
    vias = set()
    errors = []
    inside = False
    net = None
    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        if line.startswith("SPECIALNETS "):
            inside = True
            continue
        if line.startswith("END SPECIALNETS"):
            break
        if not inside or not line:
            continue
        if line.startswith("- "):
            net = line.split()[1]
            continue
        body = line.rstrip(";").strip()
        m = WIRE.match(body)
        if not m:
            if re.search(r"\b(M8|V8|M9|via)", body, re.I) and body.startswith(("NEW", "+ ROUTED", "+ FIXED")):
                errors.append(f"{path}:{number}: not read: {line}")
            continue
        layer, width, rest = m.group(1), int(m.group(2)), m.group(3)
        rest = re.sub(r"\+\s*SHAPE\s+\S+", "", rest)
        rest = re.sub(r"\+\s*MASK\s+\S+", "", rest)
        points = re.findall(POINT, rest)
        tail = re.sub(POINT, "", rest).strip()
        if len(points) == 1 and tail:
            name = tail.split()[0]
            x, y = int(points[0][0]), int(points[0][1])
            if name not in via_defs:
                errors.append(f"{path}:{number}: via {name} has no definition in the DEF")
                continue
            vias.add((net, name, x, y))
            continue
        if len(points) >= 2 and not tail:
            if layer not in ("M8", "M9"):
                continue
            px, py = int(points[0][0]), int(points[0][1])
            for qx, qy in points[1:]:
                qx = px if qx == "*" else int(qx)
                qy = py if qy == "*" else int(qy)
                half = width // 2
                if px == qx:
                    box = (px - half, min(py, qy), px + half, max(py, qy))
                elif py == qy:
                    box = (min(px, qx), py - half, max(px, qx), py + half)
                else:
                    errors.append(f"{path}:{number}: diagonal wire: {line}")
                    break
                wires.add((net, layer, box))
                px, py = qx, qy
            continue
        if layer in LAYERS or re.search(r"\b(M8|V8|M9)\b", line):
            errors.append(f"{path}:{number}: not read: {line}")
    return wires, vias, via_defs, errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--lef", required=True, help="the technology LEF, for its fixed vias")
    parser.add_argument("--allow", nargs="*", default=[], help="name patterns of vias that may be new")
    parser.add_argument("--added-strap", nargs=4, action="append", default=[], metavar=("NET", "Y", "X1", "X2"),
                        help="an M8 strap that the ECO adds, in um")
    args = parser.parse_args()

    units = set()
    for path in (args.start, args.final):
        with open(path) as f:
            for line in f:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units.add(int(line.split()[3]))
                    break
    if len(units) != 1:
        print(f"FAIL  frozen_mesh: the DEFs' units are not read or differ: {sorted(units)}")
        return 1
    dbu = units.pop()
    lef_vias = parse_lef_vias(args.lef, dbu)
    if not lef_vias:
        print(f"FAIL  frozen_mesh: no via read from {args.lef}")
        return 1
    start_wires, start_vias, start_defs, errors = parse_special(args.start, lef_vias)
    final_wires, final_vias, final_defs, final_errors = parse_special(args.final, lef_vias)
    errors += final_errors
    for error in errors[:20]:
        print("FAIL  frozen_mesh: " + error)
    if errors:
        return 1
    if not start_wires or not start_vias:
        print("FAIL  frozen_mesh: the start has no M8/M9 wires or no vias; nothing to compare")
        return 1

    def on_mesh(boxes):
        return any(layer in boxes for layer in LAYERS)

    status = 0
    straps = set()
    for net, y, x1, x2 in args.added_strap:
        y, x1, x2 = (round(float(v) * dbu) for v in (y, x1, x2))
        straps.add((net, "M8", (x1, y - round(0.8 * dbu), x2, y + round(0.8 * dbu))))
    absent = sorted(straps - final_wires)
    if straps:
        print(f"{'PASS' if not absent else 'FAIL'}  frozen_mesh added straps: {len(straps)} M8 straps named, "
              f"{len(straps) - len(absent)} of them in the final layout as named"
              + (f"; first absent {absent[0]}" if absent else ""))
        status |= bool(absent)
    start_wires = start_wires | (straps & final_wires)
    missing = sorted(start_wires - final_wires)
    added = sorted(final_wires - start_wires)
    print(f"{'PASS' if not missing and not added else 'FAIL'}  frozen_mesh wires: M8/M9 wires "
          f"{len(start_wires)} at the start, {len(final_wires)} after; {len(missing)} missing, {len(added)} added"
          + (f"; first {(missing + added)[0]}" if missing or added else ""))
    status |= bool(missing or added)

    mesh_start = {v for v in start_vias if on_mesh(start_defs[v[1]])}
    mesh_final = {v for v in final_vias if on_mesh(final_defs[v[1]])}
    lost = sorted(mesh_start - mesh_final)
    print(f"{'PASS' if not lost else 'FAIL'}  frozen_mesh vias kept: {len(mesh_start)} vias on M8, V8 or M9 "
          f"at the start, {len(lost)} of them missing after" + (f"; first {lost[0]}" if lost else ""))
    status |= bool(lost)

    held = {}
    for net, layer, box in start_wires:
        held.setdefault((net, layer), []).append(box)
    reach = {"M7", "V7", "M8"} | ({"V8", "M9"} if straps else set())
    new = sorted(mesh_final - mesh_start)
    bad = []
    for net, name, x, y in new:
        boxes = final_defs[name]
        if not any(fnmatch.fnmatch(name, p) for p in args.allow):
            bad.append((net, name, x, y, "not an allowed kind"))
            continue
        if set(boxes) - reach or "M8" not in boxes:
            bad.append((net, name, x, y, "has shapes beyond " + ("M7 to M9" if straps else "M7 to M8")))
            continue
        for layer in ("M8", "M9"):
            if layer not in boxes:
                continue
            bx1, by1, bx2, by2 = boxes[layer]
            bx1, by1, bx2, by2 = bx1 + x, by1 + y, bx2 + x, by2 + y
            if not any(sx1 <= bx1 and sy1 <= by1 and sx2 >= bx2 and sy2 >= by2
                       for sx1, sy1, sx2, sy2 in held.get((net, layer), [])):
                bad.append((net, name, x, y, f"{layer} shape outside the {layer} of its net"))
                break
    print(f"{'PASS' if not bad else 'FAIL'}  frozen_mesh new vias: {len(new)} new vias on M8, "
          f"{len(new) - len(bad)} of them allowed vias inside the start's "
          + ("and the added straps' M8 and M9" if straps else "M8 straps")
          + (f"; {len(bad)} not, first {bad[0]}" if bad else ""))
    status |= bool(bad)
    return status


if __name__ == "__main__":
    sys.exit(main())
