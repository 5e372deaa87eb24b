# Own checks of the targets that signoff does not measure. Included by the top-level Makefile
# after flow/flow.mk. They read the final views by default, and never build them: make signoff
# runs them after layout, and a missing view fails the check. OWN_STAGE=place runs them on the
# placed databases, with netlists and estimated parasitics written from those and ideal clocks.

STA ?= sta
OWN_STAGE ?= final
OWN_JOBS ?= 2
OWN_THREADS ?= 1
OWN_REPORTS ?= $(BUILD_DIR)/reports
OWN_VIEWS ?= $(BUILD_DIR)/own_views

ifeq ($(OWN_STAGE),place)
OWN_TOP_NETLIST ?= $(OWN_VIEWS)/tfc_top.v
OWN_TOP_SPEF ?= $(OWN_VIEWS)/tfc_top.spef
OWN_CHANNEL_NETLIST ?= $(OWN_VIEWS)/tfc_channel.v
OWN_CHANNEL_SPEF ?= $(OWN_VIEWS)/tfc_channel.spef
OWN_TOP_DB ?= $(BUILD_DIR)/tfc_top/4_place.odb
OWN_CHANNEL_DB ?= $(BUILD_DIR)/tfc_channel/4_place.odb
OWN_CLOCK_TREE_BUILT ?= 0
else
OWN_TOP_NETLIST ?= $(BUILD_DIR)/tfc_top/6_final.v
OWN_CHANNEL_NETLIST ?= $(BUILD_DIR)/tfc_channel/6_final.v
OWN_TOP_DB ?= $(BUILD_DIR)/tfc_top/6_final.odb
OWN_CHANNEL_DB ?= $(BUILD_DIR)/tfc_channel/6_final.odb
OWN_CLOCK_TREE_BUILT ?= 1
# OWN_PARASITICS=signoff takes the parasitics that each level's signoff run extracted, with
# the kit's via resistance, in place of the flow's own extraction.
OWN_PARASITICS ?= flow
ifeq ($(OWN_PARASITICS),signoff)
OWN_TOP_SPEF ?= $(BUILD_DIR)/signoff/tfc_top/parasitics/SS.spef
OWN_CHANNEL_SPEF ?= $(BUILD_DIR)/signoff/tfc_channel/parasitics/SS.spef
else
OWN_TOP_SPEF ?= $(BUILD_DIR)/tfc_top/6_final.spef
OWN_CHANNEL_SPEF ?= $(BUILD_DIR)/tfc_channel/6_final.spef
endif
endif
OWN_CHANNEL_START_DB ?= $(BUILD_DIR)/tfc_channel/3_pdn.odb
OWN_CHANNEL_LEF ?= $(BUILD_DIR)/tfc_channel/abstract/tfc_channel.lef
OWN_TOP_CHAINS ?= $(BUILD_DIR)/tfc_top/scan_chains.txt
OWN_CHANNEL_CHAINS ?= $(BUILD_DIR)/tfc_channel/scan_chains.txt

OWN_FLAT_ENV = TOP_NETLIST=$(OWN_TOP_NETLIST) TOP_SPEF=$(OWN_TOP_SPEF) \
  CHANNEL_NETLIST=$(OWN_CHANNEL_NETLIST) CHANNEL_SPEF=$(OWN_CHANNEL_SPEF) \
  CLOCK_TREE_BUILT=$(OWN_CLOCK_TREE_BUILT) REPORTS=$(OWN_REPORTS) JOBS=$(OWN_JOBS) THREADS=$(OWN_THREADS)
OWN_SHIFT_ENV = TOP_NETLIST=$(OWN_TOP_NETLIST) CHANNEL_NETLIST=$(OWN_CHANNEL_NETLIST) \
  TOP_CHAINS=$(OWN_TOP_CHAINS) CHANNEL_CHAINS=$(OWN_CHANNEL_CHAINS)
OWN_CHECKS := check-slvt check-utilization check-scan-shift check-flat-timing check-clocks check-boundary \
  check-register-outputs

.PHONY: own-checks own-views $(OWN_CHECKS)

# netlists and estimated parasitics of the placed levels, written afresh on every run
own-views:
	@mkdir -p $(OWN_VIEWS)
	for design in tfc_channel tfc_top; do \
	  DESIGN=$$design DATABASE=$(BUILD_DIR)/$$design/4_place.odb VIEWS=$(OWN_VIEWS) THREADS=$(OWN_JOBS) \
	    $(OPENROAD_RUN) scripts/placed_views.tcl > $(OWN_VIEWS)/$$design.log 2>&1 \
	    || { tail -5 $(OWN_VIEWS)/$$design.log; exit 1; }; \
	done

ifeq ($(OWN_STAGE)$(OWN_VIEWS_READY),place)
check-flat-timing check-clocks check-scan-shift check-register-outputs: own-views
endif

check-flat-timing:
	@mkdir -p $(OWN_REPORTS)
	$(OWN_FLAT_ENV) $(STA) -no_init -exit scripts/flat_timing.tcl | tee $(OWN_REPORTS)/flat_timing.txt

# boundary paths of the four channels, flat against the top on the channel's abstract
OWN_CHANNEL_ABSTRACT ?= $(BUILD_DIR)/tfc_channel/abstract

.PHONY: check-boundary
check-boundary:
	@mkdir -p $(OWN_REPORTS)
	$(OWN_FLAT_ENV) CHANNEL_ABSTRACT=$(OWN_CHANNEL_ABSTRACT) $(STA) -no_init -exit scripts/boundary_timing.tcl \
	  | tee $(OWN_REPORTS)/boundary_timing.txt

check-clocks:
	@mkdir -p $(OWN_REPORTS)
	$(OWN_FLAT_ENV) $(STA) -no_init -exit scripts/clock_report.tcl | tee $(OWN_REPORTS)/clock_report.txt

check-slvt:
	@mkdir -p $(OWN_REPORTS)
	TOP_DB=$(OWN_TOP_DB) CHANNEL_DB=$(OWN_CHANNEL_DB) $(OPENROAD_RUN) -threads 1 scripts/slvt_share.tcl \
	  | grep --line-buffered '^slvt_share:' | tee $(OWN_REPORTS)/slvt_share.txt

check-utilization:
	@mkdir -p $(OWN_REPORTS)
	START_DB=$(OWN_CHANNEL_START_DB) ROUTED_DB=$(OWN_CHANNEL_DB) ABSTRACT_LEF=$(OWN_CHANNEL_LEF) \
	  $(OPENROAD_RUN) -threads 1 scripts/partition_utilization.tcl \
	  | grep --line-buffered '^partition_utilization:' | tee $(OWN_REPORTS)/partition_utilization.txt

# outputs that a foreign clock samples, each straight from a flop
OWN_REGISTER_OUTPUTS ?= reg_irq

check-register-outputs:
	@mkdir -p $(OWN_REPORTS)
	NETLIST=$(OWN_TOP_NETLIST) PORTS="$(OWN_REGISTER_OUTPUTS)" $(STA) -no_init -exit scripts/register_outputs.tcl \
	  | grep --line-buffered '^register_outputs:' | tee $(OWN_REPORTS)/register_outputs.txt

# the channel alone on its four chains, then the top with all twenty, each channel copy linked
check-scan-shift:
	@mkdir -p $(OWN_REPORTS)
	{ $(OWN_SHIFT_ENV) DESIGN=tfc_channel WORK_DIR=$(BUILD_DIR)/scan_shift/tfc_channel scripts/scan_shift/run.sh \
	  && $(OWN_SHIFT_ENV) DESIGN=tfc_top WORK_DIR=$(BUILD_DIR)/scan_shift/tfc_top scripts/scan_shift/run.sh; } \
	  | tee $(OWN_REPORTS)/scan_shift.txt

# Every check runs, and the target fails at the end if any of them failed.
own-checks: $(if $(filter place,$(OWN_STAGE)),own-views)
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  start=$$(date +%s); \
	  if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$check OWN_VIEWS_READY=1; then \
	    passed=$$((passed + 1)); verdict=passed; \
	  else \
	    failed=$$((failed + 1)); verdict=failed; \
	  fi; \
	  echo "own checks: $$check $$verdict in $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "own checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
