# The hand-off views are made by a make of its own, which reads no rule of the flow, so that
# an input of a stage that changed since its last run can never start that stage from here.
# A missing input stops the target instead.

HANDOFF_DIR ?= $(BUILD_DIR)/handoff
HANDOFF_REPORTS ?= $(BUILD_DIR)/reports
HANDOFF_THREADS ?= 4

ifndef HANDOFF_MAKE

.PHONY: handoff
handoff:
	@$(MAKE) --no-print-directory -f scripts/handoff.mk HANDOFF_MAKE=1 BUILD_DIR=$(BUILD_DIR) \
	  HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_REPORTS=$(HANDOFF_REPORTS) HANDOFF_THREADS=$(HANDOFF_THREADS) handoff

else

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := handoff
OPENROAD ?= openroad
export BUILD_DIR FLOW_HOME
HANDOFF_RUN = $(OPENROAD) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit

HANDOFF_LEVELS := tfc_channel tfc_top
HANDOFF_MODES := func shift
# sign-off extracts at each of these, and the slow and fast ones time the models
HANDOFF_RC_CORNERS := SS TT FF
HANDOFF_MODEL_CORNERS := SS FF
CHANNEL_VIEWS_DIR := $(BUILD_DIR)/tfc_channel/abstract
LOGS := $(HANDOFF_DIR)/logs

# inputs
HANDOFF_INPUTS := $(foreach level,$(HANDOFF_LEVELS),$(foreach kind,odb v gds,$(BUILD_DIR)/$(level)/6_final.$(kind))) \
  $(CHANNEL_VIEWS_DIR)/tfc_channel.lef \
  $(foreach corner,$(HANDOFF_MODEL_CORNERS),$(CHANNEL_VIEWS_DIR)/tfc_channel_$(corner).lib \
    $(CHANNEL_VIEWS_DIR)/tfc_channel_$(corner)_min.lib) \
  $(foreach corner,$(HANDOFF_MODEL_CORNERS),$(HANDOFF_REPORTS)/crossing_skew_$(corner).txt) \
  $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),constraints/$(level).$(mode).sdc))

$(HANDOFF_INPUTS):
	@echo "handoff: missing input $@, which make handoff never builds (make layout and make own-checks do)"
	@exit 1

# $(call session,output,log name,environment,script)
define session
	@mkdir -p $(dir $(1)) $(LOGS)
	@echo "handoff: $(2), log in $(LOGS)/$(2).log"
	@$(3) $(HANDOFF_RUN) $(4) > $(LOGS)/$(2).log 2>&1 || { tail -20 $(LOGS)/$(2).log; exit 1; }
	@test -s $(1) || { echo "handoff: $(2) wrote no $(1)"; exit 1; }
endef

define copy
	@mkdir -p $(dir $(1))
	cp $(2) $(1)
endef

# $(call level_views,level)
define level_views
$(1)_WRITTEN_SDC := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/sdc/$(1).$(mode).sdc)
$(1)_PROPAGATED_SDC := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/sdc/$(1).$(mode).propagated.sdc)
$(1)_VIEWS := $(HANDOFF_DIR)/gds/$(1).gds $(HANDOFF_DIR)/netlist/$(1).v $(HANDOFF_DIR)/netlist/$(1)_lvs.v \
  $(foreach corner,$(HANDOFF_RC_CORNERS),$(HANDOFF_DIR)/spef/$(1)_$(corner).spef) \
  $$($(1)_WRITTEN_SDC) $$($(1)_PROPAGATED_SDC)
$(1)_LIBRARIES := $(if $(filter tfc_top,$(1)),$(foreach corner,$(HANDOFF_MODEL_CORNERS),$(CHANNEL_VIEWS_DIR)/tfc_channel_$(corner).lib))

$(HANDOFF_DIR)/gds/$(1).gds: $(BUILD_DIR)/$(1)/6_final.gds
	$$(call copy,$$@,$$<)

# simulation netlist, without physical cells, as the final stage wrote it
$(HANDOFF_DIR)/netlist/$(1).v: $(BUILD_DIR)/$(1)/6_final.v
	$$(call copy,$$@,$$<)

# LVS netlist, every cell with its supplies
$(HANDOFF_DIR)/netlist/$(1)_lvs.v: $(BUILD_DIR)/$(1)/6_final.odb scripts/handoff_netlist.tcl
	$$(call session,$$@,netlist_$(1),DATABASE=$$< OUTPUT=$$@,scripts/handoff_netlist.tcl)

$(HANDOFF_DIR)/spef/$(1)_%.spef: $(BUILD_DIR)/$(1)/6_final.odb scripts/handoff_spef.tcl
	$$(call session,$$@,spef_$(1)_$$*,DESIGN=$(1) DATABASE=$$< CORNER=$$* OUTPUT=$$@,scripts/handoff_spef.tcl)

$$($(1)_WRITTEN_SDC): $(HANDOFF_DIR)/sdc/$(1).%.sdc: constraints/$(1).%.sdc
	$$(call copy,$$@,$$<)

$$($(1)_PROPAGATED_SDC): $(HANDOFF_DIR)/sdc/$(1).%.propagated.sdc: constraints/$(1).%.sdc \
  $(BUILD_DIR)/$(1)/6_final.odb $(foreach corner,$(HANDOFF_MODEL_CORNERS),$(HANDOFF_DIR)/spef/$(1)_$(corner).spef) \
  $$($(1)_LIBRARIES) scripts/handoff_sdc.tcl
	$$(call session,$$@,sdc_$(1)_$$*,DESIGN=$(1) MODE=$$* DATABASE=$(BUILD_DIR)/$(1)/6_final.odb \
	  SPEF_DIR=$(HANDOFF_DIR)/spef SDC_FILE=$$< OUTPUT=$$@,scripts/handoff_sdc.tcl)
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call level_views,$(level))))

# partition abstract, as the top was built with it: the max and min view of each corner
CHANNEL_ABSTRACT_VIEWS := $(HANDOFF_DIR)/abstract/tfc_channel.lef \
  $(foreach corner,$(HANDOFF_MODEL_CORNERS),$(HANDOFF_DIR)/abstract/tfc_channel_$(corner).lib \
    $(HANDOFF_DIR)/abstract/tfc_channel_$(corner)_min.lib)
$(CHANNEL_ABSTRACT_VIEWS): $(HANDOFF_DIR)/abstract/%: $(CHANNEL_VIEWS_DIR)/%
	$(call copy,$@,$<)

# top abstract
# One session for each mode and corner, and the LEF comes with the slow func model.
# $(call top_model,mode,corner)
define top_model
$(HANDOFF_DIR)/abstract/tfc_top_$(1)_$(2).lib: $(BUILD_DIR)/tfc_top/6_final.odb $(HANDOFF_DIR)/spef/tfc_top_$(2).spef \
  constraints/tfc_top.$(1).sdc $(CHANNEL_VIEWS_DIR)/tfc_channel_$(2).lib $(CHANNEL_VIEWS_DIR)/tfc_channel_$(2)_min.lib \
  scripts/handoff_model.tcl
	$$(call session,$$@,model_tfc_top_$(1)_$(2),DESIGN=tfc_top MODE=$(1) CORNER=$(2) DATABASE=$(BUILD_DIR)/tfc_top/6_final.odb \
	  SPEF_DIR=$(HANDOFF_DIR)/spef SDC_FILE=constraints/tfc_top.$(1).sdc WORK_DIR=$(LOGS) OUTPUT=$$@ \
	  $(if $(filter func_SS,$(1)_$(2)),LEF=$(HANDOFF_DIR)/abstract/tfc_top.lef),scripts/handoff_model.tcl)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_MODEL_CORNERS),$(eval $(call top_model,$(mode),$(corner)))))
TOP_ABSTRACT_VIEWS := $(HANDOFF_DIR)/abstract/tfc_top.lef \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_MODEL_CORNERS),$(HANDOFF_DIR)/abstract/tfc_top_$(mode)_$(corner).lib))
$(HANDOFF_DIR)/abstract/tfc_top.lef: $(HANDOFF_DIR)/abstract/tfc_top_func_SS.lib
	@test -s $@ || { echo "handoff: the slow func model wrote no $@, remove $< to write both again"; exit 1; }

# crossing-skew reports of the own clock report
SKEW_VIEWS := $(foreach corner,$(HANDOFF_MODEL_CORNERS),$(HANDOFF_DIR)/reports/crossing_skew_$(corner).txt)
$(SKEW_VIEWS): $(HANDOFF_DIR)/reports/%: $(HANDOFF_REPORTS)/%
	$(call copy,$@,$<)

# manifest
# Every view must exist and hold something before the manifest lists it.
HANDOFF_VIEWS := $(foreach level,$(HANDOFF_LEVELS),$($(level)_VIEWS)) $(CHANNEL_ABSTRACT_VIEWS) $(TOP_ABSTRACT_VIEWS) \
  $(SKEW_VIEWS)
$(HANDOFF_DIR)/MANIFEST.txt: $(HANDOFF_VIEWS)
	@empty=0; \
	for view in $^; do \
	  [ -s $$view ] || { echo "handoff: $$view is missing or empty"; empty=1; }; \
	done; \
	[ $$empty -eq 0 ]
	cd $(HANDOFF_DIR) && for view in $(patsubst $(HANDOFF_DIR)/%,%,$^); do \
	  printf '%s %s %s\n' $$view $$(stat -c %s $$view) $$(sha256sum $$view | cut -d ' ' -f 1); \
	done > $(@F)
	@echo "handoff: $(words $^) views in $(HANDOFF_DIR), listed in $@"

.PHONY: handoff
handoff: $(HANDOFF_DIR)/MANIFEST.txt

endif
