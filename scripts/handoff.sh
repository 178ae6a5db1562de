#!/bin/bash
# Usage: scripts/handoff.sh TOP BANK SIGNOFF_TOP SIGNOFF_BANK PACKAGE
set -euo pipefail
top=$(realpath -m "$1")
bank=$(realpath -m "$2")
signoff_top=$(realpath -m "$3")
signoff_bank=$(realpath -m "$4")
package=$(realpath -m "$5")
cd "$(dirname "$0")/.."

# SOURCES
sources="$top/final.gds $top/final.v $bank/final.v"
for level in atg_top atg_bank; do
  folder=$([ $level = atg_top ] && echo "$top" || echo "$bank")
  signoff=$([ $level = atg_top ] && echo "$signoff_top" || echo "$signoff_bank")
  sources+=" $folder/views/$level.lef $signoff/layout/final.v"
  sources+=" $(printf "$folder/views/$level.%s.lib " slow typical fast)"
  sources+=" $(printf "$signoff/parasitics/%s.spef " SS TT FF)"
  sources+=" $(printf "constraints/$level.%s.sdc " func shift)"
done
missing=0
for file in $sources; do
  [ -s "$file" ] || { echo "handoff: $file is missing or empty"; missing=1; }
done
[ $missing -eq 0 ] || exit 1

# The parasitics come from the sign-off command's extraction, so its layout must be the one delivered
for pair in "$top $signoff_top" "$bank $signoff_bank"; do
  set -- $pair
  cmp -s "$1/final.v" "$2/layout/final.v" || {
    echo "handoff: $2 was extracted from another layout than $1/final.v; run the sign-off command again"
    exit 1
  }
done

# PACKAGE
rm -rf "$package" && mkdir -p "$package"
cp "$top/final.gds" "$package/atg_top.gds"
for level in atg_top atg_bank; do
  folder=$([ $level = atg_top ] && echo "$top" || echo "$bank")
  signoff=$([ $level = atg_top ] && echo "$signoff_top" || echo "$signoff_bank")
  cp "$folder/views/$level.lef" "$package/"
  for corner in slow typical fast; do
    cp "$folder/views/$level.$corner.lib" "$package/"
  done
  cp "$folder/final.v" "$package/$level.v"
  for corner in SS TT FF; do
    cp "$signoff/parasitics/$corner.spef" "$package/$level.$corner.spef"
  done
  cp "constraints/$level.func.sdc" "constraints/$level.shift.sdc" "$package/"
  # The project's constraints source the sign-off command's clock-arrival helper; these are written back with
  # every budget resolved against the routed layout at the slow corner, driving cells included.
  for mode in func shift; do
    env LEVEL=$level OUT="$folder" MODE=$mode CORNER=SS SDC_OUT="$package/$level.$mode.resolved.sdc" \
      openroad -exit -no_init -threads 1 scripts/resolve_sdc.tcl > "$folder/logs/resolve_$mode.log" 2>&1 \
      && grep -q "^RESOLVED " "$folder/logs/resolve_$mode.log" \
      || { echo "handoff: the $mode constraints of $level were not resolved, see $folder/logs/resolve_$mode.log"; exit 1; }
  done
done
(cd "$package" && sha256sum * > MANIFEST.sha256)
echo "handoff: $(ls "$package" | wc -l) files in $package"

# READ-BACK
scripts/handoff_check.sh "$package"
