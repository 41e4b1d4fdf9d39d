#!/usr/bin/env bash
# Landing checks
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
missed=()

# Run one step and keep its verdict
step() {
    local name="$1"
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@" >"build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "--- $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        missed+=("$name")
        echo "--- $name FAILED in $((SECONDS - start)) s; last lines of build/ci/$name.log:"
        tail -n 40 "build/ci/$name.log"
    fi
    grep -E "^SIGNOFF|^(FIGURE|BENCH|RESET DOMAINS)|[0-9]+ targets missed" "build/ci/$name.log" | tail -n 5 || true
}

# Reference model
step model python3 -m unittest discover -s tests/model -t . -v

# Function at both levels
step signoff-top signoff run signoff/wendover_ime.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff-top
step signoff-engine signoff run signoff/ime_engine.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff-engine

# Engine flow through global placement
step flow-engine make ci-engine

# Constraints and taps before routing
step early-engine signoff run signoff/ime_engine.toml --early build/ime_engine/3_3_place_gp.odb --out build/ci/early-engine
step synth-top make wendover_ime-synth
step early-top signoff run signoff/wendover_ime.toml --early build/wendover_ime/1_synth.v --out build/ci/early-top

# Reset assertion across the clock domains
step reset-domains make reset-domains

# Top floorplan through global placement, against the engine's placed views
step place-top make build/wendover_ime/3_3_place_gp.odb

# Floorplan and scan targets
step targets-engine make targets LEVEL=ime_engine TARGETS_ODB=build/ime_engine/3_3_place_gp.odb
step targets-top make targets LEVEL=wendover_ime TARGETS_ODB=build/wendover_ime/3_3_place_gp.odb
step targets-cases make targets-cases
step scan-check make scan-check LEVEL=ime_engine

# Survivor latency
step latency make latency

echo "$passed passed, $failed failed"
if [ "$failed" -gt 0 ]; then
    echo "missed: ${missed[*]}"
    exit 1
fi
