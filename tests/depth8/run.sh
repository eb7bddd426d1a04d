#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

depth=8
target=750
while [ $# -gt 0 ]; do
    case $1 in
        --depth)  depth=$2; shift 2 ;;
        --target) target=$2; shift 2 ;;
        *) echo "DEPTH FAIL: unknown option $1"; exit 1 ;;
    esac
done
threads=${NUM_THREADS:-4}
[ "$threads" -gt 4 ] && threads=4

# PACKAGE COPY
out=build/own_sim/depth${depth}_target$target
rm -rf $out && mkdir -p $out
cp -r rtl $out/rtl
perl -pi -e "s/(localparam\s+int\s+QUEUE_DEPTH\s*=\s*)\d+/\${1}$depth/" $out/rtl/cancrinite_pkg.sv
if ! grep -Eq "localparam\s+int\s+QUEUE_DEPTH\s*=\s*$depth;" $out/rtl/cancrinite_pkg.sv; then
    echo "DEPTH FAIL: QUEUE_DEPTH not set to $depth in the package copy"
    exit 1
fi

# BUILD
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") || {
    echo "DEPTH FAIL: file list not read from design.json"; exit 1; }
bench=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))") || {
    echo "DEPTH FAIL: bench list not read from design.json"; exit 1; }
sources=$(for file in $files; do echo "$out/rtl/${file#rtl/}"; done)

if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --Mdir $out/obj --cc --main --exe --build -j $threads \
        --prefix Vbench --top-module cancrinite_bf_tb -o bench \
        --x-initial unique --x-assign unique -I$out/rtl -Itb \
        tests/scan/icg_cells.v tests/rtl_cells.v models/fakeram_256x128.v models/fakeregfile_128x64.v \
        $sources $bench > $out/build.log 2>&1; then
    tail -20 $out/build.log
    echo "DEPTH FAIL: bench build at QUEUE_DEPTH $depth"
    exit 1
fi

# WORKLOAD
timeout 900 $out/obj/bench +verilator+seed+1 +test=workload +period_ns=1.176 > $out/workload.log 2>&1
status=$?
grep '^FIGURE\|BENCH\|fingerprints accepted' $out/workload.log

figure=$(awk '/^FIGURE fingerprints_per_kcycle/ {print $3}' $out/workload.log)
if [ -z "$figure" ]; then
    echo "DEPTH FAIL: no throughput figure at QUEUE_DEPTH $depth, bench status $status"
    exit 1
fi
if [ $status -ne 0 ] || ! grep -q '^BENCH PASS' $out/workload.log; then
    echo "DEPTH FAIL: workload run at QUEUE_DEPTH $depth did not pass, $figure fingerprints per 1000 cycles, bench status $status"
    exit 1
fi
if [ "$figure" -lt "$target" ]; then
    echo "DEPTH FAIL: QUEUE_DEPTH $depth gives $figure fingerprints per 1000 cycles, target at least $target"
    exit 1
fi
echo "DEPTH PASS: QUEUE_DEPTH $depth gives $figure fingerprints per 1000 cycles, target at least $target"
