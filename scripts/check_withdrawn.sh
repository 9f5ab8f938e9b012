#!/usr/bin/env bash
# Withdrawn macro check
set -uo pipefail

withdrawn=${WITHDRAWN_MACRO:-fakeram_256x128}

if [[ $# -eq 0 ]]; then
    echo "usage: $0 PATH..." >&2
    echo "Checks netlists, databases, libraries and library lists under each PATH for $withdrawn." >&2
    exit 2
fi

findings=0
errors=0
checked=0
declare -A reached

report() {
    echo "withdrawn: $*"
    findings=$((findings + 1))
}

# Print the lines of a text file, or of a gzip file, that name the macro
scan_text() {
    local file=$1 line
    if [[ $file == *.gz ]]; then
        while IFS= read -r line; do
            report "$file:${line%%:*}: ${line#*:}"
        done < <(gzip -cd -- "$file" | grep -nF -- "$withdrawn" | cut -c1-160)
    else
        while IFS= read -r line; do
            report "$file:${line%%:*}: ${line#*:}"
        done < <(grep -nF -- "$withdrawn" "$file" | cut -c1-160)
    fi
}

# Print the byte offsets at which a binary database holds the name
scan_bytes() {
    local file=$1 offset
    while IFS= read -r offset; do
        report "$file: byte ${offset%%:*}: $withdrawn"
    done < <(grep -aboF -- "$withdrawn" "$file" | head -20)
}

# Tell whether a file that a list names holds the macro
holds_macro() {
    local file=$1
    if [[ -z ${reached[$file]+set} ]]; then
        reached[$file]=0
        if [[ $file == *"$withdrawn"* ]]; then
            reached[$file]=1
        elif [[ $file == *.gz ]]; then
            gzip -cd -- "$file" 2>/dev/null | grep -qF -- "$withdrawn" && reached[$file]=1
        else
            grep -qaF -- "$withdrawn" "$file" && reached[$file]=1
        fi
    fi
    [[ ${reached[$file]} == 1 ]]
}

# Follow the LEF, Liberty, GDS and Verilog paths that a list names
scan_list() {
    local file=$1 base number path target
    base=$(dirname -- "$file")
    while IFS=: read -r number path; do
        for target in "$path" "$base/$path"; do
            if [[ -f $target ]]; then
                if holds_macro "$(readlink -f -- "$target")"; then
                    report "$file:$number: reaches $target"
                fi
                break
            fi
        done
    done < <(grep -noE "[^][:space:]\"'=,;{}()<>]+\.(lef|tlef|lib|lib\.gz|gds|gds\.gz|oas|v|sv|db)\b" "$file")
}

check_file() {
    local file=$1
    checked=$((checked + 1))
    case $file in
        *.odb|*.gds|*.oas|*.db)
            scan_bytes "$file" ;;
        *.odb.gz|*.gds.gz|*.oas.gz|*.def.gz|*.v.gz|*.lib.gz|*.lef.gz)
            scan_text "$file" ;;
        *.mk|*.tcl|*.cfg|*.f|*.lst|*.list|*.txt|*.json|*.yaml|*.yml|*.lyt|*.sdc|*.sh)
            scan_text "$file"
            scan_list "$file" ;;
        *)
            if grep -qI . "$file" 2>/dev/null || [[ ! -s $file ]]; then
                scan_text "$file"
            else
                scan_bytes "$file"
            fi ;;
    esac
}

# Files under a folder that are netlists, databases, libraries or lists
candidates() {
    find -L "$1" -type f \( \
        -name '*.v' -o -name '*.sv' -o -name '*.vg' -o -name '*.v.gz' \
        -o -name '*.def' -o -name '*.def.gz' -o -name '*.odb' -o -name '*.odb.gz' \
        -o -name '*.gds' -o -name '*.gds.gz' -o -name '*.oas' -o -name '*.oas.gz' -o -name '*.db' \
        -o -name '*.lef' -o -name '*.tlef' -o -name '*.lef.gz' -o -name '*.lib' -o -name '*.lib.gz' \
        -o -name '*.mk' -o -name '*.tcl' -o -name '*.cfg' -o -name '*.f' -o -name '*.lst' -o -name '*.list' \
        -o -name '*.txt' -o -name '*.json' -o -name '*.yaml' -o -name '*.yml' -o -name '*.lyt' -o -name '*.sdc' \
        \) -print0 2>/dev/null | sort -z
}

for root in "$@"; do
    if [[ ! -e $root ]]; then
        echo "withdrawn: $root: missing, so it was not checked" >&2
        errors=$((errors + 1))
        continue
    fi

    if [[ -f $root ]]; then
        echo "withdrawn: checking $root"
        check_file "$root"
        continue
    fi

    # Check the folder's listing, links included
    echo "withdrawn: checking the listing and files of $root"
    while IFS= read -r -d '' entry; do
        report "$entry: listed"
    done < <(find "$root" \( -name "*$withdrawn*" -o -lname "*$withdrawn*" \) -print0 2>/dev/null)

    while IFS= read -r -d '' file; do
        check_file "$file"
    done < <(candidates "$root")
done

echo "withdrawn: $checked files checked, $findings findings, $errors paths missing"
if (( findings > 0 || errors > 0 )); then
    echo "withdrawn: FAIL ($withdrawn is named or reached, or a path could not be checked)"
    exit 1
fi
echo "withdrawn: PASS"
