#!/usr/bin/env bash
# Load hit latency on the RTL and netlists
set -uo pipefail
cd "$(dirname "$0")/.."

case_name=${1:-}
top=${2:-}
bank=${3:-}
fail() {
    echo "latency: FAIL $case_name $*"
    exit 1
}
if [[ -z $case_name || -z $top || -z $bank ]]; then
    echo "usage: $0 CASE TOP_NETLIST BANK_NETLIST, with rtl for a level simulated from rtl/"
    exit 2
fi
[[ $case_name =~ ^[A-Za-z0-9_-]+$ ]] || fail "is not a plain name"
work_root=${LATENCY_WORK:-build/latency}
work=$work_root/$case_name
kit=${PLATFORM_DIR:-build/kit/asap7}
run=${LATENCY_RUN:-latency}
seed=${LATENCY_SEED:-1}
jobs=${LATENCY_JOBS:-3}
limit=${LATENCY_TIMEOUT:-300}
verilator=${LATENCY_VERILATOR:-verilator}
start=$SECONDS
echo "latency: $case_name, top $top, partition $bank"

# Check the netlists
netlists=()
for pair in "l1d $top" "l1d_bank $bank"; do
    read -r level file <<< "$pair"
    [[ $file == rtl ]] && continue
    [[ -s $file ]] || fail "netlist $file is missing or empty"
    grep -q "^module $level *(" "$file" || fail "$file has no module $level"
    netlists+=("$file")
done
if [[ $top != rtl && $bank == rtl ]]; then
    fail "a top netlist needs a partition netlist"
fi

# Choose the RTL, leaving out the files of a level given as a netlist
rtl=()
if [[ $top == rtl ]]; then
    rtl=(rtl/l1d_pkg.sv)
    for file in rtl/*.sv; do
        [[ $file == rtl/l1d_pkg.sv || ($bank != rtl && $file == rtl/l1d_bank*.sv) ]] && continue
        rtl+=("$file")
    done
fi
models=(rtl/models/fakeregfile_64x64.v rtl/models/fakeram_256x64.v rtl/models/fakeram_32x46.v
        rtl/models/ICGx1_ASAP7_75t_R.v)

# Take the bench files from the top's design description
bench=($(python3 -c 'import json, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["bench"]["files"] if f.startswith("tb/")))' designs/l1d.json))
(( ${#bench[@]} )) || fail "designs/l1d.json lists no bench files"
for file in "${models[@]}" "${bench[@]}"; do
    [[ -s $file ]] || fail "$file is missing"
done
rm -rf "$work"
mkdir -p "$work"

# Build cell models from the SS libraries once for every case
# Clock gates have no function in Liberty. The project's model serves the gate that the
# netlists use, and any other gate master gets a copy of it under its own name.
cells=()
if (( ${#netlists[@]} )); then
    library=$work_root/cells
    if [[ ! -s $library/cells.v || $kit/lib/NLDM -nt $library/cells.v ]]; then
        echo "latency: building cell models from $kit"
        rm -rf "$library"
        mkdir -p "$library/lib"
        for flavor in RVT LVT SLVT; do
            for group in AO_${flavor}_SS_nldm_211120 INVBUF_${flavor}_SS_nldm_220122 \
                         OA_${flavor}_SS_nldm_211120 SIMPLE_${flavor}_SS_nldm_211120; do
                zcat "$kit/lib/NLDM/asap7sc7p5t_$group.lib.gz" > "$library/lib/$group.lib" \
                    || fail "no library $group in $kit"
            done
            cp "$kit/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib" "$library/lib/SEQ_$flavor.lib" \
                || fail "no sequential library $flavor in $kit"
        done
        reads=$(for lib in "$library"/lib/*.lib; do printf 'read_liberty -ignore_miss_func %s; ' "$lib"; done)
        yosys -q -l "$library/cells.log" -p "$reads write_verilog -noattr $library/cells.v.part" \
            || fail "the cell models did not build, see $library/cells.log"
        mv "$library/cells.v.part" "$library/cells.v"
    fi
    for gate in $(cat "${netlists[@]}" | grep -o '^ *ICG[A-Za-z0-9_]*' | sort -u); do
        [[ $gate == ICGx1_ASAP7_75t_R ]] && continue
        sed "s/^module ICGx1_ASAP7_75t_R /module $gate /" rtl/models/ICGx1_ASAP7_75t_R.v
    done > "$work/clock_gates.v"

    # Give empty modules to the cells without pins, such as taps
    for cell in $(cat "${netlists[@]}" | sed -n 's/^ *\([A-Za-z0-9_]*\) [^ ]* *();$/\1/p' | sort -u); do
        grep -q "^module $cell(" "$library/cells.v" || printf 'module %s ();\nendmodule\n' "$cell"
    done > "$work/empty_cells.v"
    cells=("$library/cells.v" "$work/clock_gates.v" "$work/empty_cells.v")
    echo "latency: $(grep -c '^module' "$library/cells.v") cell models," \
         "$(grep -c '^module' "$work/clock_gates.v") more clock gates," \
         "$(grep -c '^module' "$work/empty_cells.v") empty cells"
fi

# Build the testbench around the chosen levels
echo "latency: building the testbench in Verilator on $jobs jobs"
printf '%s\n' "${cells[@]}" "${models[@]}" "${rtl[@]}" "${netlists[@]}" "${bench[@]}" > "$work/files.f"
"$verilator" --binary --timing --timescale 1ns/1ps --top-module l1d_tb \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY -Wwarn-PINMISSING \
    --x-initial unique --x-assign unique -j "$jobs" ${LATENCY_MAKEFLAGS:+-MAKEFLAGS "$LATENCY_MAKEFLAGS"} \
    --Mdir "$work/obj" -o bench -f "$work/files.f" > "$work/build.log" 2>&1
if (( $? != 0 )) || [[ ! -x $work/obj/bench ]]; then
    { grep -m 10 "%Error" "$work/build.log" || tail -5 "$work/build.log"; } | sed 's/^/    /'
    fail "the testbench did not build, see $work/build.log"
fi
built=$((SECONDS - start))

# Refuse an instance with a pin left out, which Verilator would leave floating
missing=$(grep -c "%Warning-PINMISSING" "$work/build.log")
if (( missing )); then
    grep -m 5 -A 1 "%Warning-PINMISSING" "$work/build.log" | sed 's/^/    /'
    fail "$missing instances leave out a pin of their module, see $work/build.log"
fi
echo "latency: $case_name built in $built s"

# Run from a random start, printing the phases as they pass
echo "latency: running $run, seed $seed"
timeout "$limit" "$work/obj/bench" +verilator+seed+"$seed" +verilator+rand+reset+2 \
    +test="$run" +seed="$seed" +period_ns=0.952 > "$work/run.log" 2>&1 &
simulation=$!
tail -n +1 -F --pid=$simulation "$work/run.log" 2>/dev/null | grep --line-buffered " phase \|FIGURE \|BENCH " \
    | sed -u "s/^/latency: $case_name /"
wait $simulation
code=$?
ran=$((SECONDS - start - built))

# Judge the run
# It passes when it exits with 0, prints its figure and ends with BENCH PASS.
figure=$(sed -n 's/^FIGURE hit_latency_cycles \([0-9][0-9]*\)$/\1/p' "$work/run.log" | tail -1)
last=$(grep -v '^FIGURE \|^- ' "$work/run.log" | grep -v '^\s*$' | tail -1)
cycles=$(sed -n 's/^\[\([0-9]*\)\] summary:.*/\1/p' "$work/run.log" | tail -1)
echo "latency: $case_name ran ${cycles:-?} cycles in $ran s, $((SECONDS - start)) s in all"
if (( code != 0 )) || grep -q "BENCH FAIL\|%Error\|%Fatal" "$work/run.log" || [[ $last != "BENCH PASS" ]]; then
    grep -m 5 "ERROR\|BENCH FAIL\|%Error\|%Fatal" "$work/run.log" | sed 's/^/    /'
    (( code == 124 )) && fail "the run passed its limit of $limit s, see $work/run.log"
    fail "the run failed with code $code, see $work/run.log"
fi
[[ -n $figure ]] || fail "the run printed no FIGURE hit_latency_cycles, see $work/run.log"
echo "latency: PASS $case_name hit_latency_cycles $figure"
