# SHARED ORFS SETTINGS
export PLATFORM = asap7
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export NUM_CORES = 4

# The platform assigns DONT_USE_CELLS itself, so this list goes on make's
# command line. DFFHQx4 is barred because it has no scan twin.
ASAP7_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# KIT VIEWS FOR THE OWN STAGES
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
ASAP7_TECH_LEF = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef
ASAP7_CELL_LEFS = $(foreach vt,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
ASAP7_CELL_GDS = $(foreach vt,L R SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# The sequential views are run-time copies (flow/kit_libs.mk).
KIT_LIB_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../build/kit)
asap7_libs = $(foreach vt,LVT RVT SLVT,\
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
ASAP7_SLOW_LIBS = $(call asap7_libs,SS)
ASAP7_FAST_LIBS = $(call asap7_libs,FF)
