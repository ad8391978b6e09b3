#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys

CHECKS = {("input", "max"): "setup", ("input", "min"): "hold", ("output", "max"): "output max", ("output", "min"): "output min"}


def pairs(values, what, several=False):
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
def run_session(args, side, corner, environment):
    folder = os.path.join(args.out, "%s_%s" % (side, corner))
    os.makedirs(folder, exist_ok=True)
    for name in ("results.tsv", "mode.sdc"):
        if os.path.exists(os.path.join(folder, name)):
            os.remove(os.path.join(folder, name))
    log_path = folder + ".log"
    command = shlex.split(args.sta) + [args.script]
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, env=dict(os.environ, CHECK_SIDE=side, CHECK_CORNER=corner, CHECK_OUT=folder,
                                                      **environment),
                                    stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        return folder, "timed out after %d s" % args.timeout
    except OSError as error:
        return folder, "could not start %s: %s" % (command[0], error)
    text = open(log_path, errors="replace").read()
    failures = [line for line in text.splitlines() if line.startswith("FAIL")]
    if status != 0 or failures or "top view check %s %s complete" % (side, corner) not in text:
        tail = failures or [line for line in text.splitlines() if line.startswith("Error")] or ["exit %d" % status]
        return folder, "%s (see %s)" % ("; ".join(tail[:3]), log_path)
    return folder, None


# PORT CONSTRAINTS
# Both sides read the clocks, case analysis, port delays, loads and the port exceptions of the
# mode's SDC, and ideal drivers. Exceptions on the top's inner pins and cells have no meaning at
# the view's ports, and the bound that leaves the clock latency out (set_max_delay
# -ignore_clock_latency) cannot be carried by arcs that hold the latency, so neither side has them.
KEPT = ("create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_input_delay", "set_output_delay",
        "set_load", "set_case_analysis", "set_false_path")
LEFT_OUT = ("set_driving_cell", "set_timing_derate", "set_max_transition", "set_max_fanout", "set_max_delay",
            "current_design")


def port_constraints(source, target):
    text = open(source).read().replace("\\\n", " ")
    kept, held, problems = [], set(), []
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        command = line.split()[0]
        inner = re.search(r"\[(get_pins|get_cells|get_nets|get_lib_cells|all_registers)\b", line)
        if command in LEFT_OUT or (command == "set_false_path" and inner):
            continue
        if command not in KEPT or inner:
            problems.append("line %d: %s" % (number, line[:120]))
            continue
        if command == "set_case_analysis":
            held.update(re.findall(r"get_ports \{([^}]*)\}", line)[0].split())
        kept.append(line)
    kept += ["set_propagated_clock [all_clocks]", "set_drive 0 [all_inputs]"]
    with open(target, "w") as sink:
        sink.write("\n".join(kept) + "\n")
    return held, problems


def wrapper(netlist, target):
    """A module with the top's ports that holds the top as one instance."""
    header = []
    for line in open(netlist):
        if re.match(r"\s*(module\s+ptk_top\b|input|output|inout)", line) or header and not line.strip().endswith(";"):
            header.append(line)
        elif header and re.match(r"\s*\w+\s+\S+\s*\(", line):
            break
    text = "".join(header)
    declarations = re.findall(r"\b(input|output|inout)\s+(\[\d+:\d+\]\s*)?([^;]+);", text)
    if not declarations:
        raise ValueError("no port declarations of module ptk_top in %s" % netlist)
    names, bits, lines = [], [], []
    for direction, width, listed in declarations:
        for name in (item.strip() for item in listed.split(",")):
            names.append(name)
            lines.append("  %s %s%s;" % (direction, width or "", name))
            if width:
                high, low = (int(end) for end in re.findall(r"\d+", width))
                step = 1 if low <= high else -1
                bits += ["%s[%d]" % (name, bit) for bit in range(low, high + step, step)]
            else:
                bits.append(name)
    connections = ",\n    ".join(".%s(%s)" % (name, name) for name in names)
    with open(target, "w") as sink:
        sink.write("module ptk_top_wrapper (%s);\n%s\n  ptk_top u_top (\n    %s);\nendmodule\n" % (
            ", ".join(names), "\n".join(lines), connections))
    return bits


def read_results(path):
    results = {"slack": {}, "sinks": {}}
    for line in open(path):
        words = line.rstrip("\n").split("\t")
        if words[0] == "slack" and len(words) == 6:
            port, direction, clock, delay, slack = words[1:]
            results["slack"][(port, direction, clock, delay)] = float(slack)
        elif words[0] == "sink" and len(words) == 6:
            clock, pin, cell, early, late = words[1:]
            results["sinks"].setdefault(clock, []).append((pin, cell, float(early), float(late)))
        else:
            raise ValueError("unparsed line in %s: %s" % (path, line.strip()))
    return results


def view_ports(liberty):
    """{port: direction} and {clock: (min, max)} of the clock tree paths at zero input slew, rising edge."""
    text = open(liberty).read()
    start = text.find('cell ("ptk_top")')
    if start < 0:
        raise ValueError("no cell ptk_top in %s" % liberty)
    ports, latency = {}, {}
    buses = dict(re.findall(r'type \("(\w+)"\) \{[^}]*?bit_width : (\d+);', text))
    for match in re.finditer(r'\n    (pin|bus)\("([^"]+)"\) \{(.*?)\n    \}', text[start:], re.S):
        kind, name, body = match.groups()
        direction = re.search(r"direction : (\w+);", body).group(1)
        if kind == "bus":
            for bit in range(int(buses.get(name, 0))):
                ports["%s[%d]" % (name, bit)] = direction
            continue
        ports[name] = direction
        for side in ("min", "max"):
            tree = re.search(r"timing_type : %s_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\(\"([-\d.eE]+)" % side, body)
            if tree:
                latency.setdefault(name, {})[side] = float(tree.group(1))
    return ports, latency


def edit_view(source, case, target):
    """Adds the case's shift to every value of the named arcs: lines of PORT TIMING_TYPE RELATED_PIN NS."""
    text = open(source).read()
    for number, line in enumerate(open(case), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 4:
            return "%s line %d: not PORT TIMING_TYPE RELATED_PIN NS" % (case, number)
        port, timing_type, related, shift = words[0], words[1], words[2], float(words[3])
        pin = re.search(r'\n\s*pin\("%s"\) \{' % re.escape(port), text)
        if not pin:
            return "%s line %d: no pin %s in %s" % (case, number, port, source)
        following = re.compile(r"\n\s*pin\(").search(text, pin.end())
        limit = following.start() if following else len(text)
        arc = re.compile(r'\n( *)timing\(\) \{\s*related_pin : "%s";\s*timing_type : %s;.*?\n\1\}' % (
            re.escape(related), timing_type), re.S).search(text, pin.end(), limit)
        if not arc:
            return "%s line %d: pin %s has no %s arc to %s" % (case, number, port, timing_type, related)
        edited = re.sub(r"values\(([^;]*)\);", lambda values: "values(%s);" % re.sub(
            r"-?\d+\.?\d*(?:e-?\d+)?", lambda value: "%.5f" % (float(value.group(0)) + shift), values.group(1)),
            arc.group(0))
        text = text[:arc.start()] + edited + text[arc.end():]
    with open(target, "w") as sink:
        sink.write(text)
    return None


# CHECKS
def judge_corner(verdict, corner, flat, view, names, held, view_liberty, tolerance, latency_tolerance, report):
    label = "func %s" % corner
    try:
        directions, latency = view_ports(view_liberty)
    except (OSError, ValueError, AttributeError) as error:
        verdict.item(False, "view " + label, str(error))
        return
    clocks = sorted({key[2] for key in flat["slack"]} | {key[2] for key in view["slack"]} | set(flat["sinks"]))
    report.append("")
    report.append("Port slack, %s (ns; difference is view less flat)" % label)
    report.append("%-22s %-10s %-9s %9s %9s %9s" % ("port", "check", "clock", "flat", "view", "difference"))
    for port in names:
        if port not in directions:
            verdict.item(False, "port %s %s" % (port, label), "not in the view")
            continue
        if port in latency:
            lowest = min((early for _, _, early, _ in flat["sinks"].get(port, [])), default=None)
            highest = max((late for _, _, _, late in flat["sinks"].get(port, [])), default=None)
            if lowest is None or "min" not in latency[port] or "max" not in latency[port]:
                verdict.item(False, "latency %s %s" % (port, label), "no flat arrivals or no clock tree path in the view")
                continue
            for side, flat_value in (("min", lowest), ("max", highest)):
                difference = latency[port][side] - flat_value
                report.append("%-22s %-10s %-9s %9.3f %9.3f %+9.3f" % (port, "latency " + side, port, flat_value,
                                                                      latency[port][side], difference))
                verdict.item(abs(difference) <= latency_tolerance, "latency %s %s %s" % (side, port, label),
                             "view %.3f ns, flat %.3f ns over %d clock pins, %+.3f ns, tolerance %.3f ns" % (
                                 latency[port][side], flat_value, len(flat["sinks"][port]), difference,
                                 latency_tolerance))
            continue
        direction = directions[port]
        compared, worst = 0, None
        problems = []
        for clock in clocks:
            for delay in ("max", "min"):
                key = (port, direction, clock, delay)
                flat_slack, view_slack = flat["slack"].get(key), view["slack"].get(key)
                if flat_slack is None and view_slack is None:
                    continue
                check = CHECKS[(direction, delay)]
                if flat_slack is None or view_slack is None:
                    problems.append("%s to %s only in the %s timing" % (check, clock, "view" if flat_slack is None else "flat"))
                    continue
                compared += 1
                difference = view_slack - flat_slack
                report.append("%-22s %-10s %-9s %9.3f %9.3f %+9.3f" % (port, check, clock, flat_slack, view_slack, difference))
                if worst is None or abs(difference) > abs(worst[0]):
                    worst = (difference, check, clock)
        name = "port %s %s" % (port, label)
        if problems:
            verdict.item(False, name, "; ".join(problems))
        elif not compared:
            verdict.item(port in held, name, "no timed path on either side" + (
                ", held by case analysis" if port in held else ", and no case analysis holds it"))
        else:
            verdict.item(abs(worst[0]) <= tolerance, name, "%d checks, worst %+.3f ns (%s, %s), tolerance %.3f ns" % (
                compared, worst[0], worst[1], worst[2], tolerance))


def main():
    parser = argparse.ArgumentParser(description="The top's functional Liberty view against flat timing at its ports.")
    parser.add_argument("--sta", default="sta -no_init -exit")
    parser.add_argument("--script", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "top_view_check.tcl"))
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--top-spef", action="append", default=[], help="CORNER=PATH")
    parser.add_argument("--lane-spef", action="append", default=[], help="CORNER=PATH")
    parser.add_argument("--liberty", action="append", default=[], help="CORNER=PATH, cells and memories")
    parser.add_argument("--view", action="append", default=[], help="CORNER=PATH, the top's Liberty view")
    parser.add_argument("--sdc", required=True, help="the mode's SDC")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--tolerance", action="append", default=[], help="CORNER=NS, port slack")
    parser.add_argument("--latency-tolerance", action="append", default=[], help="CORNER=NS, clock tree path")
    parser.add_argument("--edit", help="a case that changes arcs of a copy of each view, for the check's own test")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    top_spefs = pairs(args.top_spef, "--top-spef")
    lane_spefs = pairs(args.lane_spef, "--lane-spef")
    libraries = pairs(args.liberty, "--liberty", several=True)
    views = pairs(args.view, "--view")
    tolerances = {name: float(value[0]) for name, value in pairs(args.tolerance, "--tolerance").items()}
    latency_tolerances = {name: float(value[0]) for name, value in pairs(args.latency_tolerance, "--latency-tolerance").items()}
    verdict = Verdict()

    # Every input is checked before any session starts
    missing = []
    for corner in args.corners:
        for name, table in (("top SPEF", top_spefs), ("lane SPEF", lane_spefs), ("Liberty", libraries), ("view", views)):
            if not table.get(corner):
                missing.append("%s for %s" % (name, corner))
            for path in table.get(corner, []):
                if not os.path.isfile(path) or os.path.getsize(path) == 0 or not os.access(path, os.R_OK):
                    missing.append("%s %s" % (name, path))
        for name, table in (("tolerance", tolerances), ("latency tolerance", latency_tolerances)):
            if corner not in table:
                missing.append("%s for %s" % (name, corner))
    for name, path in (("netlist", args.top_netlist), ("netlist", args.lane_netlist), ("SDC", args.sdc)) + (
            (("case", args.edit),) if args.edit else ()):
        if not os.path.isfile(path) or os.path.getsize(path) == 0 or not os.access(path, os.R_OK):
            missing.append("%s %s" % (name, path))
    if missing:
        for item in sorted(set(missing)):
            print("FAIL input missing, empty or unreadable: %s" % item)
        return 1
    os.makedirs(args.out, exist_ok=True)
    if args.edit:
        for corner in args.corners:
            edited = os.path.join(args.out, os.path.basename(views[corner][0]))
            problem = edit_view(views[corner][0], args.edit, edited)
            verdict.item(problem is None, "edited view %s" % corner, problem or edited)
            views[corner] = [edited]

    netlists = dict(CHECK_TOP_NETLIST=args.top_netlist, CHECK_LANE_NETLIST=args.lane_netlist)
    folder, problem = run_session(args, "ports", args.corners[0], dict(
        netlists, CHECK_LIBS=" ".join(libraries[args.corners[0]]), CHECK_SDC=args.sdc))
    verdict.item(problem is None, "session ports", problem or "complete")
    ports_sdc = os.path.join(args.out, "ports.sdc")
    wrapper_netlist = os.path.join(args.out, "wrapper.v")
    held, ports = set(), []
    if problem is None:
        held, problems = port_constraints(os.path.join(folder, "mode.sdc"), ports_sdc)
        verdict.item(not problems, "port constraints", "; ".join(problems[:3]) or "%s from %s" % (ports_sdc, args.sdc))
        try:
            ports = wrapper(args.top_netlist, wrapper_netlist)
        except (OSError, ValueError) as error:
            verdict.item(False, "wrapper", str(error))
    report = ["Top view against flat timing, functional mode",
              "top netlist %s, lane netlist %s, SDC %s" % (args.top_netlist, args.lane_netlist, args.sdc)]
    if verdict.failed:
        print("\n".join(report + [""] + verdict.lines + ["top view check: %d checks, %d failed" % (
            verdict.checked, verdict.failed)]))
        return 1


    sessions = []
    for corner in args.corners:
        sessions.append(("flat", corner, dict(netlists, CHECK_LIBS=" ".join(libraries[corner]), CHECK_PORTS_SDC=ports_sdc,
                                              CHECK_TOP_SPEF=top_spefs[corner][0], CHECK_LANE_SPEF=lane_spefs[corner][0])))
        sessions.append(("view", corner, dict(CHECK_LIBS=views[corner][0], CHECK_WRAPPER=wrapper_netlist,
                                              CHECK_PORTS_SDC=ports_sdc)))
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        runs = {(side, corner): pool.submit(run_session, args, side, corner, environment)
                for side, corner, environment in sessions}
        outcome = {key: run.result() for key, run in runs.items()}
    for (side, corner), (folder, problem) in outcome.items():
        verdict.item(problem is None, "session %s %s" % (side, corner), problem or "complete")

    for corner in args.corners:
        try:
            flat = read_results(os.path.join(outcome[("flat", corner)][0], "results.tsv"))
            view = read_results(os.path.join(outcome[("view", corner)][0], "results.tsv"))
        except (OSError, ValueError) as error:
            verdict.item(False, "results func %s" % corner, str(error))
            continue
        judge_corner(verdict, corner, flat, view, ports, held, views[corner][0], tolerances[corner],
                     latency_tolerances[corner], report)

    report += [""] + verdict.lines
    report.append("top view check: %d checks, %d failed" % (verdict.checked, verdict.failed))
    text = "\n".join(report) + "\n"
    with open(os.path.join(args.out, "top_view_check.txt"), "w") as sink:
        sink.write(text)
    print(text, end="")
    return 1 if verdict.failed or not verdict.checked else 0


if __name__ == "__main__":
    sys.exit(main())
