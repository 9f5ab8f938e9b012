#!/usr/bin/env bash
# Patched bench run on netlists
set -uo pipefail
cd "$(dirname "$0")/.."

case_name=${1:-}
top=${2:-}
bank=${3:-}
run=${4:-}
fail() {
    echo "eco-bench: FAIL $case_name $run $*"
    exit 3
}
if [[ -z $case_name || -z $top || -z $bank || -z $run ]]; then
    echo "usage: $0 CASE TOP_NETLIST BANK_NETLIST RUN, with rtl for a level simulated from ECO_BENCH_RTL"
    exit 2
fi
[[ $case_name =~ ^[A-Za-z0-9_.-]+$ ]] || fail "is not a plain name"
[[ $run =~ ^[a-z]+$ ]] || fail "run $run is not a plain name"
work_root=${ECO_BENCH_WORK:-build/eco/bench_netlists}
work=$work_root/$case_name
source_dir=${ECO_BENCH_SRC:-build/eco/src}
rtl_dir=${ECO_BENCH_RTL:-rtl}
kit=${PLATFORM_DIR:-build/kit/asap7}
seed=${ECO_BENCH_SEED:-1}
jobs=${ECO_BENCH_JOBS:-3}
limit=${ECO_BENCH_TIMEOUT:-900}
verilator=${ECO_BENCH_VERILATOR:-verilator}
start=$SECONDS
echo "eco-bench: $case_name $run, top $top, partition $bank, bench from $source_dir/tb"
(( jobs >= 1 && jobs <= 4 )) || fail "ECO_BENCH_JOBS is $jobs, expected 1 to 4"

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
    [[ -s $rtl_dir/l1d_pkg.sv ]] || fail "no RTL in $rtl_dir"
    rtl=("$rtl_dir/l1d_pkg.sv")
    for file in "$rtl_dir"/*.sv; do
        [[ $file == "$rtl_dir/l1d_pkg.sv" || ($bank != rtl && $(basename "$file") == l1d_bank*.sv) ]] && continue
        rtl+=("$file")
    done
fi
models=(rtl/models/fakeregfile_64x64.v rtl/models/fakeram_256x64.v rtl/models/fakeram_32x46.v
        rtl/models/ICGx1_ASAP7_75t_R.v)

# Take the bench files and the run's plusargs from the top's design description, the files
# from the patched copy
read -r -a bench <<< "$(python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + f for f in json.load(open(sys.argv[1]))["bench"]["files"] if f.startswith("tb/")))' designs/l1d.json "$source_dir")"
(( ${#bench[@]} )) || fail "designs/l1d.json lists no bench files"
plusargs=$(python3 -c 'import json, sys
for line in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    words = line.split()
    if words and words[0] == "+test=" + sys.argv[2]:
        print(" ".join(words[1:]))
        break
else:
    sys.exit(1)' designs/l1d.json "$run") || fail "designs/l1d.json has no run $run"
for file in "${models[@]}" "${bench[@]}"; do
    [[ -s $file ]] || fail "$file is missing"
done
mkdir -p "$work"

# Build cell models from the SS libraries once for every case
# Clock gates have no function in Liberty. The project's model serves the gate that the
# netlists use, and any other gate master gets a copy of it under its own name.
cells=()
if (( ${#netlists[@]} )); then
    library=$work_root/cells
    if [[ ! -s $library/cells.v || $kit/lib/NLDM -nt $library/cells.v ]]; then
        echo "eco-bench: building cell models from $kit"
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
    done > "$work/clock_gates.v.part"

    # Give empty modules to the cells without pins, such as taps
    for cell in $(cat "${netlists[@]}" | sed -n 's/^ *\([A-Za-z0-9_]*\) [^ ]* *();$/\1/p' | sort -u); do
        grep -q "^module $cell(" "$library/cells.v" || printf 'module %s ();\nendmodule\n' "$cell"
    done > "$work/empty_cells.v.part"
    cmp -s "$work/clock_gates.v.part" "$work/clock_gates.v" || mv "$work/clock_gates.v.part" "$work/clock_gates.v"
    cmp -s "$work/empty_cells.v.part" "$work/empty_cells.v" || mv "$work/empty_cells.v.part" "$work/empty_cells.v"
    rm -f "$work/clock_gates.v.part" "$work/empty_cells.v.part"
    cells=("$library/cells.v" "$work/clock_gates.v" "$work/empty_cells.v")
fi

# Build the testbench around the chosen levels, unless the last build had the same files
# The runs of one case share a build, which takes minutes on a top netlist.
printf '%s\n' "${cells[@]}" "${models[@]}" "${rtl[@]}" "${netlists[@]}" "${bench[@]}" > "$work/files.f.part"
defines=()
(( ${#netlists[@]} )) && defines=(+define+L1D_TB_NETLIST)
echo "${defines[*]}" >> "$work/files.f.part"
fresh=1
if [[ -x $work/obj/bench && -s $work/files.f ]] && cmp -s "$work/files.f.part" "$work/files.f"; then
    fresh=0
    while read -r file; do
        [[ $file == +* || -z $file ]] && continue
        [[ $file -nt $work/obj/bench ]] && fresh=1
    done < "$work/files.f"
fi
if (( fresh )); then
    echo "eco-bench: building the testbench in Verilator on $jobs jobs"
    mv "$work/files.f.part" "$work/files.f"
    rm -rf "$work/obj"
    grep -v '^+\|^$' "$work/files.f" > "$work/sources.f"
    "$verilator" --binary --timing --timescale 1ns/1ps --top-module l1d_tb \
        -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY -Wwarn-PINMISSING \
        --x-initial unique --x-assign unique "${defines[@]}" -j "$jobs" \
        ${ECO_BENCH_MAKEFLAGS:+-MAKEFLAGS "$ECO_BENCH_MAKEFLAGS"} \
        --Mdir "$work/obj" -o bench -f "$work/sources.f" > "$work/build.log" 2>&1
    if (( $? != 0 )) || [[ ! -x $work/obj/bench ]]; then
        { grep -m 10 "%Error" "$work/build.log" || tail -5 "$work/build.log"; } | sed 's/^/    /'
        rm -f "$work/files.f"
        fail "the testbench did not build, see $work/build.log"
    fi

    # Refuse an instance with a pin left out, which Verilator would leave floating
    missing=$(grep -c "%Warning-PINMISSING" "$work/build.log")
    if (( missing )); then
        grep -m 5 -A 1 "%Warning-PINMISSING" "$work/build.log" | sed 's/^/    /'
        rm -f "$work/files.f"
        fail "$missing instances leave out a pin of their module, see $work/build.log"
    fi
    echo "eco-bench: $case_name built in $((SECONDS - start)) s"
else
    rm -f "$work/files.f.part"
    echo "eco-bench: $case_name reuses its build"
fi
built=$((SECONDS - start))

# Run from a random start, printing the phases as they pass
log=$work/$run.log
echo "eco-bench: running $run, seed $seed${plusargs:+, $plusargs}"
# shellcheck disable=SC2086
timeout "$limit" "$work/obj/bench" +verilator+seed+"$seed" +verilator+rand+reset+2 \
    +test="$run" $plusargs +seed="$seed" +period_ns=0.952 > "$log" 2>&1 &
simulation=$!
tail -n +1 -F --pid=$simulation "$log" 2>/dev/null | grep --line-buffered " phase \|FIGURE \|BENCH " \
    | sed -u "s/^/eco-bench: $case_name $run /"
wait $simulation
code=$?
ran=$((SECONDS - start - built))

# Judge the run as make bench does
# It passes when it exits with 0 and its last line before the simulator's own report is BENCH PASS.
last=$(grep -v '^FIGURE \|^- ' "$log" | grep -v '^\s*$' | tail -1)
cycles=$(sed -n 's/^\[\([0-9]*\)\] summary:.*/\1/p' "$log" | tail -1)
echo "eco-bench: $case_name $run ran ${cycles:-?} cycles in $ran s, $((SECONDS - start)) s in all"
(( code == 124 )) && fail "the run passed its limit of $limit s, see $log"
if (( code != 0 )) || grep -q "BENCH FAIL\|%Error\|%Fatal" "$log" || [[ $last != "BENCH PASS" ]]; then
    grep "ERROR\|BENCH FAIL" "$log" | head -12 | sed 's/^/    /'
    grep -q "BENCH FAIL" "$log" || fail "the run ended with code $code and no verdict, see $log"
    echo "eco-bench: FAIL $case_name $run, see $log"
    exit 1
fi
echo "eco-bench: PASS $case_name $run"
