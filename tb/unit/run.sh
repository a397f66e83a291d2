#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh  Unit testbenches on Verilator and Icarus
# ----------------------------------------------------------------------------
# usage: tb/unit/run.sh [BUILD_FOLDER]

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/unit}
python=${PYTHON:-python3}
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
unit=$root/tb/unit
rtl=$root/rtl
passed=0
failed=0
mkdir -p "$build"

record() {
    if [ "$2" = pass ]; then
        passed=$((passed + 1))
        echo "ok    $1"
    else
        failed=$((failed + 1))
        echo "FAIL  $1 (see $3)"
    fi
}

# A run passes when it exits 0 and its last line of results says PASS
expect_pass() {
    local name=$1 log=$2
    shift 2
    if timeout 1800 "$@" > "$log" 2>&1 && grep -E '^(PASS|FAIL)' "$log" | tail -1 | grep -q '^PASS'; then
        record "$name" pass "$log"
    else
        record "$name" fail "$log"
    fi
}

# A run that must fail, and print the given message
expect_failure() {
    local name=$1 log=$2 message=$3
    shift 3
    timeout 1800 "$@" > "$log" 2>&1
    if grep -q "$message" "$log"; then
        record "$name" pass "$log"
    else
        record "$name" fail "$log"
    fi
}

verilate() {
    local top=$1 folder=$2
    shift 2
    verilator --binary --timing -j 3 --top-module "$top" -Mdir "$folder" -o "$top" "$@" \
        > "$folder.build.log" 2>&1
}

# ------------------------------------------------------------------------------
# References and generated tables
# ------------------------------------------------------------------------------
expect_pass "fft_reference self-check" "$build/reference.log" \
    "$python" "$unit/fft_reference.py" --self-check
if "$python" "$root/tools/twiddle_table.py" --check "$rtl/ec_fft.sv" > "$build/twiddle.log" 2>&1; then
    record "twiddle tables of ec_fft.sv" pass "$build/twiddle.log"
else
    record "twiddle tables of ec_fft.sv" fail "$build/twiddle.log"
fi
"$python" "$unit/fft_reference.py" "$build/vectors_long" --groups 60 > "$build/vectors.log" 2>&1
"$python" "$unit/fft_reference.py" "$build/vectors_short" --groups 16 --seed 2 >> "$build/vectors.log" 2>&1

# ------------------------------------------------------------------------------
# Sources of each bench
# ------------------------------------------------------------------------------
fft_sources="$unit/ec_fft_tb.sv $rtl/ec_fft.sv $rtl/ec_cmul.sv $rtl/ec_clock_gate.sv $root/tb/models/sg13g2_slgcp_1.v"
cmul_sources="$unit/ec_cmul_tb.sv $rtl/ec_cmul.sv"
step_sources="$unit/ec_step_tb.sv $rtl/ec_step.sv $rtl/ec_clock_gate.sv $root/tb/models/sg13g2_slgcp_1.v"
queue_ref_sources="$unit/ec_queue_ref_tb.sv $rtl/ec_queue.sv $rtl/ec_clock_gate.sv $root/tb/models/sg13g2_slgcp_1.v"
sram_sources="$unit/ec_sram_tb.sv $rtl/ec_sram_2p_256x32.sv $rtl/ec_sram_1p_256x32.sv $rtl/ec_sram_1p_64x64.sv
    $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
    $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v
    $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
gate_sources="$unit/ec_clock_gate_tb.sv $rtl/ec_clock_gate.sv $root/tb/models/sg13g2_slgcp_1.v"
reset_sources="$unit/ec_reset_sync_tb.sv $rtl/ec_reset_sync.sv"
queue_sources="$unit/ec_queue_tb.sv $rtl/ec_queue.sv $rtl/ec_clock_gate.sv $root/tb/models/sg13g2_slgcp_1.v"
queue_faulty="$unit/ec_queue_tb.sv $root/tests/cases/checks/ec_queue_head_rs1.sv"

# ------------------------------------------------------------------------------
# Verilator
# ------------------------------------------------------------------------------
v=$build/verilator
mkdir -p "$v"

verilate ec_fft_tb "$v/fft" $fft_sources
expect_pass "ec_fft_tb verilator" "$v/fft.log" "$v/fft/ec_fft_tb" +vectors="$build/vectors_long"
expect_failure "ec_fft_tb verilator, corrupted expectation fails" "$v/fft_corrupt.log" "^FAIL ec_fft_tb" \
    "$v/fft/ec_fft_tb" +vectors="$build/vectors_long" +corrupt=100

verilate ec_cmul_tb "$v/cmul" $cmul_sources
expect_pass "ec_cmul_tb verilator" "$v/cmul.log" "$v/cmul/ec_cmul_tb"

verilate ec_step_tb "$v/step" $step_sources
expect_pass "ec_step_tb verilator" "$v/step.log" "$v/step/ec_step_tb"

verilate ec_queue_ref_tb "$v/queue_ref" $queue_ref_sources
expect_pass "ec_queue_ref_tb verilator" "$v/queue_ref.log" "$v/queue_ref/ec_queue_ref_tb"
expect_failure "ec_queue_ref_tb verilator, corrupted expectation fails" "$v/queue_corrupt.log" "^FAIL ec_queue_ref_tb" \
    "$v/queue_ref/ec_queue_ref_tb" +corrupt=500

verilate ec_sram_tb "$v/sram" +define+FUNCTIONAL "$unit/lint_waivers.vlt" $sram_sources
expect_pass "ec_sram_tb verilator" "$v/sram.log" "$v/sram/ec_sram_tb"
expect_failure "ec_sram_tb verilator, collision assertion fires" "$v/sram_collide.log" "in one cycle" \
    "$v/sram/ec_sram_tb" +collide=1

verilate ec_clock_gate_tb "$v/gate" $gate_sources
expect_pass "ec_clock_gate_tb verilator" "$v/gate.log" "$v/gate/ec_clock_gate_tb"

verilate ec_reset_sync_tb "$v/reset" $reset_sources
expect_pass "ec_reset_sync_tb verilator" "$v/reset.log" "$v/reset/ec_reset_sync_tb"

verilate ec_queue_tb "$v/queue" $queue_sources
expect_pass "ec_queue_tb verilator" "$v/queue.log" "$v/queue/ec_queue_tb"

# Head register loaded by the faulty rules of design review RS-1 and RS-2
verilate ec_queue_tb "$v/queue_rs1" $queue_faulty
expect_failure "ec_queue_tb verilator, stale head after a pop of the only word fails" "$v/queue_rs1.log" \
    "head word .* (cycle before: pop of the only word held with an arrival)" "$v/queue_rs1/ec_queue_tb"
verilate ec_queue_tb "$v/queue_bypass" +define+NO_BYPASS $queue_faulty
expect_failure "ec_queue_tb verilator, queue without bypass fails" "$v/queue_bypass.log" \
    "bin 63 taken in cycle 410, expected 409" "$v/queue_bypass/ec_queue_tb"

# ------------------------------------------------------------------------------
# Icarus, shorter runs
# ------------------------------------------------------------------------------
i=$build/icarus
mkdir -p "$i"

iverilog -g2012 -o "$i/fft.vvp" $fft_sources > "$i/fft.build.log" 2>&1
expect_pass "ec_fft_tb icarus" "$i/fft.log" vvp -n "$i/fft.vvp" +vectors="$build/vectors_short"

iverilog -g2012 -o "$i/cmul.vvp" $cmul_sources > "$i/cmul.build.log" 2>&1
expect_pass "ec_cmul_tb icarus" "$i/cmul.log" vvp -n "$i/cmul.vvp" +quick=1

iverilog -g2012 -o "$i/step.vvp" $step_sources > "$i/step.build.log" 2>&1
expect_pass "ec_step_tb icarus" "$i/step.log" vvp -n "$i/step.vvp" +cycles=20000

iverilog -g2012 -o "$i/queue_ref.vvp" $queue_ref_sources > "$i/queue_ref.build.log" 2>&1
expect_pass "ec_queue_ref_tb icarus" "$i/queue_ref.log" vvp -n "$i/queue_ref.vvp" +cycles=20000

iverilog -g2012 -DFUNCTIONAL -o "$i/sram.vvp" $sram_sources > "$i/sram.build.log" 2>&1
expect_pass "ec_sram_tb icarus" "$i/sram.log" vvp -n "$i/sram.vvp"
expect_failure "ec_sram_tb icarus, collision assertion fires" "$i/sram_collide.log" "in one cycle" \
    vvp -n "$i/sram.vvp" +collide=1

iverilog -g2012 -o "$i/gate.vvp" $gate_sources > "$i/gate.build.log" 2>&1
expect_pass "ec_clock_gate_tb icarus" "$i/gate.log" vvp -n "$i/gate.vvp"

iverilog -g2012 -o "$i/reset.vvp" $reset_sources > "$i/reset.build.log" 2>&1
expect_pass "ec_reset_sync_tb icarus" "$i/reset.log" vvp -n "$i/reset.vvp"

iverilog -g2012 -o "$i/queue.vvp" $queue_sources > "$i/queue.build.log" 2>&1
expect_pass "ec_queue_tb icarus" "$i/queue.log" vvp -n "$i/queue.vvp"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
