#!/usr/bin/env python3
# Scan shift check

import argparse
import json
import os
import random
import re
import shutil
import signal
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIB_DIR = FLOW_HOME / "platforms/asap7/lib/NLDM"
LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
LIBERTY_VTS = ("LVT", "SLVT", "RVT")
MACROS = ("fakeregfile_128x64",)
BAD_CASES = ROOT / "tests/cases/scan_bad"

# Clock port of each partition chain
PARTITION_DOMAINS = {0: "jlink_clk", 1: "core_clk"}
SCAN_CONTROL = {"scan_clk", "scan_mode", "scan_en"}

SCAN_FLOP = re.compile(r"^SDF([HL])x")
LATCH = re.compile(r"^(DLL|DHL)x")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SYNC_STAGE = re.compile(r"sync[^.]*\.stage\[")

PERIOD_NS = 10
PATTERN_BITS = 256


class CheckError(Exception):
    pass


def log(message):
    print(message, flush=True)


def shown(path):
    return os.path.relpath(path, Path.cwd())


def run(command, timeout, what, cwd=None):
    """Run a tool in its own process group, so that a time-out stops its compilers too"""
    try:
        process = subprocess.Popen(command, cwd=cwd or ROOT, stdout=subprocess.PIPE, stderr=subprocess.PIPE,
                                   text=True, start_new_session=True)
    except FileNotFoundError:
        raise CheckError(f"{command[0]} is not installed")
    try:
        stdout, stderr = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.communicate()
        raise CheckError(f"{what}: no result after {timeout} s")
    return subprocess.CompletedProcess(command, process.returncode, stdout, stderr)


def require(result, what, log_file):
    log_file.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        lines = [line for line in (result.stdout + result.stderr).splitlines() if re.search(r"error", line, re.I)]
        raise CheckError(f"{what} failed ({lines[0].strip() if lines else 'exit ' + str(result.returncode)}), "
                         f"log {shown(log_file)}")


# Inputs

def liberty_files():
    files = []
    for vt in LIBERTY_VTS:
        for group in LIBERTY_GROUPS:
            found = sorted(LIB_DIR.glob(f"asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*"))
            if not found:
                raise CheckError(f"no TT Liberty for {group} {vt} in {LIB_DIR}")
            files.append(found[-1])
    return files


def netlist_of(path, work, timeout):
    """A Verilog netlist, written from the database where an .odb is given"""
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"missing input {path}")
    if path.suffix != ".odb":
        return path
    netlist = work / f"{path.parent.name}_{path.stem}.v"
    script = work / "write_netlist.tcl"
    script.write_text(f"read_db {path.resolve()}\nwrite_verilog {netlist.resolve()}\n")
    log(f"write the netlist of {shown(path)}")
    result = run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)], timeout, "openroad")
    require(result, "write_verilog", work / "write_netlist.log")
    return netlist


def physical_stubs(netlists):
    """Empty modules for cells that are instantiated without any connection (taps, fill)"""
    empty, connected = set(), set()
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+\s|[\w$]+)\s*\((.*)", re.M)
    for netlist in netlists:
        for match in instance.finditer(netlist.read_text()):
            kind, rest = match.group(1), match.group(3).strip()
            if kind in ("module", "input", "output", "wire", "inout", "assign"):
                continue
            (empty if rest.startswith(");") else connected).add(kind)
    return sorted(empty - connected)


# Structure

class Design:
    def __init__(self, module):
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.driver, self.loads, self.port_of_bit = {}, {}, {}
        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                self.port_of_bit[bit] = label
                if port["direction"] == "input":
                    self.driver[bit] = ("port", label)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                for bit in bits:
                    if directions.get(pin) == "output":
                        self.driver[bit] = (name, pin)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin))
        self.roots = {}

    def kind(self, name):
        return self.cells[name]["type"]

    def bit(self, name, pin):
        bits = self.cells[name]["connections"].get(pin, [])
        return bits[0] if bits else None

    def inputs(self, name):
        cell = self.cells[name]
        return [pin for pin in cell["connections"] if cell.get("port_directions", {}).get(pin) == "input"]

    def port_bits(self, name):
        return self.ports[name]["bits"] if name in self.ports else []

    def clock_roots(self, bit, depth=0):
        """Clock ports behind a clock pin, through logic and the clock pins of clock gates"""
        if bit in self.roots:
            return self.roots[bit]
        self.roots[bit] = set()
        found = set()
        driver = self.driver.get(bit)
        if driver is None or depth > 40:
            pass
        elif driver[0] == "port":
            found = {driver[1]}
        else:
            cell, _ = driver
            kind = self.kind(cell)
            if CLOCK_GATE.match(kind):
                found = self.clock_roots(self.bit(cell, "CLK"), depth + 1)
            elif not (SCAN_FLOP.match(kind) or LATCH.match(kind) or kind.startswith("DFF")):
                for pin in self.inputs(cell):
                    found |= self.clock_roots(self.bit(cell, pin), depth + 1)
        self.roots[bit] = found
        return found

    def domain(self, cell):
        roots = self.clock_roots(self.bit(cell, "CLK")) - SCAN_CONTROL
        return "/".join(sorted(roots)) or "none"

    def source(self, bit):
        """The cell behind a net through buffers and inverters"""
        for _ in range(16):
            driver = self.driver.get(bit)
            if driver is None or driver[0] == "port":
                return None
            cell = driver[0]
            if not (BUFFER.match(self.kind(cell)) or INVERTER.match(self.kind(cell))):
                return cell
            bit = self.bit(cell, "A")
        return None

    def first_stage(self, cell):
        """A synchronizer's first stage: a synchronizer stage not fed by another stage of its domain,
        or a flop fed directly from a flop of another domain"""
        feeder = self.source(self.bit(cell, "D"))
        feeder_domain = self.domain(feeder) if feeder and SCAN_FLOP.match(self.kind(feeder)) else None
        if SYNC_STAGE.search(cell):
            return feeder_domain != self.domain(cell) or not SYNC_STAGE.search(feeder)
        return feeder_domain is not None and feeder_domain != self.domain(cell)

    def trace(self, chain):
        """Elements of one chain from scan_in to scan_out, with the inversions on the way"""
        out_bits = self.port_bits("scan_out")
        bit = out_bits[chain]
        elements, inversions, seen = [], 0, set()
        while True:
            if bit in seen:
                raise CheckError(f"chain {chain} loops back on itself at {elements[-1]}")
            seen.add(bit)
            driver = self.driver.get(bit)
            if driver is None:
                raise CheckError(f"chain {chain} has an undriven net after {len(elements)} elements")
            if driver[0] == "port":
                if driver[1] != f"scan_in[{chain}]" and not (len(out_bits) == 1 and driver[1] == "scan_in"):
                    raise CheckError(f"chain {chain} starts at port {driver[1]}")
                break
            cell, pin = driver
            kind = self.kind(cell)
            if SCAN_FLOP.match(kind) and pin == "QN":
                elements.append(cell)
                inversions += 1
                bit = self.bit(cell, "SI")
            elif LATCH.match(kind) and pin == "Q":
                elements.append(cell)
                bit = self.bit(cell, "D")
            elif BUFFER.match(kind):
                bit = self.bit(cell, "A")
            elif INVERTER.match(kind):
                inversions += 1
                bit = self.bit(cell, "A")
            else:
                raise CheckError(f"chain {chain} runs into {cell}/{pin} ({kind}) after {len(elements)} elements")
            if not isinstance(bit, int):
                raise CheckError(f"chain {chain} is tied to {bit} at {cell}")
        elements.reverse()
        return elements, inversions % 2


def read_design(level, netlists, work, timeout):
    """The level flattened by Yosys, with the cells as Liberty black boxes"""
    stubs = physical_stubs(netlists)
    stub_file = work / "physical_cells.v"
    stub_file.write_text("".join(f"(* blackbox *)\nmodule {name}();\nendmodule\n" for name in stubs))
    libraries = [str(path) for path in liberty_files()]
    libraries += [str(LIB_DIR / f"{name}.lib") for name in MACROS]
    script = [f"read_liberty -lib {path}" for path in libraries]
    script += [f"read_verilog {stub_file.resolve()}"] + [f"read_verilog {path.resolve()}" for path in netlists]
    script += [f"hierarchy -check -top {level}", "flatten", f"write_json {(work / 'design.json').resolve()}"]
    (work / "structure.ys").write_text("\n".join(script) + "\n")
    log(f"read {', '.join(shown(path) for path in netlists)} with Yosys")
    result = run(["yosys", "-q", "-s", str(work / "structure.ys")], timeout, "yosys")
    require(result, "Yosys", work / "structure.log")
    modules = json.loads((work / "design.json").read_text())["modules"]
    if level not in modules:
        raise CheckError(f"the netlist has no module {level}")
    return Design(modules[level]), modules


def shift_delay(design, elements):
    """Shift cycles from scan_in to scan_out. scan_in changes after the rising edge and scan_out is
    sampled before the next one, so a falling-edge flop right behind a rising-edge flop or the
    port captures in the same cycle and adds none."""
    delay, previous = 0, "port"
    for cell in elements:
        kind = design.kind(cell)
        flop = SCAN_FLOP.match(kind)
        if flop and flop.group(1) == "L":
            if previous == "latch":
                raise CheckError(f"falling-edge flop {cell} follows a lockup latch, which opens on the same edge")
            delay += 0 if previous in ("port", "rising") else 1
            previous = "falling"
        elif flop:
            delay += 1
            previous = "rising"
        elif kind.startswith("DLL"):
            previous = "latch"
        else:
            raise CheckError(f"{cell} ({kind}) is not a low-transparent lockup latch")
    return delay


def check_structure(level, design):
    """Trace every chain and hold it to the domain, lockup and chain-end rules"""
    widths = {name: len(design.port_bits(name)) for name in ("scan_in", "scan_out")}
    if not widths["scan_in"] or widths["scan_in"] != widths["scan_out"]:
        raise CheckError(f"scan_in and scan_out are missing or differ in width ({widths})")
    flops = {name for name, cell in design.cells.items() if SCAN_FLOP.match(cell["type"])}
    chains, misses, placed = [], [], {}
    for chain in range(widths["scan_in"]):
        try:
            elements, parity = design.trace(chain)
            delay = shift_delay(design, elements)
        except CheckError as error:
            misses.append(str(error))
            chains.append({"chain": chain, "traced": False})
            continue
        segments, latches, previous_flop = [], 0, None
        for cell in elements:
            if LATCH.match(design.kind(cell)):
                latches += 1
                if previous_flop is None:
                    misses.append(f"chain {chain} starts with lockup latch {cell}")
                elif design.domain(cell) != design.domain(previous_flop):
                    misses.append(f"lockup latch {cell} is clocked by {design.domain(cell)}, "
                                  f"not by the segment it leaves ({design.domain(previous_flop)})")
                if previous_flop is not None and design.first_stage(previous_flop):
                    misses.append(f"chain {chain}: segment ends on synchronizer first stage {previous_flop}")
                segments.append(["latch", 0])
                continue
            if cell in placed:
                misses.append(f"{cell} is on chains {placed[cell]} and {chain}")
            placed[cell] = chain
            domain = design.domain(cell)
            if segments and segments[-1][0] == domain:
                segments[-1][1] += 1
            else:
                if segments and segments[-1][0] != "latch" and previous_flop is not None:
                    misses.append(f"chain {chain} changes from {segments[-1][0]} to {domain} at {cell} "
                                  "without a lockup latch")
                segments.append([domain, 1])
            previous_flop = cell
        length = len(elements) - latches
        last = previous_flop
        if last is None:
            misses.append(f"chain {chain} holds no scan flop")
        elif design.first_stage(last):
            misses.append(f"chain {chain} ends on synchronizer first stage {last}")
        if level == "sbr_link":
            wanted = PARTITION_DOMAINS.get(chain)
            domains = [name for name, _ in segments if name != "latch"]
            if domains != [wanted]:
                misses.append(f"chain {chain} is clocked by {', '.join(domains) or 'nothing'}, not by {wanted} alone")
        chains.append({"chain": chain, "traced": True, "elements": elements, "length": length,
                       "latches": latches, "delay": delay, "parity": parity, "segments": segments, "last": last})
    stray = sorted(flops - set(placed))
    if stray and all(chain["traced"] for chain in chains):
        misses.append(f"{len(stray)} scan flops are on no chain, such as {stray[0]}")
    return chains, misses


# Simulation

ICG_MODEL = """module {name}(GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latched;
  always @*
    if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


def write_models(work, modules, timeout):
    """Cell models from the Liberty functions; Yosys leaves out the clock gates, which are written here"""
    kinds = {cell["type"] for module in modules.values() for cell in module.get("cells", {}).values()}
    models = work / "cells.v"
    script = [f"read_liberty -ignore_miss_func {path}" for path in liberty_files()]
    script += [f"write_verilog -noattr {models.resolve()}"]
    (work / "models.ys").write_text("\n".join(script) + "\n")
    log("write cell models from the TT Liberty")
    result = run(["yosys", "-q", "-s", str(work / "models.ys")], timeout, "yosys")
    require(result, "Yosys models", work / "models.log")
    text = models.read_text()
    defined = set(re.findall(r"^module (\S+?)\(", text, re.M))
    extra = [ICG_MODEL.format(name=kind) for kind in sorted(kinds) if CLOCK_GATE.match(kind) and kind not in defined]
    models.write_text(text + "\n" + "\n".join(extra))
    return models


def bench_connections(level, design):
    """Port connections of the level in shift: every clock from the bench's scan clock"""
    lines = []
    for name, port in design.ports.items():
        width = len(port["bits"])
        if port["direction"] == "output":
            value = "scan_out" if name == "scan_out" else ""
        elif name == "scan_in":
            value = "scan_in"
        elif name in ("scan_en", "scan_mode") or "rst_n" in name:
            value = f"{{{width}{{1'b1}}}}"
        elif name == "scan_clk" or (level == "sbr_link" and name.endswith("clk")):
            value = "shift_clock"
        else:
            value = f"{width}'d0"
        lines.append(f"    .{name}({value})")
    return ",\n".join(lines)


def write_bench(level, design, chains, cycles, work):
    width = len(chains)
    bench = work / "scan_shift_tb.sv"
    bench.write_text(f"""`timescale 1ns/1ps
module scan_shift_tb;
  logic shift_clock = 1'b1;
  logic [{width - 1}:0] scan_in = '0;
  wire [{width - 1}:0] scan_out;
  logic [{width - 1}:0] stimulus [{cycles}];
  integer file;

  {level} dut (
{bench_connections(level, design)}
  );

  // Drive after each rising edge and sample before the next
  initial begin
    $readmemb("stimulus.mem", stimulus);
    file = $fopen("response.txt", "w");
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      #1 scan_in = stimulus[cycle];
      #{PERIOD_NS // 2 - 1} shift_clock = 1'b0;
      #{PERIOD_NS // 2 - 1} $fwrite(file, "%b\\n", scan_out);
      #1 shift_clock = 1'b1;
    end
    $fclose(file);
    $display("SHIFT-DONE");
    $finish;
  end
endmodule
""")
    return bench


def patterns(chains, seed):
    """Per chain: a walking one, then random bits"""
    generator = random.Random(seed)
    result = []
    for chain in chains:
        walking = [0] * 32 + [1] + [0] * 31
        result.append(walking + [generator.randint(0, 1) for _ in range(PATTERN_BITS - len(walking))])
    return result


def simulate(level, design, modules, netlists, chains, work, args):
    cycles = max(chain["delay"] for chain in chains if chain["traced"]) + PATTERN_BITS
    streams = patterns(chains, args.seed)
    with open(work / "stimulus.mem", "w") as handle:
        for cycle in range(cycles):
            bits = [streams[k][cycle] if cycle < PATTERN_BITS else 0 for k in range(len(chains))]
            handle.write("".join(str(bit) for bit in reversed(bits)) + "\n")
    models = write_models(work, modules, args.timeout)
    bench = write_bench(level, design, chains, cycles, work)
    sources = [bench, models, work / "physical_cells.v"] + [path.resolve() for path in netlists]
    if level == "sbr_top":
        sources.append(ROOT / args.macro_model)
    build = work / "obj"
    shutil.rmtree(build, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "--top-module", "scan_shift_tb", "--Mdir", str(build), "-j", str(args.threads),
               "--build-jobs", str(args.threads), "-CFLAGS", "-O1", "-o", "scan_shift"]
    command += [str(path) for path in sources]
    log(f"compile with Verilator ({len(sources)} files, {args.threads} jobs)")
    result = run(command, args.timeout, "verilator")
    require(result, "Verilator", work / "compile.log")

    held = "scan_en = 1, scan_mode = 1, functional clocks low" if level == "sbr_top" else "scan_en = 1"
    log(f"shift {cycles} cycles of {PERIOD_NS} ns from the bench's scan clock, {held}")
    result = run([str(build / "scan_shift")], args.timeout, "simulation", cwd=work)
    (work / "simulate.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or "SHIFT-DONE" not in result.stdout:
        raise CheckError(f"simulation stopped (exit {result.returncode}), log {shown(work / 'simulate.log')}")
    lines = (work / "response.txt").read_text().split()
    if len(lines) != cycles:
        raise CheckError(f"the response holds {len(lines)} of {cycles} cycles")
    responses = [[None if line[-1 - k] not in "01" else int(line[-1 - k]) for line in lines]
                 for k in range(len(chains))]
    return streams, responses


def matching_delay(stream, response):
    """The delay and polarity at which the response repeats the pattern, if any"""
    for delay in range(len(response) - len(stream) + 1):
        window = response[delay:delay + len(stream)]
        for parity in (0, 1):
            if all(bit is not None and bit == value ^ parity for bit, value in zip(window, stream)):
                return delay, parity
    return None


def judge_shift(chains, streams, responses):
    misses = 0
    for chain, stream, response in zip(chains, streams, responses):
        if not chain["traced"]:
            log(f"  chain {chain['chain']}: not judged, since it could not be traced")
            continue
        delay, parity = chain["delay"], chain["parity"]
        window = response[delay:delay + len(stream)]
        wrong = sum(1 for bit, value in zip(window, stream) if bit != value ^ parity)
        polarity = "inverted" if parity else "true"
        if wrong == 0 and len(window) == len(stream):
            log(f"  ok   chain {chain['chain']}: {len(stream)} bits out after {delay} cycles, {polarity}")
            continue
        misses += 1
        found = matching_delay(stream, response)
        seen = (f"the pattern comes out after {found[0]} cycles, {'inverted' if found[1] else 'true'}"
                if found else "the pattern never comes out")
        log(f"  MISS chain {chain['chain']}: {wrong} of {len(stream)} bits wrong after {delay} cycles "
            f"({polarity}); {seen}")
    return misses


# Levels

def check_level(level, netlists, args, name=None):
    work = ROOT / args.work / (name or level)
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    log(f"== {level}")
    netlists = [netlist_of(path, work, args.timeout) for path in netlists]
    design, modules = read_design(level, netlists, work, args.timeout)

    chains, misses = check_structure(level, design)
    for chain in chains:
        if not chain["traced"]:
            continue
        segments = " | ".join(f"{name} {count}" if name != "latch" else "latch" for name, count in chain["segments"])
        log(f"  chain {chain['chain']}: {chain['length']} flops, {chain['latches']} lockup latches, "
            f"{chain['delay']} shift cycles, ends on {chain['last']}")
        log(f"    {segments}")
    for miss in misses:
        log(f"  MISS {miss}")

    if not any(chain["traced"] for chain in chains):
        return len(misses), chains
    streams, responses = simulate(level, design, modules, netlists, chains, work, args)
    return len(misses) + judge_shift(chains, streams, responses), chains


def selftest(args):
    """Each bad netlist from tests/cases/scan_bad must fail"""
    generator = BAD_CASES / "break_chain.py"
    good = args.link
    bad_dir = ROOT / args.work / "bad_netlists"
    shutil.rmtree(bad_dir, ignore_errors=True)
    bad_dir.mkdir(parents=True)
    work = ROOT / args.work
    good = netlist_of(good, work, args.timeout) if Path(good).suffix == ".odb" else Path(good)
    log(f"self-test: bad netlists from {shown(good)} by {shown(generator)}")
    result = run([sys.executable, str(generator), str(good), str(bad_dir)], args.timeout, "generator")
    sys.stdout.write(result.stdout)
    if result.returncode != 0:
        raise CheckError(f"the generator failed: {result.stderr.strip()}")
    cases = sorted(bad_dir.glob("*.v"))
    if not cases:
        raise CheckError("the generator wrote no netlist")
    caught = 0
    for case in cases:
        try:
            misses, _ = check_level("sbr_link", [case], args, f"bad/{case.stem}")
        except CheckError as error:
            log(f"  FAIL {error}")
            misses = 1
        verdict = "fails as it should" if misses else "PASSES, so the check missed the fault"
        log(f"self-test {case.name}: {verdict}")
        caught += bool(misses)
    return len(cases) - caught


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of each level")
    parser.add_argument("--level", choices=("sbr_link", "sbr_top", "both"), default="both")
    parser.add_argument("--link", default="build/sbr_link/6_final.odb", help="partition netlist (.v) or database")
    parser.add_argument("--top", default="build/sbr_top/6_final.odb", help="top netlist (.v) or database")
    parser.add_argument("--macro-model", default="rtl/macro/fakeregfile_128x64.sv",
                        help="the memory's simulation model, for the top")
    parser.add_argument("--work", default="build/checks/scan_shift")
    parser.add_argument("--seed", type=int, default=2026)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--selftest", action="store_true",
                        help="check netlists broken by tests/cases/scan_bad/break_chain.py, which must fail")
    args = parser.parse_args()

    try:
        if args.selftest:
            missed = selftest(args)
            log(f"{'FAIL' if missed else 'PASS'} scan shift self-test: {missed} bad netlists passed")
            return 1 if missed else 0
        levels = ["sbr_link", "sbr_top"] if args.level == "both" else [args.level]
        total = 0
        for level in levels:
            netlists = [args.link] if level == "sbr_link" else [args.link, args.top]
            misses, chains = check_level(level, netlists, args)
            total += misses
            log(f"{level}: {len(chains)} chains, {misses} misses")
    except CheckError as error:
        log(f"FAIL scan shift: {error}")
        return 1
    if total:
        log(f"FAIL scan shift: {total} misses")
        return 1
    log("PASS scan shift: every chain shifts its pattern out after its length")
    return 0


if __name__ == "__main__":
    sys.exit(main())
