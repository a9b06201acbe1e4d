#!/bin/bash
# Netlist copy with chain 3 cut at its first link, for the scan shift check
set -eu
source=$1
target=$2
sed 's/\.SCD(scan_in\[3\])/.SCD(1'"'"'b0)/' "$source" > "$target"
grep -q "\.SCD(1'b0)" "$target"
