#!/usr/bin/env bash
# Fast revision RTL: a copy of rtl/ with the erasure-ranking and pipeline patches applied, and
# without the revision register
#
#   eco/apply_fast.sh [DEST]     DEST defaults to build/fast/rtl
set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
ranking_file="$root/eco/final_rsd_eraloc.patch"
patch_file="$root/eco/fast_pipeline.patch"
dest="${1:-$root/build/fast/rtl}"

# Inside the checkout only build/ may take the copy, so the frozen RTL is never patched in place
mkdir -p "$dest" "$root/build"
dest="$(cd "$dest" && pwd -P)"
case "$dest/" in
  "$(cd "$root/build" && pwd -P)"/*) ;;
  "$(cd "$root" && pwd -P)"/*)
    echo "apply_fast: $dest lies in the source tree" >&2
    exit 1
    ;;
esac

# The ranking patch touches rsd_eraloc only, the pipeline patch the syndrome unit and slot
# control only
touched="$(sed -n 's/^+++ \([^[:space:]]*\).*/\1/p' "$ranking_file")"
if [ "$touched" != "b/rtl/rsd_eraloc.v" ]; then
  echo "apply_fast: the ranking patch must touch rtl/rsd_eraloc.v only, it touches: $touched" >&2
  exit 1
fi
touched="$(sed -n 's/^+++ \([^[:space:]]*\).*/\1/p' "$patch_file" | sort | tr '\n' ' ')"
if [ "$touched" != "b/rtl/rsd_slot.v b/rtl/rsd_syndrome.v " ]; then
  echo "apply_fast: unexpected files in the pipeline patch: $touched" >&2
  exit 1
fi

rm -f "$dest"/*.v "$dest"/*.vh
cp -p "$root"/rtl/*.v "$root"/rtl/*.vh "$dest"/

# No fuzz and no rejects file: a patch that does not apply exactly leaves no RTL behind
if ! patch --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -p2 -d "$dest" < "$ranking_file"; then
  rm -f "$dest"/*.v "$dest"/*.vh
  echo "apply_fast: $ranking_file does not apply to rtl/" >&2
  exit 1
fi

# The pipeline patch was written against slot control with the D8 fix of the ECO chain. Once
# rtl/rsd_slot.v changes under it, it stops here until it is brought up to that file.
if ! patch --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -p2 -d "$dest" < "$patch_file"; then
  rm -f "$dest"/*.v "$dest"/*.vh
  echo "apply_fast: $patch_file does not apply to rtl/ with the ranking patch;" \
    "it must be brought up to the current rtl/rsd_slot.v and rtl/rsd_syndrome.v" >&2
  exit 1
fi
echo "apply_fast: fast RTL in $dest"
