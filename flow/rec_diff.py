#!/usr/bin/env python3
"""Netlist difference of a functional ECO, as a plan for the layout stage.

usage: rec_diff.py START.v PATCHED.v MAP PLAN.json LIB... [--scope PREFIX]
       [--verify-width N]

Nets are matched by their values under 2,048 random vectors. A function
that differs from another only in a rare corner (an address decode, say)
can match it there, so --verify-width checks every match, and every
endpoint in scope, again under N vectors of other seeds.
"""

import gzip
import json
import random
import re
import sys
from collections import defaultdict

WIDTH = 2048
MASK = (1 << WIDTH) - 1


# Liberty: pin directions, output functions, and which cells hold state.
# Each group is read up to the next group of its kind, which is enough for
# these attributes.
def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [(m.start(), m.group(1)) for m in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", text)]
        for index, (position, name) in enumerate(starts):
            if name not in wanted:
                continue
            body = text[position:starts[index + 1][0] if index + 1 < len(starts) else len(text)]
            pins = {}
            groups = list(re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", body))
            for number, group in enumerate(groups):
                chunk = body[group.end():groups[number + 1].start() if number + 1 < len(groups) else len(body)]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", chunk)
                pin_name = group.group(2) + ("[]" if group.group(1) == "bus" else "")
                pins[pin_name] = {
                    "dir": direction.group(1) if direction else "input",
                    "function": function.group(1) if function else None,
                    "clock": bool(re.search(r"\bclock\s*:\s*true", chunk)),
                }
            sequential = bool(re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\b", body))
            cells[name] = {"pins": pins, "sequential": sequential
                           or not any(p["function"] for p in pins.values() if p["dir"] == "output")}
    return cells


# Liberty function to a Python expression over pin values
def compile_function(function):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", function)
    out = []
    previous = None
    for token in tokens:
        operand_start = token == "(" or token == "!" or re.match(r"\w", token)
        if operand_start and previous in ("operand", ")"):
            out.append("&")
        if token == "!":
            out.append("~")
            previous = "!"
        elif token == "'":
            out.insert(_operand_start(out), "~")
            previous = "operand"
            continue
        elif token in ("*", "&"):
            out.append("&")
            previous = "op"
        elif token in ("+", "|"):
            out.append("|")
            previous = "op"
        elif token == "^":
            out.append("^")
            previous = "op"
        elif token == "(":
            out.append("(")
            previous = "("
        elif token == ")":
            out.append(")")
            previous = ")"
        elif token == "0":
            out.append("0")
            previous = "operand"
        elif token == "1":
            out.append("MASK")
            previous = "operand"
        else:
            out.append(f"v[{token!r}]")
            previous = "operand"
    return compile(" ".join(out), function, "eval")


def _operand_start(out):
    if out[-1] != ")":
        return len(out) - 1
    depth = 0
    for index in range(len(out) - 1, -1, -1):
        depth += out[index] == ")"
        depth -= out[index] == "("
        if depth == 0:
            return index
    return 0


# Structural Verilog of one flat module
def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    ports = {}
    for kind, width, names in re.findall(r"\b(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", body):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    aliases = {}
    for left, right in re.findall(r"\bassign\s+(\S+)\s*=\s*(\S+)\s*;", body):
        aliases[left] = right
    insts = {}
    statement = re.compile(r"([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*?)\)\s*;", re.S)
    for master, name, conns in statement.findall(body):
        if master in ("input", "output", "inout", "wire", "assign", "reg"):
            continue
        if name.startswith("\\"):
            name = name[1:]
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", conns):
            if net.startswith("{"):
                parts = [part.strip() for part in net[1:-1].split(",")]
                for bit, part in enumerate(reversed(parts)):
                    pins[f"{pin}[{bit}]"] = part[1:].strip() if part.startswith("\\") else part
                continue
            if net.startswith("\\"):
                net = net[1:].strip()
            if net:
                pins[pin] = net
        insts[name] = (master, pins)
    return ports, aliases, insts


def base_register(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


class Design:
    def __init__(self, path, cells, rename):
        self.ports, self.aliases, self.insts = read_netlist(path)
        self.cells = cells
        self.rename = rename
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.insts.items():
            cell = cells.get(master)
            if cell is None:
                continue
            for pin, net in pins.items():
                info = cell["pins"].get(pin) or cell["pins"].get(re.sub(r"\[\d+\]$", "[]", pin))
                if info is None:
                    continue
                if info["dir"] == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for left, right in self.aliases.items():
            self.loads[right].append(("=" + left, "A"))
            self.driver[left] = ("=" + left, "Y")

    def key(self, name):
        return self.rename.get(base_register(name), base_register(name))

    def is_state(self, name):
        master = self.insts[name][0]
        return self.cells[master]["sequential"]

    def is_clock_pin(self, name, pin):
        master = self.insts[name][0]
        info = self.cells[master]["pins"].get(pin)
        return info is not None and info["clock"]

    # Data endpoints: state inputs other than clock and scan, and outputs
    def endpoints(self, scan_pins):
        ends = {}
        for name, (master, pins) in self.insts.items():
            if master not in self.cells or not self.is_state(name):
                continue
            for pin, net in pins.items():
                info = self.cells[master]["pins"].get(pin) or \
                    self.cells[master]["pins"].get(re.sub(r"\[\d+\]$", "[]", pin))
                if info is None or info["dir"] != "input" or info["clock"] or pin in scan_pins:
                    continue
                ends[f"{self.key(name)}/{pin}"] = net
        for port, kind in self.ports.items():
            if kind == "output":
                ends[f"port:{port}"] = port
        return ends


def simulate(design, seeds, width=WIDTH, salt=""):
    values = {}
    compiled = {}
    mask = (1 << width) - 1

    def source(label):
        if label not in seeds:
            seeds[label] = random.Random(salt + label).getrandbits(width)
        return seeds[label]

    def value(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current in ("1'b0", "1'h0"):
                values[current] = 0
                stack.pop()
                continue
            if current in ("1'b1", "1'h1"):
                values[current] = mask
                stack.pop()
                continue
            drive = design.driver.get(current)
            if drive is None:
                values[current] = source("port:" + current if current in design.ports else "free:" + current)
                stack.pop()
                continue
            name, pin = drive
            if name.startswith("="):
                right = design.aliases[name[1:]]
                if right in values:
                    values[current] = values[right]
                    stack.pop()
                else:
                    stack.append(right)
                continue
            master, pins = design.insts[name]
            cell = design.cells[master]
            if cell["sequential"]:
                values[current] = source(f"{design.key(name)}/{pin}")
                stack.pop()
                continue
            function = cell["pins"][pin]["function"]
            inputs = [p for p, info in cell["pins"].items() if info["dir"] == "input"]
            pending = [pins[p] for p in inputs if p in pins and pins[p] not in values]
            if pending:
                stack.extend(pending)
                continue
            if function not in compiled:
                compiled[function] = compile_function(function)
            env = {p: values[pins[p]] if p in pins else 0 for p in inputs}
            values[current] = eval(compiled[function], {"MASK": mask}, {"v": env}) & mask
            stack.pop()
        return values[net]

    return value, values


def fanin_cells(design, nets):
    cone = set()
    stack = list(nets)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        drive = design.driver.get(net)
        if drive is None:
            continue
        name, pin = drive
        if name.startswith("="):
            stack.append(design.aliases[name[1:]])
            continue
        if design.is_state(name):
            continue
        cone.add(name)
        master, pins = design.insts[name]
        for p, n in pins.items():
            if design.cells[master]["pins"][p]["dir"] == "input":
                stack.append(n)
    return cone


def main():
    args = sys.argv[1:]
    scope = ""
    if "--scope" in args:
        index = args.index("--scope")
        scope = args[index + 1]
        del args[index:index + 2]
    rebuilt = []
    while "--rebuild" in args:
        index = args.index("--rebuild")
        rebuilt.append(args[index + 1])
        del args[index:index + 2]
    verify_width = 0
    if "--verify-width" in args:
        index = args.index("--verify-width")
        verify_width = int(args[index + 1])
        del args[index:index + 2]
    ignored_ports = []
    while "--ignore-port" in args:
        index = args.index("--ignore-port")
        ignored_ports.append(args[index + 1])
        del args[index:index + 2]
    start_path, patched_path, map_path, plan_path = args[:4]
    wanted = set()
    for path in (start_path, patched_path):
        wanted.update(master for master, _ in read_netlist(path)[2].values())
    cells = read_liberty(args[4:], wanted)

    # Registers of the start that the patched netlist names otherwise
    rename = {}
    for line in open(map_path):
        line = line.split("#")[0].strip()
        if line:
            old, new = line.split()
            if "*" in old:
                prefix_old, suffix_old = old.split("*")
                prefix_new, suffix_new = new.split("*")
                rename[(prefix_old, suffix_old)] = (prefix_new, suffix_new)
            else:
                rename[old] = new
    patterns = {k: v for k, v in rename.items() if isinstance(k, tuple)}
    exact = {k: v for k, v in rename.items() if not isinstance(k, tuple)}

    start_names = read_netlist(start_path)[2]
    start_rename = dict(exact)
    for name in start_names:
        base = base_register(name)
        for (prefix, suffix), (new_prefix, new_suffix) in patterns.items():
            if base.startswith(prefix) and base.endswith(suffix):
                middle = base[len(prefix):len(base) - len(suffix)] if suffix else base[len(prefix):]
                start_rename[base] = new_prefix + middle + new_suffix

    start = Design(start_path, cells, start_rename)
    patched = Design(patched_path, cells, {})
    start_by_key = {start.key(n): n for n in start.insts}
    seeds = {}
    start_value, start_values = simulate(start, seeds)
    patched_value, patched_values = simulate(patched, seeds)

    scan_pins = {"SI", "SE"}
    start_ends = start.endpoints(scan_pins)
    patched_ends = patched.endpoints(scan_pins)
    for ends in (start_ends, patched_ends):
        for key in list(ends):
            if key.startswith("port:") and any(re.fullmatch(p.replace("*", ".*"), key[5:]) for p in ignored_ports):
                del ends[key]

    # The second, wider look, where asked for
    if verify_width:
        wide_seeds = {}
        start_wide = simulate(start, wide_seeds, verify_width, "verify:")[0]
        patched_wide = simulate(patched, wide_seeds, verify_width, "verify:")[0]

    def same_wide(start_net, patched_net):
        return not verify_width or start_wide(start_net) == patched_wide(patched_net)

    # Changed endpoints, and those whose logic is rebuilt from the patched
    # netlist though it computes the same
    changed = []
    for key, net in sorted(patched_ends.items()):
        if key not in start_ends or start_value(start_ends[key]) != patched_value(net) or \
                (scope and key.startswith(scope) and not same_wide(start_ends[key], net)) or \
                any(re.fullmatch(p.replace(".", r"\.").replace("*", ".*"), key) for p in rebuilt):
            changed.append(key)
    removed_ends = sorted(k for k in start_ends if k not in patched_ends)
    outside = [k for k in changed + removed_ends if scope and not (k.startswith(scope) or k.startswith("port:"))]

    # Start cells that only changed and removed endpoints use
    changed_start_nets = [start_ends[k] for k in changed + removed_ends if k in start_ends]
    kept_start_nets = [n for k, n in start_ends.items() if k not in changed and k not in removed_ends]
    candidate = fanin_cells(start, changed_start_nets)
    doomed = candidate - fanin_cells(start, kept_start_nets)
    rebuilt_nets = [start_ends[k] for k in changed if k in start_ends and
                    any(re.fullmatch(p.replace(".", r"\.").replace("*", ".*"), k) for p in rebuilt)]
    # Port buffers stay in any case, since every port keeps its buffer
    port_buffers = {name for name, (master, pins) in start.insts.items()
                    if master.startswith("BUF") and start.ports.get(pins.get("A")) == "input"}
    rebuilt_cone = fanin_cells(start, rebuilt_nets) - port_buffers - fanin_cells(start, [
        start_ends[k] for k in start_ends if start_ends[k] not in rebuilt_nets and k not in removed_ends and
        (k not in changed or k not in patched_ends)])

    # Patched nets matched by value to a start net that is driven by a cell
    # outside the candidates or by a register; buffers are looked through
    # towards their driver, and ports only through their port buffer
    # Buffers between a net and its logic driver; a delay cell on the way
    # rules the net out
    def buffer_depth(net):
        depth = 0
        while True:
            drive = start.driver.get(net)
            if drive is None or drive[0].startswith("="):
                return depth
            master = start.insts[drive[0]][0]
            if master.startswith("HB"):
                return None
            if not master.startswith("BUF"):
                return depth
            depth += 1
            net = start.insts[drive[0]][1]["A"]

    # Equal-valued start nets, delay cells' outputs left out; the layout
    # stage takes the one whose driver lies nearest
    by_value = defaultdict(list)
    for net in start.driver:
        drive = start.driver[net]
        if drive[0].startswith("="):
            continue
        master = start.insts[drive[0]][0]
        if master.startswith("TIE") or buffer_depth(net) is None or drive[0] in rebuilt_cone:
            continue
        value = start_value(net)
        if value in (0, MASK):
            continue
        by_value[value].append(net)

    def equivalents(value, patched_net=None):
        nets = [n for n in by_value.get(value, []) if buffer_depth(n) is not None]
        if verify_width and patched_net is not None:
            nets = [n for n in nets if same_wide(n, patched_net)]
            if not nets:
                return ()
        outside_cone = [n for n in nets if start.driver[n][0] not in doomed]
        chosen = outside_cone or nets
        least = min(buffer_depth(n) for n in chosen)
        return tuple(sorted(n for n in chosen if buffer_depth(n) == least)[:8])

    new_cells = {}
    net_map = {}
    reused = set()
    stack = [patched_ends[k] for k in changed]
    start_keys = set(start_by_key)
    for name in patched.insts:
        if patched.is_state(name) and patched.key(name) not in start_keys:
            new_cells[name] = patched.insts[name]
            master, pins = patched.insts[name]
            for p, n in pins.items():
                info = cells[master]["pins"].get(p)
                if info and info["dir"] == "input" and not info["clock"]:
                    stack.append(n)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        value = patched_value(net)
        matches = equivalents(value, net) if value in by_value else ()
        if net in patched.ports and (patched.ports[net] == "input" or net not in patched.driver):
            net_map[net] = ("reuse", matches) if matches else net
            reused.update(matches if matches else [net])
            continue
        if matches:
            net_map[net] = ("reuse", matches)
            reused.update(matches)
            continue
        if net in patched.ports:
            net_map[net] = net
        drive = patched.driver.get(net)
        if drive and drive[0].startswith("="):
            stack.append(patched.aliases[drive[0][1:]])
            net_map[net] = ("alias", patched.aliases[drive[0][1:]])
            continue
        if drive is None:
            net_map[net] = net
            continue
        name, pin = drive
        if patched.is_state(name):
            key = patched.key(name)
            start_name = start_by_key.get(key)
            if start_name is None:
                new_cells[name] = patched.insts[name]
                master, pins = patched.insts[name]
                for p, n in pins.items():
                    info = cells[master]["pins"].get(p)
                    if info and info["dir"] == "input" and not info["clock"]:
                        stack.append(n)
                net_map[net] = "eco:" + net
            else:
                out_net = start.insts[start_name][1].get(pin)
                net_map[net] = out_net
                reused.add(out_net)
            continue
        new_cells[name] = patched.insts[name]
        if net not in net_map:
            net_map[net] = "eco:" + net
        master, pins = patched.insts[name]
        for p, n in pins.items():
            if cells[master]["pins"][p]["dir"] == "input":
                stack.append(n)

    # The start cells that the matched nets and the kept endpoints still use
    keep = fanin_cells(start, kept_start_nets + sorted(reused))
    removed = sorted(c for c in candidate if c not in keep)

    def resolve(net):
        mapped = net_map.get(net, "eco:" + net)
        while isinstance(mapped, tuple) and mapped[0] == "alias":
            mapped = net_map.get(mapped[1], "eco:" + mapped[1])
        if isinstance(mapped, tuple):
            return "reuse:" + "|".join(mapped[1])
        return mapped

    additions = []
    for name, (master, pins) in sorted(new_cells.items()):
        connections = {}
        for p, n in pins.items():
            info = cells[master]["pins"].get(p)
            if info and info["clock"]:
                connections[p] = "clock:" + n
            elif info and info["dir"] == "output":
                connections[p] = "eco:" + n if n not in patched.ports else n
            else:
                connections[p] = resolve(n)
        additions.append({"name": name, "master": master, "pins": connections,
                          "register": patched.is_state(name)})

    rewires = []
    for key in changed:
        if key.startswith("port:"):
            port = key[5:]
            rewires.append({"port": port, "net": resolve(patched_ends[key])})
            continue
        inst_key, pin = key.rsplit("/", 1)
        start_name = start_by_key.get(inst_key)
        if start_name is None:
            continue
        rewires.append({"inst": start_name, "pin": pin, "net": resolve(patched_ends[key])})

    plan = {
        "changed_endpoints": changed,
        "removed_endpoints": removed_ends,
        "outside_scope": outside,
        "remove": removed,
        "add": additions,
        "rewire": rewires,
        "counts": {"changed_endpoints": len(changed), "removed": len(removed), "added": len(additions),
                   "added_registers": sum(1 for a in additions if a["register"])},
    }
    json.dump(plan, open(plan_path, "w"), indent=1)

    # The same plan as Tcl lists, for the layout stage
    def item(text):
        return "{" + text + "}"

    with open(re.sub(r"\.json$", "", plan_path) + ".tcl", "w") as handle:
        handle.write("# generated by flow/rec_diff.py from the start and patched netlists\n")
        for name in removed:
            handle.write(f"remove {item(name)}\n")
        for cell in additions:
            handle.write(f"add {item(cell['name'])} {cell['master']} {int(cell['register'])}\n")
            for pin, net in sorted(cell["pins"].items()):
                handle.write(f"connect {item(cell['name'])} {pin} {item(net)}\n")
        for rewire in rewires:
            if "port" in rewire:
                handle.write(f"port {item(rewire['port'])} {item(rewire['net'])}\n")
            else:
                handle.write(f"rewire {item(rewire['inst'])} {rewire['pin']} {item(rewire['net'])}\n")
    print(json.dumps(plan["counts"]))
    for key in changed[:200]:
        print("changed", key)
    for key in outside:
        print("outside", key)
    if outside:
        sys.exit(1)


if __name__ == "__main__":
    main()
