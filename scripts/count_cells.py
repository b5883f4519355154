#!/usr/bin/env python3
"""Cell counts of a gate netlist."""

import argparse
import glob
import gzip
import os
import re
import sys
from collections import Counter, defaultdict

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}

# Cell classes by name prefix, first match wins
CLASSES = [
    ("flop", ("DFF", "SDF")),
    ("latch", ("DHL", "DLL")),
    ("clock gate", ("ICG",)),
    ("buffer", ("BUF", "HB")),
    ("inverter", ("INV",)),
    ("tie", ("TIE",)),
    ("adder", ("FA", "HA", "MAJ")),
    ("physical", ("TAP", "FILL", "DECAP")),
    ("macro", ("fakeram",)),
]

VT_SUFFIXES = [("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT"), ("_SRAM", "SRAM")]

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", re.M | re.S)
MODULE = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)(.*?)^\s*endmodule", re.M | re.S)
LIB_CELL = re.compile(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{")
LIB_AREA = re.compile(r"\barea\s*:\s*([0-9.eE+-]+)")


def cell_class(name):
    for label, prefixes in CLASSES:
        if name.startswith(prefixes):
            return label
    return "logic"


def cell_vt(name):
    base = name.split("_ASAP7_75t")[-1] if "_ASAP7_75t" in name else ""
    for suffix, label in VT_SUFFIXES:
        if base == suffix:
            return label
    return None


def read_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", errors="replace") as handle:
            text = handle.read()
        cells = list(LIB_CELL.finditer(text))
        for index, match in enumerate(cells):
            end = cells[index + 1].start() if index + 1 < len(cells) else len(text)
            area = LIB_AREA.search(text, match.end(), end)
            if area and match.group(1) not in areas:
                areas[match.group(1)] = float(area.group(1))
    return areas


def read_modules(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    modules = {}
    for match in MODULE.finditer(text):
        body = match.group(2)
        counts = Counter()
        for instance in INSTANCE.finditer(body):
            kind = instance.group(1)
            if kind not in KEYWORDS:
                counts[kind] += 1
        modules[match.group(1)] = counts
    return modules


def flatten(modules, top, scale=1, total=None):
    total = Counter() if total is None else total
    for kind, count in modules[top].items():
        if kind in modules:
            flatten(modules, kind, scale * count, total)
        else:
            total[kind] += scale * count
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", help="top module (default: the one that no other instantiates)")
    parser.add_argument("--lib", action="append", default=[], help="more Liberty files for areas")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    args = parser.parse_args()

    print(f"reading {args.netlist}", file=sys.stderr, flush=True)
    modules = read_modules(args.netlist)
    if not modules:
        sys.exit(f"{args.netlist}: no module found")
    top = args.top
    if top is None:
        used = {kind for counts in modules.values() for kind in counts}
        tops = [name for name in modules if name not in used]
        top = tops[0] if len(tops) == 1 else list(modules)[-1]
    counts = flatten(modules, top)

    print("reading Liberty areas", file=sys.stderr, flush=True)
    libs = sorted(glob.glob(f"{args.platform}/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*"))
    for kind in counts:
        macro = f"{args.platform}/lib/NLDM/{kind}.lib"
        if kind.startswith("fakeram") and os.path.exists(macro):
            libs.append(macro)
    areas = read_areas(libs + args.lib)

    by_class = defaultdict(lambda: [0, 0.0])
    by_vt = Counter()
    blocks = Counter()
    buffers = Counter()
    unknown = set()
    for kind, count in counts.items():
        if kind not in areas and not kind.startswith("fakeram") and "_ASAP7_" not in kind:
            blocks[kind] += count
            continue
        label = cell_class(kind)
        by_class[label][0] += count
        if kind in areas:
            by_class[label][1] += count * areas[kind]
        else:
            unknown.add(kind)
        vt = cell_vt(kind)
        if vt and label != "physical":
            by_vt[vt] += count
        if label == "buffer":
            buffers[kind.split("x")[0]] += count

    standard = sum(by_vt.values())
    slvt = by_vt["SLVT"]
    share = 100.0 * slvt / standard if standard else 0.0
    print(f"{top}: {args.netlist}")
    print(f"cells        {standard:8d} standard cells, physical cells excluded")
    print(f"flops        {by_class['flop'][0]:8d}")
    print(f"clock gates  {by_class['clock gate'][0]:8d}")
    detail = ", ".join(f"{name} {count}" for name, count in sorted(buffers.items()))
    print(f"buffers      {by_class['buffer'][0]:8d}" + (f" ({detail})" if detail else ""))
    print(f"SLVT share   {share:7.1f}% ({slvt} of {standard})")
    print("Vt           " + ", ".join(f"{vt} {by_vt[vt]}" for vt in ("LVT", "RVT", "SLVT", "SRAM") if by_vt[vt]))
    print()
    print(f"{'class':12s} {'cells':>8s} {'area um2':>11s}")
    total_area = 0.0
    for label, _ in CLASSES[:-2] + [("logic", ()), ("macro", ()), ("physical", ())]:
        count, area = by_class.get(label, (0, 0.0))
        if count:
            print(f"{label:12s} {count:8d} {area:11.2f}")
            total_area += area
    print(f"{'total':12s} {sum(c for c, _ in by_class.values()):8d} {total_area:11.2f}")
    for kind, count in sorted(blocks.items()):
        print(f"block        {count:8d}  {kind} (no Liberty, area not counted)")
    if unknown:
        print("no area for: " + ", ".join(sorted(unknown)), file=sys.stderr)


if __name__ == "__main__":
    main()
