#!/usr/bin/env python3
"""Utilization of a routed level."""

import argparse
import re
import sys
from pathlib import Path

PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP)")


class Unreadable(Exception):
    pass


def read_lef(paths):
    """Sizes in um and classes of the sites and macros of some LEF files."""
    macros, sites = {}, {}
    for path in paths:
        text = Path(path).read_text()
        for kind, name, body in re.findall(r"^\s*(MACRO|SITE)\s+(\S+)(.*?)^\s*END\s+\2\b", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                raise Unreadable(f"{path}: {name} has no SIZE")
            found = re.search(r"\bCLASS\s+([^;]+);", body)
            entry = (float(size.group(1)), float(size.group(2)), found.group(1).split() if found else [])
            (macros if kind == "MACRO" else sites)[name] = entry
    if not macros:
        raise Unreadable(f"no MACRO in {', '.join(map(str, paths))}")
    return macros, sites


def read_def(path):
    """Units, rows and placed components of a DEF file."""
    text = Path(path).read_text()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise Unreadable(f"{path}: no UNITS DISTANCE MICRONS")
    rows = re.findall(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        raise Unreadable(f"{path}: no COMPONENTS section")
    components = []
    for entry in section.group(2).split(";"):
        fields = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
        if not fields:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        components.append((fields.group(1), fields.group(2), place.groups()[1:] if place else None))
    if len(components) != int(section.group(1)):
        raise Unreadable(f"{path}: {len(components)} components read of {section.group(1)}")
    return int(units.group(1)), rows, components


def core_box(rows, sites, scale):
    """The core as the bounding box of the rows, in um."""
    if not rows:
        raise Unreadable("the DEF has no rows")
    boxes = []
    for site, x, y, orient, count_x, count_y in rows:
        if site not in sites:
            raise Unreadable(f"no LEF gives site {site}")
        width, height, _ = sites[site]
        x0, y0 = int(x) / scale, int(y) / scale
        boxes.append((x0, y0, x0 + width * int(count_x), y0 + height * int(count_y)))
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def measure(def_path, lef_paths):
    macros, sites = read_lef(lef_paths)
    scale, rows, components = read_def(def_path)
    x0, y0, x1, y1 = core_box(rows, sites, scale)
    cells = taps = blocks = 0.0
    for name, master, place in components:
        if master not in macros:
            raise Unreadable(f"no LEF gives {master}, the master of {name}")
        if place is None:
            raise Unreadable(f"{name} is not placed")
        width, height, kind = macros[master]
        if PHYSICAL_ONLY.match(master) or "SPACER" in kind:
            continue
        if kind[:1] == ["BLOCK"]:
            blocks += width * height
        elif "WELLTAP" in kind:
            taps += width * height
        else:
            cells += width * height
    core = (x1 - x0) * (y1 - y0)
    return cells, taps, blocks, core


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="the routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="a LEF of the technology, cells or macros")
    parser.add_argument("--target", type=float, required=True, help="target utilization in percent")
    parser.add_argument("--tolerance", type=float, default=2.0, help="allowed distance from the target in points")
    args = parser.parse_args()

    print(f"utilization: reading {args.def_file}", flush=True)
    try:
        cells, taps, blocks, core = measure(args.def_file, args.lef)
    except (OSError, Unreadable) as error:
        print(f"utilization: ERROR {error}")
        return 2
    share = 100.0 * (cells + taps + blocks) / core
    print(f"utilization: cells {cells:.0f} um2, taps {taps:.0f} um2, macros {blocks:.0f} um2, core {core:.0f} um2")
    verdict = "PASS" if abs(share - args.target) <= args.tolerance else "FAIL"
    print(f"utilization: {share:.1f}% against {args.target:g} +- {args.tolerance:g}%: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
