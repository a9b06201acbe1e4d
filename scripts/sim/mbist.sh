#!/bin/bash
# Memory BIST simulation of a flat netlist in Icarus
set -u

NETLIST=${NETLIST:-build/flow/results/ihp-sg13g2/yasso_mrc/base/6_final.v}
SIM_DIR=${SIM_DIR:-build/own_sim/mbist}
EXPECT_FAIL=${EXPECT_FAIL:-0}
HERE=$(cd "$(dirname "$0")" && pwd)
CELLS=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_MODEL=${SRAM_MODEL:-$SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v}
LOG=$SIM_DIR/mbist.log

fail() {
    echo "FAIL mbist: $1"
    echo "SUMMARY mbist: FAIL"
    exit 1
}

# Tools and inputs
for tool in iverilog vvp python3; do
    command -v $tool > /dev/null || fail "$tool not found"
done
for file in "$NETLIST" "$SRAM_MODEL" $CELLS/sg13g2_stdcell.v $CELLS/sg13g2_udp.v \
    $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v; do
    [ -s "$file" ] || fail "missing $file"
done
mkdir -p "$SIM_DIR"

# Compile and run
python3 "$HERE/prepare_netlist.py" "$NETLIST" "$SIM_DIR/netlist.v" \
    $CELLS/sg13g2_stdcell.v "$SIM_DIR/cells.v" || fail "netlist copy"
start=$SECONDS
iverilog -g2012 -DFUNCTIONAL -o "$SIM_DIR/mbist.vvp" -s mbist_tb "$HERE/mbist_tb.v" \
    "$SIM_DIR/netlist.v" "$SIM_DIR/cells.v" $CELLS/sg13g2_udp.v \
    "$SRAM_MODEL" $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    2>&1 | grep -v 'sorry: ifnone with an edge-sensitive path' > "$SIM_DIR/compile.log"
[ -s "$SIM_DIR/mbist.vvp" ] && ! grep -qi error "$SIM_DIR/compile.log" || { cat "$SIM_DIR/compile.log"; fail "compile"; }
vvp -n "$SIM_DIR/mbist.vvp" +expect_fail=$EXPECT_FAIL > "$LOG" 2>&1
sim_status=$?
grep -E '^(PASS|FAIL)' "$LOG"
echo "simulation time $((SECONDS - start)) s"

# Verdict
[ $sim_status -eq 0 ] || fail "vvp exit $sim_status"
passed=$(grep -c '^PASS' "$LOG")
grep -q '^SUMMARY mbist: 0 checks failed' "$LOG" && [ "$passed" -eq 3 ] || fail "$passed of 3 checks passed"
echo "SUMMARY mbist: PASS, mbist_fail $EXPECT_FAIL as expected on $NETLIST"
