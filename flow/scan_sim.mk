# SCAN SHIFT SIMULATION
# Every chain of a level's routed netlist shifted end to end, see
# scripts/scan_sim.sh. The netlists and chain reports are taken as they are
# in build/ and are not rebuilt here, so other netlists can be given on the
# command line (make scan-sim-nap_port SCAN_PORT_NETLIST=...).
FLOW_HOME ?= /opt/orfs/flow
SCAN_PORT_NETLIST ?= build/nap_port/6_final.v
SCAN_TOP_NETLIST ?= build/nap_top/6_final.v
SCAN_PORT_CHAINS ?= build/nap_port/scan_chains.txt
SCAN_TOP_CHAINS ?= build/nap_top/scan_chains.txt
SCAN_SIM_JOBS ?= 2
SCAN_SIM_FLAGS ?=

scan_sim = FLOW_HOME=$(FLOW_HOME) SCAN_SIM_JOBS=$(SCAN_SIM_JOBS) \
  SCAN_PORT_NETLIST=$(SCAN_PORT_NETLIST) SCAN_TOP_NETLIST=$(SCAN_TOP_NETLIST) \
  SCAN_PORT_CHAINS=$(SCAN_PORT_CHAINS) SCAN_TOP_CHAINS=$(SCAN_TOP_CHAINS) \
  scripts/scan_sim.sh $(1) $(SCAN_SIM_FLAGS)

.PHONY: scan-sim-nap_port scan-sim-nap_top

scan-sim-nap_port:
	$(call scan_sim,nap_port)

scan-sim-nap_top:
	$(call scan_sim,nap_top)
