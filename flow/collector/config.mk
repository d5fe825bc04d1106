# Collector synthesis

COLLECTOR_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(COLLECTOR_FLOW_DIR)/../..)

export DESIGN_NAME = collector
export PLATFORM = asap7

# Sources as listed for sign-off, unless the caller names others
ifeq ($(origin VERILOG_FILES), undefined)
  VERILOG_FILES := $(addprefix $(PROJECT_ROOT)/,$(shell jq -r '.files[]' $(PROJECT_ROOT)/designs/collector.json))
endif
export VERILOG_FILES
export SDC_FILE = $(PROJECT_ROOT)/constraints/collector_func.sdc

# The RTL carries concurrent assertions, which Yosys's own reader rejects and slang leaves out
export SYNTH_HDL_FRONTEND = slang

# Slow corner, three thresholds
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Map SRAMs
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Adders are left to ABC's mapping for delay, because the stock full-adder cells give slow ripple chains
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Keep the module hierarchy, which met timing at global placement where flat synthesis missed by 5 ps,
# for 13% more cell area
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
