#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

# GRADE
FIGURES = {
    "NET_EARLY": 0.95,
    "NET_LATE": 1.05,
    "CELL_EARLY": 0.95,
    "CELL_LATE": 1.09,         # 5% on-chip variation plus 4% end-of-life aging, added
    "DATA_TRANSITION": 0.8,    # ns at the slow corner
    "CLOCK_TRANSITION": 0.4,
}

CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "typical": ("typ_1p20V_25C", "typ_1p20V_25C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}


def liberty_header(path):
    """Units, defaults and cell names of one Liberty file."""
    text = open(path, encoding="utf-8", errors="replace").read()
    found = {"path": path}
    for key in ("time_unit", "capacitive_load_unit", "default_max_transition", "default_max_fanout"):
        match = re.search(r"\b%s\s*[:(]\s*([^;]+);" % key, text)
        if match:
            found[key] = match.group(1).strip().strip('"').rstrip(")").strip()
    found["cells"] = re.findall(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text, re.M)
    pin_limits = [float(value) for value in re.findall(r"max_transition\s*:\s*\"?([0-9.]+)", text)]
    found["tightest_pin_transition"] = min(pin_limits) if pin_limits else None
    return found


def read_figures(path):
    """The grade's figures, with those named in the file in place of the defaults."""
    figures = dict(FIGURES)
    for number, line in enumerate(open(path, encoding="utf-8"), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        match = re.match(r"([A-Z_]+)\s*=\s*([0-9]+(?:\.[0-9]+)?)$", line)
        if not match or match.group(1) not in FIGURES:
            sys.exit("grade_setup: %s line %d is not a figure of the grade: %s" % (path, number, line))
        figures[match.group(1)] = float(match.group(2))
    return figures


def time_scale(unit):
    """Nanoseconds per Liberty time unit."""
    match = re.match(r"\s*\"?1\s*(ns|ps)", unit or "")
    if not match:
        sys.exit("grade_setup: unknown time unit %r" % unit)
    return 1.0 if match.group(1) == "ns" else 1e-3


def main():
    parser = argparse.ArgumentParser(description="Write the grade's derates and limits as an SDC fragment.")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--macro", action="append", default=[],
                        help="macro master that the design instantiates (repeatable)")
    parser.add_argument("--name", required=True, help="level, which names the fragment")
    parser.add_argument("--out", default="build/grade")
    parser.add_argument("--figures", help="file of NAME = value lines that replace the grade's own figures")
    args = parser.parse_args()
    figures = read_figures(args.figures) if args.figures else dict(FIGURES)

    kit = os.path.join(args.pdk_root, "ihp-sg13g2", "libs.ref")
    cells = {}
    macros = {}
    for role, (cell_corner, macro_corner) in CORNERS.items():
        matches = glob.glob(os.path.join(kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_%s.lib" % cell_corner))
        if len(matches) != 1:
            sys.exit("grade_setup: no standard-cell Liberty for %s under %s" % (cell_corner, kit))
        cells[role] = liberty_header(matches[0])
        for name in args.macro:
            path = os.path.join(kit, "sg13g2_sram", "lib", "%s_%s.lib" % (name, macro_corner))
            if not os.path.isfile(path):
                sys.exit("grade_setup: macro %s has no %s view (%s)" % (name, role, path))
            header = liberty_header(path)
            if name not in header["cells"]:
                sys.exit("grade_setup: %s does not define cell %s" % (path, name))
            macros[(name, role)] = header

    # The grade may only tighten the kit's limits at the slow corner
    slow = cells["slow"]
    scale = time_scale(slow.get("time_unit"))
    kit_transition = float(slow["default_max_transition"]) * scale
    kit_fanout = int(float(slow["default_max_fanout"]))
    for name in ("DATA_TRANSITION", "CLOCK_TRANSITION"):
        if figures[name] > kit_transition:
            sys.exit("grade_setup: %s of %.3f ns would relax the kit's %.3f ns" % (
                name, figures[name], kit_transition))
    for name in ("NET_LATE", "CELL_LATE"):
        if figures[name] < 1.0:
            sys.exit("grade_setup: %s of %.2f would shorten late paths" % (name, figures[name]))
    for name in ("NET_EARLY", "CELL_EARLY"):
        if figures[name] > 1.0:
            sys.exit("grade_setup: %s of %.2f would lengthen early paths" % (name, figures[name]))

    os.makedirs(args.out, exist_ok=True)
    lines = [
        "# Written by scripts/grade_setup.py from %s" % kit,
        "# slow corner: %s" % slow["path"],
    ]
    if args.figures:
        lines.append("# figures: %s" % args.figures)
    for (name, role), header in sorted(macros.items()):
        lines.append("# %s %s: %s" % (name, role, header["path"]))
    lines += [
        "",
        "# DERATES",
        "set_timing_derate -net_delay -early %.2f" % figures["NET_EARLY"],
        "set_timing_derate -net_delay -late %.2f" % figures["NET_LATE"],
        "set_timing_derate -cell_delay -early %.2f" % figures["CELL_EARLY"],
        "set_timing_derate -cell_delay -late %.2f" % figures["CELL_LATE"],
    ]
    names = sorted({name for name, _ in macros})
    if names:
        lines += [
            "",
            "# Macros carry the same aging as the cells; named here so that a later",
            "# instance derate cannot leave them out.",
        ]
        for name in names:
            lines.append("set_timing_derate -cell_delay -early %.2f [get_lib_cells */%s]" % (figures["CELL_EARLY"], name))
            lines.append("set_timing_derate -cell_delay -late %.2f [get_lib_cells */%s]" % (figures["CELL_LATE"], name))
    lines += [
        "",
        "# LIMITS",
        "# The kit allows %.3f ns and fanout %d. Tighter pin limits of its Liberty stay in force," % (
            kit_transition, kit_fanout),
        "# because the timer takes the lower of the two.",
    ]
    for name in names:
        tightest = min(header["tightest_pin_transition"] or kit_transition
                       for (macro, _), header in macros.items() if macro == name)
        lines.append("# %s pins allow %.4f ns at the tightest" % (name, tightest))
    lines += [
        "set_max_transition %.2f [current_design]" % figures["DATA_TRANSITION"],
        "set_max_transition %.2f -clock_path [all_clocks]" % figures["CLOCK_TRANSITION"],
        "set_max_fanout %d [current_design]" % kit_fanout,
        "",
    ]

    target = os.path.join(args.out, "%s.sdc" % args.name)
    with open(target + ".tmp", "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines))
    os.replace(target + ".tmp", target)
    print("grade_setup: wrote %s (%d macro views, cell late derate %.2f)" % (target, len(macros), figures["CELL_LATE"]))


if __name__ == "__main__":
    main()
