#!/bin/bash
# Power folder copy with the clock root's row cut short, which power_groups.py must refuse
set -eu
source=$1
target=$2
mkdir -p "$target"
cp "$source/clocks.log" "$source/power.log" "$target/"

line=$(grep -n -m1 $'^clk_core_root\t' "$source/instances.tsv" | cut -d: -f1)
test -n "$line"
awk -F'\t' -v OFS='\t' -v line="$line" 'NR == line { NF = 5 } { print }' "$source/instances.tsv" > "$target/instances.tsv"

status=0
python3 "$(dirname "$0")/../../scripts/power_groups.py" "$target" > "$target/power_groups.log" || status=$?
cat "$target/power_groups.log"
test "$status" -eq 1
grep -q "^FAIL power_groups: $target/instances.tsv:$line: 5 fields, expected 6\$" "$target/power_groups.log"
echo "power_groups_bad: failed as expected on line $line"
