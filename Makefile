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
SEEDS       ?= 1 2 3 4

# board package first, then the unit packages, then every other source
ALL_SV   := $(shell find rtl -name '*.sv')
UNIT_PKG := $(sort $(filter-out rtl/common/srp_pkg.sv,$(filter %_pkg.sv,$(ALL_SV))))
RTL      := rtl/common/srp_pkg.sv $(UNIT_PKG) $(sort $(filter-out %_pkg.sv,$(ALL_SV)))
SIM_MODELS := sim/models/ecp5_prims.sv

.PHONY: all test lint unit synth pack pins mutation model release pnr clean

all: test

# ============================================================================
# Lint
# ============================================================================
lint:
	verilator --lint-only -Wall -Wno-PINCONNECTEMPTY -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
	  --timing --top-module $(TOP) $(SIM_MODELS) $(RTL)

# ============================================================================
# Synthesis and packing with the real pin plan
# ============================================================================
$(BUILD)/synth/$(TOP).json: $(RTL) flow/synth.tcl
	mkdir -p $(BUILD)/synth
	TMPDIR=/tmp RTL="$(RTL)" CELLS_BB="$(CELLS_BB)" TOP=$(TOP) OUT=$@ \
	  yosys -c flow/synth.tcl > $(BUILD)/synth/yosys.log 2>&1 || { tail -30 $(BUILD)/synth/yosys.log; exit 1; }
	grep -A40 "Printing statistics" $(BUILD)/synth/yosys.log | tail -40 > $(BUILD)/synth/utilization.txt

synth: $(BUILD)/synth/$(TOP).json

pack: $(BUILD)/synth/$(TOP).json
	nextpnr-ecp5 $(DEVICE_ARGS) --json $< --lpf $(LPF) --pack-only \
	  --log $(BUILD)/synth/pack.log > /dev/null 2>&1 || { grep -i error $(BUILD)/synth/pack.log; exit 1; }
	grep -E "Promoted|ERROR" $(BUILD)/synth/pack.log || true

pins: $(BUILD)/synth/$(TOP).json
	$(PYTHON) scripts/check_pins.py $(LPF) --netlist $<

# ============================================================================
# Place and route, every seed side by side, then the bitstream
# ============================================================================
pnr: $(BUILD)/synth/$(TOP).json
	mkdir -p $(BUILD)/pnr
	for seed in $(SEEDS); do \
	  nextpnr-ecp5 $(DEVICE_ARGS) --json $< --lpf $(LPF) --placer static --seed $$seed \
	    --pre-place flow/floorplan.py \
	    --textcfg $(BUILD)/pnr/seed$$seed.config --report $(BUILD)/pnr/seed$$seed.json \
	    --placed-svg $(BUILD)/pnr/seed$$seed.svg --log $(BUILD)/pnr/seed$$seed.log > /dev/null 2>&1 & \
	done; wait
	$(PYTHON) scripts/timing_summary.py $(BUILD)/pnr $(SEEDS)
	ecppack --compress $(BUILD)/pnr/seed1.config $(BUILD)/pnr/$(TOP).bit

-include mk/*.mk

clean:
	rm -rf $(BUILD)/*
