#!/usr/bin/env python3
"""Static IR drop of the top's grid, with each partition drawing over its straps."""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from measure_utilization import Unreadable, read_def  # noqa: E402

STEP_UM = 0.5
NETS = {"VDD": "POWER", "VSS": "GROUND"}


def read_pins(lef_paths, masters):
    """Supply pin rectangles in um of each partition master, by net and layer."""
    pins = {}
    for path in lef_paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            if name not in masters:
                continue
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                raise Unreadable(f"{path}: {name} has no SIZE")
            shapes = {}
            for net, pin in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.M | re.S):
                if net not in NETS:
                    continue
                layer = None
                for line in pin.splitlines():
                    found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
                    if found:
                        layer = found.group(1)
                    found = re.match(r"\s*RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", line)
                    if found:
                        if layer is None:
                            raise Unreadable(f"{path}: a RECT of {name}/{net} has no layer")
                        shapes.setdefault(net, []).append((layer, tuple(float(v) for v in found.groups())))
            pins[name] = ((float(size.group(1)), float(size.group(2))), shapes)
    missing = sorted(set(masters) - set(pins))
    if missing:
        raise Unreadable(f"no LEF gives {', '.join(missing)}")
    return pins


def read_kit_resistance(rc_path, tech_lef, layer, cut):
    """Sheet resistance of a metal layer (ohm/square) and resistance of one cut (ohm)."""
    text = Path(rc_path).read_text()
    metal = re.search(rf"^\s*set_layer_rc\s+-layer\s+{layer}\s+-resistance\s+(\S+)", text, re.M)
    via = re.search(rf"^\s*set_layer_rc\s+-via\s+{cut}\s+-resistance\s+(\S+)", text, re.M)
    if not metal or not via:
        raise Unreadable(f"{rc_path}: no resistance for {layer} or {cut}")
    body = re.search(rf"^\s*LAYER\s+{layer}\b(.*?)^\s*END\s+{layer}\b", Path(tech_lef).read_text(), re.M | re.S)
    width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body.group(1), re.M) if body else None
    if not width:
        raise Unreadable(f"{tech_lef}: no WIDTH for {layer}")
    # the kit gives kilohms per micron of a minimum-width wire
    return float(metal.group(1)) * 1000 * float(width.group(1)), float(via.group(1)) * 1000


def read_vias(text, cut_layer):
    """Cut count of each via of the DEF whose cut is on cut_layer."""
    section = re.search(r"^\s*VIAS\s+\d+\s*;(.*?)^\s*END\s+VIAS", text, re.M | re.S)
    vias = {}
    if not section:
        return vias
    for entry in section.group(1).split(";"):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name:
            continue
        layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", entry)
        if layers:
            if layers.group(2) != cut_layer:
                continue
            rowcol = re.search(r"\+\s*ROWCOL\s+(\d+)\s+(\d+)", entry)
            vias[name.group(1)] = int(rowcol.group(1)) * int(rowcol.group(2)) if rowcol else 1
        else:
            cuts = len(re.findall(rf"\+\s*RECT\s+{cut_layer}\b", entry))
            if cuts:
                vias[name.group(1)] = cuts
    return vias


def read_special_vias(text, scale):
    """Location in um and name of every via on the supply nets of the DEF."""
    section = re.search(r"^\s*SPECIALNETS\s+\d+\s*;(.*?)^\s*END\s+SPECIALNETS", text, re.M | re.S)
    if not section:
        raise Unreadable("the DEF has no SPECIALNETS section")
    placed = {}
    for entry in section.group(1).split(";"):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name or name.group(1) not in NETS:
            continue
        found = placed.setdefault(name.group(1), [])
        for piece in re.split(r"\bNEW\b|\+\s*ROUTED\b|\+\s*FIXED\b|\+\s*COVER\b", entry)[1:]:
            last = None
            for token in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)|([A-Za-z_][\w\[\]]*)\s*$", piece.strip()):
                if token.group(1):
                    x = last[0] if token.group(1) == "*" else int(token.group(1))
                    y = last[1] if token.group(2) == "*" else int(token.group(2))
                    last = (x, y)
                elif last is not None and token.group(3) not in ("STRIPE", "COREWIRE", "FOLLOWPIN", "RING"):
                    found.append((token.group(3), last[0] / scale, last[1] / scale))
    missing = sorted(set(NETS) - set(placed))
    if missing:
        raise Unreadable(f"the DEF has no special net {', '.join(missing)}")
    return placed


def strap_drop(length, vias, current, ohms_per_um):
    """Largest drop in volts along a strap fed at some points and loaded evenly.

    vias is a list of (position along the strap in um, conductance in siemens).
    """
    points = {0.0, length}
    steps = max(1, int(length / STEP_UM + 0.5))
    points.update(length * index / steps for index in range(steps + 1))
    points.update(position for position, _ in vias)
    nodes = sorted(points)
    count = len(nodes)
    density = current / length
    diagonal = [0.0] * count
    upper = [0.0] * count
    load = [0.0] * count
    for index in range(count - 1):
        span = nodes[index + 1] - nodes[index]
        if span <= 0:
            continue
        conductance = 1.0 / (ohms_per_um * span)
        diagonal[index] += conductance
        diagonal[index + 1] += conductance
        upper[index] -= conductance
        load[index] += density * span / 2
        load[index + 1] += density * span / 2
    for position, conductance in vias:
        diagonal[nodes.index(position)] += conductance

    # solve the tridiagonal system from one end to the other
    factor = [0.0] * count
    value = [0.0] * count
    for index in range(count):
        below = upper[index - 1] if index else 0.0
        pivot = diagonal[index] - below * factor[index - 1] if index else diagonal[index]
        if pivot <= 0:
            raise Unreadable("the strap's network is singular")
        factor[index] = upper[index] / pivot
        value[index] = (load[index] - below * value[index - 1]) / pivot if index else load[index] / pivot
    drop = [0.0] * count
    for index in reversed(range(count)):
        drop[index] = value[index] - (factor[index] * drop[index + 1] if index < count - 1 else 0.0)
    return max(drop)


def partition_drops(def_path, lef_paths, powers, volts, sheet_ohms, cut_ohms, layer, cut):
    """Worst drop in volts through the top's vias and along the straps, by instance and net."""
    text = Path(def_path).read_text()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise Unreadable(f"{def_path}: no UNITS DISTANCE MICRONS")
    scale = int(units.group(1))
    _, _, components = read_def(def_path)
    pins = read_pins(lef_paths, set(powers))
    cuts = read_vias(text, cut)
    placed = read_special_vias(text, scale)
    results = []
    for name, master, place in components:
        if master not in powers:
            continue
        if place is None:
            raise Unreadable(f"{name} is not placed")
        x, y, orient = place
        if orient != "N":
            raise Unreadable(f"{name} is placed {orient}; only N is handled")
        x0, y0 = int(x) / scale, int(y) / scale
        _, shapes = pins[master]
        current = powers[master] / volts
        for net in NETS:
            straps = [box for shape_layer, box in shapes.get(net, []) if shape_layer == layer]
            if not straps:
                raise Unreadable(f"{master} has no {layer} pin on {net}")
            total = sum(max(b[2] - b[0], b[3] - b[1]) for b in straps)
            worst, where, fed = 0.0, None, 0
            for box in straps:
                left, bottom, right, top = box[0] + x0, box[1] + y0, box[2] + x0, box[3] + y0
                along_x = right - left >= top - bottom
                length = (right - left) if along_x else (top - bottom)
                width = (top - bottom) if along_x else (right - left)
                vias = []
                for via, vx, vy in placed[net]:
                    if via not in cuts:
                        continue
                    if left - 1e-6 <= vx <= right + 1e-6 and bottom - 1e-6 <= vy <= top + 1e-6:
                        vias.append(((vx - left) if along_x else (vy - bottom), cuts[via] / cut_ohms))
                if not vias:
                    raise Unreadable(f"{name} {net} strap at ({left:.3f}, {bottom:.3f}) has no {cut} via from the top")
                fed += len(vias)
                drop = strap_drop(length, vias, current * length / total, sheet_ohms / width)
                if drop > worst:
                    worst, where = drop, (left, bottom)
            results.append((name, net, current, len(straps), fed, worst, where))
    if not results:
        raise Unreadable(f"{def_path}: none of {', '.join(sorted(powers))} is placed")
    return results


def top_cell_drops(paths, volts, partitions):
    """Worst drop in volts at the pins of the top's own cells, from the sign-off check's voltage maps."""
    worst = {}
    for path in paths:
        net = Path(path).name.split(".")[0]
        if net not in NETS:
            raise Unreadable(f"{path}: the file name names no supply net")
        rows = 0
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle)
            if reader.fieldnames is None or "Instance" not in reader.fieldnames or "Voltage" not in reader.fieldnames:
                raise Unreadable(f"{path}: no Instance and Voltage columns")
            best = (0.0, None)
            for row in reader:
                try:
                    value = float(row["Voltage"])
                except (TypeError, ValueError):
                    raise Unreadable(f"{path}: unreadable voltage in line {reader.line_num}")
                rows += 1
                if row["Instance"] in partitions:
                    continue
                drop = volts - value if NETS[net] == "POWER" else value
                if drop > best[0]:
                    best = (drop, row["Instance"])
        if rows == 0:
            raise Unreadable(f"{path}: no pins")
        worst[net] = best
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF of a partition")
    parser.add_argument("--partition", action="append", required=True,
                        help="MASTER=REPORT, the partition's sign-off report.json with its power_mw")
    parser.add_argument("--voltage", action="append", required=True,
                        help="NET.voltage.csv of the top's own IR check, for the top's own cells")
    parser.add_argument("--rc", required=True, help="the kit's layer resistance settings (setRC.tcl)")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--layer", default="M6", help="the partitions' supply pin layer")
    parser.add_argument("--cut", default="V6", help="the cut layer from the top's straps to the pins")
    parser.add_argument("--volts", type=float, required=True)
    parser.add_argument("--limit", type=float, required=True, help="the top's share in percent of the supply")
    args = parser.parse_args()

    try:
        powers = {}
        for entry in args.partition:
            master, _, report = entry.partition("=")
            figures = json.loads(Path(report).read_text()).get("figures") or {}
            if not isinstance(figures.get("power_mw"), (int, float)):
                raise Unreadable(f"{report}: no power_mw figure")
            powers[master] = figures["power_mw"] / 1000
        sheet_ohms, cut_ohms = read_kit_resistance(args.rc, args.tech_lef, args.layer, args.cut)
        print(f"ir split: {args.layer} {sheet_ohms:.3f} ohm/square, {args.cut} {cut_ohms:.1f} ohm a cut")
        drops = partition_drops(args.def_path, args.lef, powers, args.volts, sheet_ohms, cut_ohms,
                                args.layer, args.cut)
        instances = {name for name, *_ in drops}
        cells = top_cell_drops(args.voltage, args.volts, instances)
    except (Unreadable, OSError, json.JSONDecodeError) as error:
        print(f"ir split: ERROR {error}")
        return 2

    failed = False
    for name, net, current, straps, fed, worst, where in drops:
        percent = 100 * worst / args.volts
        verdict = "fail" if percent > args.limit else "pass"
        failed |= percent > args.limit
        print(f"{verdict} {name} {net}: {1000 * current:.1f} mA over {straps} strap{'s' if straps != 1 else ''} and {fed} via arrays, "
              f"{1000 * worst:.3f} mV ({percent:.3f}%) on the strap at ({where[0]:.3f}, {where[1]:.3f})")
    for net, (worst, instance) in sorted(cells.items()):
        percent = 100 * worst / args.volts
        verdict = "fail" if percent > args.limit else "pass"
        failed |= percent > args.limit
        print(f"{verdict} top cells {net}: {1000 * worst:.3f} mV ({percent:.3f}%) at {instance}")
    print(f"ir split: {'FAIL' if failed else 'PASS'} against {args.limit}% of {args.volts} V")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
