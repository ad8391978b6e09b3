#!/usr/bin/env python3
import argparse
import itertools
import sys
from collections import Counter, deque

from check_settings_reset import Design, parse_liberty_text, read_cell, read_netlist, report_list

ANY_CLOCK = "any clock"
CONE_LEAVES = 18
STEADY_EDGES = 64
RULE_NOTE = [
    "Rule: no register outside a reset may take, in its own clock, a net that the reset's assertion "
    "changes between that clock's edges.",
    "Changed at once: the reset port, and from it through gates the clear or set pin of every flop it "
    "reaches (reset synchronizers included), whose outputs then count as changed, and the logic these "
    "feed. A data input stops the spread, since the flop behind it changes only on its own edge. A net "
    "counts in the clock of the flop it comes from, and the port itself in every clock. Black boxes "
    "are not looked into: when a changed net reaches one, all its outputs count as changed, in the "
    "clocks on its pins.",
    "In the reset: a flop held at a fixed value while the reset alone is asserted (the other reset "
    "ports high) within --edges edges of its clock, by a live clear or set pin, or by a data input "
    "that the reset or its copy retimed through plain flops holds constant (a synchronous reset). A "
    "flop counts as held by its data only while every clock gate on its clock is held enabled, and a "
    "flop that holds a fixed value without any reset is in none. A clock gate is in the reset when "
    "every register it clocks is.",
    "A register with no reset, and one held only later, is outside the reset and is checked like any "
    "other. Registers are flops, the latches of clock gates and memories. A gated clock is traced to "
    "its root clock port. Not followed: a value that a flop in the reset took on the edge where the "
    "reset met it, and passed on before the reset held it.",
    "A gate output, a clear or set pin, and the input of a register outside the reset, count as "
    "reached only if the function of the whole logic cone behind them, over the ports and register "
    f"outputs that feed it (held ports at their values), depends on a net changed at once. A cone of "
    f"more than {CONE_LEAVES} such sources counts as dependent. Synthesis may merge a reset's "
    "test-mode bypass into gates whose inputs a gate-by-gate trace cannot tell apart.",
]

# Registers left out of the check, each with its reason; none is needed at present.
EXEMPT = {}


# LIBERTY
def read_library(paths):
    """Cells as the settings check reads them, with the clock and data pins of gates and memories."""
    cells = {}
    for path in paths:
        with open(path, encoding="utf-8", errors="replace") as handle:
            root = parse_liberty_text(handle.read())
        for library in root.children("library"):
            types = {group.args[0]: group.attrs for group in library.children("type") if group.args}
            for group in library.children("cell"):
                cell = read_cell(group, types)
                pins = [(name, pin.attrs) for pin in group.children("pin") for name in pin.args]
                for bus in group.children("bus"):
                    pins += [(bit, bus.attrs) for bit in cell.buses.get(bus.args[0], [])]
                    pins += [(name, pin.attrs) for pin in bus.children("pin") for name in pin.args]
                if cell.kind == "clock_gate":
                    cell.clock_pins = {name for name, attrs in pins if attrs.get("clock_gate_clock_pin") == "true"}
                    cell.data_pins = {name for name, attrs in pins
                                      if attrs.get("clock_gate_enable_pin") == "true"
                                      or attrs.get("clock_gate_test_pin") == "true"}
                    if len(cell.clock_pins) != 1 or not cell.data_pins:
                        cell.problem = "clock gate without one clock pin and an enable"
                elif cell.kind == "memory":
                    cell.clock_pins = {name for name, attrs in pins if attrs.get("clock") == "true"}
                    cell.data_pins = {pin for pin in cell.inputs() if pin not in cell.clock_pins}
                cells[cell.name] = cell
    return cells


def sensitive(tree, pin, values, inputs):
    """Whether the function can change with this pin, given the known values of its other inputs."""
    free = [name for name in inputs if name != pin and values.get(name) is None]
    known = {name: values[name] for name in inputs if name != pin and values.get(name) is not None}
    for bits in itertools.product((0, 1), repeat=len(free)):
        trial = dict(known, **dict(zip(free, bits)))
        if evaluate_tree(tree, dict(trial, **{pin: 0})) != evaluate_tree(tree, dict(trial, **{pin: 1})):
            return True
    return False


def evaluate_tree(tree, values):
    kind = tree[0]
    if kind == "const":
        return tree[1]
    if kind == "pin":
        return values.get(tree[1])
    if kind == "not":
        value = evaluate_tree(tree[1], values)
        return None if value is None else 1 - value
    results = [evaluate_tree(node, values) for node in tree[1:]]
    if kind == "and":
        return 0 if 0 in results else (1 if None not in results else None)
    if kind == "or":
        return 1 if 1 in results else (0 if None not in results else None)
    return None if None in results else sum(results) % 2


def tree_pins(tree):
    if tree[0] == "pin":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(tree_pins(node) for node in tree[1:]))


class ConeTooWide(Exception):
    pass


PATTERNS = {}


def leaf_pattern(index, count):
    """Truth table of leaf number index over count leaves: blocks of 2**index zeros, then ones."""
    key = (index, count)
    if key not in PATTERNS:
        block = 1 << index
        pattern = ((1 << block) - 1) << block
        width = 2 * block
        while width < (1 << count):
            pattern |= pattern << width
            width *= 2
        PATTERNS[key] = pattern
    return PATTERNS[key]


def truth_table(tree, leaves, full):
    """The tree's value over every assignment of the leaves, one bit per assignment."""
    kind = tree[0]
    if kind == "const":
        return full if tree[1] else 0
    if kind == "pin":
        return leaf_pattern(leaves[tree[1]], len(leaves))
    if kind == "not":
        return full ^ truth_table(tree[1], leaves, full)
    tables = [truth_table(node, leaves, full) for node in tree[1:]]
    result = tables[0]
    for table in tables[1:]:
        if kind == "and":
            result &= table
        elif kind == "or":
            result |= table
        else:
            result ^= table
    return result


def depends_on(table, index, count):
    """Whether a function given by its truth table changes with leaf number index."""
    ones = leaf_pattern(index, count)
    block = 1 << index
    return ((table & ones) >> block) != (table & (ones >> block))


def short_name(instance):
    return instance.split("$")[0]


# DESIGN
class ResetDesign:
    def __init__(self, design, holds):
        self.design = design
        self.netlist = design.netlist
        self.cells = design.cells
        self.holds = holds
        self.base_cache = {}
        self.cone_cache = {}
        self.steady = None
        self.sinks = {}
        self.assign_targets = {}
        self.registers = []
        self.faults = []
        for left, right, _ in self.netlist.assigns:
            for target, source in zip(left, right):
                self.assign_targets.setdefault(source, []).append(target)
        for instance, nets in design.pin_nets.items():
            cell = design.master(instance)
            for pin, net in nets.items():
                if cell.direction.get(pin) in ("input", "inout"):
                    self.sinks.setdefault(net, []).append((instance, pin))
            if cell.kind in ("sequential", "clock_gate", "memory"):
                self.registers.append(instance)
        self.box_inputs = {}
        self.box_outputs = {}
        for net, boxes in design.black_box_nets.items():
            for box in boxes:
                side = self.box_outputs if net not in design.drivers else self.box_inputs
                side.setdefault(box, set()).add(net)
                if side is self.box_inputs:
                    self.sinks.setdefault(net, []).append((box, None))
        self.clock_cache = {}
        self.register_clock = {}
        self.register_gates = {}
        self.gated = {}
        for instance in self.registers:
            cell = design.master(instance)
            nets = design.pin_nets[instance]
            roots = set()
            gates = set()
            for pin in sorted(cell.clock_pins):
                if pin not in nets:
                    self.faults.append(f"{short_name(instance)} ({cell.name}) clock pin {pin} is unconnected")
                    continue
                pin_roots, pin_gates = self.clock_roots(nets[pin], set())
                roots |= pin_roots
                gates |= pin_gates
            if len(roots) != 1:
                listed = ", ".join(sorted(roots)) or "none"
                self.faults.append(f"{short_name(instance)} ({cell.name}) has clock roots {listed}")
            self.register_clock[instance] = next(iter(roots)) if len(roots) == 1 else None
            self.register_gates[instance] = gates
            if cell.kind != "clock_gate":
                for gate in gates:
                    self.gated.setdefault(gate, set()).add(instance)
        clock_nets = set(self.register_clock.values())
        self.box_clocks = {box: {net for net in nets if net in clock_nets} or {ANY_CLOCK}
                           for box, nets in self.box_inputs.items()}

    # LOGIC CONES
    def cone(self, net, leaves, memo):
        """The net's function over the ports and register outputs that feed it, held ports at their values."""
        if net in memo:
            return memo[net]
        memo[net] = ("pin", net)
        base = self.base_value(net)
        result = None
        if base is not None:
            result = ("const", base)
        else:
            sources = self.design.drivers.get(net, [])
            if len(sources) == 1 and sources[0][0] == "assign":
                result = self.cone(sources[0][1], leaves, memo)
            elif len(sources) == 1 and sources[0][0] != "port":
                instance, pin = sources[0]
                cell = self.design.master(instance)
                if cell.kind == "combinational" and pin in cell.functions and pin not in cell.three_state:
                    nets = self.design.pin_nets[instance]
                    result = self.substitute(cell.functions[pin], nets, leaves, memo)
        if result is None:
            if net not in leaves:
                if len(leaves) >= CONE_LEAVES:
                    raise ConeTooWide(net)
                leaves[net] = len(leaves)
            result = ("pin", net)
        memo[net] = result
        return result

    def substitute(self, tree, nets, leaves, memo):
        kind = tree[0]
        if kind == "const":
            return tree
        if kind == "pin":
            if tree[1] not in nets:
                return ("const", 0)
            return self.cone(nets[tree[1]], leaves, memo)
        return (kind, *[self.substitute(node, nets, leaves, memo) for node in tree[1:]])

    def cone_sources(self, tree, nets):
        """Sources on which a pin function over an instance's nets truly depends, or None if too many."""
        key = (tree, tuple(sorted((pin, nets.get(pin)) for pin in tree_pins(tree))))
        if key in self.cone_cache:
            return self.cone_cache[key]
        leaves = {}
        try:
            function = self.substitute(tree, nets, leaves, {})
        except ConeTooWide:
            self.cone_cache[key] = None
            return None
        full = (1 << (1 << len(leaves))) - 1
        table = truth_table(function, leaves, full)
        result = {leaf for leaf, index in leaves.items() if depends_on(table, index, len(leaves))}
        self.cone_cache[key] = result
        return result

    def cone_reached(self, tree, nets, reached):
        """Whether a pin function depends on a net changed at once, judged over its whole cone."""
        sources = self.cone_sources(tree, nets)
        if sources is None:
            return True
        return any((source, clock) in reached for source in sources for clock in self.source_clocks(source))

    def source_clocks(self, net):
        sources = self.design.drivers.get(net, [])
        clocks = {ANY_CLOCK}
        for source in sources:
            if source[0] not in ("port", "assign"):
                clock = self.register_clock.get(source[0])
                if clock:
                    clocks.add(clock)
        for box, outputs in self.box_outputs.items():
            if net in outputs:
                clocks |= self.box_clocks.get(box, set())
        return clocks

    # VALUES
    def base_value(self, net):
        """Value of a net held by a port setting or a tie, with no register held."""
        return self.value(net, {}, self.base_cache)

    def use_holds(self, holds):
        previous = self.holds
        self.holds = holds
        self.base_cache = {}
        self.cone_cache = {}
        return previous

    def value(self, net, held, cache):
        if net.startswith("'"):
            return {"'0": 0, "'1": 1}.get(net)
        if net in cache:
            return cache[net]
        cache[net] = None
        result = None
        sources = self.design.drivers.get(net, [])
        if len(sources) == 1:
            source = sources[0]
            if source[0] == "port":
                result = self.holds.get(net)
            elif source[0] == "assign":
                result = self.value(source[1], held, cache)
            else:
                instance, pin = source
                cell = self.design.master(instance)
                if cell.kind == "sequential":
                    result = held.get(instance, {}).get(pin)
                elif cell.kind == "combinational" and pin in cell.functions and pin not in cell.three_state:
                    tree = cell.functions[pin]
                    nets = self.design.pin_nets[instance]
                    inputs = {name: self.value(nets[name], held, cache) for name in tree_pins(tree) if name in nets}
                    result = evaluate_tree(tree, inputs)
        cache[net] = result
        return result

    def clock_roots(self, net, visiting):
        """Clock ports that reach the net, and the clock gates passed on the way."""
        if net.startswith("'"):
            return set(), set()
        if net in self.clock_cache:
            return self.clock_cache[net]
        if net in visiting:
            return {f"loop at {net}"}, set()
        visiting.add(net)
        roots = set()
        gates = set()
        sources = self.design.drivers.get(net, [])
        if not sources:
            roots.add(f"undriven net {net}")
        for source in sources:
            followed = []
            if source[0] == "port":
                roots.add(source[1])
            elif source[0] == "assign":
                followed.append(source[1])
            else:
                instance, pin = source
                cell = self.design.master(instance)
                nets = self.design.pin_nets[instance]
                if cell.kind == "clock_gate":
                    gates.add(instance)
                    followed += [nets.get(clock_pin, "unconnected") for clock_pin in sorted(cell.clock_pins)]
                elif cell.kind == "combinational" and pin in cell.functions:
                    tree = cell.functions[pin]
                    values = {name: self.base_value(nets[name]) for name in tree_pins(tree) if name in nets}
                    followed += [nets[name] for name in sorted(tree_pins(tree))
                                 if name in nets and sensitive(tree, name, values, tree_pins(tree))]
                else:
                    roots.add(f"{short_name(instance)} output {pin}")
            for before in followed:
                more_roots, more_gates = self.clock_roots(before, visiting)
                roots |= more_roots
                gates |= more_gates
        visiting.discard(net)
        self.clock_cache[net] = (roots, gates)
        return roots, gates

    # HOLDS
    def held_registers(self, reset, limit):
        """Registers that the reset alone holds, each with the edge that holds it and how."""
        # Flops that hold a fixed value anyway, such as the first stage of a reset synchronizer
        if self.steady is None:
            self.steady = self.hold_values(None, STEADY_EDGES)[0]
        held, rounds = self.hold_values(reset, limit)
        for instance, values in held.items():
            if self.steady.get(instance) == values:
                del rounds[instance]
        for gate in self.registers:
            if self.design.master(gate).kind == "clock_gate":
                behind = self.gated.get(gate, set())
                if all(instance in rounds for instance in behind):
                    latest = max((rounds[instance][0] for instance in behind), default=0)
                    rounds[gate] = (latest, "gated registers")
        return rounds

    def hold_values(self, reset, limit):
        """Outputs of the flops held at a fixed value, with no reset or with this one asserted."""
        saved = self.use_holds(dict(self.holds, **({reset: 0} if reset else {})))
        flops = [instance for instance in self.registers if self.design.master(instance).kind == "sequential"]
        held = {}
        rounds = {}
        try:
            for edge in range(limit + 1):
                before = len(held)
                if edge:
                    frozen = dict(held)
                    cache = {}
                    for instance in flops:
                        if instance not in frozen:
                            values = self.data_hold(instance, frozen, cache)
                            if values is not None:
                                held[instance] = values
                                rounds[instance] = (edge, "data")
                # Clears that follow from those just held act on the same edge
                while True:
                    cache = {}
                    added = {}
                    for instance in flops:
                        if instance not in held:
                            values = self.control_hold(instance, held, cache)
                            if values is not None:
                                added[instance] = values
                    if not added:
                        break
                    held.update(added)
                    rounds.update({instance: (edge, "clear or set") for instance in added})
                if edge and len(held) == before:
                    break
        finally:
            self.use_holds(saved)
        return held, rounds

    def control_hold(self, instance, held, cache):
        cell = self.design.master(instance)
        nets = self.design.pin_nets[instance]
        for control, tree in sorted(cell.controls.items()):
            values = {pin: self.value(nets[pin], held, cache) if pin in nets else None for pin in tree_pins(tree)}
            if evaluate_tree(tree, values) == 1:
                level = 0 if control == "clear" else 1
                return {pin: 1 - level if cell.functions.get(pin) == ("pin", "IQN") else level
                        for pin, direction in cell.direction.items() if direction == "output"}
        return None

    def data_hold(self, instance, held, cache):
        """Outputs of a flop whose data input is held constant and whose clock keeps running."""
        cell = self.design.master(instance)
        nets = self.design.pin_nets[instance]
        if len(cell.data_pins) != 1:
            return None
        for gate in self.register_gates[instance]:
            gate_cell = self.design.master(gate)
            gate_nets = self.design.pin_nets[gate]
            if not any(self.value(gate_nets[pin], held, cache) == 1 for pin in gate_cell.data_pins if pin in gate_nets):
                return None
        pin = next(iter(cell.data_pins))
        level = self.value(nets[pin], held, cache) if pin in nets else None
        if level is None:
            return None
        return {pin: 1 - level if cell.functions.get(pin) == ("pin", "IQN") else level
                for pin, direction in cell.direction.items() if direction == "output"}

    # NETS CHANGED AT ONCE
    def changed_at_once(self, reset):
        """Every (net, clock) that the reset's assertion changes between edges, with the step that reached it."""
        holds = dict(self.holds)
        holds.pop(reset, None)
        saved = self.use_holds(holds)
        reached = {(reset, ANY_CLOCK): None}
        queue = deque([(reset, ANY_CLOCK)])
        victims = []
        try:
            while queue:
                net, clock = queue.popleft()
                targets = []
                for target in self.assign_targets.get(net, []):
                    targets.append((target, clock, f"assign {target}"))
                for instance, pin in self.sinks.get(net, []):
                    if pin is None:
                        for output in sorted(self.box_outputs.get(instance, [])):
                            for box_clock in sorted(self.box_clocks.get(instance, {ANY_CLOCK})):
                                targets.append((output, box_clock, f"black box {instance}"))
                        continue
                    cell = self.design.master(instance)
                    nets = self.design.pin_nets[instance]
                    if cell.kind == "combinational":
                        for output, tree in cell.functions.items():
                            if pin not in tree_pins(tree) or output not in nets:
                                continue
                            values = {name: self.base_value(nets[name]) for name in tree_pins(tree) if name in nets}
                            if sensitive(tree, pin, values, tree_pins(tree)) and self.cone_reached(tree, nets, reached):
                                targets.append((nets[output], clock, f"{instance} ({cell.name}) {pin}"))
                        continue
                    controls = [tree for tree in cell.controls.values() if pin in tree_pins(tree)]
                    live = False
                    for tree in controls:
                        values = {name: self.base_value(nets[name]) for name in tree_pins(tree) if name in nets}
                        if sensitive(tree, pin, values, tree_pins(tree)):
                            live = live or self.cone_reached(tree, nets, reached)
                    if live:
                        own = self.register_clock.get(instance) or ANY_CLOCK
                        for output, direction in cell.direction.items():
                            if direction == "output" and output in nets:
                                targets.append((nets[output], own, f"{short_name(instance)} ({cell.name}) {pin}"))
                    elif pin in cell.data_pins or pin in cell.clock_pins:
                        victims.append((instance, pin, net, clock))
                for target, target_clock, step in targets:
                    if target.startswith("'") or (target, target_clock) in reached:
                        continue
                    reached[(target, target_clock)] = (net, clock, step)
                    queue.append((target, target_clock))
        finally:
            self.use_holds(saved)
        return reached, victims

    def path(self, reached, net, clock):
        steps = []
        key = (net, clock)
        while reached.get(key) is not None:
            previous_net, previous_clock, step = reached[key]
            steps.append(step)
            key = (previous_net, previous_clock)
        steps.append(key[0])
        return list(reversed(steps))


# CHECK
def check_reset(resets, reset, limit, results):
    in_reset = resets.held_registers(reset, limit)
    reached, victims = resets.changed_at_once(reset)
    by_kind = Counter(kind for _, kind in in_reset.values())
    latest = {}
    for instance, (edge, _) in in_reset.items():
        clock = resets.register_clock.get(instance)
        latest[clock] = max(latest.get(clock, 0), edge)
    edges = ", ".join(f"{clock} {edge}" for clock, edge in sorted(latest.items(), key=lambda item: str(item[0])))
    print(f"{reset}: {len(in_reset)} registers in the reset ({by_kind['clear or set']} by clear or set, "
          f"{by_kind['data']} by their data, {by_kind['gated registers']} clock gates); "
          f"edges until the last is held: {edges or 'none'}; "
          f"{len({net for net, _ in reached})} nets changed at once")

    violations = {}
    cleared = set()
    for instance, pin, net, clock in victims:
        own = resets.register_clock.get(instance)
        if instance in in_reset or short_name(instance) in EXEMPT:
            continue
        if clock != ANY_CLOCK and own is not None and clock != own:
            continue
        if instance in violations or instance in cleared:
            continue
        if not resets.cone_reached(("pin", pin), resets.design.pin_nets[instance], reached):
            cleared.add(instance)
            continue
        violations[instance] = (pin, net, clock)

    cell_name = {instance: resets.design.master(instance).name for instance in violations}
    if not violations:
        results.append(True)
        print(f"PASS {reset}: no register outside it takes a net that its assertion changes between edges")
        return
    results.append(False)
    print(f"FAIL {reset}: {len(violations)} registers outside it take a net that its assertion changes "
          f"between their clock edges")
    for instance in sorted(violations, key=short_name):
        pin, net, clock = violations[instance]
        own = resets.register_clock.get(instance)
        steps = resets.path(reached, net, clock) + [f"{short_name(instance)} {pin}"]
        print(f"    {short_name(instance)} ({cell_name[instance]}) pin {pin} in {own}: " + " > ".join(steps))


def main():
    parser = argparse.ArgumentParser(
        description="Check that no register outside a reset takes, in its own clock, a net that the "
                    "reset's asynchronous assertion changes between clock edges.")
    parser.add_argument("--netlist", required=True, help="flat gate-level Verilog netlist")
    parser.add_argument("--liberty", action="append", required=True,
                        help="Liberty file of the standard cells or a macro; may be repeated")
    parser.add_argument("--reset", action="append", required=True, help="active-low reset port; may be repeated")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held during the check")
    parser.add_argument("--black-box", action="append", default=[], help="master left as a black box")
    parser.add_argument("--edges", type=int, default=3,
                        help="edges of its clock within which a register must be held to count as in the reset")
    args = parser.parse_args()

    print(f"Reset assertion check of {args.netlist}")
    for line in RULE_NOTE:
        print(line)
    results = []

    try:
        cells = read_library(args.liberty)
        netlist = read_netlist(args.netlist)
        holds = {}
        for item in args.hold:
            port, _, level = item.partition("=")
            if level not in ("0", "1"):
                raise ValueError(f"--hold {item} is not PORT=0 or PORT=1")
            holds[port] = int(level)
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL inputs read: {error}")
        print("0 passed, 1 failed")
        return 1

    unparsed = [f"line {line} not understood: {text}" for line, text in netlist.unparsed]
    if len(netlist.modules) != 1:
        unparsed.append(f"{len(netlist.modules)} modules; the check takes one flat module")
    report_list(results, f"netlist read in full ({netlist.lines} lines, {len(netlist.instances)} instances)",
                unparsed)

    missing = Counter(master for master, _, _ in netlist.instances.values()
                      if master not in cells and master not in args.black_box)
    broken = sorted({master for master, _, _ in netlist.instances.values()
                     if master in cells and cells[master].problem})
    problems = [f"{master} ({count} instances) is in no Liberty file" for master, count in sorted(missing.items())]
    problems += [f"{master}: {cells[master].problem}" for master in broken]
    boxes = Counter(master for master, _, _ in netlist.instances.values() if master in args.black_box)
    unopened = ", ".join(f"{master} x{count}" for master, count in sorted(boxes.items()))
    report_list(results, "every master in the Liberty files" + (f" (black boxes, not looked into: {unopened})"
                                                                 if unopened else ""), problems)

    design = Design(netlist, {name: cell for name, cell in cells.items() if not cell.problem}, set(args.black_box))
    report_list(results, "connections and drivers", design.problems)

    ports = [port for port in [*args.reset, *holds] if netlist.ports.get(port) != "input"]
    report_list(results, "reset and held ports found", [f"no input port {port}" for port in ports])

    resets = ResetDesign(design, dict({port: 1 for port in args.reset}, **holds))
    counts = Counter(resets.register_clock.values())
    listed = ", ".join(f"{clock} {count}" for clock, count in sorted(counts.items(), key=lambda item: str(item[0])))
    report_list(results, f"clocks traced ({len(resets.registers)} registers: {listed})", resets.faults)

    print("Exemptions: " + ("none" if not EXEMPT else ""))
    for name, reason in sorted(EXEMPT.items()):
        print(f"    {name}: {reason}")

    if all(results):
        for reset in args.reset:
            check_reset(resets, reset, args.edges, results)
    else:
        results.append(False)
        print("FAIL resets not checked, because the netlist, its cells or its clocks were not read in full")

    passed = results.count(True)
    failed = results.count(False)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.setrecursionlimit(20000)
    sys.exit(main())
