#!/usr/bin/env python3
# Proofs of the surviving mutants
"""Prove that the surviving mutants called equivalent are harmless."""

import argparse
import os
import shutil
import signal
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Mutated and broken copies of the RTL: name, file, text, replacement
COPIES = {
    "mutants/framer_ahead": (
        "rtl/txg_slice_framer.sv",
        "assign ahead_more  = packets_ahead + AHEAD_BITS'(1);",
        "assign ahead_more  = {1'b0, packets_ahead[2:0]} + AHEAD_BITS'(1);",
    ),
    "mutants/retry_start": (
        "rtl/txg_req_retry.sv",
        "gather_start |= start[g];",
        "gather_start = (g == GROUPS - 1) ? ((gather_start & 5'b10111) | start[g])"
        " : (gather_start | start[g]);",
    ),
    "mutants/gen_quiet": (
        "rtl/txg_req_gen.sv",
        "ring_quiet &= (ring_credit[q] == CREDIT_FULL) & ~active[q];",
        "ring_quiet &= (ring_credit[q] == CREDIT_FULL) & ~(q == 10 ? 1'b0 : active[q]);",
    ),
    "mutants/gen_alloc": (
        "rtl/txg_req_gen.sv",
        "    if (line_valid) begin\n      alloc_slot <= line_slot;",
        "    if (1'b1) begin\n      alloc_slot <= line_slot;",
    ),
    "broken/arbiter_grant": (
        "rtl/txg_req_arbiter.sv",
        "assign grant = wrap ? request & request_negated : masked & masked_negated;",
        "assign grant = wrap ? request & request_negated : masked;",
    ),
    "broken/slots_stall": (
        "rtl/txg_slice_slots.sv",
        "stall <= yield_next || fifo_stall_next;",
        "stall <= yield_next;",
    ),
    "broken/gen_alloc_valid": (
        "rtl/txg_req_gen.sv",
        "alloc_valid[s] <= line_valid & (line_slice == 2'(s));",
        "alloc_valid[s] <= line_slice == 2'(s);",
    ),
    "broken/slots_record": (
        "rtl/txg_slice_slots.sv",
        "assign alloc_set      = record_valid && !record_mark;",
        "assign alloc_set      = !record_mark;",
    ),
}

# Proofs and the result each must give
PROOFS = [
    ("retry_pick", "proof", "PASS"),
    ("retry_pick", "broken", "FAIL"),
    ("framer_ahead", "proof", "PASS"),
    ("framer_ahead", "broken", "FAIL"),
    ("slots_framing", "proof", "PASS"),
    ("slots_framing", "broken", "FAIL"),
    ("gen_alloc", "proof", "PASS"),
    ("gen_alloc", "broken", "FAIL"),
    ("slots_record", "proof", "PASS"),
    ("slots_record", "broken", "FAIL"),
]


def write_copies(build):
    for name, (source, text, replacement) in COPIES.items():
        with open(os.path.join(ROOT, source)) as handle:
            content = handle.read()
        if content.count(text) != 1:
            sys.exit(f"prove_mutants: {source} no longer holds the text of {name}")
        content = content.replace(text, replacement)
        folder = os.path.join(build, name)
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, os.path.basename(source)), "w") as handle:
            handle.write(content)


def status_of(workdir):
    try:
        with open(os.path.join(workdir, "status")) as handle:
            return handle.read().split()[0]
    except (OSError, IndexError):
        return "ERROR"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "formal"))
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each proof")
    parser.add_argument("--only", action="append", default=[], help="run only this proof")
    parser.add_argument("--copies", action="store_true", help="write the mutated copies and stop")
    args = parser.parse_args()

    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)
    write_copies(build)
    print(f"prove_mutants: mutated and broken copies in {build}", flush=True)
    if args.copies:
        return 0

    # Run each proof, and each of its broken inputs, which must fail
    failures = 0
    for proof, task, expected in PROOFS:
        if args.only and proof not in args.only:
            continue
        workdir = os.path.join(build, f"{proof}_{task}")
        shutil.rmtree(workdir, ignore_errors=True)
        print(f"prove_mutants: {proof} {task}: running", flush=True)
        started = time.monotonic()
        command = ["sby", "-f", f"{proof}.sby", task, "-d", workdir]
        with open(f"{workdir}.log", "w") as log:
            process = subprocess.Popen(command, cwd=os.path.join(ROOT, "formal"), stdout=log,
                                       stderr=subprocess.STDOUT, start_new_session=True)
            try:
                process.wait(timeout=args.timeout)
                status = status_of(workdir)
            except subprocess.TimeoutExpired:
                # End the solvers too, which sby leaves behind when it is killed.
                os.killpg(process.pid, signal.SIGTERM)
                process.wait()
                status = "TIMEOUT"
        seconds = time.monotonic() - started
        verdict = "ok" if status == expected else "WRONG"
        if status != expected:
            failures += 1
        print(f"prove_mutants: {proof} {task}: {status} in {seconds:.0f} s, expected {expected}: {verdict}",
              flush=True)

    print(f"prove_mutants: {failures} wrong" if failures else "prove_mutants: every result as expected",
          flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
