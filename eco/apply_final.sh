#!/usr/bin/env bash
# Final revision RTL: a copy of rtl/ with the erasure-ranking patch applied
#
#   eco/apply_final.sh [DEST]     DEST defaults to build/final/rtl
set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
patch_file="$root/eco/final_rsd_eraloc.patch"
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

# The final revision differs from the base in rsd_eraloc alone
touched="$(sed -n 's/^+++ \([^[:space:]]*\).*/\1/p' "$patch_file")"
if [ "$touched" != "b/rtl/rsd_eraloc.v" ]; then
  echo "apply_final: the patch must touch rtl/rsd_eraloc.v only, it touches: $touched" >&2
  exit 1
fi

rm -f "$dest"/*.v "$dest"/*.vh
cp -p "$root"/rtl/*.v "$root"/rtl/*.vh "$dest"/

# No fuzz and no rejects file: a patch that does not apply exactly leaves no RTL behind
if ! patch --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -p2 -d "$dest" < "$patch_file"; then
  rm -f "$dest"/*.v "$dest"/*.vh
  echo "apply_final: $patch_file does not apply to rtl/" >&2
  exit 1
fi
echo "apply_final: final RTL in $dest"
