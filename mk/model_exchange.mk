# ============================================================================
# model_exchange.mk : neighbor exchange protocol model check
# ============================================================================

BUILD          ?= build
MODEL_BUILD    ?= $(BUILD)/model
MODEL_THREADS  ?= 4
EXCHANGE_MODEL := model/murphi/exchange.m
CONFIG_MODEL   := model/murphi/config.m
EXCHANGE_DIR   := $(MODEL_BUILD)/exchange

# Runs that must pass: the exchange as written, the exchange without
# deadlines or silent losses, where every map and relay must finish on
# decisions alone, and the configuration model as written.
EXCHANGE_DECIDED_SED := -e 's/^  DEADLINES   : true; /  DEADLINES   : false;/' \
                        -e 's/^  SILENT_LOSS : true; /  SILENT_LOSS : false;/'

# Broken copies of the exchange: each must fail with its own message.
EXCHANGE_ALIAS_SED   := -e 's/^  ALIASING    : false;/  ALIASING    : true; /'
EXCHANGE_PRESENT_SED := $(EXCHANGE_DECIDED_SED) \
                        -e 's/^  RELAY_ON_DECIDED    : true; /  RELAY_ON_DECIDED    : false;/'
EXCHANGE_BAD_SED     := $(EXCHANGE_DECIDED_SED) \
                        -e 's/^  BAD_TAKES_OLDEST    : true; /  BAD_TAKES_OLDEST    : false;/'
EXCHANGE_ROWS_SED    := -e 's/^  BODIES_FIRST        : true; /  BODIES_FIRST        : false;/'
EXCHANGE_CORNERS_SED := -e 's/^  ROWS_BEFORE_CORNERS : true; /  ROWS_BEFORE_CORNERS : false;/'
EXCHANGE_CLOSE_SED   := -e 's/^  CLOSE_DROPS_REQUEST : true; /  CLOSE_DROPS_REQUEST : false;/'

# Broken copies of the configuration model, and the run that shows the
# limit of the agreement check at run start.
CONFIG_RUNNING_SED   := -e 's/^  CONFIG_ONLY_STOPPED : true; /  CONFIG_ONLY_STOPPED : false;/'
CONFIG_AHEAD_SED     := -e 's/^  EVENTS_AHEAD        : true; /  EVENTS_AHEAD        : false;/'
CONFIG_CLEAR_SED     := -e 's/^  CLEAR_ONLY_STOPPED  : true; /  CLEAR_ONLY_STOPPED  : false;/'
CONFIG_LATCH_SED     := -e 's/^  LATCH_IN_RUN        : true; /  LATCH_IN_RUN        : false;/'
CONFIG_ORDER_SED     := -e 's/^  CONFIG_OUTSIDE_ORDER: true; /  CONFIG_OUTSIDE_ORDER: false;/'
CONFIG_START_SED     := -e 's/^  CHECK_RUN_START     : false;/  CHECK_RUN_START     : true; /'

EXCHANGE_PASS   := exchange decided config
EXCHANGE_BROKEN := aliasing relay_on_present bad_ignored own_rows_first \
                   corners_first close_keeps_request config_in_run \
                   config_ahead_of_events cleared_in_run no_latch \
                   config_in_order run_start

.PHONY: model-exchange

model-exchange:
	mkdir -p $(EXCHANGE_DIR)
	cp $(EXCHANGE_MODEL) $(EXCHANGE_DIR)/exchange.m
	cp $(CONFIG_MODEL)   $(EXCHANGE_DIR)/config.m
	sed $(EXCHANGE_DECIDED_SED) $(EXCHANGE_MODEL) > $(EXCHANGE_DIR)/decided.m
	sed $(EXCHANGE_ALIAS_SED)   $(EXCHANGE_MODEL) > $(EXCHANGE_DIR)/aliasing.m
	sed $(EXCHANGE_PRESENT_SED) $(EXCHANGE_MODEL) > $(EXCHANGE_DIR)/relay_on_present.m
	sed $(EXCHANGE_BAD_SED)     $(EXCHANGE_MODEL) > $(EXCHANGE_DIR)/bad_ignored.m
	sed $(EXCHANGE_ROWS_SED)    $(EXCHANGE_MODEL) > $(EXCHANGE_DIR)/own_rows_first.m
	sed $(EXCHANGE_CORNERS_SED) $(EXCHANGE_MODEL) > $(EXCHANGE_DIR)/corners_first.m
	sed $(EXCHANGE_CLOSE_SED)   $(EXCHANGE_MODEL) > $(EXCHANGE_DIR)/close_keeps_request.m
	sed $(CONFIG_RUNNING_SED)   $(CONFIG_MODEL) > $(EXCHANGE_DIR)/config_in_run.m
	sed $(CONFIG_AHEAD_SED)     $(CONFIG_MODEL) > $(EXCHANGE_DIR)/config_ahead_of_events.m
	sed $(CONFIG_CLEAR_SED)     $(CONFIG_MODEL) > $(EXCHANGE_DIR)/cleared_in_run.m
	sed $(CONFIG_LATCH_SED)     $(CONFIG_MODEL) > $(EXCHANGE_DIR)/no_latch.m
	sed $(CONFIG_ORDER_SED)     $(CONFIG_MODEL) > $(EXCHANGE_DIR)/config_in_order.m
	sed $(CONFIG_START_SED)     $(CONFIG_MODEL) > $(EXCHANGE_DIR)/run_start.m
	set -e; for run in $(EXCHANGE_PASS) $(EXCHANGE_BROKEN); do \
	  rumur --threads $(MODEL_THREADS) --deadlock-detection stuck \
	    $(EXCHANGE_DIR)/$$run.m --output $(EXCHANGE_DIR)/$$run.c; \
	  cc -std=c11 -O2 -mcx16 $(EXCHANGE_DIR)/$$run.c -o $(EXCHANGE_DIR)/$$run -lpthread; \
	done
	set -e; for run in $(EXCHANGE_PASS); do \
	  start=`date +%s`; \
	  timeout 300 $(EXCHANGE_DIR)/$$run > $(EXCHANGE_DIR)/$$run.log 2>&1 || \
	    { tail -40 $(EXCHANGE_DIR)/$$run.log; echo "model-exchange: $$run FAILED"; exit 1; }; \
	  grep -q "No error found" $(EXCHANGE_DIR)/$$run.log || \
	    { echo "model-exchange: $$run gave no verdict"; exit 1; }; \
	  echo "model-exchange: $$run passed in $$((`date +%s` - start)) s," \
	    "`grep 'states,' $(EXCHANGE_DIR)/$$run.log`"; \
	done
	set -e; for pair in \
	    "aliasing:exchange:second message for one event on one lane\|map uses data of another event" \
	    "relay_on_present:exchange:deadlock" \
	    "bad_ignored:exchange:deadlock" \
	    "own_rows_first:exchange:side body waits behind a second release" \
	    "corners_first:exchange:corner words ahead of the own rows" \
	    "close_keeps_request:exchange:release of a step that is not due" \
	    "config_in_run:config:no event message waits behind a configuration message" \
	    "config_ahead_of_events:config:no event message waits behind a configuration message" \
	    "cleared_in_run:config:a difference kept over a lane loss during a run is shown" \
	    "no_latch:config:a difference shown during a run stays until run enable is cleared" \
	    "config_in_order:config:configuration message decided an event" \
	    "run_start:config:boards that run with different settings show it on one side"; do \
	  run=$${pair%%:*}; rest=$${pair#*:}; model=$${rest%%:*}; message=$${rest#*:}; \
	  cmp -s $(EXCHANGE_DIR)/$$model.m $(EXCHANGE_DIR)/$$run.m && \
	    { echo "model-exchange: $$run unchanged"; exit 1; }; \
	  if timeout 300 $(EXCHANGE_DIR)/$$run > $(EXCHANGE_DIR)/$$run.log 2>&1; then \
	    echo "model-exchange: $$run was not caught"; exit 1; fi; \
	  grep -q "$$message" $(EXCHANGE_DIR)/$$run.log || \
	    { echo "model-exchange: $$run failed for another reason"; exit 1; }; \
	  echo "model-exchange: $$run caught ($$message)," \
	    "`grep 'states,' $(EXCHANGE_DIR)/$$run.log`"; \
	done
