#!/bin/bash
# Bad SPEF view: the typical corner's capacitance unit in another corner's file
set -eu
source=$1
target=$2
sed 's/^\*C_UNIT .* PF$/*C_UNIT 1 PF/' "$source" > "$target"
grep -q '^\*C_UNIT 1 PF$' "$target"
