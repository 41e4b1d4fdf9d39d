#!/usr/bin/env bash
# Scan shift simulation of one level
set -euo pipefail
cd "$(dirname "$0")/../.."
level=${LEVEL:-ime_engine}
odb=${ODB:-build/$level/3_3_scan_stitch.odb}
chains=${CHAINS:-build/$level/reports/scan_chains.json}
engine_odb=${ENGINE_ODB:-build/ime_engine/3_3_scan_stitch.odb}
out=${OUT:-build/scan/$level/sim}
mkdir -p "$out"
for file in "$odb" "$chains"; do
    [ -f "$file" ] || { echo "SCAN SIM FAIL: $file does not exist"; exit 1; }
done

# Write the stitched netlist from the database
# The top takes a shift model of the engine, built from the engine netlist's ports and the
# engine's chain description.
write_netlist() {
    echo "writing the netlist of $1"
    echo "read_db $1; write_verilog $2" > "$out/write.tcl"
    openroad -no_init -no_splash -exit -threads 1 "$out/write.tcl" > "$out/write.log" 2>&1 \
        || { tail -20 "$out/write.log"; echo "SCAN SIM FAIL: the netlist of $1 could not be written"; exit 1; }
}
write_netlist "$odb" "$out/$level.v"
sources=("$out/$level.v" "$out/macros.v" "$out/cells.v")
block_netlist=
if [ "$level" != ime_engine ]; then
    [ -f "$engine_odb" ] || { echo "SCAN SIM FAIL: $engine_odb does not exist"; exit 1; }
    write_netlist "$engine_odb" "$out/ime_engine.v"
    block_netlist=$out/ime_engine.v
    sources+=("$out/blocks.v")
fi

# Generate the bench and compile it
tclsh tests/scan/make_bench.tcl "$chains" "$out/$level.v" "$out" $block_netlist
echo "compiling with Icarus"
iverilog -g2012 -o "$out/scan_tb.vvp" -I "$out" -s scan_tb tests/scan/scan_tb.sv "${sources[@]}" \
    > "$out/compile.log" 2>&1 \
    || { grep -v "sorry: ifnone" "$out/compile.log" | tail -20; echo "SCAN SIM FAIL: the bench did not compile"; exit 1; }

# Run it
start=$SECONDS
stdbuf -oL vvp -n "$out/scan_tb.vvp" | tee "$out/sim.log"
echo "simulated in $((SECONDS - start)) s"
grep -q "^SCAN SIM PASS" "$out/sim.log"
