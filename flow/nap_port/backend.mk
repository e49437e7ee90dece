# CLOCK TREE AND GLOBAL ROUTE
.PHONY: stitch-nap_port cts-nap_port grt-nap_port

stitch-nap_port: $(PORT_BUILD)/5_1_stitch.odb

cts-nap_port: $(PORT_BUILD)/6_cts.odb
grt-nap_port: $(PORT_BUILD)/7_grt.odb

port_corners = ASAP7_FAST_LIBS="$(ASAP7_FAST_LIBS)"
# Hold margin at global route, in both modes: extracted hold slack of the
# endpoints that global route left under 20 ps came out up to 3.6 ps worse
# on registers and 8.2 ps worse on ports (99th percentile at FF,
# runs/port_hold_margin_2.rst), and the partition loses about 5 ps more in
# flat timing. The scan inputs came out up to 22 ps worse, so the shift
# session gives them 15 ps more. The ECO stage mends the rest of the tail.
GRT_HOLD_MARGIN = 10
GRT_PORT_HOLD_MARGIN = scan_in* 15
# Slew margin at global route: the worst net grew from 304 to 342 ps at SS
# in detailed routing (12%).
GRT_SLEW_MARGIN = 15
# The hold repair's delay cells come off every path left with less setup
# slack at SS than this after the hold sessions (flow/grt.tcl).
GRT_SETUP_RECOVERY_PS = 40
port_stage = STAGE_BUILD=$(PORT_BUILD) STAGE_SDC=$(PORT_SDC) STAGE_SHIFT_SDC=$(PORT_SHIFT_SDC) \
  STAGE_SLOW_LIBS="$(ASAP7_SLOW_LIBS)" STAGE_FAST_LIBS="$(ASAP7_FAST_LIBS)" STAGE_CLOCKS="noc_clk clk_div2 clk_div4" \
  TOP_LAYER=M6 CLOCK_LAYERS=M4-M6 GRT_ADJUSTMENTS="M2 0.5 M3 0.35 M4-M6 0.25" STAGE_FREE_PORTS="scan_en scan_mode" \
  GRT_HOLD_MARGIN=$(GRT_HOLD_MARGIN) GRT_PORT_HOLD_MARGIN="$(GRT_PORT_HOLD_MARGIN)" GRT_SLEW_MARGIN=$(GRT_SLEW_MARGIN) \
  GRT_SETUP_RECOVERY_PS=$(GRT_SETUP_RECOVERY_PS)

$(PORT_BUILD)/5_1_stitch.odb: $(PORT_BUILD)/5_place.odb flow/nap_port/stitch.tcl flow/scan_stitch.tcl $(PORT_STAGE_TCL)
	$(call port_openroad,flow/nap_port/stitch.tcl,stitch)

$(PORT_BUILD)/6_cts.odb: $(PORT_BUILD)/5_1_stitch.odb flow/nap_port/cts.tcl flow/clock_balance.tcl $(PORT_SDC) $(PORT_STAGE_TCL)
	$(call port_openroad,flow/nap_port/cts.tcl,cts,$(port_corners) CTS_STEP=tree)
	$(call port_openroad,flow/nap_port/cts.tcl,cts.hold,$(port_corners) CTS_STEP=hold)

$(PORT_BUILD)/7_grt.odb: $(PORT_BUILD)/6_cts.odb flow/grt.tcl $(PORT_SDC) $(PORT_SHIFT_SDC) $(PORT_STAGE_TCL)
	$(call port_openroad,flow/grt.tcl,grt,$(port_stage) GRT_STEP=route STAGE_IN=$(PORT_BUILD)/6_cts.odb STAGE_OUT=$(PORT_BUILD)/7_1_grt.odb)
	$(call port_openroad,flow/grt.tcl,grt.hold_fast,$(port_stage) GRT_STEP=hold GRT_HOLD_CORNER=fast STAGE_IN=$(PORT_BUILD)/7_1_grt.odb STAGE_OUT=$(PORT_BUILD)/7_2_grt.odb)
	$(call port_openroad,flow/grt.tcl,grt.hold_shift_fast,$(port_stage) GRT_STEP=hold GRT_HOLD_MODE=shift GRT_HOLD_CORNER=fast STAGE_IN=$(PORT_BUILD)/7_2_grt.odb STAGE_OUT=$(PORT_BUILD)/7_3_grt.odb)
	$(call port_openroad,flow/grt.tcl,grt.hold_slow,$(port_stage) GRT_STEP=hold GRT_HOLD_CORNER=slow STAGE_IN=$(PORT_BUILD)/7_3_grt.odb STAGE_OUT=$@)

# DETAILED ROUTE, FILL AND GDS
.PHONY: route-nap_port gds-nap_port

route-nap_port: $(PORT_BUILD)/6_final.odb
gds-nap_port: $(PORT_BUILD)/6_final.gds

$(PORT_BUILD)/8_route.odb: $(PORT_BUILD)/7_grt.odb flow/route.tcl $(PORT_SDC) $(PORT_STAGE_TCL)
	$(call port_openroad,flow/route.tcl,route,$(port_stage) NUM_CORES=$(ROUTE_THREADS) STAGE_IN=$<)

# ECO
# Hold on the extracted routed database: one extraction, then one session for
# each corner and mode listing the endpoints under the margin, side by side,
# then delay cells in front of those endpoints, routed in the same session.
# It runs on every build, and passes the database through when nothing is
# listed.
.PHONY: eco-nap_port
eco-nap_port: $(PORT_BUILD)/8_3_eco.odb

ECO_HOLD_MARGIN = 5
# The fix session exits with 3 when its route stops on a pin without an
# access point, having recorded the instance; the next attempt routes that
# instance's nets again as well. $(1) is the session's command.
ECO_ATTEMPTS = 6
eco_fix_attempts = for attempt in $$(seq $(ECO_ATTEMPTS)); do \
	  status=0; { $(subst @echo,echo,$(1)); } || status=$$?; \
	  test $$status -eq 3 || break; \
	done; test $$status -eq 0
ECO_DELAY_CELL = HB2xp67_ASAP7_75t_R
ECO_DELAY_PS = 15
eco_settings = ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_DELAY_CELL=$(ECO_DELAY_CELL) ECO_DELAY_PS=$(ECO_DELAY_PS) \
  STAGE_TYPICAL_LIBS="$(call asap7_libs,TT)"
port_eco_find = $(port_env) $(port_stage) $(eco_settings) NUM_CORES=2 ECO_STEP=find ECO_CORNER=$(1) ECO_SDC=$(3) \
  STAGE_IN=$< $(TIMED) -o $(PORT_BUILD)/eco_find_$(2)_$(1).time $(OPENROAD) flow/eco.tcl \
  > $(PORT_BUILD)/eco_find_$(2)_$(1).log 2>&1 &

$(PORT_BUILD)/8_3_eco.odb: $(PORT_BUILD)/8_route.odb flow/eco.tcl $(PORT_SDC) $(PORT_SHIFT_SDC) $(PORT_STAGE_TCL)
	rm -f $(PORT_BUILD)/9_eco_find_*.txt $(PORT_BUILD)/9_eco_blocked.txt
	$(call port_openroad,flow/eco.tcl,eco_extract,$(port_stage) $(eco_settings) ECO_STEP=extract STAGE_IN=$<)
	$(foreach corner,slow typical fast,$(call port_eco_find,$(corner),func,$(PORT_SDC)) \
	  $(call port_eco_find,$(corner),shift,$(PORT_SHIFT_SDC))) wait
	test $$(ls $(PORT_BUILD)/9_eco_find_*.txt | wc -l) -eq 6 || { grep -h -E 'Error|ECO find' $(PORT_BUILD)/eco_find_*.log; exit 1; }
	grep -h 'ECO find' $(PORT_BUILD)/eco_find_*.log
	$(call eco_fix_attempts,$(call port_openroad,flow/eco.tcl,eco_fix_$$attempt,$(port_stage) $(eco_settings) \
	  NUM_CORES=$(ROUTE_THREADS) ECO_STEP=fix ECO_CORNER=slow ECO_SDC=$(PORT_SDC) STAGE_IN=$< STAGE_OUT=$@))

$(PORT_BUILD)/6_final.odb: $(PORT_BUILD)/8_3_eco.odb flow/final.tcl $(PORT_SDC) $(PORT_STAGE_TCL)
	$(call port_openroad,flow/final.tcl,final,$(port_stage) STAGE_IN=$<)

$(PORT_BUILD)/6_final.spef $(PORT_BUILD)/6_final.v: $(PORT_BUILD)/6_final.odb

# The layer file names its LEFs relative to the DEF's folder, so both are
# written beside the DEF; streamed from elsewhere the GDS would lose its vias.
$(PORT_BUILD)/6_final.gds: $(PORT_BUILD)/6_final.odb
	cp $(ASAP7_TECH_LEF) $(PORT_BUILD)/klayout_tech.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7_DIR)/KLayout/asap7.lyt \
	  --output $(PORT_BUILD)/klayout.lyt --lef-files $(PORT_BUILD)/klayout_tech.lef $(ASAP7_CELL_LEFS) \
	  --reference-dir $(PORT_BUILD)
	GDS_ALLOW_EMPTY= klayout -zz -rd design_name=nap_port -rd in_def=$(PORT_BUILD)/6_final.def \
	  -rd in_files="$(ASAP7_CELL_GDS)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(PORT_BUILD)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(PORT_BUILD)/gds.log

# LAYOUT PICTURE
$(PORT_BUILD)/route.png: $(PORT_BUILD)/6_final.odb flow/nap_port/picture.py
	$(port_env) klayout -zz -rd def_file=$(PORT_BUILD)/6_final.def -rd png_file=$@ -r flow/nap_port/picture.py
