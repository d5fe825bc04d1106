# Blustery-DET build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

export FLOW_HOME ?= /opt/orfs/flow
OPENROAD := /usr/bin/time -f "%e s, peak %M kB" openroad -exit -no_init -threads 4

.PHONY: all test signoff FORCE
all: collector-place

# Content stamps
# A stage depends on the stamp of its committed inputs rather than on their dates, which a fresh
# checkout renews. The stamp is rewritten only when the content or the tool versions change.
HASH_DIR := build/hash

$(HASH_DIR)/tools.txt: FORCE
	@mkdir -p $(@D)
	@{ openroad -version; yosys -V; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(HASH_DIR)/%.sha256: $(HASH_DIR)/tools.txt FORCE
	@sha256sum $(HASH_DIR)/tools.txt $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of $* changed"; fi

# Collector
# Stages so far: synthesis, floorplan, power grid, global placement, detailed placement. Scan chains
# are stitched between the two placements. Clock tree, routing, final and views follow later.
COLLECTOR_BUILD := build/collector
COLLECTOR_FLOW := flow/collector
COLLECTOR_RTL ?= $(shell jq -r '.files[]' designs/collector.json)
COLLECTOR_CONSTRAINTS := constraints/collector_func.sdc constraints/collector_shift.sdc
COLLECTOR_TCL := $(COLLECTOR_FLOW)/settings.tcl flow/common/platform.tcl flow/common/checks.tcl
COLLECTOR_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

INPUTS_collector-synth := $(COLLECTOR_RTL) $(COLLECTOR_FLOW)/config.mk constraints/collector_func.sdc
INPUTS_collector-floorplan := $(COLLECTOR_TCL) $(COLLECTOR_FLOW)/floorplan.tcl $(COLLECTOR_CONSTRAINTS)
INPUTS_collector-pdn := $(COLLECTOR_TCL) $(COLLECTOR_FLOW)/pdn.tcl
INPUTS_collector-global_place := $(COLLECTOR_TCL) $(COLLECTOR_FLOW)/global_place.tcl $(COLLECTOR_CONSTRAINTS)
INPUTS_collector-scan_chains := $(COLLECTOR_TCL) $(COLLECTOR_FLOW)/scan_chains.tcl $(COLLECTOR_CONSTRAINTS)
INPUTS_collector-detail_place := $(COLLECTOR_TCL) $(COLLECTOR_FLOW)/detail_place.tcl $(COLLECTOR_CONSTRAINTS)
INPUTS_collector-timing := $(COLLECTOR_TCL) $(COLLECTOR_FLOW)/report_timing.tcl $(COLLECTOR_CONSTRAINTS)
INPUTS_collector-image := $(COLLECTOR_FLOW)/layout_image.py

.PHONY: collector-synth collector-floorplan collector-pdn collector-place collector-timing \
        collector-image collector-check collector-check-fails collector-early collector-bench
collector-synth: $(COLLECTOR_BUILD)/synth/1_synth.v
collector-floorplan: $(COLLECTOR_BUILD)/2_floorplan.odb
collector-pdn: $(COLLECTOR_BUILD)/3_pdn.odb
collector-place: $(COLLECTOR_BUILD)/4_place.odb
collector-timing: $(COLLECTOR_BUILD)/reports/4_place_func.rpt $(COLLECTOR_BUILD)/reports/4_place_shift.rpt
collector-image: $(COLLECTOR_BUILD)/images/4_place.png

# Synthesis by ORFS at the slow corner
# The platform overwrites DONT_USE_CELLS, so it is given here. DFFHQx4 has no scan twin.
$(COLLECTOR_BUILD)/synth/1_synth.v: $(HASH_DIR)/collector-synth.sha256
	@echo "Synthesizing the collector"
	mkdir -p $(@D)
	rm -f $(@D)/1_1_yosys_canonicalize.rtlil $(@D)/1_2_yosys.v $(@D)/clock_period.txt
	TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(abspath $(COLLECTOR_FLOW)/config.mk) \
	  WORK_HOME=$(abspath $(@D)) RESULTS_DIR=$(abspath $(@D)) LOG_DIR=$(abspath $(@D))/logs \
	  REPORTS_DIR=$(abspath $(@D))/reports OBJECTS_DIR=$(abspath $(@D))/objects \
	  VERILOG_FILES="$(abspath $(COLLECTOR_RTL))" \
	  DONT_USE_CELLS="$(COLLECTOR_DONT_USE)" NUM_CORES=4 \
	  $(abspath $(@D))/1_2_yosys.v
	cp $(@D)/1_2_yosys.v $@

$(COLLECTOR_BUILD)/2_floorplan.odb: $(COLLECTOR_BUILD)/synth/1_synth.v $(HASH_DIR)/collector-floorplan.sha256
	$(OPENROAD) $(COLLECTOR_FLOW)/floorplan.tcl 2>&1 | tee $(@D)/2_floorplan.log

$(COLLECTOR_BUILD)/3_pdn.odb: $(COLLECTOR_BUILD)/2_floorplan.odb $(HASH_DIR)/collector-pdn.sha256
	$(OPENROAD) $(COLLECTOR_FLOW)/pdn.tcl 2>&1 | tee $(@D)/3_pdn.log

$(COLLECTOR_BUILD)/4_1_global_place.odb: $(COLLECTOR_BUILD)/3_pdn.odb $(HASH_DIR)/collector-global_place.sha256
	$(OPENROAD) $(COLLECTOR_FLOW)/global_place.tcl 2>&1 | tee $(@D)/4_1_global_place.log

$(COLLECTOR_BUILD)/4_2_scan_chains.odb: $(COLLECTOR_BUILD)/4_1_global_place.odb $(HASH_DIR)/collector-scan_chains.sha256
	$(OPENROAD) $(COLLECTOR_FLOW)/scan_chains.tcl 2>&1 | tee $(@D)/4_2_scan_chains.log

$(COLLECTOR_BUILD)/4_place.odb: $(COLLECTOR_BUILD)/4_2_scan_chains.odb $(HASH_DIR)/collector-detail_place.sha256
	$(OPENROAD) $(COLLECTOR_FLOW)/detail_place.tcl 2>&1 | tee $(@D)/4_place.log

# Timing at the slow corner, one session a mode
$(COLLECTOR_BUILD)/reports/4_place_%.rpt: $(COLLECTOR_BUILD)/4_place.odb $(HASH_DIR)/collector-timing.sha256
	mkdir -p $(@D)
	MODE=$* STAGE=4_place $(OPENROAD) $(COLLECTOR_FLOW)/report_timing.tcl 2>&1 | tee $(@D)/4_place_$*.log

$(COLLECTOR_BUILD)/images/4_place.png: $(COLLECTOR_BUILD)/4_place.odb $(HASH_DIR)/collector-image.sha256
	mkdir -p $(@D)
	$${PYTHON_EXE:-python3} $(COLLECTOR_FLOW)/layout_image.py $(COLLECTOR_BUILD)/4_place.def $@

# Floorplan and scan targets, and a wrong orientation that the check must reject
collector-check: $(COLLECTOR_BUILD)/2_floorplan.odb $(COLLECTOR_BUILD)/4_place.odb
	scripts/check_floorplan $(COLLECTOR_BUILD)

collector-check-fails: $(COLLECTOR_BUILD)/4_place.odb
	scripts/check_floorplan_fails

# Sign-off, early and in parts
collector-early: $(COLLECTOR_BUILD)/4_place.odb
	signoff run signoff/collector.toml --early $(COLLECTOR_BUILD)/4_place.odb

collector-bench:
	signoff run signoff/collector.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/collector.bench

# Top level
include flow/blustery_det/rules.mk

.PHONY: blustery_det-early blustery_det-bench
blustery_det-early: build/blustery_det/synth/1_synth.v
	signoff run signoff/blustery_det.toml --early build/blustery_det/synth/1_synth.v

blustery_det-bench:
	signoff run signoff/blustery_det.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/blustery_det.bench

# What CI runs
test: collector-bench blustery_det-bench collector-place collector-timing collector-early \
      collector-check collector-check-fails blustery_det-synth blustery_det-early
	@echo "make test: every step passed"

# Sign-off of every level, outside CI
signoff:
	signoff run signoff/collector.toml
	signoff run signoff/blustery_det.toml
