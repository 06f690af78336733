#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh : scan chain flush simulation on a netlist
# ============================================================================
set -euo pipefail

design=$1
out=${SCAN_OUT:-build/checks/$design/scan}
mkdir -p "$out"
slice_netlist=${SLICE_NETLIST:-build/signoff/elm_slice/layout/final.v}
top_netlist=${TOP_NETLIST:-build/signoff/birzai_elm/layout/final.v}
fail() {
    echo "scan_shift $design: FAIL, $*"
    exit 1
}

# ============================================================================
# Chain lengths from the flow's scan log
# ============================================================================

chain_lengths() {
    local log=build/$1/logs/3_1_gpl.log
    [ -f "$log" ] || fail "no scan log $log"
    sed -n 's/^scan: chain \([0-9]*\) holds \([0-9]*\) flops.*/\1 \2/p' "$log"
}

flop_count() {
    [ -f "$1" ] || fail "no netlist $1"
    grep -c '^ *SDFH[^ ]* ' "$1" || true
}

mapfile -t slice_chains < <(chain_lengths elm_slice)
[ ${#slice_chains[@]} -eq 2 ] || fail "${#slice_chains[@]} slice chains in the log, 2 expected"
slice_total=0
for entry in "${slice_chains[@]}"; do
    slice_total=$((slice_total + ${entry#* }))
done
slice_flops=$(flop_count "$slice_netlist")
[ "$slice_flops" -eq "$slice_total" ] || fail "slice netlist holds $slice_flops scan flops, its chains $slice_total"

lengths=()
files=("$slice_netlist")
if [ "$design" = elm_slice ]; then
    for entry in "${slice_chains[@]}"; do
        lengths+=("+length${entry% *}=${entry#* }")
    done
else
    mapfile -t top_chains < <(chain_lengths birzai_elm)
    [ ${#top_chains[@]} -eq 8 ] || fail "${#top_chains[@]} top chains in the log, 8 expected"
    top_total=0
    for entry in "${top_chains[@]}"; do
        top_total=$((top_total + ${entry#* }))
        # Each top chain runs on through both chains of its slice
        lengths+=("+length${entry% *}=$((${entry#* } + slice_total))")
    done
    top_flops=$(flop_count "$top_netlist")
    [ "$top_flops" -eq "$top_total" ] || fail "top netlist holds $top_flops scan flops, its chains $top_total"
    files+=("$top_netlist")
fi

# ============================================================================
# Cell models
# ============================================================================

# The kit models exist for RVT only, so LVT and SLVT copies are made by
# renaming. Flop and latch outputs get a 50 ps delay, because with zero
# delays a flop behind a clock gate or buffer would capture its neighbour's
# new value in the same time step.
cells=$out/cells.v
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
[ -d "$models" ] || fail "no cell models in $models"
{
    echo '`timescale 1ns/10ps'
    for flavour in R L SL; do
        awk -v flavour="$flavour" '
            /^primitive/ {
                name = $2
                sub(/[ (].*/, "", name)
                keep = (flavour == "R" && !(name in seen))
                seen[name] = 1
                primitive = 1
            }
            primitive && keep                   { print }
            /^endprimitive/                     { primitive = 0; next }
            /^[ \t]*ifnone/                    { next }
            /^module/                           { inside = 1 }
            inside {
                gsub(/_ASAP7_75t_R/, "_ASAP7_75t_" flavour)
                sub(/^\tbuf \(Q/, "\tbuf #0.05 (Q")
                print
            }
            /^endmodule/                        { inside = 0 }
        ' "$models"/asap7sc7p5t_*.v "$models"/empty.v
    done
} > "$cells"

# ============================================================================
# Simulation
# ============================================================================

chains=$([ "$design" = elm_slice ] && echo 2 || echo 8)
iverilog -g2012 -o "$out/scan_shift.vvp" -DSCAN_CHAINS="$chains" -DSCAN_TOP="$design" \
    "$cells" rtl/models/*.sv "${files[@]}" tests/sim/scan_shift_tb.sv \
    > "$out/compile.log" 2>&1 || { tail -n 20 "$out/compile.log"; fail "compilation"; }
vvp -n "$out/scan_shift.vvp" "${lengths[@]}" > "$out/simulation.log" 2>&1 || true
grep '^scan_shift' "$out/simulation.log" | sed "s/^scan_shift/scan_shift $design/" || true
grep -q '^scan_shift: pass' "$out/simulation.log" || fail "see $out/simulation.log"
