#!/usr/bin/env bash
# Final revision RTL: a copy of rtl/ with the erasure-ranking and revision register patches applied
#
#   eco/apply_final.sh [DEST]     DEST defaults to build/final/rtl
set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
dest="${1:-$root/build/final/rtl}"

# Inside the checkout only build/ may take the copy, so the frozen RTL is never patched in place
mkdir -p "$dest" "$root/build"
dest="$(cd "$dest" && pwd -P)"
case "$dest/" in
  "$(cd "$root/build" && pwd -P)"/*) ;;
  "$(cd "$root" && pwd -P)"/*)
    echo "apply_final: $dest lies in the source tree" >&2
    exit 1
    ;;
esac

# Each patch with the one file that it may touch: the final revision differs from the base
# in rsd_eraloc and in the revision register alone
patches="final_rsd_eraloc.patch:b/rtl/rsd_eraloc.v final_revision.patch:b/rtl/rsd_regs.v"
for entry in $patches; do
  patch_file="$root/eco/${entry%%:*}"
  touched="$(sed -n 's/^+++ \([^[:space:]]*\).*/\1/p' "$patch_file")"
  if [ "$touched" != "${entry#*:}" ]; then
    echo "apply_final: ${entry%%:*} must touch ${entry#*:b/} only, it touches: $touched" >&2
    exit 1
  fi
done

rm -f "$dest"/*.v "$dest"/*.vh
cp -p "$root"/rtl/*.v "$root"/rtl/*.vh "$dest"/

# No fuzz and no rejects file: a patch that does not apply exactly leaves no RTL behind
for entry in $patches; do
  patch_file="$root/eco/${entry%%:*}"
  if ! patch --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -p2 -d "$dest" < "$patch_file"; then
    rm -f "$dest"/*.v "$dest"/*.vh
    echo "apply_final: $patch_file does not apply to rtl/" >&2
    exit 1
  fi
done
echo "apply_final: final RTL in $dest"
