#!/usr/bin/env bash
# Run one of the project's own checks and keep its output and exit code for the
# summary at the end of make signoff (scripts/own_checks.py).
# usage: own_check.sh NAME COMMAND [ARGUMENT...]
# The output goes to OWN_CHECKS_DIR/NAME.log (default build/checks) and to the
# terminal; the exit code goes to NAME.rc and is returned.
set -u
if (( $# < 2 )); then
    echo "own_check: usage: own_check.sh NAME COMMAND [ARGUMENT...]" >&2
    exit 2
fi
name=$1
shift
dir=${OWN_CHECKS_DIR:-build/checks}
mkdir -p "$dir"
rm -f "$dir/$name.rc" "$dir/$name.log"
"$@" 2>&1 | tee "$dir/$name.log"
status=${PIPESTATUS[0]}
echo "$status" > "$dir/$name.rc"
exit "$status"
