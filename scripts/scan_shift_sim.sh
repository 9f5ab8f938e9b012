#!/usr/bin/env bash
# Scan shift simulation of the bank partition
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${SCAN_NETLIST:?SCAN_NETLIST names the final netlist}
chains=${SCAN_CHAINS:?SCAN_CHAINS names the stitching report}
work=${SCAN_WORK:?SCAN_WORK names a build folder}
kit=${PLATFORM_DIR:-build/kit/asap7}
for file in "$netlist" "$chains"; do
    if [[ ! -s $file ]]; then
        echo "scan: FAIL $file is missing or empty"
        exit 1
    fi
done
rm -rf "$work"
mkdir -p "$work/lib"

# Read the chain lengths and output inverters from the stitching report
lengths=()
inverters=()
while read -r chain length inverter first last; do
    [[ $chain == "#" || -z $chain ]] && continue
    [[ $chain =~ ^[0-9]+$ ]] || break
    if [[ $chain != "${#lengths[@]}" || ! $length =~ ^[0-9]+$ || ! $inverter =~ ^(yes|no)$ ]]; then
        echo "scan: FAIL unreadable line in $chains: $chain $length $inverter"
        exit 1
    fi
    lengths+=("$length")
    inverters+=("$([[ $inverter == yes ]] && echo 1 || echo 0)")
done < "$chains"
if (( ${#lengths[@]} != 8 )); then
    echo "scan: FAIL $chains lists ${#lengths[@]} chains, not 8"
    exit 1
fi
echo "scan: chain lengths ${lengths[*]}, output inverters ${inverters[*]}"

# Build cell models from the SS libraries
# Clock gates have no function in Liberty, so each gate master of the netlist gets the
# project's model under its own name.
for flavor in RVT LVT SLVT; do
    for group in AO_${flavor}_SS_nldm_211120 INVBUF_${flavor}_SS_nldm_220122 \
                 OA_${flavor}_SS_nldm_211120 SIMPLE_${flavor}_SS_nldm_211120; do
        zcat "$kit/lib/NLDM/asap7sc7p5t_$group.lib.gz" > "$work/lib/$group.lib"
    done
    cp "$kit/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib" "$work/lib/SEQ_$flavor.lib"
done
reads=$(for lib in "$work"/lib/*.lib; do printf 'read_liberty -ignore_miss_func %s; ' "$lib"; done)
yosys -q -l "$work/cells.log" -p "$reads write_verilog -noattr $work/cells.v"
for gate in $(grep -o '^ *ICG[A-Za-z0-9_]*' "$netlist" | sort -u); do
    sed "s/^module ICGx1_ASAP7_75t_R /module $gate /" rtl/models/ICGx1_ASAP7_75t_R.v
done > "$work/clock_gates.v"
echo "scan: $(grep -c '^module' "$work/cells.v") cell models, $(grep -c '^module' "$work/clock_gates.v") clock gate models"

# Build and run the shift test
plusargs=()
for chain in "${!lengths[@]}"; do
    plusargs+=("+length$chain=${lengths[$chain]}" "+inverter$chain=${inverters[$chain]}")
done
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module scan_shift_tb \
    -Mdir "$work/obj" -o scan_shift_tb \
    "$work/cells.v" "$work/clock_gates.v" rtl/models/fakeram_256x64.v rtl/models/fakeram_32x46.v \
    "$netlist" scripts/scan_shift_sim_tb.sv > "$work/build.log" 2>&1 \
    || { tail -20 "$work/build.log"; echo "scan: FAIL the test did not build"; exit 1; }
"$work/obj/scan_shift_tb" "${plusargs[@]}" +verilator+rand+reset+2 | tee "$work/run.log"
if grep -q "^scan: FAIL" "$work/run.log" || ! grep -q "^scan: PASS" "$work/run.log"; then
    exit 1
fi
