#!/usr/bin/env python3
"""Write the integration figures of a signed-off build as reStructuredText."""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path


def fail(message):
    sys.exit(f"integration_figures: {message}")


# DEF PINS
def read_pins(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        fail(f"{path}: no UNITS, DIEAREA or PINS section")
    scale = int(units.group(1))
    box = [int(value) / scale for value in die.groups()]
    pins = []
    for entry in re.split(r"^\s*- ", section.group(2), flags=re.M)[1:]:
        name = entry.split()[0]
        use = re.search(r"\+ USE (\w+)", entry)
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not shapes or not place:
            fail(f"{path}: pin {name} has no shape or no placement")
        x, y = int(place.group(1)) / scale, int(place.group(2)) / scale
        pins.append({
            "name": name.replace("\\", ""),
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else "",
            "layers": sorted({shape[0] for shape in shapes}),
            "shapes": [[int(value) / scale for value in shape[1:]] for shape in shapes],
            "x": x,
            "y": y,
        })
    if len(pins) != int(section.group(1)):
        fail(f"{path}: PINS gives {section.group(1)} pins, {len(pins)} read")
    return box, pins


def edge_of(pin, box):
    x0, y0, x1, y1 = box
    distances = {"west": pin["x"] - x0, "east": x1 - pin["x"], "south": pin["y"] - y0, "north": y1 - pin["y"]}
    return min(distances, key=distances.get)


def bus_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def pin_rows(box, pins):
    groups = defaultdict(lambda: defaultdict(int))
    for pin in pins:
        if pin["use"] != "SIGNAL":
            continue
        key = (edge_of(pin, box), ", ".join(pin["layers"]))
        groups[key][bus_name(pin["name"])] += 1
    rows = []
    for (edge, layers), buses in sorted(groups.items()):
        names = ", ".join(f"``{bus}``" + (f" ({count})" if count > 1 else "") for bus, count in sorted(buses.items()))
        rows.append([edge, layers, str(sum(buses.values())), names])
    return rows


def supply_rows(pins):
    rows = []
    nets = defaultdict(list)
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            nets[(pin["name"], pin["use"].lower())].append(pin)
    for (name, use), entries in sorted(nets.items()):
        shapes = [shape for entry in entries for shape in entry["shapes"]]
        layers = sorted({layer for entry in entries for layer in entry["layers"]})
        widths = sorted({round(min(x1 - x0, y1 - y0), 3) for x0, y0, x1, y1 in shapes})
        centres = sorted({round((y0 + y1) / 2 + entry["y"], 3) if x1 - x0 > y1 - y0 else round((x0 + x1) / 2 + entry["x"], 3)
                          for entry in entries for x0, y0, x1, y1 in entry["shapes"]})
        pitches = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
        pitch = ", ".join(f"{value:g}" for value in pitches) if pitches else "-"
        rows.append([f"``{name}``", use, ", ".join(layers), str(len(shapes)),
                     ", ".join(f"{value:g}" for value in widths), pitch])
    return rows


# LIBERTY
def clock_latency(path, clock):
    text = Path(path).read_text()
    pin = re.search(r'pin\("?' + re.escape(clock) + r'"?\) \{(.*?)\n    \}', text, re.S)
    if not pin:
        fail(f"{path}: no pin {clock}")
    figures = {}
    for kind in ("min", "max"):
        arc = re.search(r"timing_type : " + kind + r"_clock_tree_path;(.*?)\n      \}", pin.group(1), re.S)
        if not arc:
            fail(f"{path}: {clock} has no {kind}_clock_tree_path")
        values = [float(value) for value in re.findall(r'values\("([-\d.]+)', arc.group(1))]
        if len(values) != 2:
            fail(f"{path}: {clock} {kind}_clock_tree_path has no rise and fall tables")
        figures[kind] = (min if kind == "min" else max)(values)
    return figures


# SDC
def port_budgets(path):
    budgets = defaultdict(set)
    pattern = re.compile(r"^set_(input|output)_delay ([-\d.]+) -clock \[get_clocks \{(\S+)\}\](.*)"
                         r"\[get_ports \{(\S+)\}\]$")
    for line in Path(path).read_text().splitlines():
        if not re.match(r"set_(input|output)_delay", line):
            continue
        found = pattern.match(line)
        if not found:
            fail(f"{path}: unread line: {line}")
        direction, value, clock, options, port = found.groups()
        kinds = [kind for kind in ("min", "max") if f"-{kind}" in options.split()] or ["min", "max"]
        for kind in kinds:
            budgets[(bus_name(port), direction, clock)].add((kind, float(value)))
    if not budgets:
        fail(f"{path}: no port delays read")
    return budgets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--lane-report", required=True)
    parser.add_argument("--views", required=True, help="folder with ptk_top_MODE_CORNER.lib and ptk_top_MODE.sdc")
    parser.add_argument("--sdc-checks", nargs="+", required=True, help="read-back results of the hand-off SDCs")
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--lane-chains", required=True)
    parser.add_argument("--run", required=True, help="the run that made the figures")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    reports = {}
    for level, path in (("ptk_top", args.top_report), ("ptk_lane", args.lane_report)):
        report = json.loads(Path(path).read_text())
        if report.get("verdict") != "PASS":
            fail(f"{path}: verdict is {report.get('verdict')!r}, not PASS")
        reports[level] = report["figures"]

    lines = [".. Generated by scripts/integration_figures.py (make integration-figures); do not edit.", "",
             f"The figures below come from {args.run}.", ""]

    # PINS
    for level, path in (("ptk_top", args.top_def), ("ptk_lane", args.lane_def)):
        box, pins = read_pins(path)
        width, height = box[2] - box[0], box[3] - box[1]
        lines += table(f"Signal pins of ``{level}`` ({width:g} x {height:g} um)",
                       ["edge", "layers", "pins", "ports"], pin_rows(box, pins))
        lines += table(f"Supply pins of ``{level}``",
                       ["net", "use", "layer", "straps", "width (um)", "pitch (um)"], supply_rows(pins))

    # IR DROP
    rows = []
    for level in ("ptk_lane", "ptk_top"):
        figures = reports[level]
        rows.append([f"``{level}``", f"{figures['ir_drop_pct']:.3f}", f"{figures['ir_drop_mv']:.2f}", "1.5"])
    total = sum(reports[level]["ir_drop_pct"] for level in reports)
    rows.append(["block, lane and top added", f"{total:.3f}", "", "3.0"])
    lines += table("Static IR drop from each level's supply pins", ["level", "drop (%)", "drop (mV)", "limit (%)"], rows)

    # CLOCK LATENCY
    rows = []
    for clock in ("core_clk", "smp_clk", "ring_clk"):
        for corner in ("slow", "typ", "fast"):
            figures = clock_latency(Path(args.views) / f"ptk_top_func_{corner}.lib", clock)
            rows.append([f"``{clock}``", corner, f"{figures['min']:.3f}", f"{figures['max']:.3f}"])
    lines += table("Clock latency from the port to the block's registers, functional views (ns)",
                   ["clock", "corner", "earliest", "latest"], rows)

    # PORT BUDGETS
    for mode in ("func", "shift"):
        budgets = port_budgets(Path(args.views) / f"ptk_top_{mode}.sdc")
        rows = []
        for (port, direction, clock), values in sorted(budgets.items()):
            found = dict(sorted(values))
            cells = [f"{found[kind]:g}" if kind in found else "-" for kind in ("min", "max")]
            rows.append([f"``{port}``", direction, f"``{clock}``", *cells])
        lines += table(f"Port budgets outside the block, {mode} mode (ns)",
                       ["port", "direction", "clock", "min", "max"], rows)

    # HAND-OFF SDC
    slacks = defaultdict(dict)
    for path in args.sdc_checks:
        mode = re.search(r"sdc_(\w+)\.check$", path)
        text = Path(path).read_text()
        found = re.findall(r"^PASS sdc read back (\S+) (\w+) (setup|hold): ([-\d.]+) ns against ([-\d.]+) ns$", text, re.M)
        if not mode or len(found) != 6 or len(text.strip().splitlines()) != 6:
            fail(f"{path}: not six passing read-back lines")
        for level, corner, check, value, _ in found:
            slacks[(level, mode.group(1))][(check, corner)] = value
    rows = []
    for (level, mode), values in sorted(slacks.items(), reverse=True):
        rows.append([f"``{level}`` {mode}",
                     *[", ".join(values[(check, corner)] for corner in ("slow", "typ", "fast")) for check in ("setup", "hold")]])
    lines += table("Worst slack with the hand-off SDC of each mode, three-corner session (ns)",
                   ["level and mode", "setup slow, typ, fast", "hold slow, typ, fast"], rows)

    # SCAN CHAINS
    chain_pattern = re.compile(r"^chain (\S+) (\S+) (\S+) (\d+)$", re.M)
    rows = [[f"``{scan_in}``", f"``{scan_out}``", f"``{clock}``", count, "top"]
            for scan_in, scan_out, clock, count in chain_pattern.findall(Path(args.top_chains).read_text())]
    lane_chains = chain_pattern.findall(Path(args.lane_chains).read_text())
    if not lane_chains or not rows:
        fail("no lane or no top scan chains read")
    for lane in range(4):
        for scan_in, scan_out, clock, count in lane_chains:
            index = int(re.search(r"\[(\d+)\]", scan_in).group(1))
            rows.append([f"``scan_in[{2 * lane + index}]``", f"``scan_out[{2 * lane + index}]``",
                         f"``{clock}``", count, f"lane {lane}"])
    rows.sort(key=lambda row: int(re.search(r"\[(\d+)\]", row[0]).group(1)))
    lines += table("Scan chains", ["scan in", "scan out", "shift clock", "flops", "level"], rows)

    Path(args.out).write_text("\n".join(lines))


if __name__ == "__main__":
    main()
