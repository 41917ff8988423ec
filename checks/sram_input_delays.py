#!/usr/bin/env python3
"""Delay cells on the SRAMs' inputs, and their area, from a layout netlist.

Each SRAM input's fan-in cone is traced back to its registers, and every
delay cell in it counts once.
"""
import re
import sys

DELAY = re.compile(r"^HB\dxp67_ASAP7_75t_[LRS]+$")
AREAS = {"1": 0.05832, "2": 0.0729, "3": 0.08748, "4": 0.10206}


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: sram_input_delays.py NETLIST.v [MAX_CELLS]")
    text = open(sys.argv[1]).read()
    cells = re.findall(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", text, re.M | re.S)
    if not cells:
        sys.exit("sram_input_delays: no cells read")
    driver = {}
    inputs = {}
    masters = {}
    srams = []
    for master, name, body in cells:
        name = name.strip()
        masters[name] = master
        pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", body))
        if master.startswith("fakeram"):
            srams.append((name, pins))
            continue
        outputs = [pin for pin in pins if pin in ("Y", "QN", "Q", "GCLK", "CON", "SN")]
        for pin in outputs:
            driver[pins[pin]] = name
        inputs[name] = [net for pin, net in pins.items() if pin not in outputs]
    if len(srams) != 16:
        sys.exit(f"sram_input_delays: {len(srams)} SRAMs found, 16 expected")
    counted = set()
    for name, pins in srams:
        for pin, value in pins.items():
            if pin in ("clk", "rd_out"):
                continue
            for net in value.strip("{}").split(","):
                trace(net.strip(), driver, inputs, masters, counted)
    area = sum(AREAS[masters[cell][2]] for cell in counted)
    print(f"delay cells on the SRAM inputs: {len(counted)} ({area:.1f} um2)")
    if len(sys.argv) == 3:
        limit = int(sys.argv[2])
        verdict = "PASS" if len(counted) <= limit else "FAIL"
        print(f"{verdict}  sram_input_delays: {len(counted)} against at most {limit}")
        sys.exit(0 if verdict == "PASS" else 1)


def trace(net, driver, inputs, masters, counted):
    stack = [net]
    visited = set()
    while stack:
        net = stack.pop()
        if net in visited or net not in driver:
            continue
        visited.add(net)
        cell = driver[net]
        master = masters[cell]
        if master.startswith(("SDF", "DFF", "ICG", "fakeram")):
            continue
        if DELAY.match(master):
            counted.add(cell)
        stack.extend(inputs[cell])


if __name__ == "__main__":
    main()
