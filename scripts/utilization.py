#!/usr/bin/env python3
"""Utilization of a placed or routed DEF: standard-cell area over the core less the banks."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from open_items import read_open_items, settle  # noqa: E402

LEFT_OUT_CLASSES = {"CORE SPACER", "CORE WELLTAP", "ENDCAP"}
LEFT_OUT_NAMES = re.compile(r"fill|decap|tap", re.I)


def read_lefs(paths):
    macros = {}
    sites = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^\s*SITE\s+(\S+)[ \t]*\n(.*?)END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sites[name] = (float(size.group(1)), float(size.group(2)))
        for name, body in re.findall(r"^[ \t]*MACRO\s+(\S+)[ \t]*\n(.*?)^[ \t]*END\s+\1[ \t]*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([A-Z ]+?)\s*;", body)
            if size:
                macros[name] = (kind.group(1) if kind else "CORE", float(size.group(1)) * float(size.group(2)))
    return macros, sites


def read_def(path, sites):
    text = open(path).read()
    dbu = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    rows = []
    for site, x, y, orient, count_x, count_y, step_x, step_y in re.findall(
            r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?", text, re.M):
        width, height = sites[site]
        x0, y0 = int(x) / dbu, int(y) / dbu
        span_x = (int(count_x) - 1) * int(step_x or 0) / dbu + width
        span_y = (int(count_y) - 1) * int(step_y or 0) / dbu + height
        rows.append((x0, y0, x0 + span_x, y0 + span_y))
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.S | re.M)
    components = re.findall(r"-\s+(\S+)\s+(\S+)", section.group(1)) if section else []
    return rows, components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--core", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--target", type=float, default=44.0)
    parser.add_argument("--tolerance", type=float, default=2.0)
    parser.add_argument("--ceiling", action="store_true",
                        help="pass at any utilization up to the target plus the tolerance")
    parser.add_argument("--banks", type=int, default=16, help="block macros expected in the core")
    parser.add_argument("--pending", help="open-items list (signoff/pending)")
    parser.add_argument("--open-key", help="the key under which that list holds a utilization miss of this layout")
    parser.add_argument("--report")
    args = parser.parse_args()
    items = read_open_items(args.pending) if args.pending else {}

    macros, sites = read_lefs(args.lef)
    rows, components = read_def(args.def_file, sites)
    problems = []
    if not components:
        problems.append("the DEF has no components")
    # The core is the bounding box of the rows unless given.
    if args.core:
        core = args.core
    elif rows:
        core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    else:
        problems.append("the DEF has no rows and no --core was given")
        core = (0.0, 0.0, 0.0, 0.0)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    cell_area = 0.0
    cells = 0
    left_out = 0
    bank_area = 0.0
    banks = 0
    unknown = set()
    for name, master in components:
        if master not in macros:
            unknown.add(master)
            continue
        kind, area = macros[master]
        if kind.startswith("BLOCK"):
            bank_area += area
            banks += 1
        elif kind in LEFT_OUT_CLASSES or LEFT_OUT_NAMES.search(master):
            left_out += 1
        else:
            cell_area += area
            cells += 1
    if unknown:
        problems.append(f"{len(unknown)} masters have no LEF, first {sorted(unknown)[0]}")
    if banks != args.banks:
        problems.append(f"{banks} block macros, expected {args.banks}")

    free_area = core_area - bank_area
    utilization = 100.0 * cell_area / free_area if free_area > 0 else float("nan")
    low, high = args.target - args.tolerance, args.target + args.tolerance
    if args.ceiling:
        low = 0.0
    # A missed target that the open-items list holds for this layout is reported as open; a
    # failure to measure the utilization always fails.
    if utilization != utilization:
        problems.append("the utilization could not be measured: no free area in the core")
    misses = [] if utilization != utilization or low <= utilization <= high else [f"utilization {utilization:.2f}% is outside {low:g} to {high:g}%"]
    misses, opened = settle(args.open_key, items, misses)
    problems += misses

    lines = [
        f"core          {core[0]:.2f} {core[1]:.2f} {core[2]:.2f} {core[3]:.2f} um, {core_area:,.0f} um2",
        f"banks         {banks}, {bank_area:,.0f} um2",
        f"free area     {free_area:,.0f} um2",
        f"cells         {cells}, {cell_area:,.0f} um2 ({left_out} fill, decap and tap cells left out)",
        f"utilization   {utilization:.2f}% (target {args.target:g}"
        + (f", at most {high:g})" if args.ceiling else f" +/- {args.tolerance:g})"),
    ]
    lines += opened
    lines += [f"FAIL: {problem}" for problem in problems]
    lines.append(f"FIGURE utilization_pct {utilization:.2f}")
    lines.append("utilization: " + ("FAIL" if problems else "OPEN" if opened else "PASS"))
    print("\n".join(lines))
    if args.report:
        open(args.report, "w").write("\n".join(lines) + "\n")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
