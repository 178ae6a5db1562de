#!/usr/bin/env bash
# Run as: scripts/xprop.sh RTL_FOLDER OUT
# Yosys elaborates the top's RTL (macros and the clock gate cell kept as instances), since Icarus reads
# neither packages with struct patterns nor the rest of the project's SystemVerilog. Icarus then runs the
# elaborated RTL with the project's own macro and clock gate models.
set -euo pipefail
cd "$(dirname "$0")/.."
rtl=$1
out=$2
mkdir -p "$out"

files=$(python3 -c "import json, sys; print(' '.join(sys.argv[1] + f[3:] for f in json.load(open('designs/atg_top.json'))['files']))" "$rtl")
models="tb/macros/fakeram_256x128.sv tb/macros/fakeregfile_128x64.sv tb/cells/ICGx1_ASAP7_75t_R.sv"
blackboxes="--blackboxed-module fakeram_256x128 --blackboxed-module fakeregfile_128x64 --blackboxed-module ICGx1_ASAP7_75t_R"

yosys -q -l "$out/yosys.log" -p "read_slang $blackboxes --ignore-assertions --keep-hierarchy --top atg_top $models $files; hierarchy -top atg_top; proc; opt_clean; write_verilog -noattr $out/atg_top_rtl.v" > /dev/null
iverilog -g2012 -o "$out/xprop.vvp" -s atg_xprop_tb "$out/atg_top_rtl.v" $models scripts/atg_xprop_tb.sv > "$out/iverilog.log" 2>&1 \
  || { tail -20 "$out/iverilog.log"; exit 1; }
vvp -n "$out/xprop.vvp" "${@:3}" > "$out/xprop.log" 2>&1 || true

grep "^XPROP" "$out/xprop.log" | head -24
[ "$(grep -c '^XPROP PASS$' "$out/xprop.log")" -eq 1 ]
