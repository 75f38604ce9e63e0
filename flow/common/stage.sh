#!/bin/sh
# Run a flow stage only when the content of its inputs or its command changed
# usage: stage.sh OUTPUT INPUT... -- COMMAND...

set -eu

output=$1
shift
inputs=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    inputs="$inputs $1"
    shift
done
if [ $# -lt 2 ]; then
    echo "stage.sh: no command for $output" >&2
    exit 2
fi
shift

# A missing input stops the stage here
for input in $inputs; do
    if [ ! -f "$input" ]; then
        echo "stage.sh: missing input $input for $output" >&2
        exit 1
    fi
done

# File dates are not used, because a checkout or a copy resets them.
digest=$( { printf '%s\n' "$*"; sha256sum $inputs; } | sha256sum | cut -d ' ' -f 1)
record=$output.inputs.sha256

if [ -f "$output" ] && [ -f "$record" ] && [ "$(cat "$record")" = "$digest" ]; then
    echo "stage.sh: $output is up to date"
    exit 0
fi

rm -f "$record"
mkdir -p "$(dirname "$output")"
"$@"
if [ ! -f "$output" ]; then
    echo "stage.sh: $output was not written" >&2
    exit 1
fi
echo "$digest" > "$record"
