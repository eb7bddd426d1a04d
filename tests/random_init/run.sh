#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

seeds=128
fault=0
while [ $# -gt 0 ]; do
    case $1 in
        --fault) fault=1; shift ;;
        --seeds) seeds=${2:-}; shift; [ $# -gt 0 ] && shift ;;
        *) echo "RANDOM-INIT FAIL: unknown option $1"; exit 1 ;;
    esac
done
if ! [[ "$seeds" =~ ^[1-9][0-9]*$ ]]; then
    echo "RANDOM-INIT FAIL: seed count '$seeds' is not a positive number"
    exit 1
fi
out=build/own_sim/random_init
rtl_dir=rtl
[ $fault -eq 1 ] && out=build/own_sim/random_init_fault
threads=${NUM_THREADS:-4}
[ "$threads" -gt 4 ] && threads=4
start=$(date +%s)
rm -rf $out && mkdir -p $out

# FAULT COPY
# The copy checks from the first edge, so the checks read flops that no reset has set yet.
if [ $fault -eq 1 ]; then
    rtl_dir=$out/rtl
    cp -r rtl $rtl_dir
    for file in event_counters.sv apb_registers.sv; do
        perl -pi -e 's/\bif \(armed && /if (/' $rtl_dir/$file
        if cmp -s rtl/$file $rtl_dir/$file || grep -q 'armed &&' $rtl_dir/$file; then
            echo "RANDOM-INIT FAIL: fault patch did not apply to $file"
            exit 1
        fi
        diff rtl/$file $rtl_dir/$file
    done
fi

# BUILD
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") || {
    echo "RANDOM-INIT FAIL: file list not read from design.json"; exit 1; }
sources=$(for file in $files; do echo "$rtl_dir/${file#rtl/}"; done)

if ! verilator --binary --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --Mdir $out/obj -j $threads \
        --top-module random_init_tb -o bench --x-initial unique --x-assign unique -I$rtl_dir \
        tests/scan/icg_cells.v tests/rtl_cells.v models/fakeram_256x128.v models/fakeregfile_128x64.v \
        $sources tests/random_init/random_init_tb.sv > $out/build.log 2>&1; then
    tail -20 $out/build.log
    echo "RANDOM-INIT FAIL: bench build"
    exit 1
fi

# SEEDS
# Every flop and memory starts at a value drawn from the seed. The bench goes on past a
# failed assertion, so that each seed shows every check that fires in it.
failed=0
snapshots=0
fingerprints=0
declare -A fired
for seed in $(seq 1 $seeds); do
    log=$out/seed$seed.log
    timeout 120 $out/obj/bench +verilator+seed+$seed +verilator+rand+reset+2 +verilator+error+limit+50 \
        +seed=$seed > $log 2>&1
    status=$?
    asserts=$(grep -o '[A-Za-z0-9_]*\.sv:[0-9]*: Assertion failed in [A-Za-z0-9_.]*' $log | sort -u)
    reason=""
    if [ $status -eq 124 ]; then
        reason="timed out after 120 s"
    elif [ -n "$asserts" ]; then
        reason=$(echo "$asserts" | paste -sd ';' | sed 's/;/; /g')
        for place in $(echo "$asserts" | cut -d: -f1,2 | sort -u); do
            fired[$place]="${fired[$place]:-} $seed"
        done
    elif grep -q '^BENCH FAIL' $log; then
        reason=$(grep -m 1 '^BENCH FAIL' $log | sed 's/^BENCH FAIL //')
    elif grep -q '%Error' $log; then
        reason=$(grep -m 1 '%Error' $log)
    elif [ $status -ne 0 ]; then
        reason="bench ended with status $status"
    elif ! grep -q '^BENCH PASS' $log || ! grep -q 'fingerprints accepted' $log; then
        reason="no verdict from the bench"
    fi
    if [ -n "$reason" ]; then
        failed=$((failed + 1))
        echo "seed $seed: FAIL $reason"
    else
        read -r accepted count < <(awk '/fingerprints accepted/ {print $1, $9}' $log)
        fingerprints=$((fingerprints + accepted))
        snapshots=$((snapshots + count))
    fi
done

# VERDICT
seconds=$(( $(date +%s) - start ))
if [ $failed -ne 0 ]; then
    summary=""
    for place in $(printf '%s\n' "${!fired[@]}" | sort); do
        list=(${fired[$place]})
        summary="$summary; $place assertion in ${#list[@]} seeds (${list[*]})"
    done
    echo "RANDOM-INIT FAIL: $failed of $seeds seeds failed$summary ($seconds s)"
    exit 1
fi
echo "RANDOM-INIT PASS: $seeds seeds, 0 failed, no assertion fired, $snapshots snapshots and $fingerprints fingerprints checked ($seconds s)"
