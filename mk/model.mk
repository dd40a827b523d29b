# ============================================================================
# model.mk : bit-exact model, testbench cases and model figures
# ============================================================================

PYTHON       ?= python3
MODEL_OUTPUT ?= build/model

.PHONY: cases model-test model-figures burst-search

# testbench cases, written only by the generator
cases:
	$(PYTHON) model/gen_cases.py

# model unit tests, then the committed cases against their stimulus
model-test:
	$(PYTHON) -m pytest -q tests/model
	$(PYTHON) model/check_cases.py

# rate, throttle and data-reduction figures of doc/model_results.rst
model-figures:
	mkdir -p $(MODEL_OUTPUT)
	$(PYTHON) model/rate_model.py --events 200000 --seed 1 \
	    > $(MODEL_OUTPUT)/rate_default.txt
	$(PYTHON) model/rate_model.py --events 200000 --seed 1 \
	    --prim-timeout 20 > $(MODEL_OUTPUT)/rate_prim_timeout_20.txt
	$(PYTHON) model/rate_model.py --events 200000 --seed 2 --rate 102200 \
	    > $(MODEL_OUTPUT)/rate_accepted_100k.txt
	$(PYTHON) model/rate_model.py --events 200000 --seed 1 --window 5 \
	    > $(MODEL_OUTPUT)/rate_window_5x5.txt
	$(PYTHON) model/reduction.py --events 4000 --seed 1 \
	    > $(MODEL_OUTPUT)/reduction.txt
	cat $(MODEL_OUTPUT)/rate_default.txt \
	    $(MODEL_OUTPUT)/rate_prim_timeout_20.txt \
	    $(MODEL_OUTPUT)/rate_accepted_100k.txt \
	    $(MODEL_OUTPUT)/rate_window_5x5.txt $(MODEL_OUTPUT)/reduction.txt

# worst legal accept burst for the relay and the map, at the RTL's exchange
# cycles and the register defaults, written to a committed file
burst-search:
	$(PYTHON) model/burst_search.py --out model/burst_search.txt
