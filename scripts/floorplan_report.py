#!/usr/bin/env python3
import argparse
import json
import os
import sys

import layout_files
from check_floorplan import read_settings, tcl_list


class Report:
    def __init__(self):
        self.lines = []
        self.failed = 0
        self.checked = 0

    def item(self, ok, name, detail):
        self.checked += 1
        self.failed += 0 if ok else 1
        self.lines.append("%s %s: %s" % ("PASS" if ok else "FAIL", name, detail))

    def text(self, line=""):
        self.lines.append(line)


def areas(design, lef, block_sizes):
    """Standard-cell, memory and block area of the placed components, in um2."""
    cells = macros = blocks = 0.0
    count = 0
    for name, component in design["components"].items():
        master_name = component["master"]
        if master_name in block_sizes:
            width, height = block_sizes[master_name]
            blocks += width * height
            continue
        master = lef["masters"].get(master_name)
        if master is None:
            raise KeyError("master %s of %s has no LEF" % (master_name, name))
        if master["class"].startswith("CORE SPACER"):
            continue
        width, height = master["size"]
        if master["class"].startswith("BLOCK"):
            macros += width * height
        else:
            cells += width * height
            count += 1
    return count, cells, macros, blocks


def box_text(box, units):
    return "(%.2f %.2f) to (%.2f %.2f), %.2f x %.2f um" % (
        box[0] / units, box[1] / units, box[2] / units, box[3] / units,
        (box[2] - box[0]) / units, (box[3] - box[1]) / units)


def utilization_of(design, lef, block_sizes):
    units = design["units"]
    core = layout_files.core_box(design, lef)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2
    count, cells, macros, blocks = areas(design, lef, block_sizes)
    return core, core_area, count, cells, macros, blocks, (cells + macros + blocks) / core_area


def partition(report, label, design, lef, settings, block_sizes, placed=None):
    units = design["units"]
    core, core_area, count, cells, macros, blocks, utilization = utilization_of(design, lef, block_sizes)
    target = float(settings["target_utilization"])
    tolerance = float(settings["utilization_tolerance"])
    die = design["die"]
    report.text("%s: die %s" % (label, box_text(die, units)))
    report.text("%s: core %s, %.0f um2" % (label, box_text(core, units), core_area))
    report.text("%s: %d standard cells %.0f um2, memories %.0f um2%s" % (
        label, count, cells, macros, ", lanes %.0f um2" % blocks if blocks else ""))
    if placed is None:
        report.item(abs(utilization - target) <= tolerance + 1e-9, "utilization %s" % label,
                    "%.2f%% of the core, target %.0f%% within %.0f points" % (
                        100 * utilization, 100 * target, 100 * tolerance))
        return core, cells, macros

    # The outline is sized for the placed cells, so the target holds at placement. The clock
    # tree, hold repair and ECO add cells later, and the routed figure is listed beside it.
    _, _, placed_count, placed_cells, _, _, placed_utilization = utilization_of(placed, lef, block_sizes)
    report.text("%s: %d standard cells %.0f um2 at placement" % (label, placed_count, placed_cells))
    report.item(abs(placed_utilization - target) <= tolerance + 1e-9, "utilization %s" % label,
                "%.2f%% of the core at placement, %.2f%% routed, target %.0f%% within %.0f points at placement" % (
                    100 * placed_utilization, 100 * utilization, 100 * target, 100 * tolerance))
    return core, cells, macros


def lanes_and_channels(report, top, top_settings, lane_size):
    units = top["units"]
    lane_master = top_settings["lane_master"]
    names = tcl_list(top_settings["lanes"])
    width, height = (round(value * units) for value in lane_size)
    boxes = {}
    for name in names:
        component = top["components"].get(name)
        if component is None or component["master"] != lane_master or component["origin"] is None:
            report.item(False, "lane %s" % name, "not placed as %s" % lane_master)
            continue
        size = (height, width) if component["orient"] in ("W", "E", "FW", "FE") else (width, height)
        x, y = component["origin"]
        boxes[name] = (x, y, x + size[0], y + size[1])
        report.text("lane %s: %s %s, outline %s" % (name, lane_master, component["orient"],
                                                     box_text(boxes[name], units)))
    channel = float(top_settings["channel"])
    placed = sorted(boxes.items(), key=lambda item: item[1][0])
    for (west, west_box), (east, east_box) in zip(placed, placed[1:]):
        gap = (east_box[0] - west_box[2]) / units
        facing = min(west_box[3], east_box[3]) - max(west_box[1], east_box[1])
        report.item(0 <= gap <= channel + 1e-6 and facing > 0, "channel %s %s" % (west, east),
                    "%.2f um between the outlines over %.2f um, at most %.2f um" % (gap, facing / units, channel))
    return boxes


def clock_figures(report, path):
    if not path or not os.path.isfile(path):
        report.item(False, "clock figures", "no flat timing results at %s" % path)
        return
    with open(path) as source:
        figures = json.load(source)
    sessions = {name: value for name, value in figures["sessions"].items() if name.startswith("func ")}
    if not sessions:
        report.item(False, "clock figures", "no functional session in %s" % path)
        return
    report.text("Clock insertion and skew from the flat timing (%s), late arrivals in ns" % (
        figures.get("source") or "sign-off inputs"))
    report.text("%-12s %-10s %6s %9s %9s %9s %8s %14s" % (
        "session", "clock", "flops", "min", "mean", "insertion", "skew", "with memories"))
    for session, value in sorted(sessions.items()):
        for clock, both in value["clocks"].items():
            figure = both["flops"]
            report.text("%-12s %-10s %6d %9.3f %9.3f %9.3f %8.3f %14.3f" % (
                session, clock, figure["count"], figure["min"], figure["mean"], figure["max"], figure["spread"],
                both["all"]["spread"]))
    report.item(True, "clock figures", "%d functional sessions read from %s" % (len(sessions), path))


def main():
    parser = argparse.ArgumentParser(description="Utilization, lane outlines, channels and clock figures.")
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--lane-placed-def", required=True, help="the lane at the placement its outline was sized for")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and memory LEF")
    parser.add_argument("--lane-settings", required=True)
    parser.add_argument("--top-settings", required=True)
    parser.add_argument("--clocks", help="clocks.json of the flat timing")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    report = Report()
    for path in [args.lane_def, args.lane_placed_def, args.top_def, args.lane_settings, args.top_settings] + args.lef:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            print("FAIL input missing or empty: %s" % path)
            return 1
    lef = layout_files.read_lef(args.lef)
    lane_settings = read_settings(args.lane_settings)
    top_settings = read_settings(args.top_settings)
    lane = layout_files.read_def(args.lane_def)
    lane_placed = layout_files.read_def(args.lane_placed_def)
    top = layout_files.read_def(args.top_def)
    lane_size = ((lane["die"][2] - lane["die"][0]) / lane["units"], (lane["die"][3] - lane["die"][1]) / lane["units"])

    report.text("Floorplan of ptk_top and ptk_lane")
    report.text("lane %s, placed %s" % (args.lane_def, args.lane_placed_def))
    report.text("top %s" % args.top_def)
    report.text()
    try:
        partition(report, "ptk_lane", lane, lef, lane_settings, {}, placed=lane_placed)
        report.text()
        core, cells, macros = partition(report, "ptk_top", top, lef, top_settings,
                                        {top_settings["lane_master"]: lane_size})
        lanes = sum(1 for component in top["components"].values()
                    if component["master"] == top_settings["lane_master"])
        strips = (core[2] - core[0]) * (core[3] - core[1]) / top["units"] ** 2 - lanes * lane_size[0] * lane_size[1]
        report.text("ptk_top: own cells and memories fill %.1f%% of the %.0f um2 left beside the lanes" % (
            100 * (cells + macros) / strips, strips))
    except KeyError as error:
        report.item(False, "masters", str(error).strip('"'))
    report.text()
    lanes_and_channels(report, top, top_settings, lane_size)
    report.text()
    clock_figures(report, args.clocks)
    report.text()
    report.text("floorplan report: %d checks, %d failed" % (report.checked, report.failed))
    text = "\n".join(report.lines) + "\n"
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as out:
        out.write(text)
    print(text, end="")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
