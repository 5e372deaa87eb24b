include flow/flow.mk
include scripts/own_checks.mk
include scripts/handoff.mk

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8

.PHONY: cases model fourstate bench function ci signoff

# test inputs written by the reference model
cases:
	$(PYTHON) model/gen_cases.py

# protocol models, outside CI
model:
	model/murphi/run.sh

fourstate:
	tests/four_state/run.sh

bench:
	$(SIGNOFF) run signoff/tfc_top.toml --only lock,design,bench --out $(BUILD_DIR)/signoff/bench

function:
	$(SIGNOFF) run signoff/tfc_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD_DIR)/signoff/function

ci:
	scripts/ci.sh

# every level from a clean checkout to GDS, then the command at both levels, the own checks
# and the hand-off views. Each part runs even when an earlier one misses, and the target
# fails if any did.
# RELEASE=1 judges the release bars in the same runs.
SIGNOFF_RELEASE := $(if $(filter 1,$(RELEASE)),--release)
signoff: layout
	@status=0; \
	$(SIGNOFF) run signoff/tfc_channel.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RELEASE) || status=1; \
	$(SIGNOFF) run signoff/tfc_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RELEASE) || status=1; \
	$(MAKE) fourstate || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) handoff || status=1; \
	exit $$status
