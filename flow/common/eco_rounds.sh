#!/bin/bash
# ECO ROUNDS
# The stage runs rounds, each the level's ECO script on the database of the round before, in a folder of its own,
# until a round's extraction reads no setup, hold, slew or capacitance violation in any mode, or until the last
# round. The new wires of the changed nets move setup and hold: T9's one round read -13.2 ps of setup at SS once
# extracted, and a second round on its database (T9b) read +7.9 ps (runs T9, T9b; design review I12). The last
# round's database, extraction and reports become the stage's.
#
# Usage: eco_rounds.sh BLOCK FOLDER ROUNDS THREADS [ATTEMPTS], from the project root. OPENROAD names the program.
# ATTEMPTS (default 4) caps the attempts of one round (ACCESS below). ECO_ROUTE_ONLY=1 and ECO_SEED are passed to
# flow/common/eco.tcl and read below.
set -u
block=$1
dir=$2
rounds=$3
threads=$4
attempts=${5:-4}
openroad=${OPENROAD:-openroad}

# A round settles when every mode's line reads setup and hold WNS of zero or more, and the count line reads no slew
# and no capacitance violation. A summary without both kinds of line does not settle.
settled() {
    awk '
        /setup WNS .* hold WNS/ {
            modes++
            if (!match($0, /setup WNS -?[0-9.]+/)) { bad = 1; next }
            setup = substr($0, RSTART + 10, RLENGTH - 10)
            if (!match($0, /hold WNS -?[0-9.]+/)) { bad = 1; next }
            hold = substr($0, RSTART + 9, RLENGTH - 9)
            if (setup + 0 < 0 || hold + 0 < 0) bad = 1
        }
        /^slew violations [0-9]+, capacitance violations [0-9]+/ {
            counts++
            split($0, word, /[ ,]+/)
            if (word[3] + 0 > 0 || word[6] + 0 > 0) bad = 1
        }
        END { exit (modes > 0 && counts > 0 && !bad) ? 0 : 1 }
    ' "$1"
}

rm -rf "$dir"/eco_[0-9]*
rm -f "$dir/6_eco.summary"
input=6_routed.odb
round=0
while [ $round -lt "$rounds" ]; do
    round=$((round + 1))
    folder=$dir/eco_$round
    mkdir -p "$folder"
    ln -sfn "../$input" "$folder/6_routed.odb"
    # A round that stops on pins without access points (DRT-1231), or with violations between its new wires and the
    # held ones, runs again with the cells there named, up to ATTEMPTS in all (flow/common/eco.tcl, ACCESS and
    # RESUME).
    rm -f "$folder/6_eco_access.txt" "$folder/6_eco_placed.odb" "$folder/6_eco_placed.tcl"
    # ECO_SEED can name a file of cells whose nets every round's first attempt routes again, as ACCESS does.
    if [ -n "${ECO_SEED:-}" ]; then
        cp "$ECO_SEED" "$folder/6_eco_access.txt"
    fi
    attempt=1
    until ECO_ROUND=$round NUM_THREADS=$threads BLOCK=$block BLOCK_SETUP=flow/$block/setup.tcl \
            OUT_DIR=$folder $openroad -no_init -threads "$threads" -exit flow/$block/eco.tcl \
            > "$folder/6_eco.log" 2>&1; do
        cells=$( { sed -n 's/.*DRT-1231\] Pin \(.*\)\/[^/]* does not have access point.*/\1/p' "$folder/6_eco.log";
                   cat "$folder/6_eco_access_next.txt" 2>/dev/null; } | sort -u)
        rm -f "$folder/6_eco_access_next.txt"
        if [ -z "$cells" ] || [ $attempt -ge "$attempts" ]; then
            tail -n 40 "$folder/6_eco.log"; echo "ECO round $round failed, see $folder/6_eco.log"; exit 1
        fi
        mv "$folder/6_eco.log" "$folder/6_eco_attempt$attempt.log"
        echo "$cells" >> "$folder/6_eco_access.txt"
        echo "ECO round $round, attempt $attempt: $(echo $cells | wc -w) cells at pins without access or violations, run again"
        attempt=$((attempt + 1))
    done
    [ -s "$folder/6_eco.summary" ] && [ -s "$folder/6_eco.odb" ] \
        || { echo "ECO round $round left no database or summary in $folder"; exit 1; }
    { echo "round $round of at most $rounds"; cat "$folder/6_eco.summary"; } >> "$dir/6_eco.summary.tmp"
    if settled "$folder/6_eco.summary"; then
        echo "round $round settled: no violation in its extraction" >> "$dir/6_eco.summary.tmp"
        break
    fi
    input=eco_$round/6_eco.odb
done
if ! settled "$folder/6_eco.summary"; then
    echo "not settled after $round rounds: sign-off judges the last round's database" >> "$dir/6_eco.summary.tmp"
fi

for file in 6_eco.spef 6_eco.rpt 6_eco_before.rpt 6_eco_before.spef; do
    if [ -f "$folder/$file" ]; then
        cp -f "$folder/$file" "$dir/$file"
    fi
done
mv -f "$dir/6_eco.summary.tmp" "$dir/6_eco.summary"
cp -f "$folder/6_eco.odb" "$dir/6_eco.odb.tmp" && mv -f "$dir/6_eco.odb.tmp" "$dir/6_eco.odb"
