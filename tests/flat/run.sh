#!/usr/bin/env bash
# Flat timing in every mode and corner
set -uo pipefail
cd "$(dirname "$0")/../.."
out=${OUT:-build/flat}
export TOP_NETLIST=${TOP_NETLIST:-build/wendover_ime/6_final.v}
export ENGINE_NETLIST=${ENGINE_NETLIST:-build/ime_engine/6_final.v}
export TOP_SPEF=${TOP_SPEF:-build/wendover_ime/6_final.spef}
export ENGINE_SPEF=${ENGINE_SPEF:-build/ime_engine/6_final.spef}
export CLOCKS=${CLOCKS:-propagated}
modes=${FLAT_MODES:-func shift capture}
corners=${FLAT_CORNERS:-SS FF}
mkdir -p "$out"
echo "flat timing of $TOP_NETLIST with $ENGINE_NETLIST in u_engine0 to u_engine7"
echo "parasitics $TOP_SPEF and $ENGINE_SPEF, $CLOCKS clocks"

# Run one session per mode and corner
failed=0
lines=()
for mode in $modes; do
    for corner in $corners; do
        session=$out/${mode}_$corner
        mkdir -p "$session"
        echo "=== $mode $corner"
        start=$SECONDS
        MODE=$mode CORNER=$corner OUT=$session sta -no_init -no_splash -threads 2 -exit tests/flat/flat_timing.tcl \
            > "$session/sta.log" 2>&1
        status=$?
        line=$(grep -E "^FLAT (PASS|FAIL) " "$session/sta.log" | tail -n 1)
        if [ -z "$line" ]; then
            tail -n 20 "$session/sta.log"
            line="FLAT FAIL $mode $corner: sta stopped with status $status, see $session/sta.log"
        fi
        if [ $status -ne 0 ] || [[ $line != "FLAT PASS "* ]]; then
            failed=1
        fi
        grep -E "^(linked|parasitics|constraints):" "$session/sta.log"
        echo "$line ($((SECONDS - start)) s)"
        lines+=("$line")
    done
done

# Sum up
echo "=== summary"
printf '%s\n' "${lines[@]}"
if [ $failed -ne 0 ]; then
    echo "FLAT TIMING FAIL: $(printf '%s\n' "${lines[@]}" | grep -c '^FLAT FAIL') of ${#lines[@]} sessions failed"
    exit 1
fi
echo "FLAT TIMING PASS: ${#lines[@]} sessions"
