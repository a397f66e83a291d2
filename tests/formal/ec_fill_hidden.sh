#!/usr/bin/env bash
# ==============================================================================
# ec_fill_hidden.sh : no engine result is taken before push 73
# ==============================================================================
# usage: tests/formal/ec_fill_hidden.sh [SOURCE_ROOT]
# Proves with abc pdr that ec_seq of SOURCE_ROOT (default: this checkout)
# takes no engine result in the cycle after any of the first 73 pushes after
# reset, for every input sequence and with the engine's valid held high.
# Exits 1 on a counterexample, on an undecided proof or on any tool error.

set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
source_root=$(cd "${1:-$root}" && pwd) || exit 1
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
limit=${FILL_SECONDS:-900}

# The spectrum write strobes and every register that feeds the sequencer's
# result windows (push_index, last_push, running, elapsed, starts_owed) are
# clocked by clk itself, so the clock gate cell is modelled as an open gate.
cat > "$work/gate.v" <<'V'
module sg13g2_slgcp_1 (output GCLK, input CLK, input GATE, input SCE);
  assign GCLK = CLK;
endmodule
V

cat > "$work/fill.sby" <<SBY
[options]
mode prove

[engines]
abc pdr

[script]
read_verilog -sv gate.v
read_slang ec_seq.sv ec_clock_gate.sv ec_fill_hidden.sv --top ec_fill_hidden
hierarchy -top ec_fill_hidden
chformal -remove a:src=*ec_seq.sv*
select -assert-count 5 t:\$check
prep -top ec_fill_hidden
setundef -undriven -anyseq

[files]
$work/gate.v
$source_root/rtl/ec_seq.sv
$source_root/rtl/ec_clock_gate.sv
$root/tests/formal/ec_fill_hidden.sv
SBY

(cd "$work" && timeout "$limit" sby -f fill.sby > sby.log 2>&1)
if grep -q 'DONE (PASS' "$work/sby.log"; then
    echo "EC_FILL_HIDDEN PASS ($source_root)"
else
    grep -E 'ERROR|FAIL|Assert failed|summary' "$work/sby.log" | head -5
    echo "EC_FILL_HIDDEN FAIL ($source_root)"
    exit 1
fi
