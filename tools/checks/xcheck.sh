#!/usr/bin/env bash
# ==============================================================================
# xcheck.sh : four-state reset simulation of the RTL in Icarus
# ==============================================================================
# usage: xcheck.sh SOURCE_ROOT WORK_FOLDER
# SOURCE_ROOT holds design.json and the RTL it lists: the project, or a copy.

set -uo pipefail

fail() {
    echo "FAIL xcheck: $*"
    exit 1
}

[ $# -eq 2 ] || fail "usage: xcheck.sh SOURCE_ROOT WORK_FOLDER"
root=$1
work=$2
here=$(cd "$(dirname "$0")" && pwd)
limit=${XCHECK_SECONDS:-600}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

for tool in iverilog vvp python3; do
    command -v $tool > /dev/null || fail "missing tool $tool"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
[ -f "$root/design.json" ] || fail "missing $root/design.json"
files=$(cd "$root" && python3 -c "
import json, os, sys
design = json.load(open('design.json'))
missing = [name for name in design['files'] if not os.path.isfile(name)]
if missing:
    sys.exit('missing ' + ' '.join(missing))
print(' '.join(os.path.abspath(name) for name in design['files']))
") || fail "design.json: $files"
models="$cells/sg13g2_stdcell.v $cells/sg13g2_udp.v
    $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
    $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v
    $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
for file in $models; do
    [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$work"

# ------------------------------------------------------------------------------
# Build and run
# ------------------------------------------------------------------------------

# The clock gate is the kit's own cell model, whose latch starts unknown
# shellcheck disable=SC2086
iverilog -g2012 -gno-specify -DFUNCTIONAL -s xcheck_tb -o "$work/xcheck.vvp" \
    "$here/xcheck_tb.sv" $files $models > "$work/build.log" 2>&1 \
    || fail "Icarus could not build the RTL (see $work/build.log)"

timeout "$limit" vvp -n "$work/xcheck.vvp" > "$work/run.log" 2>&1
status=$?
grep -v 'finish called\|^ERROR: \|^ *Time: ' "$work/run.log"
[ $status -eq 124 ] && fail "simulation ran past $limit s"
[ $status -eq 0 ] || fail "simulation stopped with status $status"
# The RTL's assertions see unknown enables until the reset reaches the logic
grep -q '^xcheck: the reset has reached the logic' "$work/run.log" \
    || fail "the simulation did not report the reset reaching the logic"
assertions=$(awk '/^xcheck: the reset has reached the logic/ { on = 1 } on && /^ERROR: / { count++ }
    END { print count + 0 }' "$work/run.log")
[ "$assertions" -eq 0 ] || fail "$assertions assertion messages from the RTL (see $work/run.log)"
verdict=$(grep -E '^(PASS|FAIL) xcheck' "$work/run.log" | tail -1)
[ -n "$verdict" ] || fail "the simulation gave no verdict"
case $verdict in
    PASS*) exit 0 ;;
    *) exit 1 ;;
esac
