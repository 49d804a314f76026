#!/usr/bin/env bash
# Withdrawn SRAM test
set -uo pipefail

build=$1
withdrawn=sky130_sram_2kbyte_1rw1r_32x512_8
failures=0

# Synthesize the block once with each SRAM
for size in 256 512; do
    folder=$build/$size
    mkdir -p "$folder"
    echo "{\"top\": \"pca\", \"files\": [\"tests/withdrawn_macro/pca_$size.sv\"]}" > "$folder/design.json"
    echo "withdrawn macro test: building the block with one ${size}x32 SRAM"
    make --no-print-directory synth DESIGN_JSON="$folder/design.json" BUILD="$folder" NUM_CORES=2 \
        > "$folder/build.log" 2>&1
    status[$size]=$?
done

# Expect the current SRAM to build
if [ "${status[256]}" -eq 0 ]; then
    echo "withdrawn macro test: ok   the 256x32 SRAM builds"
else
    echo "withdrawn macro test: FAIL the 256x32 SRAM does not build, see $build/256/build.log"
    failures=$((failures + 1))
fi

# Expect the withdrawn SRAM to stop the build by name
if [ "${status[512]}" -ne 0 ] && grep -q "$withdrawn" "$build/512/build.log"; then
    echo "withdrawn macro test: ok   the 512x32 SRAM stops the build"
else
    echo "withdrawn macro test: FAIL the 512x32 SRAM was not refused, see $build/512/build.log"
    failures=$((failures + 1))
fi

echo "$(( 2 - failures )) passed, $failures failed"
[ "$failures" -eq 0 ]
