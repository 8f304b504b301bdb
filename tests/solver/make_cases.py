#!/usr/bin/env python3
"""Solver unit test cases, checked against an independent decoder."""

import argparse
import random
import sys

from solver_model import PARITY, POSITIONS, pgz_decode, rank, solve, syndromes

ERASURE_CLASSES = [3, 4, 5, 6, 7]
LIMIT_RESET = 8

# Codewords beyond the bound whose Lambda ends below the register length, with
# as many roots as its degree: class vector, error value of every position and
# erase limit. The base revision takes them with the unkept flags cleared.
DEGREE_GAP = [
    ("0000000000600000600050000000000000000000050000000606000500700000",
     "c100a90000cc000000000d00000081007e000000eb0000000000000000000000000000000089000000de000000007d5b006f001a000000ec0000ef0000000000", 8),
    ("0000300000400000000400003006000000000004000000400000000000000007",
     "fc000000e00000000000e90000000000000000f9000000d2b30000000000000000000000000000a30000000000000000f400d400000000000000000000000047", 8),
    ("0500060000043000050044600000000000000000000003003460700500006000",
     "002b0000009700000000004b9f000000009200009e266600000000000000000000000000000000000000000000980000008d0000120000000000000025000000", 8),
    ("0000500070007637050406060030077050074000300506373060700000370000",
     "0000000000000000000000000082000000001300000000c400000000000000000000000000000000b400000000d400270000000000000000000000af00000000", 8),
    ("0050063006554005060405030300630006000704005034007000000670030000",
     "000046000000c1000025fe2dc60000000031001177780000008200003400000000cd0000004b004000000000212600002d0000c7000000b90700004300000000", 8),
    ("6667565645650367774475677555735433750755573667555534677535540046",
     "fd0a07838a0200894c4500000019008045b0e8f50500f0670060005a598727007081f10623afe035003a3ce90064003c47e697c5fd9e000024c6907200924074", 8),
    ("7633454747353736744466663745753667366533435567377374436376435636",
     "b98b9917950526400099ce92d300cb9e3ee5261c00009a04f4da94bfad3500f400ae0605fc0068590000a900cf0063fc96b8bd87545de9000086b56229009e28", 8),
    ("0054057400533346305340406037604603046047303055055507504700000603",
     "00005b00009936a766001e991d846e00e400e100dc0000008600007c0000a0000033000038008ef6b600990000610041b75c003cdb0bf23c00000000004800f3", 8),
    ("6600000000660000000000006600000000000000660000000000006600000066",
     "000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000ab500000000000000000", 8),
    ("0000006600000000000066006600006600660000000066000000000000000000",
     "000000000000000000000000000000000000000000000000000000000000000000000c000000000000000000c800000000000000000000000000000000000000", 8),
    ("0404704004060600750033055400706406004006476704063300000004603000",
     "00000000a800f2000000000000d80000eb000000b30000420000000000008200000000000000000000000000002c00008f000000000000000000000000000000", 6),
    ("3700040000004060065000000550000000000000000003400030000740000003",
     "0000000000000000000000000000000000ce0000000000000000fa00000000000000000000000000000000000047440000000000000000000000000000000000", 6),
]


class Cases:
    def __init__(self, rnd, variant):
        self.rnd = rnd
        self.variant = variant
        self.lines = []
        self.counts = {}
        self.outcomes = {}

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
        return self.record(group, pattern, classes, LIMIT_RESET)

    def record(self, group, pattern, classes, limit):
        """pattern: {position: error value}; classes: the class of every position."""
        synd = syndromes(pattern)
        result = solve(synd, classes, limit, self.variant)

        flagged = sorted(p for p in range(POSITIONS) if classes[p])
        if self.variant == "final":
            used = result["erasures"]
        else:
            used = flagged if len(flagged) <= PARITY else None
        reference = pgz_decode(synd, used) if used is not None else None
        found = None if result["uncorr"] else {p: v for p, v in enumerate(result["values"]) if v}
        if found != reference:
            sys.exit(f"model and PGZ differ in group {group}: {pattern} {flagged}")
        if used is not None:
            unerased = [p for p in pattern if p not in used]
            if 2 * len(unerased) + len(used) <= PARITY and found != pattern:
                sys.exit(f"pattern within the bound not corrected in group {group}: {pattern}")
        if found is not None and result["ncorr"] != len(found):
            sys.exit(f"correction count wrong in group {group}")

        values = "".join(f"{v:02x}" for v in result["values"])
        fields = [
            group,
            "".join(str(c) for c in classes),
            "".join(f"{s:02x}" for s in synd),
            str(result["uncorr"]),
            str(result["ncorr"]),
            str(result["nerase"]),
            str(result["ranked"]),
            values,
        ]
        if self.variant == "final":
            fields.append(str(limit))
        self.lines.append(" ".join(fields))
        self.counts[group] = self.counts.get(group, 0) + 1

        if result["uncorr"]:
            outcome = "uncorrectable"
        elif found == pattern:
            outcome = "corrected"
        else:
            outcome = "miscorrected"
        tally = self.outcomes.setdefault(group, {"corrected": 0, "uncorrectable": 0, "miscorrected": 0})
        tally[outcome] += 1
        result["outcome"] = outcome
        return result


def build(rnd, scale, variant):
    cases = Cases(rnd, variant)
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
        assert result["uncorr"] == 1 or cases.variant == "final"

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

    if cases.variant == "final":
        build_ranked(cases, rnd, scale)

    # Last, so that the groups above draw the same cases as before it came in
    build_degree_gap(cases, rnd, scale)

    rnd.shuffle(cases.lines)
    return cases


def build_degree_gap(cases, rnd, scale):
    """Beyond the bound with Lambda short of the register length, which only the length check catches."""
    for class_text, error_text, limit in DEGREE_GAP:
        classes = [int(c) for c in class_text]
        pattern = {p: int(error_text[2 * p:2 * p + 2], 16) for p in range(POSITIONS)}
        pattern = {p: v for p, v in pattern.items() if v}
        _, kept, _ = rank(classes, limit)
        reduced = [classes[p] if p in kept else 0 for p in range(POSITIONS)]
        variants = [(reduced, LIMIT_RESET)]
        if cases.variant == "final" and reduced != classes:
            variants.append((classes, limit))
        for vector, run_limit in variants:
            result = cases.record("degree_gap", pattern, vector, run_limit)
            expect_gap(result)

    # New ones each seed, from the mixes where they are most common (about 1 draw in 200)
    mixes = [(8, 2), (8, 3)]
    found = 0
    while found < max(4, scale // 8):
        erasures, errors = rnd.choice(mixes)
        chosen = rnd.sample(range(POSITIONS), erasures + errors)
        pattern = {p: random_value(rnd) for p in chosen}
        classes = [0] * POSITIONS
        for p in chosen[errors:]:
            classes[p] = rnd.choice(ERASURE_CLASSES)
        result = solve(syndromes(pattern), classes, LIMIT_RESET, cases.variant)
        if result["length_fail"] and passes_without_length_check(result):
            result = cases.record("degree_gap", pattern, classes, LIMIT_RESET)
            expect_gap(result)
            found += 1


def passes_without_length_check(result):
    return result["roots"] == result["degree"] and 2 * result["degree"] - len(result["erasures"]) <= PARITY


def expect_gap(result):
    if not (result["uncorr"] and result["length_fail"] and passes_without_length_check(result)):
        sys.exit("group degree_gap: a case does not depend on the length check")


def random_value(rnd):
    return rnd.randint(1, 255)


def track_positions(tracks):
    return [2 * t + k for t in tracks for k in (0, 1)]


def expect(result, outcome, ranked, group):
    if result["outcome"] != outcome or result["ranked"] != ranked:
        sys.exit(f"group {group}: {result['outcome']} ranked {result['ranked']}, expected {outcome} ranked {ranked}")


def build_ranked(cases, rnd, scale):
    """Cases of the final revision's ranking, with the limit that each one runs at."""
    positions = list(range(POSITIONS))

    # 11 to 64 flags on correct symbols
    for count in range(PARITY + 1, POSITIONS + 1):
        for _ in range(max(1, scale // 4)):
            classes = [0] * POSITIONS
            for p in rnd.sample(positions, count):
                classes[p] = rnd.choice(ERASURE_CLASSES)
            result = cases.record("rank_clean", {}, classes, rnd.randint(0, PARITY))
            expect(result, "corrected", 1, "rank_clean")

    # Every limit, with wrong symbols on the kept erasures and errors up to the bound
    for limit in range(PARITY + 1):
        for _ in range(scale):
            classes = [0] * POSITIONS
            for p in rnd.sample(positions, rnd.randint(PARITY + 1, POSITIONS)):
                classes[p] = rnd.choice(ERASURE_CLASSES)
            _, kept, _ = rank(classes, limit)
            pattern = {p: random_value(rnd) for p in kept if rnd.random() < 0.8}
            others = [p for p in positions if p not in kept]
            for p in rnd.sample(others, rnd.randint(0, (PARITY - limit) // 2)):
                pattern[p] = random_value(rnd)
            result = cases.record("limit_sweep", pattern, classes, limit)
            expect(result, "corrected", 1, "limit_sweep")

    # Ties: the cut-off class holds wrong symbols at its lowest positions only
    for _ in range(2 * scale):
        limit = rnd.randint(1, PARITY)
        cut = rnd.choice(ERASURE_CLASSES)
        higher = [c for c in ERASURE_CLASSES if c > cut]
        lower = [c for c in ERASURE_CLASSES if c < cut]
        above = rnd.randint(0, limit - 1) if higher else 0
        below = rnd.randint(0, 12) if lower else 0
        members = rnd.randint(max(limit - above + 1, PARITY + 1 - above - below), 24)
        chosen = rnd.sample(positions, above + members + below)
        classes = [0] * POSITIONS
        for p in chosen[:above]:
            classes[p] = rnd.choice(higher)
        for p in chosen[above:above + members]:
            classes[p] = cut
        for p in chosen[above + members:]:
            classes[p] = rnd.choice(lower)
        tied = sorted(chosen[above:above + members])
        pattern = {p: random_value(rnd) for p in tied[:limit - above]}
        for p in chosen[:above]:
            pattern[p] = random_value(rnd)
        result = cases.record("ties", pattern, classes, limit)
        expect(result, "corrected", 1, "ties")

    # Six dropout tracks with two wrong symbols among their 12 positions, at
    # limits 8 to 10. Only the outcome counts are kept here, because two wrong
    # symbols left unerased are beyond the bound and can pass as a correction.
    for limit in (8, 9, 10):
        for _ in range(10 * scale):
            flagged = track_positions(rnd.sample(range(32), 6))
            classes = [0] * POSITIONS
            for p in flagged:
                classes[p] = 6
            pattern = {p: random_value(rnd) for p in rnd.sample(flagged, 2)}
            cases.record(f"dropout_12_limit_{limit}", pattern, classes, limit)

    # Ten low-quality flags at 0 to 9 and a masked track at 50 and 51
    for _ in range(scale):
        for limit in range(PARITY + 1):
            classes = [0] * POSITIONS
            for p in range(10):
                classes[p] = rnd.choice([3, 4, 5])
            classes[50] = 7
            classes[51] = 7
            pattern = {50: random_value(rnd), 51: random_value(rnd)}
            result = cases.record("masked_kept", pattern, classes, limit)
            expect(result, "corrected", 1, "masked_kept")
            if limit >= 2 and not {50, 51} <= set(result["erasures"]):
                sys.exit("masked positions not kept")

    # Four quality-2 tracks low with correct symbols, two quality-0 tracks high with wrong ones
    for _ in range(scale):
        low = track_positions(rnd.sample(range(16), 4))
        high = track_positions(rnd.sample(range(16, 32), 2))
        classes = [0] * POSITIONS
        for p in low:
            classes[p] = 3
        for p in high:
            classes[p] = 5
        pattern = {p: random_value(rnd) for p in high}
        result = cases.record("quality_order", pattern, classes, LIMIT_RESET)
        expect(result, "corrected", 1, "quality_order")

    # Five dead tracks flag exactly 10, which is not ranked at any limit
    for _ in range(scale):
        dead = track_positions(rnd.sample(range(32), 5))
        classes = [0] * POSITIONS
        for p in dead:
            classes[p] = 7
        pattern = {p: random_value(rnd) for p in dead if rnd.random() < 0.8}
        result = cases.record("dead_5", pattern, classes, rnd.randint(0, PARITY))
        expect(result, "corrected", 0, "dead_5")

    # Anything: random flags, classes, symbols, errors and limit
    for _ in range(4 * scale):
        classes = [0] * POSITIONS
        for p in rnd.sample(positions, rnd.randint(PARITY + 1, POSITIONS)):
            classes[p] = rnd.choice(ERASURE_CLASSES)
        pattern = {p: random_value(rnd) for p in positions if classes[p] and rnd.random() < 0.3}
        for p in rnd.sample(positions, rnd.randint(0, 4)):
            pattern[p] = random_value(rnd)
        cases.record("rank_random", pattern, classes, rnd.randint(0, PARITY))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--scale", type=int, default=40)
    parser.add_argument("--variant", choices=["base", "final"], default="base")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cases = build(random.Random(args.seed), args.scale, args.variant)
    with open(args.out, "w") as out:
        out.write("\n".join(cases.lines) + "\n")
    summary = ", ".join(f"{group} {count}" for group, count in sorted(cases.counts.items()))
    print(f"{len(cases.lines)} cases ({summary})")
    if args.variant == "final":
        print("outcomes by group (corrected, uncorrectable, miscorrected):")
        for group, tally in sorted(cases.outcomes.items()):
            print(f"  {group:20s} {tally['corrected']:5d} {tally['uncorrectable']:5d} {tally['miscorrected']:5d}")


if __name__ == "__main__":
    main()
