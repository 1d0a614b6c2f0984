#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift_sim.py
# Scan shift simulation through every chain of a level
# ----------------------------------------------------------------------------

import argparse
import os
import random
import re
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_MODELS = FLOW_HOME / "platforms/asap7/verilog/stdcell"
CELL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]

LEVELS = {
    "rlc_channel": {"first_bit": 0, "clocks": {"core_clk", "ch_clk"}},
    "finback_rlc": {"first_bit": 64, "clocks": {"scan_clk"}},
}
CHAINS = 8
TOOL_LIMIT = 240


class CheckFailure(Exception):
    pass


def run(command, log, limit=TOOL_LIMIT, env=None, cwd=None):
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=limit, env=env, cwd=cwd)
    except FileNotFoundError:
        raise CheckFailure(f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        raise CheckFailure(f"{command[0]} timed out after {limit} s, log {log}")
    if result.returncode != 0:
        raise CheckFailure(f"{command[0]} exited {result.returncode}, log {log}")


# ============================================================================
# Cell models
# ============================================================================

# The kit's models are RVT only, so the LVT and SLVT names are made from the
# same text. Flop outputs get 10 ps of clock-to-output delay in this copy: a
# zero-delay flop behind a clock gate is clocked a few delta steps after its
# ungated neighbour, and whether it still takes the old value would rest on
# the simulator's event order.
def cell_library(work):
    text = ""
    for name in CELL_FILES:
        path = CELL_MODELS / name
        if not path.is_file():
            raise CheckFailure(f"cell model {path} missing")
        text += path.read_text() + "\n"

    text, delayed = re.subn(r"\bbuf \((QN?), (int_fwire_IQN?)\);", r"buf #0.01 (\1, \2);", text)
    if delayed == 0:
        raise CheckFailure("no flop output found in the cell models")

    library = work / "cells.v"
    with open(library, "w") as out:
        for threshold in ("R", "L", "SL"):
            out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", text))
    return library


# ============================================================================
# Netlist
# ============================================================================

NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"
DECLARATION = re.compile(r"\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(" + NAME + r")\s*$", re.S)
INSTANCE = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(" + NAME + r")\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.([\w$]+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
ASSIGN = re.compile(r"\s*assign\s+(\S+)\s*=\s*(\S+)\s*$", re.S)


def read_netlist(path, top):
    if not path.is_file():
        raise CheckFailure(f"netlist {path} missing")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
    match = re.search(r"\bmodule\s+" + top + r"\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise CheckFailure(f"module {top} not found in {path}")

    ports = {}
    instances = {}
    assigns = []
    for statement in match.group(2).split(";"):
        if not statement.strip():
            continue
        declaration = DECLARATION.match(statement)
        assign = ASSIGN.match(statement)
        instance = INSTANCE.match(statement)
        if declaration:
            kind, high, low, name = declaration.groups()
            if kind != "wire":
                ports[name] = (kind, int(high) - int(low) + 1 if high else 1)
        elif assign:
            assigns.append((assign.group(1), assign.group(2)))
        elif instance:
            cell, name, body = instance.groups()
            instances[name] = (cell, {pin: net.strip() for pin, net in PIN.findall(body)})
        else:
            raise CheckFailure(f"unparsed netlist statement: {statement.strip()[:80]}")
    return ports, instances, assigns


# ============================================================================
# Chains in the netlist
# ============================================================================

# A chain is followed from its scan_in port through buffers and inverters to
# the next SI pin, and from that flop's output on. The expected polarity is
# the count of inverting stages on the way: every QN output and every
# inverter.
def trace_chains(netlist, first_bit):
    _, instances, assigns = netlist
    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin in ("A", "SI"):
            if pin in pins:
                loads[pins[pin]].append((name, pin))
    copies = defaultdict(list)
    for target, source in assigns:
        copies[source].append(target)

    def endpoints(start, scan_out):
        found = []
        pending = [(start, 0)]
        visited = set()
        while pending:
            net, inversions = pending.pop()
            if net in visited:
                continue
            visited.add(net)
            if net == scan_out:
                found.append((None, inversions))
            for name, pin in loads[net]:
                cell, pins = instances[name]
                if pin == "SI":
                    found.append((name, inversions))
                elif cell.startswith(("BUF", "HB")) and "Y" in pins:
                    pending.append((pins["Y"], inversions))
                elif cell.startswith("INV") and "Y" in pins:
                    pending.append((pins["Y"], inversions + 1))
            pending.extend((target, inversions) for target in copies[net])
        return found

    chains = {}
    for chain in range(CHAINS):
        bit = first_bit + chain
        scan_out = f"scan_out[{bit}]"
        net = f"scan_in[{bit}]"
        flops = []
        inversions = 0
        problem = None
        while True:
            found = endpoints(net, scan_out)
            if len(found) != 1:
                problem = f"{net} reaches {len(found)} scan inputs or outputs after {len(flops)} flops"
                break
            flop, stage_inversions = found[0]
            inversions += stage_inversions
            if flop is None:
                break
            if flop in flops:
                problem = f"loop at {flop}"
                break
            flops.append(flop)
            cell, pins = instances[flop]
            if "QN" in pins:
                inversions += 1
                net = pins["QN"]
            elif "Q" in pins:
                net = pins["Q"]
            else:
                problem = f"{flop} ({cell}) has no connected output"
                break
        chains[chain] = {"flops": len(flops), "inverted": inversions % 2, "problem": problem}
    return chains


def read_report(path, first_bit):
    if not path.is_file():
        raise CheckFailure(f"report {path} missing")
    line_format = re.compile(r"chain (\d+)\s+(?:core_clk|ch_clk|scan_in\[(\d+)\] -> scan_out\[(\d+)\])"
                             r"\s+(\d+) flops\s+first \S+\s+last \S+$")
    lengths = {}
    for line in path.read_text().splitlines():
        if not line.strip():
            continue
        match = line_format.match(line.strip())
        if not match:
            raise CheckFailure(f"unparsed line in {path}: {line.strip()[:80]}")
        chain, scan_in, scan_out, flops = match.groups()
        chain = int(chain)
        if scan_in is not None and not int(scan_in) == int(scan_out) == first_bit + chain:
            raise CheckFailure(f"{path}: chain {chain} on scan_in[{scan_in}]")
        if chain in lengths:
            raise CheckFailure(f"{path}: chain {chain} listed twice")
        lengths[chain] = int(flops)
    if sorted(lengths) != list(range(CHAINS)):
        raise CheckFailure(f"{path}: chains {sorted(lengths)}, expected 0 to {CHAINS - 1}")
    return lengths


# ============================================================================
# Stubs and testbench
# ============================================================================

def write_stubs(macro_pins, path):
    if not macro_pins.is_file():
        raise CheckFailure(f"macro pin list {macro_pins} missing")
    masters = defaultdict(dict)
    for line in macro_pins.read_text().splitlines():
        master, pin, direction = line.split()
        bus = re.match(r"(.+)\[(\d+)\]$", pin)
        name, index = (bus.group(1), int(bus.group(2))) if bus else (pin, None)
        width, _ = masters[master].get(name, (0, direction))
        masters[master][name] = (max(width, index + 1) if index is not None else 0, direction)

    with open(path, "w") as out:
        for master, pins in sorted(masters.items()):
            out.write(f"module {master} ({', '.join(pins)});\n")
            for name, (width, direction) in pins.items():
                bits = f"[{width - 1}:0] " if width else ""
                out.write(f"  {direction.lower()} {bits}{name};\n")
            out.write("endmodule\n\n")


def write_testbench(path, top, ports, clocks, cycles):
    width = ports["scan_in"][1]
    connections = []
    for name, (direction, port_width) in ports.items():
        if name == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif name == "scan_out":
            connections.append(".scan_out(scan_out)")
        elif direction != "input":
            continue
        elif name in clocks:
            connections.append(f".{name}(scan_clk)")
        elif name in ("scan_mode", "scan_en"):
            connections.append(f".{name}(1'b1)")
        else:
            connections.append(f".{name}({port_width}'b0)")
    connections = ",\n    ".join(connections)

    path.write_text(f"""`timescale 1ns/10ps

module scan_shift_tb;

  reg scan_clk = 1'b0;
  reg [{width - 1}:0] scan_in = {width}'b0;
  wire [{width - 1}:0] scan_out;
  reg [{width - 1}:0] pattern [0:{cycles - 1}];
  integer cycle;
  integer log;

  {top} dut (
    {connections}
  );

  initial begin
    $readmemb("pattern.txt", pattern);
    log = $fopen("scan_out.txt", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      #5 scan_clk = 1'b1;
      #4 $fdisplay(log, "%b", scan_out);
      #1 scan_clk = 1'b0;
    end
    $fdisplay(log, "end");
    $fclose(log);
    $finish;
  end

endmodule
""")


# ============================================================================
# One level
# ============================================================================

def check_level(level, work, library, stage, netlist_path=None, report_path=None):
    print(f"{level}:")
    setting = LEVELS[level]
    work = work / level
    work.mkdir(parents=True, exist_ok=True)

    database = ROOT / f"build/{level}/{stage}.odb"
    if not database.is_file():
        raise CheckFailure(f"database {database} missing")
    for stale in ("netlist.v", "macros.txt", "scan_out.txt"):
        (work / stale).unlink(missing_ok=True)
    env = dict(os.environ, SCAN_SIM_DB=str(database), SCAN_SIM_NETLIST=str(work / "netlist.v"),
               SCAN_SIM_MACROS=str(work / "macros.txt"))
    run(["openroad", "-exit", "-no_init", "-threads", "1", str(ROOT / "scripts/scan_shift_sim.tcl")],
        work / "openroad.log", env=env, cwd=ROOT)

    netlist_path = Path(netlist_path) if netlist_path else work / "netlist.v"
    netlist = read_netlist(netlist_path, level)
    ports = netlist[0]
    if ports.get("scan_in", (None, 0))[1] < setting["first_bit"] + CHAINS or "scan_out" not in ports:
        raise CheckFailure(f"{netlist_path}: scan ports missing or too narrow")
    traced = trace_chains(netlist, setting["first_bit"])
    report_path = Path(report_path) if report_path else ROOT / f"build/{level}/reports/scan_chains.txt"
    lengths = read_report(report_path, setting["first_bit"])

    write_stubs(work / "macros.txt", work / "stubs.v")

    # Every chain gets its own pattern, so a crossed pair of chains shows
    longest = max(lengths.values())
    cycles = 2 * longest + 64
    width = ports["scan_in"][1]
    generator = random.Random(f"{level}-scan")
    pattern = [[0] * width for _ in range(cycles)]
    for chain in range(CHAINS):
        bit = setting["first_bit"] + chain
        for cycle in range(cycles):
            pattern[cycle][bit] = generator.getrandbits(1)
    (work / "pattern.txt").write_text(
        "".join("".join(str(word[bit]) for bit in reversed(range(width))) + "\n" for word in pattern))

    write_testbench(work / "scan_shift_tb.v", level, ports, setting["clocks"], cycles)
    run(["iverilog", "-g2012", "-o", str(work / "scan_shift.vvp"), "-s", "scan_shift_tb",
         str(work / "scan_shift_tb.v"), str(netlist_path), str(work / "stubs.v"), str(library)],
        work / "iverilog.log")
    run(["vvp", "-n", str(work / "scan_shift.vvp")], work / "vvp.log", cwd=work)

    # Output captured after the clock edge of each cycle
    captured = (work / "scan_out.txt").read_text().splitlines() if (work / "scan_out.txt").is_file() else []
    if len(captured) != cycles + 1 or captured[-1] != "end":
        raise CheckFailure(f"simulation of {level} did not reach its end ({len(captured)} lines)")
    captured = captured[:-1]
    for cycle, line in enumerate(captured):
        if not re.fullmatch(f"[01xz]{{{width}}}", line):
            raise CheckFailure(f"unparsed simulation output in cycle {cycle}: {line[:80]}")

    failures = 0
    compared_total = 0
    for chain in range(CHAINS):
        bit = setting["first_bit"] + chain
        flops = lengths[chain]
        inverted = traced[chain]["inverted"]
        problems = []
        if traced[chain]["problem"]:
            problems.append("netlist: " + traced[chain]["problem"])
        elif traced[chain]["flops"] != flops:
            problems.append(f"netlist has {traced[chain]['flops']} flops, report {flops}")

        # A length that differs from the report is still simulated against it
        compared = 0
        misses = 0
        first_miss = None
        if not traced[chain]["problem"]:
            for cycle in range(flops - 1, cycles):
                expected = str(pattern[cycle - flops + 1][bit] ^ inverted)
                compared += 1
                if captured[cycle][width - 1 - bit] != expected:
                    misses += 1
                    first_miss = cycle if first_miss is None else first_miss
        if misses:
            problems.append(f"{misses} misses, first in cycle {first_miss}")
        if compared == 0:
            problems.append("nothing compared")

        compared_total += compared
        verdict = "FAIL" if problems else "PASS"
        polarity = "inverted" if inverted else "true"
        detail = f" ({'; '.join(problems)})" if problems else f" ({polarity})"
        print(f"chain {chain}: {flops} flops, {compared} bits compared, {verdict}{detail}")
        failures += bool(problems)
    return failures, compared_total


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of the placed or routed netlists")
    parser.add_argument("--level", choices=sorted(LEVELS), action="append")
    parser.add_argument("--netlist", help="netlist to simulate instead of the database's (one level)")
    parser.add_argument("--report", help="chain report to check against (one level)")
    parser.add_argument("--stage", default="4_place", help="database to read, such as 6_final")
    parser.add_argument("--work", default=str(ROOT / "build/simchecks/scan_shift"))
    args = parser.parse_args()
    levels = args.level or ["rlc_channel", "finback_rlc"]
    if (args.netlist or args.report) and len(levels) != 1:
        parser.error("--netlist and --report need exactly one --level")

    start = time.monotonic()
    failures = 0
    compared = 0
    try:
        work = Path(args.work).resolve()
        work.mkdir(parents=True, exist_ok=True)
        library = cell_library(work)
        for level in levels:
            level_failures, level_compared = check_level(level, work, library, args.stage, args.netlist, args.report)
            failures += level_failures
            compared += level_compared
    except CheckFailure as error:
        print(f"scan_shift_sim: FAIL: {error}")
        return 1

    verdict = "PASS" if failures == 0 and compared > 0 else "FAIL"
    print(f"scan_shift_sim: {verdict}, {failures} chains failed, {compared} bits compared, "
          f"{time.monotonic() - start:.0f} s")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
