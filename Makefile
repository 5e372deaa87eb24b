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
# and the hand-off views. Each part runs even when another misses, and the target fails if
# any did. The channel's run starts once the channel is built, beside the top's layout, and
# the own checks and the hand-off views run beside the top's, so the parts share the cores.
# RELEASE=1 judges the release bars in the same runs, which compare their figures with
# runs/signoff.csv. RECORD=1 writes the runs' figures there instead, in a run of its own.
SIGNOFF_RELEASE := $(if $(filter 1,$(RELEASE)),--release) $(if $(filter 1,$(RECORD)),--record)
CHANNEL_SIGNOFF_JOBS ?= 6
.PHONY: signoff signoff-channel signoff-top signoff-own
signoff:
	@$(MAKE) --no-print-directory -k -j 3 signoff-channel signoff-top signoff-own

signoff-channel: gds-channel views-channel
	$(SIGNOFF) run signoff/tfc_channel.toml -j $(CHANNEL_SIGNOFF_JOBS) $(SIGNOFF_RELEASE)

signoff-top: layout
	$(SIGNOFF) run signoff/tfc_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RELEASE)

signoff-own: layout
	@status=0; \
	$(MAKE) --no-print-directory fourstate || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	exit $$status
