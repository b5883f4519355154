#!/usr/bin/env python3
"""Sequential equivalence of the RTL and a mutated copy, from reset."""

import argparse
import glob
import os
import shutil
import subprocess
import sys


def libraries(platform, macros):
    found = []
    for vt in ("LVT", "RVT", "SLVT"):
        found += sorted(glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_*_{vt}_SS_nldm_2*.lib*"))
    return found + [f"{platform}/lib/NLDM/{macro}.lib" for macro in macros]


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def run(command, log):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--golden", nargs="+", required=True, help="sources of the RTL")
    parser.add_argument("--mutant", nargs="+", required=True, help="the same sources with the mutated file")
    parser.add_argument("--work", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--reset", required=True, help="NAME=VALUE that resets the design")
    parser.add_argument("--reset-cycles", type=int, default=2)
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--blackbox", action="append", default=[])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=1200)
    args = parser.parse_args()

    platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    libs = libraries(platform, args.macro)
    name = f"mutant_equiv {args.top}"

    # Inputs one folder below the job, on the real path
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(inputs, ignore_errors=True)
    os.makedirs(inputs)

    # Write the reference of the RTL
    print(f"{name}: writing the reference", flush=True)
    command = ["gatesyn", "ref", "--top", args.top, "--threads", str(args.threads)]
    command += [item for lib in libs for item in ("--lib", lib)]
    command += [item for box in args.blackbox for item in ("--blackbox", box)]
    command += ["-o", os.path.join(inputs, "ref.v"), "--findings", os.path.join(inputs, "findings.txt")]
    if run(command + [os.path.realpath(path) for path in args.golden], os.path.join(work, "ref.log")):
        print(f"{name}: FAIL (no reference, see ref.log)", flush=True)
        return 4

    # Synthesize the mutant, keeping the polarity of every register
    print(f"{name}: synthesizing the mutant", flush=True)
    command = ["gatesyn", "--top", args.top, "--threads", str(args.threads), "--same-polarity"]
    command += [item for lib in libs for item in ("--lib", lib)]
    command += [item for box in args.blackbox for item in ("--blackbox", box)]
    command += ["-o", os.path.join(inputs, "net.v")]
    if run(command + [os.path.realpath(path) for path in args.mutant], os.path.join(work, "synth.log")):
        print(f"{name}: FAIL (the mutant did not synthesize, see synth.log)", flush=True)
        return 4

    # Compare both from reset, registers matched freely
    reset_name, reset_value = args.reset.split("=")
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(libs)}",
        "mode: reset",
        "registers: free",
        f"reset: {{{reset_name}: {reset_value}}}",
        f"reset_cycles: {args.reset_cycles}",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")

    # Only exit 0 is a pass, 2 is no answer
    print(f"{name}: checking", flush=True)
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    verdicts = {0: "EQUIVALENT", 1: "NOT EQUIVALENT", 2: "UNDECIDED"}
    print(f"{name}: {verdicts.get(result.returncode, 'FAIL')} (exit {result.returncode})", flush=True)
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
