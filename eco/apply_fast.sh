#!/usr/bin/env bash
# Fast revision RTL of release 1.2: the final revision's RTL of release 1.1 with the
# pipeline patch applied
#
#   eco/apply_fast.sh [DEST]     DEST defaults to build/fast/rtl
set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
patch_file="$root/eco/fast_pipeline.patch"
dest="${1:-$root/build/fast/rtl}"

# The release 1.1 final RTL first, with its own checks on where the copy goes
"$root/eco/apply_final_eco.sh" "$dest" > /dev/null
dest="$(cd "$dest" && pwd -P)"

# The patch touches the syndrome unit and slot control only
touched="$(sed -n 's/^+++ \([^[:space:]]*\).*/\1/p' "$patch_file" | sort | tr '\n' ' ')"
if [ "$touched" != "b/rtl/rsd_slot.v b/rtl/rsd_syndrome.v " ]; then
  echo "apply_fast: unexpected files in the patch: $touched" >&2
  exit 1
fi

if ! patch --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -p2 -d "$dest" < "$patch_file"; then
  rm -f "$dest"/*.v "$dest"/*.vh
  echo "apply_fast: $patch_file does not apply to the release 1.1 final RTL" >&2
  exit 1
fi
echo "apply_fast: release 1.2 fast RTL in $dest"
