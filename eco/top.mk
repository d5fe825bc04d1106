# Top with the tail threshold, make rules

# The rules are left out of the patched collector's synthesis run, as those in eco/rules.mk are.
ifneq ($(COLLECTOR_BUILD),$(ECO_COLLECTOR))

# The top's netlist and placement stay the closed ones. Its database reads the ECO'd collector's
# views in all four placements, and the top's own ECO rounds re-time it on fresh extractions and
# add balance stages and delay cells where the new views need them.
ECO_TOP := $(ECO_BUILD)/blustery_det
ECO_TOP_ENV := BUILD_DIR=$(ECO_TOP) COLLECTOR_LEF=$(ECO_VIEWS)/collector.lef COLLECTOR_LIB=$(ECO_VIEWS)/collector_slow.lib
ECO_TOP_VIEWS := $(foreach role,slow typical fast,$(ECO_VIEWS)/collector_$(role).lib) \
    $(foreach role,slow fast,$(ECO_VIEWS)/collector_$(role).port_arrival) $(ECO_VIEWS)/collector.lef
INPUTS_eco-top := $(BLUSTERY_DET_FLOW)/eco.tcl $(BLUSTERY_DET_FLOW)/eco_reroute.tcl $(BLUSTERY_DET_FLOW)/setup.tcl $(BLUSTERY_DET_FLOW)/columns.tcl \
    $(BLUSTERY_DET_FLOW)/clock_balance.tcl flow/common/extract.tcl flow/common/checks.tcl flow/common/figures.tcl \
    constraints/blustery_det_func.sdc
INPUTS_eco-top-final := $(INPUTS_blustery_det-final)

.PHONY: eco-top eco-top-signoff
eco-top: $(ECO_TOP)/final.odb $(ECO_TOP)/final.gds

# Give the top's bench the late change's reset case in place of the reset sweep's second phase
# Sign-off takes at most 12 bench runs, and the frozen design file has 12. The sweep at that phase
# still runs on the patched RTL in make eco-bench, from the frozen design file.
$(ECO_SOURCE)/designs/blustery_det_eco.json: $(ECO_SOURCE)/source.stamp
	jq '.bench.plusargs |= map(select(. != "+test=reset_sweep +reg_phase=3.9")) + ["+test=tail_resets"]' \
	  $(ECO_SOURCE)/designs/blustery_det.json > $@
	test "$$(jq '.bench.plusargs | length' $@)" -eq 12

# Re-time the closed top with the ECO'd collector, in rounds as the top's own flow does
# The first round reads the closed top's routed database from the end of its rounds. A round whose
# input meets the top's targets ends the loop.
$(ECO_TOP)/6_eco.odb: $(BLUSTERY_DET_BUILD)/6_eco.odb $(ECO_TOP_VIEWS) $(ECO_HASH_DIR)/eco-top.sha256
	$(call top_eco_rounds,$<,$(ECO_TOP_ENV))

$(ECO_TOP)/final.odb: $(ECO_TOP)/6_eco.odb $(ECO_HASH_DIR)/eco-top-final.sha256
	BUILD_DIR=$(ECO_TOP) ROUTED=$< $(OPENROAD) flow/common/final.tcl 2>&1 | tee $(@D)/final.log

# Stream the GDS with the ECO'd collector's GDS merged in
$(ECO_TOP)/final.gds: $(ECO_TOP)/final.odb $(ECO_COLLECTOR)/final.gds
	$(call stream_gds,blustery_det,$(ECO_TOP),$(COLLECTOR_LEFS) $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
	  $(ECO_VIEWS)/collector.lef,$(COLLECTOR_GDS_CELLS) $(ECO_COLLECTOR)/final.gds)

# Hand-off views of the ECO'd top, as the closed top's, with the ECO'd collector's Liberty
ECO_TOP_HANDOFF := $(ECO_TOP)/views
INPUTS_eco-top-handoff := $(INPUTS_blustery_det-handoff)
.PHONY: eco-top-handoff
eco-top-handoff: $(foreach view,blustery_det.gds blustery_det.spef blustery_det_func.sdc blustery_det_shift.sdc \
    blustery_det_slow.lib blustery_det_typical.lib blustery_det_fast.lib,$(ECO_TOP_HANDOFF)/$(view))

$(ECO_TOP_HANDOFF)/blustery_det.gds: $(ECO_TOP)/final.gds
	mkdir -p $(@D)
	cp $< $@

$(ECO_TOP_HANDOFF)/blustery_det.spef: $(ECO_TOP)/final.odb $(ECO_HASH_DIR)/eco-top-handoff.sha256
	mkdir -p $(@D)
	DESIGN=blustery_det DATABASE=$< HANDOFF_DIR=$(@D) $(BLUSTERY_DET_OPENROAD) flow/common/handoff.tcl 2>&1 \
	  | tee $(@D)/handoff.log

$(ECO_TOP_HANDOFF)/blustery_det_%.sdc: $(ECO_TOP)/final.odb $(ECO_HASH_DIR)/eco-top-handoff.sha256
	mkdir -p $(@D)
	DATABASE=$< SDC=constraints/blustery_det_$*.sdc OUT_SDC=$@ COLLECTOR_LIB=$(ECO_VIEWS)/collector_slow.lib \
	  $(BLUSTERY_DET_OPENROAD) flow/common/handoff_sdc.tcl 2>&1 | tee $(@D)/handoff_$*.log

$(ECO_TOP_HANDOFF)/blustery_det_%.lib: $(ECO_TOP_HANDOFF)/blustery_det.spef $(ECO_VIEWS)/collector_%.lib
	DESIGN=blustery_det DATABASE=$(ECO_TOP)/final.odb SDC=constraints/blustery_det_func.sdc VIEWS_DIR=$(@D) \
	  LIBRARY_CORNER=$(COLLECTOR_CORNER_$*) SPEF=$< COLLECTOR_LIB=$(ECO_VIEWS)/collector_$*.lib \
	  $(BLUSTERY_DET_OPENROAD) flow/common/timing_view.tcl 2>&1 | tee $(@D)/timing_view_$*.log

# Sign off the top from the patched copy, after the ECO'd collector
eco-top-signoff: eco-top eco-collector-signoff $(ECO_SOURCE)/designs/blustery_det_eco.json
	mkdir -p $(dir $(ECO_RECORD))
	cp runs/signoff.csv $(ECO_RECORD)
	cd $(ECO_SOURCE) && $(TOP_SIGNOFF_LOCK) signoff run signoff/blustery_det_eco.toml -j 10 $(SIGNOFF_RECORD) \
	  --out $(abspath $(ECO_BUILD))/signoff/blustery_det_eco
	$(if $(SIGNOFF_RECORD),scripts/take_record blustery_det_eco $(ECO_RECORD) runs/signoff.csv)

# Scan shift through the top's 28 chains with the ECO'd collector's chain lengths
.PHONY: eco-top-scan-shift eco-top-scan-shift-fails
eco-top-scan-shift: $(ECO_TOP)/final.odb $(ECO_COLLECTOR)/final.odb $(ECO_CHAIN_LOG)
	COLLECTOR_CHAIN_LOG=$(ECO_CHAIN_LOG) TOP_SCAN_SHIFT_DIR=build/checks_own/top_scan_shift_eco \
	  scripts/top_scan_shift $(ECO_TOP)/final.odb $(ECO_COLLECTOR)/final.odb

eco-top-scan-shift-fails: $(ECO_TOP)/final.odb $(ECO_COLLECTOR)/final.odb $(ECO_CHAIN_LOG)
	COLLECTOR_CHAIN_LOG=$(ECO_CHAIN_LOG) TOP_SCAN_SHIFT_DIR=build/checks_own/top_scan_shift_eco \
	  scripts/top_scan_shift_fails $(ECO_TOP)/final.odb $(ECO_COLLECTOR)/final.odb

# Flat timing across the ECO'd collector and the top that reads it
.PHONY: flat-timing-eco
flat-timing-eco: eco-top-signoff
	FLAT_COLLECTOR_RUN=$(ECO_BUILD)/signoff/collector_eco FLAT_TOP_RUN=$(ECO_BUILD)/signoff/blustery_det_eco \
	  scripts/flat_timing build/checks_own/flat_timing_eco
endif
