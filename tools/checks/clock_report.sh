#!/usr/bin/env bash
# ==============================================================================
# clock_report.sh : clock report at every corner and mode
# ==============================================================================
# usage: clock_report.sh DATABASE WORK_FOLDER

set -uo pipefail

fail() {
    echo "FAIL clock-report: $*"
    exit 1
}

[ $# -eq 2 ] || fail "usage: clock_report.sh DATABASE WORK_FOLDER"
database=$1
work=$2
root=$(cd "$(dirname "$0")/../.." && pwd)
openroad=${CHECK_OPENROAD:-openroad -no_init -no_splash -threads 2 -exit}
limit=${CLOCK_REPORT_SECONDS:-1200}

command -v openroad > /dev/null || fail "missing tool openroad"
[ -f "$database" ] || fail "missing $database"
mkdir -p "$work"
database=$(realpath "$database")
work=$(realpath "$work")

failed=0
for corner in slow fast; do
    for mode in func shift; do
        log=$work/${corner}_$mode.log
        # shellcheck disable=SC2086
        (cd "$root" && DATABASE=$database CORNER=$corner MODE=$mode REPORT=$work/${corner}_$mode.rpt \
            timeout "$limit" $openroad flow/tcl/check_clocks.tcl) > "$log" 2>&1
        status=$?
        verdict=$(grep -E '^(PASS|FAIL) clock-report' "$log" | tail -1)
        [ -f "$work/${corner}_$mode.rpt" ] && cat "$work/${corner}_$mode.rpt"
        if [ $status -eq 0 ] && [ "${verdict%% *}" = PASS ]; then
            echo "$verdict"
        else
            failed=$((failed + 1))
            echo "${verdict:-FAIL clock-report: $corner $mode stopped with status $status (see $log)}"
        fi
        echo
    done
done

if [ $failed -ne 0 ]; then
    fail "$failed of 4 corner and mode sessions failed"
fi
echo "PASS clock-report: slow and fast corners in func and shift modes"
