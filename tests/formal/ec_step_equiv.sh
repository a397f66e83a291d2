#!/usr/bin/env bash
# ==============================================================================
# ec_step_equiv.sh : the step unit against its version of a given commit
# ==============================================================================
# Proves by temporal induction in Yosys that rtl/ec_step.sv gives the same
# outputs as the ec_step.sv of COMMIT (default 5e0f96a, before the shift clamp
# was split into cases) from the third cycle on, for every input sequence.
# Exits 1 on a counterexample, on an undecided proof or on any tool error.

set -euo pipefail
cd "$(dirname "$0")/../.."
commit="${1:-5e0f96a}"
work="$(mktemp -d)"
trap 'rm -rf "$work"' EXIT

git show "$commit:rtl/ec_step.sv" | sed 's/^module ec_step (/module ec_step_gold (/' > "$work/gold.sv"
grep -q '^module ec_step_gold (' "$work/gold.sv"

cat > "$work/equiv.ys" <<YS
read_slang $work/gold.sv rtl/ec_step.sv --top ec_step_gold --top ec_step
proc
opt_clean
async2sync
miter -equiv -flatten -make_outputs -ignore_gold_x ec_step_gold ec_step miter
hierarchy -top miter
opt -fast
sat -verify -tempinduct -prove trigger 0 -seq 2 -maxsteps 8 miter
YS

if yosys -q -l "$work/equiv.log" "$work/equiv.ys" > /dev/null 2>&1 \
    && grep -q 'Induction step proven: SUCCESS!' "$work/equiv.log"; then
    echo "EC_STEP EQUIV PASS (against $commit)"
else
    grep -E 'FAIL|ERROR' "$work/equiv.log" | head -5 || true
    echo "EC_STEP EQUIV FAIL (against $commit)"
    exit 1
fi
