#!/usr/bin/env bash
# ============================================================================
# four_state.sh : RTL simulation of control outputs after reset
# ============================================================================
set -euo pipefail

out=${FOUR_STATE_OUT:-build/checks/birzai_elm/four_state}
design=${FOUR_STATE_DESIGN:-design.json}
mkdir -p "$out"
fail() {
    echo "four_state: FAIL, $*"
    exit 1
}

# RTL files in the design's own order, then the RAM models
[ -f "$design" ] || fail "no design description $design"
mapfile -t files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
[ ${#files[@]} -gt 0 ] || fail "no RTL files in $design"

# Icarus cannot index the RTL's packed arrays, so the RTL is elaborated by
# the flow's own front end first. Processes stay registers and multiplexers,
# with no optimization, and the RAMs and clock gate cells stay black boxes
# for their own models.
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$cells" ] || fail "no cell models $cells"
TMPDIR=/tmp yosys -q -l "$out/elaborate.log" -p "
    read_liberty -lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
    read_liberty -lib $lib_dir/fakeram7_64x256.lib $lib_dir/fakeram_256x64.lib
    read_slang --top birzai_elm ${files[*]}
    hierarchy -check -top birzai_elm
    proc
    opt_clean
    write_verilog -noattr $out/birzai_elm_rtl.v
" > /dev/null 2>&1 || { tail -n 20 "$out/elaborate.log"; fail "elaboration"; }

iverilog -g2012 -o "$out/four_state.vvp" -s four_state_tb \
    "$out/birzai_elm_rtl.v" rtl/models/*.sv "$cells" tests/sim/four_state_tb.sv \
    > "$out/compile.log" 2>&1 || { tail -n 20 "$out/compile.log"; fail "compilation"; }
vvp -n "$out/four_state.vvp" ${FOUR_STATE_ARGS:-} > "$out/simulation.log" 2>&1 || true
grep '^four_state' "$out/simulation.log" || true
grep -q '^four_state: pass' "$out/simulation.log" || fail "see $out/simulation.log"
