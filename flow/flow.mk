SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

FLOW_HOME ?= /opt/orfs/flow
BUILD_DIR ?= build
RTL_DIR ?= rtl
CONSTRAINTS_DIR ?= constraints
YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON ?= python3
export FLOW_HOME BUILD_DIR

RTL_FILES := $(sort $(wildcard $(RTL_DIR)/*.sv))
tfc_channel_SDC ?= $(CONSTRAINTS_DIR)/tfc_channel.func.sdc
tfc_top_SDC ?= $(CONSTRAINTS_DIR)/tfc_top.func.sdc
tfc_channel_SHIFT_SDC ?= $(CONSTRAINTS_DIR)/tfc_channel.shift.sdc
tfc_top_SHIFT_SDC ?= $(CONSTRAINTS_DIR)/tfc_top.shift.sdc
tfc_top_BLOCKS := tfc_channel
tfc_channel_ECO := 1
tfc_top_ECO := 1
tfc_top_ECO_LAST := 1

# Each corner has a max view (tfc_channel_CORNER.lib) and a min view (_min.lib) of the channel.
ABSTRACT_CORNERS := SS TT FF
CHANNEL_ABSTRACT := $(BUILD_DIR)/tfc_channel/abstract/tfc_channel.lef \
  $(foreach corner,$(ABSTRACT_CORNERS),$(foreach view,$(corner) $(corner)_min,$(BUILD_DIR)/tfc_channel/abstract/tfc_channel_$(view).lib))
# the views that the back-end stages read, at the slow and fast corners
CHANNEL_VIEWS := $(foreach corner,SS FF,$(foreach view,$(corner) $(corner)_min,$(BUILD_DIR)/tfc_channel/abstract/tfc_channel_$(view).lib))

# platform views for the GDS
# fakeram_256x128 has no layout in the kit, so it stays an empty cell.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PLATFORM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeram_256x128.lef
PLATFORM_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY := fakeram_256x128

# A stage runs again when the content of its inputs changes. Its stamp holds the hash of
# those inputs and is rewritten only when the hash changes, and a stage whose stamp matches
# the one it last ran with is only touched, so dates alone never cause a rebuild.
define stamp_rule
$(1).stamp: $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# $(call run_stage,output,log name,command)
define run_stage
	@mkdir -p $(dir $(1))logs
	@if [ -f $(1) ] && cmp -s $(1).stamp $(1).done; then \
	  echo "$(2): inputs unchanged"; touch $(1); \
	else \
	  echo "$(2): running, log in $(dir $(1))logs/$(2).log"; \
	  start=$$(date +%s); \
	  $(3) > $(dir $(1))logs/$(2).log 2>&1 || { tail -20 $(dir $(1))logs/$(2).log; exit 1; }; \
	  echo "$(2) $$(( $$(date +%s) - start )) s" >> $(dir $(1))logs/runtimes.txt; \
	  cp $(1).stamp $(1).done; \
	fi
endef

OPENROAD_RUN = $(OPENROAD) -no_init -exit

# $(call eco_output,design,round): the database that an ECO round writes, the stage's own for the last
eco_output = $(BUILD_DIR)/$(1)/$(if $(filter $(2),$($(1)_ECO_ROUNDS)),6_3_eco.odb,6_3_eco_round$(2).odb)
# $(call eco_round,design,round,output): one ECO round, its extraction, its clock lines and its repairs
eco_round = $($(1)_ENV) SHIFT_SDC_FILE=$($(1)_SHIFT_SDC) ECO_ROUND=$(2) ECO_OUTPUT=$(3) ECO_STEP=parasitics \
  $(OPENROAD_RUN) flow/scripts/eco.tcl && $($(1)_ENV) ECO_ROUND=$(2) $(OPENROAD_RUN) flow/scripts/eco_clock.tcl && \
  $($(1)_ENV) SHIFT_SDC_FILE=$($(1)_SHIFT_SDC) ECO_ROUND=$(2) ECO_OUTPUT=$(3) $(OPENROAD_RUN) flow/scripts/eco.tcl

# $(call design_rules,design)
define design_rules
$(1)_DIR := $(BUILD_DIR)/$(1)
$(1)_SYNTH_INPUTS := flow/settings/common.tcl flow/settings/$(1)/synth.tcl flow/scripts/synth.tcl
$(1)_FLOORPLAN_INPUTS := $$($(1)_SYNTH_INPUTS) flow/settings/$(1)/floorplan.tcl flow/scripts/load.tcl \
  flow/scripts/timing.tcl flow/scripts/floorplan.tcl flow/scripts/scan_swap.tcl flow/scripts/$(1)_floorplan.tcl
$(1)_PDN_INPUTS := $$($(1)_FLOORPLAN_INPUTS) flow/settings/$(1)/pdn.tcl flow/scripts/pdn.tcl flow/scripts/$(1)_pdn.tcl
$(1)_PLACE_INPUTS := $$($(1)_PDN_INPUTS) flow/settings/$(1)/place.tcl
$(1)_ENV := DESIGN=$(1) OUT_DIR=$(BUILD_DIR)/$(1) SDC_FILE=$$($(1)_SDC)
$(1)_VIEWS := $(if $($(1)_BLOCKS),$(CHANNEL_ABSTRACT))

$$(eval $$(call stamp_rule,$$($(1)_DIR)/1_synth.v,$$($(1)_SYNTH_INPUTS) $$(RTL_FILES)))
$$($(1)_DIR)/1_synth.v: $$($(1)_DIR)/1_synth.v.stamp
	$$(call run_stage,$$@,synth,TMPDIR=/tmp $$($(1)_ENV) RTL_FILES="$$(RTL_FILES)" $$(YOSYS) -c flow/scripts/synth.tcl)

$$(eval $$(call stamp_rule,$$($(1)_DIR)/2_floorplan.odb,$$($(1)_FLOORPLAN_INPUTS) $$($(1)_DIR)/1_synth.v \
  $$($(1)_SDC) $$($(1)_VIEWS)))
$$($(1)_DIR)/2_floorplan.odb: $$($(1)_DIR)/2_floorplan.odb.stamp
	$$(call run_stage,$$@,floorplan,$$($(1)_ENV) $$(OPENROAD_RUN) flow/scripts/floorplan.tcl)

$$(eval $$(call stamp_rule,$$($(1)_DIR)/3_pdn.odb,$$($(1)_PDN_INPUTS) $$($(1)_DIR)/2_floorplan.odb))
$$($(1)_DIR)/3_pdn.odb: $$($(1)_DIR)/3_pdn.odb.stamp
	$$(call run_stage,$$@,pdn,$$($(1)_ENV) $$(OPENROAD_RUN) flow/scripts/pdn.tcl)

$$(eval $$(call stamp_rule,$$($(1)_DIR)/4_1_global_place.odb,$$($(1)_PLACE_INPUTS) $$($(1)_DIR)/3_pdn.odb \
  flow/scripts/global_place.tcl flow/scripts/scan_stitch.tcl $$($(1)_SDC)))
$$($(1)_DIR)/4_1_global_place.odb: $$($(1)_DIR)/4_1_global_place.odb.stamp
	$$(call run_stage,$$@,global_place,$$($(1)_ENV) $$(OPENROAD_RUN) flow/scripts/global_place.tcl)

$$(eval $$(call stamp_rule,$$($(1)_DIR)/4_place.odb,$$($(1)_PLACE_INPUTS) $$($(1)_DIR)/4_1_global_place.odb \
  flow/scripts/detail_place.tcl flow/scripts/vt_share.tcl flow/scripts/report_timing.tcl $$($(1)_SDC)))
$$($(1)_DIR)/4_place.odb: $$($(1)_DIR)/4_place.odb.stamp
	$$(call run_stage,$$@,detail_place,$$($(1)_ENV) $$(OPENROAD_RUN) flow/scripts/detail_place.tcl)

$(1)_CTS_INPUTS := $$($(1)_PLACE_INPUTS) flow/settings/$(1)/cts.tcl flow/scripts/load_corners.tcl \
  flow/scripts/timing.tcl flow/scripts/report_timing.tcl flow/scripts/clock_report.tcl $$($(1)_SDC) \
  $(if $($(1)_BLOCKS),$(CHANNEL_VIEWS))
$(1)_ROUTE_INPUTS := $$($(1)_CTS_INPUTS) flow/settings/$(1)/route.tcl

$$(eval $$(call stamp_rule,$$($(1)_DIR)/5_1_cts.odb,$$($(1)_CTS_INPUTS) $$($(1)_DIR)/4_place.odb flow/scripts/cts.tcl \
  $$(wildcard flow/scripts/$(1)_cts_*.tcl)))
$$($(1)_DIR)/5_1_cts.odb: $$($(1)_DIR)/5_1_cts.odb.stamp
	$$(call run_stage,$$@,cts,$$($(1)_ENV) $$(OPENROAD_RUN) flow/scripts/cts.tcl)

$$(eval $$(call stamp_rule,$$($(1)_DIR)/5_cts.odb,$$($(1)_CTS_INPUTS) $$($(1)_DIR)/5_1_cts.odb \
  $$($(1)_SHIFT_SDC) flow/scripts/shift_hold.tcl))
$$($(1)_DIR)/5_cts.odb: $$($(1)_DIR)/5_cts.odb.stamp
	$$(call run_stage,$$@,shift_hold,$$($(1)_ENV) SHIFT_SDC_FILE=$$($(1)_SHIFT_SDC) $$(OPENROAD_RUN) \
	  flow/scripts/shift_hold.tcl)

$$(eval $$(call stamp_rule,$$($(1)_DIR)/6_1_global_route.odb,$$($(1)_ROUTE_INPUTS) $$($(1)_DIR)/5_cts.odb \
  $$($(1)_SHIFT_SDC) flow/scripts/global_route.tcl flow/scripts/repair_design.tcl))
$$($(1)_DIR)/6_1_global_route.odb: $$($(1)_DIR)/6_1_global_route.odb.stamp
	$$(call run_stage,$$@,global_route,$$($(1)_ENV) SHIFT_SDC_FILE=$$($(1)_SHIFT_SDC) $$(OPENROAD_RUN) \
	  flow/scripts/global_route.tcl)

$$(eval $$(call stamp_rule,$$($(1)_DIR)/6_2_route.odb,$$($(1)_ROUTE_INPUTS) $$($(1)_DIR)/6_1_global_route.odb \
  flow/scripts/detail_route.tcl))
$$($(1)_DIR)/6_2_route.odb: $$($(1)_DIR)/6_2_route.odb.stamp
	$$(call run_stage,$$@,detail_route,$$($(1)_ENV) $$(OPENROAD_RUN) flow/scripts/detail_route.tcl)

# A level with an ECO stage repairs its last paths on the routed database, on extracted
# parasitics, and the final stage starts from the patched database. The stage runs the
# rounds that the level's final settings give (eco_rounds, one if unset), each on its own
# extraction of the database that the round before it wrote.
ifeq ($($(1)_ECO),1)
$(1)_ROUTED := $$($(1)_DIR)/6_3_eco.odb
$(1)_ECO_ROUNDS := $$(or $$(shell sed -n 's/^set eco_rounds \([0-9]*\).*/\1/p' flow/settings/$(1)/final.tcl),1)
$$(eval $$(call stamp_rule,$$($(1)_DIR)/6_3_eco.odb,$$($(1)_ROUTE_INPUTS) $$($(1)_DIR)/6_2_route.odb \
  flow/settings/$(1)/final.tcl $$($(1)_SHIFT_SDC) flow/scripts/eco.tcl flow/scripts/eco_clock.tcl \
  flow/scripts/repair_design.tcl))
$$($(1)_DIR)/6_3_eco.odb: $$($(1)_DIR)/6_3_eco.odb.stamp
	$$(call run_stage,$$@,eco,{ $$(foreach round,$$(shell seq 1 $$($(1)_ECO_ROUNDS)),\
	  $$(call eco_round,$(1),$$(round),$$(call eco_output,$(1),$$(round))) &&) true; })
else
$(1)_ROUTED := $$($(1)_DIR)/6_2_route.odb
endif

# A level with a last ECO stage runs one more round on the ECO stage's output, which it
# gives the name that eco.tcl reads as that round's input, and then a pass of threshold
# voltage swaps (eco_vt.tcl) that reads every endpoint's worst path over all clocks.
ifeq ($($(1)_ECO_LAST),1)
$(1)_LAST_ROUND := $$(shell expr $$($(1)_ECO_ROUNDS) + 1)
$$(eval $$(call stamp_rule,$$($(1)_DIR)/6_4_eco_last.odb,$$($(1)_ROUTE_INPUTS) $$($(1)_DIR)/6_3_eco.odb \
  flow/settings/$(1)/final.tcl $$($(1)_SHIFT_SDC) flow/scripts/eco.tcl flow/scripts/eco_clock.tcl \
  flow/scripts/repair_design.tcl flow/scripts/eco_vt.tcl))
$$($(1)_DIR)/6_4_eco_last.odb: $$($(1)_DIR)/6_4_eco_last.odb.stamp
	$$(call run_stage,$$@,eco_last,{ cp $$($(1)_DIR)/6_3_eco.odb $$($(1)_DIR)/6_3_eco_round$$($(1)_ECO_ROUNDS).odb && \
	  $$(call eco_round,$(1),$$($(1)_LAST_ROUND),$$($(1)_DIR)/6_4_eco_round.odb) && \
	  $$($(1)_ENV) SHIFT_SDC_FILE=$$($(1)_SHIFT_SDC) VT_INPUT=$$($(1)_DIR)/6_4_eco_round.odb VT_STEP=parasitics \
	    $$(OPENROAD_RUN) flow/scripts/eco_vt.tcl && \
	  $$($(1)_ENV) SHIFT_SDC_FILE=$$($(1)_SHIFT_SDC) VT_INPUT=$$($(1)_DIR)/6_4_eco_round.odb VT_OUTPUT=$$@ \
	    $$(OPENROAD_RUN) flow/scripts/eco_vt.tcl; })
$(1)_ROUTED := $$($(1)_DIR)/6_4_eco_last.odb
endif

# The final stage also writes the DEF, the netlist and the extracted parasitics beside the database.
$$(eval $$(call stamp_rule,$$($(1)_DIR)/6_final.odb,$$($(1)_ROUTE_INPUTS) $$($(1)_ROUTED) \
  flow/settings/$(1)/final.tcl flow/scripts/final.tcl $$($(1)_SHIFT_SDC)))
$$($(1)_DIR)/6_final.odb: $$($(1)_DIR)/6_final.odb.stamp
	$$(call run_stage,$$@,final,$$($(1)_ENV) SHIFT_SDC_FILE=$$($(1)_SHIFT_SDC) ROUTED_DB=$$($(1)_ROUTED) \
	  $$(OPENROAD_RUN) flow/scripts/final.tcl)
$$($(1)_DIR)/6_final.def $$($(1)_DIR)/6_final.v $$($(1)_DIR)/6_final.spef: $$($(1)_DIR)/6_final.odb

$(1)_GDS_LEFS := $(PLATFORM_LEFS) $(foreach block,$($(1)_BLOCKS),$(BUILD_DIR)/$(block)/abstract/$(block).lef)
$(1)_GDS_FILES := $(foreach block,$($(1)_BLOCKS),$(BUILD_DIR)/$(block)/6_final.gds) $(PLATFORM_GDS)
$$(eval $$(call stamp_rule,$$($(1)_DIR)/6_final.gds,$$($(1)_DIR)/6_final.def $$($(1)_GDS_FILES) flow/scripts/gds.py))
$$($(1)_DIR)/6_final.gds: $$($(1)_DIR)/6_final.gds.stamp
	$$(call run_stage,$$@,gds,$$(PYTHON) flow/scripts/gds.py --design $(1) --def $$($(1)_DIR)/6_final.def \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $$($(1)_GDS_LEFS) --gds $$($(1)_GDS_FILES) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' --out $$@)
endef

$(eval $(call design_rules,tfc_channel))
$(eval $(call design_rules,tfc_top))

# channel abstract
# Each corner's timing views are written from the routed channel in a session of its own, from
# the constraints less set_driving_cell; the min view comes with the max view, and the LEF
# with the slow one.
ABSTRACT_INPUTS := $(tfc_channel_ROUTE_INPUTS) $(tfc_channel_DIR)/6_final.odb flow/scripts/abstract.tcl
$(foreach corner,$(ABSTRACT_CORNERS),$(eval $(call stamp_rule,$(tfc_channel_DIR)/abstract/tfc_channel_$(corner).lib,$(ABSTRACT_INPUTS))))
$(tfc_channel_DIR)/abstract/tfc_channel_%.lib: $(tfc_channel_DIR)/abstract/tfc_channel_%.lib.stamp
	$(call run_stage,$@,abstract_$*,$(tfc_channel_ENV) CORNER=$* $(OPENROAD_RUN) flow/scripts/abstract.tcl)
$(tfc_channel_DIR)/abstract/tfc_channel.lef: $(tfc_channel_DIR)/abstract/tfc_channel_SS.lib
$(foreach corner,$(ABSTRACT_CORNERS),$(eval $(tfc_channel_DIR)/abstract/tfc_channel_$(corner)_min.lib: \
  $(tfc_channel_DIR)/abstract/tfc_channel_$(corner).lib ; @test -s $$@ || { echo "abstract: no $$@, remove $$< to write both again"; exit 1; }))

# checks
FLOORPLAN_CHECK = $(OPENROAD) -python -exit scripts/check_floorplan.py

.PHONY: synth-channel place-channel abstract-channel synth-top place-top ci-flow pictures FORCE \
  cts-channel route-channel gds-channel views-channel cts-top route-top gds-top layout
FORCE:

synth-channel: $(tfc_channel_DIR)/1_synth.v
place-channel: $(tfc_channel_DIR)/4_place.odb
	$(FLOORPLAN_CHECK) tfc_channel $(tfc_channel_DIR)/4_place.odb
abstract-channel views-channel: $(CHANNEL_ABSTRACT)
cts-channel: $(tfc_channel_DIR)/5_cts.odb
route-channel: $(tfc_channel_DIR)/6_final.odb
gds-channel: $(tfc_channel_DIR)/6_final.gds
synth-top: $(tfc_top_DIR)/1_synth.v
place-top: $(tfc_top_DIR)/4_place.odb
	$(FLOORPLAN_CHECK) tfc_top $(tfc_top_DIR)/4_place.odb
cts-top: $(tfc_top_DIR)/5_cts.odb
route-top: $(tfc_top_DIR)/6_final.odb
gds-top: $(tfc_top_DIR)/6_final.gds

# both levels to GDS, the channel and its views first
layout: gds-channel views-channel gds-top

# The channel through global placement, then its constraints, macros, supplies and floorplan.
ci-flow: $(tfc_channel_DIR)/4_1_global_place.odb
	$(tfc_channel_ENV) $(OPENROAD_RUN) flow/scripts/ci_checks.tcl
	$(FLOORPLAN_CHECK) tfc_channel $(tfc_channel_DIR)/4_1_global_place.odb

# pictures of the placed levels
runs/%_place.png: $(BUILD_DIR)/%/4_place.odb flow/scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen DESIGN=$* OUT_DIR=$(BUILD_DIR)/$* PICTURE=$@ $(OPENROAD_RUN) flow/scripts/picture.tcl
pictures: runs/tfc_channel_place.png runs/tfc_top_place.png

# pictures of the routed levels, drawn from their GDS
runs/%_route.png: $(BUILD_DIR)/%/6_final.gds flow/scripts/picture.py
	$(PYTHON) flow/scripts/picture.py --gds $< --out $@
layout-pictures: runs/tfc_channel_route.png runs/tfc_top_route.png
.PHONY: layout-pictures
