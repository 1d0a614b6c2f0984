#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# sync_shift_proof.py
# Synchronizer flops unobserved in scan shift, from the netlist
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import glob
import gzip
import os
import re
import sys
from collections import Counter, deque

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT       = os.path.join(FLOW_HOME, "platforms", "asap7")

parser = argparse.ArgumentParser()
parser.add_argument("netlist", nargs="?", default="build/rlc_channel/6_final.v")
parser.add_argument("--scan-swap", default="flow/rlc_channel/scan_swap.tcl")
parser.add_argument("--lef-dir", default=os.path.join(KIT, "lef"))
parser.add_argument("--liberty-dir", default=os.path.join(KIT, "lib", "NLDM"))
arguments = parser.parse_args()

# Case analysis of constraints/rlc_channel/mode_shift.sdc
SCAN_ENABLE = "scan_en"
SHIFT_CASE  = {"scan_en": 1, "scan_mode": 1}


class ProofError(Exception):
    pass


def stop(message):
    print(f"FAIL  {message}")
    print("sync_shift_proof: FAIL, the check could not run")
    sys.exit(1)


# ============================================================================
# Cell roles
# ============================================================================

# Families by master name without the _ASAP7_75t_ suffix. SDFH selects SI
# when SE is high, as its Liberty next_state reads, and an ICG passes the
# clock when SE is high whatever ENA holds.
CELL_ROLES = (
    (r"BUFx\d+f?|HB\dxp67",                                      "buffer"),
    (r"INVx\d+|INVxp\d+|CKINVDCx\w+",                            "inverter"),
    (r"N?AND\dx\w+|N?OR\dx\w+|XN?OR2x\w+|MAJI?x\w+",             "logic"),
    (r"AOI?\d+x\w+|OAI?\d+x\w+|A2O1A1(O1)?Ix\w+|O2A1O1Ix\w+",     "logic"),
    (r"FAx1|HAxp5",                                              "logic"),
    (r"SDFHx\d",                                                 "scan_flop"),
    (r"DFF[HL]QN?x\d",                                           "flop"),
    (r"ICGx\w+",                                                 "clock_gate"),
    (r"TIEHIx1|TIELOx1",                                         "tie"),
    (r"FILLER|FILLERxp5|TAPCELL|TAPCELL_WITH_FILLER|DECAPx\w+",  "physical"),
    (r"fakeram\w+|fakeregfile\w+",                               "macro"),
)
COMBINATIONAL = ("buffer", "inverter", "logic")

# Input pins by role. A cell with another input is left unclassified.
ROLE_INPUTS = {
    "scan_flop":  {"D", "SI", "SE", "CLK"},
    "flop":       {"D", "CLK"},
    "clock_gate": {"ENA", "SE", "CLK"},
    "tie":        set(),
    "physical":   set(),
}

ALLOWED_ENDPOINTS = {
    ("scan_flop", "D"):    "scan flop D",
    ("synchronizer", "D"): "synchronizer D",
    ("clock_gate", "ENA"): "clock gate ENA",
}


def family(master):
    return re.sub(r"_ASAP7_75t_(R|L|SL|SRAM)$", "", master)


def role_of_master(master):
    for pattern, role in CELL_ROLES:
        if re.fullmatch(pattern, family(master)):
            return role
    return None


# ============================================================================
# Pin directions from the kit's LEF
# ============================================================================

def read_lef_directions(folder):
    paths = sorted(glob.glob(os.path.join(folder, "*.lef")))
    if not paths:
        raise ProofError(f"no LEF in {folder}")
    directions = {}
    conflicts = set()
    for path in paths:
        macro = pin = None
        pins = {}
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) < 2:
                    continue
                if words[0] == "MACRO":
                    macro, pins = words[1], {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                    pins[pin] = [None, "SIGNAL"]
                elif words[0] == "DIRECTION" and pin:
                    pins[pin][0] = words[1].upper()
                elif words[0] == "USE" and pin:
                    pins[pin][1] = words[1].upper()
                elif words[0] == "END" and macro:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        signal = {name: direction for name, (direction, use) in pins.items()
                                  if use not in ("POWER", "GROUND")}
                        if directions.get(macro, signal) != signal:
                            conflicts.add(macro)
                        directions[macro] = signal
                        macro = pin = None
    for macro in conflicts:
        del directions[macro]
    if not directions:
        raise ProofError(f"no MACRO read from the LEF in {folder}")
    return directions, len(paths)


# ============================================================================
# Cell functions from the kit's Liberty
# ============================================================================

# Only the operators of the ASAP7 views are parsed. A function with any
# other is left unknown, and its cell then passes every input.
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+()]|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def sum_of():
        terms = [product()]
        while peek() == "+":
            take()
            terms.append(product())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def product():
        factors = [factor()]
        while peek() == "*":
            take()
            factors.append(factor())
        return factors[0] if len(factors) == 1 else ("and", factors)

    def factor():
        token = take() if peek() is not None else None
        if token == "!":
            return ("not", factor())
        if token == "(":
            inner = sum_of()
            if peek() != ")":
                raise ValueError(text)
            take()
            return inner
        if token in ("0", "1"):
            return ("constant", int(token))
        if token and re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", token):
            return ("pin", token)
        raise ValueError(text)

    try:
        tree = sum_of()
    except (ValueError, IndexError):
        return None
    return tree if position == len(tokens) else None


def evaluate(tree, inputs):
    kind, operand = tree
    if kind == "pin":
        return inputs.get(operand)
    if kind == "constant":
        return operand
    if kind == "not":
        value = evaluate(operand, inputs)
        return None if value is None else 1 - value
    values = [evaluate(item, inputs) for item in operand]
    dominant = 0 if kind == "and" else 1
    if dominant in values:
        return dominant
    return None if None in values else 1 - dominant


def read_liberty_functions(folder):
    paths = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_TT_nldm_*.lib*")))
    if not paths:
        raise ProofError(f"no ASAP7 Liberty at TT in {folder}")
    functions = {}
    conflicts = set()
    cell_line = re.compile(r"\s*cell\s*\(\s*\"?([^\")\s]+)")
    pin_line = re.compile(r"\s*pin\s*\(\s*\"?([^\")\s]+)")
    function_line = re.compile(r"\s*function\s*:\s*\"([^\"]*)\"")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = cell_line.match(line)
                if match:
                    cell, pin = match[1], None
                    continue
                match = pin_line.match(line)
                if match:
                    pin = match[1]
                    continue
                match = function_line.match(line)
                if match and cell and pin:
                    tree = parse_function(match[1])
                    key = (cell, pin)
                    if functions.get(key, tree) != tree:
                        conflicts.add(key)
                    functions[key] = tree
    for key in conflicts:
        functions[key] = None
    if not functions:
        raise ProofError(f"no cell function read from the Liberty in {folder}")
    return functions, len(paths)


# ============================================================================
# Netlist
# ============================================================================

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<symbol>[()\[\]{},;.:=\#])
  | (?P<other>.)
""", re.S | re.X)

SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")

# Constants stand in the net maps under names no identifier can take
TIE_VALUES = {"1'b0": 0, "1'b1": 1}


def is_constant(net):
    return net is not None and "'" in net


def shown(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        with open(path) as source:
            self.text = source.read()
        self.path = path
        self.tokens = []
        for match in TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind == "space":
                continue
            if kind == "other":
                self.error(match.start(), f"unexpected character {match.group()!r}")
            self.tokens.append((kind, match.group(), match.start()))
        self.position = 0
        self.module = None
        self.ports = {}
        self.buses = set()
        self.instances = {}
        self.parse()

    def error(self, offset, message):
        line = self.text.count("\n", 0, offset) + 1
        raise ProofError(f"{self.path}:{line}: {message}")

    def peek(self):
        if self.position >= len(self.tokens):
            self.error(len(self.text), "unexpected end of file")
        return self.tokens[self.position]

    def take(self, expected=None):
        kind, value, offset = self.peek()
        if expected is not None and value != expected:
            self.error(offset, f"expected {expected!r}, found {value!r}")
        self.position += 1
        return kind, value, offset

    def identifier(self):
        kind, value, offset = self.take()
        if kind == "escaped":
            body = value[1:]
            return body if SIMPLE_NAME.fullmatch(body) else value
        if kind != "name":
            self.error(offset, f"expected a name, found {value!r}")
        return value

    def number(self):
        kind, value, offset = self.take()
        if kind != "number":
            self.error(offset, f"expected a number, found {value!r}")
        return int(value)

    def parse(self):
        while self.position < len(self.tokens):
            offset = self.take("module")[2]
            if self.module is not None:
                self.error(offset, "second module, where a flat netlist of one module is expected")
            self.module = self.identifier()
            if self.peek()[1] == "(":
                while self.take()[1] != ")":
                    pass
            self.take(";")
            while self.peek()[1] != "endmodule":
                self.statement()
            self.take("endmodule")
        if self.module is None:
            raise ProofError(f"{self.path}: no module")

    def statement(self):
        kind, word, offset = self.peek()
        if word in ("input", "output", "inout", "wire"):
            self.take()
            bits = None
            if self.peek()[1] == "[":
                self.take()
                first = self.number()
                self.take(":")
                last = self.number()
                self.take("]")
                bits = range(min(first, last), max(first, last) + 1)
            while True:
                name = self.identifier()
                if bits is not None:
                    self.buses.add(name)
                if word != "wire":
                    for net in ([name] if bits is None else [f"{name}[{bit}]" for bit in bits]):
                        self.ports[net] = word
                if self.take()[1] == ";":
                    break
            return
        if word == "assign":
            self.error(offset, "assign statement, which this proof does not follow")
        if kind not in ("name", "escaped"):
            self.error(offset, f"unexpected {word!r}")

        master = self.identifier()
        if self.peek()[1] == "#":
            self.error(self.peek()[2], f"parameters on {master}, which this proof does not follow")
        name = shown(self.identifier())
        if name in self.instances:
            self.error(offset, f"instance {name} declared twice")
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            pins[pin] = self.expression()
            self.take(")")
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        self.instances[name] = (master, pins)

    def expression(self):
        kind, value, offset = self.peek()
        if value == ")":
            return None
        if kind == "constant":
            self.take()
            digits = re.sub(r"^\d*'[sS]?[bBoOdDhH]", "", value).lstrip("0_") or "0"
            return {"0": "1'b0", "1": "1'b1"}.get(digits, "1'bx")
        if kind not in ("name", "escaped"):
            self.error(offset, f"connection {value!r}, which this proof does not follow")
        net = self.identifier()
        if self.peek()[1] == "[":
            self.take()
            bit = self.number()
            self.take("]")
            return f"{net}[{bit}]"
        if net in self.buses:
            self.error(offset, f"whole bus {shown(net)} on one pin")
        return net


# ============================================================================
# Connectivity
# ============================================================================

class Design:
    def __init__(self, netlist, directions, functions):
        self.instances = netlist.instances
        self.directions = directions
        self.functions = functions
        self.drivers = {}
        self.loads = {}
        self.unclear = {}
        self.outputs = set()
        self.unknown_masters = Counter()

        for net, direction in netlist.ports.items():
            if direction == "input":
                self.drivers.setdefault(net, []).append(("port", net))
            elif direction == "output":
                self.outputs.add(net)
            else:
                self.unclear.setdefault(net, []).append(f"inout port {shown(net)}")

        for name, (master, pins) in self.instances.items():
            known = directions.get(master)
            if known is None:
                self.unknown_masters[master] += 1
            for pin, net in pins.items():
                if net is None or is_constant(net):
                    continue
                direction = None if known is None else known.get(pin)
                if direction == "INPUT":
                    self.loads.setdefault(net, []).append((name, pin))
                elif direction == "OUTPUT":
                    self.drivers.setdefault(net, []).append((name, pin))
                else:
                    reason = "no LEF view" if known is None else f"pin {pin} {direction or 'not in LEF'}"
                    self.unclear.setdefault(net, []).append(f"{name}/{pin} ({master}, {reason})")

        self.roles = {name: self.classify(name) for name in self.instances}

    def master(self, name):
        return self.instances[name][0]

    def classify(self, name):
        master = self.master(name)
        role = role_of_master(master)
        if role in ROLE_INPUTS:
            inputs = {pin for pin, direction in self.directions.get(master, {}).items() if direction == "INPUT"}
            if not inputs <= ROLE_INPUTS[role]:
                return None
        return role

    def pins(self, name, direction):
        master, pins = self.instances[name]
        known = self.directions.get(master, {})
        return [(pin, net) for pin, net in pins.items() if known.get(pin) == direction]

    def function(self, name, pin):
        return self.functions.get((self.master(name), pin))

    def net_fault(self, net):
        if net in self.unclear:
            return f"net {shown(net)} reaches " + ", ".join(self.unclear[net][:3])
        sources = self.drivers.get(net, [])
        if len(sources) != 1:
            named = ", ".join(shown(source[1]) if source[0] == "port" else f"{source[0]}/{source[1]}"
                              for source in sources[:4])
            return f"net {shown(net)} has {len(sources)} drivers {named}".rstrip()
        return None

    def inputs_at(self, name, values):
        return {pin: values.get(net) for pin, net in self.pins(name, "INPUT")}


# ============================================================================
# Inputs
# ============================================================================

for path in (arguments.netlist, arguments.scan_swap):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        stop(f"input missing or empty: {path}")

# The synchronizer patterns are read from the swap itself, so that both
# name the same flops.
with open(arguments.scan_swap) as swap_file:
    swap_text = swap_file.read()
patterns = re.findall(r"string match (\S+) \$name\b", swap_text)
if not patterns:
    stop(f"no synchronizer name pattern in {arguments.scan_swap}")
for pattern in patterns:
    if re.search(r"[\[\]\\{}$]", pattern):
        stop(f"pattern {pattern} in {arguments.scan_swap} needs Tcl matching")

try:
    directions, lef_count = read_lef_directions(arguments.lef_dir)
    functions, liberty_count = read_liberty_functions(arguments.liberty_dir)
    netlist = Netlist(arguments.netlist)
except (OSError, EOFError, UnicodeDecodeError, ProofError) as error:
    stop(str(error))
design = Design(netlist, directions, functions)
roles = design.roles

print(f"netlist         {arguments.netlist}, module {netlist.module}, {len(design.instances)} instances")
print(f"pin directions  {len(directions)} masters from {lef_count} LEF files in {arguments.lef_dir}")
print(f"cell functions  {len(functions)} output pins from {liberty_count} Liberty files in {arguments.liberty_dir}")
print(f"patterns        {' '.join(patterns)} from {arguments.scan_swap}")
if design.unknown_masters:
    print(f"no LEF view     {', '.join(sorted(design.unknown_masters))} (a fault only where a walk meets one)")

failures = []

# ============================================================================
# Synchronizer flops
# ============================================================================

synchronizers = sorted(name for name, role in roles.items()
                       if role in ("flop", "scan_flop")
                       and any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns))
if not synchronizers:
    failures.append("no synchronizer flop found by the swap's patterns")
for name in synchronizers:
    if roles[name] == "scan_flop":
        failures.append(f"synchronizer {name} is a scan flop ({design.master(name)})")
synchronizer_set = set(synchronizers)

# ============================================================================
# Shift case values
# ============================================================================

# Ties and the case ports are propagated through the combinational cells.
# Flop outputs and every other port stay unknown.
values = dict(TIE_VALUES)
queue = deque()
for port, value in SHIFT_CASE.items():
    if netlist.ports.get(port) != "input":
        failures.append(f"no input port {port} for the shift case")
    elif design.net_fault(port):
        failures.append(f"case port {port}: {design.net_fault(port)}")
    else:
        values[port] = value
        queue.append(port)
for name, role in roles.items():
    if role == "tie":
        for pin, net in design.pins(name, "OUTPUT"):
            tree = design.function(name, pin)
            if net and not is_constant(net) and tree is not None and not design.net_fault(net):
                values[net] = evaluate(tree, {})
                queue.append(net)

while queue:
    net = queue.popleft()
    for cell, _ in design.loads.get(net, []):
        if roles[cell] not in COMBINATIONAL:
            continue
        inputs = design.inputs_at(cell, values)
        for pin, output in design.pins(cell, "OUTPUT"):
            tree = design.function(cell, pin)
            if output is None or is_constant(output) or output in values or tree is None:
                continue
            value = evaluate(tree, inputs)
            if value is not None and not design.net_fault(output):
                values[output] = value
                queue.append(output)

held = sum(1 for net in values if not is_constant(net))
print(f"shift case      {', '.join(f'{port} = {value}' for port, value in SHIFT_CASE.items())}, "
      f"{held} nets held at a constant")

# ============================================================================
# Scan enable of scan flops and clock gates
# ============================================================================

def enable_source(net):
    inversions = 0
    cells = []
    while True:
        if net is None or is_constant(net):
            return None, "SE unconnected or tied"
        fault = design.net_fault(net)
        if fault:
            return None, fault
        source = design.drivers[net][0]
        if source[0] == "port":
            if source[1] == SCAN_ENABLE:
                return inversions, cells
            return None, f"driven from port {shown(source[1])}"
        driver = source[0]
        role = roles[driver]
        if role not in ("buffer", "inverter"):
            return None, f"driven by {driver} ({design.master(driver)}), not a buffer or inverter"
        inputs = design.pins(driver, "INPUT")
        if len(inputs) != 1 or len(cells) > 64:
            return None, f"driven by {driver} ({design.master(driver)}), not a single-input cell"
        inversions ^= role == "inverter"
        cells.append(driver)
        net = inputs[0][1]


enable_cells = set()
enable_checked = Counter()
for name in sorted(design.instances):
    if roles[name] not in ("scan_flop", "clock_gate"):
        continue
    inversions, detail = enable_source(design.instances[name][1].get("SE"))
    if inversions is None:
        failures.append(f"{name}/SE ({design.master(name)}): {detail}")
    elif inversions:
        failures.append(f"{name}/SE ({design.master(name)}) is the inverse of {SCAN_ENABLE}")
    else:
        enable_checked[roles[name]] += 1
        enable_cells.update(detail)

scan_flops = sum(1 for role in roles.values() if role == "scan_flop")
clock_gates = sum(1 for role in roles.values() if role == "clock_gate")
print(f"scan enable     {enable_checked['scan_flop']} of {scan_flops} scan flops and "
      f"{enable_checked['clock_gate']} of {clock_gates} clock gates take {SCAN_ENABLE} "
      f"through {len(enable_cells)} buffers and inverters, never inverted")

# ============================================================================
# Synchronizer fan-out
# ============================================================================

# A combinational cell passes the value on at each output that the reached
# input can still change with the other inputs at their shift values.
def passing_outputs(cell, pin):
    inputs = design.inputs_at(cell, values)
    passing = []
    for output_pin, output in design.pins(cell, "OUTPUT"):
        tree = design.function(cell, output_pin)
        if tree is not None:
            low = evaluate(tree, dict(inputs, **{pin: 0}))
            high = evaluate(tree, dict(inputs, **{pin: 1}))
            if low is not None and low == high:
                continue
        passing.append(output)
    return passing


# Each synchronizer flop's cone is walked on its own. A second stage reached
# is an allowed endpoint here and the start of its own walk.
def walk(start):
    endpoints = Counter()
    blocked = Counter()
    faults = []
    came_from = {}
    queue = deque()
    for pin, net in design.pins(start, "OUTPUT"):
        if net is None:
            continue
        if is_constant(net):
            faults.append((f"{start}/{pin} tied to a constant", []))
            continue
        came_from[net] = None
        queue.append(net)

    def path(net):
        cells = []
        while came_from.get(net) is not None:
            net, cell = came_from[net]
            cells.append(f"{cell} ({family(design.master(cell))})")
        return cells[::-1]

    while queue:
        net = queue.popleft()
        fault = design.net_fault(net)
        if fault:
            faults.append((fault, path(net)))
            continue
        if net in design.outputs:
            faults.append((f"output port {shown(net)}", path(net)))
        for cell, pin in design.loads.get(net, []):
            role = roles[cell]
            if role in COMBINATIONAL:
                passing = passing_outputs(cell, pin)
                if not passing:
                    blocked[cell] += 1
                for output in passing:
                    if is_constant(output):
                        faults.append((f"{cell} output tied to a constant", path(net)))
                    elif output is not None and output not in came_from:
                        came_from[output] = (net, cell)
                        queue.append(output)
                continue
            kind = "synchronizer" if cell in synchronizer_set and role == "flop" else role
            label = ALLOWED_ENDPOINTS.get((kind, pin))
            if label:
                endpoints[label] += 1
            else:
                what = kind or "unclassified cell"
                faults.append((f"{cell}/{pin} ({design.master(cell)}, {what})", path(net)))
    return endpoints, blocked, faults


print()
print(f"{'synchronizer flop':<58} {'scan D':>6} {'sync D':>6} {'ICG ENA':>7} {'held':>5} {'other':>5}")
totals = Counter()
blocking = Counter()
findings = {}
for name in synchronizers:
    endpoints, blocked, faults = walk(name)
    totals.update(endpoints)
    blocking.update(blocked)
    print(f"{name:<58} {endpoints['scan flop D']:>6} {endpoints['synchronizer D']:>6} "
          f"{endpoints['clock gate ENA']:>7} {sum(blocked.values()):>5} {len(faults):>5}")
    for fault, cells in faults:
        findings.setdefault(fault, (name, cells))

for fault, (name, cells) in sorted(findings.items()):
    failures.append(f"reached {fault} from " + " -> ".join([name] + cells))

# ============================================================================
# Verdict
# ============================================================================

print()
print(f"endpoints       {totals['scan flop D']} scan flop D, {totals['synchronizer D']} synchronizer D, "
      f"{totals['clock gate ENA']} clock gate ENA, {len(findings)} outside these, counted once a walk")
if blocking:
    cells = ", ".join(f"{cell} ({family(design.master(cell))})" for cell in sorted(blocking))
    print(f"held by case    {sum(blocking.values())} inputs at {len(blocking)} cells: {cells}")
for failure in failures[:100]:
    print(f"FAIL  {failure}")
if len(failures) > 100:
    print(f"FAIL  and {len(failures) - 100} more")

if failures:
    print(f"sync_shift_proof: FAIL, {len(failures)} faults, {len(synchronizers)} synchronizer flops")
    sys.exit(1)
print(f"sync_shift_proof: PASS, {len(synchronizers)} synchronizer flops reach only deselected "
      f"scan data, other synchronizers and clock gate enables in shift")
