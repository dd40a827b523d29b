# ============================================================================
# long.mk : closed-loop full-length board runs, outside CI
# ============================================================================

LONG_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
LONG_BUILD  ?= $(LONG_ROOT)/build/long
LONG_EVENTS ?= 1000
LONG_JOBS   ?= 10
LONG_RUNS   ?=

.PHONY: long-runs

# Every run is judged and the summary written even when a run fails. The
# summary passes a run that fails only when it is listed with its reason in
# tests/known_failures_long.txt, and fails on a missing record.
long-runs:
	@$(MAKE) --no-print-directory $(TB_SIM)
	@mkdir -p $(LONG_BUILD)
	@status=0; \
	$(PYTHON) $(LONG_ROOT)/model/long_runs.py run --sim $(TB_SIM) --out $(LONG_BUILD) \
	  --events $(LONG_EVENTS) --jobs $(LONG_JOBS) $(LONG_RUNS) || true; \
	$(PYTHON) $(LONG_ROOT)/model/long_runs.py selftest --out $(LONG_BUILD) $(LONG_RUNS) || status=1; \
	$(PYTHON) $(LONG_ROOT)/model/long_runs.py summary --out $(LONG_BUILD) \
	  --known $(LONG_ROOT)/tests/known_failures_long.txt $(LONG_RUNS) > /dev/null || status=1; \
	cat $(LONG_BUILD)/summary.txt; \
	exit $$status
