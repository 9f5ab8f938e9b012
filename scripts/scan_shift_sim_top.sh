#!/usr/bin/env bash
# Scan shift simulation of the top
set -euo pipefail
cd "$(dirname "$0")/.."

top_netlist=${SCAN_TOP_NETLIST:?SCAN_TOP_NETLIST names the top netlist}
top_chains=${SCAN_TOP_CHAINS:?SCAN_TOP_CHAINS names the top stitching report}
bank_netlist=${SCAN_BANK_NETLIST:?SCAN_BANK_NETLIST names the partition netlist}
bank_chains=${SCAN_BANK_CHAINS:?SCAN_BANK_CHAINS names the partition stitching report}
work=${SCAN_WORK:?SCAN_WORK names a build folder}
kit=${PLATFORM_DIR:-build/kit/asap7}
models=(rtl/models/fakeregfile_64x64.v rtl/models/fakeram_256x64.v rtl/models/fakeram_32x46.v
        rtl/models/ICGx1_ASAP7_75t_R.v)
for file in "$top_netlist" "$top_chains" "$bank_netlist" "$bank_chains" "${models[@]}"; do
    if [[ ! -s $file ]]; then
        echo "scan: FAIL $file is missing or empty"
        exit 1
    fi
done
start=$SECONDS
rm -rf "$work"
mkdir -p "$work/lib"
echo "scan: top $top_netlist"
echo "scan: partition $bank_netlist"

# Read a stitching report's table into lengths and inverters
# The table ends at the first blank line, and every line before it must be a comment or a
# chain numbered from the given first one.
read_chains() {
    local report=$1 first=$2 chain length inverter rest
    lengths=()
    inverters=()
    while IFS= read -r line; do
        [[ -z $line ]] && break
        [[ $line == "#"* ]] && continue
        read -r chain length inverter rest <<< "$line"
        if [[ $chain != "$((first + ${#lengths[@]}))" || ! $length =~ ^[1-9][0-9]*$ ||
              ! $inverter =~ ^(yes|no)$ || -z $rest ]]; then
            echo "scan: FAIL unreadable line in $report: $line"
            exit 1
        fi
        lengths+=("$length")
        inverters+=("$([[ $inverter == yes ]] && echo 1 || echo 0)")
    done < "$report"
    if (( ${#lengths[@]} != 8 )); then
        echo "scan: FAIL $report lists ${#lengths[@]} chains from $first, not 8"
        exit 1
    fi
}

read_chains "$bank_chains" 0
bank_lengths=("${lengths[@]}")
bank_inverters=("${inverters[@]}")
echo "scan: partition chains 0-7, lengths ${bank_lengths[*]}, output inverters ${bank_inverters[*]}"
read_chains "$top_chains" 32
top_lengths=("${lengths[@]}")
top_inverters=("${inverters[@]}")
echo "scan: top chains 32-39, lengths ${top_lengths[*]}, output inverters ${top_inverters[*]}"

# Trace each partition chain to the top's pins through buffers and inverters
# Each line of the map gives a top chain, the partition instance and chain it passes
# through and the number of inverters on the way in and out.
python3 - "$top_netlist" > "$work/map.txt" <<'EOF' || trace_failed=1
import re
import sys

# Split the netlist into statements of tokens
text = open(sys.argv[1]).read()
text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
text = re.sub(r"//[^\n]*", " ", text)
token = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
statements = [[]]
for item in token.findall(text):
    statements[-1].append(item)
    if item == ";":
        statements.append([])

# Read the declarations, assignments and instances
# A net expression becomes a list of bit names, most significant first.
widths = {}
directions = {}
instances = []
aliases = []

def bits(tokens, position):
    if tokens[position] == "{":
        result = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            part, position = bits(tokens, position)
            result += part
        return result, position + 1
    name = tokens[position]
    position += 1
    if "'" in name:
        return ["constant"] * int(name.split("'")[0]), position
    if position < len(tokens) and tokens[position] == "[":
        high = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            low = int(tokens[position + 3])
            position += 5
        else:
            low = high
            position += 3
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)], position
    if name in widths and widths[name] is not None:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)], position
    return [name], position

for tokens in statements:
    if not tokens or tokens[0] in ("module", "endmodule"):
        continue
    if tokens[0] in ("input", "output", "inout", "wire"):
        span = None
        position = 1
        if tokens[1] == "[":
            span = (int(tokens[2]), int(tokens[4]))
            position = 6
        for name in tokens[position:-1]:
            if name != ",":
                widths[name] = span
                if tokens[0] != "wire":
                    directions[name] = tokens[0]
        continue
    if tokens[0] == "assign":
        left, position = bits(tokens, 1)
        right, position = bits(tokens, position + 1)
        aliases += list(zip(left, right))
        continue
    master, name = tokens[0], tokens[1]
    pins = {}
    position = 3
    while tokens[position] != ")":
        if tokens[position] == ",":
            position += 1
            continue
        pin = tokens[position + 1]
        if tokens[position + 3] == ")":
            pins[pin] = []
            position += 4
        else:
            pins[pin], position = bits(tokens, position + 3)
            position += 1
    instances.append((master, name, pins))

# Index the buffers and inverters by net, and every pin by net
buffer = re.compile(r"^(BUF|HB\d|INV)")
driven_by = {}
loads = {}
users = {}
for master, name, pins in instances:
    for pin, nets in pins.items():
        for net in nets:
            users.setdefault(net, []).append(f"{name}/{pin}")
    if buffer.match(master) and len(pins.get("A", [])) == 1 and len(pins.get("Y", [])) == 1:
        inverting = master.startswith("INV")
        driven_by[pins["Y"][0]] = (pins["A"][0], inverting, name)
        loads.setdefault(pins["A"][0], []).append((pins["Y"][0], inverting))
for left, right in aliases:
    driven_by[left] = (right, False, "assign")
    loads.setdefault(right, []).append((left, False))

def port_bit(net, port):
    match = re.fullmatch(rf"{port}\[(\d+)\]", net)
    return int(match.group(1)) if match and directions.get(port) else None

# Follow a net back to a scan_in pin, and forward to every scan_out pin it reaches
def trace_in(net):
    inversions = 0
    for _ in range(1000):
        index = port_bit(net, "scan_in")
        if index is not None:
            return index, inversions, ""
        if net not in driven_by:
            return None, 0, f"net {net} on {', '.join(users.get(net, [])) or 'nothing'}"
        net, inverting, _ = driven_by[net]
        inversions += inverting
    return None, 0, f"a loop of buffers at {net}"

def trace_out(net):
    reached = []
    front = [(net, 0)]
    for _ in range(1000):
        if not front:
            break
        following = []
        for current, inversions in front:
            index = port_bit(current, "scan_out")
            if index is not None:
                reached.append((index, inversions))
            following += [(load, inversions + inverting) for load, inverting in loads.get(current, [])]
        front = following
    return reached

# Map each partition chain to its pins
banks = sorted((name, pins) for master, name, pins in instances if master == "l1d_bank")
print(f"scan: {len(instances)} instances, {len(banks)} partitions: {' '.join(name for name, _ in banks)}")
problems = []
if len(banks) != 4:
    problems.append(f"{len(banks)} partition instances, not 4")
seen = {}
for name, pins in banks:
    chains_in = pins.get("scan_in", [])
    chains_out = pins.get("scan_out", [])
    if len(chains_in) != 8 or len(chains_out) != 8:
        problems.append(f"{name} has {len(chains_in)} scan_in and {len(chains_out)} scan_out bits connected, not 8")
        continue
    for chain in range(8):
        pin_in, inversions_in, note = trace_in(chains_in[7 - chain])
        if pin_in is None:
            problems.append(f"{name} scan_in[{chain}] is not driven from a scan_in pin through buffers: {note}")
            continue
        reached = trace_out(chains_out[7 - chain])
        if len(reached) != 1:
            problems.append(f"{name} scan_out[{chain}] reaches {len(reached)} scan_out pins through buffers, not 1")
            continue
        pin_out, inversions_out = reached[0]
        if pin_out != pin_in:
            problems.append(f"{name} chain {chain} runs from scan_in[{pin_in}] to scan_out[{pin_out}]")
            continue
        if pin_in in seen:
            problems.append(f"scan_in[{pin_in}] feeds both {seen[pin_in]} and {name} chain {chain}")
            continue
        seen[pin_in] = f"{name} chain {chain}"
        print(f"map {pin_in} {name} {chain} {inversions_in} {inversions_out}")
for problem in problems:
    print(f"scan: FAIL {problem}")
sys.exit(1 if problems else 0)
EOF
if [[ -n ${trace_failed:-} ]]; then
    grep "^scan:" "$work/map.txt" || true
    grep -q "^scan: FAIL" "$work/map.txt" || echo "scan: FAIL the trace of $top_netlist stopped"
    exit 1
fi

# Set each top chain's length and inversions outside its flops
grep "^scan:" "$work/map.txt"
declare -A lengths_by_pin inverters_by_pin
while read -r tag pin bank chain inversions_in inversions_out; do
    [[ $tag == map ]] || continue
    lengths_by_pin[$pin]=${bank_lengths[$chain]}
    inverters_by_pin[$pin]=$(( (bank_inverters[chain] + inversions_in + inversions_out) % 2 ))
    echo "scan: scan_in[$pin] -> $bank chain $chain -> scan_out[$pin]," \
         "$inversions_in inverters in, $inversions_out out"
done < "$work/map.txt"
for chain in "${!top_lengths[@]}"; do
    pin=$((32 + chain))
    if [[ -n ${lengths_by_pin[$pin]:-} ]]; then
        echo "scan: FAIL scan_in[$pin] feeds a partition and a chain of the top"
        exit 1
    fi
    lengths_by_pin[$pin]=${top_lengths[$chain]}
    inverters_by_pin[$pin]=${top_inverters[$chain]}
done
plusargs=()
for pin in $(seq 0 39); do
    if [[ -z ${lengths_by_pin[$pin]:-} ]]; then
        echo "scan: FAIL scan_in[$pin] reaches no chain"
        exit 1
    fi
    plusargs+=("+length$pin=${lengths_by_pin[$pin]}" "+inverter$pin=${inverters_by_pin[$pin]}")
done
echo "scan: 40 chains mapped to the pins"

# Build cell models from the SS libraries
# Clock gates have no function in Liberty, so each gate master of the netlists gets the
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
for gate in $(cat "$top_netlist" "$bank_netlist" | grep -o '^ *ICG[A-Za-z0-9_]*' | sort -u); do
    sed "s/^module ICGx1_ASAP7_75t_R /module $gate /" rtl/models/ICGx1_ASAP7_75t_R.v
done > "$work/clock_gates.v"

# Give empty modules to the cells without pins
# A netlist written before the final stage still holds tap cells, which no library models.
for cell in $(cat "$top_netlist" "$bank_netlist" | sed -n 's/^ *\([A-Za-z0-9_]*\) [^ ]* *();$/\1/p' | sort -u); do
    grep -q "^module $cell(" "$work/cells.v" || printf 'module %s ();\nendmodule\n' "$cell"
done > "$work/empty_cells.v"
echo "scan: $(grep -c '^module' "$work/cells.v") cell models, $(grep -c '^module' "$work/clock_gates.v")" \
     "clock gate models, $(grep -c '^module' "$work/empty_cells.v") empty cells"

# Build and run the shift test
echo "scan: building the test"
verilator --binary --timing -j 8 -Wno-fatal -Wno-lint -Wno-style --top-module scan_shift_top_tb \
    -Mdir "$work/obj" -o scan_shift_top_tb \
    "$work/cells.v" "$work/clock_gates.v" "$work/empty_cells.v" "${models[@]:0:3}" \
    "$bank_netlist" "$top_netlist" scripts/scan_shift_sim_top_tb.sv > "$work/build.log" 2>&1 \
    || { tail -20 "$work/build.log"; echo "scan: FAIL the test did not build"; exit 1; }
echo "scan: built in $((SECONDS - start)) s"
status=0
"$work/obj/scan_shift_top_tb" "${plusargs[@]}" +verilator+rand+reset+2 | tee "$work/run.log" || status=1
echo "scan: $((SECONDS - start)) s in all"
if (( status )) || grep -q "^scan: FAIL" "$work/run.log" || ! grep -q "^scan: PASS" "$work/run.log"; then
    grep -q "^scan: FAIL" "$work/run.log" || echo "scan: FAIL the test stopped before its verdict"
    exit 1
fi
