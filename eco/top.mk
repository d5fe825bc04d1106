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
INPUTS_eco-top := $(BLUSTERY_DET_FLOW)/eco.tcl $(BLUSTERY_DET_FLOW)/setup.tcl $(BLUSTERY_DET_FLOW)/columns.tcl \
    $(BLUSTERY_DET_FLOW)/clock_balance.tcl flow/common/extract.tcl flow/common/checks.tcl flow/common/figures.tcl \
    constraints/blustery_det_func.sdc
INPUTS_eco-top-samples := $(INPUTS_blustery_det-samples)
INPUTS_eco-top-final := $(INPUTS_blustery_det-final)

.PHONY: eco-top eco-top-signoff
eco-top: $(ECO_TOP)/final.odb $(ECO_TOP)/final.gds

# Give the top's bench the late change's reset case
$(ECO_SOURCE)/designs/blustery_det_eco.json: $(ECO_SOURCE)/source.stamp
	jq '.bench.plusargs += ["+test=tail_resets"]' $(ECO_SOURCE)/designs/blustery_det.json > $@

# Re-time the closed top with the ECO'd collector, in rounds as the top's own flow does
# The first round reads the closed top's routed database from the end of its rounds, and the sample
# inputs' delay cells follow, as in the top's own flow. A round that finds nothing to change ends
# the loop.
$(ECO_TOP)/6_eco.odb: $(BLUSTERY_DET_BUILD)/6_eco.odb $(ECO_TOP_VIEWS) $(ECO_HASH_DIR)/eco-top.sha256
	$(call top_eco_rounds,$<,$(ECO_TOP_ENV))

$(ECO_TOP)/6_samples.odb: $(ECO_TOP)/6_eco.odb $(ECO_HASH_DIR)/eco-top-samples.sha256
	$(call top_sample_hold,$<,$(ECO_TOP_ENV))

$(ECO_TOP)/final.odb: $(ECO_TOP)/6_samples.odb $(ECO_HASH_DIR)/eco-top-final.sha256
	BUILD_DIR=$(ECO_TOP) ROUTED=$< $(OPENROAD) flow/common/final.tcl 2>&1 | tee $(@D)/final.log

# Stream the GDS with the ECO'd collector's GDS merged in
$(ECO_TOP)/final.gds: $(ECO_TOP)/final.odb $(ECO_COLLECTOR)/final.gds
	$(call stream_gds,blustery_det,$(ECO_TOP),$(COLLECTOR_LEFS) $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
	  $(ECO_VIEWS)/collector.lef,$(COLLECTOR_GDS_CELLS) $(ECO_COLLECTOR)/final.gds)

# Sign off the top from the patched copy, after the ECO'd collector
eco-top-signoff: eco-top eco-collector-signoff $(ECO_SOURCE)/designs/blustery_det_eco.json
	cd $(ECO_SOURCE) && signoff run signoff/blustery_det_eco.toml --out $(abspath $(ECO_BUILD))/signoff/blustery_det_eco

# Flat timing across the ECO'd collector and the top that reads it
.PHONY: flat-timing-eco
flat-timing-eco: eco-top-signoff
	FLAT_COLLECTOR_RUN=$(ECO_BUILD)/signoff/collector_eco FLAT_TOP_RUN=$(ECO_BUILD)/signoff/blustery_det_eco \
	  scripts/flat_timing build/checks_own/flat_timing_eco
endif
