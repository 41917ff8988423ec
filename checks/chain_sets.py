"""Each scan chain of one tile holds the same flops as the same chain of
another: the scan check's listings (chains.txt) of release 1.2's tile and of
release 1.3's, whose chains are regrouped by clock leaf. The order may differ;
the set and the count of each chain may not. A flop is the register bit that
it holds: synthesis appends the flop's kind to its name ($_SDFFE_PP1P_), and
a patch that gates a register drops the enable from that kind, so the kind is
left out of the comparison and the renamed flops are counted.

usage: chain_sets.py BEFORE_CHAINS AFTER_CHAINS
"""
import re
import sys
from collections import defaultdict


def load(path):
    chains = defaultdict(list)
    with open(path) as f:
        for line in f:
            if not line.startswith("flop "):
                continue
            m = re.match(r"flop (\d+) (\d+) \{(.*)\} \S+$", line.strip())
            if not m:
                raise ValueError(f"{path}: unreadable line: {line.strip()}")
            chains[int(m.group(1))].append(m.group(3))
    return chains


KIND = re.compile(r"\$_[A-Z0-9_]+$")


def bits(names):
    return [KIND.sub("", name.replace("\\", "")) for name in names]


def main():
    before_path, after_path = sys.argv[1:3]
    try:
        before, after = load(before_path), load(after_path)
    except (OSError, ValueError) as error:
        print(f"FAIL  chain sets: {error}")
        return 1
    if not before or not after:
        print(f"FAIL  chain sets: no chain in {before_path if not before else after_path}")
        return 1
    failed = 0
    for number in sorted(set(before) | set(after)):
        names_a, names_b = before.get(number, []), after.get(number, [])
        a, b = bits(names_a), bits(names_b)
        if len(a) == len(b) and set(a) == set(b) and len(set(b)) == len(b):
            moved = sum(1 for x, y in zip(a, b) if x != y)
            renamed = len(set(n.replace("\\", "") for n in names_b) - set(n.replace("\\", "") for n in names_a))
            print(f"PASS  chain {number}: the same {len(b)} flops, {moved} of them at another place in the chain, "
                  f"{renamed} under another kind")
        else:
            lost, gained = sorted(set(a) - set(b)), sorted(set(b) - set(a))
            print(f"FAIL  chain {number}: {len(a)} flops before, {len(b)} after; "
                  f"{len(lost)} left it ({', '.join(lost[:2])}), {len(gained)} joined it ({', '.join(gained[:2])})")
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
