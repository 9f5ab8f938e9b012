#!/usr/bin/env bash
# Stage checksums of both levels' layouts
set -euo pipefail

build=${1:-build}
echo "# Written by scripts/stage_checksums.sh from $build: sha256 of each stage's database and final files"
echo "# A GDS carries the date it was streamed, so its sum differs between rebuilds of the same layout"
for level in l1d_bank l1d; do
    results=$build/$level/results/asap7/$level/base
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
