#!/usr/bin/env bash
# ==============================================================================
# signoff_excerpt.sh : short excerpt of a sign-off run's printed report
# ==============================================================================
# Usage: tools/signoff_excerpt.sh RUN_LOG RUN_NAME > runs/FILE.txt
# Keeps the group verdicts (open ones too), every failed item, the figures and the verdict
# line; fails if the log holds no verdict line.

set -euo pipefail
log="$1"
run="$2"
grep -q '^SIGNOFF ' "$log" || { echo "no verdict line in $log" >&2; exit 1; }
echo "Excerpt of the sign-off command's output, run $run, written by tools/signoff_excerpt.sh"
echo
grep -E '^signoff [0-9]|^(PASS|FAIL|OPEN|ERROR|N/A) |^ +(fail|error) |^figures: |^SIGNOFF ' "$log" | sed 's/; logs in .*//' | cut -c1-400
