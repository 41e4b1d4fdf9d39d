#!/usr/bin/env bash
# Four-state reset simulation
# Usage: tests/reset/run.sh [rtl] [netlist]
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=build/checks/reset
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog
time_limit=${RESET_SIM_SECONDS:-1800}
modes=("$@")
[ ${#modes[@]} -eq 0 ] && modes=(rtl netlist)
mkdir -p "$build"

# Read the kit's fakeram models without their specify blocks, whose edge-sensitive path Icarus 13 rejects
fakeram() {
    sed '/^ *specify/,/^ *endspecify/d' "$kit/fakeram_$1.v"
}

# Read a netlist with its LVT and SLVT cells mapped to their RVT twins, since the kit models RVT alone
netlist() {
    sed -E 's/(_ASAP7_75t_)(SL|L)\b/\1R/g' "$1"
}

# Simulate one view of the design and judge its log
run() {
    local mode=$1
    shift
    local log=$build/$mode.log
    echo "=== reset-sim $mode"
    for file in "$@"; do
        case $file in
            /dev/fd/*) ;;
            *) [ -f "$file" ] || { echo "reset-sim $mode: FAIL, missing $file"; return 1; } ;;
        esac
    done

    # Leave out dff.v, which declares the kit's flops a second time for Verilator
    local start=$SECONDS
    if ! iverilog -g2012 -gsupported-assertions -o "$build/$mode.vvp" -s ime_reset_tb \
        "$@" \
        <(fakeram 256x128) <(fakeram 256x64) macros/fakeregfile_128x64.v \
        "$kit"/stdcell/asap7sc7p5t_*.v "$kit/stdcell/empty.v" \
        tests/reset/ime_reset_tb.sv > "$build/$mode.compile.log" 2>&1; then
        grep ": error: " "$build/$mode.compile.log" | sort -u -t: -k1,2 | head -n 20
        echo "reset-sim $mode: FAIL, Icarus could not compile it (see $build/$mode.compile.log)"
        return 1
    fi
    echo "compiled in $((SECONDS - start)) s"

    start=$SECONDS
    timeout "$time_limit" vvp -n "$build/$mode.vvp" > "$log" 2>&1
    local status=$?
    grep -v -e '\$finish called' -e "^RESET SIM" "$log"
    if [ $status -eq 124 ]; then
        echo "reset-sim $mode: FAIL, timed out after $time_limit s"
        return 1
    fi
    if [ $status -ne 0 ] || ! grep -q "^RESET SIM PASS" "$log" || grep -q "RESET SIM FAIL" "$log"; then
        grep "^RESET SIM" "$log"
        echo "reset-sim $mode: FAIL (see $log)"
        return 1
    fi
    echo "reset-sim $mode: PASS in $((SECONDS - start)) s"
}

failed=0
for mode in "${modes[@]}"; do
    case $mode in
        rtl)
            top_files=${TOP_FILES:-$(ls rtl/lib/*.sv rtl/top/*.sv)}
            engine_files=${ENGINE_FILES:-$(ls rtl/engine/*.sv)}
            # shellcheck disable=SC2086
            run rtl rtl/ime_pkg.sv $top_files $engine_files || failed=1
            ;;
        netlist)
            top_netlist=${TOP_NETLIST:-build/wendover_ime/1_synth.v}
            engine_netlist=${ENGINE_NETLIST:-build/ime_engine/1_synth.v}
            for file in "$top_netlist" "$engine_netlist"; do
                [ -f "$file" ] || { echo "reset-sim netlist: FAIL, missing $file"; failed=1; continue 2; }
            done
            run netlist rtl/ime_pkg.sv <(netlist "$top_netlist") <(netlist "$engine_netlist") || failed=1
            ;;
        *)
            echo "reset-sim: unknown view $mode (rtl or netlist)"
            failed=1
            ;;
    esac
done

if [ $failed -eq 0 ]; then
    echo "RESET CHECK PASS: ${modes[*]}"
else
    echo "RESET CHECK FAIL"
    exit 1
fi
