#!/usr/bin/env python3

import argparse
import glob
import gzip
import os
import re
import sys
from collections import Counter, defaultdict

# UNITS
# Registers and macros keep their RTL path in the netlist, but logic is
# anonymous and goes with the unit whose registers it feeds.
UNITS = [
    ("port receive", r"u_ingress\.u_port_rx\."),
    ("ingress buffer", r"u_ingress\.u_buffer\."),
    ("parser and hash", r"u_ingress\.u_parser\."),
    ("steer and transit register", r"u_ingress\.(u_steer\.|[^.]+$)"),
    ("trunk stagings (4)", r"u_ingress\.g_staging\["),
    ("trunk FIFOs (8)", r"g_trunk\[\d+\]\.u_member\.u_(tx|rx)_fifo\."),
    ("trunk transmit links (4)", r"g_trunk\[\d+\]\.u_member\.u_tx_link\."),
    ("trunk receive links (4)", r"g_trunk\[\d+\]\.u_member\.u_rx_link\."),
    ("link-up synchronizers", r"g_link_sync\["),
    ("gathers (4)", r"u_egress\.g_gather\["),
    ("merge", r"u_egress\.u_merge\."),
    ("context lookup and table", r"u_egress\.u_(lookup|context)\."),
    ("flight tracker", r"u_egress\.u_tracker\."),
    ("reorder window", r"u_egress\.u_window\."),
    ("release loop", r"u_egress\.u_release\."),
    ("timeout scan", r"u_egress\.u_timeout\."),
    ("bank write queues and read mux", r"u_egress\.u_rob\.u_store\."),
    ("buffer writer", r"u_egress\.u_rob\.u_writer\."),
    ("buffer reader", r"u_egress\.u_rob\.u_reader\."),
    ("page allocator", r"u_egress\.u_rob\.u_alloc\."),
    ("page-link queue", r"u_egress\.u_rob\.(u_link_ram\.|[^.]+$)"),
    ("output mux", r"u_egress\.u_mux\."),
    ("port transmit", r"u_egress\.u_port_tx\."),
    ("cut-off event count", r"u_egress\.[^.]+$"),
    ("ring node", r"u_ring\."),
    ("registers and counters", r"u_registers\."),
    ("reset synchronizers", r"u_\w+_reset\."),
]
CLOCK_GATES = "clock gates"
TIES = "tie cells"
TOP = "other top-level logic"
UNIT_PATTERNS = [(label, re.compile(pattern)) for label, pattern in UNITS]

# Cells that the layout adds, by the name each step gives them.
ORIGINS = [
    ("test clock muxes and select inverter", r"u_\w+_clock_mux$|u_test_mode_inverter$"),
    ("scan lockup latches", r"scan_lockup_"),
    ("scan-out gates", r"scan_out_gate_"),
    ("clock tree buffers", r"clkbuf_|tree_delay\d+$|macro_clock_buffer_"),
    ("port buffers", r"(input|output|port_buffer)\d+$"),
    ("slew and load repair buffers", r"load_slew\d+$"),
    ("timing repair buffers and inverters", r"rebuffer\d+$"),
    ("logic rebuilt by the timing repair", r"remap\d+$"),
    ("hold buffers", r"hold\d+$"),
]
TIE_ORIGIN = "tie cells, one for each tied pin"
OTHER_ORIGIN = "other added cells"

CLASSES = ["registers", "latches", "clock gates", "logic", "inverters", "buffers", "tie cells"]
GROUP_MIN_BITS = 200
ENTRY_NUMBERS = re.compile(r"u_egress\.(g_gather\[\d+\]\.u_gather\.decision_entry|u_lookup\.d_entry"
                           r"|u_merge\.eg_entry|u_release\.(rq_entry|head_entry|out_entry)"
                           r"|u_rob\.u_writer\.(done_entry|trunk_entry|wr_head_entry)"
                           r"|u_timeout\.pointer|u_window\.free_(first|last))(\[\d+\])*\$")
HOLD_DEPTH = 3
RESET_DEPTH = 8


def fail(message):
    print("  " + message)
    print("FAIL")
    sys.exit(1)


def cell_class(master):
    if master.startswith(("DFF", "SDF")):
        return "registers"
    if master.startswith(("DLL", "DHL")):
        return "latches"
    if master.startswith("ICG"):
        return "clock gates"
    if master.startswith("TIE"):
        return "tie cells"
    if master.startswith(("BUF", "HB")):
        return "buffers"
    if master.startswith(("INV", "CKINV")):
        return "inverters"
    return "logic"


def unit_of(name, master):
    if name.startswith("clockgate$"):
        return CLOCK_GATES
    if master.startswith("TIE"):
        return TIES
    for label, pattern in UNIT_PATTERNS:
        if pattern.match(name):
            return label
    return None


def read_lef(paths):
    pins = {}
    kinds = {}
    for path in paths:
        master = pin = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    master = fields[1]
                    pins[master] = {}
                elif master and fields[0] == "CLASS" and master not in kinds:
                    kinds[master] = fields[1]
                elif master and fields[0] == "PIN":
                    pin = fields[1]
                elif master and pin and fields[0] == "DIRECTION":
                    pins[master][pin.split("[")[0]] = fields[1]
                elif fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
                    pin = None
                elif fields[0] == "END" and len(fields) > 1 and fields[1] == master:
                    master = None
    return pins, kinds


def read_liberty(paths, wanted):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1) if match.group(1) in wanted else None
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


# NETLIST
# One instance at a time: the header line, then one line a pin.
def read_netlist(path):
    header = re.compile(r"^\s+(\w+)\s+(\\\S+|[\w$]+)\s*\($")
    connection = re.compile(r"^\s*\.(\w+)\((.*)\),?$")
    instances = []
    inputs = []
    outputs = []
    current = None
    with open(path) as handle:
        for line in handle:
            if current is not None:
                if line.strip() == ");":
                    instances.append(current)
                    current = None
                    continue
                match = connection.match(line)
                if not match:
                    fail("%s: connection not understood: %s" % (path, line.strip()[:80]))
                nets = match.group(2).strip()
                if nets.startswith("{"):
                    nets = [net.strip() for net in nets.strip("{} ").split(",")]
                else:
                    nets = [nets] if nets else []
                current[2][match.group(1)] = nets
                continue
            match = re.match(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", line)
            if match:
                names = [match.group(4)]
                if match.group(2):
                    high, low = int(match.group(2)), int(match.group(3))
                    names = ["%s[%d]" % (match.group(4), bit) for bit in range(min(high, low), max(high, low) + 1)]
                (inputs if match.group(1) == "input" else outputs).extend(names)
                continue
            match = header.match(line)
            if match and match.group(1) not in ("module", "wire", "input", "output"):
                current = (match.group(2).lstrip("\\"), match.group(1), {})
    if current is not None:
        fail("%s ends inside instance %s" % (path, current[0]))
    return instances, inputs, outputs


class Design:
    def __init__(self, instances, inputs, outputs, lef_pins, kinds):
        self.names = [instance[0] for instance in instances]
        self.masters = [instance[1] for instance in instances]
        self.pins = [instance[2] for instance in instances]
        self.kinds = kinds
        self.lef_pins = lef_pins
        self.inputs = set(inputs)
        self.outputs = set(outputs)
        self.driver = {}
        self.loads = defaultdict(list)
        for index, (name, master, pins) in enumerate(instances):
            if master not in lef_pins:
                fail("no LEF view of %s (%s)" % (master, name))
            for pin, nets in pins.items():
                direction = lef_pins[master].get(pin)
                if direction is None:
                    fail("%s has no pin %s (%s)" % (master, pin, name))
                for net in nets:
                    if direction == "OUTPUT":
                        self.driver[net] = (index, pin)
                    else:
                        self.loads[net].append((index, pin))

    def is_macro(self, index):
        return self.kinds.get(self.masters[index]) == "BLOCK"

    def is_register(self, index):
        return cell_class(self.masters[index]) == "registers"

    def is_gate(self, index):
        return cell_class(self.masters[index]) == "clock gates"

    def output_nets(self, index):
        master = self.masters[index]
        return [net for pin, nets in self.pins[index].items() for net in nets
                if self.lef_pins[master].get(pin) == "OUTPUT"]

    def input_nets(self, index):
        master = self.masters[index]
        return [net for pin, nets in self.pins[index].items() for net in nets
                if self.lef_pins[master].get(pin) != "OUTPUT"]


# ATTRIBUTION
# Logic goes with the unit that most of its loads belong to, which is the
# unit of the registers, macros or clock gates that its cone feeds. A clock
# gate counts for the unit of the registers behind it. Logic that feeds only
# output pins goes with the unit of its inputs.
def attribute(design):
    count = len(design.names)
    units = [None] * count
    fixed = [False] * count
    for index, name in enumerate(design.names):
        unit = unit_of(name, design.masters[index])
        if unit is not None and unit != CLOCK_GATES:
            units[index] = unit
            fixed[index] = True

    gate_units = {}
    for index in range(count):
        if design.is_gate(index):
            votes = Counter()
            for net in design.output_nets(index):
                for load, pin in design.loads[net]:
                    if fixed[load]:
                        votes[units[load]] += 1
            gate_units[index] = best(votes)

    done = [False] * count
    for start in range(count):
        if fixed[start] or done[start] or design.is_gate(start):
            continue
        stack = [(start, False)]
        while stack:
            index, expanded = stack.pop()
            if done[index]:
                continue
            pending = []
            votes = Counter()
            for net in design.output_nets(index):
                for load, pin in design.loads[net]:
                    if design.is_gate(load):
                        if gate_units.get(load):
                            votes[gate_units[load]] += 1
                    elif fixed[load] or done[load]:
                        if units[load]:
                            votes[units[load]] += 1
                    else:
                        pending.append(load)
            if pending and not expanded:
                stack.append((index, True))
                stack.extend((load, False) for load in pending)
                continue
            units[index] = best(votes)
            done[index] = True

    # Logic with no unit below it takes the unit of its drivers.
    changed = True
    while changed:
        changed = False
        for index in range(count):
            if units[index] or fixed[index] or design.is_gate(index):
                continue
            votes = Counter()
            for net in design.input_nets(index):
                driver = design.driver.get(net)
                if driver and units[driver[0]] and units[driver[0]] != TIES and not design.is_gate(driver[0]):
                    votes[units[driver[0]]] += 1
            if votes:
                units[index] = best(votes)
                changed = True

    for index in range(count):
        if design.is_gate(index):
            units[index] = CLOCK_GATES
        elif units[index] is None:
            units[index] = TOP
    return units, gate_units


def best(votes):
    if not votes:
        return None
    order = {label: position for position, (label, pattern) in enumerate(UNITS)}
    return min(votes, key=lambda label: (-votes[label], order.get(label, len(order))))


def register_load(design, index):
    clock = design.driver.get(design.pins[index]["CLK"][0])
    if clock and design.is_gate(clock[0]):
        return "gated"
    own = design.output_nets(index)[0]
    pending = [(design.pins[index]["D"][0], 0)]
    while pending:
        net, depth = pending.pop()
        if net == own:
            return "held"
        driver = design.driver.get(net)
        if driver and depth < HOLD_DEPTH and not design.is_register(driver[0]) \
                and not design.is_gate(driver[0]) and not design.is_macro(driver[0]):
            pending.extend((source, depth + 1) for source in design.input_nets(driver[0]))
    return "every cycle"


def cone_cells(design, pattern):
    found = set()
    pending = [design.pins[index]["D"][0] for index, name in enumerate(design.names)
               if design.is_register(index) and pattern.match(name)]
    while pending:
        driver = design.driver.get(pending.pop())
        if driver is None:
            continue
        index = driver[0]
        if index in found or design.is_register(index) or design.is_gate(index) or design.is_macro(index):
            continue
        found.add(index)
        pending.extend(design.input_nets(index))
    return found


def group_of(name):
    base = name.split("$")[0]
    return re.sub(r"\[\d+\]", "[*]", base)


# FINDINGS
# Registers that hold a constant, copy another register or are never read.
def parse_function(text):
    tokens = re.findall(r"\w+|[!*+^()']", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def expression():
        node = term()
        while peek() in ("+", "^"):
            operator = take()
            node = (operator, node, term())
        return node

    def term():
        node = factor()
        while peek() is not None and peek() not in ("+", "^", ")"):
            if peek() == "*":
                take()
            node = ("*", node, factor())
        return node

    def factor():
        token = take()
        if token == "!":
            node = ("!", factor())
        elif token == "(":
            node = expression()
            take()
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("!", node)
        return node

    return expression()


def evaluate(node, values):
    kind = node[0]
    if kind == "pin":
        return values.get(node[1])
    if kind == "!":
        value = evaluate(node[1], values)
        return None if value is None else 1 - value
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == "*":
        if left == 0 or right == 0:
            return 0
        return None if left is None or right is None else 1
    if kind == "+":
        if left == 1 or right == 1:
            return 1
        return None if left is None or right is None else 0
    return None if left is None or right is None else left ^ right


def find_constants(design, functions):
    trees = {cell: {pin: parse_function(text) for pin, text in pins.items()} for cell, pins in functions.items()}
    state = {}

    def cell_value(index, pin, lookup):
        master = design.masters[index]
        if master.startswith("TIEHI"):
            return 1
        if master.startswith("TIELO"):
            return 0
        if design.is_register(index):
            value = state.get(index)
            return None if value is None else 1 - value
        if master not in trees or design.is_gate(index) or design.is_macro(index):
            return None
        values = {name: lookup(nets[0]) for name, nets in design.pins[index].items()
                  if nets and design.lef_pins[master].get(name) != "OUTPUT"}
        return evaluate(trees[master][pin], values)

    def inputs_of(index, pin):
        master = design.masters[index]
        if master.startswith("TIE") or design.is_register(index) or master not in trees \
                or design.is_gate(index) or design.is_macro(index):
            return []
        return [nets[0] for name, nets in design.pins[index].items()
                if nets and design.lef_pins[master].get(name) != "OUTPUT"]

    def net_value(net, memo):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            driver = design.driver.get(current)
            if driver is None:
                memo[current] = None
                stack.pop()
                continue
            missing = [source for source in inputs_of(*driver) if source not in memo]
            if missing:
                stack.extend(missing)
                continue
            memo[current] = cell_value(driver[0], driver[1], memo.get)
            stack.pop()
        return memo[net]

    # The hold path of a register without a clock gate is a few cells deep,
    # so its own output is looked for near the data pin only.
    def near_value(net, override, memo, depth):
        if net in override:
            return override[net]
        driver = design.driver.get(net)
        if depth == 0 or driver is None or not inputs_of(*driver):
            return memo.get(net)
        return cell_value(driver[0], driver[1], lambda source: near_value(source, override, memo, depth - 1))

    def near_nets(net, depth):
        found = {net}
        frontier = [net]
        for unused in range(depth):
            following = []
            for current in frontier:
                driver = design.driver.get(current)
                if driver:
                    following.extend(inputs_of(*driver))
            found.update(following)
            frontier = following
        return found

    registers = [index for index in range(len(design.names))
                 if design.is_register(index) and not design.masters[index].startswith("DFFASR")]
    kinds = {}
    changed = True
    while changed:
        changed = False
        memo = {}
        for index in registers:
            if index in state:
                continue
            data = design.pins[index]["D"][0]
            value = net_value(data, memo)
            if value is not None:
                state[index] = value
                kinds[index] = "constant"
                changed = True
                continue
            own = design.output_nets(index)[0]
            if own not in near_nets(data, HOLD_DEPTH):
                continue
            # A register that only ever loads one value and otherwise holds
            # carries that value from its first write on.
            for candidate in (0, 1):
                held = near_value(data, {own: 1 - candidate}, memo, HOLD_DEPTH)
                other = near_value(data, {own: candidate}, memo, HOLD_DEPTH)
                if held == candidate and other in (candidate, None) and not reset_near(design, data):
                    state[index] = candidate
                    kinds[index] = "constant once written"
                    changed = True
                    break
    return kinds


def reset_near(design, net):
    seen = set()
    pending = [(net, 0)]
    while pending:
        current, depth = pending.pop()
        if current in seen or depth > RESET_DEPTH:
            continue
        seen.add(current)
        if current.startswith("rst_"):
            return True
        driver = design.driver.get(current)
        if driver is None:
            continue
        index = driver[0]
        if design.is_register(index):
            if re.match(r"u_\w+_reset\.", design.names[index]):
                return True
            continue
        if design.is_gate(index) or design.is_macro(index):
            continue
        pending.extend((source, depth + 1) for source in design.input_nets(index))
    return False


def find_unread(design):
    live = set()
    pending = []
    for net in design.outputs:
        pending.append(net)
    for index in range(len(design.names)):
        if design.is_macro(index):
            pending.extend(design.input_nets(index))
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = design.driver.get(net)
        if driver is None:
            continue
        index = driver[0]
        if index in live:
            continue
        live.add(index)
        pending.extend(design.input_nets(index))
    for index in range(len(design.names)):
        if design.is_register(index) and index in live:
            for net in design.output_nets(index):
                for load, pin in design.loads[net]:
                    if design.is_gate(load):
                        live.add(load)
    return [index for index in range(len(design.names)) if design.is_register(index) and index not in live]


# Registers are merged when their data and clock come from the same cells
# on the same inputs, counting registers already merged as one, until no
# more merge. Drive strength and threshold voltage are ignored.
def find_copies(design):
    registers = [index for index in range(len(design.names)) if design.is_register(index)]
    same = {index: index for index in registers}
    shapes = {}

    def shape(key):
        return shapes.setdefault(key, len(shapes))

    while True:
        memo = {}

        def signature(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in memo:
                    stack.pop()
                    continue
                driver = design.driver.get(current)
                if driver is None:
                    memo[current] = shape(("input", current))
                    stack.pop()
                    continue
                index, pin = driver
                master = design.masters[index]
                if design.is_register(index):
                    memo[current] = shape(("register", same[index], pin))
                    stack.pop()
                    continue
                if design.is_macro(index):
                    memo[current] = shape(("macro", current))
                    stack.pop()
                    continue
                sources = [(name, nets[0]) for name, nets in sorted(design.pins[index].items())
                           if nets and design.lef_pins[master].get(name) != "OUTPUT"]
                missing = [source for name, source in sources if source not in memo]
                if missing:
                    stack.extend(missing)
                    continue
                family = re.sub(r"(x\d+|xp\d+)(f)?_ASAP7_75t_\w+$", "", master)
                memo[current] = shape((family, pin) + tuple((name, memo[source]) for name, source in sources))
                stack.pop()
            return memo[net]

        groups = defaultdict(list)
        for index in registers:
            data = design.pins[index].get("D", [None])[0]
            clock = design.pins[index].get("CLK", [None])[0]
            groups[(design.masters[index].split("_")[0][:3], signature(data), signature(clock))].append(index)
        merged = {}
        for indexes in groups.values():
            for index in indexes:
                merged[index] = min(indexes)
        if merged == same:
            break
        same = merged
    sets = defaultdict(list)
    for index, first in same.items():
        sets[first].append(index)
    return [indexes for indexes in sets.values() if len(indexes) > 1]


def exclusive_cells(design, removed):
    gone = set(removed)
    pending = [net for index in removed for net in design.input_nets(index)]
    while pending:
        net = pending.pop()
        driver = design.driver.get(net)
        if driver is None:
            continue
        index = driver[0]
        if index in gone or design.is_register(index) or design.is_macro(index) \
                or cell_class(design.masters[index]) == "tie cells":
            continue
        if all(load in gone for output in design.output_nets(index) for load, pin in design.loads[output]):
            gone.add(index)
            pending.extend(design.input_nets(index))
    return len(gone) - len(set(removed))


# LAYOUT
def read_def(path):
    components = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                break
        else:
            fail("%s: no COMPONENTS section" % path)
        for line in handle:
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                components[match.group(1).replace("\\", "")] = match.group(2)
    return components


def origin_of(name, master):
    if master.startswith("TIE"):
        return TIE_ORIGIN
    for label, pattern in ORIGINS:
        if re.match(pattern, name):
            return label
    return OTHER_ORIGIN


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/amadora_rob/1_synth.v")
    parser.add_argument("--def", dest="def_file", default="")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--findings", action="store_true")
    parser.add_argument("--cone", action="append", default=[], help="regular expression of register names")
    args = parser.parse_args()

    lefs = sorted(glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += sorted(glob.glob(os.path.join(args.platform, "lef", "fake*.lef")))
    if not lefs:
        fail("no LEF files under %s" % args.platform)
    lef_pins, kinds = read_lef(lefs)

    instances, inputs, outputs = read_netlist(args.netlist)
    design = Design(instances, inputs, outputs, lef_pins, kinds)
    units, gate_units = attribute(design)
    depth = sum(1 for index, name in enumerate(design.names)
                if design.is_register(index) and re.match(r"u_egress\.u_window\.valid\[\d+\]\$", name))
    if not depth:
        fail("no window entries in %s" % args.netlist)

    # UNIT TABLE
    cells = Counter()
    registers = Counter()
    macros = Counter()
    groups = Counter()
    group_unit = {}
    for index, unit in enumerate(units):
        if design.is_macro(index):
            macros[unit] += 1
            continue
        cells[unit] += 1
        if design.is_register(index):
            registers[unit] += 1
            group = group_of(design.names[index])
            groups[group] += 1
            group_unit[group] = unit
    order = [label for label, pattern in UNITS] + [CLOCK_GATES, TIES, TOP]
    print("netlist %s" % args.netlist)
    print("%-40s %8s %10s" % ("unit", "cells", "registers"))
    for label in order:
        note = ""
        if label == "reorder window":
            note = "  (%.0f cells an entry at depth %d)" % (cells[label] / depth, depth)
        if cells[label] or registers[label]:
            print("%-40s %8d %10d%s" % (label, cells[label], registers[label], note))
    print("%-40s %8d %10d" % ("standard cells", sum(cells.values()), sum(registers.values())))
    print("%-40s %8d" % ("macros", sum(macros.values())))
    print("registers outside the window %d" % (sum(registers.values()) - registers["reorder window"]))

    gated = Counter(gate_units.values())
    print()
    print("clock gates by the unit they gate")
    for label in order:
        if gated[label]:
            print("  %-38s %8d" % (label, gated[label]))
    loading = Counter(register_load(design, index) for index in range(len(design.names)) if design.is_register(index))
    print("registers behind a clock gate %d, holding through a multiplexer %d, loading every cycle %d"
          % (loading["gated"], loading["held"], loading["every cycle"]))

    print()
    print("register groups of %d bits or more" % GROUP_MIN_BITS)
    for group, bits in sorted(groups.items(), key=lambda item: (-item[1], item[0])):
        if bits >= GROUP_MIN_BITS:
            print("  %-58s %6d  %s" % (group, bits, group_unit[group]))

    for pattern in args.cone:
        cells_in_front = cone_cells(design, re.compile(pattern))
        print()
        print("logic in front of %s: %d cells" % (pattern, len(cells_in_front)))
        for label, count in Counter(units[index] for index in cells_in_front).most_common():
            print("  %-38s %8d" % (label, count))

    # FINDINGS
    if args.findings:
        wanted = set(design.masters)
        libraries = sorted(glob.glob(os.path.join(args.platform, "lib", "NLDM", "asap7sc7p5t_*LVT_TT_nldm_*.lib*")))
        if not libraries:
            fail("no Liberty files under %s" % args.platform)
        functions = read_liberty(libraries, wanted)
        missing = sorted(master for master in wanted
                         if cell_class(master) in ("logic", "inverters", "buffers") and kinds.get(master) != "BLOCK"
                         and master not in functions)
        if missing:
            fail("no Liberty function for %s" % " ".join(missing[:4]))
        print()
        constants = find_constants(design, functions)
        print("constant registers: %d, with %d cells that feed only them"
              % (len(constants), exclusive_cells(design, constants)))
        by_group = Counter()
        for index, kind in constants.items():
            by_group[(kind, units[index], group_of(design.names[index]))] += 1
        for (kind, unit, group), bits in sorted(by_group.items()):
            print("  %-22s %-32s %-52s %5d" % (kind, unit, group, bits))

        unread = find_unread(design)
        print("registers never read: %d" % len(unread))
        for group, bits in sorted(Counter(group_of(design.names[index]) for index in unread).items()):
            print("  %-60s %5d" % (group, bits))

        copies = find_copies(design)
        spare = [index for indexes in copies for index in sorted(indexes)[1:] if index not in constants]
        print("registers that copy another: %d, %d of them not constant, with %d cells that feed only those"
              % (sum(len(indexes) - 1 for indexes in copies), len(spare), exclusive_cells(design, spare)))
        for indexes in sorted(copies, key=lambda indexes: design.names[min(indexes)]):
            print("  " + "  ".join(design.names[index].split("$")[0] for index in sorted(indexes)))

        # Window entry numbers are carried in 8 bits everywhere, for the
        # largest accepted depth.
        needed = depth.bit_length()
        wide = [index for index, name in enumerate(design.names)
                if design.is_register(index) and ENTRY_NUMBERS.match(name)
                and int(re.search(r"\[(\d+)\]\$", name).group(1)) >= needed]
        print("entry-number bits %d and up at depth %d: %d registers, %d of them counted above"
              % (needed, depth, len(wide),
                 sum(1 for index in wide if index in constants or index in set(spare))))
        for group, bits in sorted(Counter(group_of(design.names[index]) for index in wide).items()):
            print("  %-60s %5d" % (group, bits))
        idle = set(constants) | set(spare) | set(unread) | set(wide)
        print("all of these: %d registers, with %d cells that feed only them"
              % (len(idle), exclusive_cells(design, idle)))

    if not args.def_file:
        return 0

    # PLACED CELLS
    components = read_def(args.def_file)
    synthesized = {design.names[index]: design.masters[index]
                   for index in range(len(design.names)) if not design.is_macro(index)}
    table = {name: Counter() for name in CLASSES}
    origins = Counter()
    skipped = Counter()
    placed = 0
    for name, master in components.items():
        kind = kinds.get(master)
        if kind is None:
            fail("no LEF view of %s (%s)" % (master, name))
        if kind == "BLOCK" or re.match(r"(FILLER|DECAP|TAPCELL)", master):
            skipped["macros" if kind == "BLOCK" else "taps" if master.startswith("TAPCELL") else "fill and decap"] += 1
            continue
        placed += 1
        table[cell_class(master)]["placed"] += 1
        if name in synthesized:
            if cell_class(synthesized[name]) != cell_class(master):
                fail("%s changed class from %s to %s" % (name, synthesized[name], master))
            table[cell_class(master)]["kept"] += 1
        else:
            table[cell_class(master)]["added"] += 1
            origins[origin_of(name, master)] += 1
    for name, master in synthesized.items():
        table[cell_class(master)]["synthesized"] += 1
        if name not in components:
            table[cell_class(master)]["removed"] += 1
    print()
    print("layout %s" % args.def_file)
    print("%-14s %12s %9s %9s %9s" % ("class", "synthesized", "removed", "added", "placed"))
    for name in CLASSES:
        row = table[name]
        if row["synthesized"] - row["removed"] != row["kept"]:
            fail("%s: kept cells do not add up" % name)
        print("%-14s %12d %9d %9d %9d" % (name, row["synthesized"], -row["removed"], row["added"], row["placed"]))
    total = Counter()
    for row in table.values():
        total.update(row)
    print("%-14s %12d %9d %9d %9d"
          % ("total", total["synthesized"], -total["removed"], total["added"], total["placed"]))
    if total["synthesized"] - total["removed"] + total["added"] != placed:
        fail("synthesized, removed and added cells do not give the placed count")
    print()
    print("added cells by origin")
    for label in [label for label, pattern in ORIGINS] + [TIE_ORIGIN, OTHER_ORIGIN]:
        if origins[label]:
            print("  %-40s %7d" % (label, origins[label]))
    print("placed cells %d, not counted: %s" % (placed, ", ".join("%s %d" % item for item in sorted(skipped.items()))))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError) as error:
        print("  %s: %s" % (type(error).__name__, error))
        print("FAIL")
        sys.exit(1)
