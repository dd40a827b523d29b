# ============================================================================
# unit.mk : unit tests of the testbench pieces
# ============================================================================

TB_ROOT  ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
TB_BUILD ?= $(TB_ROOT)/build/sim/unit
PYTHON   ?= python3

.PHONY: all
all:
	@mkdir -p $(TB_BUILD)
	cd $(TB_ROOT) && TB_UNIT_BUILD=$(TB_BUILD) $(PYTHON) -m pytest -q tests/unit/tb
