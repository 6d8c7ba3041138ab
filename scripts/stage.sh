#!/bin/sh
# stage.sh NAME OUTPUT COMMAND INPUT...
# Runs COMMAND when the content of its inputs, or the command itself, differs from the
# last successful run recorded in build/flow/NAME.stamp, or when OUTPUT is missing.
set -eu
name=$1
output=$2
command=$3
shift 3
mkdir -p build/flow/logs
stamp=build/flow/$name.stamp
digest=$( { echo "$command"; for input in "$@"; do echo "$input"; cat "$input"; done; } | sha256sum | cut -d' ' -f1)
if [ -f "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
    echo "$name: inputs unchanged"
    exit 0
fi
rm -f "$stamp"
echo "$name: running, log in build/flow/logs/$name.log"
start=$(date +%s)
if ! sh -c "$command" >build/flow/logs/$name.log 2>&1; then
    tail -n 30 build/flow/logs/$name.log
    echo "$name: failed"
    exit 1
fi
[ -f "$output" ] || { echo "$name: $output was not written"; exit 1; }
echo "$digest" >"$stamp"
echo "$name: done in $(( $(date +%s) - start )) s"
