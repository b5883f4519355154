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
MISSES = os.path.join(ROOT, "tb", "throughput_misses.csv")

# link draws and the measured window
MODES = {
    "random": ["+rtt=4:200", "+credits=512"],
    "fixed": ["+rtt=200:200", "+credits=400"],
}
WINDOW = ["+warmup=4000", "+window=20000"]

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


def run(binary, queues, mode, seed, work):
    name = f"q{queues}_{mode}_{seed}"
    args = [binary, "+test=workload", f"+seed={seed}"] + MODES[mode] + WINDOW
    try:
        result = subprocess.run(args, cwd=ROOT, capture_output=True, text=True, timeout=900)
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        output = "BENCH FAIL time-out after 900 s\n"
    with open(os.path.join(work, name + ".log"), "w") as file:
        file.write(output)
    return dict(queues=queues, mode=mode, seed=seed, **judge(output))


def read_misses(path):
    misses = {}
    with open(path) as file:
        for row in csv.DictReader(line for line in file if not line.startswith("#")):
            key = (int(row["queues"]), row["mode"], int(row["seed"]))
            misses[key] = int(row["idle_cycles"])
    return misses


def compare(results, misses):
    """Return the problems: broken runs, new idle cycles and changed misses."""
    problems = []
    for result in results:
        key = (result["queues"], result["mode"], result["seed"])
        name = "Q = {} {} seed {}".format(*key)
        idle = result["idle_cycles"]
        if result["broken"]:
            problems.append(f"{name}: {result['broken']}")
        elif key in misses and idle != misses[key]:
            problems.append(f"{name}: {idle} idle cycles, the list of misses gives {misses[key]}")
        elif key not in misses and idle != 0:
            problems.append(f"{name}: {idle} idle cycles, not on the list of misses")
    drawn = {(r["queues"], r["mode"], r["seed"]) for r in results}
    for key in sorted(set(misses) - drawn):
        problems.append("Q = {} {} seed {}: on the list of misses but not drawn".format(*key))
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--queues", type=int, nargs="+", default=[4, 10], help="queues per slice")
    parser.add_argument("--random", type=int, default=16, help="draws with round trips of 4 to 200 cycles")
    parser.add_argument("--fixed", type=int, default=8, help="draws with a fixed round trip of 200 cycles")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--misses", default=MISSES, help="draws known to idle, with their idle cycles")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "throughput"))
    options = parser.parse_args()
    misses = read_misses(options.misses) if options.misses else {}
    misses = {key: idle for key, idle in misses.items() if key[0] in options.queues
              and key[2] <= (options.random if key[1] == "random" else options.fixed)}

    # build each size, side by side
    binaries = {}
    with concurrent.futures.ThreadPoolExecutor(len(options.queues)) as pool:
        builds = {q: pool.submit(build, q, os.path.join(options.work, f"q{q}"),
                                 max(1, options.jobs // len(options.queues)))
                  for q in options.queues}
        for queues, future in builds.items():
            binaries[queues] = future.result()

    # run the draws
    draws = [(q, mode, seed) for q in options.queues
             for mode, count in (("random", options.random), ("fixed", options.fixed))
             for seed in range(1, count + 1)]
    results = []
    with concurrent.futures.ThreadPoolExecutor(options.jobs) as pool:
        futures = [pool.submit(run, binaries[q], q, mode, seed, os.path.join(options.work, f"q{q}"))
                   for q, mode, seed in draws]
        for future in concurrent.futures.as_completed(futures):
            result = future.result()
            results.append(result)
            print(f"throughput: Q = {result['queues']} {result['mode']} seed {result['seed']}: "
                  f"{result['idle_cycles']} idle cycles, {result['gbps']} GB/s {result['broken']}", flush=True)

    # write the table and judge it against the list of misses
    results.sort(key=lambda r: (r["queues"], r["mode"], r["seed"]))
    table = os.path.join(options.work, "results.csv")
    with open(table, "w", newline="") as file:
        writer = csv.DictWriter(file, fieldnames=list(results[0]))
        writer.writeheader()
        writer.writerows(results)
    idle_draws = [r for r in results if r["idle_cycles"]]
    print(f"throughput: {len(results) - len(idle_draws)} of {len(results)} draws without an idle cycle, "
          f"{sum(r['idle_cycles'] or 0 for r in results)} idle cycles in all, table in {table}")
    problems = compare(results, misses)
    for problem in problems:
        print(f"throughput: FAIL {problem}")
    print(f"throughput: {'FAIL' if problems else 'PASS'}, {len(misses)} listed misses")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
