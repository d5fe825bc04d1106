# Tail threshold ECO, make rules

# The frozen sources stay as they are, so that make still rebuilds the signed-off collector. The late
# change is applied to a copy in build/eco/src instead. The benches read their cases from tests/cases
# under the folder that they run in, so the benches and sign-off of the late change run inside the copy.
ECO_BUILD := build/eco
ECO_SOURCE := $(ECO_BUILD)/src
ECO_HASH_DIR := $(ECO_BUILD)/hash
ECO_COPIED := rtl model tb tests designs doc constraints flow signoff
ECO_PATCHES := eco/model.patch eco/rtl.patch $(wildcard eco/tb.patch)
ECO_RTL = $(addprefix $(ECO_SOURCE)/,$(shell jq -r '.files[]' designs/collector.json))

INPUTS_eco-source := $(sort $(shell find $(ECO_COPIED) -type f ! -path '*/__pycache__/*' ! -name '*.pyc')) \
    $(ECO_PATCHES) eco/rules.mk

.PHONY: eco-source eco-bench eco-synth eco-signoff-rtl eco-signoff-bench
eco-source: $(ECO_SOURCE)/source.stamp

# Stamp the inputs of the copy
$(ECO_HASH_DIR)/%.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of $* changed"; fi

# Copy the sources, patch them and write the cases from the patched model
# The ECO's design file starts as a copy of the frozen one, so that eco/tb.patch can add runs to it
# without changing the frozen benches. git apply is stopped from looking for a repository above the
# copy, because it would then take the paths as relative to that repository's root.
# Leave the bins run out of the ECO's design file to make room for the tail run. Sign-off takes at
# most 12 bench runs, and the frozen design file has 12. The bins run checks map addressing, the wrap
# of the revolution and the blend shifts of the Update, none of which the tail threshold touches, and
# it still runs on the patched RTL in make eco-bench, from the frozen design file.
$(ECO_SOURCE)/source.stamp: $(ECO_HASH_DIR)/eco-source.sha256
	@echo "Copying the sources to $(ECO_SOURCE)"
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	find $(ECO_SOURCE) -name __pycache__ -prune -exec rm -rf {} +
	jq '.bench.plusargs |= map(select(. != "+test=bins"))' designs/collector.json \
	  > $(ECO_SOURCE)/designs/collector_eco.json
	@echo "Applying $(ECO_PATCHES)"
	cd $(ECO_SOURCE) && GIT_CEILING_DIRECTORIES=$$(cd .. && pwd -P) git apply -v $(abspath $(ECO_PATCHES))
	test "$$(jq '.bench.plusargs | length' $(ECO_SOURCE)/designs/collector_eco.json)" -eq 12
	@echo "Writing the cases from the patched model"
	cd $(ECO_SOURCE) && python3 -m model.gen_collector_cases
	cd $(ECO_SOURCE) && python3 -m model.gen_top_cases
	touch $@

# Run the frozen benches on the patched RTL
# The patched case generators write TAIL with F and R at 0, so every run expects the frozen behaviour.
eco-bench: $(ECO_SOURCE)/source.stamp
	cd $(ECO_SOURCE) && signoff run signoff/collector.toml --only design,bench -j 4 \
	  --out $(abspath $(ECO_BUILD))/bench/collector
	cd $(ECO_SOURCE) && signoff run signoff/blustery_det.toml --only design,bench -j 4 \
	  --out $(abspath $(ECO_BUILD))/bench/blustery_det
	@echo "make eco-bench: the frozen benches passed on the patched RTL"

# Synthesize the patched collector with the collector's own rule and settings
eco-synth: $(ECO_SOURCE)/source.stamp
	$(MAKE) --no-print-directory collector-synth COLLECTOR_BUILD=$(ECO_BUILD)/collector \
	  COLLECTOR_RTL="$(ECO_RTL)" HASH_DIR=$(ECO_BUILD)/collector/hash

# Judge the patched RTL, first its design file and bench, then coverage and mutants
eco-signoff-rtl: $(ECO_SOURCE)/source.stamp
	cd $(ECO_SOURCE) && signoff run signoff/collector_eco.toml --only design,bench -j 4 \
	  --out $(abspath $(ECO_BUILD))/signoff_rtl

eco-signoff-bench: $(ECO_SOURCE)/source.stamp
	cd $(ECO_SOURCE) && signoff run signoff/collector_eco.toml --only design,bench,coverage,mutants -j 4 \
	  --out $(abspath $(ECO_BUILD))/signoff_bench

# Tail threshold as a physical ECO on the signed-off collector
# The routed database is read and never written. Its flat copy takes the patched logic, and the new
# cells are placed, routed and repaired around the frozen ones. The synthesis of the patched collector
# runs make again with COLLECTOR_BUILD set to this folder, where the collector's own rules name the
# same files, so the rules below are left out of that run.
ECO_COLLECTOR := $(ECO_BUILD)/collector
ifneq ($(COLLECTOR_BUILD),$(ECO_COLLECTOR))
ECO_WORK := $(ECO_COLLECTOR)/work
ECO_VIEWS := $(ECO_COLLECTOR)/views
ECO_VIEW_ROLES := slow typical fast
INPUTS_eco-collector := eco/flatten.tcl eco/tail_splice.py eco/collector_eco.tcl $(COLLECTOR_CORNERS_TCL) \
    $(COLLECTOR_CONSTRAINTS)
INPUTS_eco-collector-route := eco/collector_eco_global_route.tcl eco/collector_eco_route.tcl \
    $(COLLECTOR_CORNERS_TCL)
INPUTS_eco-collector-timing := eco/collector_eco_timing.tcl $(COLLECTOR_CORNERS_TCL) flow/common/extract.tcl \
    flow/common/final.tcl $(COLLECTOR_CONSTRAINTS)
INPUTS_eco-collector-views := eco/collector_eco_views.tcl eco/collector_eco_view.tcl eco/changed_area.py flow/common/timing_view.tcl \
    flow/blustery_det/setup.tcl $(COLLECTOR_SDC)

.PHONY: eco-collector eco-collector-check eco-collector-signoff
eco-collector: $(ECO_COLLECTOR)/final.odb $(ECO_COLLECTOR)/final.gds $(ECO_COLLECTOR)/final.v \
    $(ECO_COLLECTOR)/images/changed_area.png $(ECO_VIEWS)/collector.lef \
    $(foreach role,$(ECO_VIEW_ROLES),$(ECO_VIEWS)/collector_$(role).lib $(ECO_VIEWS)/collector_$(role).port_arrival)

# Synthesize the patched collector when its sources change
$(ECO_COLLECTOR)/synth/1_synth.v: $(ECO_SOURCE)/source.stamp FORCE
	$(MAKE) --no-print-directory collector-synth COLLECTOR_BUILD=$(ECO_COLLECTOR) \
	  COLLECTOR_RTL="$(ECO_RTL)" HASH_DIR=$(ECO_COLLECTOR)/hash

# Drop the hierarchy of the frozen database, as sign-off does when it reads it
$(ECO_WORK)/0_flat.odb: $(COLLECTOR_BUILD)/final.odb $(ECO_HASH_DIR)/eco-collector.sha256
	mkdir -p $(@D)
	FROZEN=$< WORK_DIR=$(@D) FLAT=$@ $(OPENROAD) eco/flatten.tcl 2>&1 | tee $(@D)/0_flat.log

# Splice the patched logic onto the frozen nets
# The frozen and patched netlists share their register names. The edits are written as commands, so
# that the placement session replays them and learns which nets must be routed again.
$(ECO_WORK)/1_splice_edits.tcl: $(ECO_WORK)/0_flat.odb $(COLLECTOR_BUILD)/synth/1_synth.v $(ECO_COLLECTOR)/synth/1_synth.v
	FROZEN_NETLIST=$(COLLECTOR_BUILD)/synth/1_synth.v PATCHED_NETLIST=$(ECO_COLLECTOR)/synth/1_synth.v \
	  FLAT=$< EDITS=$@ REPORT_DIR=$(@D)/changes \
	  openroad -python -exit -no_init eco/tail_splice.py 2>&1 | tee $(@D)/1_splice.log

# Place and repair the change, and route it globally
$(ECO_WORK)/2_place.odb: $(ECO_WORK)/1_splice_edits.tcl $(ECO_WORK)/0_flat.odb
	ECO_DIR=$(ECO_COLLECTOR) $(OPENROAD) eco/collector_eco.tcl 2>&1 | tee $(ECO_COLLECTOR)/6_place.log

# Route the whole block again, with every cell where it stands and the clock wires kept
# Each step restarts from the database of the step before it, so a failed detailed route does not
# repeat the global one.
$(ECO_WORK)/3_global_route.odb: $(ECO_WORK)/2_place.odb $(ECO_HASH_DIR)/eco-collector-route.sha256
	ECO_DIR=$(ECO_COLLECTOR) $(OPENROAD) eco/collector_eco_global_route.tcl 2>&1 | tee $(ECO_COLLECTOR)/6_global_route.log

$(ECO_COLLECTOR)/6_route.odb: $(ECO_WORK)/3_global_route.odb
	ECO_DIR=$(ECO_COLLECTOR) $(ROUTE_LOCK) $(OPENROAD) eco/collector_eco_route.tcl 2>&1 | tee $(@D)/6_route.log

# Repair timing on the extracted wires by flavour swaps
# Every flat name holds a slash, so the parasitics are given another divider.
$(ECO_COLLECTOR)/6_eco.odb: $(ECO_COLLECTOR)/6_route.odb $(ECO_HASH_DIR)/eco-collector-timing.sha256
	mkdir -p $(@D)/objects
	DATABASE=$< SPEF=$(@D)/objects/6_route.spef $(OPENROAD) flow/common/extract.tcl 2>&1 | tee $(@D)/6_extract.log
	sed -i '1,40s/^\*DIVIDER \/$$/*DIVIDER |/' $(@D)/objects/6_route.spef
	ECO_DIR=$(ECO_COLLECTOR) $(OPENROAD) eco/collector_eco_timing.tcl 2>&1 | tee $(@D)/6_eco.log

$(ECO_COLLECTOR)/final.odb: $(ECO_COLLECTOR)/6_eco.odb
	BUILD_DIR=$(ECO_COLLECTOR) ROUTED=$< $(OPENROAD) flow/common/final.tcl 2>&1 | tee $(@D)/final.log

# Hand-off views: netlist, parasitics and abstract, then Liberty and port arrivals one session a corner
# With several corners loaded, the fast view would get the slow clock-to-output.
$(ECO_COLLECTOR)/final.v $(ECO_VIEWS)/collector.spef $(ECO_VIEWS)/collector.lef &: $(ECO_COLLECTOR)/final.odb \
    $(ECO_HASH_DIR)/eco-collector-views.sha256
	DATABASE=$< NETLIST=$(ECO_COLLECTOR)/final.v VIEWS_DIR=$(ECO_VIEWS) $(OPENROAD) eco/collector_eco_views.tcl 2>&1 \
	  | tee $(ECO_COLLECTOR)/final_views.log
	sed -i '1,40s/^\*DIVIDER \/$$/*DIVIDER |/' $(ECO_VIEWS)/collector.spef

$(ECO_VIEWS)/collector_%.lib $(ECO_VIEWS)/collector_%.port_arrival: $(ECO_COLLECTOR)/final.odb $(ECO_VIEWS)/collector.spef \
    $(ECO_HASH_DIR)/eco-collector-views.sha256
	DESIGN=collector DATABASE=$< SDC=$(COLLECTOR_SDC) VIEWS_DIR=$(ECO_VIEWS) LIBRARY_CORNER=$(COLLECTOR_CORNER_$*) \
	  SPEF=$(ECO_VIEWS)/collector.spef $(OPENROAD) eco/collector_eco_view.tcl 2>&1 | tee $(ECO_VIEWS)/collector_view_$*.log

# GDS streamed as the frozen collector's is
$(ECO_COLLECTOR)/final.gds: $(ECO_COLLECTOR)/final.odb
	$(call stream_gds,collector,$(ECO_COLLECTOR),$(COLLECTOR_LEFS),$(COLLECTOR_GDS_CELLS))

$(ECO_COLLECTOR)/images/changed_area.png: $(ECO_COLLECTOR)/final.odb $(ECO_HASH_DIR)/eco-collector-views.sha256
	mkdir -p $(@D)
	$${PYTHON_EXE:-python3} eco/changed_area.py $(ECO_COLLECTOR)/final.def $(ECO_COLLECTOR)/reports/eco_cells.txt $@

# Hold the ECO to the collector's floorplan and scan targets
eco-collector-check: $(ECO_COLLECTOR)/final.odb
	STAGE=final DATABASE=$< openroad -exit -no_init scripts/check_floorplan.tcl 2>&1 | grep -v '^\[INFO ODB'

# Scan shift through every chain of the ECO'd collector
# The ECO stitches its new scan flops into the chains, so the stitching log's lengths no longer hold.
# The lengths are traced from the ECO's database instead, and the simulation shifts through them.
ECO_CHAIN_LOG := $(ECO_COLLECTOR)/reports/scan_chains.log
.PHONY: eco-collector-scan-shift eco-collector-scan-shift-fails eco-collector-chain-lengths-fails
$(ECO_CHAIN_LOG): $(ECO_COLLECTOR)/final.odb scripts/scan_chain_lengths.tcl scripts/scan_trace.tcl
	mkdir -p $(@D)
	DATABASE=$< CHAIN_LENGTHS=$@ openroad -exit -no_init -threads 2 scripts/scan_chain_lengths.tcl 2>&1 \
	  | tee $(@D)/scan_chains_trace.log

eco-collector-scan-shift: $(ECO_COLLECTOR)/final.odb $(ECO_CHAIN_LOG)
	SCAN_SHIFT_DATABASE=$< SCAN_CHAIN_LOG=$(ECO_CHAIN_LOG) SCAN_SHIFT_DIR=build/checks_own/scan_shift_eco \
	  scripts/scan_shift

eco-collector-scan-shift-fails: $(ECO_COLLECTOR)/final.odb $(ECO_CHAIN_LOG)
	SCAN_SHIFT_DATABASE=$< SCAN_CHAIN_LOG=$(ECO_CHAIN_LOG) SCAN_SHIFT_DIR=build/checks_own/scan_shift_eco \
	  scripts/scan_shift_fails

eco-collector-chain-lengths-fails: $(ECO_COLLECTOR)/final.odb
	scripts/scan_chain_lengths_fails $<

# Sign off the ECO from the patched copy, whose design file and cases are the late change's
# Sign-off's record check reads runs/signoff.csv in the folder that it runs in, so the committed
# record is copied into the patched copy first; a clean checkout's copy has no runs folder.
ECO_RECORD := $(ECO_SOURCE)/runs/signoff.csv
eco-collector-signoff: eco-collector $(ECO_SOURCE)/source.stamp
	mkdir -p $(dir $(ECO_RECORD))
	cp runs/signoff.csv $(ECO_RECORD)
	cd $(ECO_SOURCE) && signoff run signoff/collector_eco.toml $(SIGNOFF_RECORD) \
	  --out $(abspath $(ECO_BUILD))/signoff/collector_eco
	$(if $(SIGNOFF_RECORD),scripts/take_record collector_eco $(ECO_RECORD) runs/signoff.csv)
endif
