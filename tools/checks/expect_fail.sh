#!/usr/bin/env bash
# ==============================================================================
# expect_fail.sh : a check run on its bad input must fail
# ==============================================================================
# usage: expect_fail.sh NAME PATTERN LOG COMMAND...
# Passes when COMMAND exits non-zero and its output holds PATTERN, the
# failure that the bad input plants.

set -uo pipefail

name=$1
pattern=$2
log=$3
shift 3
mkdir -p "$(dirname "$log")"

"$@" > "$log" 2>&1
status=$?
tail -n 6 "$log"
if [ $status -eq 0 ]; then
    echo "FAIL $name: the check passed on its bad input (see $log)"
    exit 1
fi
if ! grep -q -- "$pattern" "$log"; then
    echo "FAIL $name: the check failed, but not with '$pattern' (see $log)"
    exit 1
fi
echo "PASS $name: the check fails on its bad input with '$pattern'"
