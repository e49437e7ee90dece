include $(dir $(DESIGN_CONFIG))../common.mk

export DESIGN_NAME = nap_port
export DESIGN_NICKNAME = nap_port
export VERILOG_FILES = $(PORT_RTL)
export SDC_FILE = $(abspath $(dir $(DESIGN_CONFIG))../../sdc/nap_port.func.sdc)
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Register arrays (receive slots, word stores) are mapped to flops.
export SYNTH_MEMORY_MAX_BITS = 65536
