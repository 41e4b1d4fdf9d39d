#!/usr/bin/env bash
# Pass period against cache latency and fabric clock
# Usage: tests/latency/sweep.sh
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
bench=build/checks/latency/obj/ime_latency_tb

# Build the bench and check the latency first
tests/latency/run.sh || exit 1

# Print the pass period of a row of passes at one setting
failed=0
period() {
    local line
    line=$("$bench" +case=workload "$@" 2>&1 | grep "^latency: pass period")
    if [ -z "$line" ]; then
        echo "sweep $*: FAIL, no pass period reported"
        failed=1
    else
        echo "sweep $*: ${line#latency: }"
    fi
}

# Sweep the cache latency at 800 MHz, in fabric cycles
for latency in 2 100 200 300 362 363 400 472; do
    period +cache_latency=$latency
done

# Sweep the fabric clock with a cache that answers after one cycle
for fabric in 1.25 1.5 1.58 1.59 1.6; do
    period +cache_latency=1 +fabric_period_ns=$fabric
done

if [ $failed -eq 0 ]; then
    echo "SWEEP DONE"
else
    echo "SWEEP FAIL"
    exit 1
fi
