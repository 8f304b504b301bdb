#!/usr/bin/env python3
"""Writes the solver unit test's cases, each checked against an independent decoder.

Every case holds the class vector, the syndromes and the expected status and
error values from solver_model.solve. Before a case is written, the model's
result must match pgz_decode, and a pattern within the decoding bound must come
back exactly as it was injected.
"""

import argparse
import random
import sys

from solver_model import PARITY, POSITIONS, pgz_decode, solve, syndromes

ERASURE_CLASSES = [3, 4, 5, 6, 7]


class Cases:
    def __init__(self, rnd):
        self.rnd = rnd
        self.lines = []
        self.counts = {}

    def add(self, group, errors, erasures, erasure_values=None, extra_flags=()):
        """errors: positions with a nonzero error; erasures: flagged positions."""
        rnd = self.rnd
        pattern = {p: rnd.randint(1, 255) for p in errors}
        for p in erasures:
            if erasure_values is not None:
                value = erasure_values
            else:
                value = rnd.randint(1, 255) if rnd.random() < 0.8 else 0
            if value:
                pattern[p] = value
        classes = [0] * POSITIONS
        for p in list(erasures) + list(extra_flags):
            classes[p] = rnd.choice(ERASURE_CLASSES)
        synd = syndromes(pattern)
        result = solve(synd, classes)

        flagged = sorted(p for p in range(POSITIONS) if classes[p])
        reference = pgz_decode(synd, flagged) if len(flagged) <= PARITY else None
        found = None if result["uncorr"] else {p: v for p, v in enumerate(result["values"]) if v}
        if found != reference:
            sys.exit(f"model and PGZ differ in group {group}: {pattern} {flagged}")
        if 2 * len(errors) + len(flagged) <= PARITY and found != pattern:
            sys.exit(f"pattern within the bound not corrected in group {group}: {pattern}")
        if found is not None and result["ncorr"] != len(found):
            sys.exit(f"correction count wrong in group {group}")

        values = "".join(f"{v:02x}" for v in result["values"])
        self.lines.append(" ".join([
            group,
            "".join(str(c) for c in classes),
            "".join(f"{s:02x}" for s in synd),
            str(result["uncorr"]),
            str(result["ncorr"]),
            str(result["nerase"]),
            str(result["ranked"]),
            values,
        ]))
        self.counts[group] = self.counts.get(group, 0) + 1
        return result


def build(rnd, scale):
    cases = Cases(rnd)
    positions = list(range(POSITIONS))

    # Every (errors, erasures) pair within the bound
    for erasures in range(PARITY + 1):
        for errors in range((PARITY - erasures) // 2 + 1):
            for _ in range(scale):
                chosen = rnd.sample(positions, errors + erasures)
                cases.add("bound", chosen[:errors], chosen[errors:])

    # One error and one erasure at every position, alone and among others
    for p in positions:
        cases.add("position", [p], [])
        cases.add("position", [], [p], erasure_values=rnd.randint(1, 255))
        others = rnd.sample([q for q in positions if q != p], 6)
        cases.add("position", [p, others[0]], others[1:5])
        cases.add("position", others[:2], [p] + others[2:6])

    # Ten erasures in positions 0 to 9, and other clusters at the block edges
    for _ in range(scale):
        cases.add("cluster", [], range(10), erasure_values=rnd.randint(1, 255))
        cases.add("cluster", [], range(10))
        cases.add("cluster", [], range(54, 64))
        cases.add("cluster", range(5), [])
        cases.add("cluster", range(59, 64), [])
        cases.add("cluster", [14, 15, 16], [47, 48, 49, 63])

    # More than 10 flags, with and without errors
    for _ in range(3 * scale):
        flagged = rnd.sample(positions, rnd.randint(PARITY + 1, POSITIONS))
        errors = rnd.sample([q for q in positions if q not in flagged], rnd.randint(0, min(3, POSITIONS - len(flagged))))
        result = cases.add("over", errors, flagged)
        assert result["uncorr"] == 1

    # Nine erasures and one error, which must not pass
    for _ in range(4 * scale):
        chosen = rnd.sample(positions, 10)
        result = cases.add("nine_one", chosen[:1], chosen[1:])
        if result["uncorr"] != 1:
            sys.exit("nine erasures and one error decoded")

    # Beyond the bound: six errors, and other mixes
    for _ in range(4 * scale):
        cases.add("six_errors", rnd.sample(positions, 6), [])
    for _ in range(4 * scale):
        erasures = rnd.randint(0, PARITY)
        errors = rnd.randint((PARITY - erasures) // 2 + 1, 8)
        chosen = rnd.sample(positions, errors + erasures)
        cases.add("beyond", chosen[:errors], chosen[errors:])

    # Clean codewords and erasures that hold the right symbol
    for _ in range(scale):
        cases.add("clean", [], [])
        cases.add("clean", [], rnd.sample(positions, rnd.randint(1, PARITY)), erasure_values=0)

    rnd.shuffle(cases.lines)
    return cases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--scale", type=int, default=40)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cases = build(random.Random(args.seed), args.scale)
    with open(args.out, "w") as out:
        out.write("\n".join(cases.lines) + "\n")
    summary = ", ".join(f"{group} {count}" for group, count in sorted(cases.counts.items()))
    print(f"{len(cases.lines)} cases ({summary})")


if __name__ == "__main__":
    main()
