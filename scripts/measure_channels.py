#!/usr/bin/env python3
"""Widths of the channels between the partitions of the top."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from measure_utilization import Unreadable, read_def, read_lef  # noqa: E402

TURNED = {"E", "W", "FE", "FW", "R90", "R270", "MXR90", "MYR90"}


def partition_boxes(def_path, lef_paths, masters):
    """Name, master and outline in um of each placed partition."""
    macros, _ = read_lef(lef_paths)
    scale, _, components = read_def(def_path)
    boxes = []
    for name, master, place in components:
        if master not in masters:
            continue
        if master not in macros:
            raise Unreadable(f"no LEF gives {master}")
        if place is None:
            raise Unreadable(f"{name} is not placed")
        x, y, orient = place
        width, height, _ = macros[master]
        if orient in TURNED:
            width, height = height, width
        x0, y0 = int(x) / scale, int(y) / scale
        boxes.append((name, master, (x0, y0, x0 + width, y0 + height)))
    if len(boxes) < 2:
        raise Unreadable(f"{len(boxes)} partitions placed, at least two are needed")
    return boxes


def channels(boxes):
    """Each gap between two partitions that face each other with nothing between them."""
    found = []
    for axis in (0, 1):
        other = 1 - axis
        for first, _, a in boxes:
            for second, _, b in boxes:
                gap = b[axis] - a[axis + 2]
                facing = min(a[other + 2], b[other + 2]) - max(a[other], b[other])
                if gap < 0 or facing <= 0:
                    continue
                low, high = max(a[other], b[other]), min(a[other + 2], b[other + 2])
                between = [name for name, _, c in boxes if name not in (first, second)
                           and c[axis] < b[axis] and c[axis + 2] > a[axis + 2]
                           and c[other] < high and c[other + 2] > low]
                if not between:
                    found.append((first, second, "east" if axis == 0 else "north", gap))
    return found


def overlaps(boxes):
    return [(first, second) for index, (first, _, a) in enumerate(boxes) for second, _, b in boxes[index + 1:]
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="the top's DEF")
    parser.add_argument("--lef", action="append", required=True, help="a LEF of the technology or a partition")
    parser.add_argument("--partition", action="append", required=True, help="master name of a partition")
    parser.add_argument("--limit", type=float, default=12.0, help="widest channel in um")
    args = parser.parse_args()

    print(f"channels: reading {args.def_file}", flush=True)
    try:
        boxes = partition_boxes(args.def_file, args.lef, set(args.partition))
    except (OSError, Unreadable) as error:
        print(f"channels: ERROR {error}")
        return 2
    failed = False
    for first, second in overlaps(boxes):
        print(f"channels: {first} overlaps {second}: FAIL")
        failed = True
    found = channels(boxes)
    if not found and not failed:
        print("channels: ERROR no two partitions face each other")
        return 2
    for first, second, side, gap in sorted(found, key=lambda entry: -entry[3]):
        verdict = "PASS" if gap <= args.limit + 1e-6 else "FAIL"
        failed |= verdict == "FAIL"
        print(f"channels: {second} lies {gap:.3f} um {side} of {first}: {verdict}")
    print(f"channels: {len(found)} channels against {args.limit:g} um: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
