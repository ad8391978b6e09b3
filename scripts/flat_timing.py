#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import shlex
import statistics
import subprocess
import sys

LANES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]


def pairs(values, what, several=False):
    """NAME=PATH arguments as a dict of path lists; a later single path replaces an earlier one."""
    found = {}
    for value in values:
        if "=" not in value:
            sys.exit("FAIL argument %s: %s is not NAME=PATH" % (what, value))
        name, path = value.split("=", 1)
        found[name] = found.get(name, []) + [path] if several else [path]
    return found


class Verdict:
    def __init__(self):
        self.lines = []
        self.failed = 0
        self.checked = 0

    def item(self, ok, name, detail):
        self.checked += 1
        self.failed += 0 if ok else 1
        self.lines.append("%s %s: %s" % ("PASS" if ok else "FAIL", name, detail))


# SESSIONS
def run_session(args, mode, corner, libraries, sdc, top_spef, lane_spef):
    folder = os.path.join(args.out, "%s_%s" % (mode, corner))
    os.makedirs(folder, exist_ok=True)
    results = os.path.join(folder, "results.tsv")
    if os.path.exists(results):
        os.remove(results)
    environment = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_OUT=folder,
                       FLAT_LIBS=" ".join(libraries), FLAT_SDC=sdc,
                       FLAT_TOP_NETLIST=args.top_netlist, FLAT_TOP_SPEF=top_spef,
                       FLAT_LANE_NETLIST=args.lane_netlist, FLAT_LANE_SPEF=lane_spef)
    log_path = folder + ".log"
    command = shlex.split(args.sta) + [args.script]
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        return "timed out after %d s" % args.timeout
    except OSError as error:
        return "could not start %s: %s" % (command[0], error)
    text = open(log_path, errors="replace").read()
    failures = [line for line in text.splitlines() if line.startswith("FAIL")]
    if status != 0 or failures or "flat timing %s %s complete" % (mode, corner) not in text:
        tail = failures or [line for line in text.splitlines() if line.startswith("Error")] or ["exit %d" % status]
        return "%s (see %s)" % ("; ".join(tail[:3]), log_path)
    return None


def read_results(path):
    results = {"sinks": {}, "lane_pins": {}, "crossings": [], "values": {}}
    for line in open(path):
        words = line.rstrip("\n").split("\t")
        if words[0] == "sink":
            clock, pin, cell, late, early = words[1:6]
            results["sinks"].setdefault(clock, []).append((pin, cell, float(late), float(early)))
        elif words[0] == "lane_pin":
            clock, pin, cell, late, early = words[1:6]
            if "antenna" not in cell:
                lane = pin.split("/")[0]
                results["lane_pins"][lane] = min(float(late), results["lane_pins"].get(lane, float("inf")))
        elif words[0] == "crossing":
            delay, slack, start, end = words[1:5]
            results["crossings"].append((delay, float(slack), start, end))
        elif len(words) == 2:
            results["values"][words[0]] = float(words[1])
        else:
            raise ValueError("unparsed line in %s: %s" % (path, line.strip()))
    return results


def spread(values):
    return {"count": len(values), "min": min(values), "mean": statistics.fmean(values), "max": max(values),
            "spread": max(values) - min(values)}


# CHECKS
def judge_session(verdict, args, mode, corner, results):
    label = "%s %s" % (mode, corner)
    values = results["values"]
    for key in ("unannotated", "setup_wns", "setup_tns", "hold_wns", "hold_tns"):
        if key not in values:
            verdict.item(False, "results " + label, "no %s in the results" % key)
            return None
    verdict.item(values["unannotated"] == 0, "parasitics " + label,
                 "%d drivers with loads have no parasitics" % values["unannotated"])
    verdict.item(values["setup_wns"] >= 0, "setup " + label,
                 "WNS %.3f ns, TNS %.3f ns" % (values["setup_wns"], values["setup_tns"]))
    verdict.item(values["hold_wns"] >= 0, "hold " + label,
                 "WNS %.3f ns, TNS %.3f ns" % (values["hold_wns"], values["hold_tns"]))

    # The limits hold the flops; the memories' clock pins are listed beside them
    figures = {"clocks": {}, "lanes": {}}
    is_memory = lambda cell: cell.startswith(args.memory_prefix)
    for clock in args.clocks:
        sinks = results["sinks"].get(clock, [])
        flops = [late for _, cell, late, _ in sinks if not is_memory(cell)]
        if not flops:
            verdict.item(False, "clock %s %s" % (clock, label), "reaches no flop")
            continue
        figure = spread(flops)
        figures["clocks"][clock] = {"flops": figure, "all": spread([late for _, _, late, _ in sinks])}
        verdict.item(figure["max"] <= args.insertion, "insertion %s %s" % (clock, label),
                     "%.3f ns at most, limit %.2f ns" % (figure["max"], args.insertion))
        verdict.item(figure["spread"] <= args.skew, "skew %s %s" % (clock, label),
                     "%.3f ns over %d flops, limit %.2f ns" % (figure["spread"], figure["count"], args.skew))

    sinks = results["sinks"].get(args.lane_clock, [])
    lane_means = []
    for lane in LANES:
        inside = [(cell, late) for pin, cell, late, _ in sinks if pin.startswith(lane + "/")]
        flops = [late for cell, late in inside if not is_memory(cell)]
        if not flops or lane not in results["lane_pins"]:
            verdict.item(False, "lane %s %s" % (lane, label), "no clock pin or no flops found")
            continue
        figure = spread(flops)
        figure["pin"] = results["lane_pins"][lane]
        figure["latency"] = figure["mean"] - figure["pin"]
        figure["all_spread"] = spread([late for _, late in inside])["spread"]
        figures["lanes"][lane] = figure
        lane_means.append(figure["mean"])
        verdict.item(figure["spread"] <= args.lane_spread, "lane spread %s %s" % (lane, label),
                     "%.3f ns over %d flops, limit %.2f ns" % (figure["spread"], figure["count"], args.lane_spread))
    if len(lane_means) == len(LANES):
        pins = [figures["lanes"][lane]["pin"] for lane in LANES]
        mismatch = max(pins) - min(pins)
        verdict.item(mismatch <= args.trunk_mismatch, "trunk mismatch %s" % label,
                     "lane clock pins %.3f to %.3f ns, %.3f ns apart, limit %.2f ns" % (
                         min(pins), max(pins), mismatch, args.trunk_mismatch))
        target = statistics.fmean(lane_means)
        top = [(late - target, pin) for pin, cell, late, _ in sinks
               if not pin.startswith(tuple(lane + "/" for lane in LANES)) and not is_memory(cell)]
        if top:
            worst = max(top, key=lambda item: abs(item[0]))
            outside = sum(1 for offset, _ in top if abs(offset) > args.top_offset)
            figures["top_offset"] = {"target": target, "worst": worst[0], "pin": worst[1], "outside": outside,
                                     "count": len(top)}
            verdict.item(outside == 0, "top flops %s" % label,
                         "%d of %d more than %.2f ns from trunk and lane latency (%.3f ns), worst %+.3f ns at %s" % (
                             outside, len(top), args.top_offset, target, worst[0], worst[1]))
        else:
            verdict.item(False, "top flops %s" % label, "no top flop on %s" % args.lane_clock)

    figures["crossings"] = {}
    for lane in LANES:
        for delay in ("max", "min"):
            paths = [path for path in results["crossings"] if path[0] == delay
                     and (path[2].startswith(lane + "/") or path[3].startswith(lane + "/"))]
            if paths:
                worst = min(paths, key=lambda path: path[1])
                figures["crossings"]["%s %s" % (lane, delay)] = worst[1:]
    figures["values"] = values
    return figures


# REPORT
def clock_table(figures):
    lines = ["%-28s %6s %8s %8s %8s %8s" % ("clock / lane", "pins", "min", "mean", "max", "spread")]
    for clock, both in figures["clocks"].items():
        for kind in ("flops", "all"):
            figure = both[kind]
            lines.append("%-28s %6d %8.3f %8.3f %8.3f %8.3f" % (
                "%s, %s" % (clock, "flops" if kind == "flops" else "flops and memories"), figure["count"],
                figure["min"], figure["mean"], figure["max"], figure["spread"]))
    for lane, figure in figures["lanes"].items():
        lines.append("%-28s %6d %8.3f %8.3f %8.3f %8.3f   clock pin %.3f, latency %.3f, with memories %.3f" % (
            lane + ", flops", figure["count"], figure["min"], figure["mean"], figure["max"], figure["spread"],
            figure["pin"], figure["latency"], figure["all_spread"]))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Flat timing of the top with its four lanes, both corners and modes.")
    parser.add_argument("--sta", default="sta -no_init -exit")
    parser.add_argument("--script", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_timing.tcl"))
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--top-spef", action="append", default=[], help="CORNER=PATH")
    parser.add_argument("--lane-spef", action="append", default=[], help="CORNER=PATH")
    parser.add_argument("--liberty", action="append", default=[], help="CORNER=PATH")
    parser.add_argument("--sdc", action="append", default=[], help="MODE=PATH")
    parser.add_argument("--sessions", nargs="*", help="MODE:CORNER, all of them unless given")
    parser.add_argument("--source", default="", help="a word on where the inputs come from, for the report")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--judge-only", action="store_true", help="judge the results of an earlier run")
    parser.add_argument("--clocks", nargs="+", default=["core_clk", "smp_clk", "ring_clk"])
    parser.add_argument("--lane-clock", default="core_clk")
    parser.add_argument("--memory-prefix", default="RM_IHPSG13")
    parser.add_argument("--insertion", type=float, required=True)
    parser.add_argument("--skew", type=float, required=True)
    parser.add_argument("--lane-spread", type=float, required=True)
    parser.add_argument("--trunk-mismatch", type=float, required=True)
    parser.add_argument("--top-offset", type=float, required=True)
    args = parser.parse_args()

    top_spefs = pairs(args.top_spef, "--top-spef")
    lane_spefs = pairs(args.lane_spef, "--lane-spef")
    libraries = pairs(args.liberty, "--liberty", several=True)
    sdcs = pairs(args.sdc, "--sdc")
    corners = sorted(set(top_spefs) | set(lane_spefs) | set(libraries), reverse=True)
    modes = list(sdcs)
    sessions = [(mode, corner) for mode in modes for corner in corners]
    if args.sessions:
        sessions = [tuple(item.split(":")) for item in args.sessions]
    verdict = Verdict()

    # Every input is checked before any session starts
    missing = []
    for mode, corner in sessions:
        for name, table, key in (("SDC", sdcs, mode), ("top SPEF", top_spefs, corner),
                                 ("lane SPEF", lane_spefs, corner), ("Liberty", libraries, corner)):
            paths = table.get(key)
            if not paths:
                missing.append("%s for %s" % (name, key))
            for path in paths or []:
                if not os.path.isfile(path) or os.path.getsize(path) == 0 or not os.access(path, os.R_OK):
                    missing.append("%s %s" % (name, path))
    for path in (args.top_netlist, args.lane_netlist):
        if not os.path.isfile(path) or os.path.getsize(path) == 0 or not os.access(path, os.R_OK):
            missing.append("netlist %s" % path)
    if missing:
        for item in sorted(set(missing)):
            print("FAIL input missing, empty or unreadable: %s" % item)
        return 1

    os.makedirs(args.out, exist_ok=True)
    if not args.judge_only:
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            runs = {session: pool.submit(run_session, args, session[0], session[1], libraries[session[1]],
                                         sdcs[session[0]][0], top_spefs[session[1]][0], lane_spefs[session[1]][0])
                    for session in sessions}
            for (mode, corner), run in runs.items():
                problem = run.result()
                verdict.item(problem is None, "session %s %s" % (mode, corner), problem or "complete")

    summary = {}
    for mode, corner in sessions:
        path = os.path.join(args.out, "%s_%s" % (mode, corner), "results.tsv")
        try:
            results = read_results(path)
        except (OSError, ValueError) as error:
            verdict.item(False, "results %s %s" % (mode, corner), str(error))
            continue
        figures = judge_session(verdict, args, mode, corner, results)
        if figures:
            summary["%s %s" % (mode, corner)] = figures

    lines = ["Flat timing of ptk_top with u_lane0 to u_lane3%s" % (" (%s)" % args.source if args.source else ""),
             "top netlist %s, lane netlist %s" % (args.top_netlist, args.lane_netlist), ""]
    lines.append("%-14s %10s %12s %10s %12s" % ("session", "setup WNS", "setup TNS", "hold WNS", "hold TNS"))
    for session, figures in summary.items():
        values = figures["values"]
        lines.append("%-14s %10.3f %12.3f %10.3f %12.3f" % (
            session, values["setup_wns"], values["setup_tns"], values["hold_wns"], values["hold_tns"]))
    for session, figures in summary.items():
        lines += ["", "Clock arrivals, %s (late, ns from the clock edge)" % session] + clock_table(figures)
        lines += ["", "Worst paths through lane ports, %s (slack ns, start, end)" % session]
        for key, (slack, start, end) in sorted(figures["crossings"].items()):
            lines.append("%-12s %8.3f  %s -> %s" % (key, slack, start, end))
    lines += [""] + verdict.lines
    lines.append("flat timing: %d checks, %d failed" % (verdict.checked, verdict.failed))
    text = "\n".join(lines) + "\n"
    # A judgement of earlier results with other limits leaves that run's report alone
    if not args.judge_only:
        with open(os.path.join(args.out, "flat_timing.txt"), "w") as report:
            report.write(text)
        with open(os.path.join(args.out, "clocks.json"), "w") as figures_file:
            json.dump({"source": args.source, "sessions": summary}, figures_file, indent=1)
    print(text, end="")
    return 1 if verdict.failed or not verdict.checked else 0


if __name__ == "__main__":
    sys.exit(main())
