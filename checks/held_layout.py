"""A held layout against the one it holds: each named file of the held stage
equals the start's byte for byte.

Release 1.3's top holds release 1.2's final layout on the new tile's views,
so its DEF, netlists, extraction and constraints must be release 1.2's. For a
DEF that differs, the first differing line is shown.

usage: held_layout.py START_DIR HELD_DIR NAME [NAME ...]
"""
import hashlib
import os
import sys


def digest(path):
    h = hashlib.sha256()
    with open(path, "rb") as f:
        for block in iter(lambda: f.read(1 << 20), b""):
            h.update(block)
    return h.hexdigest()


def first_difference(a, b):
    with open(a, errors="replace") as fa, open(b, errors="replace") as fb:
        for number, (la, lb) in enumerate(zip(fa, fb), 1):
            if la != lb:
                return number, la.strip()[:100], lb.strip()[:100]
    return None


def main():
    if len(sys.argv) < 4:
        print("FAIL  held layout: usage: held_layout.py START_DIR HELD_DIR NAME [NAME ...]")
        return 1
    start_dir, held_dir, *names = sys.argv[1:]
    failed = 0
    for name in names:
        start = os.path.join(start_dir, name)
        held = os.path.join(held_dir, name)
        missing = [p for p in (start, held) if not os.path.isfile(p)]
        if missing:
            print(f"FAIL  held layout: {', '.join(missing)} missing")
            failed += 1
            continue
        a, b = digest(start), digest(held)
        if a == b:
            print(f"PASS  held layout: {held} equals {start} (sha256 {a[:12]}, {os.path.getsize(held)} bytes)")
        else:
            where = first_difference(start, held)
            detail = f"; first difference at line {where[0]}: '{where[1]}' against '{where[2]}'" if where else \
                "; one is a prefix of the other"
            print(f"FAIL  held layout: {held} differs from {start}{detail}")
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
