#!/usr/bin/env bash
# ==============================================================================
# scan_sim.sh : scan shift simulation of a netlist in Icarus
# ==============================================================================
# usage: scan_sim.sh NETLIST CHAIN_REPORT WORK_FOLDER

set -uo pipefail

fail() {
    echo "FAIL scan-sim: $*"
    exit 1
}

[ $# -eq 3 ] || fail "usage: scan_sim.sh NETLIST CHAIN_REPORT WORK_FOLDER"
netlist=$1
report=$2
work=$3
here=$(cd "$(dirname "$0")" && pwd)
chains=${SCAN_CHAINS:-8}
limit=${SCAN_SIM_SECONDS:-1800}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

for tool in iverilog vvp sed awk; do
    command -v $tool > /dev/null || fail "missing tool $tool"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for file in "$netlist" "$report" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
            "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
            "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
            "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
    [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$work"

# ------------------------------------------------------------------------------
# Cell models with a clock-to-output delay
# ------------------------------------------------------------------------------

# With zero-delay models a flip-flop behind a clock gate or a clock buffer
# sees the new value of its neighbour on the same edge, and the chain skips
# bits. The kit's models are copied into the work folder with 100 ps on
# every sequential output.
models=$work/sg13g2_stdcell_delayed.v
pattern='^\([[:space:]]*\)buf (\(Q\|Q_N\), \(int_fwire_IQ\|int_fwire_IQN\));'
outputs=$(grep -c "$pattern" "$cells/sg13g2_stdcell.v")
sed "s/$pattern/\1buf #(0.1) (\2, \3);/" "$cells/sg13g2_stdcell.v" > "$models"
delayed=$(grep -c 'buf #(0.1) (' "$models")
[ "$outputs" -gt 0 ] && [ "$delayed" -eq "$outputs" ] || fail "cell models: $delayed of $outputs outputs delayed"
echo "cell models: $delayed sequential outputs delayed by 100 ps"

# ------------------------------------------------------------------------------
# Chain lengths from the flow's report
# ------------------------------------------------------------------------------

lengths=$(awk -v chains="$chains" '
    /^chain [0-9]+ scan_in\[[0-9]+\] scan_out\[[0-9]+\] [0-9]+$/ {
        if ($2 in size) { problem = "duplicate chain " $2; exit }
        size[$2] = $5; members[$2] = 0; current = $2; next
    }
    /^  [^ ]+$/ && current != "" { members[current]++; next }
    { problem = "unparsed line " NR ": " $0; exit }
    END {
        if (problem != "") { print problem; exit 1 }
        for (chain = 0; chain < chains; chain++) {
            if (!(chain in size)) { print "no chain " chain; exit 1 }
            if (members[chain] != size[chain]) { print "chain " chain " lists " members[chain] " of " size[chain]; exit 1 }
            printf "+length%d=%d ", chain, size[chain]
        }
    }' "$report") || fail "$report: $lengths"
echo "chain lengths: $lengths"

# ------------------------------------------------------------------------------
# Build and run
# ------------------------------------------------------------------------------

iverilog -g2012 -gno-specify -DFUNCTIONAL -s scan_shift_tb -o "$work/scan.vvp" \
    "$here/scan_shift_tb.sv" "$netlist" "$models" "$cells/sg13g2_udp.v" \
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$work/build.log" 2>&1 \
    || fail "Icarus could not build the netlist (see $work/build.log)"

# shellcheck disable=SC2086
timeout "$limit" vvp -n "$work/scan.vvp" $lengths > "$work/run.log" 2>&1
status=$?
grep -v '^VCD\|^\$finish\|finish called' "$work/run.log"
[ $status -eq 124 ] && fail "simulation ran past $limit s"
[ $status -eq 0 ] || fail "simulation stopped with status $status"
verdict=$(grep -E '^(PASS|FAIL) scan-sim' "$work/run.log" | tail -1)
[ -n "$verdict" ] || fail "the simulation gave no verdict"
case $verdict in
    PASS*) exit 0 ;;
    *) exit 1 ;;
esac
