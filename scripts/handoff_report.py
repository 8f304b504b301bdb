#!/usr/bin/env python3
"""Hand-off view check: the views' worst slack and port slack against sign-off and the project's SDC."""

import argparse
import hashlib
import json
import sys
from pathlib import Path

MODES = ("func", "shift", "capture")
CORNERS = ("slow", "fast")
# Slack is written with four decimals, so two readings of one value differ by rounding alone.
PORT_TOLERANCE_NS = 0.00015


def read_pairs(path):
    values = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if words and words[0] == "port":
            values[("port", words[1], words[2])] = words[3]
        elif len(words) == 2:
            values[words[0]] = words[1]
    return values


def signoff_figures(reports, variant, def_hash, modes, corners):
    """Slack figures of the newest sign-off report of this revision that timed its DEF. The final
    revision's report also names the base layout, as its frozen start."""
    found = []
    for path in reports:
        try:
            report = json.loads(path.read_text())
        except (OSError, ValueError):
            continue
        inputs = report.get("inputs", {})
        if not report.get("name", "").endswith(f"-{variant}") or not any(
                name.endswith(f"/{variant}/6_final.def") and value == def_hash for name, value in inputs.items()):
            continue
        figures = {}
        for mode in modes:
            for corner in corners:
                for side in ("setup", "hold"):
                    for name, figure in report.get("figures", {}).items():
                        if name.startswith(f"{side}_slack_{mode}_{corner}_") and name.endswith("_ns"):
                            figures[(mode, corner, side)] = figure["value"] if isinstance(figure, dict) else figure
        if figures:
            found.append((path.stat().st_mtime, path, figures))
    if not found:
        return None, None
    _, path, figures = max(found, key=lambda entry: entry[0])
    return path, figures


def flow_figures(path):
    """The flow's final report has one setup and one hold figure over both corners, in the
    functional mode. Setup binds at the slow corner and hold at the fast one."""
    if not path.exists():
        return {}
    metrics = json.loads(path.read_text())
    figures = {}
    for corner, side in (("slow", "setup"), ("fast", "hold")):
        key = f"finish__timing__{side}__ws"
        if key in metrics:
            figures[("func", corner, side)] = metrics[key]
    return figures


def number(value):
    try:
        return float(value)
    except (TypeError, ValueError):
        return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", type=Path, required=True, help="folder of the revisions' hand-off folders")
    parser.add_argument("--check", type=Path, required=True, help="folder of the fresh sessions' results")
    parser.add_argument("--variants", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", default=list(MODES))
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--signoff", type=Path, nargs="*", default=[], help="sign-off report.json files")
    parser.add_argument("--report", type=Path, required=True)
    args = parser.parse_args()

    lines = []
    failures = []

    def fail(text):
        failures.append(text)

    rows = []
    port_rows = []
    sources = []
    for variant in args.variants:
        folder = args.views / variant
        source_file = folder / "logs" / "source.txt"
        if not source_file.exists():
            fail(f"{variant}: no hand-off views in {folder}")
            continue
        source = dict(line.split(None, 1) for line in source_file.read_text().splitlines())
        def_hash, def_path = source["def"].split()
        def_now = hashlib.sha256(Path(def_path).read_bytes()).hexdigest() if Path(def_path).exists() else None
        if def_now != def_hash:
            fail(f"{variant}: {def_path} changed since the views were written")

        report_path, reference = signoff_figures(args.signoff, variant, def_hash, args.modes, args.corners)
        if report_path:
            sources.append(f"{variant}: sign-off report {report_path} (same DEF, sha256 {def_hash[:16]})")
            kind = "sign-off"
        else:
            reference = flow_figures(Path(source["flow_report"]))
            sources.append(f"{variant}: no sign-off report on DEF sha256 {def_hash[:16]}; the flow's final report "
                           f"{source['flow_report']} (one figure over its corners, functional mode)")
            kind = "flow"
            if not reference:
                fail(f"{variant}: neither a sign-off report nor the flow's final report")

        reference_name = report_path or source["flow_report"]
        for mode in args.modes:
            if reference and not any(key[0] == mode for key in reference):
                fail(f"{variant}: the {mode} {kind} figures are missing from {reference_name}, "
                     f"so the {mode} slack of the views is not compared")
            for corner in args.corners:
                session = f"{variant}_{mode}_{corner}"
                result_file = args.check / f"{session}.txt"
                project_file = folder / "logs" / f"ports_{mode}_{corner}.txt"
                if not result_file.exists():
                    fail(f"{session}: the fresh session left no result (see {session}.log)")
                    continue
                result = read_pairs(result_file)
                if result.get("failures") != "0":
                    fail(f"{session}: {result.get('failures')} failures in the fresh session (see {session}.log)")
                row = [variant, mode, corner]
                for side in ("setup", "hold"):
                    views = number(result.get(side))
                    other = reference.get((mode, corner, side)) if reference else None
                    if views is None:
                        fail(f"{session}: no {side} slack")
                    elif views < 0:
                        fail(f"{session}: {side} slack {views:+.3f} ns from the views")
                    difference = "-"
                    if views is not None and other is not None:
                        difference = f"{round((views - other) * 1000, 1) + 0.0:+.1f}"
                    row += [f"{views:+.4f}" if views is not None else "-",
                            f"{other:+.4f} ({kind})" if other is not None else "missing", difference]
                rows.append(row)

                project = read_pairs(project_file) if project_file.exists() else {}
                if not project:
                    fail(f"{session}: no port slack from the project's SDC in {project_file}")
                for key in sorted(key for key in project if isinstance(key, tuple)):
                    _, port, side = key
                    theirs, ours = project[key], result.get(key)
                    same = theirs == ours or (number(theirs) is not None and number(ours) is not None
                                              and abs(number(theirs) - number(ours)) <= PORT_TOLERANCE_NS)
                    if not same:
                        fail(f"{session}: {port} {side}: {ours} under the delivered SDC, {theirs} under the project's")
                    port_rows.append([session, port, side, theirs, ours or "-", "same" if same else "DIFFERENT"])

    header = ["revision", "mode", "corner", "setup, views", "setup, reference", "diff (ps)",
              "hold, views", "hold, reference", "diff (ps)"]
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines.append("Worst slack (ns): the views in a fresh session, against the reference run on the same DEF")
    lines += sources
    lines.append("")
    for row in [header] + rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append("")

    same = sum(row[-1] == "same" for row in port_rows)
    lines.append(f"Slack (ns) through sample ports: project's SDC with at_mean_arrival, and the delivered SDC alone: "
                 f"{same} of {len(port_rows)} the same")
    port_header = ["session", "port", "side", "project SDC", "delivered SDC", ""]
    widths = [max(len(str(row[index])) for row in [port_header] + port_rows) for index in range(len(port_header))]
    port_header_line = "  ".join(str(cell).ljust(width) for cell, width in zip(port_header, widths)).rstrip()
    lines.append(port_header_line)
    for row in port_rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append("")
    lines += [f"FAIL: {text}" for text in failures]
    lines.append(f"handoff_report: {'FAIL' if failures else 'PASS'}")

    text = "\n".join(lines) + "\n"
    args.report.write_text(text)
    port_table = lines.index(port_header_line)
    sys.stdout.write("\n".join(lines[:port_table] + lines[port_table + 1 + len(port_rows):]) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
