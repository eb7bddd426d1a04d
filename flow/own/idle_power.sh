#!/bin/bash
set -u
limit=15
out=$OWN_DIR/idle-power-$BLOCK
mkdir -p $out
rm -f $OWN_DIR/idle-power-$BLOCK.txt

fail() {
    echo "idle-power $BLOCK: FAIL not run, $1 (at most $limit%)" | tee $OWN_DIR/idle-power-$BLOCK.txt
    exit 1
}

for file in $NETLIST $SPEF ${PARTITION_NETLIST:-} ${PARTITION_SPEF:-}; do
    [ -f $file ] || fail "$file is missing"
done

# CELL MODELS
# Functional models from the kit's typical Liberty. Yosys leaves out the
# clock gate, which has a model of its own.
libraries=""
for flavour in ${VT_FLAVOURS:-R L}; do
    libraries="$libraries $(ls $KIT_DIR/lib/asap7sc7p5t_*_${flavour}VT_TT_*.lib)"
done
yosys -q -l $out/cells.log -p "$(printf 'read_liberty -ignore_miss_func %s; ' $libraries) write_verilog -noattr $out/cells.v" \
    > /dev/null || fail "cell models, see $out/cells.log"

# BENCH
# The partition runs as its netlist inside the top's RTL and is traced
# under its first instance. The top runs as its netlist with the partition's
# netlist in every instance. Verilator 5.046 stops with an internal error
# (V3Localize) on the traced top, with -fno-localize too, so the top is
# built with -O0.
if [ $BLOCK = bank_partition ]; then
    scope=cancrinite_bf_tb.dut.u_partition0
    design="$RTL $NETLIST"
    optimize=-O1
else
    scope=cancrinite_bf_tb.dut
    design="$NETLIST $PARTITION_NETLIST"
    optimize=-O0
fi
printf '`verilator_config\ntracing_off -scope "cancrinite_bf_tb*"\ntracing_on -scope "%s*"\n' $scope > $out/trace.vlt
verilator --binary --timing --trace --trace-underscore --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-MULTITOP -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
    -j 4 $optimize --Mdir $out/obj -o bench $out/trace.vlt \
    $out/cells.v tests/scan/icg_cells.v models/fakeram_256x128.v models/fakeregfile_128x64.v \
    $design tb/cancrinite_bf_tb.sv flow/own/power_trace.sv > $out/build.log 2>&1 || fail "bench build, see $out/build.log"

# WORKLOAD
# A plain run must pass and gives the windows. Each traced run repeats it up
# to the end of its window.
run="$out/obj/bench +verilator+seed+1 +test=workload +period_ns=1.176"
timeout 1800 $run > $out/workload.log 2>&1
grep -q '^BENCH PASS' $out/workload.log && ! grep -q 'BENCH FAIL' $out/workload.log \
    || fail "the workload run did not pass on the netlist, see $out/workload.log"
figure() {
    awk -v name=$1 '$1 == "FIGURE" && $2 == name {print $3}' $2
}
for window in load idle; do
    start=$(figure ${window}_start_ns $out/workload.log)
    end=$(figure ${window}_end_ns $out/workload.log)
    [ -n "$start" ] && [ -n "$end" ] || fail "no FIGURE ${window}_start_ns or ${window}_end_ns"
    timeout 1800 $run +trace_from_ns=$start +trace_to_ns=$end +trace_file=$out/$window.vcd > $out/$window.log 2>&1
    [ "$(figure ${window}_start_ns $out/$window.log) $(figure ${window}_end_ns $out/$window.log)" = "$start $end" ] \
        || fail "the traced $window run moved its window"
    echo "$window window $start to $end ns"
done

# POWER
CORNER=tt MODE=func VCD_SCOPE=${scope//./\/} LOAD_VCD=$out/load.vcd IDLE_VCD=$out/idle.vcd LIMIT=$limit \
    sta -no_init -no_splash -threads 4 -exit flow/own/power.tcl
