#!/bin/bash
# Gate activity table without the match gate's row, which clock_estimate.tcl must refuse
set -eu
source=$1
target=$2
mkdir -p "$target"

gate=u_combine/u_match_gate/u_cell
grep -q "^$gate"$'\t' "$source"
grep -v "^$gate"$'\t' "$source" > "$target/clock_activity.tsv"

status=0
CLOCK_ESTIMATE_ACTIVITY=$target/clock_activity.tsv openroad -exit -no_init -threads "${NUM_CORES:-4}" \
    "$(dirname "$0")/../../scripts/clock_estimate.tcl" > "$target/clock_estimate.log" 2>&1 || status=$?
tail -1 "$target/clock_estimate.log"
test "$status" -ne 0
grep -q "clock gate $gate has no row in $target/clock_activity.tsv\$" "$target/clock_estimate.log"
! grep -q '^clock_estimate ' "$target/clock_estimate.log"
echo "clock_estimate_bad: failed as expected without the row of $gate"
