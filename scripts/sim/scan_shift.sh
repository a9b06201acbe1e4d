#!/bin/bash
# Scan shift simulation of a flat netlist in Icarus
set -u

NETLIST=${NETLIST:-build/flow/results/ihp-sg13g2/yasso_mrc/base/6_final.v}
SIM_DIR=${SIM_DIR:-build/own_sim/scan}
HERE=$(cd "$(dirname "$0")" && pwd)
CELLS=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
LOG=$SIM_DIR/scan_shift.log

fail() {
    echo "FAIL scan_shift: $1"
    echo "SUMMARY scan shift: FAIL"
    exit 1
}

# Tools and inputs
for tool in iverilog vvp python3; do
    command -v $tool > /dev/null || fail "$tool not found"
done
for file in "$NETLIST" $CELLS/sg13g2_stdcell.v $CELLS/sg13g2_udp.v \
    $SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v; do
    [ -s "$file" ] || fail "missing $file"
done
mkdir -p "$SIM_DIR"

# Simulation copies and chain lengths from the netlist
python3 "$HERE/prepare_netlist.py" "$NETLIST" "$SIM_DIR/netlist.v" \
    $CELLS/sg13g2_stdcell.v "$SIM_DIR/cells.v" || fail "netlist copy"
python3 "$HERE/scan_chains.py" "$SIM_DIR/netlist.v" > "$SIM_DIR/chains.txt"
trace_status=$?
cat "$SIM_DIR/chains.txt"
lengths=""
for chain in 0 1 2 3 4 5 6 7; do
    length=$(awk -v chain=$chain '$1 == "chain" && $2 == chain {print $4}' "$SIM_DIR/chains.txt")
    lengths="$lengths +chain_length$chain=${length:--1}"
done

# Compile and shift
# Icarus reports every ifnone path of the kit's specify blocks as unsupported.
# Those timing paths are not used here, so the lines are left out of the log.
start=$SECONDS
iverilog -g2012 -DFUNCTIONAL -o "$SIM_DIR/scan.vvp" -s scan_shift_tb "$HERE/scan_shift_tb.v" \
    "$SIM_DIR/netlist.v" "$SIM_DIR/cells.v" $CELLS/sg13g2_udp.v \
    $SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    2>&1 | grep -v 'sorry: ifnone with an edge-sensitive path' > "$SIM_DIR/compile.log"
[ -s "$SIM_DIR/scan.vvp" ] && ! grep -qi error "$SIM_DIR/compile.log" || { cat "$SIM_DIR/compile.log"; fail "compile"; }
vvp -n "$SIM_DIR/scan.vvp" $lengths > "$LOG" 2>&1
sim_status=$?
grep -E '^(PASS|FAIL|mismatch)' "$LOG"
echo "simulation time $((SECONDS - start)) s"

# Verdict
[ $sim_status -eq 0 ] || fail "vvp exit $sim_status"
passed=$(grep -c '^PASS shift/chain' "$LOG")
grep -q '^SUMMARY scan shift: 0 of 8 chains failed' "$LOG" && [ "$passed" -eq 8 ] || fail "$passed of 8 chains shifted"
[ $trace_status -eq 0 ] || fail "netlist trace"
echo "SUMMARY scan shift: PASS, 8 chains on $NETLIST"
