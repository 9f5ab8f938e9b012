#!/usr/bin/env bash
# ASAP7 run-time kit copy
set -euo pipefail
cd "$(dirname "$0")/.."

withdrawn=fakeram_256x128
source_dir=${KIT_SOURCE:-${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7}
target_dir=${1:-build/kit/asap7}

# GDS cells with no layout that the merge may accept: the project's three memory macros
gds_allow_empty='(fakeram_256x64|fakeram_32x46|fakeregfile_64x64)'

if [[ ! -f $source_dir/config.mk ]]; then
    echo "kit: no platform at $source_dir" >&2
    exit 1
fi

# Build a fresh copy beside the current one, which other runs may be reading
echo "kit: copying $source_dir to $target_dir"
final_dir=$target_dir
target_dir=$final_dir.new.$$
trap 'rm -rf "$target_dir"' EXIT
mkdir -p "$target_dir"
source_dir=$(cd "$source_dir" && pwd -P)

removed=0
copied=0
linked=0
while IFS= read -r -d '' path; do
    relative=${path#"$source_dir"/}
    if [[ -d $path ]]; then
        mkdir -p "$target_dir/$relative"
        continue
    fi

    # Drop the withdrawn macro's own views
    if [[ $relative == *"$withdrawn"* ]]; then
        echo "kit: removed $relative"
        removed=$((removed + 1))
        continue
    fi

    # Copy text files that mention it, without those lines
    if grep -qF "$withdrawn" "$path"; then
        grep -vF "$withdrawn" "$path" > "$target_dir/$relative"
        echo "kit: copied $relative without $(grep -cF "$withdrawn" "$path") mention(s)"
        copied=$((copied + 1))
        continue
    fi

    ln -s "$path" "$target_dir/$relative"
    linked=$((linked + 1))
done < <(find "$source_dir" -mindepth 1 -print0 | sort -z)

# Narrow the empty-GDS pattern, which matched every fakeram
config=$target_dir/config.mk
rm -f "$config"
sed -e "s/^export GDS_ALLOW_EMPTY ?= fakeram\.\*\$/export GDS_ALLOW_EMPTY ?= $gds_allow_empty/" \
    "$source_dir/config.mk" > "$config"
if ! grep -qF "GDS_ALLOW_EMPTY ?= $gds_allow_empty" "$config"; then
    echo "kit: config.mk has no stock GDS_ALLOW_EMPTY line to narrow" >&2
    exit 1
fi
echo "kit: copied config.mk with GDS_ALLOW_EMPTY = $gds_allow_empty"
copied=$((copied + 1))

# Confirm that nothing in the copy names the macro
if find -L "$target_dir" -name "*$withdrawn*" | grep -q . \
    || grep -rlF "$withdrawn" -R "$target_dir" > /dev/null; then
    echo "kit: $withdrawn is still present in $target_dir" >&2
    exit 1
fi

echo "kit: $linked linked, $copied copied, $removed removed"

# Keep the current copy if nothing changed, else swap the new one in
if [[ -d $final_dir ]] && diff -rq --no-dereference "$final_dir" "$target_dir" > /dev/null 2>&1; then
    echo "kit: $final_dir is up to date"
else
    if [[ -e $final_dir ]]; then
        mv "$final_dir" "$final_dir.old.$$"
    fi
    mv "$target_dir" "$final_dir"
    rm -rf "$final_dir.old.$$"
    echo "kit: ready at $final_dir"
fi
