#!/usr/bin/env bash
# Coupling screen test
set -u
cd "$(dirname "$0")/.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0
checks=0

pass() { checks=$((checks + 1)); echo "coupling-screen-test: pass $1"; }
fail() { checks=$((checks + 1)); failed=$((failed + 1)); echo "coupling-screen-test: FAIL $1"; }

# Write the layout, where the victim runs 38 um beside the aggressor on the next M4 track
# The net far lies two tracks away and must not count as a parallel neighbour.
cat > "$work/tiny.def" <<'DEF'
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 20000 ) ;
TRACKS X 24 DO 1250 STEP 48 LAYER M4 ;
TRACKS Y 24 DO 416 STEP 48 LAYER M4 ;
TRACKS X 24 DO 1250 STEP 48 LAYER M5 ;
TRACKS Y 24 DO 416 STEP 48 LAYER M5 ;
SPECIALNETS 1 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M5 240 + SHAPE STRIPE ( 30024 0 ) ( * 20000 ) ;
END SPECIALNETS
NETS 5 ;
- victim ( u1 Y ) ( u2 A ) + USE SIGNAL
  + ROUTED M4 ( 1000 4824 ) ( 41000 * )
  NEW M5 ( 41000 4824 ) RECT ( -12 -12 12 12 )
  NEW M4 ( 41000 4824 ) VIA45 ;
- aggressor ( u3 Y ) ( u4 A ) + USE SIGNAL
  + ROUTED M4 ( 2000 4872 ) ( 40000 * ) ;
- far ( u5 Y ) ( u6 A ) + USE SIGNAL
  + ROUTED M4 ( 0 4920 ) ( 50000 * ) ;
- clean ( u7 Y ) ( u8 A ) + USE SIGNAL
  + ROUTED M4 ( 1000 9624 ) ( 21000 * )
  NEW M5 ( 21000 9624 ) ( * 12024 ) ;
- tiny ( u9 Y ) ( u10 A ) + USE SIGNAL
  + ROUTED M4 ( 1000 14424 ) ( 1200 * ) ;
END NETS
END DESIGN
DEF

# Write the parasitics, in which 4 of the victim's 5 fF are coupling, part of it through a pin of far
cat > "$work/tiny.spef" <<'SPEF'
*SPEF "ieee 1481-1999"
*DESIGN "tiny"
*DATE ""
*VENDOR ""
*PROGRAM ""
*VERSION ""
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*NAME_MAP
*1 victim
*2 aggressor
*3 far
*4 clean
*5 tiny
*11 u1
*12 u2
*13 u3
*14 u4
*15 u5
*16 u6
*17 u7
*18 u8
*19 u9
*20 u10

*D_NET *1 0.005
*CONN
*I *11:Y O *D INVx1_ASAP7_75t_R
*I *12:A I *D INVx1_ASAP7_75t_R
*CAP
1 *1:1 0.0005
2 *1:2 0.0005
3 *1:1 *2:1 0.0020
4 *1:2 *2:2 0.0015
5 *1:2 *16:A 0.0005
*RES
1 *11:Y *1:1 10
2 *1:1 *1:2 10
3 *1:2 *12:A 10
*END

*D_NET *2 0.0075
*CONN
*I *13:Y O *D INVx1_ASAP7_75t_R
*I *14:A I *D INVx1_ASAP7_75t_R
*CAP
1 *2:1 0.002
2 *2:2 0.002
3 *2:1 *1:1 0.0020
4 *2:2 *1:2 0.0015
*RES
1 *13:Y *2:1 10
2 *2:1 *2:2 10
3 *2:2 *14:A 10
*END

*D_NET *3 0.0025
*CONN
*I *15:Y O *D INVx1_ASAP7_75t_R
*I *16:A I *D INVx1_ASAP7_75t_R
*CAP
1 *3:1 0.0010
2 *16:A *1:2 0.0005
3 *3:1 *4:1 0.0010
*RES
1 *15:Y *3:1 10
2 *3:1 *16:A 10
*END

*D_NET *4 0.003
*CONN
*I *17:Y O *D INVx1_ASAP7_75t_R
*I *18:A I *D INVx1_ASAP7_75t_R
*CAP
1 *4:1 0.0027
2 *4:1 *3:1 0.0003
*RES
1 *17:Y *4:1 10
2 *4:1 *18:A 10
*END

*D_NET *5 0.0002
*CONN
*I *19:Y O *D INVx1_ASAP7_75t_R
*I *20:A I *D INVx1_ASAP7_75t_R
*CAP
1 *5:1 0.00001
2 *5:1 *4:1 0.00019
*RES
1 *19:Y *5:1 10
2 *5:1 *20:A 10
*END
SPEF

# Write the slack at the sinks, worst on the clean net, which has little coupling
printf 'net\tsetup_ps\thold_ps\n' > "$work/slacks.tsv"
printf '%s\t%s\t%s\n' victim 12.5 40.0 aggressor 300.0 50.0 far 200.0 100.0 clean -50.0 3.0 >> "$work/slacks.tsv"

# Run the screen on NAME SPEF DEF SLACKS [OPTION...], and print its exit code
run() {
    local name=$1 spef=$2 def=$3 slacks=$4
    shift 4
    python3 scripts/coupling_screen.py --level "$name" --spef "$spef" --def "$def" --slacks "$slacks" \
        --report "$work/$name.rpt" "$@" > "$work/$name.out" 2>&1
    echo $?
}

# Check that the victim is flagged, and only the victim
echo "coupling-screen-test: screening the made-up level with --fail-on-flag"
status=$(run flagged "$work/tiny.spef" "$work/tiny.def" "$work/slacks.tsv" --fail-on-flag)
sed 's/^/    /' "$work/flagged.out"
report="$work/flagged.rpt"
[[ -s $report ]] && pass "report written" || { fail "no report written"; touch "$report"; }
[[ $status == 3 ]] && pass "exit 3 with a flagged net and --fail-on-flag" || fail "exit $status with a flagged net and --fail-on-flag (want 3)"
grep -q "flagged 1 of the 2 nets" "$work/flagged.out" && pass "one net flagged" || fail "the flagged count is not 1"
victim=$(grep -E '^ +[0-9]+  victim ' "$report")
echo "    $victim"
[[ $victim =~ 5\.000\ +4\.000\ +0\.800\ +aggressor\ +3\.500\ +38\.00\ +M4\ +aggressor\ +12\.5\ +40\.0\ +FLAG$ ]] \
    && pass "victim: 5.000 fF, 4.000 fF coupling, share 0.800, aggressor 3.500 fF, 38.00 um on M4, FLAG" \
    || fail "the victim's line is not as expected"
clean=$(grep -E '^ +[0-9]+  clean ' "$report")
echo "    $clean"
[[ -n $clean && $clean != *FLAG ]] && pass "clean net listed and not flagged despite -50.0 ps" || fail "the clean net is flagged or missing"
far=$(grep -E '^ +[0-9]+  far ' "$report")
[[ $far =~ 2\.500\ +1\.500\ +0\.600\ +clean\ +1\.000 && $far != *FLAG ]] \
    && pass "far: 1.500 of 2.500 fF through its own pin node and clean, share 0.600, not flagged at 100.0 ps" \
    || fail "far's line is not as expected: $far"
grep -qE '^ +[0-9]+  tiny ' "$report" && fail "the 0.2 fF net is ranked" || pass "the 0.2 fF net is left out by the floor"
[[ $(sed -n '/^Flagged nets/,$p' "$report" | grep -cE '^(victim|clean|far|aggressor) ') == 1 ]] \
    && pass "the flagged list holds one net" || fail "the flagged list does not hold exactly one net"

# Check that the same input passes without --fail-on-flag
status=$(run screen "$work/tiny.spef" "$work/tiny.def" "$work/slacks.tsv")
[[ $status == 0 ]] && pass "exit 0 without --fail-on-flag" || fail "exit $status without --fail-on-flag (want 0)"

# Check that the screen exits 1 on NAME SPEF DEF SLACKS and prints PATTERN
expect_error() {
    local name=$1 pattern=$5 status
    status=$(run "$1" "$2" "$3" "$4")
    report_error "$name" "$status" "$pattern"
}

report_error() {
    local name=$1 status=$2 pattern=$3
    if [[ $status == 1 ]] && grep -q -- "$pattern" "$work/$name.out"; then
        pass "$name: exit 1, $(grep -m1 'FAIL' "$work/$name.out")"
    else
        fail "$name: exit $status (want 1), output:"
        sed 's/^/    /' "$work/$name.out"
    fi
}

# Make unreadable inputs from the good ones
sed 's/^3 \*1:1 \*2:1 0.0020$/3 *1:1 *2:1 two/' "$work/tiny.spef" > "$work/bad_cap.spef"
sed '/^\*C_UNIT/d' "$work/tiny.spef" > "$work/no_unit.spef"
sed 's/^5 \*1:2 \*16:A 0.0005$/5 *1:2 *99:A 0.0005/' "$work/tiny.spef" > "$work/stray_node.spef"
sed '/^NETS/,/^END NETS/d' "$work/tiny.def" > "$work/no_nets.def"
sed '/^TRACKS/d' "$work/tiny.def" > "$work/no_tracks.def"
grep -v '^clean' "$work/slacks.tsv" > "$work/short.tsv"

# Check that each of them fails
echo "coupling-screen-test: screening unreadable inputs"
expect_error missing_spef "$work/none.spef" "$work/tiny.def" "$work/slacks.tsv" "cannot read the SPEF"
expect_error bad_cap "$work/bad_cap.spef" "$work/tiny.def" "$work/slacks.tsv" "cannot read the capacitance"
expect_error no_unit "$work/no_unit.spef" "$work/tiny.def" "$work/slacks.tsv" "no \*C_UNIT"
expect_error stray_node "$work/stray_node.spef" "$work/tiny.def" "$work/slacks.tsv" "belong to no net"
expect_error no_nets "$work/tiny.spef" "$work/no_nets.def" "$work/slacks.tsv" "no NETS section"
expect_error no_tracks "$work/tiny.spef" "$work/no_tracks.def" "$work/slacks.tsv" "no TRACKS"
expect_error short_slacks "$work/tiny.spef" "$work/tiny.def" "$work/short.tsv" "no slack for 1 nets"

# Check that a timing session that fails, or ends without its table, fails the screen
echo "coupling-screen-test: timing sessions that fail"
for timer in false true; do
    python3 scripts/coupling_screen.py --level "timer_$timer" --spef "$work/tiny.spef" --def "$work/tiny.def" \
        --report "$work/timer_$timer.rpt" --timer "$timer" --netlist "$work/tiny.v" --sdc "$work/tiny.sdc" \
        --platform "$work" > "$work/timer_$timer.out" 2>&1
    report_error "timer_$timer" $? "SS timing session"
done

if (( failed )); then
    echo "coupling-screen-test: FAIL, $failed of $checks checks"
    exit 1
fi
echo "coupling-screen-test: PASS, $checks checks"
