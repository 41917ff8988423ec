#!/usr/bin/env python3
"""Records lost behind a held rec_ready, release 1.2's run against release 1.1's, from the two logs."""

import re
import sys

FIGURES = ("records_held", "records_lost", "merge_held_most", "merge_held_over")


def read_run(path):
    """Figures of a run's log, and what is wrong with the run."""
    try:
        with open(path) as log:
            text = log.read()
    except OSError as error:
        return {}, ["%s: %s" % (path, error.strerror)]
    figures = {name: int(value) for name, value in re.findall(r"^FIGURE (\w+) (-?\d+)\s*$", text, re.M)}
    problems = ["%s: no FIGURE %s" % (path, name) for name in FIGURES if name not in figures]
    if not re.search(r"^BENCH PASS\s*$", text, re.M) or re.search(r"^BENCH FAIL", text, re.M):
        problems.append("%s: the run did not pass" % path)
    if figures.get("merge_held_over"):
        problems.append("%s: the merge held more than its limit in %d cycles, %d records at most"
                        % (path, figures["merge_held_over"], figures.get("merge_held_most", 0)))
    status = re.findall(r"^simulator exit (\d+)$", text, re.M)
    if status != ["0"]:
        problems.append("%s: the simulator's exit status is %s" % (path, status[-1] if status else "missing"))
    return figures, problems


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: record_loss.py RELEASE_1_1_LOG RELEASE_1_2_LOG")
    old, old_problems = read_run(sys.argv[1])
    new, new_problems = read_run(sys.argv[2])
    problems = old_problems + new_problems
    if not problems:
        print("release 1.1: %(records_held)d kept, %(records_lost)d lost, merge held %(merge_held_most)d at most" % old)
        print("release 1.2: %(records_held)d kept, %(records_lost)d lost, merge held %(merge_held_most)d at most" % new)
        if new["records_lost"] > old["records_lost"]:
            problems.append("release 1.2 drops %d records, release 1.1 %d" % (new["records_lost"], old["records_lost"]))
        if new["records_held"] < old["records_held"]:
            problems.append("release 1.2 keeps %d records, release 1.1 %d" % (new["records_held"], old["records_held"]))
    for problem in problems:
        print("FAIL  record_loss: %s" % problem)
    if problems:
        sys.exit(1)
    print("PASS  record_loss: release 1.2 drops %d records behind rec_ready, release 1.1 %d"
          % (new["records_lost"], old["records_lost"]))


if __name__ == "__main__":
    main()
