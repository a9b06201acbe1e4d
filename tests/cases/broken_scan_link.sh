#!/bin/bash
# Netlist copy with chain 3 cut at its first link, for the scan shift check
set -eu
source=$1
target=$2
sed 's/\.\([A-Z][A-Z0-9_]*\)(scan_in\[3\])/.\1(1'"'"'b0)/' "$source" > "$target"
test "$(grep -c 'scan_in\[3\]' "$target")" -lt "$(grep -c 'scan_in\[3\]' "$source")"
