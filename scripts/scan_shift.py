#!/usr/bin/env python3
# Scan shift simulation

import argparse
import fnmatch
import os
import re
import shlex
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DEFAULT_PLATFORM = "/opt/orfs/flow/platforms/asap7"
MAX_FLOPS = 1100
THREADS = 4

# chain count parameter and hardened blocks of each level
LEVELS = {
    "txg_slice": {"chains": "SLICE_CHAINS", "blocks": []},
    "txg_req": {"chains": "REQ_CHAINS", "blocks": []},
    "txg_top": {"chains": "ALL_CHAINS", "blocks": ["txg_req", "txg_slice"]},
}

# cell classes by master name
SEQUENTIAL = re.compile(r"^(DFF|SDF)")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MODEL_FILES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")

# The kit's flops switch their output in the same time step as the clock edge,
# and a flop behind a clock gate or clock buffer sees its edge some delta cycles
# later, so it would take the new data of its neighbour. The copies of the
# models give every flop and latch output this delay to avoid that race.
FLOP_DELAY_NS = "0.05"


class CheckError(Exception):
    pass


def log(message):
    print(message, flush=True)


# Package constants

def package_constants():
    text = (ROOT / "rtl" / "txg_pkg.sv").read_text()
    values = {}
    for name, expression in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", text):
        expression = expression.replace("txg_pkg::", "").replace("/", "//")
        try:
            values[name] = int(eval(expression, {"__builtins__": {}}, dict(values)))
        except (NameError, SyntaxError, TypeError, ZeroDivisionError):
            continue
    return values


def flow_setting(level, name):
    path = ROOT / "flow" / f"{level}.tcl"
    if not path.exists():
        return []
    match = re.search(r"^set\s+%s\s+\{([^}]*)\}" % re.escape(name), path.read_text(), re.M)
    return match.group(1).split() if match else []


# Structural Verilog

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<directive>`[^\n]*)
  | (?P<symbol>[()\[\]{},;:.=#])
""", re.S | re.X)


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise CheckError(f"cannot read the netlist near: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment", "directive"):
            continue
        tokens.append(match.group(kind))
    return tokens


def constant_bits(token):
    if "'" not in token:
        value = int(token)
        width = max(1, value.bit_length())
        return [f"1'b{(value >> k) & 1}" for k in reversed(range(width))]
    size, body = token.split("'", 1)
    body = body.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[body[0].lower()]
    digits = body[1:].replace("_", "").lower()
    if base == 10:
        value = int(digits)
        width = int(size) if size else 32
        return [f"1'b{(value >> k) & 1}" for k in reversed(range(width))]
    per_digit = {2: 1, 8: 3, 16: 4}[base]
    bits = []
    for digit in digits:
        if digit in "xz?":
            bits += ["1'bx"] * per_digit
        else:
            value = int(digit, base)
            bits += [f"1'b{(value >> k) & 1}" for k in reversed(range(per_digit))]
    width = int(size) if size else len(bits)
    bits = ["1'b0"] * max(0, width - len(bits)) + bits
    return bits[len(bits) - width:]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.aliases = []
        self.instances = []


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position] if position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise CheckError(f"netlist: expected {expected!r}, found {token!r}")
        self.index += 1
        return token

    def modules(self):
        found = []
        while self.peek() is not None:
            if self.take() == "module":
                found.append(self.module())
        return found

    def module(self):
        module = Module(self.take())
        if self.peek() == "#":
            self.skip_group()
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token in ("input", "output", "inout"):
                    self.declaration(module, token, ansi=True)
                    continue
                if token != ",":
                    module.ports.append(self.name_of(token))
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout"):
                self.declaration(module, token)
            elif token in ("wire", "tri", "supply0", "supply1", "reg", "logic"):
                self.declaration(module, None)
            elif token == "assign":
                self.assignments(module)
            elif token in ("parameter", "localparam", "defparam"):
                self.skip_statement()
            else:
                self.instance(module, token)

    def name_of(self, token):
        return token[1:] if token.startswith("\\") else token

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def declaration(self, module, direction, ansi=False):
        while self.peek() in ("wire", "reg", "logic", "signed", "tri"):
            self.take()
        bounds = self.range()
        while True:
            name = self.name_of(self.take())
            if bounds is not None:
                module.ranges[name] = bounds
            if direction is not None:
                module.directions[name] = direction
                if ansi:
                    module.ports.append(name)
            if self.peek() == ",":
                if ansi and self.peek(1) in ("input", "output", "inout"):
                    self.take(",")
                    return
                self.take(",")
                if ansi and self.peek() in ("wire", "reg", "logic", "signed", "["):
                    while self.peek() in ("wire", "reg", "logic", "signed", "tri"):
                        self.take()
                    bounds = self.range()
                continue
            if not ansi:
                self.take(";")
            return

    def expression(self):
        token = self.take()
        if token == "{":
            if re.fullmatch(r"\d+", self.peek() or "") and self.peek(1) == "{":
                count = int(self.take())
                self.take("{")
                inner = self.expression_list("}")
                self.take("}")
                return ("repeat", count, inner)
            parts = self.expression_list("}")
            self.take("}")
            return ("concat", parts)
        if token[0].isdigit() or token[0] == "'":
            return ("const", constant_bits(token))
        name = self.name_of(token)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
            return ("select", name, high, low)
        return ("name", name)

    def expression_list(self, closing):
        parts = []
        while self.peek() != closing:
            parts.append(self.expression())
            if self.peek() == ",":
                self.take(",")
        return parts

    def assignments(self, module):
        while True:
            left = self.expression()
            self.take("=")
            right = self.expression()
            module.aliases.append((left, right))
            if self.take() == ";":
                return

    def instance(self, module, master):
        if self.peek() == "#":
            self.skip_group()
        name = self.name_of(self.take())
        self.take("(")
        pins = []
        while self.peek() != ")":
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            value = None if self.peek() == ")" else self.expression()
            self.take(")")
            pins.append((pin, value))
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))

    def skip_group(self):
        self.take("#")
        depth = 0
        while True:
            token = self.take()
            depth += token == "("
            depth -= token == ")"
            if depth == 0:
                return

    def skip_statement(self):
        while self.take() != ";":
            pass


def read_modules(path):
    return Parser(tokenize(Path(path).read_text())).modules()


def expression_bits(module, expression):
    kind = expression[0]
    if kind == "const":
        return list(expression[1])
    if kind == "concat":
        return [bit for part in expression[1] for bit in expression_bits(module, part)]
    if kind == "repeat":
        inner = [bit for part in expression[2] for bit in expression_bits(module, part)]
        return inner * expression[1]
    if kind == "select":
        _, name, high, low = expression
        step = -1 if high >= low else 1
        return [f"{name}[{k}]" for k in range(high, low + step, step)]
    name = expression[1]
    if name in module.ranges:
        high, low = module.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{k}]" for k in range(high, low + step, step)]
    return [name]


def port_bits(name, bounds):
    if bounds is None:
        return [name]
    high, low = bounds
    step = -1 if high >= low else 1
    return [f"{name}[{k}]" for k in range(high, low + step, step)]


# Cell and macro interfaces

class Library:
    """Port directions and ranges of every module that the netlist can use."""

    def __init__(self):
        self.cells = {}

    def add_file(self, path):
        text = Path(path).read_text()
        text = re.sub(r"(?s)\bprimitive\b.*?\bendprimitive\b", "", text)
        text = re.sub(r"(?s)\bspecify\b.*?\bendspecify\b", "", text)
        text = re.sub(r"(?s)\btable\b.*?\bendtable\b", "", text)
        for match in re.finditer(r"(?s)\bmodule\s+(\w+)(.*?)\bendmodule\b", text):
            self.cells[match.group(1)] = self.interface(match.group(2))
        return self

    def add_module(self, module):
        self.cells[module.name] = {
            port: (module.directions.get(port, "input"), module.ranges.get(port))
            for port in module.ports}

    DECLARATION = re.compile(r"""
        \b(input|output|inout)\b \s* (?:wire|reg|logic|signed|\s)*
        (\[\s*(\d+)\s*:\s*(\d+)\s*\])? \s*
        ([\w\s,]+?) (?=[;)]|,\s*(?:input|output|inout)\b)""", re.X)

    @classmethod
    def interface(cls, body):
        pins = {}
        body = re.sub(r"//[^\n]*|/\*.*?\*/", "", body, flags=re.S)
        for match in cls.DECLARATION.finditer(body):
            bounds = (int(match.group(3)), int(match.group(4))) if match.group(2) else None
            for name in re.split(r"[\s,]+", match.group(5).strip()):
                if name and name not in ("wire", "reg", "logic"):
                    pins[name] = (match.group(1), bounds)
        return pins


def pin_bit_names(library, master, pin, width):
    direction, bounds = library.cells[master].get(pin, (None, None))
    if direction is None:
        raise CheckError(f"{master} has no pin {pin}")
    if bounds is None:
        return direction, [pin] if width == 1 else [f"{pin}[{k}]" for k in reversed(range(width))]
    return direction, port_bits(pin, bounds)[-width:]


# Connectivity

class Design:
    def __init__(self, module, library, blocks):
        self.module = module
        self.library = library
        self.blocks = blocks
        self.parent = {}
        self.masters = {}
        self.pins = defaultdict(dict)
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.outputs = defaultdict(list)
        self.build()

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if second.startswith("1'b"):
                first, second = second, first
            self.parent[second] = first

    def build(self):
        module = self.module
        for left, right in module.aliases:
            left_bits = expression_bits(module, left)
            right_bits = expression_bits(module, right)
            right_bits = ["1'b0"] * max(0, len(left_bits) - len(right_bits)) + right_bits
            for left_bit, right_bit in zip(left_bits, right_bits[-len(left_bits):]):
                self.join(left_bit, right_bit)
        missing = set()
        for master, name, pins in module.instances:
            self.masters[name] = master
            if master not in self.library.cells:
                if pins:
                    missing.add(master)
                continue
            for pin, value in pins:
                if value is None:
                    continue
                bits = expression_bits(module, value)
                direction, names = pin_bit_names(self.library, master, pin, len(bits))
                for bit, pin_name in zip(bits, names):
                    net = self.find(bit)
                    self.pins[name][pin_name] = net
                    if direction == "output":
                        self.drivers[net].append((name, pin_name))
                    else:
                        self.loads[net].append((name, pin_name))
        if missing:
            raise CheckError("no model or netlist for " + ", ".join(sorted(missing)))
        for port in module.ports:
            for bit in port_bits(port, module.ranges.get(port)):
                net = self.find(bit)
                if module.directions.get(port) == "output":
                    self.outputs[net].append(bit)
                else:
                    self.drivers[net].append((None, bit))

    def port_list(self, name):
        if name not in self.module.directions:
            return []
        return port_bits(name, self.module.ranges.get(name))

    def output_net(self, instance):
        for pin, net in self.pins[instance].items():
            if self.library.cells[self.masters[instance]][pin.split("[")[0]][0] == "output":
                return net
        return None

    def driver(self, net):
        found = self.drivers.get(net, [])
        return found[0] if len(found) == 1 else None

    def clock_source(self, net):
        """Follow a clock net back through buffers, inverters and gates."""
        for _ in range(256):
            driver = self.driver(net)
            if driver is None:
                return f"undriven net {net}" if not self.drivers.get(net) else f"net {net}"
            instance, pin = driver
            if instance is None:
                return pin
            master = self.masters[instance]
            if BUFFER.match(master) or INVERTER.match(master):
                net = self.pins[instance].get("A")
            elif CLOCK_GATE.match(master):
                net = self.pins[instance].get("CLK")
            else:
                return f"{instance}/{pin}"
            if net is None:
                return f"{instance} with an open input"
        return f"net {net}"


# Chain tracing

class Chain:
    def __init__(self, index, start, end):
        self.index = index
        self.start = start
        self.end = end
        self.flops = []
        self.length = 0
        self.inversions = 0
        self.clocks = set()
        self.problems = []
        self.complete = False


def level_chains(design, chain_count, block_chains):
    """Trace every chain of one level from its scan inputs to its scan outputs."""
    starts = design.port_list("scan_in")
    ends = design.port_list("scan_out")
    if not starts or not ends:
        raise CheckError(f"{design.module.name} has no scan_in or scan_out port")
    if len(starts) != chain_count or len(ends) != chain_count:
        raise CheckError(f"{design.module.name} has {len(starts)} scan inputs and {len(ends)} "
                         f"scan outputs, where {chain_count} chains are expected")
    starts = list(reversed(starts))
    ends = list(reversed(ends))
    chains = []
    for index, (start, end) in enumerate(zip(starts, ends)):
        chain = Chain(index, start, end)
        trace(design, chain, block_chains)
        chains.append(chain)
    return chains


def fan_out(design, net, parity):
    """List the scan inputs and scan outputs that a net reaches through buffers."""
    reached = []
    pending = [(net, parity)]
    seen = set()
    while pending:
        net, parity = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in design.loads.get(net, []):
            master = design.masters[instance]
            if pin == "A" and BUFFER.match(master):
                pending.append((design.output_net(instance), parity))
            elif pin == "A" and INVERTER.match(master):
                pending.append((design.output_net(instance), parity ^ 1))
            elif pin == "SI" and SEQUENTIAL.match(master):
                reached.append(("flop", instance, pin, parity))
            elif master in design.blocks and pin.startswith("scan_in"):
                reached.append(("block", instance, pin, parity))
        for port in design.outputs.get(net, []):
            if port.startswith("scan_out"):
                reached.append(("port", None, port, parity))
    return reached


def trace(design, chain, block_chains):
    net = design.find(chain.start)
    parity = 0
    visited = set()
    while True:
        reached = fan_out(design, net, parity)
        if not reached:
            chain.problems.append(f"broken after {chain.length} flops: net {net} reaches no "
                                  "scan input and no scan output")
            return
        if len(reached) > 1:
            names = ", ".join(f"{item[1] or ''}/{item[2]}" for item in reached[:4])
            chain.problems.append(f"forks after {chain.length} flops into {names}")
            return
        kind, instance, pin, parity = reached[0]
        if kind == "port":
            if pin != chain.end:
                chain.problems.append(f"ends at {pin}, not at {chain.end}")
            chain.inversions = parity
            chain.complete = pin == chain.end
            return
        if instance in visited:
            chain.problems.append(f"loops back to {instance}")
            return
        visited.add(instance)
        if kind == "flop":
            master = design.masters[instance]
            chain.flops.append(instance)
            chain.length += 1
            clock = design.pins[instance].get("CLK")
            chain.clocks.add(design.clock_source(clock) if clock else f"{instance} has no clock")
            inverting = "QN" in design.library.cells[master]
            parity ^= int(inverting)
            net = design.pins[instance].get("QN" if inverting else "Q")
        else:
            inner = block_chains[design.masters[instance]]
            bit = int(re.search(r"\[(\d+)\]", pin).group(1)) if "[" in pin else 0
            inner_chain = inner[bit]
            chain.flops.extend(f"{instance}.{flop}" for flop in inner_chain.flops)
            chain.length += inner_chain.length
            parity ^= inner_chain.inversions
            for clock in inner_chain.clocks:
                port_net = design.pins[instance].get(clock)
                chain.clocks.add(design.clock_source(port_net) if port_net
                                 else f"{instance}/{clock}")
            if inner_chain.problems:
                chain.problems.append(f"passes through a faulty chain {bit} of {instance}")
            net = design.pins[instance].get(pin.replace("scan_in", "scan_out"))
        if net is None:
            chain.problems.append(f"broken after {chain.length} flops: {instance} has an open output")
            return


def check_chains(design, chains, exclude, no_tail, max_flops, label):
    """Report each chain and return whether every structural rule holds."""
    good = True
    on_chain = set()
    for chain in chains:
        on_chain.update(chain.flops)
        problems = list(chain.problems)
        if chain.length > max_flops:
            problems.append(f"{chain.length} flops, over the limit of {max_flops}")
        if chain.complete and chain.flops and any(
                fnmatch.fnmatchcase(chain.flops[-1], pattern) for pattern in no_tail):
            problems.append(f"ends on the synchronizer stage {chain.flops[-1]}")
        if len(chain.clocks) > 1:
            problems.append("mixes clocks " + ", ".join(sorted(chain.clocks)))
        if chain.length == 0 and not chain.problems:
            problems.append("has no flop")
        chain.problems = problems
        clock = ", ".join(sorted(chain.clocks)) or "-"
        state = "ok" if not problems else "FAIL " + "; ".join(problems)
        log(f"{label} chain {chain.index:3d}  {chain.length:5d} flops  "
            f"{'inverted' if chain.inversions else 'true    '}  {clock:12s} {state}")
        good &= not problems
    stray = []
    for instance, master in design.masters.items():
        if SEQUENTIAL.match(master) and instance not in on_chain:
            if not any(fnmatch.fnmatchcase(instance, pattern) for pattern in exclude):
                stray.append(instance)
    if stray:
        good = False
        log(f"{label}: FAIL {len(stray)} flops are on no chain, for example "
            + ", ".join(sorted(stray)[:8]))
    return good


# Inputs

def platform_dir():
    return Path(os.environ.get("PLATFORM_DIR", DEFAULT_PLATFORM))


def find_netlist(level):
    candidates = [ROOT / "build" / level / "final" / f"{level}.v"]
    candidates += sorted((ROOT / "build" / level / "place").glob("*.v"))
    candidates += [ROOT / "build" / level / "place" / "placed.def"]
    # take the newest, since a later placement makes the final netlist stale
    found = [candidate for candidate in candidates if candidate.exists()]
    if found:
        return max(found, key=lambda candidate: candidate.stat().st_mtime)
    raise CheckError(f"no netlist of {level}: looked for " + ", ".join(str(c) for c in candidates))


def netlist_from_def(def_path, work, block_views):
    """Write a Verilog netlist of a DEF with the layout tool."""
    platform = platform_dir()
    masters = set(re.findall(r"^\s*-\s+\S+\s+(\S+)", def_path.read_text(errors="replace")
                             .split("\nCOMPONENTS", 1)[-1].split("END COMPONENTS", 1)[0], re.M))
    lefs = [platform / "lef" / "asap7_tech_1x_201209.lef"]
    lefs += [platform / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
    for master in sorted(masters):
        if master in block_views:
            lefs.append(block_views[master])
        elif (platform / "lef" / f"{master}.lef").exists():
            lefs.append(platform / "lef" / f"{master}.lef")
    for lef in lefs:
        if not Path(lef).exists():
            raise CheckError(f"missing view {lef}")
    work.mkdir(parents=True, exist_ok=True)
    netlist = work / f"{def_path.stem}.v"
    script = work / "netlist.tcl"
    script.write_text("".join(f"read_lef {lef}\n" for lef in lefs)
                      + f"read_def {def_path}\nwrite_verilog {netlist}\n")
    log(f"writing the netlist of {def_path}")
    run = subprocess.run(tool_command("PNR") + ["-threads", str(THREADS), "-exit", str(script)],
                         capture_output=True, text=True)
    (work / "netlist.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0 or not netlist.exists():
        raise CheckError(f"the layout tool could not write {netlist} (see {work / 'netlist.log'})")
    return netlist


def cell_models(work):
    """Copy the kit's cell models for every threshold flavour into the work folder."""
    source = platform_dir() / "verilog" / "stdcell"
    target = work / "cells"
    target.mkdir(parents=True, exist_ok=True)
    files = []
    for group in MODEL_FILES:
        matches = sorted(source.glob(f"asap7sc7p5t_{group}_RVT_*.v"))
        if not matches:
            raise CheckError(f"missing cell model {source}/asap7sc7p5t_{group}_RVT_*.v")
        text = matches[0].read_text()
        if group == "SEQ":
            text = re.sub(r"buf \((QN?), (int_fwire_IQN?)\);", rf"buf #({FLOP_DELAY_NS}) (\1, \2);", text)
        for flavour in ("R", "L", "SL"):
            path = target / f"{matches[0].stem}_{flavour}.v"
            path.write_text(text if flavour == "R" else
                            re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
            files.append(path)
    return files


def physical_stubs(modules, library, work):
    """Write empty modules for the fill, tap and decap cells."""
    names = set()
    for module in modules:
        for master, _, pins in module.instances:
            if master not in library.cells and not pins and PHYSICAL.match(master):
                names.add(master)
    path = work / "physical_cells.v"
    path.write_text("".join(f"module {name};\nendmodule\n" for name in sorted(names)))
    for name in names:
        library.cells[name] = {}
    return path


def macro_models(modules, library):
    """Pick the models of the SRAM macros that the netlists use."""
    used = {master for module in modules for master, _, pins in module.instances
            if master not in library.cells and pins}
    files = []
    for path in sorted((ROOT / "rtl" / "models").glob("*.sv")):
        names = set(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M))
        if names & used:
            library.add_file(path)
            files.append(path)
    return files


def tool_command(variable):
    """Take a tool's command from the environment, or else from the make include."""
    command = os.environ.get(variable)
    if not command:
        include = ROOT / "tools" / "tools.mk"
        if include.exists():
            match = re.search(r"^%s\s*\??=\s*(.+)$" % variable, include.read_text(), re.M)
            command = match.group(1).strip() if match else None
    if not command:
        raise CheckError(f"{variable} names no command, and tools/tools.mk sets none")
    return shlex.split(command)


def load_level(level, netlist, work, blocks):
    """Read a level's netlist and its blocks' netlists with every model they need."""
    work.mkdir(parents=True, exist_ok=True)
    block_views = {name: ROOT / "build" / name / "place" / f"{name}.lef" for name in blocks}
    if netlist.suffix == ".def":
        netlist = netlist_from_def(netlist, work, block_views)
    if not netlist.exists():
        raise CheckError(f"missing netlist {netlist}")
    log(f"reading {netlist}")
    library = Library()
    files = cell_models(work)
    for path in files:
        library.add_file(path)
    modules = read_modules(netlist)
    top = [module for module in modules if module.name == level]
    if not top:
        raise CheckError(f"{netlist} has no module {level}")
    block_modules = {}
    sources = [netlist]
    for name, path in blocks.items():
        if path.suffix == ".def":
            path = netlist_from_def(path, work / name, {})
        if not path.exists():
            raise CheckError(f"missing netlist {path} of {name}")
        log(f"reading {path}")
        found = [module for module in read_modules(path) if module.name == name]
        if not found:
            raise CheckError(f"{path} has no module {name}")
        block_modules[name] = found[0]
        sources.append(path)
    every = top + list(block_modules.values())
    files += macro_models(every, library)
    files.append(physical_stubs(every, library, work))
    for module in block_modules.values():
        library.add_module(module)
    return top[0], block_modules, library, files + sources


# Testbench

def declare(module, name):
    bounds = module.ranges.get(name)
    return f"[{bounds[0]}:{bounds[1]}] " if bounds else ""


def port_block(module):
    """Declare the ports of a level and instantiate it as dut."""
    lines = ["  // ports"]
    for port in module.ports:
        kind = "wire" if module.directions[port] == "output" else "logic"
        lines.append(f"  {kind} {declare(module, port)}{port};")
    lines += ["", f"  {module.name} dut ("]
    lines.append(",\n".join(f"    .{port}({port})" for port in module.ports))
    lines.append("  );")
    return "\n".join(lines)


SHIFT_TESTBENCH = """\
`timescale 1ns/10ps
module tb;

{ports}

  // chain lengths and output polarity
  localparam int CHAINS = {count};
  localparam int FILL = {fill};
  localparam int CYCLES = {cycles};
  int number [CHAINS] = '{{{numbers}}};
  int length [CHAINS] = '{{{lengths}}};
  bit inverted [CHAINS] = '{{{inversions}}};
  int errors [CHAINS];
  int first [CHAINS];
  logic outputs [CHAINS];
{outputs}

  // 0011 repeating, then one walking one, each chain a few cycles apart
  function automatic logic stimulus(int chain, int cycle);
    if (cycle < 0) return 1'b0;
    if (cycle < FILL) return ((cycle + chain) % 4) >= 2;
    return cycle == FILL + chain;
  endfunction

  task automatic clock(logic level);
{clocks}
  endtask

  initial begin
    // hold shift mode, everything else quiet
{quiet}
    clock(1'b0);
    foreach (errors[k]) begin
      errors[k] = 0;
      first[k] = -1;
    end
    #5;

    // shift and compare each chain after its own length
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
{inputs}
      #4;
      foreach (length[k]) begin
        if (cycle >= length[k] && outputs[k] !== (stimulus(number[k], cycle - length[k]) ^ inverted[k])) begin
          if (errors[k] == 0) first[k] = cycle;
          errors[k]++;
        end
      end
      clock(1'b1);
      #5;
      clock(1'b0);
      #1;
    end

    // report each chain
    foreach (errors[k])
      $display("RESULT chain %0d errors %0d first %0d", number[k], errors[k], first[k]);
    $finish;
  end

endmodule
"""


def write_testbench(path, module, chains, fill):
    cycles = fill + max(chain.index for chain in chains) + max(chain.length for chain in chains) + 4
    clocks = [port for port in module.ports
              if module.directions[port] == "input" and re.search(r"clk", port)]
    quiet = []
    for port in module.ports:
        if module.directions[port] == "input" and port not in clocks:
            value = "'1" if port in ("scan_en", "test_mode") or port.endswith("rst_n") else "'0"
            quiet.append(f"    {port} = {value};")
    path.write_text(SHIFT_TESTBENCH.format(
        ports=port_block(module),
        count=len(chains),
        fill=fill,
        cycles=cycles,
        numbers=", ".join(str(chain.index) for chain in chains),
        lengths=", ".join(str(chain.length) for chain in chains),
        inversions=", ".join(str(chain.inversions) for chain in chains),
        outputs="\n".join(f"  assign outputs[{k}] = {chain.end};" for k, chain in enumerate(chains)),
        clocks="\n".join(f"    {port} = level;" for port in clocks),
        quiet="\n".join(quiet),
        inputs="\n".join(f"      {chain.start} = stimulus({chain.index}, cycle);" for chain in chains)))
    return cycles


def simulate(work, files, testbench, pattern):
    """Run a testbench and collect the fields of its result lines."""
    file_list = work / "files.f"
    file_list.write_text("".join(f"{path}\n" for path in files + [testbench]))
    command = [str(ROOT / "tools" / "sim_gates.sh"), str(file_list), "tb"]
    log("simulating: " + " ".join(command))
    run = subprocess.run(command, cwd=work, capture_output=True, text=True)
    (work / "sim.log").write_text(run.stdout + run.stderr)
    results = [match.groups() for match in re.finditer(pattern, run.stdout, re.M)]
    if run.returncode != 0 or not results:
        tail = "\n".join((run.stdout + run.stderr).splitlines()[-15:])
        raise CheckError(f"the simulation failed (see {work / 'sim.log'}):\n{tail}")
    return results


# Main

def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a level.")
    parser.add_argument("level", help="module name of the level (txg_slice, txg_req, txg_top)")
    parser.add_argument("--netlist", type=Path,
                        help="netlist or DEF (default: the newest final or placed one)")
    parser.add_argument("--block", action="append", default=[], metavar="NAME=NETLIST",
                        help="netlist of a hardened block")
    parser.add_argument("--chains", type=int, help="chain count (default: from the package)")
    parser.add_argument("--exclude", action="append", metavar="PATTERN",
                        help="flops allowed off the chains (default: the flow's scan_exclude)")
    parser.add_argument("--no-tail", action="append", metavar="PATTERN",
                        help="flops that must not end a chain (default: the flow's scan_no_tail)")
    parser.add_argument("--max-flops", type=int, default=MAX_FLOPS, help="longest chain allowed")
    parser.add_argument("--work", type=Path, help="folder for the testbench (default: build/dft/LEVEL)")
    parser.add_argument("--no-sim", action="store_true", help="trace the chains only")
    args = parser.parse_args()
    started = time.time()
    work = (args.work or ROOT / "build" / "dft" / args.level).resolve()

    try:
        # find the inputs
        settings = LEVELS.get(args.level, {"chains": None, "blocks": []})
        constants = package_constants()
        chain_count = args.chains if args.chains is not None else constants.get(settings["chains"])
        if chain_count is None:
            raise CheckError(f"no chain count for {args.level}: give --chains")
        blocks = dict(item.split("=", 1) for item in args.block)
        blocks = {name: Path(path).resolve() for name, path in blocks.items()}
        for name in settings["blocks"]:
            blocks.setdefault(name, find_netlist(name))
        netlist = (args.netlist or find_netlist(args.level)).resolve()
        module, block_modules, library, files = load_level(args.level, netlist, work, blocks)

        # trace the blocks' chains, then the level's own
        good = True
        block_chains = {}
        for name, block in block_modules.items():
            block_design = Design(block, library, {})
            count = constants.get(LEVELS.get(name, {}).get("chains"), len(block_design.port_list("scan_in")))
            block_chains[name] = level_chains(block_design, count, {})
            good &= check_chains(block_design, block_chains[name], flow_setting(name, "scan_exclude"),
                                 flow_setting(name, "scan_no_tail"), args.max_flops, name)
        log(f"tracing the chains of {args.level}")
        design = Design(module, library, block_modules)
        chains = level_chains(design, chain_count, block_chains)
        exclude = args.exclude if args.exclude is not None else flow_setting(args.level, "scan_exclude")
        no_tail = args.no_tail if args.no_tail is not None else flow_setting(args.level, "scan_no_tail")
        good &= check_chains(design, chains, exclude, no_tail, args.max_flops, args.level)

        # shift through every chain
        if not args.no_sim:
            # Chains that do not reach their scan output are left out of the shift.
            traced = [chain for chain in chains if chain.complete]
            if not traced:
                raise CheckError("no chain reaches its scan output, so nothing is simulated")
            testbench = work / "tb_scan_shift.sv"
            fill = max(chain.length for chain in traced) + 4
            cycles = write_testbench(testbench, module, traced, fill)
            log(f"shifting {cycles} cycles through {len(traced)} chains")
            found = simulate(work, files, testbench, r"^RESULT chain (\d+) errors (\d+) first (-?\d+)")
            results = {int(number): (int(errors), int(first)) for number, errors, first in found}
            for chain in traced:
                errors, first = results.get(chain.index, (None, None))
                if errors is None:
                    log(f"{args.level} chain {chain.index:3d}  FAIL no result")
                    good = False
                elif errors:
                    log(f"{args.level} chain {chain.index:3d}  FAIL {errors} wrong bits at "
                        f"{chain.end}, the first in cycle {first}")
                    good = False
            shifted = sum(results.get(chain.index, (1,))[0] == 0 for chain in traced)
            log(f"{args.level}: {shifted} of {len(chains)} chains shifted their pattern")
    except CheckError as error:
        log(f"ERROR {error}")
        log(f"scan shift of {args.level}: FAIL ({time.time() - started:.0f} s)")
        return 1

    total = sum(chain.length for chain in chains)
    longest = max(chain.length for chain in chains)
    log(f"scan shift of {args.level}: {'PASS' if good else 'FAIL'}, {len(chains)} chains, "
        f"{total} flops, the longest {longest} ({time.time() - started:.0f} s)")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
