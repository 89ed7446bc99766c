export DESIGN_NAME = vlu
export DESIGN_NICKNAME = vlu
export PLATFORM = asap7

export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/vlu.sdc
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 1219

# synthesis at the slow corner, where setup is signed off
export CORNER = WC

# LVT gives the flip-flops and the logic. SLVT is loaded for the clock gates
# that the RTL instantiates, and is kept out of mapping by DONT_USE_CELLS.
export ASAP7_USE_VT = LVT SLVT

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib

# the stock full and half adders are slow at this size
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

export SYNTH_HIERARCHICAL = 0

# the queue's division table is a constant array of 1024 x 10 bits, which
# Yosys first infers as a memory and then maps to logic.
export SYNTH_MEMORY_MAX_BITS = 16384
export SKIP_REPORT_METRICS = 1
