#!/usr/bin/env python3
"""Copy of a netlist with one chain broken, for the scan check's failing case."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("order", help="chain order written by scripts/scan_chains.py --order")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, default=500)
    parser.add_argument("--fault", choices=["enable", "data"], default="enable",
                        help="enable: the flop's SCE tied low; data: its SCD taken from the flop before the last")
    args = parser.parse_args()

    chain = [line.split()[2] for line in open(args.order) if line.split()[0] == str(args.chain)]
    victim = chain[args.position]
    text = open(args.netlist).read()
    start = text.find(f"\\{victim} ")
    if start < 0:
        sys.exit(f"{victim} not found in {args.netlist}")
    end = text.index(";", start)
    statement = text[start:end]
    if args.fault == "enable":
        broken = re.sub(r"\.SCE\([^)]*\)", ".SCE(1'b0)", statement)
    else:
        source = chain[args.position - 2]
        source_start = text.find(f"\\{source} ")
        source_q = re.search(r"\.Q\((\\\S+\s|[^\s()]*)\)", text[source_start:text.index(";", source_start)]).group(1)
        broken = re.sub(r"\.SCD\((\\\S+\s|[^\s()]*)\)", lambda match: f".SCD({source_q})", statement)
    if broken == statement:
        sys.exit(f"{victim} has no pin to rewire")
    open(args.output, "w").write(text[:start] + broken + text[end:])
    print(f"chain {args.chain}: {victim} ({args.fault} fault) in {args.output}")


if __name__ == "__main__":
    main()
