#!/bin/sh
# Start check of an ECO
set -eu

checksums=$1
folder=$2

# Compare each listed file with its committed checksum
checked=0
failed=0
while read -r sum name; do
    case "$sum" in
        ''|'#'*) continue ;;
    esac
    if [ ! -f "$folder/$name" ]; then
        echo "eco-start: FAIL $folder/$name is missing"
        failed=$((failed + 1))
        continue
    fi
    built=$(sha256sum < "$folder/$name" | cut -c1-64)
    if [ "$built" != "$sum" ]; then
        echo "eco-start: FAIL $name differs from the released start: $built, committed $sum"
        failed=$((failed + 1))
    else
        echo "eco-start: $name matches the released start ($sum)"
    fi
    checked=$((checked + 1))
done < "$checksums"

if [ "$checked" -eq 0 ]; then
    echo "eco-start: FAIL $checksums lists no file"
    exit 1
fi
if [ "$failed" -ne 0 ]; then
    echo "eco-start: FAIL, the rebuilt start is not the released database, so no edit is made"
    exit 1
fi
echo "eco-start: pass, $checked files match"
