#!/usr/bin/env bash
# Test of the summary of own checks (scripts/own_checks.py) on made-up logs: a listed
# miss passes and prints as MISS, and each kind of unlisted failure fails.
set -u
cd "$(dirname "$0")/.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
names=(scan-sim-bank check-targets-bank signoff-l1d_bank check-targets-top flat-timing-top scan-sim-top signoff-l1d)
failed=0

# A clean set of logs: every check passed, the top's insertion target missed
setup() {
    rm -rf "$work/checks"
    mkdir -p "$work/checks"
    for name in "${names[@]}"; do echo 0 > "$work/checks/$name.rc"; done
    echo "scan: PASS every chain shifts its pattern to scan_out" > "$work/checks/scan-sim-bank.log"
    echo "targets: all checks passed" > "$work/checks/check-targets-bank.log"
    printf 'lock  pass\nSIGNOFF PASS  (29 passed)\n' > "$work/checks/signoff-l1d_bank.log"
    printf '%s\n' "targets: pass SLVT share: 15805 of 67734 cells, 23.3% (at most 25%)" \
        "targets: FAIL clock slow: insertion delay 485.1 ps" "targets: 1 checks failed" > "$work/checks/check-targets-top.log"
    echo 1 > "$work/checks/check-targets-top.rc"
    echo "flat: all cases met" > "$work/checks/flat-timing-top.log"
    echo "scan: PASS every chain shifts its pattern to scan_out" > "$work/checks/scan-sim-top.log"
    echo "SIGNOFF PASS  (30 passed)" > "$work/checks/signoff-l1d.log"
}

# expect CASE STATUS PATTERN: the summary exits with STATUS and prints PATTERN
expect() {
    local case=$1 want=$2 pattern=$3 output status
    output=$(python3 scripts/own_checks.py "$work/checks" "${names[@]}" 2>&1)
    status=$?
    if (( status != want )) || ! grep -q -- "$pattern" <<< "$output"; then
        echo "own-checks-test: FAIL $case: exit $status (want $want), output:"
        sed 's/^/    /' <<< "$output"
        failed=$((failed + 1))
    else
        echo "own-checks-test: pass $case"
    fi
}

setup
expect "listed insertion miss" 0 "check-targets-top      MISS  targets: FAIL clock slow: insertion delay 485.1 ps"

setup
sed -i 's/insertion delay 485.1 ps/insertion delay 485.1 ps; skew 50.2 ps/' "$work/checks/check-targets-top.log"
expect "skew beside the listed insertion" 1 "FAIL  targets: FAIL clock slow: insertion delay 485.1 ps; skew 50.2 ps"

setup
rm "$work/checks/scan-sim-top.rc"
expect "a check that did not run" 1 "scan-sim-top           FAIL  did not run"

setup
echo 2 > "$work/checks/flat-timing-top.rc"
echo "flat: timing func at SS" > "$work/checks/flat-timing-top.log"
expect "an exit code without a failing line" 1 "exit 2 with no failing line printed"

setup
echo "SIGNOFF FAIL  (29 passed, 1 failed)" > "$work/checks/signoff-l1d.log"
echo 1 > "$work/checks/signoff-l1d.rc"
expect "a failed sign-off run" 1 "signoff-l1d            FAIL  SIGNOFF FAIL"

setup
echo "SIGNOFF OPEN  (29 passed, 1 pending)" > "$work/checks/signoff-l1d.log"
expect "an open sign-off run" 0 "signoff-l1d            MISS  SIGNOFF OPEN"

setup
echo "lock  pass" > "$work/checks/signoff-l1d.log"
expect "a sign-off run without a verdict" 1 "no verdict line"

setup
grep -v "^top_targets" signoff/pending > "$work/pending"
OWN_CHECKS_PENDING=$work/pending expect "the insertion row taken out of the pending list" 1 "row top_targets is not in signoff/pending"

setup
sed -i 's/FAIL clock slow: insertion delay 485.1 ps/pass clock slow: insertion delay 375.0 ps, skew 30.0 ps/; /checks failed/d' "$work/checks/check-targets-top.log"
echo 0 > "$work/checks/check-targets-top.rc"
expect "a listed row with nothing failing under it" 0 "row top_targets is listed, but nothing failed under it"

if (( failed )); then
    echo "own-checks-test: $failed cases failed"
    exit 1
fi
echo "own-checks-test: all cases passed"
