# Blustery-DET top, make rules

# Stages: collector views, synthesis, floorplan, power grid, global placement, scan chains,
# detailed placement, timing and pictures. Clock tree, routing, final and hand-off views follow
# later. Each stage depends on the content stamp of its committed inputs, which the root
# Makefile keeps under $(HASH_DIR).
BLUSTERY_DET_BUILD := build/blustery_det
BLUSTERY_DET_FLOW := flow/blustery_det
BLUSTERY_DET_RTL ?= $(shell jq -r '.files[]' designs/blustery_det.json)
BLUSTERY_DET_SDC := constraints/blustery_det_func.sdc constraints/blustery_det_shift.sdc
BLUSTERY_DET_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
BLUSTERY_DET_OPENROAD := openroad -exit -no_init -threads 4

# Collector views that the top reads
# They are written from the routed collector, or, with COLLECTOR_VIEW_SOURCE=place as in CI, from
# the placed one, so that the top can be placed without routing the collector first.
COLLECTOR_VIEW_SOURCE ?= final
COLLECTOR_VIEWS := build/collector/views
COLLECTOR_SDC := constraints/collector_func.sdc
COLLECTOR_LIB := $(COLLECTOR_VIEWS)/collector_slow.lib
COLLECTOR_LEF := $(COLLECTOR_VIEWS)/collector.lef
COLLECTOR_CORNER_slow := SS
COLLECTOR_CORNER_typical := TT
COLLECTOR_CORNER_fast := FF
ifeq ($(COLLECTOR_VIEW_SOURCE),place)
COLLECTOR_ODB := build/collector/4_place.odb
COLLECTOR_SPEF :=
else
COLLECTOR_ODB := build/collector/final.odb
COLLECTOR_SPEF := $(COLLECTOR_VIEWS)/collector.spef
endif
BLUSTERY_DET_ENV := BUILD_DIR=$(BLUSTERY_DET_BUILD) COLLECTOR_LEF=$(COLLECTOR_LEF) COLLECTOR_LIB=$(COLLECTOR_LIB)

INPUTS_blustery_det-views := flow/common/timing_view.tcl $(BLUSTERY_DET_FLOW)/setup.tcl $(COLLECTOR_SDC)
STAMP_NOTE_blustery_det-views := views from $(COLLECTOR_ODB)
INPUTS_blustery_det-synth := $(BLUSTERY_DET_RTL) $(BLUSTERY_DET_FLOW)/config.mk $(BLUSTERY_DET_FLOW)/synth_canonicalize.tcl \
    constraints/blustery_det_func.sdc
INPUTS_blustery_det-floorplan := $(BLUSTERY_DET_FLOW)/floorplan.tcl $(BLUSTERY_DET_FLOW)/setup.tcl flow/common/checks.tcl
INPUTS_blustery_det-pdn := $(BLUSTERY_DET_FLOW)/pdn.tcl $(BLUSTERY_DET_FLOW)/setup.tcl
INPUTS_blustery_det-global_place := $(BLUSTERY_DET_FLOW)/global_place.tcl $(BLUSTERY_DET_FLOW)/columns.tcl \
    $(BLUSTERY_DET_FLOW)/setup.tcl $(BLUSTERY_DET_SDC)
INPUTS_blustery_det-scan_chains := $(BLUSTERY_DET_FLOW)/scan_chains.tcl $(BLUSTERY_DET_FLOW)/setup.tcl $(BLUSTERY_DET_SDC)
INPUTS_blustery_det-detail_place := $(BLUSTERY_DET_FLOW)/detail_place.tcl $(BLUSTERY_DET_FLOW)/setup.tcl \
    flow/common/checks.tcl $(BLUSTERY_DET_SDC)
INPUTS_blustery_det-timing := $(BLUSTERY_DET_FLOW)/report_timing.tcl $(BLUSTERY_DET_FLOW)/setup.tcl $(BLUSTERY_DET_SDC)
INPUTS_blustery_det-images := $(BLUSTERY_DET_FLOW)/images.tcl $(BLUSTERY_DET_FLOW)/setup.tcl \
    $(BLUSTERY_DET_FLOW)/layout_image.py
INPUTS_blustery_det-check-vias := $(BLUSTERY_DET_FLOW)/check_collector_vias.tcl $(BLUSTERY_DET_FLOW)/break_collector_vias.tcl

.PHONY: blustery_det-views blustery_det-synth blustery_det-floorplan blustery_det-pdn blustery_det-place \
        blustery_det-timing blustery_det-images blustery_det-check-vias blustery_det-check-vias-fails
blustery_det-views: $(foreach role,slow typical fast,$(COLLECTOR_VIEWS)/collector_$(role).lib)
blustery_det-synth: $(BLUSTERY_DET_BUILD)/synth/1_synth.v
blustery_det-floorplan: $(BLUSTERY_DET_BUILD)/2_floorplan.odb
blustery_det-pdn: $(BLUSTERY_DET_BUILD)/3_pdn.odb
blustery_det-place: $(BLUSTERY_DET_BUILD)/4_place.odb
blustery_det-timing: $(BLUSTERY_DET_BUILD)/reports/4_place_func.rpt $(BLUSTERY_DET_BUILD)/reports/4_place_shift.rpt
blustery_det-images: $(BLUSTERY_DET_BUILD)/images/4_place.png
blustery_det-check-vias: $(BLUSTERY_DET_BUILD)/reports/collector_vias.rpt

# Collector Liberty views, one session a corner, from a constraint file without port drivers
# A routed collector is timed with its extracted wires, and its abstract comes with them. A placed
# one gets its abstract from the slow session.
ifeq ($(COLLECTOR_VIEW_SOURCE),place)
$(COLLECTOR_LEF): $(COLLECTOR_VIEWS)/collector_slow.stamp ;
endif
# A view that comes out the same as before keeps its date, so that the top is not rebuilt. The
# stamp records that the view was written.
.SECONDARY: $(foreach role,slow typical fast,$(COLLECTOR_VIEWS)/collector_$(role).stamp)
$(COLLECTOR_VIEWS)/collector_%.lib: $(COLLECTOR_VIEWS)/collector_%.stamp ;
$(COLLECTOR_VIEWS)/collector_%.port_arrival: $(COLLECTOR_VIEWS)/collector_%.stamp ;
$(COLLECTOR_VIEWS)/collector_%.stamp: $(COLLECTOR_ODB) $(COLLECTOR_SPEF) $(HASH_DIR)/blustery_det-views.sha256
	@echo "Writing the collector's $* view from $(COLLECTOR_ODB)"
	mkdir -p $(@D)/$*
	DESIGN=collector DATABASE=$(COLLECTOR_ODB) SDC=$(COLLECTOR_SDC) VIEWS_DIR=$(@D)/$* \
	  LIBRARY_CORNER=$(COLLECTOR_CORNER_$*) $(if $(COLLECTOR_SPEF),SPEF=$(COLLECTOR_SPEF)) \
	  $(BLUSTERY_DET_OPENROAD) flow/common/timing_view.tcl 2>&1 | tee $(@D)/collector_view_$*.log
	$(call keep_if_same,$(@D)/$*/collector_$*.lib,$(@D)/collector_$*.lib)
	$(if $(COLLECTOR_SPEF),$(call keep_if_same,$(@D)/$*/collector_$*.arrival,$(@D)/collector_$*.arrival))
	$(if $(COLLECTOR_SPEF),$(call keep_if_same,$(@D)/$*/collector_$*.port_arrival,$(@D)/collector_$*.port_arrival))
	$(if $(and $(filter slow,$*),$(filter place,$(COLLECTOR_VIEW_SOURCE))),$(call keep_if_same,$(@D)/$*/collector.lef,$(COLLECTOR_LEF)))
	touch $@

# Synthesis by ORFS at the slow corner, with the collector as a black box
# The platform overwrites DONT_USE_CELLS, so it is given here. DFFHQx4 has no scan twin.
$(BLUSTERY_DET_BUILD)/synth/1_synth.v: $(COLLECTOR_LIB) $(HASH_DIR)/blustery_det-synth.sha256
	@echo "Synthesizing the top"
	mkdir -p $(@D)
	rm -f $(@D)/1_1_yosys_canonicalize.rtlil $(@D)/1_2_yosys.v $(@D)/clock_period.txt
	TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(abspath $(BLUSTERY_DET_FLOW)/config.mk) \
	  WORK_HOME=$(abspath $(@D)) RESULTS_DIR=$(abspath $(@D)) LOG_DIR=$(abspath $(@D))/logs \
	  REPORTS_DIR=$(abspath $(@D))/reports OBJECTS_DIR=$(abspath $(@D))/objects \
	  VERILOG_FILES="$(abspath $(BLUSTERY_DET_RTL))" \
	  COLLECTOR_LEF=$(abspath $(COLLECTOR_LEF)) COLLECTOR_LIB=$(abspath $(COLLECTOR_LIB)) \
	  DONT_USE_CELLS="$(BLUSTERY_DET_DONT_USE)" NUM_CORES=4 \
	  $(abspath $(@D))/1_2_yosys.v
	cp $(@D)/1_2_yosys.v $@.new
	$(call keep_if_same,$@.new,$@)
	touch $@

# Start the floorplan from the netlist's content, as the collector's rules do
INPUTS_blustery_det-netlist := $(BLUSTERY_DET_BUILD)/synth/1_synth.v
$(HASH_DIR)/blustery_det-netlist.sha256: $(BLUSTERY_DET_BUILD)/synth/1_synth.v

# Floorplan, power grid and placement, one database each
# Flops are swapped for scan flops before global placement, and the chains are stitched by
# location after it.
$(BLUSTERY_DET_BUILD)/2_floorplan.odb: $(HASH_DIR)/blustery_det-netlist.sha256 $(COLLECTOR_LEF) \
    $(HASH_DIR)/blustery_det-floorplan.sha256
	$(BLUSTERY_DET_ENV) $(BLUSTERY_DET_OPENROAD) $(BLUSTERY_DET_FLOW)/floorplan.tcl 2>&1 | tee $(@D)/2_floorplan.log

$(BLUSTERY_DET_BUILD)/3_pdn.odb: $(BLUSTERY_DET_BUILD)/2_floorplan.odb $(HASH_DIR)/blustery_det-pdn.sha256
	$(BLUSTERY_DET_ENV) $(BLUSTERY_DET_OPENROAD) $(BLUSTERY_DET_FLOW)/pdn.tcl 2>&1 | tee $(@D)/3_pdn.log

$(BLUSTERY_DET_BUILD)/4_1_global_place.odb: $(BLUSTERY_DET_BUILD)/3_pdn.odb $(HASH_DIR)/blustery_det-global_place.sha256
	$(BLUSTERY_DET_ENV) $(BLUSTERY_DET_OPENROAD) $(BLUSTERY_DET_FLOW)/global_place.tcl 2>&1 | tee $(@D)/4_1_global_place.log

$(BLUSTERY_DET_BUILD)/4_2_scan_chains.odb: $(BLUSTERY_DET_BUILD)/4_1_global_place.odb \
    $(HASH_DIR)/blustery_det-scan_chains.sha256
	$(BLUSTERY_DET_ENV) $(BLUSTERY_DET_OPENROAD) $(BLUSTERY_DET_FLOW)/scan_chains.tcl 2>&1 | tee $(@D)/4_2_scan_chains.log

$(BLUSTERY_DET_BUILD)/4_place.odb: $(BLUSTERY_DET_BUILD)/4_2_scan_chains.odb $(HASH_DIR)/blustery_det-detail_place.sha256
	$(BLUSTERY_DET_ENV) $(BLUSTERY_DET_OPENROAD) $(BLUSTERY_DET_FLOW)/detail_place.tcl 2>&1 | tee $(@D)/4_place.log

# Timing at the slow corner, one session a mode
$(BLUSTERY_DET_BUILD)/reports/4_place_%.rpt: $(BLUSTERY_DET_BUILD)/4_place.odb $(HASH_DIR)/blustery_det-timing.sha256
	mkdir -p $(@D)
	$(BLUSTERY_DET_ENV) MODE=$* STAGE=4_place REPORT=$@ \
	  $(BLUSTERY_DET_OPENROAD) $(BLUSTERY_DET_FLOW)/report_timing.tcl 2>&1 | tee $(@D)/4_place_$*.log

# Congestion picture of the channel above the keep-out, drawn off screen by the GUI, and the
# picture of the placed top, drawn by KLayout from the DEF. The GUI draws cells as thin outlines,
# which vanish at the die's scale. It exits with status 0 whatever happens, so the pictures
# themselves are checked.
$(BLUSTERY_DET_BUILD)/images/4_place.png: $(BLUSTERY_DET_BUILD)/4_place.odb $(HASH_DIR)/blustery_det-images.sha256
	mkdir -p $(@D)
	rm -f $@ $(@D)/channel_congestion.png
	$(BLUSTERY_DET_ENV) QT_QPA_PLATFORM=offscreen IMAGE_DIR=$(@D) \
	  openroad -no_init -threads 4 -gui $(BLUSTERY_DET_FLOW)/images.tcl 2>&1 | tee $(@D)/images.log
	test -s $(@D)/channel_congestion.png
	$${PYTHON_EXE:-python3} $(BLUSTERY_DET_FLOW)/layout_image.py $(BLUSTERY_DET_BUILD)/4_place.def $(COLLECTOR_LEF) $@ \
	  2>&1 | tee -a $(@D)/images.log
	test -s $@

# Via stacks from M8 to every collector supply pin, and a broken grid that the check must reject
$(BLUSTERY_DET_BUILD)/reports/collector_vias.rpt: $(BLUSTERY_DET_BUILD)/3_pdn.odb $(HASH_DIR)/blustery_det-check-vias.sha256
	mkdir -p $(@D)
	DATABASE=$< REPORT=$@ $(BLUSTERY_DET_OPENROAD) $(BLUSTERY_DET_FLOW)/check_collector_vias.tcl

blustery_det-check-vias-fails: $(BLUSTERY_DET_BUILD)/3_pdn.odb
	mkdir -p $(BLUSTERY_DET_BUILD)/broken
	DATABASE=$< BROKEN_DATABASE=$(BLUSTERY_DET_BUILD)/broken/3_pdn.odb \
	  $(BLUSTERY_DET_OPENROAD) $(BLUSTERY_DET_FLOW)/break_collector_vias.tcl
	if DATABASE=$(BLUSTERY_DET_BUILD)/broken/3_pdn.odb REPORT=$(BLUSTERY_DET_BUILD)/broken/collector_vias.rpt \
	  $(BLUSTERY_DET_OPENROAD) $(BLUSTERY_DET_FLOW)/check_collector_vias.tcl; then \
	  echo "check_collector_vias passed a grid with a strap cut off"; exit 1; \
	fi
	grep -q "^failures: 1$$" $(BLUSTERY_DET_BUILD)/broken/collector_vias.rpt
	grep -q "has no via stack from M8" $(BLUSTERY_DET_BUILD)/broken/collector_vias.rpt
	@echo "check_collector_vias rejected the strap that was cut off, as it must"

# Floorplan and scan targets of the top, and damaged copies that the check must reject
.PHONY: blustery_det-check blustery_det-check-fails
blustery_det-check: $(BLUSTERY_DET_BUILD)/2_floorplan.odb $(BLUSTERY_DET_BUILD)/4_place.odb
	scripts/check_top_floorplan $(BLUSTERY_DET_BUILD)

blustery_det-check-fails: $(BLUSTERY_DET_BUILD)/4_place.odb
	scripts/check_top_floorplan_fails

# Clock tree, routing and the final database, at both corners
# The collectors' trunk is balanced against the insertion delay in their slow view.
INPUTS_blustery_det-cts := $(BLUSTERY_DET_FLOW)/clock_tree.tcl $(BLUSTERY_DET_FLOW)/clock_balance.tcl \
    $(BLUSTERY_DET_FLOW)/columns.tcl $(BLUSTERY_DET_FLOW)/reset_tree.tcl $(BLUSTERY_DET_FLOW)/setup.tcl flow/common/checks.tcl \
    flow/common/figures.tcl constraints/blustery_det_func.sdc
INPUTS_blustery_det-route := $(BLUSTERY_DET_FLOW)/route.tcl $(BLUSTERY_DET_FLOW)/setup.tcl flow/common/checks.tcl \
    flow/common/figures.tcl constraints/blustery_det_func.sdc
INPUTS_blustery_det-eco := $(BLUSTERY_DET_FLOW)/eco.tcl $(BLUSTERY_DET_FLOW)/eco_reroute.tcl $(BLUSTERY_DET_FLOW)/clock_balance.tcl \
    $(BLUSTERY_DET_FLOW)/columns.tcl $(BLUSTERY_DET_FLOW)/setup.tcl flow/common/extract.tcl \
    flow/common/checks.tcl flow/common/figures.tcl constraints/blustery_det_func.sdc
INPUTS_blustery_det-final := flow/common/final.tcl flow/common/checks.tcl flow/common/figures.tcl

.PHONY: blustery_det-cts blustery_det-route blustery_det-final blustery_det-gds blustery_det-handoff \
        blustery_det-trunk
blustery_det-cts: $(BLUSTERY_DET_BUILD)/5_cts.odb
blustery_det-route: $(BLUSTERY_DET_BUILD)/6_route.odb
blustery_det-final: $(BLUSTERY_DET_BUILD)/final.odb
blustery_det-gds: $(BLUSTERY_DET_BUILD)/final.gds $(BLUSTERY_DET_BUILD)/images/final.png

$(BLUSTERY_DET_BUILD)/5_cts.odb: $(BLUSTERY_DET_BUILD)/4_place.odb $(COLLECTOR_VIEWS)/collector_fast.lib \
    $(foreach role,slow fast,$(COLLECTOR_VIEWS)/collector_$(role).port_arrival) $(HASH_DIR)/blustery_det-cts.sha256
	$(BLUSTERY_DET_ENV) TWO_CORNERS=1 $(BLUSTERY_DET_OPENROAD) $(BLUSTERY_DET_FLOW)/clock_tree.tcl 2>&1 | tee $(@D)/5_cts.log

# The trunk's delays on placement estimates and a global route, beside the extracted ones that
# every ECO round prints
blustery_det-trunk: $(BLUSTERY_DET_BUILD)/reports/trunk_delays.rpt
$(BLUSTERY_DET_BUILD)/reports/trunk_delays.rpt: $(BLUSTERY_DET_BUILD)/5_cts.odb $(BLUSTERY_DET_FLOW)/trunk_delays.tcl
	mkdir -p $(@D)
	$(BLUSTERY_DET_ENV) TWO_CORNERS=1 $(BLUSTERY_DET_OPENROAD) $(BLUSTERY_DET_FLOW)/trunk_delays.tcl 2>&1 | tee $@.log
	grep '^trunk: ' $@.log > $@

$(BLUSTERY_DET_BUILD)/6_route.odb: $(BLUSTERY_DET_BUILD)/5_cts.odb $(HASH_DIR)/blustery_det-route.sha256
	$(BLUSTERY_DET_ENV) TWO_CORNERS=1 $(ROUTE_LOCK) $(BLUSTERY_DET_OPENROAD) $(BLUSTERY_DET_FLOW)/route.tcl 2>&1 | tee $(@D)/6_route.log

# Balance, hold, sample-input and slew repair on the routed database, in rounds
# Each round extracts the database that the last one wrote, in a session of its own, and the
# ECO round either finds its input within the targets, which ends the loop, or edits and routes
# the next database. After three rounds that changed something, a last extraction is judged
# against the same targets, and the loop fails if any is missed.
# A round whose routed nets keep violations has every signal net routed again in a session of
# its own, with the routing stage's global settings.
# The loop holds the routing lock from its first extraction to its last judgement, so that a top's
# sign-off, which takes the lock shared, cannot start between a round and the next one's judgement
# and hold that back for an hour.
# The arguments are the first round's database and the environment that names the collector's views.
define top_eco_rounds
mkdir -p $(@D)/objects
input=$(1); \
exec 9> $(ROUTE_LOCK_FILE); flock 9; \
for round in 1 2 3 check; do \
  DATABASE=$$input SPEF=$(@D)/objects/6_eco_$$round.spef $(BLUSTERY_DET_OPENROAD) flow/common/extract.tcl 2>&1 \
    | tee $(@D)/6_eco_extract_$$round.log; \
  ECO_ROUND=$$round ECO_INPUT=$$input ECO_SPEF=$(@D)/objects/6_eco_$$round.spef ECO_OUTPUT=$(@D)/6_eco_$$round.odb \
    $(2) TWO_CORNERS=1 $(BLUSTERY_DET_OPENROAD) $(BLUSTERY_DET_FLOW)/eco.tcl 2>&1 | tee $(@D)/6_eco_$$round.log; \
  if grep -qx converged $(@D)/6_eco_$$round.status; then break; fi; \
  if ! grep -qx '6_eco: detailed route violations: 0' $(@D)/6_eco_$$round.log; then \
    ECO_ROUND=$$round ECO_OUTPUT=$(@D)/6_eco_$$round.odb $(2) $(BLUSTERY_DET_OPENROAD) \
      $(BLUSTERY_DET_FLOW)/eco_reroute.tcl 2>&1 | tee $(@D)/6_eco_reroute_$$round.log; \
    grep -qx '6_eco_reroute round '$$round': detailed route violations: 0' $(@D)/6_eco_reroute_$$round.log \
      || { echo "6_eco_reroute round $$round left violations or did not end"; exit 1; }; \
  fi; \
  input=$(@D)/6_eco_$$round.odb; \
done; \
cp $$input $@
endef

$(BLUSTERY_DET_BUILD)/6_eco.odb: $(BLUSTERY_DET_BUILD)/6_route.odb $(HASH_DIR)/blustery_det-eco.sha256
	$(call top_eco_rounds,$<,$(BLUSTERY_DET_ENV))

$(BLUSTERY_DET_BUILD)/final.odb: $(BLUSTERY_DET_BUILD)/6_eco.odb $(HASH_DIR)/blustery_det-final.sha256
	BUILD_DIR=$(BLUSTERY_DET_BUILD) ROUTED=$< $(BLUSTERY_DET_OPENROAD) flow/common/final.tcl 2>&1 | tee $(@D)/final.log

# GDS streamed by KLayout, with the collector's own GDS merged in
# The SRAMs have no layout in the kit and stay empty cells.
BLUSTERY_DET_LEFS := $(COLLECTOR_LEFS) $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(COLLECTOR_LEF)

$(BLUSTERY_DET_BUILD)/final.gds: $(BLUSTERY_DET_BUILD)/final.odb $(COLLECTOR_BUILD)/final.gds
	$(call stream_gds,blustery_det,$(BLUSTERY_DET_BUILD),$(BLUSTERY_DET_LEFS),$(COLLECTOR_GDS_CELLS) $(COLLECTOR_BUILD)/final.gds)

$(BLUSTERY_DET_BUILD)/images/final.png: $(BLUSTERY_DET_BUILD)/final.odb $(HASH_DIR)/blustery_det-images.sha256
	mkdir -p $(@D)
	$${PYTHON_EXE:-python3} $(BLUSTERY_DET_FLOW)/layout_image.py $(BLUSTERY_DET_BUILD)/final.def $(COLLECTOR_LEF) $@ \
	  2>&1 | tee $(@D)/final_image.log
	test -s $@

# Hand-off views of the top: GDS, abstract, Liberty at each corner, netlist, SPEF and constraints
BLUSTERY_DET_VIEWS := $(BLUSTERY_DET_BUILD)/views
INPUTS_blustery_det-handoff := flow/common/handoff.tcl flow/common/handoff_sdc.tcl flow/common/timing_view.tcl \
    $(BLUSTERY_DET_FLOW)/setup.tcl $(BLUSTERY_DET_SDC)
blustery_det-handoff: $(foreach view,blustery_det.gds blustery_det.spef blustery_det_func.sdc blustery_det_shift.sdc \
    blustery_det_slow.lib blustery_det_typical.lib blustery_det_fast.lib,$(BLUSTERY_DET_VIEWS)/$(view))

$(BLUSTERY_DET_VIEWS)/blustery_det.gds: $(BLUSTERY_DET_BUILD)/final.gds
	mkdir -p $(@D)
	cp $< $@

$(BLUSTERY_DET_VIEWS)/blustery_det.spef: $(BLUSTERY_DET_BUILD)/final.odb $(HASH_DIR)/blustery_det-handoff.sha256
	mkdir -p $(@D)
	DESIGN=blustery_det DATABASE=$< HANDOFF_DIR=$(@D) $(BLUSTERY_DET_OPENROAD) flow/common/handoff.tcl 2>&1 \
	  | tee $(@D)/handoff.log

$(BLUSTERY_DET_VIEWS)/blustery_det_%.sdc: $(BLUSTERY_DET_BUILD)/final.odb $(HASH_DIR)/blustery_det-handoff.sha256
	mkdir -p $(@D)
	DATABASE=$< SDC=constraints/blustery_det_$*.sdc OUT_SDC=$@ COLLECTOR_LIB=$(COLLECTOR_LIB) \
	  $(BLUSTERY_DET_OPENROAD) flow/common/handoff_sdc.tcl 2>&1 | tee $(@D)/handoff_$*.log

$(BLUSTERY_DET_VIEWS)/blustery_det_%.lib: $(BLUSTERY_DET_VIEWS)/blustery_det.spef $(COLLECTOR_VIEWS)/collector_%.lib
	DESIGN=blustery_det DATABASE=$(BLUSTERY_DET_BUILD)/final.odb SDC=constraints/blustery_det_func.sdc VIEWS_DIR=$(@D) \
	  LIBRARY_CORNER=$(COLLECTOR_CORNER_$*) SPEF=$< COLLECTOR_LIB=$(COLLECTOR_VIEWS)/collector_$*.lib \
	  $(BLUSTERY_DET_OPENROAD) flow/common/timing_view.tcl 2>&1 | tee $(@D)/timing_view_$*.log
