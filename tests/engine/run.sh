#!/bin/sh
# Build and run the engine unit test with Verilator
# Usage: tests/engine/run.sh [CAND_ROWS] [seed] [engine]
set -e
rows=${1:-8}
seed=${2:-1}
engine=${3:-3}
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/engine-rtl/test-c$rows
mkdir -p "$build"
sed "s/CAND_ROWS = [0-9]*/CAND_ROWS = $rows/" "$root/rtl/ime_pkg.sv" > "$build/ime_pkg.sv"
echo "building the engine test at CAND_ROWS $rows in $build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module ime_engine_tb \
  --unroll-count 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  -Mdir "$build/obj" -o ime_engine_tb \
  "$build/ime_pkg.sv" "$root"/rtl/lib/*.sv "$root"/rtl/engine/*.sv \
  "$root/macros/fakeregfile_128x64.v" "$root/tests/engine/fakeram_256x128.v" \
  "$root/tests/engine/fakeram_256x64.v" "$root/tests/engine/ime_engine_tb.sv" > "$build/build.log" 2>&1 \
  || { tail -30 "$build/build.log"; exit 1; }
echo "running seed $seed, engine $engine"
"$build/obj/ime_engine_tb" +seed="$seed" +engine="$engine" | tee "$build/run.log"
grep -q "ENGINE TEST PASS" "$build/run.log"
