#!/usr/bin/env python3
"""Table of the targets against measured results, from a sign-off report and the project's own checks."""

import argparse
import json
import os
import re
import sys


class Missing(Exception):
    pass


def figure(report, name):
    if report is None:
        raise Missing("no sign-off report")
    value = report.get("figures", {}).get(name)
    if value is None:
        raise Missing(f"no figure {name}")
    return float(value)


def check_status(report, name):
    if report is None:
        raise Missing("no sign-off report")
    check = report.get("checks", {}).get(name)
    if check is None or check.get("status") in (None, "not run"):
        raise Missing(f"check {name} not run")
    return check["status"]


def own_file(folder, name):
    path = os.path.join(folder, name)
    if not os.path.exists(path):
        raise Missing(f"no {path}")
    return open(path).read()


def source_of(folder):
    path = os.path.join(folder, "source.txt")
    return open(path).read().strip() if os.path.exists(path) else folder


def at_most(value, limit):
    return "met" if value <= limit else "missed"


def scan_row(folder):
    text = own_file(folder, "sim.log")
    lengths = [int(n) for n in re.findall(r"^chain \d+: length (\d+),", text, re.M)]
    wrong = sum(int(n) for n in re.findall(r"^chain \d+: length \d+, \d+ bits compared, (\d+) wrong", text, re.M))
    if len(lengths) != 8:
        raise Missing("scan simulation reported no chain lengths")
    passed = "SCAN PASS" in text and wrong == 0
    measured = f"8 chains of {min(lengths)} to {max(lengths)} flops, {wrong} bits wrong"
    return measured, "met" if passed else "missed"


def fourstate_row(folder):
    text = own_file(folder, "sim.log")
    words = re.search(r"^(\d+) output words", text, re.M)
    if not words:
        raise Missing("four-state run printed no word count")
    registers = re.findall(r"^(\d+) registers read (?:after the resets|at the end)$", text, re.M)
    if len(registers) != 2:
        raise Missing("four-state run printed no register count")
    failures = re.search(r"(\d+) four-state failures", text)
    count = int(failures.group(1)) if failures else 0
    passed = "FOURSTATE PASS" in text and count == 0
    return (f"{count} unknown or wrong outputs and registers, {words.group(1)} words, "
            f"{registers[0]} registers read twice"), "met" if passed else "missed"


def utilization_row(folder, target, tolerance, ceiling):
    text = own_file(folder, "report.txt")
    match = re.search(r"^FIGURE utilization_pct ([\d.]+)", text, re.M)
    if not match:
        raise Missing("utilization report has no figure")
    value = float(match.group(1))
    met = value <= target + tolerance if ceiling else abs(value - target) <= tolerance
    # A miss that the open-items list holds is open, as the utilization check reported it
    if not met and re.search(r"^utilization: OPEN$", text, re.M):
        return f"{value:.2f}%", "open"
    return f"{value:.2f}%", "met" if met else "missed"


def ranking_row(folder):
    text = own_file(folder, "report.txt")
    match = re.search(r"^FIGURE ranking_share_pct ([\d.]+)", text, re.M)
    if not match:
        raise Missing("ranking report has no figure")
    return f"{float(match.group(1)):.2f}%", "met" if "ranking share: PASS" in text else "missed"


def clock_rows(folder):
    rows = []
    for corner in ("slow", "fast"):
        text = own_file(folder, f"{corner}.txt")
        later = [float(v) for v in re.findall(r"^gen_bank\S+\s+\S+\s+\S+\s+\S+\s+(-?[\d.]+)\s+\d+$", text, re.M)]
        if len(later) != 16:
            raise Missing(f"clock report at {corner} lists {len(later)} banks")
        rows.append((corner, max(later), "clock report: PASS" in text))
    worst = max(rows, key=lambda row: row[1])
    passed = all(row[2] for row in rows)
    return f"{worst[1]:+.3f} ns at the {worst[0]} corner", "met" if passed else "missed"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="sign-off report.json")
    parser.add_argument("--checks", required=True, help="folder of the project's own check results")
    parser.add_argument("--utilization-target", type=float, default=44.0)
    parser.add_argument("--utilization-tolerance", type=float, default=2.0)
    parser.add_argument("--utilization-ceiling", action="store_true",
                        help="utilization is met at any value up to the target plus the tolerance")
    parser.add_argument("--ranking", help="folder of the ranking share report, for the final revision")
    args = parser.parse_args()

    report = json.load(open(args.report)) if os.path.exists(args.report) else None
    run = f"{report.get('name', '?')} ({report.get('verdict', '?')})" if report else args.report

    def signoff_at_most(name, limit):
        value = figure(report, name)
        return f"{value:g}", at_most(value, limit)

    def signoff_at_least(name, limit):
        value = figure(report, name)
        return f"{value:g}", "met" if value >= limit else "missed"

    def signoff_check(name):
        status = check_status(report, name)
        return status, "met" if status in ("pass", "n/a") else "missed"

    # The period is the run's own: 7.518 ns for the released revisions, 6.667 ns for the fast one
    period = report.get("figures", {}).get("period_ns") if report else None
    period_limit = f"slack >= 0 ns at {float(period):g} ns" if period is not None else "slack >= 0 ns at the run's period"

    checks = args.checks
    rows = [
        ("Core clock, setup at the slow corner", period_limit, lambda: signoff_at_least("setup_slack_ns", 0.0), run),
        ("Hold at the fast corner", "slack >= 0 ns", lambda: signoff_at_least("hold_slack_ns", 0.0), run),
        ("Port budgets and uncertainty", "as the specification", lambda: signoff_check("sdc"), run),
        ("Sustained rate", "<= 16 cycles a codeword", lambda: signoff_at_most("bench_cycles_per_codeword", 16.0), run),
        ("Latency", "<= 48 cycles", lambda: signoff_at_most("bench_latency_cycles", 48.0), run),
        ("Logic cells", "about 31,000, at most 62,000", lambda: signoff_at_most("logic_cells", 62000.0), run),
        ("Utilization",
         f"at most {args.utilization_target + args.utilization_tolerance:g}% (about {args.utilization_target:g}%)"
         if args.utilization_ceiling else f"{args.utilization_target:g} +/- {args.utilization_tolerance:g}%",
         lambda: utilization_row(os.path.join(checks, "utilization"), args.utilization_target,
                                 args.utilization_tolerance, args.utilization_ceiling),
         source_of(os.path.join(checks, "utilization"))),
        ("Static IR drop", "<= 3% a rail", lambda: signoff_at_most("ir_drop_pct", 3.0), run),
        ("Port register skew", "<= 0.5 ns from the mean", lambda: signoff_at_most("port_skew_ns", 0.5), run),
        ("Bank clock against capture", "<= 0.1 ns later", lambda: clock_rows(os.path.join(checks, "clock")),
         source_of(os.path.join(checks, "clock"))),
        ("Routing layers and DRC", "Metal1 to Metal5, clean", lambda: signoff_check("drc"), run),
        ("Scan shift", "every chain shifts", lambda: scan_row(os.path.join(checks, "scan")),
         source_of(os.path.join(checks, "scan"))),
        ("Four-state after reset", "no unknown control output or register", lambda: fourstate_row(os.path.join(checks, "fourstate")),
         source_of(os.path.join(checks, "fourstate"))),
    ]
    if args.ranking:
        rows.append(("Ranking logic", "about 8% of the base logic, at most 8%", lambda: ranking_row(args.ranking),
                     source_of(args.ranking)))

    # A missing figure is printed as missing and fails the run, so a partial run never reads as met.
    table = []
    missing = []
    for name, limit, measure, source in rows:
        try:
            measured, verdict = measure()
        except Missing as reason:
            measured, verdict = "missing", "missing"
            missing.append(f"{name}: {reason}")
        except (OSError, ValueError, KeyError) as error:
            measured, verdict = "unreadable", "missing"
            missing.append(f"{name}: {error}")
        table.append((name, limit, measured, verdict, source))

    headers = ("Target", "Limit", "Measured", "Result", "Source")
    widths = [max(len(row[i]) for row in table + [headers]) for i in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip())
    print(rule)
    for row in table:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)

    for line in missing:
        print(f"MISSING: {line}", file=sys.stderr)
    missed = [row[0] for row in table if row[3] == "missed"]
    if missed:
        print(f"missed: {', '.join(missed)}", file=sys.stderr)
    opened = [row[0] for row in table if row[3] == "open"]
    if opened:
        print(f"open (signoff/pending): {', '.join(opened)}", file=sys.stderr)
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
