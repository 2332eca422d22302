#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT_MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
OWN_MODELS = sorted((ROOT / "tb/macros").glob("*.sv"))
FLAVOURS = ("R", "L", "SL")

CHAINS = 8
SHIFT_PERIOD_NS = 10
SCAN_FLOP = re.compile(r"^SDF")
LOCKUP_LATCH = re.compile(r"^D[HL]Lx")
PLAIN_FLOP = re.compile(r"^DFF")
SYNCHRONISER = re.compile(r"^DFFASR")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<number>\d+)
  | (?P<mark>[()\[\]{},;.:=\#])
  | (?P<bad>.)
""", re.X | re.S)
SIMPLE_NAME = re.compile(r"[A-Za-z_][\w$]*")


class CheckError(Exception):
    pass


# NETLIST

class Netlist:
    """One flat module: ports, instances and the bits that each pin connects."""

    def __init__(self, name):
        self.name = name
        self.ports = {}        # name: (direction, msb, lsb)
        self.widths = {}       # vector name: (msb, lsb), a bit is named "name [index]"
        self.instances = {}    # name: (master, {pin: [bit, ...]})
        self.aliases = {}      # bit: bit, from assign statements
        self.spans = {}        # instance name: (start, end) in the text

    def bits(self, name):
        if name not in self.widths:
            return [name]
        msb, lsb = self.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name} [{index}]" for index in range(msb, lsb + step, step)]

    def net(self, bit):
        while bit in self.aliases:
            bit = self.aliases[bit]
        return bit


def tokenize(text, path):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", lambda match: re.sub(r"[^\n]", " ", match.group(0)), text, flags=re.S)
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "bad":
            line = text.count("\n", 0, match.start()) + 1
            raise CheckError(f"{path}:{line}: cannot read '{match.group(0)}'")
        value = match.group(0)
        if kind == "escaped" and SIMPLE_NAME.fullmatch(value[1:]):
            kind, value = "name", value[1:]
        tokens.append((kind, value, match.start()))
    return tokens


class Reader:
    def __init__(self, text, path):
        self.text = text
        self.tokens = tokenize(text, path)
        self.path = path
        self.at = 0

    def fail(self, message):
        offset = self.tokens[min(self.at, len(self.tokens) - 1)][2] if self.tokens else 0
        raise CheckError(f"{self.path}:{self.text.count(chr(10), 0, offset) + 1}: {message}")

    def peek(self):
        return self.tokens[self.at][1] if self.at < len(self.tokens) else None

    def take(self, expected=None):
        if self.at >= len(self.tokens):
            self.fail("unexpected end of file")
        kind, value, _ = self.tokens[self.at]
        if expected is not None and value != expected:
            self.fail(f"expected '{expected}', found '{value}'")
        self.at += 1
        return value

    def identifier(self):
        kind, value, _ = self.tokens[self.at] if self.at < len(self.tokens) else (None, None, 0)
        if kind not in ("name", "escaped"):
            self.fail(f"expected a name, found '{value}'")
        self.at += 1
        return value

    def skip_to(self, mark):
        while self.take() != mark:
            pass

    def vector_range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, netlist):
        if self.peek() == "{":
            self.take("{")
            bits = self.expression(netlist)
            while self.peek() == ",":
                self.take(",")
                bits += self.expression(netlist)
            self.take("}")
            return bits
        kind = self.tokens[self.at][0] if self.at < len(self.tokens) else None
        if kind == "constant":
            return constant_bits(self.take())
        name = self.identifier()
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{name} [{index}]" for index in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{name} [{msb}]"]
        return netlist.bits(name)


def constant_bits(value):
    width, rest = value.split("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").lower()
    size = {"b": 1, "o": 3, "h": 4}.get(base)
    if size is None:
        bits = bin(int(digits))[2:]
    else:
        bits = "".join(digit * size if digit in "xz?" else format(int(digit, 16), f"0{size}b") for digit in digits)
    if width:
        bits = bits.rjust(int(width), bits[0] if bits[0] in "xz" else "0")[-int(width):]
    return [f"'{bit}" for bit in bits]


def read_netlist(path, top=None):
    """The top module of a flat structural netlist."""
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path}: no such netlist")
    reader = Reader(path.read_text(), path)
    modules = {}
    while reader.peek() is not None:
        reader.take("module")
        netlist = Netlist(reader.identifier())
        modules[netlist.name] = netlist
        if reader.peek() == "(":
            reader.skip_to(")")
        reader.take(";")
        while reader.peek() != "endmodule":
            start = reader.tokens[reader.at][2]
            word = reader.identifier()
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                if reader.peek() in ("wire", "reg", "logic"):
                    reader.take()
                width = reader.vector_range()
                while True:
                    name = reader.identifier()
                    if width:
                        netlist.widths[name] = width
                    if word in ("input", "output", "inout"):
                        netlist.ports[name] = (word, *(width or (0, 0)))
                    if reader.take() == ";":
                        break
            elif word == "assign":
                while True:
                    left = reader.expression(netlist)
                    reader.take("=")
                    right = reader.expression(netlist)
                    if len(left) != len(right):
                        reader.fail("assign of unequal widths")
                    for target, source in zip(left, right):
                        netlist.aliases[target] = source
                    if reader.take() == ";":
                        break
            else:
                if reader.peek() == "#":
                    reader.take("#")
                    reader.take("(")
                    depth = 1
                    while depth:
                        mark = reader.take()
                        depth += {"(": 1, ")": -1}.get(mark, 0)
                name = reader.identifier()
                pins = {}
                reader.take("(")
                while reader.peek() != ")":
                    if reader.peek() != ".":
                        reader.fail(f"instance {name} connects by position")
                    reader.take(".")
                    pin = reader.identifier()
                    reader.take("(")
                    pins[pin] = [] if reader.peek() == ")" else reader.expression(netlist)
                    reader.take(")")
                    if reader.peek() == ",":
                        reader.take(",")
                reader.take(")")
                reader.take(";")
                if name in netlist.instances:
                    reader.fail(f"instance {name} twice")
                netlist.instances[name] = (word, pins)
                end = reader.tokens[reader.at - 1][2] + 1
                netlist.spans[name] = (start, end)
        reader.take("endmodule")
    if not modules:
        raise CheckError(f"{path}: no module")
    if top is None:
        top = list(modules)[-1]
    if top not in modules:
        raise CheckError(f"{path}: no module {top}")
    return modules[top]


def read_lef_pins(paths):
    """{macro: {pin: direction}} with bus pins under their base name."""
    pins = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pins[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = re.sub(r"\[\d+\]$", "", words[1])
            elif words[0] == "DIRECTION" and macro:
                pins[macro][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return pins


def connectivity(netlist, directions):
    """Drivers and loads of every net: {net: [(instance, pin, bit index)]}."""
    drivers, loads = {}, {}
    for name, (master, pins) in netlist.instances.items():
        if master not in directions:
            raise CheckError(f"no pin directions for {master} ({name})")
        for pin, bits in pins.items():
            direction = directions[master].get(pin)
            if direction is None:
                raise CheckError(f"{master} has no pin {pin} ({name})")
            side = drivers if direction == "output" else loads
            for index, bit in enumerate(bits):
                side.setdefault(netlist.net(bit), []).append((name, pin, index))
    return drivers, loads


# SIMULATION MODELS

def kit_blocks():
    """{name: text} of the kit's modules and primitives."""
    blocks = {}
    for path in sorted(KIT_MODELS.glob("asap7sc7p5t_*.v")) + [KIT_MODELS / "empty.v"]:
        text = path.read_text()
        for match in re.finditer(r"(?ms)^(module|primitive)\s+(\w+).*?^end\1\b", text):
            blocks.setdefault(match.group(2), match.group(0))
    if not blocks:
        raise CheckError(f"no cell models in {KIT_MODELS}")
    return blocks


def write_cell_models(masters, path):
    """Write the kit's model of every master under its own flavour, or list it as one of ours."""
    own = {}
    for model in OWN_MODELS:
        for name in re.findall(r"(?m)^\s*module\s+(\w+)", model.read_text()):
            own[name] = model
    blocks = kit_blocks()
    modules, missing = [], []
    for master in sorted(masters):
        if master in own:
            continue
        match = re.fullmatch(r"(\w+)_ASAP7_75t_(\w+)", master)
        if not match or match.group(2) not in FLAVOURS or f"{match.group(1)}_ASAP7_75t_R" not in blocks:
            missing.append(master)
            continue
        text = blocks[f"{match.group(1)}_ASAP7_75t_R"].replace(f"{match.group(1)}_ASAP7_75t_R", master, 1)
        # The storage element's output gets one tick of delay. Every flop then
        # changes after all clock edges of the same instant, however deep the
        # zero-delay clock tree is, so the chains cannot race their clocks.
        if "altos_" in text and not master.startswith("ICG"):
            text, count = re.subn(r"\bbuf\s*\((\s*QN?\s*,\s*int_fwire_IQN?\s*)\)", r"buf #(0.01) (\1)", text)
            if count != 1:
                raise CheckError(f"cannot find the storage output of {master}")
        modules.append(text)
    if missing:
        raise CheckError("no simulation model for " + ", ".join(missing))
    primitives = [text for name, text in blocks.items() if text.startswith("primitive")]
    path.write_text("`timescale 1ns/10ps\n\n" + "\n\n".join(primitives + modules) + "\n")
    return sorted(set(own.values()))


def run(words, timeout, log):
    """Run a command in the log's folder; returns (exit code, output), code None on a time-out."""
    # The tool runs in a session of its own, so a time-out ends everything it started.
    process = subprocess.Popen(words, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                               cwd=log.parent, start_new_session=True)
    try:
        output, _ = process.communicate(timeout=timeout)
        code = process.returncode
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        output, _ = process.communicate()
        code = None
    log.write_text(output)
    return code, output


def run_simulation(command, files, top, log, timeout, plusargs=()):
    file_list = log.with_suffix(".f")
    lines = [f"{Path(path).resolve()}\n" for path in files] + [f"{arg}\n" for arg in plusargs]
    file_list.write_text("".join(lines))
    return run([word.format(files=file_list, top=top) for word in shlex.split(command)], timeout, log)


# CHAINS

def reach(netlist, directions, net, inverted, loads, scan_outputs):
    """Scan endpoints that a net reaches through buffers and inverters."""
    found, stack, seen = [], [(net, inverted)], set()
    while stack:
        net, inverted = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in scan_outputs:
            found.append(("port", scan_outputs[net], inverted))
        for name, pin, _ in loads.get(net, []):
            master, pins = netlist.instances[name]
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", name, inverted))
            elif LOCKUP_LATCH.match(master) and pin == "D":
                found.append(("latch", name, inverted))
            elif BUFFER.match(master) or INVERTER.match(master):
                for other, bits in pins.items():
                    if directions[master].get(other) == "output" and bits:
                        stack.append((netlist.net(bits[0]), inverted ^ bool(INVERTER.match(master))))
    return found


def port_index(netlist, port):
    """{net: bit index} of a vector port."""
    return {netlist.net(bit): int(re.search(r"\[(\d+)\]$", bit).group(1)) if "[" in bit else 0
            for bit in netlist.bits(port)} if port in netlist.ports else {}


def trace_chains(netlist, directions):
    _, loads = connectivity(netlist, directions)
    scan_inputs = sorted(port_index(netlist, "scan_in").items(), key=lambda item: item[1])
    scan_outputs = port_index(netlist, "scan_out")
    problems = []
    if len(scan_inputs) != CHAINS or len(scan_outputs) != CHAINS:
        problems.append(f"{len(scan_inputs)} scan inputs and {len(scan_outputs)} scan outputs, {CHAINS} wanted")
    chains = []
    on_chain = set()
    for net, chain in scan_inputs:
        flops, latches, inverted, fault = [], [], False, None
        while fault is None:
            found = reach(netlist, directions, net, inverted, loads, scan_outputs)
            if len(found) != 1:
                where = flops[-1] if flops else f"scan_in[{chain}]"
                fault = f"{'ends' if not found else 'forks'} after {where}"
                if found:
                    fault += " into " + ", ".join(what if kind != "port" else f"scan_out[{what}]"
                                                   for kind, what, _ in found[:4])
                break
            kind, what, inverted = found[0]
            if kind == "port":
                if what != chain:
                    fault = f"ends at scan_out[{what}]"
                break
            if what in on_chain:
                fault = f"meets {what} a second time"
                break
            on_chain.add(what)
            pin = "QN" if kind == "flop" else "Q"
            bits = netlist.instances[what][1].get(pin)
            if not bits:
                fault = f"{what} has no {pin}"
                break
            if kind == "flop":
                flops.append(what)
                inverted = not inverted
            else:
                latches.append(what)
            net = netlist.net(bits[0])
        chains.append({"flops": flops, "latches": latches, "inverted": inverted, "fault": fault})
    off_chain = [name for name, (master, _) in netlist.instances.items()
                 if SCAN_FLOP.match(master) and name not in on_chain]
    plain = [name for name, (master, _) in netlist.instances.items()
             if PLAIN_FLOP.match(master) and not SYNCHRONISER.match(master)]
    if off_chain:
        problems.append(f"{len(off_chain)} scan flops on no chain, first {off_chain[0]}")
    if plain:
        problems.append(f"{len(plain)} flops without scan, first {plain[0]}")
    lengths = [len(chain["flops"]) for chain in chains if chain["fault"] is None]
    if lengths and max(lengths) - min(lengths) > 1:
        problems.append(f"chains from {min(lengths)} to {max(lengths)} flops, more than one apart")
    return chains, problems


# BENCH

def write_bench(netlist, chains, path):
    lengths = [len(chain["flops"]) for chain in chains]
    longest = max(lengths)
    connections = []
    declarations = []
    for name, (direction, msb, lsb) in netlist.ports.items():
        width = f"[{msb}:{lsb}] " if name in netlist.widths else ""
        if direction == "output":
            declarations.append(f"  wire {width}{name};")
        elif name in ("rst_n", "ctrl_rst_n"):
            declarations.append(f"  logic {name} = 1'b1;")
        elif name not in ("clk", "ctrl_clk", "scan_in", "scan_en"):
            declarations.append(f"  logic {width}{name} = '0;")
        connections.append(f"    .{name}({name})")
    checked = [int(chain["fault"] is None) for chain in chains]
    path.write_text(f"""`timescale 1ns/10ps
module scan_shift_tb;

  localparam int CHAINS = {len(chains)};
  localparam int LENGTH [CHAINS] = '{{{", ".join(map(str, lengths))}}};
  localparam bit INVERTED [CHAINS] = '{{{", ".join(str(int(chain["inverted"])) for chain in chains)}}};
  localparam bit CHECKED [CHAINS] = '{{{", ".join(map(str, checked))}}};
  localparam int WALK = {longest + 8};
  localparam int PATTERN = 2 * WALK;
  localparam int CYCLES = PATTERN + {longest};

  // PORTS
  logic clk = 1'b0;
  logic ctrl_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
{chr(10).join(declarations)}

  jialing_hdr dut (
{("," + chr(10)).join(connections)}
  );

  // SHIFT CLOCKS
  always begin
    #{SHIFT_PERIOD_NS / 2};
    clk = !clk;
    ctrl_clk = !ctrl_clk;
  end

  // PATTERN
  // A walking one, placed differently in each chain, then alternating bits.
  function automatic logic pattern_bit(int chain, int index);
    if (index >= PATTERN) return 1'b0;
    if (index < WALK) return index == 3 + 5 * chain;
    return logic'((index + chain) % 2);
  endfunction

  // SHIFT AND COMPARE
  int wrong [CHAINS];
  int seen [CHAINS];
  int first_wrong [CHAINS];

  initial begin
    int total;
    logic expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      wrong[chain] = 0;
      seen[chain] = 0;
      first_wrong[chain] = -1;
      scan_in[chain] = pattern_bit(chain, 0);
    end
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (CHECKED[chain] && cycle >= LENGTH[chain] && cycle - LENGTH[chain] < PATTERN) begin
          expected = pattern_bit(chain, cycle - LENGTH[chain]) ^ INVERTED[chain];
          seen[chain]++;
          if (scan_out[chain] !== expected) begin
            if (wrong[chain] == 0) begin
              first_wrong[chain] = cycle - LENGTH[chain];
              $display("chain %0d: bit %0d is %b, %b expected",
                       chain, cycle - LENGTH[chain], scan_out[chain], expected);
            end
            wrong[chain]++;
          end
        end
        scan_in[chain] = pattern_bit(chain, cycle);
      end
    end
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("result %0d %0d %0d %0d", chain, seen[chain], wrong[chain], first_wrong[chain]);
      total += wrong[chain];
    end
    if (total > 0) $error("scan shift: %0d bits wrong", total);
    $display("scan shift: %0d cycles done", CYCLES);
    $finish;
  end

endmodule
""")


# NETLIST FROM THE LAYOUT

def write_verilog_from_def(def_path, lefs, writer, out, timeout):
    if not Path(def_path).is_file():
        raise CheckError(f"{def_path}: no such DEF")
    script = out.with_suffix(".tcl")
    reads = "".join(f"read_lef {lef}\n" for lef in lefs)
    script.write_text(f"{reads}read_def {def_path}\nwrite_verilog {out}\n")
    if out.exists():
        out.unlink()
    log = out.with_suffix(".log")
    code, _ = run([word.format(script=script) for word in shlex.split(writer)], timeout, log)
    if code is None:
        raise CheckError(f"writing the netlist from {def_path} timed out")
    if code != 0 or not out.is_file():
        raise CheckError(f"writing the netlist from {def_path} failed, see {log}")


# SCRATCH NETLISTS

def make_fault(netlist, text, chains, fault):
    """The netlist text with one deliberate scan fault, and a line that names it."""
    if fault == "cut":
        chain = chains[2]["flops"]
        victim = chain[len(chain) // 2]
        start, end = netlist.spans[victim]
        statement = re.sub(r"\.SI\s*\((?:[^()]|\([^()]*\))*\)", ".SI(1'b0)", text[start:end], count=1)
        note = f"SI of {victim} (chain 2) tied low"
    elif fault == "edge":
        chain = chains[5]["flops"]
        victim = chain[len(chain) // 2]
        master = netlist.instances[victim][0]
        start, end = netlist.spans[victim]
        statement = text[start:end].replace(master, master.replace("SDFH", "SDFL"), 1)
        note = f"{victim} (chain 5) swapped for a falling-edge flop"
    else:
        raise CheckError(f"no fault {fault}")
    return text[:start] + statement + text[end:], note


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a netlist.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_path", help="placed or routed DEF")
    source.add_argument("--netlist", help="structural Verilog netlist")
    parser.add_argument("--lef", action="append", default=[], help="LEF file, once each")
    parser.add_argument("--writer", help="command that runs a Tcl script {script} in the layout tool")
    parser.add_argument("--simulator", required=True, help="simulator command with {files} and {top}")
    parser.add_argument("--work", default=str(ROOT / "build/dft/scan_shift"))
    parser.add_argument("--fault", choices=["cut", "edge"], help="check a scratch copy with this fault")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool run")
    args = parser.parse_args()

    started = time.time()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    try:
        if not args.lef:
            raise CheckError("no LEF given")
        for lef in args.lef:
            if not Path(lef).is_file():
                raise CheckError(f"{lef}: no such LEF")
        netlist_path = Path(args.netlist) if args.netlist else work / "netlist.v"
        if args.def_path:
            if not args.writer:
                raise CheckError("--def needs --writer")
            write_verilog_from_def(Path(args.def_path).resolve(), args.lef, args.writer, netlist_path, args.timeout)
        directions = read_lef_pins(args.lef)
        netlist = read_netlist(netlist_path)
        chains, problems = trace_chains(netlist, directions)
        if args.fault:
            text, note = make_fault(netlist, netlist_path.read_text(), chains, args.fault)
            netlist_path = work / f"fault_{args.fault}.v"
            netlist_path.write_text(text)
            print(f"scan shift: scratch netlist with {note}")
            netlist = read_netlist(netlist_path)
            chains, problems = trace_chains(netlist, directions)

        print(f"scan shift: {netlist_path}, {len(netlist.instances)} instances")
        results = {}
        if any(chain["fault"] is None for chain in chains):
            masters = {master for master, _ in netlist.instances.values()}
            cells = work / "cells.v"
            own = write_cell_models(masters, cells)
            bench = work / "scan_shift_tb.sv"
            write_bench(netlist, chains, bench)
            code, output = run_simulation(args.simulator, [cells, *own, netlist_path, bench],
                                          "scan_shift_tb", work / "sim.log", args.timeout)
            for line in output.splitlines():
                found = re.fullmatch(r"result (\d+) (\d+) (\d+) (-?\d+)", line.strip())
                if found:
                    results[int(found.group(1))] = tuple(int(value) for value in found.group(2, 3, 4))
            if code is None:
                problems.append(f"simulation timed out after {args.timeout} s")
            elif not re.search(r"^scan shift: \d+ cycles done", output, re.M):
                problems.append(f"simulation ended without its summary (exit {code}), see {work / 'sim.log'}")
            elif code != 0 and all(result[1] == 0 for result in results.values()):
                problems.append(f"simulation exit {code}, see {work / 'sim.log'}")
    except CheckError as error:
        print(f"scan shift: FAIL, {error}")
        return 2

    print(f"{'chain':>5}  {'flops':>5}  {'lockups':>7}  {'inverts':>7}  {'bits':>5}  result")
    failed = bool(problems)
    for index, chain in enumerate(chains):
        if chain["fault"]:
            verdict, bits = f"FAIL, {chain['fault']}", "-"
        elif index not in results:
            verdict, bits = "FAIL, not simulated", "-"
        else:
            seen, wrong, first = results[index]
            bits = str(seen)
            verdict = "PASS" if wrong == 0 and seen > 0 else f"FAIL, {wrong} wrong from bit {first}"
        failed |= verdict != "PASS"
        print(f"{index:>5}  {len(chain['flops']):>5}  {len(chain['latches']):>7}  "
              f"{'yes' if chain['inverted'] else 'no':>7}  {bits:>5}  {verdict}")
    lengths = [len(chain["flops"]) for chain in chains]
    if lengths:
        synchronisers = sum(1 for master, _ in netlist.instances.values() if SYNCHRONISER.match(master))
        print(f"scan shift: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, "
              f"{sum(len(chain['latches']) for chain in chains)} lockup latches, "
              f"{synchronisers} synchroniser flops not scanned")
    for problem in problems:
        print(f"scan shift: {problem}")
    print(f"scan shift: {'FAIL' if failed else 'PASS'} ({time.time() - started:.0f} s)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
