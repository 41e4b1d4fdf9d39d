#!/usr/bin/env bash
# Survivor latency measurement
# Usage: tests/latency/run.sh
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=build/checks/latency
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog
rtl=${RTL_DIR:-rtl}
time_limit=${LATENCY_SECONDS:-600}
mkdir -p "$build"

sources=(
    "$rtl/ime_pkg.sv" "$rtl"/lib/*.sv "$rtl"/engine/*.sv "$rtl"/top/*.sv
    "$kit/fakeram_256x128.v" "$kit/fakeram_256x64.v" macros/fakeregfile_128x64.v
    tests/latency/ime_kit_cells.sv tests/latency/ime_cache_model.sv tests/latency/ime_latency_tb.sv
)

# Build with light C++ optimization, which takes a fraction of the default's time and memory
options=(
    --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps
    --top-module ime_latency_tb -Mdir "$build/obj" -o ime_latency_tb
    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1"
)

# Rebuild only when a source or an option has changed
stamp=$(cat "${sources[@]}" <(echo "${options[*]}") <(verilator --version) | sha256sum | cut -d' ' -f1)
if [ -x "$build/obj/ime_latency_tb" ] && [ "$(cat "$build/stamp" 2>/dev/null)" = "$stamp" ]; then
    echo "latency: bench is up to date in $build/obj"
else
    echo "latency: building the bench with Verilator in $build/obj"
    rm -f "$build/stamp"
    start=$SECONDS
    if ! verilator "${options[@]}" "${sources[@]}" > "$build/build.log" 2>&1; then
        grep -E "%Error|error:" "$build/build.log" | head -n 20
        echo "LATENCY CHECK FAIL: the bench did not build (see $build/build.log)"
        exit 1
    fi
    echo "$stamp" > "$build/stamp"
    echo "latency: built in $((SECONDS - start)) s"
fi

# Run one measurement and judge its log
failed=0
measure() {
    local name=$1
    shift
    local log=$build/$name.log
    echo "=== latency $name: $*"
    local start=$SECONDS
    # Let the design's own assertions report and go on, so that every pass is still measured
    timeout "$time_limit" "$build/obj/ime_latency_tb" "$@" +verilator+error+limit+100 > "$log" 2>&1
    local status=$?
    grep -E "^latency: |^cache: |%Error" "$log"
    if [ $status -eq 124 ]; then
        echo "latency $name: FAIL, timed out after $time_limit s"
        failed=1
    elif [ $status -ne 0 ] || ! grep -q "^LATENCY PASS" "$log" || grep -q "%Error" "$log"; then
        grep "^LATENCY" "$log"
        echo "latency $name: FAIL (see $log)"
        failed=1
    else
        echo "latency $name: PASS in $((SECONDS - start)) s"
    fi
}

measure workload +case=workload
measure held +case=workload +hold

if [ $failed -eq 0 ]; then
    echo "LATENCY CHECK PASS"
else
    echo "LATENCY CHECK FAIL"
    exit 1
fi
