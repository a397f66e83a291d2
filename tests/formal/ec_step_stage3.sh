#!/usr/bin/env bash
# ==============================================================================
# ec_step_stage3.sh : ec_step equals its pre-change stage 3 in every cycle
# ==============================================================================
# usage: tests/formal/ec_step_stage3.sh [SOURCE_ROOT]
# Proves by k-induction (smtbmc with z3) that ec_step of SOURCE_ROOT (default:
# this checkout) gives the outputs of ec_step_reference.sv for every input
# sequence. Exits 1 on a counterexample, on an undecided proof or on any
# tool error.

set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
source_root=$(cd "${1:-$root}" && pwd) || exit 1
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
limit=${STAGE3_SECONDS:-1200}

# The gate cell is modelled as open, so both shift registers load in every
# cycle and the proof compares the shift of every cycle, not only of those
# in which valid_1 opens the gate. The miter checks that both gates get the
# same valid_1.
cat > "$work/gate.v" <<'V'
module sg13g2_slgcp_1 (output GCLK, input CLK, input GATE, input SCE);
  assign GCLK = CLK;
endmodule
V

# Stage 1 is the same in both copies, so its registers are merged once the
# design is flat. That only drops start states that differ in registers
# which every edge reloads, before the third edge, from which the results
# are compared.
# The helpers of the miter make the induction of 4 steps go through.
cat > "$work/stage3.sby" <<SBY
[options]
mode prove
depth 4

[engines]
smtbmc z3

[script]
read_verilog -sv gate.v
read_slang ec_step.sv ec_clock_gate.sv ec_step_reference.sv ec_step_stage3.sv --top ec_step_stage3
hierarchy -top ec_step_stage3
select -assert-count 31 t:\$check
prep -flatten -top ec_step_stage3
opt_merge -share_all
opt -fast
opt_merge -share_all
opt -fast
setundef -undriven -anyseq

[files]
$work/gate.v
$source_root/rtl/ec_step.sv
$source_root/rtl/ec_clock_gate.sv
$root/tests/formal/ec_step_reference.sv
$root/tests/formal/ec_step_stage3.sv
SBY

(cd "$work" && timeout "$limit" sby -f stage3.sby > sby.log 2>&1)
if grep -q 'DONE (PASS' "$work/sby.log"; then
    grep -E 'summary: (engine|successful)|Elapsed' "$work/sby.log" | tail -3
    echo "EC_STEP_STAGE3 PASS ($source_root)"
else
    grep -E 'ERROR|FAIL|Assert failed|summary' "$work/sby.log" | head -8
    echo "EC_STEP_STAGE3 FAIL ($source_root)"
    exit 1
fi
