#!/bin/bash
set -u
logs=$1
shift

# CASES AND THE FINDING EACH MUST RAISE
cases="ci_unmatched.sdc:constraint that matches nothing
ci_no_port_delays.sdc:port without a delay
ci_macro_overlap.tcl:overlap
ci_floating_supply.tcl:is on no net"
here=$(cd "$(dirname "$0")" && pwd)
status=0
while IFS=: read -r case finding; do
    if [[ $case == *.sdc ]]; then
        setting=(KRANJI_SDC=$here/$case)
    else
        setting=(KRANJI_CI_FAULT=$here/$case)
    fi
    "$@" run "${setting[@]}" KRANJI_ODB=3_3_place_gp.odb RUN_SCRIPT="$KRANJI_ROOT/flow/ci_checks.tcl" \
        RUN_LOG_NAME_STEM=ci_selftest > /dev/null 2>&1
    if python3 "$KRANJI_ROOT/flow/check_flow_log.py" "$logs/ci_selftest.log" > "$logs/ci_selftest.out"; then
        echo "FAIL: $case was accepted"
        status=1
    elif grep -q "$finding" "$logs/ci_selftest.out"; then
        echo "ok: $case rejected ($finding)"
    else
        echo "FAIL: $case was rejected for another reason:"
        head -3 "$logs/ci_selftest.out"
        status=1
    fi
done <<< "$cases"
exit $status
