#!/bin/bash
# Four-state simulation of the RTL in Icarus
set -u

RTL_DIR=${RTL_DIR:-rtl}
SIM_DIR=${SIM_DIR:-build/own_sim/four_state}
HERE=$(cd "$(dirname "$0")" && pwd)
CELLS=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
LOG=$SIM_DIR/four_state.log

fail() {
    echo "FAIL four_state: $1"
    echo "SUMMARY four-state: FAIL"
    exit 1
}

# Tools and inputs
for tool in iverilog vvp; do
    command -v $tool > /dev/null || fail "$tool not found"
done
for file in "$RTL_DIR/yasso_mrc.sv" $CELLS/sg13g2_stdcell.v $CELLS/sg13g2_udp.v \
    $SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v; do
    [ -s "$file" ] || fail "missing $file"
done
mkdir -p "$SIM_DIR"

# Compile and run
# Icarus reports the kit's ifnone paths, constant selects in always_comb
# (it makes the whole vector the sensitivity) and $error in always_ff. None
# changes the values simulated, so those lines are left out of the log.
start=$SECONDS
rm -f "$SIM_DIR/four_state.vvp"
iverilog -g2012 -DFUNCTIONAL -o "$SIM_DIR/four_state.vvp" -s four_state_tb "$HERE/four_state_tb.sv" \
    "$RTL_DIR"/*.sv $CELLS/sg13g2_stdcell.v $CELLS/sg13g2_udp.v \
    $SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v 2>&1 |
    grep -v -e 'sorry: ifnone with an edge-sensitive path' -e 'sorry: constant selects in always_\* processes' \
        -e 'cannot be synthesized in an always_ff process' > "$SIM_DIR/compile.log"
[ -s "$SIM_DIR/four_state.vvp" ] && ! grep -qi -e error -e sorry "$SIM_DIR/compile.log" ||
    { cat "$SIM_DIR/compile.log"; fail "compile"; }
vvp -n "$SIM_DIR/four_state.vvp" > "$LOG" 2>&1
sim_status=$?
grep -E '^(PASS|FAIL)' "$LOG"
echo "simulation time $((SECONDS - start)) s"

# Verdict
[ $sim_status -eq 0 ] || fail "vvp exit $sim_status"
passed=$(grep -c '^PASS' "$LOG")
grep -q '^SUMMARY four-state: 0 of 14 checks failed' "$LOG" && [ "$passed" -eq 14 ] || fail "$passed of 14 checks passed"
echo "SUMMARY four-state: PASS on $RTL_DIR"
