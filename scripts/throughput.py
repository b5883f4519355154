#!/usr/bin/env python3
"""Throughput draws of the workload run"""

import argparse
import concurrent.futures
import csv
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PACKAGE_LINE = re.compile(r"^(\s*localparam int QUEUES_PER_SLICE\s*=\s*)(\d+)(;)", re.M)

# link draws, descriptor sources and the measured window
MODES = {
    "random": ["+rtt=4:200", "+credits=512"],
    "fixed": ["+rtt=200:200", "+credits=400"],
}
SOURCES = ["least", "random"]
WINDOW = ["+warmup=4000", "+window=20000"]
WINDOW_CYCLES = 20000

# The bench is built without optimization: the build takes 2 minutes in
# place of 8, and a run 12 seconds in place of 2.
OPTIMIZATION = "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"


def package_queues():
    with open(os.path.join(ROOT, "rtl", "txg_pkg.sv")) as file:
        match = PACKAGE_LINE.search(file.read())
    if not match:
        sys.exit("throughput: QUEUES_PER_SLICE not found in rtl/txg_pkg.sv")
    return int(match.group(2))


def sources(queues, work):
    """Return the RTL folder for a size, copying it with the package changed."""
    if queues == package_queues():
        return os.path.join(ROOT, "rtl")
    folder = os.path.join(work, "rtl")
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "rtl"), folder)
    path = os.path.join(folder, "txg_pkg.sv")
    with open(path) as file:
        text, count = PACKAGE_LINE.subn(lambda m: f"{m.group(1)}{queues}{m.group(3)}", file.read())
    if count != 1:
        sys.exit(f"throughput: cannot set QUEUES_PER_SLICE to {queues}")
    with open(path, "w") as file:
        file.write(text)
    return folder


def build(queues, work, jobs):
    os.makedirs(work, exist_ok=True)
    rtl = sources(queues, work)
    log = os.path.join(work, "build.log")
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "-Wno-fatal",
               "-MAKEFLAGS", OPTIMIZATION, "--Mdir", os.path.join(work, "obj_dir"),
               "--top-module", "txg_tb", os.path.join(rtl, "txg_pkg.sv"), "-y", rtl,
               "-y", os.path.join(rtl, "models"), os.path.join(ROOT, "tb", "txg_tb.sv")]
    print(f"throughput: building the bench at Q = {queues}", flush=True)
    started = time.time()
    with open(log, "w") as file:
        status = subprocess.call(command, stdout=file, stderr=subprocess.STDOUT, cwd=work)
    if status != 0:
        sys.exit(f"throughput: the bench at Q = {queues} does not build, see {log}")
    print(f"throughput: built Q = {queues} in {time.time() - started:.0f} s", flush=True)
    return os.path.join(work, "obj_dir", "Vtxg_tb")


def judge(output):
    """Read a run's output: its idle cycles, rate, verdict and reason."""
    idle = re.search(r"^FIGURE stream_idle_cycles (\d+)\s*$", output, re.M)
    gbps = re.search(r"^FIGURE stream_gbps ([\d.]+)\s*$", output, re.M)
    failure = re.search(r"^.*BENCH FAIL.*$", output, re.M)

    # An idle cycle in the window fails the run after its figures are out.
    if not idle or not gbps:
        reason = "no stream figures"
    elif failure and not re.search(r"BENCH FAIL \d+ idle cycles in the steady-state window", failure.group(0)):
        reason = failure.group(0).strip()
    elif not failure and "BENCH PASS" not in output:
        reason = "no BENCH PASS"
    elif failure and int(idle.group(1)) == 0:
        reason = failure.group(0).strip()
    else:
        reason = ""
    return {
        "idle_cycles": int(idle.group(1)) if idle else None,
        "gbps": gbps.group(1) if gbps else "none",
        "broken": reason,
    }


def run(binary, queues, source, mode, seed, work):
    name = f"q{queues}_{source}_{mode}_{seed}"
    args = [binary, "+test=workload", f"+seed={seed}", f"+source={source}"] + MODES[mode] + WINDOW
    try:
        result = subprocess.run(args, cwd=ROOT, capture_output=True, text=True, timeout=900)
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        output = "BENCH FAIL time-out after 900 s\n"
    with open(os.path.join(work, name + ".log"), "w") as file:
        file.write(output)
    return dict(queues=queues, source=source, mode=mode, seed=seed, **judge(output))


def judge_all(results):
    """Return the problems: broken runs and draws with idle cycles."""
    problems = []
    for result in results:
        name = "Q = {queues} {source} source, {mode} link, seed {seed}".format(**result)
        if result["broken"]:
            problems.append(f"{name}: {result['broken']}")
        elif result["idle_cycles"]:
            problems.append(f"{name}: {result['idle_cycles']} idle cycles")
    return problems


def rate(idle, megahertz):
    """Return the stream rate in GB/s over the window with the given idle cycles."""
    return 64 * (WINDOW_CYCLES - idle) / WINDOW_CYCLES * megahertz / 1000


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--queues", type=int, nargs="+", default=[4, 10], help="queues per slice")
    parser.add_argument("--sources", nargs="+", default=SOURCES, choices=SOURCES, help="descriptor sources")
    parser.add_argument("--random", type=int, default=16, help="draws with round trips of 4 to 200 cycles")
    parser.add_argument("--fixed", type=int, default=16, help="draws with a fixed round trip of 200 cycles")
    parser.add_argument("--jobs", type=int, default=12)
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "throughput"))
    options = parser.parse_args()

    # build each size, side by side
    binaries = {}
    with concurrent.futures.ThreadPoolExecutor(len(options.queues)) as pool:
        builds = {q: pool.submit(build, q, os.path.join(options.work, f"q{q}"),
                                 max(1, options.jobs // len(options.queues)))
                  for q in options.queues}
        for queues, future in builds.items():
            binaries[queues] = future.result()

    # run the draws
    draws = [(q, source, mode, seed) for q in options.queues for source in options.sources
             for mode, count in (("random", options.random), ("fixed", options.fixed))
             for seed in range(1, count + 1)]
    results = []
    with concurrent.futures.ThreadPoolExecutor(options.jobs) as pool:
        futures = [pool.submit(run, binaries[q], q, source, mode, seed, os.path.join(options.work, f"q{q}"))
                   for q, source, mode, seed in draws]
        for future in concurrent.futures.as_completed(futures):
            result = future.result()
            results.append(result)
            print(f"throughput: Q = {result['queues']} {result['source']} source, {result['mode']} link, "
                  f"seed {result['seed']}: {result['idle_cycles']} idle cycles, {result['gbps']} GB/s "
                  f"{result['broken']}", flush=True)

    # write the table and judge every draw on its idle cycles
    results.sort(key=lambda r: (r["queues"], r["source"], r["mode"], r["seed"]))
    table = os.path.join(options.work, "results.csv")
    with open(table, "w", newline="") as file:
        writer = csv.DictWriter(file, fieldnames=list(results[0]))
        writer.writeheader()
        writer.writerows(results)
    problems = judge_all(results)
    worst = max((r["idle_cycles"] or 0) for r in results)
    print(f"throughput: {sum(1 for r in results if r['idle_cycles'] == 0)} of {len(results)} draws "
          f"without an idle cycle, the worst {worst} idle cycles "
          f"({rate(worst, 960):.2f} GB/s at 960 MHz, {rate(worst, 1000):.2f} GB/s at 1.0 GHz), table in {table}")
    for problem in problems:
        print(f"throughput: FAIL {problem}")
    print(f"throughput: {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
