#!/usr/bin/env bash
# Stage checksums of both levels' layouts
set -euo pipefail

# Usage: stage_checksums.sh BUILD [NAME=RESULTS ...]; without NAME=RESULTS pairs, release 1.2's
# two levels. A pair names a results folder, relative to the checkout, and the label of its rows.
build=${1:-build}
shift || true
pairs=("$@")
if (( ${#pairs[@]} == 0 )); then
    pairs=("l1d_bank=$build/l1d_bank/results/asap7/l1d_bank/base" "l1d=$build/l1d/results/asap7/l1d/base")
fi
echo "# Written by scripts/stage_checksums.sh from $build: sha256 of each stage's database and final files"
echo "# A GDS carries the date it was streamed, so its sum differs between rebuilds of the same layout"
for pair in "${pairs[@]}"; do
    level=${pair%%=*}
    results=${pair#*=}
    if [[ ! -d $results ]]; then
        echo "stage_checksums: no results in $results" >&2
        exit 1
    fi
    echo "checksums: $level" >&2
    for file in "$results"/[1-6]_*.odb "$results"/6_final.def "$results"/6_final.v "$results"/6_final.gds "$results"/6_final.spef; do
        [[ -f $file ]] || { echo "stage_checksums: $file is missing" >&2; exit 1; }
        printf '%s  %s/%s\n' "$(sha256sum "$file" | cut -c1-64)" "$level" "$(basename "$file")"
    done
done
