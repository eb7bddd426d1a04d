#!/bin/bash
# FLAT REPAIR
# Usage: flat_repair.sh FOLDER, from the project root, on the top's ECO database in FOLDER. OPENROAD and STA name the
# programs. The partition's final netlist and extraction stand in for each copy, as in the own flat timing check.
set -u
dir=$1
openroad=${OPENROAD:-openroad}
sta=${STA:-sta}
partition=$(dirname "$dir")/bank_partition
export BLOCK=cancrinite_bf NETLIST=$dir/6_flat.v SPEF=$dir/6_eco.spef PARTITION_NETLIST=$partition/6_final.v \
    PARTITION_SPEF=$partition/6_final.spef FLAT_SWAPS=$dir/6_flat_swaps.txt FLAT_DB=$dir/6_eco.odb

fail() {
    tail -n 20 "$1"; echo "flat repair failed, see $1"; exit 1
}

rm -f "$FLAT_SWAPS" "$dir"/6_flat_*.log
FLAT_STEP=netlist $openroad -no_init -exit flow/cancrinite_bf/flat_swap.tcl > "$dir/6_flat_netlist.log" 2>&1 \
    || fail "$dir/6_flat_netlist.log"

# REPAIR AT SS
log=$dir/6_flat_repair.log
CORNER=ss MODE=func FLAT_REPAIR=1 $sta -no_init -no_splash -threads 4 -exit flow/cancrinite_bf/flat_repair.tcl \
    > "$log" 2>&1 || fail "$log"
read -r _ _ before after count < <(grep '^RESULT repair' "$log") || fail "$log"
lines="flat repair: setup through the partition pins $before ps before, $after ps after (ss func), $count cells to LVT"

# CHECK
# The swaps must not take any corner's worst setup or hold below zero where it was not already.
for session in "ss func" "ss shift" "tt func" "ff func" "ff shift"; do
    set -- $session
    log=$dir/6_flat_check_$1_$2.log
    CORNER=$1 MODE=$2 $sta -no_init -no_splash -threads 4 -exit flow/cancrinite_bf/flat_repair.tcl > "$log" 2>&1 \
        || fail "$log"
    read -r _ _ setup hold boundary_setup boundary_hold setup0 hold0 _ _ < <(grep '^RESULT check' "$log") || fail "$log"
    lines+=$'\n'"flat $1 $2: setup WNS $setup ps, hold WNS $hold ps, through the partition pins $boundary_setup and $boundary_hold ps (without the swaps $setup0 and $hold0 ps)"
    if awk -v a="$setup" -v b="$setup0" -v c="$hold" -v d="$hold0" 'BEGIN { exit !((a < 0 && a < b) || (c < 0 && c < d)) }'; then
        echo "$lines"; echo "the swaps made flat timing fail at $1 $2"; exit 1
    fi
done

# DATABASE
if [ "$count" -gt 0 ]; then
    FLAT_STEP=swap $openroad -no_init -exit flow/cancrinite_bf/flat_swap.tcl > "$dir/6_flat_swap.log" 2>&1 \
        || fail "$dir/6_flat_swap.log"
fi
echo "$lines" >> "$dir/6_eco.summary"
