#!/usr/bin/env bash
# Four-state reset check of the top
set -uo pipefail
cd "$(dirname "$0")/.."

rtl=${FOUR_STATE_RTL:-rtl}
work=${FOUR_STATE_DIR:-build/four_state}
bench=tb/l1d_four_state_tb.sv
log=$work/sim.log

# Check the inputs
for file in "$rtl/l1d_pkg.sv" "$rtl/l1d.sv" "$bench"; do
    if [[ ! -s $file ]]; then
        echo "four-state: FAIL $file is missing or empty"
        exit 1
    fi
done
if ! compgen -G "$rtl/models/*.v" > /dev/null; then
    echo "four-state: FAIL no macro models in $rtl/models"
    exit 1
fi
mkdir -p "$work"
rm -f "$log"

# Write the file list, package first
{
    echo "$rtl/l1d_pkg.sv"
    find "$rtl" -maxdepth 1 -name '*.sv' ! -name l1d_pkg.sv | sort
    find "$rtl/models" -maxdepth 1 -name '*.v' | sort
    echo "$bench"
} > "$work/files.f"
echo "four-state: $(wc -l < "$work/files.f") files from $rtl, log in $log"

# Build and run, and show the bench's progress as it comes
start=$SECONDS
make --no-print-directory four-state-sim FOUR_STATE_DIR="$work" 2>&1 \
    | tee "$log" | grep --line-buffered -E '^\[[0-9]+\]|^FOUR-STATE' | sed -u 's/^/    /'
code=${PIPESTATUS[0]}
echo "four-state: simulation ended with exit code $code after $((SECONDS - start)) s"

# Judge the run
verdict=$(grep -E '^FOUR-STATE (PASS|FAIL)' "$log" | tail -1)
if [[ -z $verdict ]]; then
    echo "four-state: FAIL the bench printed no verdict, see $log"
    tail -5 "$log" | sed 's/^/    /'
    exit 1
fi
if (( code != 0 )) || [[ $verdict != "FOUR-STATE PASS"* ]] || grep -q '^FOUR-STATE FAIL' "$log"; then
    echo "four-state: FAIL, see $log"
    exit 1
fi
echo "four-state: PASS"
