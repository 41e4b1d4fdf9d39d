# Reset and survivor latency checks

# Simulate reset in four states on both netlists, which this may synthesize first
reset-sim: $(BUILD)/ime_engine/1_synth.v $(BUILD)/wendover_ime/1_synth.v
	TOP_NETLIST=$(BUILD)/wendover_ime/1_synth.v ENGINE_NETLIST=$(BUILD)/ime_engine/1_synth.v tests/reset/run.sh netlist

# Simulate reset on the RTL, which Icarus 13 cannot yet compile for the engine
reset-sim-rtl:
	tests/reset/run.sh rtl

# Measure the survivor latency of every pass
latency:
	tests/latency/run.sh

.PHONY: reset-sim reset-sim-rtl latency
