#!/usr/bin/env bash
# Stage runner with content stamps
set -euo pipefail

stamp=$1
inputs=$2
extra=$3
shift 4

# Hash the inputs by content
digest=$( { for file in $inputs; do
              echo "== $file"
              if [ -e "$file" ]; then sha256sum < "$file"; else echo missing; fi
            done
            echo "== settings $extra"; } | sha256sum | cut -d' ' -f1 )

name=$(basename "$stamp")
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
    echo "stage $name: inputs unchanged, kept"
    exit 0
fi

# Stamp nothing in a dry run of make
# make -n still runs a line that calls make, so the stage would be stamped as built.
flags=${MAKEFLAGS%% *}
case $flags in
    -*|*=*) ;;
    *n*) echo "stage $name: would run"; "$@"; exit 0 ;;
esac

# Run the stage and stamp it only if it passes
echo "stage $name: running"
rm -f "$stamp"
mkdir -p "$(dirname "$stamp")"
start=$(date +%s)
"$@"
echo "$digest" > "$stamp"
echo "stage $name: done in $(( $(date +%s) - start )) s"
