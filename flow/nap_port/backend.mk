# CLOCK TREE AND GLOBAL ROUTE
.PHONY: cts-nap_port grt-nap_port

cts-nap_port: $(PORT_BUILD)/6_cts.odb
grt-nap_port: $(PORT_BUILD)/7_grt.odb

port_corners = ASAP7_FAST_LIBS="$(ASAP7_FAST_LIBS)"

$(PORT_BUILD)/6_cts.odb: $(PORT_BUILD)/5_place.odb flow/nap_port/cts.tcl $(PORT_SDC) $(PORT_STAGE_TCL)
	$(call port_openroad,flow/nap_port/cts.tcl,cts,$(port_corners) CTS_STEP=tree)
	$(call port_openroad,flow/nap_port/cts.tcl,cts.hold,$(port_corners) CTS_STEP=hold)

$(PORT_BUILD)/7_grt.odb: $(PORT_BUILD)/6_cts.odb flow/nap_port/grt.tcl $(PORT_SDC) $(PORT_STAGE_TCL)
	$(call port_openroad,flow/nap_port/grt.tcl,grt,$(port_corners))
