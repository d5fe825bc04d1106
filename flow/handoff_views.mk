# Pin order and keep-out views, make rules

# Each level writes into its own views folder, the closed design under build/ and the ECO under
# build/eco. The ECO's own rules start from a synthesis step that runs on every call, so the ECO
# views do not depend on those rules. They read a database only where it exists, and follow it
# through a stamp of its content.
HANDOFF_TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
HANDOFF_ECO_COLLECTOR_ODB := build/eco/collector/final.odb
HANDOFF_ECO_BLUSTERY_DET_ODB := build/eco/blustery_det/final.odb
HANDOFF_ECO_COLLECTOR_VIEWS := build/eco/collector/views
HANDOFF_ECO_BLUSTERY_DET_VIEWS := build/eco/blustery_det/views

INPUTS_handoff-pin-order := scripts/pin_order.tcl
INPUTS_handoff-keep-out := scripts/keep_out.tcl
INPUTS_eco-collector-database := $(wildcard $(HANDOFF_ECO_COLLECTOR_ODB))
INPUTS_eco-blustery_det-database := $(wildcard $(HANDOFF_ECO_BLUSTERY_DET_ODB))

.PHONY: collector-pin-order blustery_det-pin-order collector-keep-out blustery_det-keep-out \
        eco-collector-pin-order eco-blustery_det-pin-order eco-collector-keep-out eco-blustery_det-keep-out
collector-pin-order: $(COLLECTOR_HANDOFF_DIR)/collector_pin_order.csv
blustery_det-pin-order: $(BLUSTERY_DET_VIEWS)/blustery_det_pin_order.csv
collector-keep-out: $(COLLECTOR_HANDOFF_DIR)/collector_keep_out.def
blustery_det-keep-out: $(BLUSTERY_DET_VIEWS)/blustery_det_keep_out.def
eco-collector-pin-order: $(HANDOFF_ECO_COLLECTOR_VIEWS)/collector_pin_order.csv
eco-blustery_det-pin-order: $(HANDOFF_ECO_BLUSTERY_DET_VIEWS)/blustery_det_pin_order.csv
eco-collector-keep-out: $(HANDOFF_ECO_COLLECTOR_VIEWS)/collector_keep_out.def
eco-blustery_det-keep-out: $(HANDOFF_ECO_BLUSTERY_DET_VIEWS)/blustery_det_keep_out.def

# Stop where an ECO database has not been built
define need_database
@test -s $(1) || { echo "$(1) does not exist yet: build it before its views"; exit 1; }
endef

# Write the pin order of a database
define write_pin_order
mkdir -p $(@D)
DATABASE=$(1) PIN_ORDER=$@ $(OPENROAD) scripts/pin_order.tcl 2>&1 | tee $(@D)/pin_order.log
endef

# Write the keep-out view of a database and read it back on the technology alone
# Both sessions print the outline, every blocked rectangle and the keep-out regions, and the two
# prints must agree.
define write_keep_out
mkdir -p $(@D)
DATABASE=$(1) KEEP_OUT=$@ $(OPENROAD) scripts/keep_out.tcl 2>&1 | tee $(@D)/keep_out.log
READ_BACK=$@ TECH_LEF=$(HANDOFF_TECH_LEF) $(OPENROAD) scripts/keep_out.tcl 2>&1 | tee $(@D)/keep_out_read_back.log
grep -q '^keep_out view: outline' $(@D)/keep_out.log
diff <(grep '^keep_out view: ' $(@D)/keep_out.log) <(grep '^keep_out view: ' $(@D)/keep_out_read_back.log)
@echo "keep_out: $@ reads back as written"
endef

# Closed design
$(COLLECTOR_HANDOFF_DIR)/collector_pin_order.csv: $(COLLECTOR_BUILD)/final.odb $(HASH_DIR)/handoff-pin-order.sha256
	$(call write_pin_order,$<)

$(BLUSTERY_DET_VIEWS)/blustery_det_pin_order.csv: $(BLUSTERY_DET_BUILD)/final.odb $(HASH_DIR)/handoff-pin-order.sha256
	$(call write_pin_order,$<)

$(COLLECTOR_HANDOFF_DIR)/collector_keep_out.def: $(COLLECTOR_BUILD)/final.odb $(HASH_DIR)/handoff-keep-out.sha256
	$(call write_keep_out,$<)

$(BLUSTERY_DET_VIEWS)/blustery_det_keep_out.def: $(BLUSTERY_DET_BUILD)/final.odb $(HASH_DIR)/handoff-keep-out.sha256
	$(call write_keep_out,$<)

# ECO
$(HANDOFF_ECO_COLLECTOR_VIEWS)/collector_pin_order.csv: $(HASH_DIR)/eco-collector-database.sha256 \
    $(HASH_DIR)/handoff-pin-order.sha256
	$(call need_database,$(HANDOFF_ECO_COLLECTOR_ODB))
	$(call write_pin_order,$(HANDOFF_ECO_COLLECTOR_ODB))

$(HANDOFF_ECO_BLUSTERY_DET_VIEWS)/blustery_det_pin_order.csv: $(HASH_DIR)/eco-blustery_det-database.sha256 \
    $(HASH_DIR)/handoff-pin-order.sha256
	$(call need_database,$(HANDOFF_ECO_BLUSTERY_DET_ODB))
	$(call write_pin_order,$(HANDOFF_ECO_BLUSTERY_DET_ODB))

$(HANDOFF_ECO_COLLECTOR_VIEWS)/collector_keep_out.def: $(HASH_DIR)/eco-collector-database.sha256 \
    $(HASH_DIR)/handoff-keep-out.sha256
	$(call need_database,$(HANDOFF_ECO_COLLECTOR_ODB))
	$(call write_keep_out,$(HANDOFF_ECO_COLLECTOR_ODB))

$(HANDOFF_ECO_BLUSTERY_DET_VIEWS)/blustery_det_keep_out.def: $(HASH_DIR)/eco-blustery_det-database.sha256 \
    $(HASH_DIR)/handoff-keep-out.sha256
	$(call need_database,$(HANDOFF_ECO_BLUSTERY_DET_ODB))
	$(call write_keep_out,$(HANDOFF_ECO_BLUSTERY_DET_ODB))
