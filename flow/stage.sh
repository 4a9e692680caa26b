#!/usr/bin/env bash
# Content-keyed flow stage
set -euo pipefail

name=$1
key=$2
shift 2
record=build/ddm/keys/$name

if [ -f "$record" ] && [ "$(cat "$record")" = "$key" ]; then
    echo "$name: inputs unchanged since the last good run ($key)"
    exit 0
fi

# forget the old key first, so that a failed run is redone, and the keys of the stages named in STAGE_FORGET, which
# read what this stage writes
mkdir -p "$(dirname "$record")"
rm -f "$record"
for later in ${STAGE_FORGET:-}; do
    rm -f "build/ddm/keys/$later"
done
unset STAGE_FORGET
echo "$name: running ($key)"
"$@"
echo "$key" >"$record"
echo "$name: done"
