#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

from gate_netlist import Connectivity, model_outputs, set_pin_text

CONTROL_OUTPUTS = ["s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "ring_out_valid"]
CHECK_LINE = re.compile(r"CHECK (\w+) (known from .* PASS|unknown .* FAIL)$")


def file_list(args):
    if args.design:
        design = json.loads(Path(args.design).read_text())
        sources = design["files"]
        if design["top"] != "ptk_top":
            sys.exit(f"reset_x: {args.design} describes {design['top']}, not ptk_top")
    else:
        sources = [args.lane_netlist, args.top_netlist]
        outputs = model_outputs(args.model)
        lane = Connectivity(args.lane_netlist, outputs)
        outputs["ptk_lane"] = {bit.split("[")[0] for bit, direction in lane.ports.items() if direction == "output"}
        top = Connectivity(args.top_netlist, outputs)
        single = sorted(bit for bit, direction in top.ports.items() if direction == "output" and "[" not in bit)
        missing = [name for name in single if name not in CONTROL_OUTPUTS]
        if missing:
            sys.exit(f"reset_x: one-bit outputs {', '.join(missing)} of {args.top_netlist} are not checked")
    for path in sources:
        if not Path(path).is_file():
            sys.exit(f"reset_x: no file {path}")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "files.f").write_text("\n".join(list(args.model) + sources + [args.bench]) + "\n")


def check(args):
    log = Path(args.log)
    if not log.is_file():
        sys.exit(f"reset_x: no log {log}")
    lines = log.read_text(errors="replace").splitlines()
    results = {}
    for line in lines:
        if line.startswith("RESET ") and line != "RESET X DONE":
            print(line)
        match = CHECK_LINE.match(line)
        if match:
            results[match.group(1)] = line
        elif line.startswith("CHECK "):
            sys.exit(f"reset_x: unparsed line '{line}'")
    failures = []
    if "RESET X DONE" not in lines:
        failures.append("the bench did not finish")
    for name in CONTROL_OUTPUTS:
        if name not in results:
            failures.append(f"{name} was not checked")
            continue
        print(results[name])
        if results[name].endswith("FAIL"):
            failures.append(f"{name} unknown after reset")
    for line in lines:
        if line.startswith("UNKNOWN ") or line.startswith("NOTE "):
            print(line)
    label = args.label or log.parent.name
    if failures:
        print(f"reset X {label} FAIL: " + "; ".join(failures))
        sys.exit(1)
    print(f"reset X {label} PASS: {len(CONTROL_OUTPUTS)} control outputs known from the end of the resets on")


def apply_case(args):
    """A copy of the top netlist in which the flops named in the case file lose their reset."""
    outputs = model_outputs(args.model)
    lane = Connectivity(args.lane_netlist, outputs)
    outputs["ptk_lane"] = {bit.split("[")[0] for bit, direction in lane.ports.items() if direction == "output"}
    top = Connectivity(args.top_netlist, outputs)
    text = Path(args.top_netlist).read_text()
    for number, line in enumerate(Path(args.case).read_text().splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) != 2 or words[0] != "unreset":
            sys.exit(f"reset_x: {args.case}:{number}: expected 'unreset PORT'")
        driver, _ = top.backward(words[1])
        instance = driver[0] if driver else None
        if instance in (None, "port") or "RESET_B" not in top.instances[instance][1]:
            sys.exit(f"reset_x: {args.case}:{number}: {words[1]} is not driven by a flop with a reset")
        text = set_pin_text(text, instance, "RESET_B", "1'b1")
        print(f"{words[1]}: {instance} ({top.master(instance)}) has its reset tied off")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "ptk_top.v").write_text(text)


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of the top.")
    parser.add_argument("step", choices=["files", "check", "break"])
    parser.add_argument("--design", help="design description with the RTL file list")
    parser.add_argument("--lane-netlist")
    parser.add_argument("--top-netlist")
    parser.add_argument("--model", action="append", default=[], help="cell or macro simulation model")
    parser.add_argument("--bench", default="tb/gate/ptk_reset_x_tb.sv")
    parser.add_argument("--case", help="edits for the bad input")
    parser.add_argument("--log")
    parser.add_argument("--label")
    parser.add_argument("--out")
    args = parser.parse_args()
    try:
        if args.step == "files":
            file_list(args)
        elif args.step == "check":
            check(args)
        else:
            apply_case(args)
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"reset_x: {error}")


if __name__ == "__main__":
    main()
