#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

import layout_files

# Cells that carry the clock on, and their inputs that pass it
TREE_CELLS = r"^sg13g2_(buf|inv)_\d+$|^sg13g2_s?lgcp_\d+$"
TREE_INPUTS = ("A", "CLK")

# Pin access reaches at most this far from a pin shape, in um. The figure is derived from the
# clock cells' pins, the via stack and the tracks in "Own checks across the levels", section
# "Clock-net layers and widths".
PIN_REACH = 1.95


class NetReport:
    def __init__(self):
        self.wires = collections.defaultdict(float)      # layer -> um at the double width
        self.narrow = collections.defaultdict(float)     # layer -> um below it, Metal4 and Metal5
        self.stubs = collections.defaultdict(float)      # layer -> um of pin access
        self.stub_count = 0
        self.exception_count = 0
        self.exceptions = []

    def exception(self, text):
        self.exception_count += 1
        if len(self.exceptions) < 10:
            self.exceptions.append(text)


# CONNECTIVITY
def trace_clock_nets(design, lef, clock_ports, tree_cells, blocks):
    """Every net reached from the clock ports through buffers, inverters and clock gates,
    with its depth and whether it drives further tree cells (above the leaf level)."""
    pins_of = collections.defaultdict(list)
    for net_name, net in design["nets"].items():
        for instance, pin in net["connections"]:
            if instance != "PIN":
                pins_of[instance].append((pin, net_name))
    port_nets = {}
    for port in clock_ports:
        pin = design["pins"].get(port)
        if pin and pin["net"] in design["nets"]:
            port_nets[port] = pin["net"]

    def is_tree_load(instance, pin):
        master = design["components"][instance]["master"]
        if master in blocks:
            return True
        return bool(re.search(tree_cells, master)) and pin in TREE_INPUTS

    depth = {}
    above_leaf = set()
    queue = collections.deque()
    for net in port_nets.values():
        depth[net] = 0
        queue.append(net)
    while queue:
        net_name = queue.popleft()
        for instance, pin in design["nets"][net_name]["connections"]:
            if instance == "PIN" or not is_tree_load(instance, pin):
                continue
            above_leaf.add(net_name)
            master = design["components"][instance]["master"]
            if master in blocks:
                continue
            for output, next_net in pins_of[instance]:
                if lef["masters"][master]["pins"].get(output, {}).get("direction") == "OUTPUT" \
                        and next_net not in depth:
                    depth[next_net] = depth[net_name] + 1
                    queue.append(next_net)

    # A net marked as clock that the trace did not reach is checked all the same
    for net_name, net in design["nets"].items():
        if net["use"] == "CLOCK" and net_name not in depth:
            if any(instance != "PIN" and is_tree_load(instance, pin) for instance, pin in net["connections"]):
                depth[net_name] = -1
                above_leaf.add(net_name)
    return depth, above_leaf, port_nets


def pin_windows(design, lef, net, reach):
    """Boxes around the net's pins, reach database units out on every side."""
    windows = []
    units = design["units"]
    for instance, pin in net["connections"]:
        if instance == "PIN":
            boxes = design["pins"][pin]["shapes"]
        else:
            component = design["components"][instance]
            master = lef["masters"][component["master"]]
            boxes = layout_files.pin_boxes(component, master, pin, units)
        for _, (x0, y0, x1, y1) in boxes:
            windows.append((x0 - reach, y0 - reach, x1 + reach, y1 + reach))
    return windows


def inside(windows, start, end):
    return start is not None and any(x0 <= start[0] <= x1 and y0 <= start[1] <= y1 and
                                     x0 <= end[0] <= x1 and y0 <= end[1] <= y1 for x0, y0, x1, y1 in windows)


# WIRING
def tokens(wiring):
    return wiring.replace("(", " ( ").replace(")", " ) ").split()


def walk_wiring(wiring, via_layers):
    """Wires, vias and patches of a net as (kind, layer or via, taper, start, end)."""
    elements = []
    for segment in re.split(r"\bNEW\b", wiring):
        words = tokens(segment)
        if not words:
            continue
        layer = words[0]
        taper = False
        index = 1
        last = None
        while index < len(words):
            word = words[index]
            if word == "TAPER":
                taper = True
                index += 1
            elif word in ("TAPERRULE", "STYLE", "MASK"):
                if word == "TAPERRULE":
                    taper = True
                index += 2
            elif word == "VIRTUAL":
                index += 1
                last = None
            elif word == "(":
                end = words.index(")", index)
                values = words[index + 1:end]
                if len(values) < 2:
                    raise ValueError("point %s" % " ".join(values))
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if last is not None and (x, y) != last:
                    elements.append(("wire", layer, taper, last, (x, y)))
                last = (x, y)
                index = end + 1
            elif word == "RECT":
                end = words.index(")", index)
                elements.append(("patch", layer, taper, last, last))
                index = end + 1
            elif word in via_layers:
                elements.append(("via", word, taper, last, last))
                layers = via_layers[word]
                if layer == layers[0]:
                    layer = layers[-1]
                elif layer == layers[-1]:
                    layer = layers[0]
                index += 1
                if index < len(words) and words[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    index += 1
            else:
                raise ValueError("unparsed word '%s' in %s" % (word, segment.strip()[:80]))
    return elements


def check_net(report, net, design, lef, allowed, windows, min_width):
    units = design["units"]
    rule = design["rules"].get(net["rule"]) if net["rule"] else None
    via_layers = dict(lef["vias"])
    via_layers.update(design["vias"])
    if not net["wiring"].strip():
        report.exception("not routed")
        return
    order = layout_files.routing_layers(lef)
    lowest_allowed = min(order.index(layer) for layer in allowed)
    for kind, name, taper, start, end in walk_wiring(net["wiring"], via_layers):
        where = "at (%.2f %.2f)" % (start[0] / units, start[1] / units) if start else "at no point"
        if kind == "via":
            layers = [layer for layer in via_layers[name] if layer in order]
            if not layers:
                raise ValueError("via %s has no routing layer" % name)
            low, high = min(order.index(layer) for layer in layers), max(order.index(layer) for layer in layers)
            if low >= lowest_allowed and all(order[index] in allowed for index in (low, high)):
                continue
            layer = order[low] if low < lowest_allowed else order[high]
        else:
            layer = name
        length = (abs(end[0] - start[0]) + abs(end[1] - start[1])) / units if kind == "wire" else 0.0
        near_pin = inside(windows, start, end)
        if layer in allowed and kind != "via":
            width = (rule[layer]["width"] / units) if (rule and layer in rule and not taper) else lef["layers"][layer]["width"]
            if width + 1e-9 >= 2 * min_width[layer]:
                report.wires[layer] += length
                continue
            if kind == "patch" or near_pin:
                report.stubs[layer] += length
                report.stub_count += 1
                continue
            report.narrow[layer] += length
            report.exception("%s wire %.2f um at %.2f um width %s" % (layer, length, width, where))
        elif layer in allowed:
            continue
        elif near_pin and order.index(layer) < lowest_allowed:
            report.stubs[layer] += length
            report.stub_count += 1
        elif kind == "wire":
            report.exception("%s wire %.2f um %s" % (layer, length, where))
        else:
            report.exception("%s %s %s" % (name if kind == "via" else layer, kind, where))


def check_rule(design, lef, name, allowed, min_width):
    """The net's rule must double width and spacing on every clock layer."""
    if name is None:
        return ["default rule, not the double width and spacing"]
    rule = design["rules"].get(name)
    if rule is None:
        return ["rule %s is not defined" % name]
    problems = []
    units = design["units"]
    for layer in allowed:
        entry = rule.get(layer)
        spacing = lef["layers"][layer]["spacing"]
        if entry is None or entry["width"] / units + 1e-9 < 2 * min_width[layer]:
            problems.append("rule %s width on %s below %.2f um" % (name, layer, 2 * min_width[layer]))
        if entry is None or entry["spacing"] is None or entry["spacing"] / units + 1e-9 < 2 * spacing:
            problems.append("rule %s spacing on %s below %.2f um" % (name, layer, 2 * spacing))
    return problems


def layer_list(values):
    return ",".join("%s:%.2f" % (layer, length) for layer, length in sorted(values.items())) or "-"


def main():
    parser = argparse.ArgumentParser(description="Layers and widths of every clock net above the leaf level.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--level", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--clock-ports", nargs="+", default=["core_clk", "smp_clk", "ring_clk"])
    parser.add_argument("--layers", nargs="+", default=["Metal4", "Metal5"])
    parser.add_argument("--block", action="append", default=[], help="hardened block master, a tree load")
    args = parser.parse_args()

    for path in [args.def_file] + args.lef:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            print("FAIL input missing or empty: %s" % path)
            return 1
    lef = layout_files.read_lef(args.lef)
    design = layout_files.read_def(args.def_file)
    problems = []
    missing = sorted({component["master"] for component in design["components"].values()
                      if component["master"] not in lef["masters"]})
    if missing:
        problems.append("masters without LEF: %s" % " ".join(missing[:5]))
    min_width = {layer: lef["layers"][layer]["width"] for layer in args.layers if layer in lef["layers"]}
    if len(min_width) != len(args.layers):
        problems.append("clock layers %s not all in the technology LEF" % " ".join(args.layers))
    depth, above_leaf, port_nets = trace_clock_nets(design, lef, args.clock_ports, TREE_CELLS, set(args.block))
    if not port_nets:
        problems.append("no clock port of %s in the DEF" % " ".join(args.clock_ports))
    reach = round(PIN_REACH * design["units"])

    lines = []
    exceptions = 0
    if not problems:
        for net_name in sorted(above_leaf, key=lambda name: (depth[name] if depth[name] >= 0 else 99, name)):
            net = design["nets"][net_name]
            report = NetReport()
            for problem in check_rule(design, lef, net["rule"], args.layers, min_width):
                report.exception(problem)
            try:
                windows = pin_windows(design, lef, net, reach)
                check_net(report, net, design, lef, args.layers, windows, min_width)
            except (ValueError, KeyError) as error:
                problems.append("net %s: %s" % (net_name, error))
                continue
            pins = len(net["connections"])
            status = "EXCEPTION" if report.exceptions else "OK"
            exceptions += bool(report.exceptions)
            lines.append("%-10s %-40s depth %-2s pins %-3d rule %-13s wires %s narrow %s stubs %s (%d)%s" % (
                status, net_name, depth[net_name] if depth[net_name] >= 0 else "?", pins, net["rule"] or "default",
                layer_list(report.wires), layer_list(report.narrow), layer_list(report.stubs), report.stub_count,
                (": %d exceptions, %s" % (report.exception_count, "; ".join(report.exceptions)))
                if report.exceptions else ""))

    head = ["Clock nets above the leaf level of %s in %s" % (args.level, args.def_file),
            "clock ports %s; allowed layers %s at twice the minimum width and spacing" % (
                " ".join(sorted(port_nets)) or "-", " ".join(args.layers)),
            "lengths in um per layer: wires at the double width, narrow wires, and pin-access stubs "
            "within %.2f um of one of the net's pins (count)" % (reach / design["units"]), ""]
    tail = [""] + ["FAIL %s" % problem for problem in problems]
    verdict = "FAIL" if problems or exceptions or not lines else "PASS"
    tail.append("%s clock nets %s: %d nets above the leaf level, %d with exceptions" % (
        verdict, args.level, len(lines), exceptions))
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as out:
        out.write("\n".join(head + lines + tail) + "\n")
    for line in [line for line in lines if line.startswith("EXCEPTION")][:20]:
        print(line[:200])
    print("\n".join(tail[1:]))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
