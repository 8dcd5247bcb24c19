#!/usr/bin/env bash
# Four-state reset simulation of prs_tx in Icarus Verilog
set -euo pipefail
cd "$(dirname "$0")/.."

for tool in iverilog vvp python3 timeout; do
    command -v "$tool" >/dev/null || { echo "FOUR STATE FAIL: missing tool $tool"; exit 1; }
done

cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
build=${FOUR_STATE_BUILD:-build/four_state}
design=${FOUR_STATE_DESIGN:-design.json}
[ -f "$design" ] || { echo "FOUR STATE FAIL: no design description $design"; exit 1; }
mkdir -p "$build"

# The SRAM models carry no timescale, so one is set for every file.
{
    echo "+timescale+1ns/1ps"
    python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" "$design"
    echo tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv
    echo tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv
    echo "$cells/primitives.v"
    echo "$cells/sky130_fd_sc_hd.v"
    echo tb/four_state_tb.sv
} > "$build/files.f"

iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -s four_state_tb -o "$build/four_state.vvp" -c "$build/files.f" \
    > "$build/compile.log" 2>&1 || { cat "$build/compile.log"; echo "FOUR STATE FAIL: compile"; exit 1; }

status=0
timeout 60 vvp -n "$build/four_state.vvp" > "$build/run.log" 2>&1 || status=$?
cat "$build/run.log"
if [ "$status" -ne 0 ]; then
    echo "FOUR STATE FAIL: vvp exit status $status"
    exit 1
fi
grep -q "^FOUR STATE PASS" "$build/run.log" || exit 1
