#!/usr/bin/env python3
"""Copy of the final revision's rsd_regs.v in which a write to REVISION reaches another register."""

import argparse
import pathlib
import sys

# name: (register that the unit test must report, text of the RTL, its replacement)
MUTANTS = {
    "erase_limit": (
        "ERASE_LIMIT",
        "        ERASE_LIMIT_ADDR: begin\n",
        "        ERASE_LIMIT_ADDR, REVISION_ADDR: begin\n",
    ),
    "cw_count": (
        "CW_COUNT",
        "(write_now && byte_addr == CW_COUNT_ADDR)",
        "(write_now && (byte_addr == CW_COUNT_ADDR || byte_addr == REVISION_ADDR))",
    ),
    "idle_count": (
        "IDLE_COUNT",
        "(write_now && byte_addr == IDLE_COUNT_ADDR)",
        "(write_now && (byte_addr == IDLE_COUNT_ADDR || byte_addr == REVISION_ADDR))",
    ),
    "track_erased": (
        "TRK_ERASED[14]",
        "wire        written = write_now & track_window & (reg_addr[4:0] == t);",
        "wire        written = write_now & (track_window & (reg_addr[4:0] == t) | (byte_addr == REVISION_ADDR) & (t == 14));",
    ),
    "irq_clear": (
        "IRQ_STATUS",
        "(write_now && byte_addr == IRQ_STATUS_ADDR)",
        "(write_now && (byte_addr == IRQ_STATUS_ADDR || byte_addr == REVISION_ADDR))",
    ),
    # The write loads nothing but drops the event of its cycle, so only the writes with events see it
    "corr_event": (
        "CORR_COUNT",
        "add_saturate(corr_base, {3'd0, ncorr_event});",
        "add_saturate(corr_base, (write_now && byte_addr == REVISION_ADDR) ? 7'd0 : {3'd0, ncorr_event});",
    ),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("name", nargs="?", choices=sorted(MUTANTS))
    parser.add_argument("source", nargs="?", help="rsd_regs.v of the final revision RTL")
    parser.add_argument("dest", nargs="?", help="folder for the mutated rsd_regs.v")
    parser.add_argument("--list", action="store_true", help="print each mutant with the register it reaches")
    args = parser.parse_args()

    if args.list:
        for name, (register, _, _) in MUTANTS.items():
            print(name, register)
        return
    if not (args.name and args.source and args.dest):
        parser.error("NAME, SOURCE and DEST are needed")

    _, original, replacement = MUTANTS[args.name]
    text = pathlib.Path(args.source).read_text()
    if "REVISION_ADDR" not in text:
        sys.exit(f"mutate: {args.source} has no REVISION register")

    # The text must occur exactly once, so that a moved or changed line cannot leave an unmutated copy
    count = text.count(original)
    if count != 1:
        sys.exit(f"mutate: {args.name}: {count} matches in {args.source}")

    dest = pathlib.Path(args.dest)
    dest.mkdir(parents=True, exist_ok=True)
    (dest / "rsd_regs.v").write_text(text.replace(original, replacement))
    print(f"mutate: {args.name} in {dest / 'rsd_regs.v'}")


if __name__ == "__main__":
    main()
