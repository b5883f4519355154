#!/usr/bin/env python3
"""Equivalence of a synthesized level against its RTL."""

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

# Findings that mark an x of the RTL
LOOSE_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}


def libraries(platform, macros):
    found = []
    for vt in ("LVT", "RVT", "SLVT"):
        pattern = f"{platform}/lib/NLDM/asap7sc7p5t_*_{vt}_SS_nldm_2*.lib*"
        found += sorted(glob.glob(pattern))
    found += [f"{platform}/lib/NLDM/{macro}.lib" for macro in macros]
    return found


def read_sources(file_list):
    with open(file_list) as handle:
        lines = [line.strip() for line in handle]
    return [line for line in lines if line and not line.startswith(("#", "//"))]


def drop_outputs(text, top, ports):
    """Turn output ports of the top module into plain wires."""
    header = re.search(r"(\bmodule\s+%s\s*\()(.*?)(\)\s*;)" % re.escape(top), text, re.S)
    if not header:
        sys.exit(f"no module {top} in the netlist")
    names = [name.strip() for name in header.group(2).split(",")]
    kept = ", ".join(name for name in names if name not in ports)
    body_start = header.end()
    body_end = text.find("endmodule", body_start)
    body = text[body_start:body_end]
    for port in ports:
        body = re.sub(r"\boutput(\s+(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), r"wire\1%s;" % port, body)
    return text[:header.start(2)] + kept + text[header.end(2):body_start] + body + text[body_end:]


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--files", required=True, help="file list of the RTL")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True, help="stages folder of the synthesis run")
    parser.add_argument("--work", required=True, help="folder for the job, its inputs and its log")
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--blackbox", action="append", default=[])
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="NAME=VALUE, an input held constant")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=3600, help="time budget in seconds")
    parser.add_argument("--x-dont-care", action="store_true", help="let an x of the RTL take any value")
    parser.add_argument("--remove-port", action="append", default=[],
                        help="an output that only the netlist drives, such as scan_out after stitching")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    platform = os.environ.get("PLATFORM_DIR", f"{flow_home}/platforms/asap7")
    ref_tool = os.environ.get("EQUIV_REF", "gatesyn").split()
    check_tool = os.environ.get("EQUIV", "eqcheck").split()

    # Prepare the inputs one folder below the job, on the real path
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(inputs, ignore_errors=True)
    os.makedirs(inputs)
    with open(args.netlist) as handle:
        netlist = handle.read()
    if args.remove_port:
        netlist = drop_outputs(netlist, args.top, args.remove_port)
    with open(os.path.join(inputs, "net.v"), "w") as handle:
        handle.write(netlist)
    shutil.copytree(args.stages, os.path.join(inputs, "stages"))
    print(f"equiv {args.top}: inputs in {inputs}", flush=True)

    # Write the reference from the RTL
    libs = libraries(platform, args.macro)
    command = ref_tool + ["ref", "--top", args.top, "--threads", str(args.threads)]
    for lib in libs:
        command += ["--lib", lib]
    for module in args.blackbox:
        command += ["--blackbox", module]
    for port in args.remove_port:
        command += ["--remove-port", port]
    command += ["-o", os.path.join(inputs, "ref.v"), "--findings", os.path.join(inputs, "findings.txt")]
    command += read_sources(args.files)
    print(f"equiv {args.top}: writing the reference", flush=True)
    if subprocess.run(command).returncode != 0:
        print(f"equiv {args.top}: FAIL (the reference could not be written)", flush=True)
        return 4

    # Hold the netlist to every value that an x of the RTL can take, unless asked not to
    with open(os.path.join(inputs, "findings.txt")) as handle:
        kinds = {line.split()[0] for line in handle if line.strip()}
    loose = sorted(kinds & LOOSE_FINDINGS)
    golden_x = "dont_care" if args.x_dont_care else "free"
    if loose:
        print(f"equiv {args.top}: the reference has {', '.join(loose)}; golden_x is {golden_x}", flush=True)

    # Take the keys that the hints ask for
    needed = []
    with open(os.path.join(inputs, "stages", "hints.lec")) as handle:
        for line in handle:
            if line.startswith("# the job needs "):
                needed.append(line[len("# the job needs "):].strip())

    # Write the job
    holds = ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in args.hold))
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(libs)}",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
        "hints: ['in/stages']",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
    ]
    if holds:
        job.append(f"constants: {{{holds}}}")
    if len(args.clock) > 1:
        # Glitches and crossings between the clocks are left to the crossing check.
        job.append("control_rule: off")
    job += needed
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")

    # Run the check; only exit 0 is a pass
    print(f"equiv {args.top}: checking", flush=True)
    result = subprocess.run(check_tool + ["--config", "job.yaml"], cwd=work)
    verdict = "PASS" if result.returncode == 0 else f"FAIL (exit {result.returncode})"
    print(f"equiv {args.top}: {verdict}", flush=True)
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
