include $(dir $(DESIGN_CONFIG))../common.mk

export DESIGN_NAME = nap_top
export DESIGN_NICKNAME = nap_top

# SYNTHESIS
# nap_port is hardened, so only its ports are read here.
export VERILOG_FILES = $(TOP_RTL)
export SDC_FILE = $(dir $(DESIGN_CONFIG))../../sdc/nap_top.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_BLACKBOXES = nap_port

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export SYNTH_CANONICALIZE_TCL = $(dir $(DESIGN_CONFIG))synth_canonicalize.tcl
