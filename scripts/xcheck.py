#!/usr/bin/env python3
# Four-state reset check of a netlist

import argparse
import re
import sys
import time
from pathlib import Path

from scan_shift import (LEVELS, ROOT, CheckError, find_netlist, load_level, log, port_block,
                        simulate)

# control outputs of each level
CONTROLS = {
    "txg_slice": ["free_valid", "tx_tvalid", "tx_tlast", "tx_complete", "thru_out_back",
                  "cfg_stray"],
    "txg_req": ["desc_ready", "d2h_valid", "alloc_valid", "cfg_idle", "cfg_credits",
                "cfg_drop_queue", "cfg_drop_long", "cfg_drop_empty", "cfg_retry"],
    "txg_top": ["desc_ready", "d2h_valid", "tx_tvalid", "tx_tlast", "apb_pready",
                "apb_pslverr"],
}

# inputs whose quiet value is not zero
QUIET_HIGH = ("tx_tready",)

# clock periods in ns
CORE_PERIOD = 1.0
APB_PERIOD = 10.0

# Every reset is held for 80 core cycles, which covers the longest minimum
# (64 core cycles, and 6 cycles of the APB clock). Checks start once the
# minimum has passed.
RESET_CYCLES = 80
CHECK_FROM = 64
RUN_CYCLES = 300


RESET_TESTBENCH = """\
`timescale 1ns/10ps
module tb;

{ports}

  // clocks
{clocks}

  int cycle = 0;
  always @(posedge {main_clock}) cycle <= cycle + 1;

  // count the cycles in which each control output is unknown
{counters}
  always @(negedge {main_clock}) begin
    if (cycle >= {check_from}) begin
{checks}
    end
  end

  initial begin
    // quiet inputs, every reset asserted
{quiet}
    repeat ({reset_cycles}) @(posedge {main_clock});

    // release the resets between edges
    @(negedge {main_clock});
{release}
    repeat ({run_cycles}) @(posedge {main_clock});
    @(negedge {main_clock});

    // report each control output
{reports}
    $finish;
  end

endmodule
"""


def write_testbench(path, module, controls):
    inputs = [port for port in module.ports if module.directions[port] != "output"]
    clocks = [port for port in inputs if re.search(r"clk", port)]
    if not clocks:
        raise CheckError(f"{module.name} has no clock input")
    clock_lines = []
    for port in clocks:
        half = APB_PERIOD / 2 if port.startswith("apb") else CORE_PERIOD / 2
        clock_lines += [f"  initial {port} = 1'b0;", f"  always #{half} {port} = ~{port};"]
    counters = []
    checks = []
    reports = []
    for k, name in enumerate(controls):
        counters += [f"  int unknown{k} = 0;", f"  int first{k} = -1;"]
        checks += [f"      if ($isunknown({name})) begin",
                   f"        if (unknown{k} == 0) first{k} = cycle;",
                   f"        unknown{k}++;",
                   "      end"]
        reports.append(f'    $display("RESULT {name} unknown %0d first %0d final %b", '
                       f"unknown{k}, first{k}, {name});")
    quiet = []
    for port in inputs:
        if port not in clocks:
            value = "'1" if port in QUIET_HIGH else "'0"
            quiet.append(f"    {port} = {value};")
    path.write_text(RESET_TESTBENCH.format(
        ports=port_block(module),
        clocks="\n".join(clock_lines),
        main_clock="core_clk" if "core_clk" in clocks else clocks[0],
        counters="\n".join(counters),
        check_from=CHECK_FROM,
        checks="\n".join(checks),
        quiet="\n".join(quiet),
        reset_cycles=RESET_CYCLES,
        release="\n".join(f"    {port} = 1'b1;" for port in inputs if port.endswith("rst_n")),
        run_cycles=RUN_CYCLES,
        reports="\n".join(reports)))


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after reset.")
    parser.add_argument("level", help="module name of the level (txg_slice, txg_req, txg_top)")
    parser.add_argument("--netlist", type=Path,
                        help="netlist or DEF (default: the newest final or placed one)")
    parser.add_argument("--block", action="append", default=[], metavar="NAME=NETLIST",
                        help="netlist of a hardened block")
    parser.add_argument("--controls", help="comma-separated control outputs (default: the level's list)")
    parser.add_argument("--work", type=Path,
                        help="folder for the testbench (default: build/dft/LEVEL/xcheck)")
    args = parser.parse_args()
    started = time.time()
    work = (args.work or ROOT / "build" / "dft" / args.level / "xcheck").resolve()

    try:
        # find the inputs
        controls = args.controls.split(",") if args.controls else CONTROLS.get(args.level)
        if not controls:
            raise CheckError(f"no control outputs listed for {args.level}: give --controls")
        blocks = {name: Path(path).resolve()
                  for name, path in (item.split("=", 1) for item in args.block)}
        for name in LEVELS.get(args.level, {}).get("blocks", []):
            blocks.setdefault(name, find_netlist(name))
        netlist = (args.netlist or find_netlist(args.level)).resolve()
        module, _, _, files = load_level(args.level, netlist, work, blocks)
        missing = [name for name in controls if module.directions.get(name) != "output"]
        if missing:
            raise CheckError(f"{args.level} has no output " + ", ".join(missing))

        # simulate from unknown state through reset
        testbench = work / "tb_xcheck.sv"
        write_testbench(testbench, module, controls)
        log(f"simulating {RESET_CYCLES} cycles of reset and {RUN_CYCLES} after it")
        found = simulate(work, files, testbench, r"^RESULT (\w+) unknown (\d+) first (-?\d+) final (\S+)")
        results = {name: (int(unknown), int(first), final) for name, unknown, first, final in found}
        if len(results) != len(controls):
            raise CheckError(f"the simulation reported {len(results)} of {len(controls)} outputs")
    except CheckError as error:
        log(f"ERROR {error}")
        log(f"reset check of {args.level}: FAIL ({time.time() - started:.0f} s)")
        return 1

    # report each control output
    good = True
    for name in controls:
        unknown, first, final = results[name]
        if len(final) > 16:
            final = f"{len(final)} bits, {sum(bit not in '01' for bit in final)} unknown"
        if unknown:
            good = False
            log(f"{args.level} {name:16s} FAIL unknown in {unknown} cycles from cycle {first}, "
                f"ends as {final}")
        else:
            log(f"{args.level} {name:16s} ok, ends as {final}")
    log(f"reset check of {args.level}: {'PASS' if good else 'FAIL'} "
        f"({time.time() - started:.0f} s)")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
