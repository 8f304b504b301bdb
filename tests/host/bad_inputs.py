#!/usr/bin/env python3
"""Runs the unit bench on broken copies of the RTL; every copy must fail."""

import argparse
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SOURCES = ["rsd_sync.v", "rsd_reset_sync.v", "rsd_ahb.v", "rsd_regs.v"]

# (name, file, text, replacement); a list of such pairs breaks several places at once
BREAKS = [
    ("no core reset in the bridge", "rsd_ahb.v",
     "    .d     (core_cleared),\n    .q     (bus_link_sync)",
     "    .d     (1'b1),\n    .q     (bus_link_sync)"),
    ("no fabric reset in the core", "rsd_ahb.v",
     "    .d     (~bus_rst_n),\n    .q     (bus_reset_core)",
     "    .d     (1'b0),\n    .q     (bus_reset_core)"),
    ("bridge reset as before: ready in reset, tail ignored", "rsd_ahb.v",
     [("      hreadyout <= 1'b0;\n      hresp <= 1'b0;\n      hrdata <= 32'd0;",
       "      hreadyout <= 1'b1;\n      hresp <= 1'b0;\n      hrdata <= 32'd0;"),
      ("wire early_transfer = ~bridge_running & |reset_takes;", "wire early_transfer = 1'b0;"),
      ("wire take = hsel & hready & htrans[1];", "wire take = hsel & hready & htrans[1] & hreadyout;")]),
    ("hreadyout high in the bridge reset", "rsd_ahb.v",
     "      hreadyout <= 1'b0;\n      hresp <= 1'b0;\n      hrdata <= 32'd0;",
     "      hreadyout <= 1'b1;\n      hresp <= 1'b0;\n      hrdata <= 32'd0;"),
    ("transfer in the reset tail not answered", "rsd_ahb.v",
     "wire early_transfer = ~bridge_running & |reset_takes;", "wire early_transfer = 1'b0;"),
    ("first release edge forgotten", "rsd_ahb.v",
     "reset_takes <= {reset_takes[0], take};", "reset_takes <= {1'b0, take};"),
    ("take waits for the own hreadyout", "rsd_ahb.v",
     "wire take = hsel & hready & htrans[1];", "wire take = hsel & hready & htrans[1] & hreadyout;"),
    ("no ERROR before the link is up", "rsd_ahb.v",
     "| ~link_up | ~toggles_agree;", "| ~toggles_agree;"),
    ("hsize not checked", "rsd_ahb.v",
     "(hsize != 3'd2) | ", ""),
    ("read data not cleared after the last cycle", "rsd_ahb.v",
     "      hrdata <= 32'd0;\n      if (take)", "      if (take)"),
    ("one synchronizer stage", "rsd_sync.v",
     "assign q = stage2;", "assign q = stage1;"),
    ("irq one flop late", "rsd_regs.v",
     "irq_core <= |(irq_status & irq_enable);", "irq_core <= |(irq_status & irq_enable) & |irq_events;"),
    ("skew limit clamp", "rsd_regs.v",
     "skew_written > 6'd56", "skew_written > 6'd57"),
    ("data-set length of 0", "rsd_regs.v",
     "cfg_ds_len <= 12'd1;", "cfg_ds_len <= 12'd0;"),
    ("erase limit clamp", "rsd_regs.v",
     "erase_written > 4'd10", "erase_written > 4'd11"),
    ("counter wraps", "rsd_regs.v",
     "add_saturate = sum[32] ? 32'hFFFF_FFFF : sum[31:0];", "add_saturate = sum[31:0];"),
    ("track counter wraps", "rsd_regs.v",
     "ev_track_erased[t] & ~full", "ev_track_erased[t]"),
    ("write drops the event", "rsd_regs.v",
     "wire [31:0] cw_next = add_saturate(cw_base, {6'd0, ev_cw});",
     "wire [31:0] cw_next = (write_now && byte_addr == CW_COUNT_ADDR) ? reg_wdata : add_saturate(cw_base, {6'd0, ev_cw});"),
    ("clear wins over the event", "rsd_regs.v",
     "irq_status <= (irq_status & ~irq_clear) | irq_events;", "irq_status <= (irq_status | irq_events) & ~irq_clear;"),
    ("no test-mode bypass", "rsd_reset_sync.v",
     "assign rst_out_n = test_mode ? rst_in_n : stage2;", "assign rst_out_n = stage2;"),
    ("wrong identifier", "rsd_regs.v",
     "32'h52534431", "32'h52534432"),
]


def run(build, rtl, file_name, text, replacement, index):
    work = build / f"{index:02d}"
    shutil.rmtree(work, ignore_errors=True)
    (work / "rtl").mkdir(parents=True)
    changes = text if isinstance(text, list) else [(text, replacement)]
    for source in SOURCES:
        content = (rtl / source).read_text()
        if source == file_name:
            for old, new in changes:
                if old not in content:
                    return f"text not found in {file_name}"
                content = content.replace(old, new, 1)
        (work / "rtl" / source).write_text(content)
    build = subprocess.run(
        ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--top-module", "host_tb", "-Mdir", str(work / "obj"), "-o", str(work / "Vhost_tb"),
         str(ROOT / "tests" / "host" / "host_tb.sv")] + [str(work / "rtl" / s) for s in SOURCES],
        capture_output=True, text=True)
    if build.returncode != 0:
        return "build failed"
    try:
        result = subprocess.run([str(work / "Vhost_tb"), "+seed=1", "+loops=2"],
                                capture_output=True, text=True, timeout=120)
        lines = result.stdout.splitlines()
    except subprocess.TimeoutExpired:
        return "caught (time-out)"
    if lines and "BENCH PASS" in lines[-5:]:
        return "NOT CAUGHT"
    first = next((line for line in lines if line.startswith("FAIL")), "no FAIL line")
    return f"caught: {first}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "host" / "bad")
    parser.add_argument("--rtl", type=pathlib.Path, default=ROOT / "rtl")
    args = parser.parse_args()
    missed = 0
    for index, entry in enumerate(BREAKS):
        name, file_name, text = entry[:3]
        replacement = entry[3] if len(entry) > 3 else None
        verdict = run(args.build, args.rtl, file_name, text, replacement, index)
        print(f"{name:52s} {verdict}")
        if not verdict.startswith("caught"):
            missed += 1
    print(f"{len(BREAKS) - missed} of {len(BREAKS)} broken copies caught")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
