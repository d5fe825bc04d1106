# Blustery-DET build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

export FLOW_HOME ?= /opt/orfs/flow
OPENROAD := /usr/bin/time -f "%e s, peak %M kB" openroad -exit -no_init -threads 4

# Detailed routing peaks at 20 to 26 GB, so under make -j the routing stages take a lock and run
# one at a time. A top's sign-off peaks at about 20 GB (16.5 GB in its own process, the rest in the
# DRC deck's workers), so it takes the same lock shared: the two tops' sign-offs may run together,
# but never beside a detailed route, which together need about 46 GB of this machine's 47. The late
# change's first round beside T13's sign-off was killed for want of memory.
ROUTE_LOCK_FILE = $(abspath build)/detailed_route.lock
ROUTE_LOCK = flock $(ROUTE_LOCK_FILE)
TOP_SIGNOFF_LOCK = flock -s $(ROUTE_LOCK_FILE)

# Each level's sign-off compares its main figures with runs/signoff.csv (the record check). After a
# change that moves them, `make -k -j3 signoff SIGNOFF_RECORD=--record` runs the four sign-offs
# with --record, which writes their rows instead of comparing them, and takes the late change's
# rows back from its patched copy (scripts/take_record). Commit the file after such a run.
SIGNOFF_RECORD ?=
ifneq ($(filter-out --record,$(SIGNOFF_RECORD)),)
$(error SIGNOFF_RECORD is empty or --record, not $(SIGNOFF_RECORD))
endif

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

# Replace a written file only when its content differs
define keep_if_same
if cmp -s $(1) $(2); then echo "$(2) is unchanged"; rm $(1); else mv $(1) $(2); fi
endef

$(HASH_DIR)/%.sha256: $(HASH_DIR)/tools.txt FORCE
	@{ sha256sum $(HASH_DIR)/tools.txt $(INPUTS_$*); $(if $(STAMP_NOTE_$*),echo "$(STAMP_NOTE_$*)";) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of $* changed"; fi

# Collector
# Stages: synthesis, floorplan, power grid, global placement, detailed placement, clock tree, routing
# and the final database with its GDS. Scan chains are stitched between the two placements. Views
# follow later.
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
INPUTS_collector-timing := $(COLLECTOR_TCL) $(COLLECTOR_FLOW)/report_timing.tcl $(COLLECTOR_CONSTRAINTS) \
    flow/common/corners.tcl flow/common/figures.tcl
INPUTS_collector-image := $(COLLECTOR_FLOW)/layout_image.py

# Stages after placement read both corners
COLLECTOR_CORNERS_TCL := $(COLLECTOR_FLOW)/settings.tcl flow/common/corners.tcl flow/common/checks.tcl \
    flow/common/figures.tcl
INPUTS_collector-cts := $(COLLECTOR_CORNERS_TCL) $(COLLECTOR_FLOW)/clock_tree.tcl $(COLLECTOR_CONSTRAINTS)
INPUTS_collector-route := $(COLLECTOR_CORNERS_TCL) $(COLLECTOR_FLOW)/route.tcl $(COLLECTOR_CONSTRAINTS)
INPUTS_collector-eco := $(COLLECTOR_CORNERS_TCL) $(COLLECTOR_FLOW)/eco.tcl flow/common/extract.tcl $(COLLECTOR_CONSTRAINTS)
INPUTS_collector-final := flow/common/final.tcl flow/common/checks.tcl flow/common/figures.tcl

.PHONY: collector-synth collector-floorplan collector-pdn collector-place collector-timing \
        collector-image collector-check collector-check-fails collector-early collector-bench \
        collector-cts collector-route collector-final collector-gds
collector-synth: $(COLLECTOR_BUILD)/synth/1_synth.v
collector-floorplan: $(COLLECTOR_BUILD)/2_floorplan.odb
collector-pdn: $(COLLECTOR_BUILD)/3_pdn.odb
collector-place: $(COLLECTOR_BUILD)/4_place.odb
collector-timing: $(COLLECTOR_BUILD)/reports/4_place_func.rpt $(COLLECTOR_BUILD)/reports/4_place_shift.rpt
collector-image: $(COLLECTOR_BUILD)/images/4_place.png
collector-cts: $(COLLECTOR_BUILD)/5_cts.odb $(COLLECTOR_BUILD)/reports/5_cts_func.rpt $(COLLECTOR_BUILD)/reports/5_cts_shift.rpt
collector-route: $(COLLECTOR_BUILD)/6_route.odb $(COLLECTOR_BUILD)/reports/6_route_func.rpt \
    $(COLLECTOR_BUILD)/reports/6_route_shift.rpt
collector-final: $(COLLECTOR_BUILD)/final.odb
collector-gds: $(COLLECTOR_BUILD)/final.gds $(COLLECTOR_BUILD)/images/final.png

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
	cp $(@D)/1_2_yosys.v $@.new
	$(call keep_if_same,$@.new,$@)
	touch $@

# Start the floorplan from the netlist's content
# A change to the RTL that synthesis leaves out, such as an assertion, then rebuilds nothing after
# synthesis.
INPUTS_collector-netlist := $(COLLECTOR_BUILD)/synth/1_synth.v
$(HASH_DIR)/collector-netlist.sha256: $(COLLECTOR_BUILD)/synth/1_synth.v

$(COLLECTOR_BUILD)/2_floorplan.odb: $(HASH_DIR)/collector-netlist.sha256 $(HASH_DIR)/collector-floorplan.sha256 \
    | $(COLLECTOR_BUILD)/synth/1_synth.v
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

# Clock tree, with the SRAMs hung on the register tree, and repair at both corners
$(COLLECTOR_BUILD)/5_cts.odb: $(COLLECTOR_BUILD)/4_place.odb $(HASH_DIR)/collector-cts.sha256
	$(OPENROAD) $(COLLECTOR_FLOW)/clock_tree.tcl 2>&1 | tee $(@D)/5_cts.log

# Global and detailed routing, fill and supplies
$(COLLECTOR_BUILD)/6_route.odb: $(COLLECTOR_BUILD)/5_cts.odb $(HASH_DIR)/collector-route.sha256
	$(ROUTE_LOCK) $(OPENROAD) $(COLLECTOR_FLOW)/route.tcl 2>&1 | tee $(@D)/6_route.log

# Hold repair on the routed database, with extracted wires
$(COLLECTOR_BUILD)/6_eco.odb: $(COLLECTOR_BUILD)/6_route.odb $(HASH_DIR)/collector-eco.sha256
	mkdir -p $(@D)/objects
	DATABASE=$< SPEF=$(@D)/objects/6_route.spef $(OPENROAD) flow/common/extract.tcl 2>&1 | tee $(@D)/6_extract.log
	$(OPENROAD) $(COLLECTOR_FLOW)/eco.tcl 2>&1 | tee $(@D)/6_eco.log

$(COLLECTOR_BUILD)/final.odb: $(COLLECTOR_BUILD)/6_eco.odb $(HASH_DIR)/collector-final.sha256
	BUILD_DIR=$(COLLECTOR_BUILD) ROUTED=$< $(OPENROAD) flow/common/final.tcl 2>&1 | tee $(@D)/final.log

# Timing at both corners on the built tree, one session a mode
$(COLLECTOR_BUILD)/reports/5_cts_%.rpt: $(COLLECTOR_BUILD)/5_cts.odb $(HASH_DIR)/collector-timing.sha256
	mkdir -p $(@D)
	MODE=$* STAGE=5_cts $(OPENROAD) $(COLLECTOR_FLOW)/report_timing.tcl 2>&1 | tee $(@D)/5_cts_$*.log

$(COLLECTOR_BUILD)/reports/6_route_%.rpt: $(COLLECTOR_BUILD)/6_route.odb $(HASH_DIR)/collector-timing.sha256
	mkdir -p $(@D)
	MODE=$* STAGE=6_route $(OPENROAD) $(COLLECTOR_FLOW)/report_timing.tcl 2>&1 | tee $(@D)/6_route_$*.log

# GDS streamed by KLayout with the platform's layer map, the cells kept as instances
# The technology file names its LEFs relative to the DEF's folder, or the vias would be lost. The
# SRAMs have no layout in the kit and stay empty cells.
COLLECTOR_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
COLLECTOR_GDS_CELLS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Stream a level's final DEF to GDS with KLayout
# The arguments are the design, its build folder, the LEF files and the GDS files merged in.
define stream_gds
mkdir -p $(2)/objects
$${PYTHON_EXE:-python3} $(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $(2)/objects/klayout.lyt \
  --lef-files $(3) --reference-dir $(2)
rm -f $@
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(1) -rd in_def=$(2)/final.def \
  -rd in_files="$(4)" -rd seal_file="" -rd out_file=$@ \
  -rd tech_file=$(2)/objects/klayout.lyt -rd layer_map="" \
  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(2)/final_gds.log
test -s $@
endef

$(COLLECTOR_BUILD)/final.gds: $(COLLECTOR_BUILD)/final.odb
	$(call stream_gds,collector,$(COLLECTOR_BUILD),$(COLLECTOR_LEFS),$(COLLECTOR_GDS_CELLS))

$(COLLECTOR_BUILD)/images/final.png: $(COLLECTOR_BUILD)/final.odb $(HASH_DIR)/collector-image.sha256
	mkdir -p $(@D)
	$${PYTHON_EXE:-python3} $(COLLECTOR_FLOW)/layout_image.py $(COLLECTOR_BUILD)/final.def $@

# Hand-off views of the collector: GDS, abstract, netlist, SPEF and constraints
# The Liberty views, one session a corner, are written by the top's rules, which read them.
COLLECTOR_HANDOFF_DIR := build/collector/views
INPUTS_collector-handoff := flow/common/handoff.tcl flow/common/handoff_sdc.tcl flow/blustery_det/setup.tcl \
    $(COLLECTOR_CONSTRAINTS)

.PHONY: collector-handoff
collector-handoff: $(foreach view,collector.gds collector.spef collector_func.sdc collector_shift.sdc \
    collector_slow.lib collector_typical.lib collector_fast.lib,$(COLLECTOR_HANDOFF_DIR)/$(view))

$(COLLECTOR_HANDOFF_DIR)/collector.gds: $(COLLECTOR_BUILD)/final.gds
	mkdir -p $(@D)
	cp $< $@

# With views from the placed collector, as in CI, the abstract comes from the placed database.
$(COLLECTOR_HANDOFF_DIR)/collector.spef $(COLLECTOR_HANDOFF_DIR)/collector.v: $(COLLECTOR_HANDOFF_DIR)/handoff.stamp ;
ifneq ($(COLLECTOR_VIEW_SOURCE),place)
$(COLLECTOR_HANDOFF_DIR)/collector.lef: $(COLLECTOR_HANDOFF_DIR)/handoff.stamp ;
endif
$(COLLECTOR_HANDOFF_DIR)/handoff.stamp: $(COLLECTOR_BUILD)/final.odb $(HASH_DIR)/collector-handoff.sha256
	mkdir -p $(@D)/handoff
	DESIGN=collector DATABASE=$< HANDOFF_DIR=$(@D)/handoff $(OPENROAD) flow/common/handoff.tcl 2>&1 | tee $(@D)/handoff.log
	$(foreach view,collector.spef collector.v collector.lef,$(call keep_if_same,$(@D)/handoff/$(view),$(@D)/$(view));)
	touch $@

$(COLLECTOR_HANDOFF_DIR)/collector_%.sdc: $(COLLECTOR_BUILD)/final.odb $(HASH_DIR)/collector-handoff.sha256
	mkdir -p $(@D)
	DATABASE=$< SDC=constraints/collector_$*.sdc OUT_SDC=$@ $(OPENROAD) flow/common/handoff_sdc.tcl 2>&1 \
	  | tee $(@D)/handoff_$*.log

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

# The collector's assertions, quiet before its reset has acted and firing on a broken protocol
.PHONY: collector-assertions
collector-assertions:
	scripts/collector_assertions

# Top level
include flow/blustery_det/rules.mk

.PHONY: blustery_det-early blustery_det-bench
blustery_det-early: build/blustery_det/synth/1_synth.v blustery_det-views
	signoff run signoff/blustery_det.toml --early build/blustery_det/synth/1_synth.v

blustery_det-bench:
	signoff run signoff/blustery_det.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/blustery_det.bench

# What CI runs
# The top is placed against views of the placed collector, so that CI need not route it.
.PHONY: ci-checks
test:
	$(MAKE) --no-print-directory ci-checks COLLECTOR_VIEW_SOURCE=place
	@echo "make test: every step passed"

ci-checks: collector-bench blustery_det-bench collector-assertions collector-place collector-timing collector-early \
      collector-check collector-check-fails blustery_det-synth blustery_det-early \
      blustery_det-place blustery_det-check blustery_det-check-fails blustery_det-check-vias \
      blustery_det-check-vias-fails

# Sign-off of every level, outside CI
# Each level is built to GDS and its hand-off views, signed off, and then held to the project's own
# checks: flat timing across the levels, scan shift through every chain, the targets on the
# routed databases and the four-state reset, each beside a run on a damaged input that must fail.
# Run with -k, so that a failing step leaves the others to run.
.PHONY: signoff-collector signoff-blustery_det flat-timing flat-timing-fails collector-check-final \
        collector-check-final-fails blustery_det-check-final blustery_det-check-final-fails \
        collector-scan-shift-final collector-scan-shift-final-fails blustery_det-scan-shift \
        blustery_det-scan-shift-fails
signoff: signoff-collector signoff-blustery_det flat-timing flat-timing-fails collector-check-final \
    collector-check-final-fails blustery_det-check-final blustery_det-check-final-fails \
    collector-scan-shift-final collector-scan-shift-final-fails blustery_det-scan-shift \
    blustery_det-scan-shift-fails fourstate fourstate-fails collector-assertions \
    eco-collector-signoff eco-collector-check eco-collector-scan-shift eco-collector-scan-shift-fails \
    eco-collector-chain-lengths-fails eco-top-signoff flat-timing-eco eco-top-scan-shift eco-top-scan-shift-fails \
    handoff-views handoff-views-eco
	@echo "make signoff: every step ran; the verdicts are in build/signoff/NAME/report.json"

signoff-collector: collector-gds collector-handoff
	signoff run signoff/collector.toml -j 6 $(SIGNOFF_RECORD)

signoff-blustery_det: signoff-collector blustery_det-gds blustery_det-handoff
	$(TOP_SIGNOFF_LOCK) signoff run signoff/blustery_det.toml -j 10 $(SIGNOFF_RECORD)

# Flat timing across both levels, from the sign-off runs' netlists and parasitics
flat-timing: signoff-blustery_det
	scripts/flat_timing

flat-timing-fails: signoff-blustery_det
	scripts/flat_timing_fails

# Targets on the routed databases
collector-check-final: $(COLLECTOR_BUILD)/2_floorplan.odb $(COLLECTOR_BUILD)/4_place.odb $(COLLECTOR_BUILD)/final.odb
	scripts/check_floorplan $(COLLECTOR_BUILD) final

collector-check-final-fails: $(COLLECTOR_BUILD)/final.odb
	scripts/check_floorplan_fails final

blustery_det-check-final: $(BLUSTERY_DET_BUILD)/2_floorplan.odb $(BLUSTERY_DET_BUILD)/4_place.odb \
    $(BLUSTERY_DET_BUILD)/final.odb $(COLLECTOR_BUILD)/final.odb
	scripts/check_top_floorplan $(BLUSTERY_DET_BUILD) final

blustery_det-check-final-fails: $(BLUSTERY_DET_BUILD)/final.odb $(COLLECTOR_BUILD)/final.odb
	scripts/check_top_floorplan_fails final

# Scan shift through every chain of the routed collector and of the top with its collectors
collector-scan-shift-final: $(COLLECTOR_BUILD)/final.odb
	SCAN_SHIFT_DATABASE=$< SCAN_SHIFT_DIR=build/checks_own/scan_shift_final scripts/scan_shift

collector-scan-shift-final-fails: $(COLLECTOR_BUILD)/final.odb
	SCAN_SHIFT_DATABASE=$< SCAN_SHIFT_DIR=build/checks_own/scan_shift_final scripts/scan_shift_fails

blustery_det-scan-shift: $(BLUSTERY_DET_BUILD)/final.odb $(COLLECTOR_BUILD)/final.odb
	scripts/top_scan_shift

blustery_det-scan-shift-fails: $(BLUSTERY_DET_BUILD)/final.odb $(COLLECTOR_BUILD)/final.odb
	scripts/top_scan_shift_fails

# The project's own checks beside sign-off
# Each runs on its own input and again on a damaged copy that it must reject.
.PHONY: fourstate fourstate-fails collector-scan-shift collector-scan-shift-fails
fourstate:
	scripts/four_state_reset

fourstate-fails:
	scripts/four_state_reset_fails

collector-scan-shift: $(COLLECTOR_BUILD)/4_place.odb
	scripts/scan_shift

collector-scan-shift-fails: $(COLLECTOR_BUILD)/4_place.odb
	scripts/scan_shift_fails

# Tail threshold ECO
include eco/rules.mk
include eco/top.mk

# Pin order and keep-out views
include flow/handoff_views.mk

.PHONY: handoff-views handoff-views-eco
handoff-views: collector-pin-order blustery_det-pin-order collector-keep-out blustery_det-keep-out

handoff-views-eco: eco-top eco-top-handoff
	$(MAKE) --no-print-directory eco-collector-pin-order eco-collector-keep-out eco-blustery_det-pin-order \
	  eco-blustery_det-keep-out
