#!/usr/bin/env python3
"""Cells of a DEF that its start DEF does not have, fill cells aside, one name a line."""

import argparse
import re


def components(path):
    text = open(path).read()
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    return {match.group(1): match.group(2) for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", section, re.M)}


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--start", required=True)
parser.add_argument("--final", required=True)
args = parser.parse_args()

start = components(args.start)
for name, master in sorted(components(args.final).items()):
    if name not in start and not master.startswith("sg13g2_fill"):
        print(name.replace("\\", ""))
