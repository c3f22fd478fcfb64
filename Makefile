# SETTINGS
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
THREADS ?= 8

# Extra options of the sign-off runs, such as --record to renew runs/signoff.csv
SIGNOFF_FLAGS ?=
BUILD := build

# The bench's own default period is an earlier grade's, so make bench and the gate-level checks pass the grade's
BENCH_PERIOD_NS ?= 1.000

include tools/tools.mk
include flow.mk
include tb/bench.mk
include checks.mk
include model/model.mk
include views.mk

.PHONY: all check check-function signoff signoff-filter_bank signoff-home_agent signoff-commit signoff-views \
	signoff-checks ci clean

all: place-home_agent

# CHECKS
# What CI runs on every landing. The steps go in two lanes side by side, each lane one step after another with
# half of THREADS, and the lanes are about equally long: the top's bench runs in one while the bank's flow, its
# proof and the early runs go in the other ahead of the bank's bench. Every step writes its own log, which is
# printed whole in the order of CHECK_STEPS once both lanes end, and the last line counts the steps.
CHECK_STEPS := check-function-filter_bank check-function-home_agent ci-flow check-equivalence test-check-equivalence \
	check-early test-check-scan-shift test-check-reset-x test-check-flat-timing test-check-clock-offset \
	test-check-targets test-mask-list
CHECK_LANE_FIRST := check-function-home_agent test-check-equivalence test-check-scan-shift test-check-reset-x \
	test-mask-list
CHECK_LANE_SECOND := ci-flow check-equivalence check-early test-check-targets check-function-filter_bank \
	test-check-flat-timing test-check-clock-offset
CHECK_LOGS := $(BUILD)/check
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
FUNCTION_THREADS ?= $(THREADS)

# The early runs of both levels go side by side in their lane, so each takes a quarter of THREADS.
CHECK_LANE_SETTINGS := FUNCTION_THREADS=$(shell expr $(THREADS) / 2) EQUIV_THREADS=$(shell expr $(THREADS) / 2) \
	EARLY_THREADS=$(shell expr $(THREADS) / 4)

# $(call check_lane,STEPS): each step with its log, and its exit status and seconds in STEP.status
define check_lane
	for step in $(1); do \
		start=$$(date +%s); \
		status=0; \
		$(MAKE) --no-print-directory $(CHECK_LANE_SETTINGS) $$step >$(CHECK_LOGS)/$$step.log 2>&1 || status=$$?; \
		seconds=$$(( $$(date +%s) - start )); \
		echo "$$status $$seconds" >$(CHECK_LOGS)/$$step.status; \
		echo "== $$step: $$( [ $$status -eq 0 ] && echo passed || echo failed ) in $$seconds s"; \
	done
endef

check:
	@rm -rf $(CHECK_LOGS) && mkdir -p $(CHECK_LOGS)
	@$(MAKE) --no-print-directory setup >$(CHECK_LOGS)/setup.log 2>&1 || { cat $(CHECK_LOGS)/setup.log; exit 1; }
	@start=$$(date +%s); \
	{ $(call check_lane,$(CHECK_LANE_FIRST)); } & \
	{ $(call check_lane,$(CHECK_LANE_SECOND)); } & \
	wait; \
	echo "== both lanes: $$(( $$(date +%s) - start )) s"; \
	passed=0; failed=0; \
	for step in $(CHECK_STEPS); do \
		echo "== $$step"; \
		cat $(CHECK_LOGS)/$$step.log 2>/dev/null; \
		read -r status seconds <$(CHECK_LOGS)/$$step.status || { status=1; seconds=0; }; \
		if [ $$status -eq 0 ]; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "== $$step failed"; fi; \
		echo "== $$step: $$seconds s"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The bench on the RTL of one level or of both, and the bench's own checks, from the sources alone
.PHONY: check-function-filter_bank check-function-home_agent

check-function: check-function-filter_bank check-function-home_agent

check-function-filter_bank check-function-home_agent: check-function-%:
	@mkdir -p $(BUILD)/signoff
	@log=$(BUILD)/signoff/$*.function.log; \
	status=0; \
	signoff run signoff/$*.toml --only $(FUNCTION_CHECKS) -j $(FUNCTION_THREADS) \
		--out $(BUILD)/signoff/$*.function >$$log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL|OPEN|ERROR|N/A|SIGNOFF) ' $$log || tail -n 20 $$log; \
	exit $$status

# SIGN-OFF
# Both levels from their sources to GDS, the sign-off command on the bank and then on the top, then the hand-off
# views beside the ECO stages' tests and the project's own checks, which can go side by side (make -j2).
signoff: signoff-views signoff-checks

# The views' manifest names the tree as it stood before any sign-off run, since --record rewrites runs/signoff.csv.
# The bank's run, which the top's run follows, waits for this record.
signoff-commit:
	@mkdir -p $(BUILD) && $(commit_line) >$(BUILD)/commit.txt

signoff-filter_bank: signoff-commit gds-filter_bank
	signoff run signoff/filter_bank.toml -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-home_agent: gds-home_agent signoff-filter_bank
	signoff run signoff/home_agent.toml -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-views: signoff-home_agent
	$(MAKE) -j1 --no-print-directory views VIEWS_COMMIT=$(BUILD)/commit.txt

signoff-checks: signoff-home_agent
	$(MAKE) -j1 --no-print-directory test-metal-eco test-spare-eco
	$(MAKE) -j1 --no-print-directory check-scan-shift check-reset-x check-flat-timing check-clock-offset check-targets \
		check-gatesim-core-reset check-gatesim-registers test-check-gatesim-registers mask-list test-mask-list

# CONTINUOUS INTEGRATION
ci:
	bash .ci/run

clean:
	rm -rf $(BUILD)/*
