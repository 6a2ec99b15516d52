#!/bin/bash
# Flat timing targets at every corner and mode, one timing session each
# Usage: STA="timing shell command" flat_timing.sh LAYOUT OUT_DIR
set -uo pipefail

layout=$1
out=$2
limit_s=${CHECK_TIMEOUT:-1800}
export SPEF_DIR=${SPEF_DIR:-build/signoff/cbfb_chip/parasitics}
export EXTRA_SDC=${EXTRA_SDC:-}
modes=${MODES:-func shift}
corners=${CORNERS:-slow typical fast}

if [[ ! -f $layout ]]; then
    echo "flat timing: no layout $layout"
    exit 1
fi
mkdir -p "$out"
report=$out/flat_timing.rpt
: > "$report"

failed=0
sessions=0
for mode in $modes; do
    for corner in $corners; do
        sessions=$((sessions + 1))
        part=$out/flat_timing_${corner}_$mode
        rm -f "$part.rpt"
        LAYOUT=$layout CORNER=$corner MODE=$mode REPORT=$part.rpt \
            timeout "$limit_s" $STA -log "$part.log" checks/flat_timing.tcl > /dev/null 2>&1
        status=$?
        if [[ -f $part.rpt ]]; then
            cat "$part.rpt" >> "$report"
        else
            echo "Flat timing at $corner in $mode: no report (exit $status), see $part.log" >> "$report"
        fi
        echo >> "$report"
        if [[ $status -ne 0 ]]; then
            failed=$((failed + 1))
        fi
    done
done

cat "$report"
if [[ $failed -gt 0 ]]; then
    echo "flat timing: failed in $failed of $sessions sessions, see $report"
    exit 1
fi
echo "flat timing: passed, see $report"
