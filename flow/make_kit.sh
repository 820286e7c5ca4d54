#!/bin/sh
# Memory kit copy without the withdrawn macro
set -eu

source_dir=${PDK_ROOT:?}/ihp-sg13g2/libs.ref/sg13g2_sram
kit_dir=${1:?usage: make_kit.sh KIT_DIR}
withdrawn=RM_IHPSG13_1P_2048x64_c2_bm_bist

# Copy the memory set afresh
echo "kit: copying $source_dir to $kit_dir/sg13g2_sram"
rm -rf "$kit_dir/sg13g2_sram"
mkdir -p "$kit_dir"
cp -R "$source_dir" "$kit_dir/sg13g2_sram"

# Remove every view of the withdrawn macro
found=$(find "$kit_dir/sg13g2_sram" -name "$withdrawn*")
if [ -z "$found" ]; then
    echo "kit: no view of $withdrawn found in $source_dir" >&2
    exit 1
fi
for file in $found; do
    echo "kit: removing ${file#$kit_dir/}"
    rm -f "$file"
done

# Check that the removal is the only difference
difference=$(diff -rq "$source_dir" "$kit_dir/sg13g2_sram" | grep -v "^Only in $source_dir/[a-z]*: $withdrawn" || true)
if [ -n "$difference" ]; then
    echo "kit: copy differs from the kit beyond the withdrawn macro:" >&2
    echo "$difference" >&2
    exit 1
fi
if grep -rlq "MACRO $withdrawn\|cell *( *\"\?$withdrawn\|module $withdrawn" "$kit_dir/sg13g2_sram"; then
    echo "kit: $withdrawn is still defined in the copy" >&2
    exit 1
fi
echo "kit: $(find "$kit_dir/sg13g2_sram" -type f | wc -l) files, $withdrawn withdrawn"
