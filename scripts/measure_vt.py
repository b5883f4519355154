#!/usr/bin/env python3
"""SLVT share of the cells of a level's netlist."""

import argparse
import collections
import re
import sys
from pathlib import Path

CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_(L|R|SL|SRAM)\s+\S")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVORS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}


def count_flavors(path):
    counts = collections.Counter()
    with open(path) as netlist:
        for line in netlist:
            found = CELL.match(line)
            if found and not PHYSICAL_ONLY.match(found.group(1)):
                counts[FLAVORS[found.group(2)]] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="+", help="final netlists, one a level")
    parser.add_argument("--limit", type=float, default=28.0, help="highest SLVT share in percent")
    args = parser.parse_args()

    failed = False
    for path in args.netlist:
        print(f"vt: reading {path}", flush=True)
        if not Path(path).is_file():
            print(f"vt: ERROR no netlist {path}")
            return 2
        counts = count_flavors(path)
        total = sum(counts.values())
        if total == 0:
            print(f"vt: ERROR {path} holds no cell of the kit")
            return 2
        share = 100.0 * counts["SLVT"] / total
        verdict = "PASS" if share <= args.limit else "FAIL"
        failed |= verdict == "FAIL"
        mix = ", ".join(f"{name} {counts[name]}" for name in ("LVT", "RVT", "SLVT", "SRAM") if counts[name])
        print(f"vt: {Path(path).stem}: {total} cells ({mix}), SLVT {share:.1f}% against {args.limit:g}%: {verdict}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
