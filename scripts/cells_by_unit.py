#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

ANONYMOUS = re.compile(r"^_\d+_$")
INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);[ \t]*$", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bdh][0-9a-fA-FxXzZ]+")
PORT = re.compile(r"^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*([^;]+);", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


# LIBERTY
def read_liberty(paths):
    """Area, output pins and whether it is a register, for every cell of the files."""
    cells = {}
    token = re.compile(r'\b(cell|pin|bus|direction|area|ff|latch)\s*([:(])\s*"?([^";)]*)')
    for path in paths:
        current = pin = None
        for kind, _, value in token.findall(open(path, encoding="utf-8", errors="replace").read()):
            value = value.strip()
            if kind == "cell":
                current = cells.setdefault(value, {"area": None, "outputs": set(), "register": False})
            elif current is None:
                continue
            elif kind in ("pin", "bus"):
                pin = value.split("[")[0]
            elif kind == "direction" and value == "output" and pin:
                current["outputs"].add(pin)
            elif kind == "area" and current["area"] is None:
                current["area"] = float(value)
            elif kind in ("ff", "latch"):
                current["register"] = True
    return cells


# NETLIST
def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+", "", name)


def nets_of(expression):
    return [plain(net) for net in NET.findall(expression) if "'" not in net]


def read_netlist(path, library, black_boxes):
    text = open(path, encoding="utf-8").read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    if re.search(r"^\s*assign\b", text, re.M):
        sys.exit("cells_by_unit: %s has assign statements, which are not read" % path)
    outputs = set()
    for direction, _, high, low, names in PORT.findall(text):
        if direction == "input":
            continue
        for name in names.split(","):
            name = plain(name)
            if high:
                outputs.update("%s[%d]" % (name, bit) for bit in range(min(int(high), int(low)),
                                                                      max(int(high), int(low)) + 1))
            else:
                outputs.add(name)
    instances = []
    for master, name, body in INSTANCE.findall(text):
        if master in KEYWORDS:
            continue
        if master not in library and master not in black_boxes:
            sys.exit("cells_by_unit: %s of %s has no Liberty and is no black box" % (name, master))
        driven, read = [], []
        pins = library[master]["outputs"] if master in library else set()
        for pin, expression in CONNECTION.findall(body):
            (driven if pin in pins else read).extend(nets_of(expression))
        instances.append({"master": master, "name": plain(name), "driven": driven, "read": read})
    if not instances:
        sys.exit("cells_by_unit: no instances in %s" % path)
    return instances, outputs


# UNITS
def scope(name):
    """Instance path of the unit that holds a cell with a flat name."""
    return tuple(name.split(".")[:-1])


def common(scopes):
    scopes = list(scopes)
    first = scopes[0]
    length = len(first)
    for other in scopes[1:]:
        length = min(length, len(other))
        for index in range(length):
            if first[index] != other[index]:
                length = index
                break
    return first[:length]


def units(instances, outputs, black_boxes):
    loads = defaultdict(list)
    for index, instance in enumerate(instances):
        for net in instance["read"]:
            loads[net].append(index)
    label = [None] * len(instances)
    for index, instance in enumerate(instances):
        if instance["master"] in black_boxes:
            label[index] = ()
        elif not ANONYMOUS.match(instance["name"]):
            label[index] = scope(instance["name"])

    # Anonymous logic goes with the units that its output reaches, down to the deepest unit
    # they share. Deep cones would overflow the recursion, so the walk keeps its own stack.
    for start in range(len(instances)):
        if label[start] is not None:
            continue
        stack = [start]
        while stack:
            index = stack[-1]
            if label[index] is not None:
                stack.pop()
                continue
            pending = []
            reached = []
            for net in instances[index]["driven"]:
                if net in outputs:
                    reached.append(())
                for load in loads.get(net, []):
                    if label[load] is None and load not in stack:
                        pending.append(load)
                    elif label[load] is not None:
                        reached.append(label[load])
            if pending:
                stack.extend(pending)
                continue
            label[index] = common(reached) if reached else ()
            stack.pop()
    return label


def row_of(path, expand):
    """The path cut after its first unit, or its second below a unit that is expanded.
    Generate scopes (g_*) are kept but do not count as units."""
    kept = []
    depth = 1
    for part in path:
        kept.append(part)
        if part.startswith("g_"):
            continue
        if ".".join(kept) in expand:
            depth += 1
        if sum(1 for name in kept if not name.startswith("g_")) == depth:
            break
    while kept and kept[-1].startswith("g_"):
        kept.pop()
    return tuple(kept)


def module_names(rtl_files):
    """Module of each instance, keyed by the module that holds it and the instance name."""
    found = {}
    instance = re.compile(r"\b(ptk_\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(u_\w+)\s*\(", re.S)
    for path in rtl_files:
        text = re.sub(r"//[^\n]*", "", open(path, encoding="utf-8").read())
        for parent, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            for module, name in instance.findall(body):
                found[(parent, name)] = module
    return found


def module_of(path, top, modules):
    module = top
    for part in path:
        if part.startswith("g_"):
            continue
        module = modules.get((module, part))
        if module is None:
            return ""
    return module


def main():
    parser = argparse.ArgumentParser(description="Cells of a flat synthesized netlist by unit of the hierarchy.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--black-box", action="append", default=[])
    parser.add_argument("--rtl", action="append", default=[], help="RTL file, for the module of each unit")
    parser.add_argument("--expand", action="append", default=[], help="unit listed by its sub-units")
    parser.add_argument("--level", required=True, help="top module of the netlist")
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    instances, outputs = read_netlist(args.netlist, library, set(args.black_box))
    labels = units(instances, outputs, set(args.black_box))
    modules = module_names(args.rtl)

    rows = defaultdict(lambda: {"cells": 0, "registers": 0, "area": 0.0})
    for instance, path in zip(instances, labels):
        if instance["master"] in args.black_box:
            continue
        cell = library[instance["master"]]
        row = rows[row_of(path, set(args.expand))]
        row["cells"] += 1
        row["registers"] += 1 if cell["register"] else 0
        row["area"] += cell["area"] or 0.0

    total = sum(row["cells"] for row in rows.values())
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for heading in ("unit", "module", "cells", "registers", "area (um2)", "share"):
        print("   %s - %s" % ("*" if heading == "unit" else " ", heading))
    for path in sorted(rows, key=lambda key: (len(key) > 0, key)):
        row = rows[path]
        name = "``%s``" % (".".join(path) if path else args.level)
        if not path or any(other[:len(path)] == path and other != path for other in rows):
            name += ", own logic"
        module = module_of(path, args.level, modules)
        print("   * - %s" % name)
        print("     - %s" % ("``%s``" % module if module else ""))
        print("     - %s" % format(row["cells"], ","))
        print("     - %s" % format(row["registers"], ","))
        print("     - %s" % format(round(row["area"]), ","))
        print("     - %.1f%%" % (100.0 * row["cells"] / total))
    print("   * - total")
    print("     -")
    print("     - %s" % format(total, ","))
    print("     - %s" % format(sum(row["registers"] for row in rows.values()), ","))
    print("     - %s" % format(round(sum(row["area"] for row in rows.values())), ","))
    print("     - 100%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
