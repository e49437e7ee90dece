# RESET SIMULATION
# Four-state simulation of the synthesised netlists of both levels.
.PHONY: reset-sim

reset-sim: build/nap_port/1_synth.v build/nap_top/1_synth.v
	FLOW_HOME=$(FLOW_HOME) scripts/reset_sim.sh
