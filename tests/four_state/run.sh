#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

out=build/own_sim/four_state
rtl_dir=rtl
if [ "${1:-}" = "--fault" ]; then
    out=build/own_sim/four_state_fault
    # The fault copy drops the reset of CTRL, so INTAKE_EN and COUNT_EN start unknown.
    rtl_dir=$out/rtl
    rm -rf $out && mkdir -p $out && cp -r rtl $rtl_dir
    perl -ni -e "print unless /^\s*ctrl_q\s*<=\s*2'b11;/" $rtl_dir/apb_registers.sv
    if cmp -s rtl/apb_registers.sv $rtl_dir/apb_registers.sv; then
        echo "FOUR-STATE FAIL: fault patch did not apply"
        exit 1
    fi
    diff rtl/apb_registers.sv $rtl_dir/apb_registers.sv
fi
mkdir -p $out

files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") || {
    echo "FOUR-STATE FAIL: file list not read from design.json"; exit 1; }
sources=$(for file in $files; do echo "$rtl_dir/${file#rtl/}"; done)

if ! iverilog -g2012 -o $out/sim.vvp -s four_state_tb tests/scan/icg_cells.v tests/rtl_cells.v models/*.v $sources \
        tests/four_state/four_state_tb.sv > $out/compile.log 2>&1; then
    grep -v "sorry: constant selects\|cannot be synthesized" $out/compile.log | tail -20
    echo "FOUR-STATE FAIL: compile"
    exit 1
fi

timeout 600 vvp -n $out/sim.vvp > $out/sim.log 2>&1
status=$?
grep -v '^unknown\|\$finish called' $out/sim.log
grep '^unknown' $out/sim.log | head -4
if [ $status -ne 0 ] || ! grep -q '^FOUR-STATE PASS' $out/sim.log || grep -q '^FOUR-STATE FAIL' $out/sim.log; then
    grep -q '^FOUR-STATE' $out/sim.log || echo "FOUR-STATE FAIL: simulation ended with status $status and no result line"
    exit 1
fi
