#!/usr/bin/env bash
# Test of the kept register list
set -u

folder=$(mktemp -d)
trap 'rm -rf "$folder"' EXIT
script=$(dirname "$0")/kept_registers.py
passed=0
failed=0

# Write a record with the given body lines
record() {
    local file=$1
    shift
    printf '# generated-by: gatesyn 0.19.0\n# source\tfate\tinstance\tpin\tpolarity\tdetail\n' > "$file"
    for line in "$@"; do
        printf '%b\n' "$line" >> "$file"
    done
}

# Judge one case by exit code and expected lines
check() {
    local name=$1 expected_exit=$2
    shift 2
    python3 "$script" "$folder/keep.tsv" "$folder/free.tsv" > "$folder/out.txt" 2>&1
    local code=$?
    local good=1
    if [ "$code" -ne "$expected_exit" ]; then
        good=0
    fi
    for line in "$@"; do
        grep -qF -- "$line" "$folder/out.txt" || good=0
    done
    if [ "$good" -eq 1 ]; then
        echo "kept_registers_test: $name: pass"
        passed=$((passed + 1))
    else
        echo "kept_registers_test: $name: FAIL (exit $code)"
        sed 's/^/    /' "$folder/out.txt"
        failed=$((failed + 1))
    fi
}

# Constant, equal and complement bits are listed
record "$folder/keep.tsv" \
    'u_a.word[0]\tkept\tu_a.word[0]$_DFF_P_\tQ\tsame\t-' \
    'u_a.word[1]\tkept\tu_a.word[1]$_DFF_P_\tQ\tsame\t-' \
    'u_a.copy[0]\tkept\tu_a.copy[0]$_DFF_P_\tQ\tsame\t-' \
    'u_a.copy[1]\tkept\tu_a.copy[1]$_DFF_P_\tQ\tsame\t-' \
    'u_b.flag\tkept\tu_b.flag$_DFF_P_\tQ\tsame\t-' \
    'u_b.low\tkept\tu_b.low$_DFF_P_\tQ\tsame\t-' \
    'u_b.unread\tremoved\t-\t-\t-\tunused'
record "$folder/free.tsv" \
    'u_a.word[0]\tkept\tu_a.word[0]$_DFF_P_\tQ\tsame\t-' \
    'u_a.word[1]\tkept\tu_a.word[1]$_DFF_P_\tQ\tsame\t-' \
    'u_a.copy[0]\tmerged\tu_a.word[0]$_DFF_P_\tQ\tsame\tu_a.word[0]' \
    'u_a.copy[1]\tmerged\tu_a.word[1]$_DFF_P_\tQ\tsame\tu_a.word[1]' \
    'u_b.flag\tmerged\tu_a.word[0]$_DFF_P_\tQ\tinverted\tu_a.word[0]' \
    'u_b.low\tremoved\t-\t-\t-\tconstant 1' \
    'u_b.unread\tremoved\t-\t-\t-\tunused'
check "causes listed" 0 "4 register bits are kept only" "u_a.copy[1:0] -> u_a.word[1:0]" \
    "complement of" "constant 1             u_b.low"

# No difference gives an empty list
record "$folder/free.tsv" \
    'u_a.word[0]\tkept\tu_a.word[0]$_DFF_P_\tQ\tsame\t-' \
    'u_a.word[1]\tkept\tu_a.word[1]$_DFF_P_\tQ\tsame\t-' \
    'u_a.copy[0]\tkept\tu_a.copy[0]$_DFF_P_\tQ\tsame\t-' \
    'u_a.copy[1]\tkept\tu_a.copy[1]$_DFF_P_\tQ\tsame\t-' \
    'u_b.flag\tkept\tu_b.flag$_DFF_P_\tQ\tsame\t-' \
    'u_b.low\tkept\tu_b.low$_DFF_P_\tQ\tsame\t-' \
    'u_b.unread\tremoved\t-\t-\t-\tunused'
check "none left" 0 "0 register bits are kept only"

# A short line fails
record "$folder/free.tsv" 'u_a.word[0]\tkept'
check "short line" 1 "fields, not 6"

# A kept bit that the free record leaves out fails
record "$folder/free.tsv" 'u_a.word[0]\tkept\tu_a.word[0]$_DFF_P_\tQ\tsame\t-'
check "bit left out" 1 "not in the free record"

# An unknown fate fails
record "$folder/free.tsv" \
    'u_a.word[0]\tkept\tu_a.word[0]$_DFF_P_\tQ\tsame\t-' \
    'u_a.word[1]\tmoved\t-\t-\t-\tretiming' \
    'u_a.copy[0]\tkept\tu_a.copy[0]$_DFF_P_\tQ\tsame\t-' \
    'u_a.copy[1]\tkept\tu_a.copy[1]$_DFF_P_\tQ\tsame\t-' \
    'u_b.flag\tkept\tu_b.flag$_DFF_P_\tQ\tsame\t-' \
    'u_b.low\tkept\tu_b.low$_DFF_P_\tQ\tsame\t-' \
    'u_b.unread\tremoved\t-\t-\t-\tunused'
check "unknown fate" 1 "unknown fate 'moved'"

# An empty record fails
: > "$folder/free.tsv"
check "empty record" 1 "no head line"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
