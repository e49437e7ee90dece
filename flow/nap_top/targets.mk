include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

TOP_BUILD = build/nap_top
TOP_FLOW = flow/nap_top
TOP_UNITS = nap_top nap_buf_slice nap_buf_ram nap_tbl_ram nap_regport nap_rst_ctl \
  nap_clkdiv nap_clk_gate nap_clk_mux nap_sync
TOP_RTL ?= $(patsubst %,rtl/%.sv,$(TOP_UNITS)) $(TOP_BUILD)/nap_port_shell.sv
TOP_ORFS_RESULTS = $(TOP_BUILD)/orfs/results/asap7/nap_top/base
TOP_OPENROAD = openroad -exit -no_init -threads 4
TOP_TIMED = /usr/bin/time -f '%e s, %M kB' -o

TOP_VIEWS = $(TOP_BUILD)/views
TOP_CORNERS = slow typical fast
top_kit_corner = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))

TOP_ORFS = $(MAKE) -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/$(TOP_FLOW)/config.mk \
  WORK_HOME=$(CURDIR)/$(TOP_BUILD)/orfs \
  TOP_RTL="$(abspath $(TOP_RTL))" \
  CORNER=WC NUM_CORES=4 \
  DONT_USE_CELLS="$(ASAP7_DONT_USE)"

# SYNTHESIS
# The partition is hardened, so synthesis reads only its ports, cut from its
# RTL. Its internals then never hold up the top.
$(TOP_BUILD)/nap_port_shell.sv: rtl/nap_port.sv
	mkdir -p $(TOP_BUILD)
	perl -0ne 'print "$$1\nendmodule\n" if /(module\s+nap_port\b.*?\)\s*;)/s' $< > $@
	@grep -q endmodule $@ || { echo "no port list found in $<"; exit 1; }

.PHONY: synth-nap_top
synth-nap_top: $(TOP_BUILD)/1_synth.v

$(TOP_BUILD)/1_synth.v: $(TOP_RTL) sdc/nap_top.func.sdc $(TOP_FLOW)/config.mk $(TOP_FLOW)/synth_canonicalize.tcl flow/common.mk
	rm -rf $(TOP_BUILD)/orfs/results $(TOP_BUILD)/orfs/logs $(TOP_BUILD)/orfs/reports $(TOP_BUILD)/orfs/objects
	$(TOP_TIMED) $(TOP_BUILD)/synth.time $(TOP_ORFS) $(CURDIR)/$(TOP_ORFS_RESULTS)/1_2_yosys.v
	cp $(TOP_BUILD)/orfs/reports/asap7/nap_top/base/synth_stat.txt $(TOP_BUILD)/synth_stat.txt
	grep -E '^ +[0-9]+ +\S+ +cells$$' $(TOP_BUILD)/synth_stat.txt | tee $(TOP_BUILD)/synth_cells.txt
	cp $(TOP_ORFS_RESULTS)/1_2_yosys.v $@

# PARTITION VIEWS
# Written from the routed partition and its extracted parasitics, one corner a
# session: with several corners loaded the fast view takes the slow
# clock-to-output and hides hold misses at the top.
NAP_PORT_FINAL = $(PORT_BUILD)/6_final

.PHONY: abstract-nap_port
abstract-nap_port: $(TOP_VIEWS)/nap_port.lef $(foreach corner,$(TOP_CORNERS),$(TOP_VIEWS)/nap_port_$(corner).lib)

$(TOP_VIEWS)/nap_port.lef: $(NAP_PORT_FINAL).odb $(TOP_FLOW)/abstract.tcl
	mkdir -p $(TOP_VIEWS)
	VIEW_DB=$(NAP_PORT_FINAL).odb VIEW_LEF=$@ VIEW_LIBS="$(ASAP7_SLOW_LIBS)" \
	$(TOP_TIMED) $(TOP_VIEWS)/abstract_lef.time $(TOP_OPENROAD) -log $(TOP_VIEWS)/abstract_lef.log $(TOP_FLOW)/abstract.tcl

$(TOP_VIEWS)/nap_port_%.lib: $(NAP_PORT_FINAL).odb $(NAP_PORT_FINAL).spef $(TOP_FLOW)/abstract.tcl $(TOP_FLOW)/nap_port_view.sdc
	mkdir -p $(TOP_VIEWS)
	VIEW_DB=$(NAP_PORT_FINAL).odb VIEW_SPEF=$(NAP_PORT_FINAL).spef VIEW_CORNER=$* \
	VIEW_LIBS="$(call asap7_libs,$(call top_kit_corner,$*))" VIEW_SDC=$(TOP_FLOW)/nap_port_view.sdc VIEW_LIB=$@ \
	$(TOP_TIMED) $(TOP_VIEWS)/abstract_$*.time $(TOP_OPENROAD) -log $(TOP_VIEWS)/abstract_$*.log $(TOP_FLOW)/abstract.tcl

# Each corner's session also writes the fabric registers' mean insertion
# behind the noc_clk pin, which the top's SDC reads once the tree is built.
$(TOP_VIEWS)/nap_port_%.latency: $(TOP_VIEWS)/nap_port_%.lib ;

# OWN STAGES
TOP_MACRO_LEFS = $(ASAP7_DIR)/lef/fakeregfile_128x64.lef $(ASAP7_DIR)/lef/fakeregfile_64x64.lef
TOP_MACRO_LIBS = $(ASAP7_DIR)/lib/NLDM/fakeregfile_128x64.lib $(ASAP7_DIR)/lib/NLDM/fakeregfile_64x64.lib
TOP_ENV = TOP_FLOW=$(TOP_FLOW) TOP_BUILD=$(TOP_BUILD) \
  TOP_LEFS="$(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) $(TOP_MACRO_LEFS) $(TOP_VIEWS)/nap_port.lef" \
  TOP_LIBS="$(ASAP7_SLOW_LIBS) $(TOP_MACRO_LIBS) $(TOP_VIEWS)/nap_port_slow.lib" \
  TOP_NETLIST=$(TOP_BUILD)/1_synth.v TOP_FUNC_SDC=sdc/nap_top.func.sdc \
  TOP_DONT_USE="$(ASAP7_DONT_USE)"

.PHONY: floorplan-nap_top pdn-nap_top scan-nap_top place-nap_top
floorplan-nap_top: $(TOP_BUILD)/2_floorplan.odb
pdn-nap_top: $(TOP_BUILD)/3_pdn.odb
scan-nap_top: $(TOP_BUILD)/3_scan.odb
place-nap_top: $(TOP_BUILD)/4_place.odb $(TOP_BUILD)/place.png

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/1_synth.v $(TOP_VIEWS)/nap_port.lef $(TOP_VIEWS)/nap_port_slow.lib \
    $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/load.tcl sdc/nap_top.func.sdc
	$(TOP_ENV) TOP_OUT=$@ $(TOP_TIMED) $(TOP_BUILD)/floorplan.time $(TOP_OPENROAD) -log $(TOP_BUILD)/2_floorplan.log $(TOP_FLOW)/floorplan.tcl

$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/2_floorplan.odb $(TOP_FLOW)/pdn.tcl
	$(TOP_ENV) TOP_IN=$< TOP_OUT=$@ $(TOP_TIMED) $(TOP_BUILD)/pdn.time $(TOP_OPENROAD) -log $(TOP_BUILD)/3_pdn.log $(TOP_FLOW)/pdn.tcl

# Scan flops, by the partition's own swap
$(TOP_BUILD)/3_scan.odb: $(TOP_BUILD)/3_pdn.odb $(TOP_FLOW)/scan.tcl flow/nap_port/scan_swap.tcl
	$(TOP_ENV) TOP_IN=$< TOP_OUT=$@ ASAP7_DIR=$(ASAP7_DIR) ASAP7_SLOW_LIBS="$(ASAP7_SLOW_LIBS)" \
	  $(TOP_TIMED) $(TOP_BUILD)/scan.time $(TOP_OPENROAD) -log $(TOP_BUILD)/3_scan.log $(TOP_FLOW)/scan.tcl

$(TOP_BUILD)/4_place.odb: $(TOP_BUILD)/3_scan.odb $(TOP_FLOW)/place.tcl $(TOP_FLOW)/report.tcl sdc/nap_top.func.sdc
	$(TOP_ENV) TOP_IN=$< TOP_OUT=$@ TOP_REPORT=$(TOP_BUILD)/place_report.txt \
	  $(TOP_TIMED) $(TOP_BUILD)/place.time $(TOP_OPENROAD) -log $(TOP_BUILD)/4_place.log $(TOP_FLOW)/place.tcl

# SCAN CHAINS
.PHONY: stitch-nap_top
stitch-nap_top: $(TOP_BUILD)/4_1_stitch.odb

$(TOP_BUILD)/4_1_stitch.odb: $(TOP_BUILD)/4_place.odb $(TOP_FLOW)/stitch.tcl flow/scan_stitch.tcl
	$(TOP_ENV) TOP_IN=$< TOP_OUT=$@ $(TOP_TIMED) $(TOP_BUILD)/stitch.time $(TOP_OPENROAD) -log $(TOP_BUILD)/4_1_stitch.log $(TOP_FLOW)/stitch.tcl

# LAYOUT PICTURE
$(TOP_BUILD)/place.png: $(TOP_BUILD)/4_place.odb $(TOP_FLOW)/picture.tcl $(TOP_FLOW)/picture.py
	TOP_IN=$< TOP_SHAPES=$(TOP_BUILD)/place_shapes.txt $(TOP_OPENROAD) $(TOP_FLOW)/picture.tcl
	klayout -zz -rd shapes=$(TOP_BUILD)/place_shapes.txt -rd image=$@ -r $(TOP_FLOW)/picture.py

# CLOCK TREES, ROUTING AND GDS
# The trees are balanced to the routed partition's mean noc_clk insertion.
# The band's horizontal tracks are the scarce ones: with the partition's
# adjustments of 0.25 above M3 the first global route overflowed by 8,460 in
# the middle of the band, with 0.1 by 333.
TOP_FAST_ENV = TOP_LIBS="$(ASAP7_FAST_LIBS) $(TOP_MACRO_LIBS) $(TOP_VIEWS)/nap_port_fast.lib"
top_stage = STAGE_BUILD=$(TOP_BUILD) STAGE_SDC=sdc/nap_top.func.sdc STAGE_SHIFT_SDC=sdc/nap_top.shift.sdc \
  STAGE_SLOW_LIBS="$(ASAP7_SLOW_LIBS) $(TOP_MACRO_LIBS) $(TOP_VIEWS)/nap_port_slow.lib" \
  STAGE_FAST_LIBS="$(ASAP7_FAST_LIBS) $(TOP_MACRO_LIBS) $(TOP_VIEWS)/nap_port_fast.lib" \
  STAGE_CLOCKS="noc_clk clk_div2 cfg_clk" TOP_LAYER=M7 CLOCK_LAYERS=M6-M7 ASAP7_DIR=$(ASAP7_DIR) \
  GRT_ADJUSTMENTS="M2 0.4 M3 0.3 M4-M7 0.1" STAGE_FREE_PORTS=scan_en STAGE_REPAIR_FREE_PORTS="scan_mode 0" \
  GRT_HOLD_MARGIN=10 GRT_SLEW_MARGIN=15 \
  ASAP7_DONT_USE="$(ASAP7_DONT_USE)" NUM_CORES=$(NUM_CORES)
port_latency = $$(awk '$$1 == "noc_clk" { print $$7 }' $(NAP_PORT_FINAL).latency)

.PHONY: cts-nap_top grt-nap_top route-nap_top gds-nap_top
cts-nap_top: $(TOP_BUILD)/5_cts.odb
grt-nap_top: $(TOP_BUILD)/7_grt.odb
route-nap_top: $(TOP_BUILD)/6_final.odb
gds-nap_top: $(TOP_BUILD)/6_final.gds

$(TOP_BUILD)/5_cts.odb: $(TOP_BUILD)/4_1_stitch.odb $(TOP_FLOW)/cts.tcl flow/clock_balance.tcl sdc/nap_top.func.sdc \
    $(NAP_PORT_FINAL).odb $(foreach corner,$(TOP_CORNERS),$(TOP_VIEWS)/nap_port_$(corner).latency)
	$(TOP_ENV) TOP_IN=$< TOP_OUT=$(TOP_BUILD)/5_1_tree.odb CTS_STEP=tree PORT_LATENCY_PS=$(port_latency) \
	  $(TOP_TIMED) $(TOP_BUILD)/cts.time $(TOP_OPENROAD) -log $(TOP_BUILD)/5_cts.log $(TOP_FLOW)/cts.tcl
	$(TOP_ENV) $(TOP_FAST_ENV) TOP_IN=$(TOP_BUILD)/5_1_tree.odb TOP_OUT=$@ CTS_STEP=hold \
	  $(TOP_TIMED) $(TOP_BUILD)/cts_hold.time $(TOP_OPENROAD) -log $(TOP_BUILD)/5_cts.hold.log $(TOP_FLOW)/cts.tcl

$(TOP_BUILD)/7_grt.odb: $(TOP_BUILD)/5_cts.odb flow/grt.tcl flow/clock_balance.tcl sdc/nap_top.func.sdc sdc/nap_top.shift.sdc
	$(top_stage) GRT_STEP=route GRT_PAD_CLOCKS="noc_clk clk_div2" PORT_LATENCY_PS=$(port_latency) \
	  STAGE_IN=$< STAGE_OUT=$(TOP_BUILD)/7_1_grt.odb \
	  $(TOP_TIMED) $(TOP_BUILD)/grt.time $(TOP_OPENROAD) -log $(TOP_BUILD)/7_grt.log flow/grt.tcl
	$(top_stage) GRT_STEP=hold GRT_HOLD_CORNER=fast STAGE_IN=$(TOP_BUILD)/7_1_grt.odb STAGE_OUT=$(TOP_BUILD)/7_2_grt.odb \
	  $(TOP_TIMED) $(TOP_BUILD)/grt_hold_fast.time $(TOP_OPENROAD) -log $(TOP_BUILD)/7_grt.hold_fast.log flow/grt.tcl
	$(top_stage) GRT_STEP=hold GRT_HOLD_MODE=shift GRT_HOLD_CORNER=fast STAGE_IN=$(TOP_BUILD)/7_2_grt.odb STAGE_OUT=$(TOP_BUILD)/7_3_grt.odb \
	  $(TOP_TIMED) $(TOP_BUILD)/grt_hold_shift_fast.time $(TOP_OPENROAD) -log $(TOP_BUILD)/7_grt.hold_shift_fast.log flow/grt.tcl
	$(top_stage) GRT_STEP=hold GRT_HOLD_CORNER=slow STAGE_IN=$(TOP_BUILD)/7_3_grt.odb STAGE_OUT=$@ \
	  $(TOP_TIMED) $(TOP_BUILD)/grt_hold_slow.time $(TOP_OPENROAD) -log $(TOP_BUILD)/7_grt.hold_slow.log flow/grt.tcl

$(TOP_BUILD)/8_route.odb: $(TOP_BUILD)/7_grt.odb flow/route.tcl sdc/nap_top.func.sdc
	$(top_stage) NUM_CORES=$(ROUTE_THREADS) STAGE_IN=$< $(TOP_TIMED) $(TOP_BUILD)/route.time $(TOP_OPENROAD) -log $(TOP_BUILD)/route.log flow/route.tcl

# ECO
# As in the partition: one extraction, the hold lists of each corner and
# mode side by side, then delay cells routed in one session. The top runs
# two rounds: in top_route_5 the first round's edits left four endpoints
# it had not listed at up to -17.4 ps (partition outputs into a table
# macro), and five pins over the slew limit.
.PHONY: eco-nap_top
eco-nap_top: $(TOP_BUILD)/8_4_eco.odb

# The top's ECO lists endpoints under 10 ps: in top_route_4 the endpoints
# that its ECO did not list lost up to 6.7 ps to the edits around them
# (runs/eco_correlation_1.rst).
TOP_ECO_HOLD_MARGIN = 10
# Setup is repaired on the extracted wires to 5 ps at SS (flow/eco.tcl).
TOP_ECO_SETUP_MARGIN = 5
top_eco_settings = ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) ECO_DELAY_CELL=$(ECO_DELAY_CELL) ECO_DELAY_PS=$(ECO_DELAY_PS) \
  ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) \
  STAGE_TYPICAL_LIBS="$(call asap7_libs,TT) $(TOP_MACRO_LIBS) $(TOP_VIEWS)/nap_port_typical.lib"
# $(1) corner, $(2) mode, $(3) SDC, $(4) round
top_eco_find = $(top_stage) $(top_eco_settings) NUM_CORES=2 ECO_STEP=find ECO_CORNER=$(1) ECO_SDC=$(3) STAGE_IN=$< \
  $(TOP_TIMED) $(TOP_BUILD)/eco_find_$(2)_$(1)_$(4).time $(TOP_OPENROAD) -log $(TOP_BUILD)/eco_find_$(2)_$(1)_$(4).log flow/eco.tcl \
  > /dev/null 2>&1 &

# $(1) round
define top_eco_round
	rm -f $(TOP_BUILD)/9_eco_find_*.txt $(TOP_BUILD)/9_eco_blocked.txt
	$(top_stage) $(top_eco_settings) ECO_STEP=extract STAGE_IN=$< \
	  $(TOP_TIMED) $(TOP_BUILD)/eco_extract_$(1).time $(TOP_OPENROAD) -log $(TOP_BUILD)/eco_extract_$(1).log flow/eco.tcl
	$(foreach corner,slow typical fast,$(call top_eco_find,$(corner),func,sdc/nap_top.func.sdc,$(1)) \
	  $(call top_eco_find,$(corner),shift,sdc/nap_top.shift.sdc,$(1))) wait
	test $$(ls $(TOP_BUILD)/9_eco_find_*.txt | wc -l) -eq 6 || { grep -h -E 'Error|ECO find' $(TOP_BUILD)/eco_find_*_$(1).log; exit 1; }
	grep -h 'ECO find' $(TOP_BUILD)/eco_find_*_$(1).log
	$(call eco_fix_attempts,$(top_stage) $(top_eco_settings) NUM_CORES=$(ROUTE_THREADS) ECO_STEP=fix ECO_CORNER=slow \
	  ECO_SDC=sdc/nap_top.func.sdc STAGE_IN=$< STAGE_OUT=$@ \
	  $(TOP_TIMED) $(TOP_BUILD)/eco_fix_$(1)_$$attempt.time $(TOP_OPENROAD) -log $(TOP_BUILD)/eco_fix_$(1)_$$attempt.log flow/eco.tcl)
endef

$(TOP_BUILD)/8_3_eco.odb: $(TOP_BUILD)/8_route.odb flow/eco.tcl sdc/nap_top.func.sdc sdc/nap_top.shift.sdc
	$(call top_eco_round,1)

$(TOP_BUILD)/8_4_eco.odb: $(TOP_BUILD)/8_3_eco.odb
	$(call top_eco_round,2)

$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/8_4_eco.odb flow/final.tcl sdc/nap_top.func.sdc
	$(top_stage) STAGE_IN=$< $(TOP_TIMED) $(TOP_BUILD)/final.time $(TOP_OPENROAD) -log $(TOP_BUILD)/final.log flow/final.tcl

$(TOP_BUILD)/6_final.spef $(TOP_BUILD)/6_final.v: $(TOP_BUILD)/6_final.odb

# The register files have no layout, so their cells are allowed empty.
$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.odb $(NAP_PORT_FINAL).gds
	cp $(ASAP7_TECH_LEF) $(TOP_BUILD)/klayout_tech.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7_DIR)/KLayout/asap7.lyt \
	  --output $(TOP_BUILD)/klayout.lyt --lef-files $(TOP_BUILD)/klayout_tech.lef $(ASAP7_CELL_LEFS) \
	  $(TOP_MACRO_LEFS) $(TOP_VIEWS)/nap_port.lef --reference-dir $(TOP_BUILD)
	GDS_ALLOW_EMPTY='fakeregfile.*' klayout -zz -rd design_name=nap_top -rd in_def=$(TOP_BUILD)/6_final.def \
	  -rd in_files="$(ASAP7_CELL_GDS) $(NAP_PORT_FINAL).gds" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(TOP_BUILD)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TOP_BUILD)/gds.log

# ROUTED LAYOUT PICTURE
$(TOP_BUILD)/route.png: $(TOP_BUILD)/6_final.odb flow/nap_port/picture.py
	ASAP7_TECH_LEF=$(ASAP7_TECH_LEF) ASAP7_CELL_LEFS="$(ASAP7_CELL_LEFS) $(TOP_MACRO_LEFS) $(TOP_VIEWS)/nap_port.lef" \
	  klayout -zz -rd def_file=$(TOP_BUILD)/6_final.def -rd png_file=$@ -r flow/nap_port/picture.py
