#!/bin/bash
# Timing ECO of a routed database in laypnr: one session of flow/common/eco.tcl for each mode that
# repairs, each starting from the last one's database, and, once any of them changed the layout, one
# session for each mode that times the result without edits, for the closing check.
# Usage: eco_stage.sh FOLDER DATABASE, with the ECO_* settings, LAYPNR and THREADS in the environment.
# Exit 0: the closing check passed; 1: violations remain; 2: a session failed or gave no verdict.
set -u
folder=$1
database=$2
rm -rf "$folder" && mkdir -p "$folder"

# session NAME MODE DATABASE EDITS
session() {
    ECO_MODE=$2 ECO_DB=$3 ECO_EDITS=$4 ECO_OUT=$folder/$1.odb ECO_REPORT=$folder/$1.rpt \
    ECO_SPEF=$folder/$1.spef ECO_DRC=$folder/$1.drc \
    /usr/bin/time -f "$1 %e s %M kB" -a -o "$folder/runtime.txt" \
    "$LAYPNR" -threads "$THREADS" -exit -no_init "$ECO_SCRIPT" > "$folder/$1.log" 2>&1
    local status=$?
    rm -f "$folder/$1.spef"
    if [ $status != 0 ]; then echo "eco: session $1 failed (exit $status), see $folder/$1.log"; exit 2; fi
    if ! grep -q "^eco $2: closing check" "$folder/$1.rpt"; then echo "eco: session $1 gave no verdict"; exit 2; fi
}

changed=0
for mode in $ECO_MODES; do
    session "$mode" "$mode" "$database" "$ECO_EDITS"
    if [ -s "$folder/$mode.odb" ]; then database=$folder/$mode.odb; changed=1; fi
done
verdicts=$ECO_MODES
if [ $changed = 1 ]; then
    verdicts=""
    for mode in $ECO_MODES; do
        session "closing_$mode" "$mode" "$database" 0
        verdicts="$verdicts closing_$mode"
    done
    mv "$database" "$folder/eco.odb"
fi

for name in $ECO_MODES $( [ $changed = 1 ] && echo $verdicts ); do
    echo "== $name"
    cat "$folder/$name.rpt"
done > "$folder/eco.rpt"
for name in $verdicts; do grep "closing check" "$folder/$name.rpt"; done > "$folder/verdict.txt"
for mode in $ECO_MODES; do grep "^\(cells\|nets\|SLVT\)" "$folder/$mode.rpt"; done
cat "$folder/verdict.txt"
if grep -q FAIL "$folder/verdict.txt"; then exit 1; fi
