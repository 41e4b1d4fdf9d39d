#!/usr/bin/env bash
# Full sign-off
set -uo pipefail
cd "$(dirname "$0")/.."
out=build/signoff
mkdir -p "$out"
passed=0
failed=0
missed=()

# Run one step and keep its verdict
step() {
    local name="$1"
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@" >"$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "--- $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        missed+=("$name")
        echo "--- $name FAILED in $((SECONDS - start)) s; last lines of $out/$name.log:"
        tail -n 20 "$out/$name.log"
    fi
    grep -E "^SIGNOFF|^(FIGURE|IR SHIFT|FLAT|SCAN SIM|RESET SIM|RESET DOMAINS|LATENCY)|^FAIL" "$out/$name.log" | tail -n 8 || true
}

# Build every level to GDS, with the engine's views
step build make engine top

# Run the command on each level
# SIGNOFF OPEN exits 0 with every miss on the pending list, so the verdict line is shown as well.
step signoff-engine signoff run signoff/ime_engine.toml --out "$out/ime_engine"
step signoff-top signoff run signoff/wendover_ime.toml --out "$out/wendover_ime"

# Check floorplan, scan and layout targets on the final databases
for level in ime_engine wendover_ime; do
    step "targets-$level" make targets LEVEL=$level TARGETS_ODB=build/$level/6_final.odb
    step "chains-$level" make scan-check LEVEL=$level
    step "layout-$level" make layout-check LEVEL=$level
    step "scan-sim-$level" make scan-sim LEVEL=$level
done

# The rtl check on the top's final database with its scan inputs tied low, which stands in for
# sign-off's own on the stitched netlist (signoff/pending), and that check on a copy with one
# register changed, which must fail
step rtl-unstitched make rtl-unstitched
step rtl-unstitched-cases make rtl-unstitched-cases

# Simulate reset, check its assertion across the clock domains and measure the survivor latency
step reset-sim make reset-sim
step reset-domains make reset-domains
step latency make latency

# Time both levels flat and find the shift-mode IR drop
step flat-timing make flat-timing
step ir-shift make ir-shift

echo "$passed passed, $failed failed"
grep -h "^SIGNOFF" "$out"/signoff-*.log || true
if [ "$failed" -gt 0 ]; then
    echo "missed: ${missed[*]}"
    exit 1
fi
