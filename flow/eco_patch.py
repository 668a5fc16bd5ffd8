#!/usr/bin/env python3
# Metal-only patch: the logic that the start layout needs to match a resynthesized netlist, on spare gates

import argparse
import gzip
import math
import random
import re
import sys
from collections import defaultdict


def fail(message):
    print(f"eco-patch: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


# cell functions from Liberty

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in cells:
                continue
            body = block_body(text, match.end() - 1)
            cell = {"inputs": [], "outputs": {}, "kind": "comb"}
            if re.search(r"\bff\s*\(", body) or re.search(r"\blatch\s*\(", body):
                cell["kind"] = "seq"
            if "clock_gating_integrated_cell" in body:
                cell["kind"] = "icg"
            if re.search(r"\bmemory\s*\(", body) or name.startswith("fake"):
                cell["kind"] = "macro"
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_\[\]]+)\"?\s*\)\s*\{", body):
                pin_body = block_body(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    cell["inputs"].append(pin.group(1))
                elif direction.group(1) == "output":
                    cell["outputs"][pin.group(1)] = function.group(1) if function else None
            for bus in re.finditer(r"\bbus\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                bus_body = block_body(body, bus.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", bus_body)
                if direction and direction.group(1) == "output":
                    cell["outputs"][bus.group(1) + "[]"] = None
            cells[name] = cell
    return cells


def block_body(text, open_brace):
    depth = 0
    for brace in BRACE.finditer(text, open_brace):
        depth += 1 if brace.group() == "{" else -1
        if depth == 0:
            return text[open_brace + 1:brace.start()]
    fail("unbalanced braces in a Liberty file")


BRACE = re.compile(r"[{}]")


def compile_function(function, inputs):
    if function.strip() in ("1", "(1)"):
        return lambda v, mask: mask
    expression = function.replace("*", " & ").replace("+", " | ").replace("!", " ~ ")
    for token in re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression):
        if token not in inputs:
            fail(f"function '{function}' names {token}, which is no input")
    expression = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", r"v['\1']", expression)
    return eval(f"lambda v, mask: ({expression}) & mask")


# gate-level Verilog, flat

def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", text, flags=re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = {}
    token = r"(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)"
    for match in re.finditer(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+" + token + r"\s*\((.*?)\);", text, flags=re.M | re.S):
        master, name, body = match.group(1), plain(match.group(2)), match.group(3)
        if master in ("module", "input", "output", "wire", "inout"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)", body):
            if net:
                pins[pin] = plain(net)
        instances[name] = (master, pins)
    return ports, instances


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Design:
    def __init__(self, ports, instances, cells, skip_ports=()):
        self.ports, self.instances = ports, instances
        self.cells = cells
        self.driver = {}
        self.sinks = defaultdict(list)
        self.registers = {}
        self.gates = {}
        self.endpoints = {}
        for name, (master, pins) in self.instances.items():
            if master not in cells:
                if master.startswith(("TAPCELL", "FILLER", "DECAP")):
                    continue
                fail(f"no Liberty cell {master} for {name}")
            cell = cells[master]
            for pin, net in pins.items():
                if pin in cell["outputs"] or re.sub(r"\[\d+\]$", "[]", pin) in cell["outputs"]:
                    self.driver[net] = (name, pin)
                else:
                    self.sinks[net].append((name, pin))
            if cell["kind"] == "seq":
                self.registers[name] = pins
                self.endpoints[("D", name)] = pins.get("D")
            elif cell["kind"] == "icg":
                self.endpoints[("ENA", name)] = pins.get("ENA")
            elif cell["kind"] == "comb":
                self.gates[name] = (master, pins)
        for port, direction in self.ports.items():
            if direction == "output" and not any(re.fullmatch(pattern, port) for pattern in skip_ports):
                self.endpoints[("port", port)] = port
        self.order = self.topological_order()
        self.position = {name: index for index, name in enumerate(self.order)}

    def topological_order(self):
        indegree = {}
        for name, (master, pins) in self.gates.items():
            indegree[name] = sum(1 for pin in self.cells[master]["inputs"] if pins.get(pin) in self.driver
                                 and self.driver[pins[pin]][0] in self.gates)
        ready = [name for name, count in indegree.items() if count == 0]
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            master, pins = self.gates[name]
            for pin in self.cells[master]["outputs"]:
                for sink, _ in self.sinks.get(pins.get(pin), []):
                    if sink in indegree:
                        indegree[sink] -= 1
                        if indegree[sink] == 0:
                            ready.append(sink)
        if len(order) != len(self.gates):
            fail("combinational loop in the netlist")
        return order


# stimulus: every register, input port and macro output is a variable named alike in both designs

def group_of(name):
    name = re.sub(r"\$_.*$", "", name)
    return re.sub(r"\[\d+\]$", "", name)


class Stimulus:
    """Values of every register, port and macro output, a bit for each pattern. In each pattern a group of
    like-named registers is all 0, all 1, sparse, one-hot or dense, so that a wide vector is empty, or holds a
    single bit, often enough for the logic behind it to be exercised."""

    def __init__(self, seed, width):
        self.seed = seed
        self.width = width
        self.mask = (1 << width) - 1
        self.values = {}
        self.groups = {}
        self.one_hot = {}

    def group_modes(self, group):
        if group not in self.groups:
            rng = random.Random(f"{self.seed}:group:{group}")
            choice = [rng.getrandbits(self.width) for _ in range(4)]
            zero = choice[0] & choice[1]
            one = choice[0] & ~choice[1] & choice[2] & self.mask
            sparse = ~choice[0] & choice[1] & self.mask
            single = ((choice[0] & ~choice[1] & ~choice[2]) | (~choice[0] & ~choice[1] & choice[3])) & self.mask
            self.groups[group] = (zero, one, sparse, single)
        return self.groups[group]

    def single_bits(self, group, size, index):
        if group not in self.one_hot:
            rng = random.Random(f"{self.seed}:single:{group}")
            single = self.group_modes(group)[3]
            bits = defaultdict(int)
            for pattern, bit in enumerate(reversed(bin(single)[2:])):
                if bit == "1":
                    bits[rng.randrange(max(1, size))] |= 1 << pattern
            self.one_hot[group] = bits
        return self.one_hot[group].get(index % max(1, size), 0)

    def value(self, name, size_hint=32):
        if name not in self.values:
            rng = random.Random(f"{self.seed}:{name}")
            group = group_of(name)
            zero, one, sparse, single = self.group_modes(group)
            dense = rng.getrandbits(self.width)
            thin = self.mask
            for _ in range(max(1, int(math.log2(max(2, size_hint))))):
                thin &= rng.getrandbits(self.width)
            index = re.search(r"\[(\d+)\](?:\$_.*)?$", name)
            single_value = self.single_bits(group, size_hint, int(index.group(1)) if index else 0)
            value = (dense & ~zero & ~one & ~sparse & ~single) | one | (thin & sparse) | single_value
            self.values[name] = value & self.mask
        return self.values[name]


def simulate(design, stimulus, group_sizes, forced=None):
    mask = stimulus.mask
    value = {}
    for port, direction in design.ports.items():
        if direction == "input":
            value[port] = 0 if port.startswith("scan_en") else stimulus.value(port, group_sizes[group_of(port)])
    for name, (master, pins) in design.instances.items():
        cell = design.cells.get(master)
        if cell is None:
            continue
        if cell["kind"] == "seq":
            state = stimulus.value(name, group_sizes[group_of(name)])
            for pin, net in pins.items():
                if pin == "QN":
                    value[net] = ~state & mask
                elif pin == "Q":
                    value[net] = state
        elif cell["kind"] in ("macro", "icg"):
            for pin, net in pins.items():
                if pin in cell["outputs"] or re.sub(r"\[\d+\]$", "[]", pin) in cell["outputs"]:
                    value[net] = stimulus.value(f"{name}/{pin}", 2)
    if forced:
        value.update(forced.get("nets", {}))
    pin_override = forced.get("pins", {}) if forced else {}
    for name in design.order:
        master, pins = design.gates[name]
        cell = design.cells[master]
        inputs = {}
        for pin in cell["inputs"]:
            if (name, pin) in pin_override:
                inputs[pin] = pin_override[(name, pin)]
            else:
                inputs[pin] = value.get(pins.get(pin), 0)
        for pin, function in cell["outputs"].items():
            net = pins.get(pin)
            if net is None:
                continue
            if forced and net in forced.get("nets", {}):
                continue
            value[net] = cell["compiled"][pin](inputs, mask) if function is not None else 0
    return value


def endpoint_values(design, value):
    result = {}
    for key, net in design.endpoints.items():
        result[key] = value.get(net, 0) if net else 0
    return result


# fan-in and fan-out cones inside the logic

def fanin_nets(design, nets, limit=20000):
    seen = set()
    stack = list(nets)
    while stack and len(seen) < limit:
        net = stack.pop()
        if net in seen or net is None:
            continue
        seen.add(net)
        driver = design.driver.get(net)
        if driver and driver[0] in design.gates:
            master, pins = design.gates[driver[0]]
            for pin in design.cells[master]["inputs"]:
                stack.append(pins.get(pin))
    return seen


def downstream(design, net, sink=None):
    gates = set()
    stack = [sink] if sink else [gate for gate, _ in design.sinks.get(net, [])]
    while stack:
        gate = stack.pop()
        if gate in gates or gate not in design.gates:
            continue
        gates.add(gate)
        master, pins = design.gates[gate]
        for pin in design.cells[master]["outputs"]:
            for next_gate, _ in design.sinks.get(pins.get(pin), []):
                stack.append(next_gate)
    return gates


def cone_simulate(design, base, gates, mask, net=None, net_value=None, pin=None, pin_value=None):
    value = dict()
    if net is not None:
        value[net] = net_value
    for name in sorted(gates, key=design.position.get):
        master, pins = design.gates[name]
        cell = design.cells[master]
        inputs = {}
        for input_pin in cell["inputs"]:
            if pin is not None and (name, input_pin) == pin:
                inputs[input_pin] = pin_value
            else:
                source = pins.get(input_pin)
                inputs[input_pin] = value[source] if source in value else base.get(source, 0)
        for output_pin, function in cell["outputs"].items():
            output = pins.get(output_pin)
            if output is not None:
                value[output] = cell["compiled"][output_pin](inputs, mask) if function is not None else 0
    return value


# spare-gate functions that the patch may use; each maps to one spare cell and its pins
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="netlist of the start layout")
    parser.add_argument("--start-def", required=True, help="DEF of the start layout")
    parser.add_argument("--target", required=True, help="resynthesized netlist of the new RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--patch", help="the patch to write")
    parser.add_argument("--report", required=True)
    parser.add_argument("--timing", required=True, help="setup slack and arrival of each pin of the start layout")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--width", type=int, default=16384)
    parser.add_argument("--rounds", type=int, default=4)
    parser.add_argument("--check-patch", default=None,
                        help="only apply this patch to the start and compare it with the target; --patch is not written")
    args = parser.parse_args()
    if not args.patch and not args.check_patch:
        fail("give --patch, or --check-patch to check one")

    cells = read_liberty(args.liberty)
    for name, cell in cells.items():
        cell["compiled"] = {pin: compile_function(function, cell["inputs"])
                            for pin, function in cell["outputs"].items()
                            if function is not None and cell["kind"] == "comb"}
    # Scan outputs are stitched after synthesis, so the resynthesized netlist has none to compare.
    skip_ports = [r"scan_out.*"]
    start_ports, start_instances = read_netlist(args.start)
    start = Design(start_ports, start_instances, cells, skip_ports)
    target = Design(*read_netlist(args.target), cells, skip_ports)
    report = open(args.report, "w")

    def say(line):
        print(line)
        report.write(line + "\n")

    # registers and ports that both designs share
    shared = set(start.endpoints) & set(target.endpoints)
    only_start = sorted(key for key in start.endpoints if key not in target.endpoints
                        and not key[1].startswith("spare_"))
    only_target = sorted(key for key in target.endpoints if key not in start.endpoints)
    say(f"eco-patch: {len(start.registers)} registers in the start, {len(target.registers)} in the target, "
        f"{len(shared)} endpoints shared, {len(only_start)} in the start only, {len(only_target)} in the target only")
    for key in (only_start + only_target)[:20]:
        say(f"eco-patch: endpoint in one design only: {key[0]} {key[1]}")

    group_sizes = defaultdict(int)
    for name in list(start.registers) + list(start.ports):
        group_sizes[group_of(name)] += 1

    # Stimulus rounds: the first finds the changed endpoints and the patch, and the others, on other seeds,
    # must agree with every patch that it finds.
    rounds = []
    for index in range(args.rounds):
        stimulus = Stimulus(f"{args.seed}:{index}", args.width)
        start_value = simulate(start, stimulus, group_sizes)
        target_ends = endpoint_values(target, simulate(target, stimulus, group_sizes))
        rounds.append((stimulus.mask, start_value, target_ends))
    mask, start_value, target_ends = rounds[0]

    # The whole patch, applied to the start netlist, must give every shared endpoint the target's value on
    # every pattern of every round; otherwise no patch is written.
    def check_patch(lines):
        patched = {name: (master, dict(pins)) for name, (master, pins) in start_instances.items()}
        for line in lines:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "use" and len(words) == 2:
                if words[1].replace("\\", "") not in patched:
                    fail(f"the patch names no instance of the start: {line}")
                continue
            if words[0] != "connect" or len(words) != 4:
                fail(f"unreadable patch line: {line}")
            name, pin, net_name = (plain(word.replace("\\", "")) for word in words[1:])
            if name not in patched:
                fail(f"the patch names no instance of the start: {line}")
            master = patched[name][0]
            if master in cells and pin not in cells[master]["inputs"] and pin not in cells[master]["outputs"]:
                fail(f"{master} has no pin {pin}: {line}")
            patched[name][1][pin] = net_name
        checked = Design(start_ports, patched, cells, skip_ports)
        mismatches = 0
        for index in range(args.rounds):
            stimulus = Stimulus(f"{args.seed}:{index}", args.width)
            round_mask, _, ends = rounds[index]
            values = endpoint_values(checked, simulate(checked, stimulus, group_sizes))
            for key in sorted(shared):
                differing = ((values[key] ^ ends[key]) & round_mask).bit_count()
                if differing:
                    mismatches += 1
                    say(f"eco-patch: the patched start differs from the target at {key[0]} {key[1]} on {differing} "
                        f"patterns of round {index}")
        if mismatches:
            fail(f"the patched start differs from the target at {mismatches} endpoints")
        say(f"eco-patch: the patched start equals the target at all {len(shared)} shared endpoints on "
            f"{args.rounds} x {args.width} patterns")

    if args.check_patch:
        check_patch([line.rstrip("\n") for line in open(args.check_patch)])
        report.close()
        return

    # endpoints whose function differs
    changed = []
    for key in sorted(shared):
        net = start.endpoints[key]
        differing = sum(((value.get(net, 0) ^ ends[key]) & round_mask).bit_count()
                        for round_mask, value, ends in rounds)
        if differing:
            changed.append(key)
            say(f"eco-patch: differs: {key[0]} {key[1]} on {differing} of {args.rounds * args.width} patterns")
    say(f"eco-patch: {len(changed)} endpoints differ")
    if not changed:
        fail("no endpoint differs, so there is nothing to patch")

    def care_sets(point, round_index, base=None):
        net, sink, gates, affected = point
        round_mask, value_base, ends = rounds[round_index]
        value_base = base if base is not None else value_base
        allowed = []
        for forced in (0, round_mask):
            if sink is None:
                value = cone_simulate(start, value_base, gates, round_mask, net=net, net_value=forced)
            else:
                value = cone_simulate(start, value_base, gates, round_mask, pin=sink, pin_value=forced)
            good = round_mask
            for key in affected:
                end_net = start.endpoints[key]
                end_value = value.get(end_net, value_base.get(end_net, 0))
                want = ends[key] if key in ends else value_base.get(end_net, 0)
                good &= ~(end_value ^ want) & round_mask
            allowed.append(good)
        if (allowed[0] | allowed[1]) != round_mask:
            return None
        return allowed[1] & ~allowed[0] & round_mask, allowed[0] & ~allowed[1] & round_mask

    # A fix joins the old signal of a point to up to three existing nets, some inverted:
    # "or": old | (a & b & c), on OR2, AO21 or AO32; "and": old & (a | b | c), on AND2, OA211 or OA331;
    # "net": the point takes an existing net, with no gate.
    def operand_value(operand, value_base, round_mask):
        net, inverted = operand
        value = value_base.get(net, 0)
        return ~value & round_mask if inverted else value

    def fixed_value(fix, value_base, round_mask, old):
        kind, operands = fix
        values = [operand_value(operand, value_base, round_mask) for operand in operands]
        if kind == "net":
            return values[0]
        if kind == "or":
            term = round_mask
            for value in values:
                term &= value
            return old | term
        term = 0
        for value in values:
            term |= value
        return old & term

    # Timing of the start layout at the slow corner: a fix's estimated slack is the time required at its point
    # less the arrival of its latest operand and the delay of its spare gates.
    pin_timing = {}
    with open(args.timing) as handle:
        for line in handle:
            pin, slack, arrival = line.rstrip("\n").split("\t")
            pin_timing[pin] = (float(slack), float(arrival))

    def arrival_of(net):
        driver = start.driver.get(net)
        if driver is None:
            return 0.0
        return pin_timing.get(f"{driver[0]}/{driver[1]}", (0.0, 0.0))[1]

    def required_at(net, sink):
        if sink:
            slack, arrival = pin_timing.get(f"{sink[0]}/{sink[1]}", (1e9, 0.0))
        else:
            driver = start.driver.get(net)
            slack, arrival = pin_timing.get(f"{driver[0]}/{driver[1]}", (1e9, 0.0))
        return slack + arrival

    gate_ps = 45.0
    inverter_ps = 25.0
    wire_ps = 10.0

    def fix_arrival(fix):
        kind, operands = fix
        latest = max(arrival_of(other) + (inverter_ps if inverted else 0.0) for other, inverted in operands)
        return latest + wire_ps + (0.0 if kind == "net" else gate_ps)

    operands_by_arrival = sorted((net for net in start.driver if net in start_value), key=lambda net: (arrival_of(net), net))
    arrival_limits = (350, 400, 450, 500, 550, 600, 650, 700, 800, 1e9)

    def find_fix(point, care):
        net, sink, gates, affected = point
        on, off = care
        old = start_value.get(net, 0)
        reached = point_reach[id(point)]
        for limit in arrival_limits:
            pool = [other for other in operands_by_arrival if arrival_of(other) <= limit]
            pool = [other for other in pool if other != net and other not in reached]
            for other in pool:
                value = start_value[other]
                if on & ~value == 0 and off & value == 0:
                    return ("net", [(other, False)]), fix_arrival(("net", [(other, False)]))
            best = None
            for kind in ("or", "and"):
                if kind == "or":
                    if off & old:
                        continue
                    need, avoid = on & ~old, off
                else:
                    if on & ~old:
                        continue
                    need, avoid = on, off & old
                operands = []
                term = mask if kind == "or" else 0
                for _ in range(3):
                    if kind == "or" and term & avoid == 0 or kind == "and" and term & need == need:
                        break
                    choice = None
                    for other in pool:
                        for inverted in (False, True):
                            if inverted and any(flag for _, flag in operands):
                                continue
                            value = start_value[other]
                            value = ~value & mask if inverted else value
                            if kind == "or":
                                if need & ~value:
                                    continue
                                score = (term & value & avoid).bit_count()
                            else:
                                if value & avoid:
                                    continue
                                score = -((term | value) & need).bit_count()
                            if choice is None or score < choice[0]:
                                choice = (score, other, inverted)
                    if choice is None:
                        break
                    operands.append((choice[1], choice[2]))
                    value = start_value[choice[1]]
                    value = ~value & mask if choice[2] else value
                    term = term & value if kind == "or" else term | value
                done = term & avoid == 0 if kind == "or" else term & need == need
                if operands and done:
                    fix = (kind, operands)
                    if all(validates(point, fix, index) for index in range(1, args.rounds)):
                        levels = fix_arrival(fix)
                        if best is None or (len(operands), levels) < (len(best[0][1]), best[1]):
                            best = (fix, levels)
            if best:
                return best
        return None

    def validates(point, fix, index):
        care = care_sets(point, index)
        if care is None:
            return False
        round_mask, value_base, _ = rounds[index]
        result = fixed_value(fix, value_base, round_mask, value_base.get(point[0], 0))
        return not (care[0] & ~result or care[1] & result)

    # feasible rectification points for each group of endpoints that share logic
    groups = defaultdict(list)
    for key in changed:
        groups[re.match(r"((?:u_slice\.)?(?:g_engine\[\d+\]|[^.]+))", key[1]).group(1)].append(key)

    endpoints_of = defaultdict(list)
    for key, end_net in start.endpoints.items():
        if end_net:
            endpoints_of[end_net].append(key)

    patches = []
    point_reach = {}
    for group, keys in sorted(groups.items()):
        key_set = set(keys)
        end_nets = [start.endpoints[key] for key in keys]
        cone = fanin_nets(start, end_nets)
        candidates = []
        for net in cone:
            if net in start.driver and start.driver[net][0] in start.gates:
                candidates.append((net, None))
            for sink in start.sinks.get(net, []):
                if sink[0] in start.gates and any(start.gates[sink[0]][1].get(pin) in cone
                                                  for pin in start.cells[start.gates[sink[0]][0]]["outputs"]):
                    candidates.append((net, sink))
        feasible = []
        for net, sink in sorted(candidates, key=lambda item: (item[0], str(item[1]))):
            gates = downstream(start, net, sink[0] if sink else None)
            reached = set()
            for gate in gates:
                master, pins = start.gates[gate]
                for pin in start.cells[master]["outputs"]:
                    reached.add(pins.get(pin))
            affected = [key for end_net in reached | ({net} if sink is None else set())
                        for key in endpoints_of.get(end_net, ())]
            fixed = key_set & set(affected)
            if not fixed or (set(affected) & set(changed)) - key_set:
                continue
            point = (net, sink, gates, affected)
            care = care_sets(point, 0)
            if care:
                point_reach[id(point)] = reached
                feasible.append((point, care, frozenset(fixed), reached, required_at(net, sink)))
        say(f"eco-patch: {group}: {len(keys)} endpoints, {len(cone)} nets in their cone, "
            f"{len(candidates)} candidate points, {len(feasible)} feasible")

        # Covers of the group by one point, or by two whose logic does not meet. A point whose old signal comes
        # straight from a register is taken first: there the fix replaces that register's value in the logic,
        # and random stimulus judges it more surely than deep inside the cone, where it passed fixes that a
        # register-by-register comparison then refused. Then the estimated slack of the paths that the patch makes decides: the
        # time required at the point in the start layout less the arrival of the fix, then fewer spare gates.
        covers = [(entry,) for entry in feasible if entry[2] == key_set]
        by_fixed = defaultdict(list)
        for entry in feasible:
            by_fixed[entry[2]].append(entry)
        for first_set, firsts in by_fixed.items():
            rest = key_set - first_set
            if not rest or first_set == key_set:
                continue
            for second in by_fixed.get(frozenset(rest), []):
                for first in firsts:
                    if (first[0][0] in second[3] or second[0][0] in first[3] or first[3] & second[3]
                            or set(first[0][3]) & set(second[0][3])):
                        continue
                    covers.append((first, second))
        fixes = {}

        def fix_of(entry):
            if id(entry) not in fixes:
                fixes[id(entry)] = find_fix(entry[0], entry[1])
            return fixes[id(entry)]

        # No fix arrives before the earliest operand, so a cover's slack is at most its least required time
        # less that arrival.
        earliest = arrival_of(operands_by_arrival[0]) + wire_ps if operands_by_arrival else 0.0

        def bound(cover):
            return min(entry[4] for entry in cover) - earliest

        best = None
        for cover in sorted(covers, key=lambda cover: (-bound(cover), len(cover))):
            if best and best[4] and bound(cover) < best[0]:
                break
            found = [fix_of(entry) for entry in cover]
            if not all(found):
                continue
            slack = min(entry[4] - fix[1] for fix, entry in zip(found, cover))
            gates = sum(0 if fix[0][0] == "net" else 1 + any(flag for _, flag in fix[0][1]) for fix in found)
            local = all(start.driver.get(entry[0][0], ("", ""))[0] in start.registers for entry in cover)
            if best is None or (not local, -slack, gates) < (not best[4], -best[0], best[1]):
                best = (slack, gates, cover, found, local)
        if not best:
            fail(f"{group}: no cover of one or two points takes a patch of up to three existing nets")
        say(f"eco-patch: {group}: {len(covers)} covers; the chosen one has an estimated slack of {best[0]:.0f} ps "
            f"with {best[1]} spare gates")
        chosen = [(entry[0], sorted(entry[2]), found[0], entry[4] - found[1], entry[1])
                  for entry, found in zip(best[2], best[3])]

        for point, fixed_keys, fix, levels, care in chosen:
            patches.append((group, fixed_keys, point[0], point[1], (fix, levels), len(point[3]), point, care))

    # spare clusters of the start layout, and places of the cells that the patch joins
    places = {}
    masters = {}
    with open(args.start_def) as handle:
        for line in handle:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+(?!PLACED|FIXED)\w+\s+\S+\s+)*\+\s+(?:PLACED|FIXED)\s+"
                             r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                name = match.group(1).replace("\\", "")
                places[name] = (int(match.group(3)), int(match.group(4)))
                masters[name] = match.group(2)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", open(args.start_def).read(4000)).group(1))
    free = defaultdict(list)
    for name in places:
        match = re.match(r"(spare_.*_\d+_\d+)_([A-Z0-9]+)$", name)
        if match and match.group(2) != "tie":
            free[match.group(2)].append((name, match.group(1)))

    # Joining later: where the point is an input of a chain of AND gates, each with one sink (buffers and pairs
    # of inverters pass), the old signal s is a conjunct of every net along the chain, so the fix's
    # (s | term) may join any of them in its place. The first AND gate of the chain takes a second copy of
    # one of its other inputs where s was, so that the chain computes the other conjuncts alone, and the
    # spare gate ANDs (s | term) onto the chain's net there: one OA211 for a term of one operand, an AO21 or
    # AO32 and an AND2 for more. The later net leaves the fix's operands off the chain's own gates; the
    # estimated slack decides between the point itself and each net of the chain.
    def gate_kind(master):
        cell = cells[master]
        outputs = [pin for pin, function in cell["outputs"].items() if function is not None]
        if cell["kind"] != "comb" or len(outputs) != 1 or not cell["inputs"]:
            return None
        inputs = cell["inputs"]
        table = [cell["compiled"][outputs[0]]({pin: (code >> index) & 1 for index, pin in enumerate(inputs)}, 1)
                 for code in range(1 << len(inputs))]
        full = (1 << len(inputs)) - 1
        if all(value == (1 if code == full else 0) for code, value in enumerate(table)):
            return "and"
        if len(inputs) == 1 and table == [1, 0]:
            return "inv"
        return None

    def output_net(gate):
        master, pins = start.gates[gate]
        for pin in cells[master]["outputs"]:
            if pins.get(pin):
                return pins[pin]
        return None

    def conjunct_chain(net, sink):
        first, positions, path = None, [], []
        carrying, (gate, _), parity = net, sink, 0
        while gate in start.gates:
            master, pins = start.gates[gate]
            kind = gate_kind(master)
            if kind is None or (kind == "and" and parity):
                break
            out = output_net(gate)
            if out is None:
                break
            path.append(gate)
            if kind == "inv":
                parity ^= 1
            elif len(cells[master]["inputs"]) > 1 and first is None:
                carried = [pin for pin in cells[master]["inputs"] if pins.get(pin) == carrying]
                others = [pins[pin] for pin in cells[master]["inputs"] if pins.get(pin) and pins[pin] != carrying]
                if not carried or not others:
                    break
                first = (gate, carried, others)
            sinks = start.sinks.get(out, [])
            if not parity and first is not None and out not in start.ports and sinks:
                positions.append((out, sinks[0] if len(sinks) == 1 else None, list(path)))
            if out in start.ports or len(sinks) != 1:
                break
            carrying, (gate, _) = out, sinks[0]
        return first, positions

    def later_arrival(fix, s_net, chain_net):
        kind, operands = fix
        term = max(arrival_of(other) + (inverter_ps if inverted else 0.0) for other, inverted in operands)
        if len(operands) == 1:
            return max(term, arrival_of(s_net), arrival_of(chain_net)) + wire_ps + gate_ps
        return max(max(term, arrival_of(s_net)) + gate_ps, arrival_of(chain_net)) + wire_ps + gate_ps

    # Spare gates that a join takes: its own gate or gates and the inverter of an operand.
    def join_gates(term, later):
        kind, operands = term
        inverters = sum(1 for _, inverted in operands if inverted)
        if len(operands) == 1 or not later:
            return 1 + inverters
        return 2 + inverters

    # Rebuilding a late term: where the one operand of a join arrives late because its logic is deep or wanders
    # over the layout, and its function over the registers and ports of its cone is a conjunction of their
    # values, some inverted (such as a zero test of a register field), the term is built again on spare gates
    # from those register outputs, near them. The old signal s then joins each partial conjunction p as
    # (s | p), since s | (p1 & p2) = (s | p1) & (s | p2), so that no spare inverter and no level for s is needed.
    def leaf_cube(operands, s_net, limit=20):
        gates, leaves, stack, seen = [], [], [other for other, _ in operands] + [s_net], set()
        while stack:
            net = stack.pop()
            if net in seen or net is None:
                continue
            seen.add(net)
            driver = start.driver.get(net)
            if driver and driver[0] in start.gates:
                gates.append(driver[0])
                master, pins = start.gates[driver[0]]
                stack.extend(pins.get(pin) for pin in cells[master]["inputs"])
            else:
                leaves.append(net)
            if len(leaves) > limit or len(gates) > 400:
                return None
        leaves.sort()
        width = 1 << len(leaves)
        full = (1 << width) - 1
        value = {}
        for index, leaf in enumerate(leaves):
            period = 1 << (index + 1)
            block = ((1 << (1 << index)) - 1) << (1 << index)
            pattern = block
            span = period
            while span < width:
                pattern |= pattern << span
                span *= 2
            value[leaf] = pattern & full
        for gate in sorted(set(gates), key=start.position.get):
            master, pins = start.gates[gate]
            inputs = {pin: value.get(pins.get(pin), 0) for pin in cells[master]["inputs"]}
            for pin, function in cells[master]["outputs"].items():
                if pins.get(pin) is not None and function is not None:
                    value[pins[pin]] = cells[master]["compiled"][pin](inputs, full)
        term = full
        for other, inverted in operands:
            term &= value[other] ^ (full if inverted else 0)
        if term == 0:
            return None
        literals = []
        cube = full
        for leaf in leaves:
            if term & ~value[leaf] & full == 0:
                literals.append((leaf, True))
                cube &= value[leaf]
            elif term & value[leaf] == 0:
                literals.append((leaf, False))
                cube &= ~value[leaf] & full
        if cube != term:
            return None
        # literals that s covers: s | (l & rest) = s | rest wherever l is 1 whenever s is 0
        old = value[s_net]
        for literal in list(literals):
            rest = full
            for leaf, positive in literals:
                if (leaf, positive) != literal:
                    rest &= value[leaf] if positive else ~value[leaf] & full
            if old | rest == old | term:
                literals.remove(literal)
                term = rest
        return literals

    # the net that carries a literal: the leaf itself, or the earliest inverter of it for an inverted one
    def literal_net(leaf, positive):
        if positive:
            return leaf
        choices = []
        for gate, _ in start.sinks.get(leaf, []):
            if gate in start.gates and gate_kind(start.gates[gate][0]) == "inv":
                out = output_net(gate)
                if out and out not in start.ports:
                    choices.append((arrival_of(out), out))
        return min(choices)[1] if choices else None

    def place_of_net(net):
        driver = start.driver.get(net)
        return places.get(driver[0]) if driver else None

    # A rebuilt term's gates are timed by form, with their wires by the strength of the cell that drives them:
    # the spares AND2, OR2 and OA211 are x2 cells, the others x1, and so are the register outputs that the
    # term taps. A tap's wire also slows the register's other paths; the ECO's own timing shows those.
    strong_forms = ("OA211", "AND2", "OR2")
    form_ps = {"OA211": 50.0, "AND2": 45.0, "OR2": 45.0, "AO21": 55.0, "AO32": 65.0, "OA331": 70.0, "OA332": 75.0}

    def wire_delay(a, b, strong=False):
        if a is None or b is None:
            return wire_ps
        return wire_ps + (0.6 if strong else 1.0) * (abs(a[0] - b[0]) + abs(a[1] - b[1])) / units

    # Each spare gate serves as an AND of up to three inputs; in the roles "or2" and "or3" it also ORs the
    # conjunction of its inputs with s, and the final gate ORs its first input with s. Pins that a form leaves
    # out stay on the cluster's tie-low; an input left over takes a copy of another.
    plain_pins = {"OA211": ["A1", "B", "C"], "AO32": ["A1", "A2", "A3"], "OA331": ["A1", "B1", "C1"],
                  "OA332": ["A1", "B1", "C1"], "AND2": ["A", "B"], "AO21": ["A1", "A2"]}

    def rebuild_gate_pins(form, role, inputs, s_net):
        if role in ("and3", "and2"):
            names = plain_pins[form]
            return {pin: inputs[index % len(inputs)] for index, pin in enumerate(names)}
        if role in ("or2", "or3"):
            three = [inputs[index % len(inputs)] for index in range(3)]
            if form == "AO21":
                return {"A1": inputs[0], "A2": inputs[1 % len(inputs)], "B": s_net}
            if form == "AO32":
                return {"A1": three[0], "A2": three[1], "A3": three[2], "B1": s_net, "B2": s_net}
            return {"A1": s_net, "A2": three[0], "B1": s_net, "B2": three[1], "C1": s_net, "C2": three[2]}
        if role == "final1":
            return {"A1": s_net, "A2": inputs[0], "B": inputs[1], "C": inputs[2]}
        if role == "final2":
            if form == "OA331":
                return {"A1": s_net, "A2": inputs[0], "B1": s_net, "B2": inputs[1], "C1": inputs[2]}
            return {"A1": s_net, "A2": inputs[0], "B1": s_net, "B2": inputs[1], "C1": inputs[2]}
        fail(f"no pins for the role {role}")

    role_forms = {"and3": ["OA211", "AO32", "OA331", "OA332"],
                  "and2": ["AND2", "AO21", "OA211", "AO32", "OA331", "OA332"],
                  "or2": ["AO21", "AO32", "OA332"], "or3": ["AO32", "OA332"],
                  "final1": ["OA211"], "final2": ["OA331", "OA332"]}

    # The tree for one join: literals grouped by place (each within 15 um of another of its group), each group
    # ANDed in threes near its registers, and the groups farthest from the join reduced further until at most
    # four partial conjunctions remain. The latest partial meets s on the final OA211, whose other inputs are
    # the chain's net and the side gate (an AO21 or AO32 with s on B, or an OA332 with s in each sum) of the
    # other partials; two partials take an OA331 instead. Each gate is the nearest free one of its role's forms, the final gate first, then the
    # side gate, then the partial conjunctions from the join outwards.
    def rebuild_tree(literals, s_net, chain_net, moved, pool):
        pool = {kind: list(entries) for kind, entries in pool.items()}
        sink_places = [places[gate] for gate, _ in moved if gate in places]
        if not sink_places:
            return None
        final_at = (sum(point[0] for point in sink_places) / len(sink_places),
                    sum(point[1] for point in sink_places) / len(sink_places))
        # The chain's net keeps its driver and its wire to the moved sinks, so the chain arrives at the final
        # gate when it arrived at them, and the final gate's output must meet the least time they require.
        sink_timing = [pin_timing.get(f"{gate}/{pin}") for gate, pin in moved]
        if any(entry is None for entry in sink_timing):
            return None
        chain_arrival = max(arrival for _, arrival in sink_timing)
        required = min(slack + arrival for slack, arrival in sink_timing)
        radius = 15 * units

        def distance(a, b):
            return abs(a[0] - b[0]) + abs(a[1] - b[1])

        def centre(points):
            return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))

        def source_place(member):
            return member.get("place") or member["at"]

        items = [{"net": net, "at": place_of_net(net), "arrival": arrival_of(net)} for net in literals]
        if any(item["at"] is None for item in items):
            return None
        groups = []
        for item in sorted(items, key=lambda item: item["net"]):
            near = [group for group in groups if any(distance(item["at"], other["at"]) <= radius for other in group)]
            merged = [item]
            for group in near:
                merged += group
                groups.remove(group)
            groups.append(merged)

        planned = []

        def conjoin(members):
            members = sorted(members, key=lambda item: -distance(item["at"], final_at))
            partials = []
            while members:
                first = members.pop(0)
                members.sort(key=lambda item: distance(item["at"], first["at"]))
                chunk = [first] + members[:2]
                del members[:2]
                if len(chunk) == 1:
                    partials.append(chunk[0])
                    continue
                gate = {"role": "and3" if len(chunk) == 3 else "and2", "inputs": chunk,
                        "at": centre([member["at"] for member in chunk])}
                planned.append(gate)
                partials.append(gate)
            return partials

        partial_groups = [conjoin(group) for group in groups]
        while sum(len(group) for group in partial_groups) > 4:
            wide = [group for group in partial_groups if len(group) > 1]
            if not wide:
                return None
            group = max(wide, key=lambda group: (distance(centre([member["at"] for member in group]), final_at),
                                                 len(group)))
            partial_groups[partial_groups.index(group)] = conjoin(group)
        partials = [member for group in partial_groups for member in group]

        def timing(gates):
            for gate in gates:
                gate["arrival"] = max(member["arrival"] + wire_delay(source_place(member), source_place(gate),
                                                                     member.get("form") in strong_forms or
                                                                     member.get("strong", False))
                                      for member in gate["inputs"]) + form_ps.get(gate.get("form"), gate_ps)

        # the latest partial, by the places planned so far, takes the final gate's own input
        timing(planned)
        partials.sort(key=lambda member: -member["arrival"])
        s_item = {"net": s_net, "at": place_of_net(s_net), "arrival": arrival_of(s_net)}
        chain_item = {"net": chain_net, "at": final_at, "arrival": chain_arrival, "strong": True}
        if s_item["at"] is None:
            return None
        final = {"role": "final2" if len(partials) == 2 else "final1", "at": final_at}
        side = None
        if len(partials) == 2:
            final["inputs"] = [partials[0], partials[1], chain_item]
        elif len(partials) == 1:
            final["inputs"] = [partials[0], chain_item, chain_item]
        else:
            side = {"role": "or2" if len(partials) == 3 else "or3", "inputs": partials[1:],
                    "at": centre([member["at"] for member in partials[1:]] + [s_item["at"]])}
            final["inputs"] = [partials[0], chain_item, side]

        for gate in [final] + ([side] if side else []) + list(reversed(planned)):
            best = None
            for rank, form in enumerate(role_forms[gate["role"]]):
                for name, cluster in pool.get(form, []):
                    key = (distance(places[name], gate["at"]), rank, name)
                    if best is None or key < best[0]:
                        best = (key, name, cluster, form)
            if best is None:
                return None
            _, name, cluster, form = best
            pool[form].remove((name, cluster))
            gate.update(name=name, cluster=cluster, form=form, place=places[name], net=f"eco_b_{name}")
        timing(planned)
        if side:
            side["inputs"] = side["inputs"] + [s_item]
            timing([side])
            side["inputs"] = side["inputs"][:-1]
        final["inputs"] = final["inputs"] + [s_item]
        timing([final])
        final["inputs"] = final["inputs"][:-1]
        slack = required - final["arrival"] - wire_delay(final["place"], final_at, final["form"] in strong_forms)
        gates = list(planned) + ([side] if side else []) + [final]
        return {"gates": gates, "final": final, "pool": pool, "slack": slack}

    def rebuild_lines(tree, s_net):
        lines, notes = [], []
        for gate in tree["gates"]:
            nets = [member["net"] for member in gate["inputs"]]
            pins = rebuild_gate_pins(gate["form"], gate["role"], nets, s_net)
            lines.append(f"use {escape(gate['name'])}")
            for pin, net in pins.items():
                lines.append(f"connect {escape(gate['name'])} {pin} {escape(net)}")
            lines.append(f"connect {escape(gate['name'])} Y {escape(gate['net'])}")
            far_um = max(abs(gate["place"][0] - (member.get("place") or member["at"])[0]) +
                         abs(gate["place"][1] - (member.get("place") or member["at"])[1])
                         for member in gate["inputs"]) / units
            notes.append(f"{gate['form']} of cluster {gate['cluster']} as {gate['role']} of {' '.join(nets)}, "
                         f"{far_um:.1f} um from its farthest input, estimated arrival {gate['arrival']:.0f} ps")
        return lines, notes

    # Of the joins whose estimated slack is at least 5 ps, the one with the fewest spare gates is taken (then
    # the most slack); where none reaches 5 ps, the one with the most slack.
    enough_ps = 5.0
    joined = []
    for group, keys, net, sink, (fix, levels), affected, point, care in patches:
        entry = (group, keys, net, sink, (fix, levels), affected, None)
        if fix[0] == "or" and sink is not None:
            first, positions = conjunct_chain(net, sink)
            options = [(levels, join_gates(fix, False), None, None, [], fix)]
            for out, out_sink, path in positions if first else ():
                slack = required_at(out, out_sink) - later_arrival(fix, net, out)
                options.append((slack, join_gates(fix, True), out, out_sink, path, fix))
            enough = [option for option in options if option[0] >= enough_ps]
            # where no join of the term itself reaches 5 ps, the term rebuilt from the registers of its cone
            if not enough and first:
                literals = leaf_cube(fix[1], net)
                nets = [literal_net(leaf, positive) for leaf, positive in literals] if literals else []
                reached = point_reach[id(point)]
                if nets and all(other and other not in reached and other != net for other in nets):
                    term_names = " ".join(("!" if inverted else "") + other for other, inverted in fix[1])
                    say(f"eco-patch: {group}: the term {term_names} is the conjunction of {len(nets)} register "
                        f"outputs beside the old signal: {' '.join(nets)}")
                    for out, out_sink, path in positions:
                        moved = [out_sink] if out_sink else list(start.sinks.get(out, []))
                        tree = rebuild_tree(nets, net, out, moved, free)
                        if tree:
                            options.append((tree["slack"], len(tree["gates"]), out, out_sink, path, ("rebuild", nets)))
                enough = [option for option in options if option[0] >= enough_ps]
            if enough:
                best = min(enough, key=lambda option: (option[1], -option[0]))
            else:
                best = max(options, key=lambda option: (option[0], -option[1]))
            if best[2] is not None:
                slack, gates, out, out_sink, path, term = best
                if term[0] == "rebuild":
                    names = f"rebuilt from {len(term[1])} register outputs"
                else:
                    names = " ".join(("!" if inverted else "") + other for other, inverted in term[1])
                say(f"eco-patch: {group}: the fix at {sink[0]}/{sink[1]} joins {len(path)} gates later, at net {out}, "
                    f"with the term {names} on {gates} spare gates: estimated slack {slack:.0f} ps against "
                    f"{levels:.0f} ps at the point")
                entry = (group, keys, net, sink, (term, slack), affected, (first, out, out_sink))
        joined.append(entry)
    patches = joined

    # spare cell and pins of each fix: the operands first, the old signal on the remaining inputs
    cells_of = {("or", 1): ("OR2", ["B"], ["A"]), ("or", 2): ("AO21", ["A1", "A2"], ["B"]),
                ("or", 3): ("AO32", ["A1", "A2", "A3"], ["B1", "B2"]),
                ("and", 1): ("AND2", ["B"], ["A"]), ("and", 2): ("OA211", ["A1", "A2"], ["B", "C"]),
                ("and", 3): ("OA331", ["A1", "A2", "A3"], ["B1", "B2", "B3", "C1"])}

    lines = ["# metal-only patch, written by flow/eco_patch.py from the start layout and the resynthesized netlist"]
    for group, keys, net, sink, (fix, levels), affected, later in patches:
        kind, operands = fix
        where = f"{net} at {sink[0]}/{sink[1]}" if sink else f"net {net}"
        registers = sorted({group_of(key[1]) for key in keys})
        lines.append(f"# {group}: {len(keys)} endpoints, of {' '.join(registers)}")
        if later:
            (first_gate, carried, others), out, out_sink = later
            moved = [out_sink] if out_sink else list(start.sinks.get(out, []))
        else:
            moved = [sink] if sink else list(start.sinks.get(net, []))
        if kind == "rebuild":
            (first_gate, carried, others), out, out_sink = later
            tree = rebuild_tree(operands, net, out, moved, free)
            if not tree:
                fail(f"{group}: the rebuilt term no longer finds its spare gates")
            free.clear()
            free.update(tree["pool"])
            say(f"eco-patch: {group}: {where} leaves {first_gate}, whose pin {' '.join(carried)} takes its input "
                f"{others[0]} again; (old signal | the conjunction of {len(operands)} register outputs) joins net "
                f"{out} on {len(tree['gates'])} spare gates; {len(keys)} endpoints behind it, estimated slack "
                f"{levels:.0f} ps")
            for pin in carried:
                lines.append(f"connect {escape(first_gate)} {pin} {escape(others[0])}")
            gate_lines, notes = rebuild_lines(tree, net)
            for note in notes:
                say(f"eco-patch: {group}:   {note}")
            lines += gate_lines
            for moved_gate, pin in moved:
                lines.append(f"connect {escape(moved_gate)} {pin} {escape(tree['final']['net'])}")
            continue
        names = " ".join(("!" if inverted else "") + other for other, inverted in operands)
        if kind == "net":
            say(f"eco-patch: {group}: {where} takes the existing net {names}, no spare gate; "
                f"{len(keys)} endpoints behind it, estimated slack {levels:.0f} ps")
            for gate, pin in moved:
                lines.append(f"connect {escape(gate)} {pin} {escape(operands[0][0])}")
            continue

        # spare forms: at the point, the fix's own gate; later on the chain, (s | term) AND the chain's net
        if later and len(operands) == 1:
            forms = ["OA211"]
        elif later:
            forms = [cells_of[("or", len(operands))][0], "AND2"]
        else:
            forms = [cells_of[(kind, len(operands))][0]]
        kinds = forms + (["INV"] if any(inverted for _, inverted in operands) else [])

        # the nearest cluster that still has every spare the fix needs: at the point, nearest the cells that the
        # fix joins; later on the chain, nearest the chain net's driver and its sinks, since the join lies on the
        # chain's own path, whose slack decided the place, and the old signal and the operands arrive earlier
        driver = start.driver.get(net)
        if later:
            joined = [start.driver[out][0]] + [gate for gate, _ in moved]
        else:
            joined = [driver[0]] if driver else []
            joined += [gate for gate, _ in moved]
            joined += [start.driver[other][0] for other, _ in operands if other in start.driver]
        points = [places[name] for name in joined if name in places]
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        form = forms[0]
        clusters = sorted({cluster for _, cluster in free[form]},
                          key=lambda cluster: math.hypot(places[f"{cluster}_{form}"][0] - x,
                                                         places[f"{cluster}_{form}"][1] - y))
        clusters = [cluster for cluster in clusters
                    if all((f"{cluster}_{kind_name}", cluster) in free[kind_name] for kind_name in kinds)]
        if not clusters:
            fail(f"{group}: no cluster has a free {' and '.join(kinds)}")
        cluster = clusters[0]
        gate = f"{cluster}_{form}"
        for kind_name in kinds:
            free[kind_name].remove((f"{cluster}_{kind_name}", cluster))
        distance = math.hypot(places[gate][0] - x, places[gate][1] - y) / units
        sources = []
        for other, inverted in operands:
            if inverted:
                inverter = f"{cluster}_INV"
                lines.append(f"use {escape(inverter)}")
                lines.append(f"connect {escape(inverter)} A {escape(other)}")
                lines.append(f"connect {escape(inverter)} Y eco_b_{escape(inverter)}")
                sources.append(f"eco_b_{inverter}")
            else:
                sources.append(other)
        if not later:
            form, operand_pins, old_pins = cells_of[(kind, len(operands))]
            new_net = f"eco_b_{gate}"
            say(f"eco-patch: {group}: {where} becomes {form} of the old signal and {names}, on cluster {cluster}, "
                f"{distance:.1f} um from the centre of the {len(points)} cells it joins; {len(keys)} endpoints "
                f"behind it, estimated slack {levels:.0f} ps")
            lines.append(f"use {escape(gate)}")
            for pin, source in zip(operand_pins, sources):
                lines.append(f"connect {escape(gate)} {pin} {escape(source)}")
            for pin in old_pins:
                lines.append(f"connect {escape(gate)} {pin} {escape(net)}")
            lines.append(f"connect {escape(gate)} Y {escape(new_net)}")
        else:
            say(f"eco-patch: {group}: {where} leaves {first_gate}, whose pin {' '.join(carried)} takes its input "
                f"{others[0]} again; ({'old signal | ' + names}) joins net {out} on {' and '.join(forms)} of "
                f"cluster {cluster}, {distance:.1f} um from the centre of the {len(points)} cells it joins; "
                f"{len(keys)} endpoints behind it, estimated slack {levels:.0f} ps")
            for pin in carried:
                lines.append(f"connect {escape(first_gate)} {pin} {escape(others[0])}")
            if len(operands) == 1:
                new_net = f"eco_b_{gate}"
                lines.append(f"use {escape(gate)}")
                lines.append(f"connect {escape(gate)} A1 {escape(net)}")
                lines.append(f"connect {escape(gate)} A2 {escape(sources[0])}")
                lines.append(f"connect {escape(gate)} B {escape(out)}")
                lines.append(f"connect {escape(gate)} C {escape(out)}")
                lines.append(f"connect {escape(gate)} Y {escape(new_net)}")
            else:
                _, operand_pins, old_pins = cells_of[("or", len(operands))]
                lines.append(f"use {escape(gate)}")
                for pin, source in zip(operand_pins, sources):
                    lines.append(f"connect {escape(gate)} {pin} {escape(source)}")
                for pin in old_pins:
                    lines.append(f"connect {escape(gate)} {pin} {escape(net)}")
                lines.append(f"connect {escape(gate)} Y eco_b_{escape(gate)}")
                conjunction = f"{cluster}_AND2"
                new_net = f"eco_b_{conjunction}"
                lines.append(f"use {escape(conjunction)}")
                lines.append(f"connect {escape(conjunction)} A eco_b_{escape(gate)}")
                lines.append(f"connect {escape(conjunction)} B {escape(out)}")
                lines.append(f"connect {escape(conjunction)} Y {escape(new_net)}")
        for moved_gate, pin in moved:
            lines.append(f"connect {escape(moved_gate)} {pin} {escape(new_net)}")

    check_patch(lines)
    with open(args.patch, "w") as patch:
        patch.write("\n".join(lines) + "\n")
    report.close()


def escape(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


if __name__ == "__main__":
    main()
