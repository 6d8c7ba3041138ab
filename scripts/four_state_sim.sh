#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

flow_home=${FLOW_HOME:-/opt/orfs/flow}
# each configuration writes under its own checks folder
build=${FOUR_STATE_BUILD:-build/checks}
time_limit=${FOUR_STATE_TIME_LIMIT:-1800}

fail() {
    echo "FOUR-STATE FAIL: $*"
    exit 1
}

# The kit ships cell models for RVT only, so each model is repeated for the LVT and SLVT
# names. Its clock gates are left out for the bench's own model, because Icarus cannot
# elaborate them, and its edge-sensitive ifnone paths are dropped for the same reason.
# Flop outputs get 10 ps of delay, so that a flop behind more clock buffers than its
# neighbour still takes the neighbour's old value.
cell_models() {
    local output=$1
    local folder=$flow_home/platforms/asap7/verilog/stdcell
    local sources=("$folder"/asap7sc7p5t_*.v "$folder"/empty.v)
    [ -f "${sources[0]}" ] || fail "no cell models in $folder"
    mkdir -p "$(dirname "$output")"
    awk '
        BEGIN { print "`timescale 1ns/10ps"; split("R L SL", flavour, " ") }
        /^primitive / { name = $2; sub(/\(.*/, "", name); keep = !(name in primitives); primitives[name] = 1; inside = "primitive" }
        /^module / { inside = "module"; text = ""; sequential = ($2 ~ /^(DFF|SDF|DHL|DLL)/); gate = ($2 ~ /^ICG/) }
        /^[ \t]*ifnone \((posedge|negedge)/ { next }
        inside == "module" && sequential { sub(/^[ \t]*buf \(/, "\tbuf #(0.01) (") }
        inside == "primitive" && keep { print }
        inside == "module" { text = text $0 "\n" }
        /^endprimitive/ { inside = "" }
        /^endmodule/ {
            inside = ""
            if (gate) next
            for (i = 1; i <= 3; i++) {
                copy = text
                gsub(/_ASAP7_75t_R/, "_ASAP7_75t_" flavour[i], copy)
                printf "%s", copy
            }
        }
    ' "${sources[@]}" > "$output.$$"
    mv "$output.$$" "$output"
}

if [ "${1:-}" = "cells" ] && [ $# -eq 2 ]; then
    cell_models "$2"
    exit 0
fi
if [ $# -gt 1 ]; then
    echo "usage: $0 [NETLIST] | cells OUTPUT"
    exit 1
fi

# design sources: the RTL, or a netlist with the kit's cells
if [ $# -eq 0 ]; then
    name=rtl
    design=("${FOUR_STATE_RTL:-rtl}"/*.sv)
else
    [ -f "$1" ] || fail "$1: no such file"
    name=$(basename "$1" | sed 's/\.s\?v$//')
    cell_models "$build/cells/asap7_cells.v"
    design=("$1" "$build/cells/asap7_cells.v")
fi
command -v iverilog >/dev/null || fail "iverilog is not installed"
run=$build/four_state/$name
mkdir -p "$run"

echo "four-state simulation of $name in $run"
status=0
timeout "$time_limit" iverilog -g2012 -s xbar_four_state_tb -o "$run/sim.vvp" \
    tb/four_state/xbar_four_state_tb.sv tb/four_state/ICGx1_ASAP7_75t_L.sv rtl/models/*.sv "${design[@]}" \
    > "$run/compile.log" 2>&1 || status=$?
if [ $status -ne 0 ]; then
    grep -v "Timing checks are not supported" "$run/compile.log" | head -20 || true
    fail "iverilog could not build the simulation, status $status (log $run/compile.log)"
fi
timeout "$time_limit" vvp -n "$run/sim.vvp" > "$run/sim.log" 2>&1 || status=$?
grep -E "^(FOUR-STATE|note:)" "$run/sim.log" | head -40 || true
if [ $status -eq 124 ]; then
    fail "vvp stopped after $time_limit s"
elif [ $status -ne 0 ]; then
    fail "vvp exited with $status (log $run/sim.log)"
fi
if grep -q "^FOUR-STATE FAIL" "$run/sim.log" || ! grep -qx "FOUR-STATE PASS" "$run/sim.log"; then
    exit 1
fi
