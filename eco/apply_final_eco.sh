#!/usr/bin/env bash
# Final revision RTL of release 1.1: the final revision's RTL with the D8 patch applied
#
#   eco/apply_final_eco.sh [DEST]     DEST defaults to build/final_eco/rtl
set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
patch_file="$root/eco/final_eco_d8.patch"
dest="${1:-$root/build/final_eco/rtl}"

# The release 1.0 final RTL first, with its own checks on where the copy goes
"$root/eco/apply_final.sh" "$dest" > /dev/null
dest="$(cd "$dest" && pwd -P)"

# The patch touches slot control, the track front end and the wiring between them
touched="$(sed -n 's/^+++ \([^[:space:]]*\).*/\1/p' "$patch_file" | sort | tr '\n' ' ')"
if [ "$touched" != "b/rtl/ondes_rsd.v b/rtl/rsd_slot.v b/rtl/rsd_track.v " ]; then
  echo "apply_final_eco: unexpected files in the patch: $touched" >&2
  exit 1
fi

if ! patch --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -p2 -d "$dest" < "$patch_file"; then
  rm -f "$dest"/*.v "$dest"/*.vh
  echo "apply_final_eco: $patch_file does not apply to the final RTL" >&2
  exit 1
fi
echo "apply_final_eco: release 1.1 final RTL in $dest"
