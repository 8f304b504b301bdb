#!/usr/bin/env bash
# Metal revision RTL of release 1.3: the final revision's RTL of release 1.1 with the
# revision register patch applied
#
#   eco/apply_final_metal.sh [DEST]     DEST defaults to build/final_metal/rtl
set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
patch_file="$root/eco/final_metal_revision.patch"
dest="${1:-$root/build/final_metal/rtl}"

# The release 1.1 final RTL first, with its own checks on where the copy goes
"$root/eco/apply_final_eco.sh" "$dest" > /dev/null
dest="$(cd "$dest" && pwd -P)"

# The patch touches the register file only
touched="$(sed -n 's/^+++ \([^[:space:]]*\).*/\1/p' "$patch_file" | sort | tr '\n' ' ')"
if [ "$touched" != "b/rtl/rsd_regs.v " ]; then
  echo "apply_final_metal: unexpected files in the patch: $touched" >&2
  exit 1
fi

if ! patch --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -p2 -d "$dest" < "$patch_file"; then
  rm -f "$dest"/*.v "$dest"/*.vh
  echo "apply_final_metal: $patch_file does not apply to the release 1.1 final RTL" >&2
  exit 1
fi
echo "apply_final_metal: release 1.3 metal revision RTL in $dest"
