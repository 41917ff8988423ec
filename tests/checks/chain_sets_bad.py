"""A bad input for the chain-set check: a scan listing with the last flop of
chain 0 moved to the end of chain 1.

usage: chain_sets_bad.py CHAINS OUT
"""
import sys


def main():
    source, out = sys.argv[1:]
    with open(source) as f:
        lines = f.read().splitlines()
    last0 = max(i for i, line in enumerate(lines) if line.startswith("flop 0 "))
    moved = lines.pop(last0)
    parts = moved.split(" ", 3)
    last1 = max(i for i, line in enumerate(lines) if line.startswith("flop 1 "))
    count1 = sum(1 for line in lines if line.startswith("flop 1 "))
    lines.insert(last1 + 1, " ".join(["flop", "1", str(count1), parts[3]]))
    with open(out, "w") as f:
        f.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
