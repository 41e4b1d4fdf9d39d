#!/usr/bin/env bash
# Workload activity for the functional IR drop
set -uo pipefail
cd "$(dirname "$0")/../.."
out=${OUT:-build/ir/activity}
from_ns=${FROM_NS:-8000}
to_ns=${TO_NS:-12000}
window_cycles=${WINDOW_CYCLES:-64}
mkdir -p "$out"

fail() {
    echo "ACTIVITY FAIL: $1"
    exit 1
}

sources=(
    rtl/ime_pkg.sv rtl/lib/*.sv rtl/engine/*.sv rtl/top/*.sv
    tests/engine/fakeram_256x128.v tests/engine/fakeram_256x64.v macros/fakeregfile_128x64.v
    tests/latency/ime_kit_cells.sv
    tb/ime_stall_pattern.sv tb/ime_ctu_source.sv tb/ime_result_checker.sv tb/ime_ref_cache.sv
    tb/ime_request_checker.sv tb/ime_port_monitor.sv tb/wendover_ime_tb.sv tb/ime_activity_dump.sv
)
options=(
    --binary --timing --trace -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps
    --top-module ime_activity_dump -Mdir "$out/obj" -o ime_activity_dump
    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1"
)

# Build the bench with its dump wrapper when a source has changed
# The engine test's SRAM models write as the macros do; the kit's OR every write into the word.
stamp=$(cat "${sources[@]}" <(echo "${options[*]}") <(verilator --version) | sha256sum | cut -d' ' -f1)
if [ -x "$out/obj/ime_activity_dump" ] && [ "$(cat "$out/stamp" 2>/dev/null)" = "$stamp" ]; then
    echo "activity: bench is up to date in $out/obj"
else
    echo "activity: building the bench with Verilator in $out/obj"
    rm -f "$out/stamp"
    verilator "${options[@]}" "${sources[@]}" > "$out/build.log" 2>&1 \
        || { grep -E "%Error|error:" "$out/build.log" | head -n 20; fail "the bench did not build (see $out/build.log)"; }
    echo "$stamp" > "$out/stamp"
fi

# Run the sustained workload and dump the design
echo "activity: workload from 0 to $to_ns ns, dumped from $from_ns ns"
rm -f "$out/workload.vcd"
"$out/obj/ime_activity_dump" +test=workload +dump_file="$out/workload.vcd" +dump_from_ns="$from_ns" \
    +dump_to_ns="$to_ns" > "$out/workload.log" 2>&1
status=$?
grep -E "^(dump|result|ctu): " "$out/workload.log" | tail -n 6
if [ $status -ne 0 ] || ! grep -q "^DUMP DONE" "$out/workload.log" || grep -qE "BENCH FAIL|%Error" "$out/workload.log"; then
    fail "the workload stopped before $to_ns ns (status $status, see $out/workload.log)"
fi

# Count each bit's toggles per window
python3 tests/ir/activity_windows.py "$out/workload.vcd" "$out" --from-ns "$from_ns" --to-ns "$to_ns" \
    --window-cycles "$window_cycles" || fail "no activity from $out/workload.vcd"
rm -f "$out/workload.vcd"
