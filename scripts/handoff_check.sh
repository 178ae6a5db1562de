#!/bin/bash
# Usage: scripts/handoff_check.sh PACKAGE
set -uo pipefail
package=$(realpath -m "$1")
cd "$(dirname "$0")/.."
record=$package/readback
levels="atg_top atg_bank"

# FILES
expected="atg_top.gds MANIFEST.sha256"
for level in $levels; do
  expected+=" $level.lef $level.slow.lib $level.typical.lib $level.fast.lib $level.v"
  expected+=" $level.SS.spef $level.TT.spef $level.FF.spef $level.func.sdc $level.shift.sdc"
  expected+=" $level.func.resolved.sdc $level.shift.resolved.sdc"
done
missing=0
for file in $expected; do
  [ -s "$package/$file" ] || { echo "READBACK: FAIL, $package/$file is missing or empty"; missing=1; }
done
[ $missing -eq 0 ] || exit 1
rm -rf "$record" && mkdir -p "$record"
exec > >(tee "$record/summary.txt") 2>&1

# HARNESS
# A module with the level's ports around one instance of it, so that the timing model links under it
port_bits() {
  awk '/^ *(input|output|inout) / { width = 0
      if (match($0, /\[[0-9]+:[0-9]+\]/)) { split(substr($0, RSTART + 1, RLENGTH - 2), range, ":"); width = range[1] - range[2] }
      total += (width < 0 ? -width : width) + 1 }
    /^ *(wire|assign) / { exit }
    END { print total + 0 }' "$1"
}
for level in $levels; do
  awk -v level="$level" '
    /^ *(input|output|inout) / { declarations = declarations $0 "\n"; name = $NF; sub(/;$/, "", name);
      names[++count] = name; next }
    /^ *(wire|assign) / { exit }
    END {
      printf "module %s_harness (", level
      for (i = 1; i <= count; i++) printf "%s%s", names[i], (i < count ? ", " : ");\n")
      printf "%s", declarations
      printf " %s u_block (", level
      for (i = 1; i <= count; i++) printf ".%s(%s)%s", names[i], names[i], (i < count ? ", " : ");\n")
      print "endmodule"
    }' "$package/$level.v" > "$record/$level.harness.v"
done

# SESSIONS
# Each LEF into a fresh database, each Liberty at its corner in a session of its own, in both modes, and each
# netlist with its extraction and its resolved constraints
status=0
session() {
  local name=$1; shift
  env "$@" PACKAGE="$package" openroad -threads 1 -no_init -exit scripts/handoff_check.tcl > "$record/$name.log" 2>&1
  local code=$?
  local line
  line=$(grep -h '^READBACK ' "$record/$name.log")
  if [ $code -ne 0 ] || [ -z "$line" ] || [[ "$line" == *": FAIL"* ]]; then
    echo "${line:-READBACK $name: FAIL, no result (exit $code)}, see $record/$name.log"
    grep -m 1 '^\[ERROR' "$record/$name.log" | sed 's/^/  /'
    status=1
  else
    echo "$line"
  fi
}
for level in $levels; do
  session $level.lef VIEW=lef LEVEL=$level PORT_BITS=$(port_bits "$package/$level.v")
  for corner in SS TT FF; do
    for mode in func shift; do
      session $level.$corner.$mode VIEW=liberty LEVEL=$level CORNER=$corner MODE=$mode HARNESS="$record/$level.harness.v"
    done
  done
  # The resolved constraints were written at the slow corner
  for mode in func shift; do
    session $level.netlist.$mode VIEW=netlist LEVEL=$level CORNER=SS MODE=$mode
  done
done

# CHECKSUMS
if ! (cd "$package" && sha256sum --quiet -c MANIFEST.sha256); then
  echo "READBACK manifest: FAIL, a file differs from MANIFEST.sha256"
  status=1
fi
listed=$(awk '{ print $2 }' "$package/MANIFEST.sha256" | sort)
present=$(cd "$package" && find . -maxdepth 1 -type f ! -name MANIFEST.sha256 -printf '%f\n' | sort)
if [ "$listed" != "$present" ]; then
  echo "READBACK manifest: FAIL, MANIFEST.sha256 does not list exactly the files of $package"
  status=1
fi

[ $status -eq 0 ] && echo "READBACK: every view loads"
exit $status
