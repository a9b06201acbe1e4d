#!/bin/bash
# Bad LEF view: hdr_data[0] moved 10 um up the west edge
set -eu
source=$1
target=$2
awk '/^  PIN hdr_data\[0\]$/ { pin = 1 }
     pin && /^ +RECT / { $3 += 10; $5 += 10; $0 = "        " $0 }
     /^  END hdr_data\[0\]$/ { pin = 0 }
     { print }' "$source" > "$target"
! cmp -s "$source" "$target"
