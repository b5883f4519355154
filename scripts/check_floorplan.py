#!/usr/bin/env python3
"""Floorplan and scan check of a placed level."""

import argparse
import bisect
import fnmatch
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DEFAULT_PLATFORM = "/opt/orfs/flow/platforms/asap7"

# utilization targets in percent, each within two points
UTILIZATION = {"txg_slice": 52.0, "txg_req": 54.0}
UTILIZATION_SPAN = 2.0

# highest routing and supply layer
TOP_LAYER = {"txg_slice": 6, "txg_req": 6, "txg_top": 7}

SCAN_MAX_FLOPS = 1100
TAP_DISTANCE_UM = 30.0
PIN_CHANNEL_UM = 20.0
CLOCK_CORNER_UM = 20.0

# pin sides by interface; a set allows any of its edges
PIN_SIDES = {
    "txg_slice": [
        ("h2d_*", {"west"}),
        ("thru_in_fwd*", {"west"}),
        ("thru_out_back*", {"west"}),
        ("core_clk", {"west"}),
        ("tx_*", {"east"}),
        ("thru_out_fwd*", {"east"}),
        ("thru_in_back*", {"east"}),
        ("alloc_*", {"north", "south"}),
        ("free_*", {"north", "south"}),
        ("cfg_*", {"north", "south"}),
        ("scan_*", {"north", "south"}),
        ("core_rst_n", {"north", "south"}),
    ],
    "txg_req": [
        ("d2h_*", {"west"}),
        ("desc_*", {"south"}),
        ("cfg_*", {"south"}),
        ("alloc_*", {"east"}),
        ("free_*", {"east"}),
        ("rty_*", {"east"}),
    ],
    "txg_top": [
        ("h2d_*", {"west"}),
        ("d2h_*", {"west"}),
        ("desc_*", {"south"}),
        ("apb_*", {"south"}),
        ("scan_*", {"south"}),
        ("test_mode", {"south"}),
        ("apb_clk", {"south"}),
        ("apb_rst_n", {"south"}),
        ("core_rst_n", {"south"}),
        ("tx_*", {"east"}),
    ],
}

# edges that must share one side among themselves
ONE_SIDE = {"txg_slice": ["alloc_*", "free_*", "cfg_*", "scan_*", "core_rst_n"]}

# slice feedthrough bits in the order of the partition pins
SLICE_H2D = ["h2d_valid", "h2d_data", "h2d_slot"]
SLICE_STREAM = ["tx_tvalid", "tx_tdata", "tx_tkeep", "tx_tlast", "tx_tdest", "tx_complete"]

SETTINGS_SCALARS = ["core_margin", "macro_halo", "scan_max_flops"]
SETTINGS_LISTS = ["routing_layers", "macro_masters", "macro_orientations", "macro_places",
                  "scan_exclude", "scan_no_tail", "block_views"]

ORIENT_NAMES = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX",
                "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}


class InputError(Exception):
    pass


class Report:
    def __init__(self):
        self.misses = 0
        self.by_check = defaultdict(int)

    def ok(self, check, text):
        print(f"check_floorplan: {check}: ok, {text}", flush=True)

    def miss(self, check, text):
        self.misses += 1
        self.by_check[check] += 1
        print(f"check_floorplan: {check}: MISS, {text}", flush=True)


def read_settings(path):
    if not path.is_file():
        raise InputError(f"no settings file {path}")
    dumper = ["set block_views {}", "source {%s}" % path]
    for name in SETTINGS_SCALARS + SETTINGS_LISTS:
        dumper.append('if {![info exists %s]} {puts stderr "missing %s"; exit 3}' % (name, name))
    for name in SETTINGS_SCALARS:
        dumper.append('puts "%s\\t$%s"' % (name, name))
    for name in SETTINGS_LISTS:
        dumper.append('puts "%s\\t[llength $%s]"' % (name, name))
        dumper.append('foreach item $%s {puts "%s\\t[join $item \\t]"}' % (name, name))
    run = subprocess.run(["tclsh"], input="\n".join(dumper) + "\n", text=True, capture_output=True)
    if run.returncode != 0:
        raise InputError(f"settings {path} do not read: {run.stderr.strip()}")
    settings = {name: [] for name in SETTINGS_LISTS}
    counts = {}
    for line in run.stdout.splitlines():
        name, *fields = line.split("\t")
        if name in SETTINGS_SCALARS:
            settings[name] = float(fields[0])
        elif name in counts:
            settings[name].append(fields)
        else:
            counts[name] = int(fields[0])
    for name in SETTINGS_LISTS:
        if len(settings[name]) != counts.get(name, -1):
            raise InputError(f"settings {path}: {name} does not read as a list")
    settings["routing_layers"] = [item[0] for item in settings["routing_layers"]]
    settings["macro_masters"] = [item[0] for item in settings["macro_masters"]]
    settings["macro_orientations"] = [item[0] for item in settings["macro_orientations"]]
    settings["scan_exclude"] = [item[0] for item in settings["scan_exclude"]]
    settings["scan_no_tail"] = [item[0] for item in settings["scan_no_tail"]]
    views = [item[0] for item in settings["block_views"]]
    if len(views) % 2:
        raise InputError(f"settings {path}: block_views does not pair masters with folders")
    settings["block_views"] = dict(zip(views[0::2], views[1::2]))
    return settings


def read_lefs(platform, blocks):
    """Sizes, classes and pin directions of the platform's cells and macros and of hardened blocks."""
    lef_dir = Path(platform) / "lef"
    files = sorted(lef_dir.glob("*.lef"))
    if not files:
        raise InputError(f"no LEF files in {lef_dir}")
    for master, folder in blocks.items():
        path = ROOT / folder / f"{master}.lef"
        if not path.is_file():
            raise InputError(f"no abstract {path} of the block {master}")
        files.append(path)
    masters = {}
    sites = {}
    site = None
    for path in files:
        master = None
        pin = None
        for line in path.read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and len(words) == 2 and master is None:
                site = words[1]
                continue
            if site and words[0] == "SIZE":
                sites[site] = (float(words[1]), float(words[3]))
                site = None
                continue
            if words[0] == "MACRO":
                master = {"class": "", "size": None, "pins": {}, "pin_box": None}
                masters[words[1]] = master
                pin = None
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master["class"] = " ".join(w for w in words[1:] if w != ";")
            elif words[0] == "SIZE" and pin is None:
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                master["pins"][pin] = {"direction": "", "use": "SIGNAL"}
            elif pin and words[0] == "DIRECTION":
                master["pins"][pin]["direction"] = words[1]
            elif pin and words[0] == "USE":
                master["pins"][pin]["use"] = words[1]
            elif pin and words[0] == "RECT" and master["pins"][pin]["use"] == "SIGNAL":
                x0, y0, x1, y1 = (float(v) for v in words[1:5])
                box = master["pin_box"]
                master["pin_box"] = (x0, y0, x1, y1) if box is None else (
                    min(box[0], x0), min(box[1], y0), max(box[2], x1), max(box[3], y1))
            elif words[0] == "END" and len(words) > 1 and pin == words[1]:
                pin = None
            elif words[0] == "OBS":
                pin = None
    if not sites:
        raise InputError("no site size in the platform's LEF")
    return masters, sites


def def_statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if match is None:
        raise InputError(f"the DEF has no {section} section")
    body = match.group(1)
    return [part.strip() for part in re.split(r";\s*\n", body) if part.strip().startswith("-")]


def read_def(path, masters):
    if not path.is_file():
        raise InputError(f"no DEF file {path}")
    text = path.read_text(errors="replace")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        raise InputError("the DEF has no UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {"die": tuple(int(v) / scale for v in die.groups()), "rows": [],
              "components": {}, "pins": {}, "nets": {}, "special_layers": set(),
              "wire_layers": set()}

    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site = row.group(1)
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in row.groups()[1:])
        design["rows"].append((x / scale, y / scale, (x + count_x * step_x) / scale, site))
    if not design["rows"]:
        raise InputError("the DEF has no rows")

    for statement in def_statements(text, "COMPONENTS"):
        words = statement.split()
        name, master = words[1], words[2]
        if master not in masters:
            raise InputError(f"component {name} has master {master}, which no LEF gives")
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        location = None
        if place:
            location = (int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4))
        design["components"][name] = {"master": master, "location": location}

    for statement in def_statements(text, "PINS"):
        words = statement.split()
        name = words[1]
        layers = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        special = "+ SPECIAL" in statement
        pin = {"layers": [layer[0] for layer in layers], "box": None, "special": special,
               "direction": direction.group(1) if direction else ""}
        if place and layers:
            x, y, orient = int(place.group(2)), int(place.group(3)), place.group(4)
            if orient not in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                raise InputError(f"pin {name} has orientation {orient}")
            xs = []
            ys = []
            for layer in layers:
                x0, y0, x1, y1 = (int(v) for v in layer[1:])
                if orient in ("S", "FS"):
                    y0, y1 = -y1, -y0
                if orient in ("S", "FN"):
                    x0, x1 = -x1, -x0
                if orient in ("E", "W", "FE", "FW"):
                    x0, y0, x1, y1 = y0, x0, y1, x1
                xs += [x + x0, x + x1]
                ys += [y + y0, y + y1]
            pin["box"] = (min(xs) / scale, min(ys) / scale, max(xs) / scale, max(ys) / scale)
        design["pins"][name] = pin

    for statement in def_statements(text, "NETS"):
        words = statement.split()
        name = words[1]
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
        for layer in re.findall(r"(?:ROUTED|NEW) (M\d+)", statement):
            design["wire_layers"].add(layer)

    for statement in def_statements(text, "SPECIALNETS"):
        for layer in re.findall(r"(?:ROUTED|NEW) (M\d+)", statement):
            design["special_layers"].add(layer)
    return design


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise InputError(f"layer {name} is not a metal layer")
    return int(match.group(1))


def macro_box(component, masters):
    x, y, orient = component["location"]
    width, height = masters[component["master"]]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def pin_edge(component, masters):
    """The die side that a macro's signal pins face, or None if they lie inside."""
    master = masters[component["master"]]
    box = master["pin_box"]
    width, height = master["size"]
    if box is None:
        return None
    if box[0] <= 0.01 and box[2] < width / 2:
        own = "west"
    elif box[2] >= width - 0.01 and box[0] > width / 2:
        own = "east"
    elif box[1] <= 0.01 and box[3] < height / 2:
        own = "south"
    elif box[3] >= height - 0.01 and box[1] > height / 2:
        own = "north"
    else:
        return None
    turn = {
        "N": {}, "FS": {"south": "north", "north": "south"},
        "FN": {"west": "east", "east": "west"},
        "S": {"west": "east", "east": "west", "south": "north", "north": "south"},
        "W": {"west": "south", "south": "east", "east": "north", "north": "west"},
        "E": {"west": "north", "north": "east", "east": "south", "south": "west"},
        "FW": {"west": "south", "south": "west", "east": "north", "north": "east"},
        "FE": {"west": "north", "north": "west", "east": "south", "south": "east"},
    }[component["location"][2]]
    return turn.get(own, own)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def check_utilization(level, settings, design, masters, sites, report):
    names = {row[3] for row in design["rows"]}
    if len(names) != 1 or not names <= set(sites):
        raise InputError(f"the rows use the sites {' '.join(sorted(names))}, not one site of the LEF")
    site = sites[names.pop()]
    margin = settings["core_margin"]
    core = (margin, margin, design["die"][2] - margin, design["die"][3] - margin)
    for row in design["rows"]:
        if row[0] < core[0] - 1e-3 or row[2] > core[2] + 1e-3 or row[1] < core[1] - 1e-3 or row[1] > core[3]:
            report.miss("outline", f"a row at ({row[0]:.3f}, {row[1]:.3f}) lies outside the core within the margin of the settings")
            break
    for size, step, axis in ((core[2] - core[0], site[0], "width"), (core[3] - core[1], site[1], "height")):
        if abs(size / step - round(size / step)) > 1e-3:
            report.miss("outline", f"the core {axis} of {size:.3f} um is no whole number of sites or rows")
    area = 0.0
    for component in design["components"].values():
        master = masters[component["master"]]
        if master["class"].startswith("CORE SPACER") or component["master"].startswith(("FILLER", "DECAP")):
            continue
        area += master["size"][0] * master["size"][1]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * area / core_area
    text = f"die {design['die'][2]:.2f} x {design['die'][3]:.2f} um, core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, utilization {utilization:.1f}%"
    target = UTILIZATION.get(level)
    if target is None:
        report.ok("utilization", text + " (no target at this level)")
    elif abs(utilization - target) > UTILIZATION_SPAN:
        report.miss("utilization", text + f", target {target:.0f} +- {UTILIZATION_SPAN:.0f}")
    else:
        report.ok("utilization", text + f", target {target:.0f} +- {UTILIZATION_SPAN:.0f}")
    return core


def check_macros(settings, design, masters, core, report):
    halo = settings["macro_halo"]
    macros = {name: c for name, c in design["components"].items()
              if masters[c["master"]]["class"].startswith("BLOCK")}
    if halo <= 0 and macros:
        report.miss("keep-out", "the settings give no macro halo")
    boxes = {}
    for name, component in macros.items():
        if component["location"] is None:
            report.miss("macros", f"{name} is not placed")
            continue
        boxes[name] = macro_box(component, masters)
        box = boxes[name]
        if box[0] < core[0] - 1e-3 or box[1] < core[1] - 1e-3 or box[2] > core[2] + 1e-3 or box[3] > core[3] + 1e-3:
            report.miss("macros", f"{name} lies outside the core")
        orient = ORIENT_NAMES[component["location"][2]]
        if orient not in settings["macro_orientations"]:
            report.miss("orientation", f"{name} is placed {orient}, the settings allow {' '.join(settings['macro_orientations'])}")
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            if overlaps(boxes[first], boxes[second]):
                report.miss("macros", f"{first} overlaps {second}")

    # standard cells stay out of each macro's halo
    intruders = 0
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if not master["class"].startswith("CORE") or component["location"] is None:
            continue
        x, y, orient = component["location"]
        width, height = master["size"]
        cell = (x, y, x + width, y + height)
        for box in boxes.values():
            if overlaps(cell, (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)):
                intruders += 1
                if intruders <= 5:
                    report.miss("keep-out", f"{name} lies within {halo} um of a macro")
    if report.by_check["keep-out"] == 0:
        report.ok("keep-out", f"no cell within {halo} um of {len(boxes)} macros")

    # pin edges face a channel
    for name, box in boxes.items():
        edge = pin_edge(macros[name], masters)
        if edge is None:
            continue
        if edge not in ("west", "east"):
            report.miss("orientation", f"{name} has its pins on the {edge} side, not facing a channel across the rows")
            continue
        neighbours = [b for other, b in boxes.items() if other != name and b[1] < box[3] - 1e-6 and box[1] < b[3] - 1e-6]
        if edge == "west":
            gap = box[0] - max([b[2] for b in neighbours if b[2] <= box[0] + 1e-6] + [core[0]])
        else:
            gap = min([b[0] for b in neighbours if b[0] >= box[2] - 1e-6] + [core[2]]) - box[2]
        if gap < PIN_CHANNEL_UM:
            report.miss("orientation", f"{name} faces a channel of {gap:.1f} um on its pin side")
    edged = [name for name in boxes if pin_edge(macros[name], masters) is not None]
    if boxes and report.by_check["orientation"] == 0:
        report.ok("orientation", f"{len(boxes)} macros in allowed orientations, {len(edged)} with their pin edge on a channel of {PIN_CHANNEL_UM:.0f} um or more")


def check_taps(design, masters, report):
    """Every cell has a tap in its own row within the kit's distance."""
    taps = defaultdict(list)
    cells = []
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if component["location"] is None or not master["class"].startswith("CORE"):
            continue
        x, y, _ = component["location"]
        centre = x + master["size"][0] / 2
        if master["class"] == "CORE WELLTAP":
            taps[round(y, 3)].append(centre)
        elif not master["class"].startswith("CORE SPACER"):
            cells.append((name, round(y, 3), centre))
    for row in taps.values():
        row.sort()
    far = []
    for name, y, centre in cells:
        row = taps.get(y, [])
        index = bisect.bisect_left(row, centre)
        nearest = min((abs(row[i] - centre) for i in (index - 1, index) if 0 <= i < len(row)), default=None)
        if nearest is None or nearest > TAP_DISTANCE_UM:
            far.append(name)
    if far:
        report.miss("taps", f"{len(far)} cells lie beyond {TAP_DISTANCE_UM:.0f} um of a tap in their row, such as {far[0]}")
    else:
        report.ok("taps", f"{len(cells)} cells within {TAP_DISTANCE_UM:.0f} um of a tap in their row")


def side_of(pin, die):
    box = pin["box"]
    distance = {"west": box[0] - die[0], "east": die[2] - box[2],
                "south": box[1] - die[1], "north": die[3] - box[3]}
    return min(distance, key=distance.get), box


def bus_bits(pins, names):
    bits = []
    for name in names:
        if name in pins:
            bits.append(name)
            continue
        indexed = []
        for pin in pins:
            match = re.fullmatch(re.escape(name) + r"\\?\[(\d+)\\?\]", pin)
            if match:
                indexed.append((int(match.group(1)), pin))
        bits += [pin for _, pin in sorted(indexed)]
    return bits


def check_pins(level, design, report):
    die = design["die"]
    sides = {}
    unplaced = 0
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        if pin["box"] is None:
            unplaced += 1
            report.miss("pins", f"{name} is not placed")
            continue
        sides[name] = side_of(pin, die)
    wrong = 0
    for pattern, allowed in PIN_SIDES.get(level, []):
        plain = pattern.replace("\\", "")
        for name, (side, _) in sides.items():
            if fnmatch.fnmatchcase(name.replace("\\", ""), plain) and side not in allowed:
                wrong += 1
                if wrong <= 10:
                    report.miss("pins", f"{name} is on the {side} edge, {plain} belongs on the {' or '.join(sorted(allowed))}")
    group = ONE_SIDE.get(level, [])
    used = {side for name, (side, _) in sides.items()
            if any(fnmatch.fnmatchcase(name.replace("\\", ""), p) for p in group)}
    if len(used) > 1:
        report.miss("pins", f"{' '.join(group)} are split over the {' and '.join(sorted(used))} edges")

    if level == "txg_slice":
        check_slice_heights(design, sides, report)
    if level == "txg_top" and "core_clk" in sides:
        side, box = sides["core_clk"]
        corner = min(box[0] - die[0], box[1] - die[1])
        if side not in ("south", "west") or corner > CLOCK_CORNER_UM:
            report.miss("pins", f"core_clk lies {corner:.1f} um from the south-west corner")
    if wrong == 0 and unplaced == 0:
        report.ok("pins", f"{len(sides)} pins on their sides")


def check_slice_heights(design, sides, report):
    pins = design["pins"]
    die = design["die"]
    pairs = [(bus_bits(pins, SLICE_H2D), bus_bits(pins, ["thru_out_fwd"])),
             (bus_bits(pins, SLICE_STREAM + ["tx_tready", "tx_incomplete_ok"]),
              bus_bits(pins, ["thru_in_fwd", "thru_out_back"]))]
    misses = 0
    for first, second in pairs:
        if not first or len(first) > len(second):
            report.miss("pins", f"{len(first)} pins against {len(second)} feedthrough pins")
            continue
        for a, b in zip(first, second):
            if a not in sides or b not in sides:
                continue
            height_a = (sides[a][1][1] + sides[a][1][3]) / 2
            height_b = (sides[b][1][1] + sides[b][1][3]) / 2
            if abs(height_a - height_b) > 0.05:
                misses += 1
                if misses <= 5:
                    report.miss("pins", f"{a} at {height_a:.3f} um and {b} at {height_b:.3f} um differ in height")
    middle = (die[1] + die[3]) / 2
    if "core_clk" in sides:
        height = (sides["core_clk"][1][1] + sides["core_clk"][1][3]) / 2
        if abs(height - middle) > (die[3] - die[1]) / 6:
            report.miss("pins", f"core_clk at {height:.1f} um is away from the middle of the west edge")
    if misses == 0:
        report.ok("pins", "feedthrough pins at the heights of their partners")


def check_scan(settings, design, masters, report):
    components = design["components"]
    nets = design["nets"]
    pin_nets = {}
    loads = defaultdict(list)
    drivers = {}
    for net, connections in nets.items():
        for comp, pin in connections:
            if comp == "PIN":
                pin_nets[pin] = net
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    drivers[net] = ("PIN", pin)
                else:
                    loads[net].append(("PIN", pin))
                continue
            master = masters[components[comp]["master"]]
            direction = master["pins"].get(pin, {}).get("direction", "")
            if direction == "OUTPUT":
                drivers[net] = (comp, pin)
            else:
                loads[net].append((comp, pin))
    output_net = {}
    for net, connections in nets.items():
        for comp, pin in connections:
            if comp != "PIN" and masters[components[comp]["master"]]["pins"].get(pin, {}).get("direction") == "OUTPUT":
                output_net[(comp, pin)] = net
    input_net = {}
    for net, connections in nets.items():
        for comp, pin in connections:
            input_net[(comp, pin)] = net

    def is_buffer(comp):
        return re.match(r"(BUF|INV|HB|CKINV)", components[comp]["master"]) is not None

    def follow(net):
        """Scan inputs and ports reached from a net through buffers."""
        found = []
        queue = [net]
        seen = set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for comp, pin in loads[current]:
                if comp == "PIN":
                    found.append(("PIN", pin))
                elif pin == "SI":
                    found.append((comp, pin))
                elif is_buffer(comp) and (comp, "Y") in output_net:
                    queue.append(output_net[(comp, "Y")])
        return found

    def clock_of(comp):
        net = input_net.get((comp, "CLK"))
        for _ in range(64):
            if net is None or net not in drivers:
                return net
            source, pin = drivers[net]
            if source == "PIN":
                return pin
            master = components[source]["master"]
            if master.startswith("ICG"):
                net = input_net.get((source, "CLK"))
            elif is_buffer(source):
                net = input_net.get((source, "A"))
            else:
                return source
        return net

    if settings["scan_max_flops"] > SCAN_MAX_FLOPS:
        report.miss("scan", f"the settings allow chains of {settings['scan_max_flops']:.0f} flops")

    flops = [name for name, c in components.items()
             if masters[c["master"]]["class"] == "CORE" and re.match(r"(SDF|DFF)", c["master"])]
    plain = [name for name in flops if components[name]["master"].startswith("DFF")
             and not any(fnmatch.fnmatchcase(name, p) for p in settings["scan_exclude"])]
    if plain:
        report.miss("scan", f"{len(plain)} flops are no scan flops, such as {plain[0]}")
    scan_flops = {name for name in flops if components[name]["master"].startswith("SDF")}

    # chains into hardened blocks are checked with the block
    def is_block(comp):
        return comp != "PIN" and masters[components[comp]["master"]]["class"].startswith("BLOCK")

    def feeds_block(port, forward):
        """An input reaches, or an output is driven by, a block through buffers."""
        queue = [pin_nets.get(port)]
        seen = set()
        while queue:
            net = queue.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            source = drivers.get(net)
            if forward:
                if any(is_block(comp) for comp, _ in loads[net]):
                    return True
                queue += [output_net.get((comp, "Y")) for comp, _ in loads[net]
                          if comp != "PIN" and is_buffer(comp)]
            elif source and source[0] != "PIN":
                if is_block(source[0]):
                    return True
                if is_buffer(source[0]):
                    queue.append(input_net.get((source[0], "A")))
        return False

    ins = [port for port in bus_bits(design["pins"], ["scan_in"]) if not feeds_block(port, True)]
    outs = [port for port in bus_bits(design["pins"], ["scan_out"]) if not feeds_block(port, False)]
    if not ins or len(ins) != len(outs):
        report.miss("scan", f"{len(ins)} scan inputs against {len(outs)} scan outputs")
        return
    by_clock = defaultdict(int)
    for name in scan_flops:
        by_clock[clock_of(name)] += 1
    needed = sum(-(-count // SCAN_MAX_FLOPS) for count in by_clock.values())
    if len(ins) < needed:
        report.miss("scan", f"{len(scan_flops)} scan flops on {len(by_clock)} clocks need {needed} chains, the level has {len(ins)}")

    chained = set()
    for port in ins:
        net = pin_nets.get(port)
        chain = []
        end = None
        while net is not None:
            reached = follow(net)
            flops_next = [item for item in reached if item[0] != "PIN"]
            ports = [item[1] for item in reached if item[0] == "PIN" and item[1] in outs]
            if len(flops_next) == 1 and not ports:
                comp = flops_next[0][0]
                if comp in chained or comp in chain:
                    report.miss("scan", f"the chain from {port} loops at {comp}")
                    break
                chain.append(comp)
                net = output_net.get((comp, "QN"))
            elif not flops_next and len(ports) == 1:
                end = ports[0]
                break
            else:
                break
        chained.update(chain)
        clocks = {clock_of(comp) for comp in chain}
        text = f"chain {port} to {end}: {len(chain)} flops on {' '.join(sorted(str(c) for c in clocks))}"
        if end not in outs:
            report.miss("scan", f"the chain from {port} ends after {len(chain)} flops without a scan output")
        elif len(chain) > SCAN_MAX_FLOPS or len(clocks) != 1:
            report.miss("scan", text)
        elif chain and any(fnmatch.fnmatchcase(chain[-1], p) for p in settings["scan_no_tail"]):
            report.miss("scan", f"{text}, ending on the synchronizer {chain[-1]}")
        else:
            report.ok("scan", text)
    left = scan_flops - chained
    if left:
        report.miss("scan", f"{len(left)} scan flops are on no chain, such as {sorted(left)[0]}")


def check_layers(level, settings, design, report):
    top = TOP_LAYER[level]
    layers = settings["routing_layers"]
    if not layers or layer_number(layers[-1]) > top:
        report.miss("layers", f"the settings route on {'-'.join(layers)}, the level ends at M{top}")
    used = set(design["wire_layers"]) | set(design["special_layers"])
    for pin in design["pins"].values():
        used.update(pin["layers"])
    above = sorted(layer for layer in used if layer_number(layer) > top)
    if above:
        report.miss("layers", f"wires or pins on {' '.join(above)}, above M{top}")
    else:
        report.ok("layers", f"pins, supply and wires on {' '.join(sorted(used, key=layer_number))}, at most M{top}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(TOP_LAYER))
    parser.add_argument("--def", dest="def_file", type=Path)
    parser.add_argument("--settings", type=Path)
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", DEFAULT_PLATFORM))
    args = parser.parse_args()
    def_file = args.def_file or ROOT / "build" / args.level / "place" / "placed.def"
    settings_file = args.settings or ROOT / "flow" / f"{args.level}.tcl"

    report = Report()
    try:
        print(f"check_floorplan: reading {settings_file} and {def_file}", flush=True)
        settings = read_settings(settings_file)
        masters, sites = read_lefs(args.platform, settings["block_views"])
        design = read_def(def_file, masters)
        core = check_utilization(args.level, settings, design, masters, sites, report)
        check_macros(settings, design, masters, core, report)
        check_taps(design, masters, report)
        check_pins(args.level, design, report)
        check_scan(settings, design, masters, report)
        check_layers(args.level, settings, design, report)
    except (InputError, ValueError, KeyError, IndexError) as error:
        print(f"check_floorplan: ERROR, {error}", flush=True)
        return 2
    if report.misses:
        print(f"check_floorplan: FAIL, {report.misses} misses", flush=True)
        return 1
    print("check_floorplan: PASS", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
