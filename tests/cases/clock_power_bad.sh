#!/bin/bash
# Power folder copy without the channel 0 tap's row, which clock_power.tcl must refuse
set -eu
source=$1
target=$2
mkdir -p "$target"
cp "$source/clocks.log" "$source/power.log" "$target/"

grep -q $'^clk_core_tap_channel0\t' "$source/instances.tsv"
grep -v $'^clk_core_tap_channel0\t' "$source/instances.tsv" > "$target/instances.tsv"

status=0
CLOCK_POWER_DIR=$target openroad -exit -no_init -threads "${NUM_CORES:-4}" \
    "$(dirname "$0")/../../scripts/clock_power.tcl" > "$target/clock_power.log" 2>&1 || status=$?
tail -1 "$target/clock_power.log"
test "$status" -ne 0
grep -q "clk_core_tap_channel0 (sg13g2_buf_16) has no row in $target/instances.tsv\$" "$target/clock_power.log"
! grep -q '^clock_power ' "$target/clock_power.log"
echo "clock_power_bad: failed as expected without the row of clk_core_tap_channel0"
