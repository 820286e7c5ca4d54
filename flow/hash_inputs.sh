#!/bin/sh
# Content stamp of a stage's inputs
set -eu

stamp=$1
shift
mkdir -p "$(dirname "$stamp")"

# List the hash of each file, then the settings after --
listing=$(mktemp)
trap 'rm -f "$listing"' EXIT
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    if [ ! -f "$1" ]; then
        echo "hash_inputs: missing input $1" >&2
        exit 1
    fi
    printf '%s %s\n' "$(sha256sum < "$1" | cut -c1-64)" "$1" >> "$listing"
    shift
done
if [ $# -gt 0 ]; then
    shift
    printf 'settings %s\n' "$*" >> "$listing"
fi

# Rewrite the stamp only for new contents or settings
# Make then redoes a stage when what it reads has changed, never for a date alone.
if [ -f "$stamp" ] && cmp -s "$listing" "$stamp"; then
    exit 0
fi
cp "$listing" "$stamp"
echo "inputs changed: $stamp"
