#!/bin/bash
# Lane queue proofs: run.sh [seeded]. Every task must end PASS; with "seeded" each planted fault must end FAIL.
# phase: the queue whose phase register resets to 2 (top mutant 17 flips bit 1 of that reset value) gives the
# same outputs as the queue itself, since every slot is stored and compared relative to the phase.
set -u
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
reference=524e0c7                                 # last commit with the read pointer
work=$repo/build/formal/run${1:+_$1}
rm -rf "$work" && mkdir -p "$work"
cd "$work"

# SOURCES
cp "$here"/lane_queue_equiv.sv "$here"/lane_queue_equiv.sby "$here"/lane_contract.sv "$here"/lane_contract.sby .
cp "$repo"/rtl/atg_lane_queue.sv "$repo"/rtl/atg_clock_gate.sv "$repo"/rtl/atg_pkg.sv "$repo"/rtl/atg_slot_scheduler.sv .
cp "$repo"/tb/cells/ICGx1_ASAP7_75t_R.sv .
cp "$here"/phase_reset.sby .
git -C "$repo" show $reference:rtl/atg_lane_queue.sv | sed 's/^module atg_lane_queue #/module atg_lane_queue_ref #/' > atg_lane_queue_ref.sv
grep -q '^module atg_lane_queue_ref #' atg_lane_queue_ref.sv || { echo "FAIL no reference lane queue"; exit 1; }
grep -q read_pointer atg_lane_queue.sv && { echo "FAIL lane queue under test still has a read pointer"; exit 1; }

# phase DIR: DIR holds the proof of the queue against a copy of itself whose phase resets to 2
phase() {
  mkdir -p "$1"
  cp lane_queue_equiv.sv phase_reset.sby atg_lane_queue.sv atg_clock_gate.sv ICGx1_ASAP7_75t_R.sv "$1"/
  sed -e 's/^module atg_lane_queue #/module atg_lane_queue_ref #/' -e "s/phase <= '0;/phase <= 2'b10;/" \
    atg_lane_queue.sv > "$1"/atg_lane_queue_ref.sv
  grep -q "phase <= 2'b10;" "$1"/atg_lane_queue_ref.sv || { echo "FAIL phase reset not changed in $1"; exit 1; }
}

# expect NAME SBYFILE TASK VERDICT
expect() {
  local name=$1 file=$2 task=$3 want=$4 got
  timeout 1500 sby -f "$file" $task > "$name.log" 2>&1
  got=$(sed -n 's/.*DONE (\([A-Z]*\),.*/\1/p' "$name.log" | tail -1)
  printf "%-28s %-8s want %s\n" "$name" "${got:-NONE}" "$want"
}

if [ "${1:-}" != seeded ]; then
  expect equiv_pdr lane_queue_equiv.sby pdr PASS &
  expect equiv_cover lane_queue_equiv.sby cover PASS &
  expect contract_pdr lane_contract.sby pdr PASS &
  phase phase
  (cd phase && expect phase_reset_pdr phase_reset.sby pdr PASS) &
  wait
  logs="lane_queue_equiv_pdr/logfile.txt lane_queue_equiv_cover/logfile.txt lane_contract_pdr/logfile.txt phase/phase_reset_pdr/logfile.txt"
  grep -h "DONE\|Elapsed clock" $logs
  missing=0
  for log in $logs; do grep -q "DONE (PASS" "$log" 2>/dev/null || missing=$((missing + 1)); done
  exit $missing
fi

# SEEDED FAULTS
mkdir -p relaxed pointerless scheduler
cp -- *.sv *.sby relaxed/ && cp -- *.sv *.sby pointerless/ && cp -- *.sv *.sby scheduler/
# lane may hand out a slot before its last one
sed -i 's/assume ((in_wait != 2'"'"'d0) \&\& (in_wait >= ahead))/assume (in_wait != 2'"'"'d0)/' relaxed/lane_queue_equiv.sv
# due test without the held bit
sed -i 's/head_due\[i\] = held\[i\] \& (due\[i\] == phase)/head_due[i] = (due[i] == phase)/' pointerless/atg_lane_queue.sv
# lane window reopened one cycle early after a pending item
sed -i 's/allow_next\[l\] = {1'"'"'b1, lane_slot\[l\]\[1\] | lane_slot\[l\]\[2\], lane_slot\[l\]\[1\], 1'"'"'b0}/allow_next[l] = {1'"'"'b1, 1'"'"'b1, lane_slot[l][1], 1'"'"'b0}/' scheduler/atg_slot_scheduler.sv
cmp -s relaxed/lane_queue_equiv.sv lane_queue_equiv.sv && { echo "FAIL relaxed fault not planted"; exit 1; }
cmp -s pointerless/atg_lane_queue.sv atg_lane_queue.sv && { echo "FAIL pointerless fault not planted"; exit 1; }
cmp -s scheduler/atg_slot_scheduler.sv atg_slot_scheduler.sv && { echo "FAIL scheduler fault not planted"; exit 1; }
# the phase copy with a second reset value changed, on its output register
phase phase_seeded
sed -i "s/out_data <= '0;/out_data <= '1;/" phase_seeded/atg_lane_queue_ref.sv
grep -q "out_data <= '1;" phase_seeded/atg_lane_queue_ref.sv || { echo "FAIL output reset fault not planted"; exit 1; }
(cd relaxed && expect seeded_relaxed_contract lane_queue_equiv.sby pdr FAIL) &
(cd pointerless && expect seeded_due_without_held lane_queue_equiv.sby pdr FAIL) &
(cd scheduler && expect seeded_scheduler_window lane_contract.sby pdr FAIL) &
(cd phase_seeded && expect seeded_phase_output_reset phase_reset.sby pdr FAIL) &
wait
for dir in relaxed pointerless scheduler phase_seeded; do grep -h "summary:   failed\|DONE" $dir/*_pdr/logfile.txt; done
[ "$(grep -l 'DONE (FAIL' relaxed/*_pdr/logfile.txt pointerless/*_pdr/logfile.txt scheduler/*_pdr/logfile.txt \
  phase_seeded/*_pdr/logfile.txt | wc -l)" = 4 ]
