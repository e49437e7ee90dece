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
# Written from the partition's latest stage, one corner a session.
NAP_PORT_STAGES = 5_place 4_place 4_scan 3_scan 3_pdn 2_floorplan
NAP_PORT_VIEW_DB ?= $(firstword $(wildcard $(patsubst %,build/nap_port/%.odb,$(NAP_PORT_STAGES))))

.PHONY: abstract-nap_port
abstract-nap_port: $(TOP_VIEWS)/nap_port.lef $(foreach corner,$(TOP_CORNERS),$(TOP_VIEWS)/nap_port_$(corner).lib)

$(TOP_VIEWS)/nap_port.lef: $(TOP_VIEWS)/nap_port_estimate.odb

$(TOP_VIEWS)/nap_port_estimate.odb: $(NAP_PORT_VIEW_DB) $(TOP_FLOW)/view_estimate.tcl $(TOP_FLOW)/nap_port_view.sdc
	@test -n "$(NAP_PORT_VIEW_DB)" || { echo "no partition database under build/nap_port"; exit 1; }
	mkdir -p $(TOP_VIEWS)
	VIEW_DB=$(NAP_PORT_VIEW_DB) VIEW_LIBS="$(ASAP7_SLOW_LIBS)" VIEW_SDC=$(TOP_FLOW)/nap_port_view.sdc \
	VIEW_LEF=$(TOP_VIEWS)/nap_port.lef VIEW_OUT=$@ VIEW_DONT_USE="$(ASAP7_DONT_USE)" \
	$(TOP_TIMED) $(TOP_VIEWS)/estimate.time $(TOP_OPENROAD) -log $(TOP_VIEWS)/estimate.log $(TOP_FLOW)/view_estimate.tcl

$(TOP_VIEWS)/nap_port_%.lib: $(TOP_VIEWS)/nap_port_estimate.odb $(TOP_FLOW)/abstract.tcl $(TOP_FLOW)/nap_port_view.sdc
	VIEW_DB=$< VIEW_CORNER=$* VIEW_LIBS="$(call asap7_libs,$(call top_kit_corner,$*))" \
	VIEW_SDC=$(TOP_FLOW)/nap_port_view.sdc VIEW_LIB=$@ \
	$(TOP_TIMED) $(TOP_VIEWS)/abstract_$*.time $(TOP_OPENROAD) -log $(TOP_VIEWS)/abstract_$*.log $(TOP_FLOW)/abstract.tcl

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

# LAYOUT PICTURE
$(TOP_BUILD)/place.png: $(TOP_BUILD)/4_place.odb $(TOP_FLOW)/picture.tcl $(TOP_FLOW)/picture.py
	TOP_IN=$< TOP_SHAPES=$(TOP_BUILD)/place_shapes.txt $(TOP_OPENROAD) $(TOP_FLOW)/picture.tcl
	klayout -zz -rd shapes=$(TOP_BUILD)/place_shapes.txt -rd image=$@ -r $(TOP_FLOW)/picture.py
