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

# Collector database and constraints that the views are written from
COLLECTOR_ODB ?= build/collector/4_place.odb
COLLECTOR_SDC ?= constraints/collector_func.sdc
COLLECTOR_VIEWS := $(BLUSTERY_DET_BUILD)/collector
COLLECTOR_LEF := $(COLLECTOR_VIEWS)/collector.lef
COLLECTOR_LIB := $(COLLECTOR_VIEWS)/collector_slow.lib
COLLECTOR_CORNER_slow := SS
COLLECTOR_CORNER_typical := TT
COLLECTOR_CORNER_fast := FF
BLUSTERY_DET_ENV := BUILD_DIR=$(BLUSTERY_DET_BUILD) COLLECTOR_LEF=$(COLLECTOR_LEF) COLLECTOR_LIB=$(COLLECTOR_LIB)

INPUTS_blustery_det-views := $(BLUSTERY_DET_FLOW)/collector_views.tcl $(BLUSTERY_DET_FLOW)/setup.tcl $(COLLECTOR_SDC)
INPUTS_blustery_det-synth := $(BLUSTERY_DET_RTL) $(BLUSTERY_DET_FLOW)/config.mk $(BLUSTERY_DET_FLOW)/synth_canonicalize.tcl \
    constraints/blustery_det_func.sdc
INPUTS_blustery_det-floorplan := $(BLUSTERY_DET_FLOW)/floorplan.tcl $(BLUSTERY_DET_FLOW)/setup.tcl flow/common/checks.tcl
INPUTS_blustery_det-pdn := $(BLUSTERY_DET_FLOW)/pdn.tcl $(BLUSTERY_DET_FLOW)/setup.tcl
INPUTS_blustery_det-global_place := $(BLUSTERY_DET_FLOW)/global_place.tcl $(BLUSTERY_DET_FLOW)/setup.tcl $(BLUSTERY_DET_SDC)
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

# Collector abstract and Liberty views, one session a corner, from a constraint file without
# port drivers. The slow session also writes the abstract.
$(COLLECTOR_LEF): $(COLLECTOR_LIB)
$(COLLECTOR_VIEWS)/collector_%.lib: $(COLLECTOR_ODB) $(HASH_DIR)/blustery_det-views.sha256
	@echo "Writing the collector's $* view from $(COLLECTOR_ODB)"
	mkdir -p $(@D)
	LIBRARY_CORNER=$(COLLECTOR_CORNER_$*) COLLECTOR_ODB=$(COLLECTOR_ODB) COLLECTOR_SDC=$(COLLECTOR_SDC) VIEWS_DIR=$(@D) \
	  $(BLUSTERY_DET_OPENROAD) $(BLUSTERY_DET_FLOW)/collector_views.tcl 2>&1 | tee $(@D)/collector_views_$*.log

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
	cp $(@D)/1_2_yosys.v $@

# Floorplan, power grid and placement, one database each
# Flops are swapped for scan flops before global placement, and the chains are stitched by
# location after it.
$(BLUSTERY_DET_BUILD)/2_floorplan.odb: $(BLUSTERY_DET_BUILD)/synth/1_synth.v $(COLLECTOR_LEF) \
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
