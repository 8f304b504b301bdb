#!/usr/bin/env bash
# RTL copy with one surviving mutant made by hand
set -euo pipefail

number="$1"
source_dir="$2"
dest="$3"

case "$dest" in
  build/*) ;;
  *) echo "make_copy: $dest is not under build/" >&2; exit 1 ;;
esac

rm -rf "$dest"
mkdir -p "$dest"
cp -p "$source_dir"/*.v "$source_dir"/*.vh "$dest"/

# Each edit must change its file, so that a moved line cannot leave an unmutated copy
edit() {
  local file="$dest/$1"
  local expression="$2"
  cp "$file" "$file.orig"
  sed -i -e "$expression" "$file"
  if cmp -s "$file" "$file.orig"; then
    echo "make_copy: mutant $number: no match in $1" >&2
    exit 1
  fi
  rm "$file.orig"
}

# Numbers as in the mutant table of the sign-off run that drew them, signoff-base-03 for all
# but 1, which comes from the run after the slot fixes. Mutant idle is no draw's.
case "$number" in
  1)
    # bit 6 of the advanced head base inverted (the head base that the next start takes)
    edit rsd_slot.v 's/assign head_next = head_start + cfg_ds_len\[7:0\];/assign head_next = (head_start + cfg_ds_len[7:0]) ^ 8'"'"'h40;/'
    ;;
  3)
    # bit 0 of a low-quality class in lane 6 stuck at 0
    edit rsd_syndrome.v 's/^\(\s*lane_cls\[3 \* lane +: 3\] = \)3'"'"'d5 - {1'"'"'b0, word\[10:9\]};/\1(3'"'"'d5 - {1'"'"'b0, word[10:9]}) \& ((lane == 6) ? 3'"'"'b110 : 3'"'"'b111);/'
    ;;
  5)
    # track 17 counts as leading only while it is absent
    edit rsd_slot.v 's/leading\[t\] = past\[t\] & ~absent\[t\] &/leading[t] = past[t] \& ((t == 17) ? absent[t] : ~absent[t]) \&/'
    ;;
  16)
    # first stage of the bus reset synchronizer without its reset
    sed -e 's/^module rsd_reset_sync (/module rsd_reset_sync_unreset (/' \
        -e 's/^  always @(posedge clk or negedge rst_in_n) begin/  always @(posedge clk) begin\n    stage1 <= 1'"'"'b1;\n  end\n\n  always @(posedge clk or negedge rst_in_n) begin/' \
        -e '/^      stage1 <= 1.b0;$/d' -e '/^      stage1 <= 1.b1;$/d' \
        "$dest/rsd_reset_sync.v" > "$dest/rsd_reset_sync_unreset.v"
    if ! grep -q '^module rsd_reset_sync_unreset' "$dest/rsd_reset_sync_unreset.v" || grep -q 'stage1 <= 1.b0' "$dest/rsd_reset_sync_unreset.v"; then
      echo "make_copy: mutant 16: rsd_reset_sync.v has changed" >&2
      exit 1
    fi
    edit rsd_ahb.v '/^  rsd_reset_sync u_bus_reset (/s/rsd_reset_sync/rsd_reset_sync_unreset/'
    ;;
  92)
    # entry 0 of the release queue written in every cycle in which it is the write entry
    edit rsd_slot.v 's/if (handover & (entry_write == e)) begin/if (((e == 0) ? 1'"'"'b1 : handover) \& (entry_write == e)) begin/'
    ;;
  108)
    # read enable without its reset
    edit rsd_slot.v '/^  always @(posedge clk or negedge rst_n) begin$/{N;/\n    if (!rst_n) begin$/{N;/\n      rd_en <= 1.b0;$/{N;N;N;N;s/.*/  always @(posedge clk) begin\n    rd_en <= read_now;\n  end/}}}'
    ;;
  idle)
    # the idle event flag of slot control without its reset value
    edit rsd_slot.v '/^      ev_idle <= 1.b0;$/d'
    ;;
  *)
    echo "make_copy: no mutant $number" >&2
    exit 1
    ;;
esac
echo "make_copy: mutant $number in $dest"
