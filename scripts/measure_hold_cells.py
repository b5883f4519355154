#!/usr/bin/env python3
# Hold cells of the routed levels
"""Find where the hold cells of the routed levels sit and what sets them."""

import argparse
import collections
import csv
import os
import re
import subprocess
import sys
import time
from pathlib import Path

import numpy

SESSIONS = [("func", "FF"), ("func", "SS"), ("shift", "FF"), ("shift", "SS")]
CAUSES = ["interface", "port budget", "scan shift", "SRAM hold", "tree imbalance", "other", "untimed"]
PIN_REACH_UM = 10.0
CLOCK_CORNER_UM = 40.0
SRAM_EDGE_UM = 12.0
CLUSTER_UM = 20.0
TIE_PS = 0.5
REPAIR_MARGIN_PS = 10.0


def say(text):
    print(f"hold cells: {text}", flush=True)


def hold_cell_pattern(project):
    # Take the instance patterns from the count that the flow reports.
    sys.path.insert(0, str(project / "scripts"))
    import measure_hold_buffers
    return measure_hold_buffers.INSTANCE, measure_hold_buffers.HOLD, measure_hold_buffers.PHYSICAL_ONLY


def count_in_netlist(project, netlist):
    instance, hold, physical = hold_cell_pattern(project)
    count = 0
    with open(netlist) as lines:
        for line in lines:
            found = instance.match(line)
            if found and not physical.match(found.group(1)) and hold.match(found.group(2)):
                count += 1
    return count


def level_inputs(project, level):
    final = project / "build" / level / "final"
    paths = [final / f"{level}.odb", final / f"{level}.v", final / f"{level}.ss.spef", final / f"{level}.ff.spef",
             project / "build" / level / "cts" / "cts.odb", project / "scripts" / "measure_hold_buffers.py",
             project / "constraints" / f"{level}.func.sdc", project / "constraints" / f"{level}.shift.sdc"]
    if level == "txg_top":
        for block in ("txg_req", "txg_slice"):
            views = project / "build" / block / "views"
            paths += [views / f"{block}.lef", views / f"{block}_ss.lib", views / f"{block}_ff.lib"]
    return paths


def run_session(args, level, mode, corner, tree, shapes):
    out = args.work / "data"
    log = args.work / "logs" / f"{level}.{mode}.{corner.lower()}.log"
    usage = args.work / "logs" / f"{level}.{mode}.{corner.lower()}.time"
    endpoints = out / f"{level}.{mode}.{corner.lower()}.endpoints.tsv"
    if args.reuse and endpoints.is_file() and (not shapes or (out / f"{level}.shapes.tsv").is_file()):
        say(f"{level} {mode}/{corner}: reusing {endpoints.name}")
        return
    env = dict(os.environ, PROJECT=str(args.project), LEVEL=level, MODE=mode, CORNER=corner, OUT_DIR=str(out))
    env.pop("CORE_PERIOD_PS", None)
    env.pop("BLOCK_VIEWS", None)
    if shapes:
        env["SHAPES"] = "1"
    command = ["/usr/bin/time", "-v", "-o", str(usage), args.pnr, "-threads", str(args.threads),
               "-exit", str(Path(__file__).resolve().parent / "hold_cells.tcl")]
    say(f"{level} {mode}/{corner}: session started, log {log}")
    started = time.time()
    with open(log, "w") as record:
        process = subprocess.Popen(command, cwd=tree, env=env, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True)
        for line in process.stdout:
            record.write(line)
            if line.startswith("hold cells:") or "ERROR" in line or line.startswith("Error"):
                print(f"  {line.rstrip()}", flush=True)
        process.wait()
    peak = "?"
    if usage.is_file():
        found = re.search(r"Maximum resident set size \(kbytes\): (\d+)", usage.read_text())
        if found:
            peak = f"{int(found.group(1)) / 1e6:.1f} GB"
    say(f"{level} {mode}/{corner}: session ended with {process.returncode} after {time.time() - started:.0f} s, "
        f"peak {peak}")
    if process.returncode != 0 or not endpoints.is_file():
        raise SystemExit(f"hold cells: ERROR the {level} {mode}/{corner} session failed, see {log}")


def run_cts_session(args, level, tree):
    listing = args.work / "data" / f"{level}.cts_cells.txt"
    if args.reuse and listing.is_file():
        return
    env = dict(os.environ, PROJECT=str(args.project), LEVEL=level, OUT_DIR=str(args.work / "data"))
    env.pop("BLOCK_VIEWS", None)
    log = args.work / "logs" / f"{level}.cts_cells.log"
    with open(log, "w") as record:
        result = subprocess.run([args.pnr, "-threads", str(args.threads), "-exit",
                                 str(Path(__file__).resolve().parent / "hold_cells_at_cts.tcl")],
                                cwd=tree, env=env, stdout=record, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not listing.is_file():
        raise SystemExit(f"hold cells: ERROR the {level} clock tree listing failed, see {log}")
    say(f"{level}: {len(listing.read_text().split())} hold cells in the clock tree stage")


def run_flat_session(args, tree):
    table = args.work / "data" / "txg_top.func.ff.flat.tsv"
    if args.reuse and table.is_file():
        return
    env = dict(os.environ, MODE="func", CORNER="FF", OUT_DIR=str(args.work / "data"))
    env.pop("CORE_PERIOD_PS", None)
    log = args.work / "logs" / "txg_top.func.ff.flat.log"
    say(f"txg_top func/FF flat: session started, log {log}")
    started = time.time()
    with open(log, "w") as record:
        result = subprocess.run([args.pnr, "-threads", str(args.threads), "-exit",
                                 str(Path(__file__).resolve().parent / "hold_cells_flat.tcl")],
                                cwd=tree, env=env, stdout=record, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not table.is_file():
        raise SystemExit(f"hold cells: ERROR the flat session failed, see {log}")
    say(f"txg_top func/FF flat: session ended after {time.time() - started:.0f} s")


# compare the flat slack through each top hold cell with the slack through the views
def report_flat(args, cell_list):
    data = args.work / "data"
    flat = {row["cell"]: row for row in read_table(data / "txg_top.func.ff.flat.tsv")}
    view = {row["cell"]: row for row in read_table(data / "txg_top.func.ff.through.tsv")}
    print("\ntxg_top: flat slack through the hold cells less the slack through the views, func/FF (ps)")
    for cause in CAUSES:
        gaps = [float(flat[c["name"]]["slack_ps"]) - float(view[c["name"]]["slack_ps"]) for c in cell_list
                if c["cause"] == cause and flat[c["name"]]["slack_ps"] != "none" and view[c["name"]]["slack_ps"] != "none"]
        if gaps:
            print(f"  {cause:16s} {len(gaps):6d}  median {numpy.median(gaps):5.1f}  "
                  f"range {min(gaps):5.1f} to {max(gaps):5.1f}")
    print(flush=True)


def read_table(path):
    with open(path) as table:
        return list(csv.DictReader(table, delimiter="\t"))


def number(text):
    return None if text in ("-", "none", "") else float(text)


# regions of the top: clock corner, east strip, beside a partition's pins,
# channels, west column and south strip
def top_regions(cells, shapes):
    blocks = {row["name"]: [float(row[k]) for k in ("x0_um", "y0_um", "x1_um", "y1_um")]
              for row in shapes if row["kind"] == "block"}
    pins = [row for row in shapes if row["kind"] == "pin"]
    clock = next(row for row in shapes if row["kind"] == "port" and row["name"] == "core_clk")
    clock_xy = numpy.array([float(clock["x0_um"]), float(clock["y0_um"])])
    slices = [box for name, box in blocks.items() if name.startswith("u_slice")]
    west_x = min(box[0] for box in slices)
    east_x = max(box[2] for box in slices)
    south_y = min(box[1] for box in slices)
    north_y = max(box[3] for box in slices)
    middle_x0 = min(box[2] for box in slices)
    middle_x1 = max(box[0] for box in slices)
    middle_y0 = min(box[3] for box in slices)
    middle_y1 = max(box[1] for box in slices)
    pin_xy = numpy.array([[float(pin["x0_um"]), float(pin["y0_um"])] for pin in pins])

    def edge_of(block, x, y):
        x0, y0, x1, y1 = blocks[block]
        gaps = {"west": abs(x - x0), "east": abs(x1 - x), "south": abs(y - y0), "north": abs(y1 - y)}
        return min(gaps, key=gaps.get)

    labels = []
    for cell in cells:
        x, y = cell["x"], cell["y"]
        distance = numpy.abs(pin_xy - [x, y]).sum(axis=1)
        nearest = int(distance.argmin())
        block = pins[nearest]["name"].split("/")[0]
        if numpy.hypot(*(clock_xy - [x, y])) <= CLOCK_CORNER_UM:
            label = "clock corner"
        elif distance[nearest] <= PIN_REACH_UM:
            label = f"{block} {edge_of(block, float(pins[nearest]['x0_um']), float(pins[nearest]['y0_um']))} pins"
        elif x > east_x:
            label = "east strip"
        elif middle_x0 <= x <= middle_x1 and south_y <= y <= north_y:
            label = "middle channel"
        elif middle_y0 <= y <= middle_y1 and west_x <= x <= east_x:
            label = "cross channel"
        elif y < south_y:
            label = "south strip"
        elif x < west_x:
            label = "west column"
        else:
            label = "other"
        labels.append(label)
    return labels


# regions of a partition: the SRAM pin edges, the ports' edges and the rest
def partition_regions(cells, shapes):
    srams = {row["name"]: [float(row[k]) for k in ("x0_um", "y0_um", "x1_um", "y1_um")]
             for row in shapes if row["kind"] == "block"}
    core = next([float(row[k]) for k in ("x0_um", "y0_um", "x1_um", "y1_um")] for row in shapes if row["kind"] == "core")
    pin_sides = {}
    for name, (x0, y0, x1, y1) in srams.items():
        xs = [float(row["x0_um"]) for row in shapes if row["kind"] == "pin" and row["name"].startswith(name + "/")]
        middle = sum(xs) / len(xs)
        pin_sides[name] = "west" if middle - x0 < x1 - middle else "east"
    ports = numpy.array([[float(row["x0_um"]), float(row["y0_um"])] for row in shapes if row["kind"] == "port"])
    labels = []
    for cell in cells:
        x, y = cell["x"], cell["y"]
        label = None
        for name, (x0, y0, x1, y1) in sorted(srams.items()):
            if not y0 - 5.0 <= y <= y1 + 5.0:
                continue
            edge = x0 if pin_sides[name] == "west" else x1
            if abs(x - edge) <= SRAM_EDGE_UM and (x <= x0 or x >= x1):
                label = f"SRAM pin edge {name}"
                break
        if label is None:
            if numpy.abs(ports - [x, y]).sum(axis=1).min() <= PIN_REACH_UM:
                label = "beside ports"
            elif x - core[0] <= PIN_REACH_UM or core[2] - x <= PIN_REACH_UM:
                label = "core side edges"
            else:
                label = "elsewhere"
        labels.append(label)
    return labels


def classify(record):
    if record is None:
        return "untimed"
    if record["kind"] == "partition" or record["start_kind"] == "partition" or record["partitions"] != "-":
        return "interface"
    if record["kind"] == "port" or record["start_kind"] == "port":
        return "port budget"
    if record["kind"] == "scan_in":
        return "scan shift"
    if record["kind"] == "sram":
        return "SRAM hold"
    if skew_covers_cells(record):
        return "tree imbalance"
    return "other"


# whether the capture clock trails the launch clock by at least the hold cells' delay on the path
def skew_covers_cells(record):
    capture = number(record["capture_latency_ps"])
    launch = number(record["launch_latency_ps"])
    if capture is None or launch is None:
        return False
    skew = capture - launch
    return skew > 0 and skew >= float(record["hold_delay_ps"])


# the mode and corner of the least slack, with modes within TIE_PS of each other named together
def binding(slacks):
    corner = min(slacks, key=slacks.get)[1]
    func = slacks.get(("func", corner))
    shift = slacks.get(("shift", corner))
    if func is None or (shift is not None and shift < func - TIE_PS):
        mode = "shift"
    elif shift is None or func < shift - TIE_PS:
        mode = "func"
    else:
        mode = "both"
    return (mode, corner)


def clusters(cells, top=6):
    bins = collections.defaultdict(list)
    for cell in cells:
        bins[(int(cell["x"] // CLUSTER_UM), int(cell["y"] // CLUSTER_UM))].append(cell)
    ranked = sorted(bins.values(), key=len, reverse=True)[:top]
    rows = []
    for members in ranked:
        causes = collections.Counter(cell["cause"] for cell in members)
        regions = collections.Counter(cell["region"] for cell in members)
        rows.append((len(members), numpy.mean([c["x"] for c in members]), numpy.mean([c["y"] for c in members]),
                     regions.most_common(1)[0][0], ", ".join(f"{k} {v}" for k, v in causes.most_common(2))))
    return rows


def analyse(args, level):
    data = args.work / "data"
    cells = {}
    for mode, corner in SESSIONS:
        for row in read_table(data / f"{level}.{mode}.{corner.lower()}.cells.tsv"):
            cell = cells.setdefault(row["cell"], {"name": row["cell"], "master": row["master"], "x": float(row["x_um"]),
                                                  "y": float(row["y_um"]), "driver_kind": row["driver_kind"],
                                                  "endpoints": set()})
            cell["endpoints"].update(end for end in row["endpoints"].split(",") if end)
    timing = {}
    through = {}
    for mode, corner in SESSIONS:
        stem = f"{level}.{mode}.{corner.lower()}"
        timing[(mode, corner)] = {row["endpoint"]: row for row in read_table(data / f"{stem}.endpoints.tsv")}
        through[(mode, corner)] = {row["cell"]: row for row in read_table(data / f"{stem}.through.tsv")}
    shapes = read_table(data / f"{level}.shapes.tsv")
    cell_list = sorted(cells.values(), key=lambda cell: cell["name"])

    # bind each hold cell to the worst path through it over the modes and corners
    for cell in cell_list:
        slacks = {session: float(through[session][cell["name"]]["slack_ps"]) for session in SESSIONS
                  if through[session][cell["name"]]["slack_ps"] != "none"}
        cell["slacks"] = slacks
        cell["binding"] = binding(slacks) if slacks else None
        if slacks:
            mode, corner = cell["binding"]
            cell["record"] = through[("shift" if mode == "shift" else "func", corner)][cell["name"]]
        else:
            cell["record"] = None
        cell["cause"] = classify(cell["record"])
    at_cts = set((data / f"{level}.cts_cells.txt").read_text().split())
    for cell in cell_list:
        cell["stage"] = "clock tree" if cell["name"] in at_cts else "routing"
    labels = top_regions(cell_list, shapes) if level == "txg_top" else partition_regions(cell_list, shapes)
    for cell, label in zip(cell_list, labels):
        cell["region"] = label

    # write one line a hold cell
    with open(args.work / f"{level}.hold_cells.tsv", "w", newline="") as table:
        writer = csv.writer(table, delimiter="\t")
        writer.writerow(["cell", "master", "x_um", "y_um", "region", "stage", "cause", "binding", "endpoint", "endpoint_kind",
                         "start", "start_kind", "skew_ps", "hold_check_ps", "hold_delay_ps"] +
                        [f"{mode}_{corner.lower()}_slack_ps" for mode, corner in SESSIONS])
        for cell in cell_list:
            record = cell["record"] or {}
            skew = "-"
            if record and number(record["capture_latency_ps"]) is not None and number(record["launch_latency_ps"]) is not None:
                skew = f"{float(record['capture_latency_ps']) - float(record['launch_latency_ps']):.1f}"
            writer.writerow([cell["name"], cell["master"], f"{cell['x']:.2f}", f"{cell['y']:.2f}", cell["region"],
                             cell["stage"], cell["cause"], "/".join(cell["binding"]) if cell["binding"] else "-",
                             record.get("endpoint", "-"), record.get("kind", "-"), record.get("start", "-"),
                             record.get("start_kind", "-"), skew, record.get("hold_check_ps", "-"),
                             record.get("hold_delay_ps", "-")] +
                            [f"{cell['slacks'][s]:.1f}" if s in cell["slacks"] else "-" for s in SESSIONS])
    return cell_list, timing


def report(level, cell_list, timing, netlist_count):
    say(f"{level}: {len(cell_list)} hold cells in the layout, {netlist_count} in the final netlist")
    print(f"\n{level}: hold cells by region")
    for region, count in collections.Counter(c["region"] for c in cell_list).most_common():
        print(f"  {region:32s} {count:6d}")
    print(f"\n{level}: hold cells by cause, with the binding mode and corner")
    bindings = collections.defaultdict(collections.Counter)
    for cell in cell_list:
        bindings[cell["cause"]]["/".join(cell["binding"]) if cell["binding"] else "-"] += 1
    for cause in CAUSES:
        cause_cells = [c for c in cell_list if c["cause"] == cause]
        if not cause_cells:
            continue
        bare = [float(c["record"]["slack_ps"]) - float(c["record"]["hold_delay_ps"]) for c in cause_cells if c["record"]]
        short = sum(1 for value in bare if value < 0)
        close = sum(1 for value in bare if 0 <= value < REPAIR_MARGIN_PS)
        top = ", ".join(f"{k} {v}" for k, v in bindings[cause].most_common(3))
        print(f"  {cause:16s} {len(cause_cells):6d}  without the cells: {short} short, {close} under "
              f"{REPAIR_MARGIN_PS:.0f} ps, {len(bare) - short - close} over; binding {top}")
    print(f"\n{level}: hold cells by cause and the stage that added them")
    stages = collections.Counter((c["cause"], c["stage"]) for c in cell_list)
    for cause in CAUSES:
        if any(stages[(cause, stage)] for stage in ("clock tree", "routing")):
            print(f"  {cause:16s} clock tree {stages[(cause, 'clock tree')]:6d}  routing {stages[(cause, 'routing')]:6d}")
    print(f"\n{level}: endpoint kind by start kind, binding paths")
    table = collections.Counter((c["record"]["kind"], c["record"]["start_kind"]) for c in cell_list if c["record"])
    for (kind, start), count in table.most_common():
        print(f"  {kind:12s} from {start:10s} {count:6d}")
    print(f"\n{level}: skew and hold check on the binding paths, by cause (median, ps)")
    for cause in CAUSES:
        records = [c["record"] for c in cell_list if c["cause"] == cause and c["record"]]
        if not records:
            continue
        skews = [float(r["capture_latency_ps"]) - float(r["launch_latency_ps"]) for r in records
                 if number(r["capture_latency_ps"]) is not None and number(r["launch_latency_ps"]) is not None]
        checks = [float(r["hold_check_ps"]) for r in records if number(r["hold_check_ps"]) is not None]
        delays = [float(r["hold_delay_ps"]) for r in records]
        covered = sum(1 for r in records if skew_covers_cells(r))
        print(f"  {cause:16s} skew {numpy.median(skews) if skews else float('nan'):7.1f}  "
              f"(covers the cells' delay on {covered:4d})  "
              f"check {numpy.median(checks) if checks else float('nan'):7.1f}  "
              f"hold cell delay on path {numpy.median(delays):7.1f}")
    if level == "txg_top":
        records = [c["record"] for c in cell_list if c["cause"] == "interface" and c["record"]]
        ins = [r for r in records if r["kind"] == "partition"]
        outs = [r for r in records if r["start_kind"] == "partition"]
        print(f"\n{level}: interface paths, {len(ins)} into a view, {len(outs)} out of a view")
        for name, group, field in (("into", ins, "hold_check_ps"), ("out of", outs, "start_arc_ps")):
            values = [float(r[field]) for r in group if number(r[field]) is not None]
            required = [float(r["required_ps"]) for r in group if number(r["required_ps"]) is not None]
            if values:
                print(f"  {name} a view: {'hold arc' if field == 'hold_check_ps' else 'clock to output arc'} "
                      f"median {numpy.median(values):.1f} ps (range {min(values):.1f} to {max(values):.1f}), "
                      f"required median {numpy.median(required):.1f} ps")
        by_block = collections.Counter()
        for r in records:
            blocks = set(r["partitions"].split(",")) if r["partitions"] != "-" else set()
            for block in blocks:
                by_block[block] += 1
        print("  by partition: " + ", ".join(f"{k} {v}" for k, v in sorted(by_block.items())))
    print(f"\n{level}: biggest clusters, {CLUSTER_UM:.0f} um bins")
    for count, x, y, region, causes in clusters(cell_list):
        print(f"  {count:5d} cells at ({x:6.1f}, {y:6.1f}) um  {region:28s} {causes}")
    print(f"\n{level}: worst hold slack of the endpoints behind hold cells, by mode and corner")
    for session in SESSIONS:
        slacks = [float(r["slack_ps"]) for r in timing[session].values() if r["slack_ps"] != "none"]
        untimed = sum(1 for r in timing[session].values() if r["slack_ps"] == "none")
        if slacks:
            print(f"  {session[0]:5s} {session[1]}: worst {min(slacks):7.1f} ps, "
                  f"{sum(1 for s in slacks if s < 10.0)} under 10 ps, {untimed} untimed")
    print(flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="*", default=["txg_top", "txg_slice"])
    parser.add_argument("--project", type=Path, default=Path.cwd())
    parser.add_argument("--work", type=Path, default=Path.cwd() / "build" / "hold_cells")
    parser.add_argument("--pnr", required=True, help="layout tool command, as the Makefile names it")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--reuse", action="store_true", help="keep the sessions' tables that exist")
    parser.add_argument("--flat", action="store_true", help="also time the top's hold cells flat at FF")
    args = parser.parse_args()
    args.project = args.project.resolve()
    args.work = args.work.resolve()

    missing = [path for level in args.levels for path in level_inputs(args.project, level) if not path.is_file()]
    if "PLATFORM_DIR" not in os.environ:
        say("ERROR set PLATFORM_DIR")
        return 2
    if missing:
        for path in missing:
            say(f"ERROR missing {path}")
        return 2

    # give the sessions a folder of their own that sees the build and constraints
    tree = args.work / "tree"
    for folder in (tree, args.work / "data", args.work / "logs"):
        folder.mkdir(parents=True, exist_ok=True)
    for name in ("build", "constraints"):
        link = tree / name
        if not link.exists():
            link.symlink_to(args.project / name)

    for level in args.levels:
        started = time.time()
        netlist_count = count_in_netlist(args.project, args.project / "build" / level / "final" / f"{level}.v")
        say(f"{level}: {netlist_count} hold cells in the final netlist")
        for index, (mode, corner) in enumerate(SESSIONS):
            run_session(args, level, mode, corner, tree, shapes=index == 0)
        run_cts_session(args, level, tree)
        cell_list, timing = analyse(args, level)
        report(level, cell_list, timing, netlist_count)
        if level == "txg_top" and args.flat:
            run_flat_session(args, tree)
            report_flat(args, cell_list)
        if len(cell_list) != netlist_count:
            say(f"ERROR {level}: the layout holds {len(cell_list)} hold cells, the netlist {netlist_count}")
            return 1
        say(f"{level}: done in {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
