#!/usr/bin/env python3
"""Moved instances of an ECO

Run under OpenROAD's Python from the project root:

    openroad -python -exit -no_init eco/scripts/moved_instances.py START.odb FINAL.odb
"""

import argparse
import sys

import odb

LIMIT_PCT = 2.0


# Filler cells are left out, because the rows are filled again after every ECO
def instances(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    found = {}
    for inst in database.getChip().getBlock().getInsts():
        master = inst.getMaster()
        if master.isFiller():
            continue
        found[inst.getName()] = (master.getName(), inst.getLocation(), inst.getOrient())
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--limit-pct", type=float, default=LIMIT_PCT)
    parser.add_argument("--list", type=int, default=10, help="names to print of each kind")
    arguments = parser.parse_args()

    print(f"moved: reading {arguments.start}", flush=True)
    start = instances(arguments.start)
    print(f"moved: reading {arguments.final}", flush=True)
    final = instances(arguments.final)

    # Count moved and flipped cells against the goal, and list removed and added ones beside
    moved = sorted(name for name, (_, location, orient) in start.items()
                   if name in final and (final[name][1] != location or final[name][2] != orient))
    removed = sorted(name for name in start if name not in final)
    added = sorted(name for name in final if name not in start)
    resized = sorted(name for name in start if name in final and final[name][0] != start[name][0])
    count = len(moved)
    limit = arguments.limit_pct * len(start) / 100.0

    print(f"moved: {len(start)} instances at the start, {len(final)} at the end, fillers aside")
    for label, names in (("moved", moved), ("removed", removed), ("added", added), ("resized", resized)):
        print(f"moved: {len(names):6d} {label}")
        for name in names[:arguments.list]:
            print(f"moved:          {name}")
    print(f"moved: {count} moved, {100.0 * count / max(len(start), 1):.2f}% "
          f"against {arguments.limit_pct}% ({limit:.0f})")
    if count > limit:
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
