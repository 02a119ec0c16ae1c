# ============================================================================
# expect.sh
# Pass or fail expectation of the checks' fault tests
# ============================================================================
# Sourced by a test script that sets work and failures. expect NAME
# pass|fail COMMAND... runs the command with its output in $work/NAME.log.

expect() {
    name=$1 wanted=$2
    shift 2
    "$@" > "$work/$name.log" 2>&1
    status=$?
    if { [ "$wanted" = pass ] && [ $status -eq 0 ]; } || { [ "$wanted" = fail ] && [ $status -ne 0 ]; }; then
        printf "ok    %-14s %s\n" "$name" "$wanted"
    else
        printf "FAIL  %-14s exit %s, expected %s (%s)\n" "$name" $status "$wanted" "$work/$name.log"
        failures=$((failures + 1))
    fi
}
