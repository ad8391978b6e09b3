#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

from gate_netlist import Connectivity, model_outputs, pin_text, set_pin_text

EXTRA_CYCLES = 256               # pattern bits compared behind the longest chain
LANES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]
TOP_CHAIN_CLOCKS = {8: "core_clk", 9: "core_clk", 10: "smp_clk", 11: "ring_clk"}
SCAN_IN = re.compile(r"scan_in\[(\d+)\]$")


# STITCH REPORTS
def read_chains(path):
    """Chains of a stitch report: {scan_in port: (scan_out port, clock, [flops])}."""
    chains = {}
    current = None
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            words = line.split()
            if line.startswith("chain ") and len(words) == 5 and words[4].isdigit():
                current = words[1]
                if current in chains:
                    raise ValueError(f"{path}:{number}: second chain from {current}")
                chains[current] = (words[2], words[3], [], int(words[4]))
            elif line.startswith("  ") and len(words) == 1 and current is not None:
                chains[current][2].append(words[0].replace("\\", ""))
            else:
                raise ValueError(f"{path}:{number}: unparsed line '{line.rstrip()}'")
    result = {}
    for scan_in, (scan_out, clock, flops, count) in chains.items():
        if count != len(flops):
            raise ValueError(f"{path}: chain {scan_in} counts {count} flops and lists {len(flops)}")
        result[scan_in] = (scan_out, clock, flops)
    return result


# NETLIST TRACE
def scan_sinks(design, net):
    """Where a scan path continues: a flop's scan input, a lane's scan input or a scan output."""
    sinks = []
    for (instance, pin, index), inverted in design.forward(net):
        if instance == "port":
            if pin.startswith("scan_out["):
                sinks.append(("port", pin, inverted))
        elif pin == "SCD":
            sinks.append(("flop", instance, inverted))
        elif design.master(instance) == "ptk_lane" and pin == "scan_in":
            sinks.append(("lane", (instance, index), inverted))
    return sinks


def trace(design, port):
    """Walk a chain from a scan input port. Returns the steps, the end port and any problem."""
    steps = []
    inverted = 0
    net = port
    visited = set()
    while True:
        sinks = scan_sinks(design, net)
        if len(sinks) != 1:
            found = ", ".join(f"{kind} {name}" for kind, name, _ in sinks) or "nothing"
            where = f"after {steps[-1][1]}" if steps else f"from {port}"
            return steps, None, inverted, f"{where} the scan path reaches {found}"
        kind, name, flip = sinks[0]
        inverted ^= flip
        if kind == "port":
            return steps, name, inverted, None
        if name in visited:
            return steps, None, inverted, f"the scan path loops at {name}"
        visited.add(name)
        steps.append((kind, name))
        if kind == "flop":
            net = design.pin_net(name, "Q")
        else:
            instance, index = name
            net = design.pin_net(instance, "scan_out", index)
        if net is None:
            return steps, None, inverted, f"{name} has no scan output connected"


def compare_order(traced, listed):
    for position, (found, expected) in enumerate(zip(traced, listed), 1):
        if found != expected:
            return f"flop {position} is {found} in the netlist and {expected} in the stitch report"
    if len(traced) != len(listed):
        return f"{len(traced)} flops in the netlist against {len(listed)} in the stitch report"
    return None


def expected_chains(args):
    outputs = model_outputs(args.model)
    lane = Connectivity(args.lane_netlist, outputs)
    outputs["ptk_lane"] = {bit.split("[")[0] for bit, direction in lane.ports.items() if direction == "output"}
    top = Connectivity(args.top_netlist, outputs)
    lane_chains = read_chains(args.lane_chains)
    top_chains = read_chains(args.top_chains)
    problems = []

    # lane chains inside the lane
    lane_lengths = {}
    for scan_in, (scan_out, clock, flops) in sorted(lane_chains.items()):
        steps, end, inverted, problem = trace(lane, scan_in)
        traced = [name for kind, name in steps if kind == "flop"]
        order = problem or compare_order(traced, flops)
        if not order and end != scan_out:
            order = f"ends on {end}, the stitch report says {scan_out}"
        if not order and inverted:
            order = "the path inverts"
        if clock != "core_clk":
            order = order or f"on {clock}, lane chains shift on core_clk"
        index = int(SCAN_IN.match(scan_in).group(1))
        lane_lengths[index] = len(flops)
        print(f"lane {scan_in} -> {scan_out}: {len(flops)} flops in the stitch report, {len(traced)} traced "
              f"in {args.lane_netlist}, " + (f"FAIL {order}" if order else "same order"))
        if order:
            problems.append(f"lane {scan_in}: {order}")

    # chains at the top ports
    for port in top_chains:
        if port not in (f"scan_in[{chain}]" for chain in TOP_CHAIN_CLOCKS):
            problems.append(f"top {port}: in the stitch report, but that port carries a lane chain")
    chains = []
    for chain in range(12):
        port = f"scan_in[{chain}]"
        steps, end, inverted, problem = trace(top, port)
        top_flops = [name for kind, name in steps if kind == "flop"]
        lanes = [name for kind, name in steps if kind == "lane"]
        clock = TOP_CHAIN_CLOCKS.get(chain, "core_clk")
        expected = None
        if chain < 8:
            wanted = (LANES[chain // 2], chain % 2)
            if lanes != [wanted]:
                problem = problem or f"passes {lanes or 'no lane'}, {wanted[0]} chain {wanted[1]} expected"
            if wanted[1] in lane_lengths:
                before = [kind for kind, _ in steps].index("lane") if lanes else len(steps)
                expected = lane_lengths[wanted[1]] + len(top_flops)
                layout = f"{before} top + {lane_lengths[wanted[1]]} {wanted[0]} + {len(top_flops) - before} top flops"
            else:
                layout = "lane chain missing from the stitch report"
        else:
            if port not in top_chains:
                problem = problem or "missing from the stitch report"
                layout = "not stitched"
            else:
                scan_out, listed_clock, flops = top_chains[port]
                if scan_out != f"scan_out[{chain}]":
                    problem = problem or f"the stitch report ends it on {scan_out}"
                expected = len(flops)
                layout = f"{len(flops)} top flops in the stitch report, {len(top_flops)} traced"
                problem = problem or compare_order(top_flops, flops)
                if listed_clock != clock:
                    problem = problem or f"on {listed_clock}, {clock} expected"
            if lanes:
                problem = problem or f"passes {lanes}"
        if not problem and end != f"scan_out[{chain}]":
            problem = f"ends on {end}"
        if not problem and inverted:
            problem = "the path inverts"
        verdict = f"FAIL {problem}" if problem else ("same order" if chain >= 8 else "traced")
        print(f"top {port}: {clock}, {layout}, {verdict}")
        if problem:
            problems.append(f"top {port}: {problem}")
        chains.append({"chain": chain, "clock": clock, "expected": expected})
    return chains, problems


def prepare(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    chains, problems = expected_chains(args)
    lengths = [chain["expected"] for chain in chains if chain["expected"] is not None]
    cycles = (max(lengths) if lengths else 0) + EXTRA_CYCLES
    trace_path = out / "trace.txt"
    if trace_path.exists():
        trace_path.unlink()
    (out / "chains.json").write_text(json.dumps({"cycles": cycles, "chains": chains, "problems": problems},
                                                indent=1) + "\n")
    files = list(args.model) + [args.lane_netlist, args.top_netlist, args.bench]
    plusargs = [f"+cycles={cycles}", f"+seed={args.seed}", f"+trace={trace_path}"]
    (out / "files.f").write_text("\n".join(files + plusargs) + "\n")
    print(f"shift length {cycles} cycles, file list {out / 'files.f'}")


# RESULT
def measured_length(sent, seen):
    """The shortest delay at which the output repeats the input for the rest of the run."""
    total = len(sent)
    for delay in range(total - EXTRA_CYCLES // 2 + 1):
        if seen[delay:] == sent[:total - delay]:
            return delay
    return None


def check(args):
    out = Path(args.out)
    setup = json.loads((out / "chains.json").read_text())
    trace_path = out / "trace.txt"
    if not trace_path.exists():
        sys.exit(f"scan_shift: no trace in {trace_path}, the simulation did not finish")
    streams = {}
    for number, line in enumerate(trace_path.read_text().splitlines(), 1):
        match = re.fullmatch(r"chain (\d+) (in|out) ([01xz]*)", line)
        if not match:
            sys.exit(f"scan_shift: {trace_path}:{number}: unparsed line")
        streams[(int(match.group(1)), match.group(2))] = match.group(3)

    failures = list(setup["problems"])
    cycles = setup["cycles"]
    print(f"{'chain':>5}  {'clock':8}  {'expected':>8}  {'measured':>8}  {'compared':>8}  result")
    for chain in setup["chains"]:
        index = chain["chain"]
        expected = chain["expected"]
        sent = streams.get((index, "in"), "")
        seen = streams.get((index, "out"), "")
        if len(sent) != cycles or len(seen) != cycles:
            failures.append(f"chain {index}: {len(seen)} of {cycles} cycles recorded")
            print(f"{index:>5}  {chain['clock']:8}  {expected!s:>8}  {'-':>8}  {0:>8}  FAIL not recorded")
            continue
        measured = measured_length(sent, seen)
        notes = []
        compared = 0
        if expected is None:
            notes.append("no expected length")
        else:
            compared = cycles - expected
            unknown = [cycle for cycle in range(expected, cycles) if seen[cycle] not in "01"]
            wrong = [cycle for cycle in range(expected, cycles)
                     if seen[cycle] in "01" and seen[cycle] != sent[cycle - expected]]
            if unknown:
                notes.append(f"{len(unknown)} unknown bits from cycle {unknown[0]}")
            if wrong:
                notes.append(f"{len(wrong)} wrong bits from cycle {wrong[0]}")
            if measured != expected:
                notes.append("length differs")
        result = "FAIL " + ", ".join(notes) if notes else "PASS"
        print(f"{index:>5}  {chain['clock']:8}  {expected!s:>8}  {measured if measured is not None else 'none':>8}  "
              f"{compared:>8}  {result}")
        if notes:
            failures.append(f"chain {index}: " + ", ".join(notes))
    if failures:
        print(f"scan shift FAIL: {len(failures)} problems")
        for failure in failures:
            print(f"  {failure}")
        sys.exit(1)
    print(f"scan shift PASS: 12 chains, {cycles} cycles each")


# BAD INPUT
def apply_case(args):
    """Copies of the netlists with the edits of a case file: a flop taken out of a chain, or two
    neighbouring flops swapped."""
    lane_text = Path(args.lane_netlist).read_text()
    top_text = Path(args.top_netlist).read_text()
    chains = {"lane": read_chains(args.lane_chains), "top": read_chains(args.top_chains)}
    texts = {"lane": lane_text, "top": top_text}
    for number, line in enumerate(Path(args.case).read_text().splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) != 4 or words[0] not in ("skip", "swap") or words[1] not in texts:
            sys.exit(f"scan_shift: {args.case}:{number}: expected 'skip|swap lane|top scan_in[N] POSITION'")
        action, level, port, position = words[0], words[1], words[2], int(words[3])
        flops = chains[level][port][2]
        if not 1 <= position < len(flops) - 1:
            sys.exit(f"scan_shift: {args.case}:{number}: position {position} outside chain {port}")
        text = texts[level]
        first = flops[position - 1]
        second = flops[position]
        if action == "skip":
            texts[level] = set_pin_text(text, second, "SCD", pin_text(text, first, "SCD"))
            print(f"{level} {port}: flop {position} ({first}) taken out of the chain")
        else:
            after = flops[position + 1]
            into_first = pin_text(text, first, "SCD")
            into_second = pin_text(text, second, "SCD")
            into_after = pin_text(text, after, "SCD")
            text = set_pin_text(text, second, "SCD", into_first)
            text = set_pin_text(text, first, "SCD", into_after)
            texts[level] = set_pin_text(text, after, "SCD", into_second)
            print(f"{level} {port}: flops {position} and {position + 1} ({first}, {second}) swapped")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "ptk_lane.v").write_text(texts["lane"])
    (out / "ptk_top.v").write_text(texts["top"])


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of the gate-level top.")
    parser.add_argument("step", choices=["prepare", "check", "break"])
    parser.add_argument("--lane-netlist")
    parser.add_argument("--top-netlist")
    parser.add_argument("--lane-chains")
    parser.add_argument("--top-chains")
    parser.add_argument("--model", action="append", default=[], help="cell or macro simulation model")
    parser.add_argument("--bench", default="tb/gate/ptk_scan_tb.sv")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--case", help="edits for the bad input")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        if args.step == "prepare":
            prepare(args)
        elif args.step == "check":
            check(args)
        else:
            apply_case(args)
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"scan_shift: {error}")


if __name__ == "__main__":
    main()
