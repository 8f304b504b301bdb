#!/usr/bin/env python3
"""Logic that the final revision's ranking adds, as a share of the base revision's logic cells."""

import argparse
import sys


def read_units(path):
    units = {}
    total = None
    with open(path) as table:
        lines = table.read().splitlines()
    if not lines or not lines[0].startswith("unit"):
        raise ValueError(f"{path}: no unit table")
    for line in lines[1:]:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "total":
            total = int(fields[-1])
            continue
        try:
            units[fields[0]] = int(fields[-1])
        except ValueError:
            raise ValueError(f"{path}: cannot read line '{line}'")
    if total is None or total != sum(units.values()):
        raise ValueError(f"{path}: the total does not match its units")
    return units, total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="logic cells by unit of the base revision")
    parser.add_argument("--final", required=True, help="logic cells by unit of the final revision")
    parser.add_argument("--unit", default="rsd_eraloc", help="the unit that holds the ranking")
    parser.add_argument("--estimate", type=float, default=8.0, help="planned share in percent")
    parser.add_argument("--report")
    args = parser.parse_args()

    problems = []
    try:
        base_units, base_total = read_units(args.base)
        final_units, final_total = read_units(args.final)
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        print("ranking share: FAIL")
        return 1

    # Only the ranking unit may change by more than synthesis noise.
    if args.unit not in base_units or args.unit not in final_units:
        problems.append(f"{args.unit} is missing from a table")
        added = 0
    else:
        added = final_units[args.unit] - base_units[args.unit]
    share = 100.0 * added / base_total
    growth = 100.0 * (final_total - base_total) / base_total
    if share > args.estimate:
        problems.append(f"the ranking adds {share:.2f}% of logic, above the planned {args.estimate:g}%")
    if added <= 0:
        problems.append(f"{args.unit} has no more logic in the final revision")

    lines = [
        f"base logic cells      {base_total}",
        f"final logic cells     {final_total} ({growth:+.2f}%)",
        f"{args.unit:<21} {base_units.get(args.unit, 0)} -> {final_units.get(args.unit, 0)} ({added:+d})",
        f"ranking share         {share:.2f}% of the base logic (planned about {args.estimate:g}%)",
    ]
    lines += [f"FAIL: {problem}" for problem in problems]
    lines.append(f"FIGURE ranking_share_pct {share:.2f}")
    lines.append("ranking share: " + ("FAIL" if problems else "PASS"))
    print("\n".join(lines))
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
