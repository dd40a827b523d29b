# ============================================================================
# Makefile : build, test and release targets
# ============================================================================

SHELL       := /bin/bash
BUILD       := build
TOP         := ardeer_srp_top
DEVICE_ARGS := --85k --package CABGA554 --speed 8
LPF         := constraints/ardeer_srp.lpf
YOSYS_SHARE := $(shell yosys-config --datdir 2>/dev/null)
CELLS_BB    := $(YOSYS_SHARE)/ecp5/cells_bb.v
PYTHON      ?= python3
# the first seed is the committed one, the seed that met every clock in the
# last full-size run; the others are reported beside it. Seeds 1, 2 and 3
# met every clock at 6ce64be (release 1.2.1 call 3), and seed 1 with the
# widest core clock margin is committed.
SEEDS       ?= 1 2 3 4

# board package first, then the unit packages, then every other source; the
# cell declarations of rtl/cells are read by synthesis alone, as simulation
# takes the models of sim/models in their place
ALL_SV   := $(shell find rtl -name '*.sv' -not -path 'rtl/cells/*')
UNIT_PKG := $(sort $(filter-out rtl/common/srp_pkg.sv,$(filter %_pkg.sv,$(ALL_SV))))
RTL      := rtl/common/srp_pkg.sv $(UNIT_PKG) $(sort $(filter-out %_pkg.sv,$(ALL_SV)))
SIM_MODELS := $(sort $(wildcard sim/models/*.sv))
SYNTH_CELLS := $(sort $(wildcard rtl/cells/*.sv))

.PHONY: all test lint unit pytest sim-gate synth pack pins mutation model release pnr clean

all: test

# ============================================================================
# CI: everything below runs on a clean checkout in about twenty minutes
# ============================================================================
# Synthesis takes about eleven minutes on one core, so it runs beside the
# simulations and the pin and packing checks follow it. The unit tests and
# the planted faults run beside them too, since the exchange's
# out-of-context place and route alone keeps the units busy for about seven
# minutes on four cores and the planted faults take about fifteen on four.
test:
	@mkdir -p $(BUILD); \
	$(MAKE) --no-print-directory synth > $(BUILD)/synth.out 2>&1 & synth=$$!; \
	$(MAKE) --no-print-directory unit > $(BUILD)/unit.out 2>&1 & units=$$!; \
	$(MAKE) --no-print-directory mutation > $(BUILD)/mutation.out 2>&1 & planted=$$!; \
	$(MAKE) --no-print-directory lint pytest sim-gate sim-selftest sim-icarus; checks=$$?; \
	wait $$units; unit_result=$$?; cat $(BUILD)/unit.out; \
	wait $$planted; planted_result=$$?; cat $(BUILD)/mutation.out; \
	wait $$synth; synthesized=$$?; tail -5 $(BUILD)/synth.out; \
	if [ $$synthesized -eq 0 ]; then $(MAKE) --no-print-directory pack pins; packed=$$?; \
	else echo "make test: synthesis FAILED"; packed=1; fi; \
	if [ $$unit_result -ne 0 ] || [ $$planted_result -ne 0 ]; then checks=1; fi; \
	if [ $$checks -eq 0 ] && [ $$packed -eq 0 ]; then echo "make test: all steps passed"; \
	else echo "make test: FAILED (checks $$checks, synthesis and packing $$packed)"; exit 1; fi

# unit testbenches of each unit, side by side, each with its planted fault
UNITS_RUN := common control ethernet exchange thresholds
unit:
	@mkdir -p $(BUILD)/unitlog; failed=0; pids=""; \
	for unit in $(UNITS_RUN); do \
	  bash tests/unit/$$unit/run.sh > $(BUILD)/unitlog/$$unit.log 2>&1 & pids="$$pids $$!:$$unit"; \
	done; \
	( bash tests/unit/readout/run.sh && bash tests/unit/readout/run.sh --self-test ) \
	  > $(BUILD)/unitlog/readout.log 2>&1 & pids="$$pids $$!:readout"; \
	( bash tests/unit/lanes/run.sh lint && bash tests/unit/lanes/run.sh sim && bash tests/unit/lanes/run.sh faults ) \
	  > $(BUILD)/unitlog/lanes.log 2>&1 & pids="$$pids $$!:lanes"; \
	for entry in $$pids; do \
	  if wait $${entry%%:*}; then echo "PASS unit $${entry#*:}"; \
	  else echo "FAIL unit $${entry#*:}"; tail -20 $(BUILD)/unitlog/$${entry#*:}.log; failed=$$((failed + 1)); fi; \
	done; \
	echo "unit: $$(( $(words $(UNITS_RUN)) + 2 - failed )) passed, $$failed failed"; test $$failed -eq 0

# Python tests: model, pin check, routed-design checks, testbench pieces
pytest:
	$(PYTHON) -m pytest -q tests/model tests/pins tests/routed tests/unit/tb
	$(PYTHON) model/check_cases.py

# top-level cases, gated against the listed misses of the README
sim-gate:
	mkdir -p $(BUILD)/sim
	-$(MAKE) --no-print-directory sim-all 2>&1 | tee $(BUILD)/sim/cases.txt
	$(PYTHON) scripts/known_failures.py $(BUILD)/sim/cases.txt tests/known_failures.txt

# Murphi models, outside CI
model: model-exchange model-slots model-slots-mutants

# ============================================================================
# Lint
# ============================================================================
lint:
	verilator --lint-only -Wall -Wno-PINCONNECTEMPTY -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
	  --timing --top-module $(TOP) $(SIM_MODELS) $(RTL)

# ============================================================================
# Synthesis and packing with the real pin plan
# ============================================================================
$(BUILD)/synth/$(TOP).json: $(RTL) $(SYNTH_CELLS) flow/synth.tcl
	mkdir -p $(BUILD)/synth
	TMPDIR=/tmp RTL="$(RTL)" CELLS_BB="$(CELLS_BB)" CELLS="$(SYNTH_CELLS)" TOP=$(TOP) OUT=$@ \
	  yosys -c flow/synth.tcl > $(BUILD)/synth/yosys.log 2>&1 || { tail -30 $(BUILD)/synth/yosys.log; exit 1; }
	sed -n '/design hierarchy/,$$p' $(BUILD)/synth/$(TOP).stat > $(BUILD)/synth/utilization.txt
	grep -q TRELLIS_FF $(BUILD)/synth/utilization.txt || { echo "synth: no design totals in the statistics"; exit 1; }

synth: $(BUILD)/synth/$(TOP).json

pack: $(BUILD)/synth/$(TOP).json
	nextpnr-ecp5 $(DEVICE_ARGS) --json $< --lpf $(LPF) --pack-only \
	  --log $(BUILD)/synth/pack.log > /dev/null 2>&1 || { grep -i error $(BUILD)/synth/pack.log; exit 1; }
	grep -E "Promoted|ERROR" $(BUILD)/synth/pack.log || true
	bash tests/unit/control/strobe_iologic.sh $(BUILD)/synth/pack.log --self-test

pins: $(BUILD)/synth/$(TOP).json
	$(PYTHON) scripts/check_pins.py $(LPF) --netlist $<

# ============================================================================
# Place and route, every seed side by side, then the routed-design checks
# ============================================================================
PNR := $(BUILD)/pnr
SEED_COMMITTED := $(firstword $(SEEDS))
PNR_TIMEOUT    ?= 3h

# nextpnr's static placer has stalled in its final legalisation on some seeds
# at 71 % flip-flop use. A seed cut by the time-out leaves no report, which
# timing_summary.py counts as a failure.

# nextpnr exits non-zero on a missed clock but still writes every output, so
# the checks below judge each seed from its files.
pnr: $(BUILD)/synth/$(TOP).json
	mkdir -p $(PNR)
	for seed in $(SEEDS); do \
	  timeout $(PNR_TIMEOUT) nextpnr-ecp5 $(DEVICE_ARGS) --json $< --lpf $(LPF) --placer static --seed $$seed \
	    --pre-place flow/floorplan.py \
	    --textcfg $(PNR)/seed$$seed.config --report $(PNR)/seed$$seed.json --detailed-timing-report \
	    --write $(PNR)/seed$$seed.routed.json --sdf $(PNR)/seed$$seed.sdf \
	    --placed-svg $(PNR)/seed$$seed.svg --log $(PNR)/seed$$seed.log > /dev/null 2>&1 & \
	done; wait
	failed=0; \
	$(PYTHON) scripts/timing_summary.py $(PNR) $(SEEDS) > $(PNR)/timing_summary.txt || failed=1; \
	cat $(PNR)/timing_summary.txt; \
	for seed in $(SEEDS); do \
	  files="--report $(PNR)/seed$$seed.json --netlist $(PNR)/seed$$seed.routed.json"; \
	  $(PYTHON) scripts/worst_paths.py $$files --sdf $(PNR)/seed$$seed.sdf \
	    > $(PNR)/seed$$seed.paths.txt 2>&1 || { echo "seed $$seed: path listing FAILED"; failed=1; }; \
	  $(PYTHON) scripts/check_crossings.py $$files --allowed flow/crossings.txt \
	    > $(PNR)/seed$$seed.crossings.txt 2>&1 || { echo "seed $$seed: crossing check FAILED"; failed=1; }; \
	  $(PYTHON) scripts/check_hold.py $$files --sdf $(PNR)/seed$$seed.sdf \
	    > $(PNR)/seed$$seed.hold.txt 2>&1 || { echo "seed $$seed: hold check FAILED"; failed=1; }; \
	  $(PYTHON) scripts/io_budget.py --lpf $(LPF) --netlist $(PNR)/seed$$seed.routed.json \
	    --sdf $(PNR)/seed$$seed.sdf --budget flow/io_budget.txt \
	    > $(PNR)/seed$$seed.io.txt 2>&1 || { echo "seed $$seed: I/O budget FAILED"; failed=1; }; \
	  tail -1 $(PNR)/seed$$seed.crossings.txt; tail -1 $(PNR)/seed$$seed.hold.txt; \
	  tail -1 $(PNR)/seed$$seed.io.txt; head -1 $(PNR)/seed$$seed.paths.txt; \
	done; \
	bash scripts/placement_png.sh $(PNR)/seed$(SEED_COMMITTED).routed.json $(PNR)/placement.png \
	  "seed $(SEED_COMMITTED)" > $(PNR)/placement.txt 2>&1 \
	  || { echo "placement map FAILED"; failed=1; }; \
	tail -1 $(PNR)/placement.txt; \
	ecppack --compress $(PNR)/seed$(SEED_COMMITTED).config $(PNR)/$(TOP).bit \
	  || { echo "ecppack FAILED"; failed=1; }; \
	test $$failed -eq 0

bitstream: pnr

# ============================================================================
# Planted faults
# ============================================================================
# A row that survives fails the target unless tests/known_failures_mutation.txt
# lists it with its reason. A row whose check builds the whole testbench
# passed 900 s beside the other release steps, so each check gets 1,800 s.
mutation:
	mkdir -p $(BUILD)
	-$(PYTHON) scripts/mutation.py run --workdir /tmp --jobs 4 --timeout 1800 | tee $(BUILD)/mutation.txt
	$(PYTHON) scripts/known_failures.py $(BUILD)/mutation.txt tests/known_failures_mutation.txt

# ============================================================================
# Release: every full-size result from a clean checkout
# ============================================================================
# The tools are checked first. The synthesis and the testbench binary are built
# once, then the steps run side by side, each with its log and time in
# $(BUILD)/release.
release:
	BUILD=$(BUILD) PYTHON=$(PYTHON) bash scripts/release.sh

-include mk/*.mk

# the top-level testbench binary alone, shared by several release steps
.PHONY: testbench
testbench: $(TB_SIM)

clean:
	rm -rf $(BUILD)/*
