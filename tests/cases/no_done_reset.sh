#!/bin/bash
# RTL copy whose BIST controller leaves done_q out of its reset, for the four-state check
set -eu
source=$1
target=$2
mkdir -p "$target"
cp "$source"/*.sv "$target"/
sed -i '/^      done_q <= 1'"'"'b0;$/d' "$target/mrc_bist_ctrl.sv"
[ "$(grep -c "done_q <= 1'b0;" "$target/mrc_bist_ctrl.sv")" -eq "$(( $(grep -c "done_q <= 1'b0;" "$source/mrc_bist_ctrl.sv") - 1 ))" ]
