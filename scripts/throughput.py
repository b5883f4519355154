#!/usr/bin/env python3
"""Throughput draws of the workload run"""

import argparse
import concurrent.futures
import csv
import glob
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PACKAGE_LINE = re.compile(r"^(\s*localparam int QUEUES_PER_SLICE\s*=\s*)(\d+)(;)", re.M)

# links of each kind of draw and the measured window
WORKLOAD_LINKS = {
    "random": ["+rtt=4:200", "+credits=512"],
    "fixed": ["+rtt=200:200", "+credits=400"],
}
BUSY_LINKS = {
    "random": ["+rtt=4:200", "+credits=512"],
    "fixed": ["+rtt=200:200", "+credits=512"],
}
ONELINE_LINK = ["+rtt=100:100", "+credits=512"]
WINDOW = ["+warmup=4000", "+window=20000"]
WINDOW_CYCLES = 20000
BUSY_QUEUES = [2, 3, 4]

# Kinds of draw: the workload with either descriptor source, a few busy
# queues, and one-line packets.
KINDS = ["random", "least", "busy", "oneline"]

# figures that each kind must print, and the bench's failure that reports
# what the draw measures
FIGURES = {
    "random": ["stream_gbps", "stream_idle_cycles"],
    "least": ["stream_gbps", "stream_idle_cycles"],
    "busy": ["busy_beats_per_cycle", "busy_late_cycles"],
    "oneline": ["oneline_beats_per_cycle"],
}
VERDICTS = {
    "random": r"\d+ idle cycles in the steady-state window",
    "least": r"\d+ idle cycles in the steady-state window",
    "busy": r"\d+ idle cycles with a complete packet waiting",
    "oneline": r"\d+ beats in the \d+-cycle window, below half rate",
}

# The port takes at most one descriptor every two cycles.
ONELINE_FLOOR = 0.5 * WINDOW_CYCLES - 1

# A draw takes seconds, so one that runs this long is hung.
TIMEOUT = 600

# The bench's test sequence becomes one C++ coroutine of some 24 MB, which
# the compiler takes over 6 minutes to optimize. That file alone is built
# without optimization, and the rest at -O1, which runs a draw in about 2 s
# in place of 14 s at -O0 for the same 2-minute build.
OPTIMIZATION = "-O1"
LARGE_SOURCE = 8 << 20


def package_queues(rtl):
    with open(os.path.join(rtl, "txg_pkg.sv")) as file:
        match = PACKAGE_LINE.search(file.read())
    if not match:
        sys.exit(f"throughput: QUEUES_PER_SLICE not found in {rtl}/txg_pkg.sv")
    return int(match.group(2))


def sources(rtl, queues, work):
    """Return the RTL folder for a size, copying it with the package changed."""
    if queues == package_queues(rtl):
        return rtl
    folder = os.path.join(work, "rtl")
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(rtl, folder)
    path = os.path.join(folder, "txg_pkg.sv")
    with open(path) as file:
        text, count = PACKAGE_LINE.subn(lambda m: f"{m.group(1)}{queues}{m.group(3)}", file.read())
    if count != 1:
        sys.exit(f"throughput: cannot set QUEUES_PER_SLICE to {queues}")
    with open(path, "w") as file:
        file.write(text)
    return folder


def build(rtl, queues, work, jobs):
    os.makedirs(work, exist_ok=True)
    rtl = sources(rtl, queues, work)
    objects = os.path.join(work, "obj_dir")
    shutil.rmtree(objects, ignore_errors=True)
    log = os.path.join(work, "build.log")
    print(f"throughput: building the bench at Q = {queues}", flush=True)
    started = time.time()

    # translate the bench and the RTL to C++
    verilate = ["verilator", "--cc", "--exe", "--main", "--timing", "-j", str(jobs), "-Wno-fatal",
                "--Mdir", objects, "--top-module", "txg_tb", os.path.join(rtl, "txg_pkg.sv"), "-y", rtl,
                "-y", os.path.join(rtl, "models"), os.path.join(ROOT, "tb", "txg_tb.sv")]
    with open(log, "w") as file:
        status = subprocess.call(verilate, stdout=file, stderr=subprocess.STDOUT, cwd=work)
    if status != 0:
        sys.exit(f"throughput: the bench at Q = {queues} does not translate, see {log}")

    # compile, the large files without optimization and without the header compiled for the others
    large = [os.path.basename(path)[:-4] for path in glob.glob(os.path.join(objects, "*.cpp"))
             if "Slow" not in path and os.path.getsize(path) > LARGE_SOURCE]
    with open(os.path.join(objects, "throughput.mk"), "w") as file:
        file.write(f"include Vtxg_tb.mk\nOPT_FAST = {OPTIMIZATION}\n")
        for name in large:
            file.write(f"{name}.o: OPT_FAST = -O0\n{name}.o: VK_PCH_I_FAST = -include Vtxg_tb__pch.h\n")
    make = ["make", "-C", objects, "-j", str(jobs), "-f", "throughput.mk", "OPT_SLOW=-O0", "OPT_GLOBAL=-O0",
            "Vtxg_tb"]
    with open(log, "a") as file:
        status = subprocess.call(make, stdout=file, stderr=subprocess.STDOUT, cwd=work)
    if status != 0:
        sys.exit(f"throughput: the bench at Q = {queues} does not compile, see {log}")
    print(f"throughput: built Q = {queues} in {time.time() - started:.0f} s "
          f"({', '.join(large) or 'no file'} without optimization)", flush=True)
    return os.path.join(objects, "Vtxg_tb")


def plan(queues, kinds, counts):
    """Return the draws: kind, size, link, busy queues, seed and the run's options."""
    draws = []
    for size in queues:
        for kind in kinds:
            if kind in ("random", "least"):
                cases = [(link, 0, [f"+source={kind}"] + WORKLOAD_LINKS[link] + WINDOW) for link in WORKLOAD_LINKS]
            elif kind == "busy":
                cases = [(link, busy, [f"+busy={busy}"] + BUSY_LINKS[link]) for busy in BUSY_QUEUES
                         for link in BUSY_LINKS]
            else:
                cases = [("fixed 100", 0, ["+oneline"] + ONELINE_LINK + WINDOW)]
            for link, busy, options in cases:
                for seed in range(1, counts[kind] + 1):
                    draws.append(dict(kind=kind, queues=size, link=link, busy=busy, seed=seed,
                                      options=["+test=workload", f"+seed={seed}"] + options))
    return draws


def shortfall(kind, figures):
    """Return how the figures miss the draw's rule, empty if they meet it."""
    if kind in ("random", "least") and figures["stream_idle_cycles"] > 0:
        return f"{figures['stream_idle_cycles']:.0f} idle cycles"
    if kind == "busy" and figures["busy_late_cycles"] > 0:
        return f"{figures['busy_late_cycles']:.0f} idle cycles with a complete packet waiting over 12 cycles"
    if kind == "oneline":
        beats = round(figures["oneline_beats_per_cycle"] * WINDOW_CYCLES)
        if beats < ONELINE_FLOOR:
            return f"{beats} beats in {WINDOW_CYCLES} cycles, below {ONELINE_FLOOR:.0f}"
    return ""


def judge(kind, output, status=0):
    """Read a run's output: its figures, and why the draw fails, empty if it passes."""
    figures = {name: float(value) for name, value in
               re.findall(r"^FIGURE (\w+) ([-+]?[\d.]+(?:[eE][-+]?\d+)?)\s*$", output, re.M)}
    failure = re.search(r"^BENCH FAIL.*$", output, re.M)
    failure = failure.group(0).strip() if failure else ""
    missing = [name for name in FIGURES[kind] if name not in figures]

    # A measured miss fails the run after its figures are out, and any other failure breaks it.
    if missing:
        reason = f"{failure}, no figure {', '.join(missing)}" if failure else f"no figure {', '.join(missing)}"
    elif failure and not re.match(r"BENCH FAIL " + VERDICTS[kind], failure):
        reason = failure
    elif not failure and "BENCH PASS" not in output:
        reason = "no BENCH PASS" + (f" (exit status {status})" if status else "")
    elif not failure and status:
        reason = f"exit status {status} after BENCH PASS"
    else:
        reason = shortfall(kind, figures) or failure
    return {"figures": figures, "problem": reason}


def run(binary, draw, work):
    name = "{kind}_q{queues}_{link}_{busy}_{seed}".format(**draw).replace(" ", "")
    try:
        result = subprocess.run([binary] + draw["options"], cwd=ROOT, capture_output=True, text=True,
                                timeout=TIMEOUT)
        output, status = result.stdout + result.stderr, result.returncode
    except subprocess.TimeoutExpired:
        output, status = f"BENCH FAIL time-out after {TIMEOUT} s\n", -1
    except OSError as error:
        output, status = f"BENCH FAIL cannot run the bench: {error}\n", -1
    with open(os.path.join(work, name + ".log"), "w") as file:
        file.write(output)
    return dict(draw, **judge(draw["kind"], output, status))


def describe(result):
    busy = f", {result['busy']} busy queues" if result["busy"] else ""
    return f"{result['kind']} Q = {result['queues']}, {result['link']} link{busy}, seed {result['seed']}"


def draw_key(draw):
    return (draw["kind"], int(draw["queues"]), draw["link"], int(draw["busy"]), int(draw["seed"]))


def read_misses(path):
    """Return the listed misses: the draw's key and the cause of its miss."""
    misses = {}
    with open(path, newline="") as file:
        for row in csv.DictReader(line for line in file if not line.startswith("#")):
            if not row.get("cause"):
                sys.exit(f"throughput: a miss in {path} gives no cause: {row}")
            misses[draw_key(row)] = row["cause"]
    return misses


def judge_all(results, misses=None):
    """Return the problems and the listed misses seen, one line for each.

    A listed miss must still fail, so that the list stays true: a listed
    draw that passes is a problem too, and so is a listed draw not run."""
    misses = misses or {}
    problems, listed = [], []
    seen = set()
    for result in results:
        key = draw_key(result)
        seen.add(key)
        if key in misses and result["problem"]:
            listed.append(f"{describe(result)}: {result['problem']} (listed: {misses[key]})")
        elif key in misses:
            problems.append(f"{describe(result)}: passes, but is listed as a miss; take it off the list")
        elif result["problem"]:
            problems.append(f"{describe(result)}: {result['problem']}")
    return problems, listed


def summary(results):
    """Return the rows of the table: kind, size, draws, failing draws, worst and lowest rate."""
    rows = []
    for kind in KINDS:
        for queues in sorted({r["queues"] for r in results}):
            group = [r for r in results if r["kind"] == kind and r["queues"] == queues]
            if not group:
                continue
            measured = [r["figures"] for r in group if all(name in r["figures"] for name in FIGURES[kind])]
            worst = lowest = "none"
            if measured and kind in ("random", "least"):
                worst = f"{max(f['stream_idle_cycles'] for f in measured):.0f} idle cycles"
                lowest = f"{min(f['stream_gbps'] for f in measured):.2f} GB/s"
            elif measured and kind == "busy":
                worst = f"{max(f['busy_late_cycles'] for f in measured):.0f} late idle cycles"
                lowest = f"{min(f['busy_beats_per_cycle'] for f in measured):.4f} beats a cycle"
            elif measured:
                fewest = min(f["oneline_beats_per_cycle"] for f in measured)
                worst = f"{round(fewest * WINDOW_CYCLES)} beats"
                lowest = f"{fewest:.5f} beats a cycle"
            rows.append([kind, f"Q = {queues}", str(len(group)), str(sum(1 for r in group if r["problem"])),
                         worst, lowest])
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--queues", type=int, nargs="+", default=[4, 10], help="queues per slice")
    parser.add_argument("--kinds", nargs="+", default=KINDS, choices=KINDS, help="kinds of draw")
    parser.add_argument("--random", type=int, default=64, help="random-source draws of each link")
    parser.add_argument("--least", type=int, default=16, help="least-loaded-source draws of each link")
    parser.add_argument("--busy", type=int, default=4, help="busy draws of each link and count of queues")
    parser.add_argument("--oneline", type=int, default=4, help="one-line draws")
    parser.add_argument("--jobs", type=int, default=8, help="processes at a time, builds included")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="RTL folder")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "throughput"))
    parser.add_argument("--misses", default=os.path.join(ROOT, "tb", "throughput_misses.csv"),
                        help="draws known to miss, with their causes")
    options = parser.parse_args()
    started = time.time()
    rtl = os.path.abspath(options.rtl)

    # build each size, side by side
    binaries = {}
    with concurrent.futures.ThreadPoolExecutor(len(options.queues)) as pool:
        builds = {q: pool.submit(build, rtl, q, os.path.join(options.work, f"q{q}"),
                                 max(1, options.jobs // len(options.queues)))
                  for q in options.queues}
        for queues, future in builds.items():
            binaries[queues] = future.result()

    # run the draws
    counts = {kind: getattr(options, kind) for kind in KINDS}
    draws = plan(options.queues, options.kinds, counts)
    print(f"throughput: {len(draws)} draws, {options.jobs} at a time", flush=True)
    results = []
    with concurrent.futures.ThreadPoolExecutor(options.jobs) as pool:
        futures = [pool.submit(run, binaries[d["queues"]], d, os.path.join(options.work, f"q{d['queues']}"))
                   for d in draws]
        for future in concurrent.futures.as_completed(futures):
            result = future.result()
            results.append(result)
            figures = " ".join(f"{name} {result['figures'][name]:g}" for name in FIGURES[result["kind"]]
                               if name in result["figures"])
            print(f"throughput: {len(results)}/{len(draws)} {describe(result)}: {figures or 'no figures'}"
                  f"{', FAIL ' + result['problem'] if result['problem'] else ''}", flush=True)

    # write the table of draws
    results.sort(key=lambda r: (KINDS.index(r["kind"]), r["queues"], r["link"], r["busy"], r["seed"]))
    names = sorted({name for r in results for name in r["figures"]})
    table = os.path.join(options.work, "results.csv")
    with open(table, "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["kind", "queues", "link", "busy", "seed"] + names + ["problem"])
        for r in results:
            writer.writerow([r["kind"], r["queues"], r["link"], r["busy"], r["seed"]]
                            + [r["figures"].get(name, "") for name in names] + [r["problem"]])

    # summarize each kind and judge every draw
    rows = [["kind", "size", "draws", "failing", "worst", "lowest rate"]] + summary(results)
    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    for row in rows:
        print("throughput: " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    misses = read_misses(options.misses) if os.path.exists(options.misses) else {}
    planned = {draw_key(d) for d in draws}
    problems, listed = judge_all(results, misses)
    for key in sorted(set(misses) - planned):
        print(f"throughput: listed miss not run here: {' '.join(map(str, key))}")
    for line in listed:
        print(f"throughput: MISS {line}")
    for problem in problems:
        print(f"throughput: FAIL {problem}")
    passing = sum(1 for r in results if not r["problem"])
    print(f"throughput: {passing} of {len(results)} draws pass, {len(listed)} listed misses, "
          f"{(time.time() - started) / 60:.1f} minutes, table in {table}")
    print(f"throughput: {'FAIL' if problems else 'PASS with ' + str(len(listed)) + ' listed misses' if listed else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
