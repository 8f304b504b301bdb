#!/bin/sh
# Build the datapath smoke test and run it once for each case given (default: all).
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/datapath/sim}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module datapath_tb \
  -Mdir "$build" -I"$root/rtl" +define+FUNCTIONAL \
  "$root"/rtl/*.v "$root/tb/sg13g2_slgcp_1.v" \
  "$sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$root/tests/datapath/datapath_tb.sv" > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }
cases=${*:-"clean aligned skew_up skew_down random slow stall mask flush flush_edge"}
status=0
for name in $cases; do
  if "$build/Vdatapath_tb" +test=$name > "$build/$name.log" 2>&1 && grep -q "^BENCH PASS" "$build/$name.log"; then
    echo "$name: $(grep '^codewords' "$build/$name.log")"
  else
    echo "$name: FAIL"; grep "BENCH FAIL" "$build/$name.log" | head -5; status=1
  fi
done
exit $status
