#!/usr/bin/env python3
"""Hold buffers of a level's netlist."""

import argparse
import collections
import re
import sys
from pathlib import Path

# Timing repair names the buffers that it adds for hold holdN.
INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\\\S+|\w+)\s*\(")
HOLD = re.compile(r"^hold\d+$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="+", help="final netlists, one a level")
    args = parser.parse_args()

    for path in args.netlist:
        print(f"hold buffers: reading {path}", flush=True)
        if not Path(path).is_file():
            print(f"hold buffers: ERROR no netlist {path}")
            return 2
        cells = 0
        masters = collections.Counter()
        with open(path) as netlist:
            for line in netlist:
                found = INSTANCE.match(line)
                if found and not PHYSICAL_ONLY.match(found.group(1)):
                    cells += 1
                    if HOLD.match(found.group(2)):
                        masters[found.group(1)] += 1
        if cells == 0:
            print(f"hold buffers: ERROR {path} holds no cell of the kit")
            return 2
        count = sum(masters.values())
        kinds = ", ".join(f"{master} {number}" for master, number in masters.most_common(4))
        print(f"hold buffers: {Path(path).stem}: {count} of {cells} cells" + (f" ({kinds})" if kinds else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
