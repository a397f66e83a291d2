#!/usr/bin/env bash
# ==============================================================================
# gating.sh : testbench runs with the bound clock-gating assertion
# ==============================================================================
# usage: [RUNS=NAME,...] [RTL_ASSERTIONS=off] gating.sh SOURCE_ROOT WORK_FOLDER
# SOURCE_ROOT holds design.json and the RTL it lists: the project, or a copy.
# RUNS replaces the runs of design.json with other cases of tests/cases.

set -uo pipefail

fail() {
    echo "FAIL gating: $*"
    exit 1
}

[ $# -eq 2 ] || fail "usage: gating.sh SOURCE_ROOT WORK_FOLDER"
source_root=$(cd "$1" && pwd) || fail "no folder $1"
work=$2
root=$(cd "$(dirname "$0")/../.." && pwd)
limit=${GATING_SECONDS:-120}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

for tool in verilator python3; do
    command -v $tool > /dev/null || fail "missing tool $tool"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
    $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v
    $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $root/tb/models/sg13g2_slgcp_1.v"
for file in $models; do
    [ -f "$file" ] || fail "missing $file"
done
[ -f "$source_root/design.json" ] || fail "missing $source_root/design.json"
read -r files tests < <(cd "$source_root" && python3 -c "
import json, os, sys
design = json.load(open('design.json'))
missing = [name for name in design['files'] if not os.path.isfile(name)]
if missing:
    sys.exit('missing ' + ' '.join(missing))
runs = [entry.split('=', 1)[1] for entry in design['bench']['plusargs']]
print(','.join(os.path.abspath(name) for name in design['files']), ','.join(runs))
") || fail "design.json: $files"
tests=${RUNS:-$tests}
[ -n "$tests" ] || fail "design.json names no testbench run"
read -r estimate_first estimate_last < <(cd "$root" && python3 -c "
import sys
sys.path.insert(0, 'model')
import ec_model
print(ec_model.Y_FIRST_CYCLE, ec_model.Y_DONE_CYCLE)
")
[ -n "${estimate_last:-}" ] || fail "model/ec_model.py gives no estimate write cycles"
mkdir -p "$work"

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

# The queues' head registers are checked once Table 3a has their row
[ -f "$root/doc/plan.rst" ] || fail "missing $root/doc/plan.rst"
head_define=
if grep -q '^queue head ' "$root/doc/plan.rst"; then
    head_define=-DHEAD_REGISTERS
fi

# RTL_ASSERTIONS=off leaves out the RTL's own assertions, for a bad copy
# whose fault one of them would stop before the bound checkers see it
assert_option=
if [ "${RTL_ASSERTIONS:-on}" = off ]; then
    assert_option=--no-assert
fi

# shellcheck disable=SC2086
verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL $head_define $assert_option \
    --top-module ec_tb -Mdir "$work/obj" -o bench "$root/tb/unit/lint_waivers.vlt" \
    $models ${files//,/ } "$root/tb/ec_tb.sv" "$root/tb/ec_gating.sv" "$root/tb/ec_clearing.sv" \
    "$root/tb/ec_reset_ports.sv" > "$work/build.log" 2>&1 \
    || fail "Verilator could not build the testbench (see $work/build.log)"

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

failed=0
cd "$root" || fail "no folder $root"
for test in ${tests//,/ }; do
    log=$work/$test.log
    timeout "$limit" "$work/obj/bench" +test="$test" +y_first_cycle="$estimate_first" \
        +y_done_cycle="$estimate_last" > "$log" 2>&1
    status=$?
    bench=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
    gating=$(grep -E '^GATING (PASS|FAIL)' "$log" | tail -1)
    clearing=$(grep -E '^CLEARING (PASS|FAIL)' "$log" | tail -1)
    reset=$(grep -E '^RESET (PASS|FAIL)' "$log" | tail -1)
    grep '^GATING FAIL' "$log" | head -5 | sed "s/^/$test: /"
    grep '^CLEARING FAIL' "$log" | head -5 | sed "s/^/$test: /"
    grep '^RESET FAIL' "$log" | head -3 | sed "s/^/$test: /"
    grep '^BENCH FAIL' "$log" | head -3 | sed "s/^/$test: /"
    if [ $status -ne 0 ] || [ "$bench" != "BENCH PASS" ] || [ "${gating%% *}" != "GATING" ] \
        || [ "${clearing%% *}" != "CLEARING" ] || [ "${reset%% *}" != "RESET" ] \
        || grep -q -E '^(GATING|CLEARING|RESET) FAIL' "$log"; then
        echo "FAIL  $test: status $status, ${bench:-no bench verdict}, ${gating:-no gating verdict}," \
            "${clearing:-no clearing verdict}, ${reset:-no reset verdict}"
        failed=$((failed + 1))
    else
        echo "ok    $test: $gating, $clearing, $reset"
    fi
done
[ $failed -eq 0 ] || fail "$failed runs failed (logs in $work)"
echo "PASS gating: every run of ${RUNS:-design.json}"
