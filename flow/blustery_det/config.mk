# Blustery-DET top, ORFS synthesis

project_root := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = blustery_det
export PLATFORM = asap7

# Sources as listed for sign-off, unless the caller names others
ifeq ($(origin VERILOG_FILES), undefined)
  VERILOG_FILES := $(addprefix $(project_root)/,$(shell jq -r '.files[]' $(project_root)/designs/blustery_det.json))
endif
export VERILOG_FILES
export SDC_FILE = $(project_root)/constraints/blustery_det_func.sdc

# The collector RTL carries concurrent assertions, which only slang reads
export SYNTH_HDL_FRONTEND = slang

# Slow corner, three flavours, first one for flops and clock buffers
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Map adders and logic for delay, because the stock adder map misses 1 GHz at this size
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# Keep the units as modules, so that the copies of a register that are kept on purpose,
# such as the reset and bin index near each collector, are not merged
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Collector as a black box, SRAMs as macros. The collector's Liberty stays out of synthesis,
# because slang gives the black box the RTL's parameters, which the Liberty cell lacks.
export SYNTH_BLACKBOXES = collector
export SYNTH_CANONICALIZE_TCL = $(project_root)/flow/blustery_det/synth_canonicalize.tcl
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(COLLECTOR_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
