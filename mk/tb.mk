# ============================================================================
# tb.mk : top-level testbench build, cases, coverage and four-state run
# ============================================================================

TB_ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TB_BUILD     ?= $(TB_ROOT)/build/sim
TB_CASES     ?= $(TB_ROOT)/tests/cases
TB_JOBS      ?= 8
TB_TIMEOUT   ?= 900
TB_SELFTEST_CASE ?= nominal
COVERAGE_TARGET  ?= 90
VERILATOR    ?= verilator
IVERILOG     ?= iverilog
VVP          ?= vvp
PYTHON       ?= python3

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# The package comes first, then any other package, then the units. The cell
# declarations of rtl/cells are for synthesis, and sim/models stands in for them.
TB_RTL_ALL   := $(sort $(shell find $(TB_ROOT)/rtl -name '*.sv' -not -path '*/rtl/cells/*' 2>/dev/null))
TB_RTL_PKG   := $(filter %_pkg.sv,$(filter-out %/srp_pkg.sv,$(TB_RTL_ALL)))
TB_RTL       ?= $(TB_ROOT)/rtl/common/srp_pkg.sv $(TB_RTL_PKG) \
                $(filter-out %_pkg.sv,$(TB_RTL_ALL))
TB_PRIMS     ?= $(sort $(wildcard $(TB_ROOT)/sim/models/*.sv))
TB_BENCH     := $(addprefix $(TB_ROOT)/tb/,tb_pkg.sv tb_long_pkg.sv tb_event_source.sv tb_lane_source.sv \
                tb_frame_group.sv tb_meso_lane.sv tb_serial_monitor.sv tb_rgmii_phy.sv tb_eth_port.sv \
                tb_trigger.sv tb_top.sv)
TB_CHECKS    := $(sort $(wildcard $(TB_ROOT)/tb/tb_*_checks.sv))
TB_SOURCES   := $(TB_BENCH) $(TB_CHECKS)
TB_ALL_SOURCES := $(TB_RTL) $(TB_PRIMS) $(TB_SOURCES)

# Verilator threads for verilating and compiling, 0 for one per core
TB_VJOBS     ?= 0
TB_VFLAGS    := --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
                --top-module tb_top -j $(TB_VJOBS) -CFLAGS -O2 -MAKEFLAGS OPT_FAST=-O2

TB_SIM       := $(TB_BUILD)/obj/Vtb_top
TB_COV_SIM   := $(TB_BUILD)/obj_cov/Vtb_top
TB_CASE_DIRS  = $(sort $(patsubst %/stimulus.txt,%,$(wildcard $(TB_CASES)/*/stimulus.txt)))

.PHONY: sim sim-all sim-selftest sim-judge-selftest sim-icarus sim-order-faults sim-daq-fault sim-table-fault \
        sim-latency-fault coverage tb-unit tb-check-sources

tb-check-sources:
	@for f in $(TB_ALL_SOURCES); do \
	  test -f $$f || { echo "FAIL: missing source $$f"; exit 1; }; done

$(TB_SIM): $(TB_ALL_SOURCES) | tb-check-sources
	@mkdir -p $(TB_BUILD)
	$(VERILATOR) $(TB_VFLAGS) --Mdir $(TB_BUILD)/obj -o Vtb_top $(TB_ALL_SOURCES) \
	  > $(TB_BUILD)/verilator.log 2>&1 || { tail -40 $(TB_BUILD)/verilator.log; exit 1; }

$(TB_COV_SIM): $(TB_ALL_SOURCES) | tb-check-sources
	@mkdir -p $(TB_BUILD)
	$(VERILATOR) $(TB_VFLAGS) --coverage-line --Mdir $(TB_BUILD)/obj_cov -o Vtb_top $(TB_ALL_SOURCES) \
	  > $(TB_BUILD)/verilator_cov.log 2>&1 || { tail -40 $(TB_BUILD)/verilator_cov.log; exit 1; }

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
sim: $(TB_SIM)
	@test -n "$(CASE)" || { echo "FAIL: give CASE=<name>"; exit 1; }
	@test -d $(TB_CASES)/$(CASE) || { echo "FAIL: no case folder $(TB_CASES)/$(CASE)"; exit 1; }
	$(PYTHON) $(TB_ROOT)/tb/run_cases.py --sim $(TB_SIM) --out $(TB_BUILD) --timeout $(TB_TIMEOUT) \
	  $(TB_CASES)/$(CASE)

sim-all: $(TB_SIM)
	@test -n "$(TB_CASE_DIRS)" || { echo "FAIL: no cases in $(TB_CASES)"; echo "0 passed, 1 failed"; exit 1; }
	@$(PYTHON) $(TB_ROOT)/tb/run_cases.py --sim $(TB_SIM) --out $(TB_BUILD) --timeout $(TB_TIMEOUT) \
	  --jobs $(TB_JOBS) --summary $(TB_CASE_DIRS)

# The planted faults of the ordering checks, the DAQ port, the slice table
# and the latency judge, and the judge's planted difference, side by side
sim-selftest: $(TB_SIM)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j4 sim-order-faults sim-daq-fault \
	  sim-table-fault sim-latency-fault sim-judge-selftest

sim-judge-selftest: $(TB_SIM)
	@test -d $(TB_CASES)/$(TB_SELFTEST_CASE) || { echo "FAIL: no case $(TB_SELFTEST_CASE)"; exit 1; }
	@$(PYTHON) $(TB_ROOT)/tb/run_cases.py --sim $(TB_SIM) --out $(TB_BUILD) --timeout $(TB_TIMEOUT) \
	  --selftest $(TB_CASES)/$(TB_SELFTEST_CASE)

# Two copies of the worst burst case, one with the map limit cut to 5.0 us
# and one with RELAY_DEADLINE cut to 544 cycles, each of which the latency
# judge must fail. The second copy's own configuration messages carry the
# cut value, so their lines are left out of its expected file.
TB_LATENCY_CASE ?= burst_0_3_25
sim-latency-fault: $(TB_SIM)
	@test -d $(TB_CASES)/$(TB_LATENCY_CASE) || { echo "FAIL: no case $(TB_LATENCY_CASE)"; exit 1; }
	@rm -rf $(TB_BUILD)/latency_fault && mkdir -p $(TB_BUILD)/latency_fault/limit $(TB_BUILD)/latency_fault/relay
	@sed 's/^map_limit .*/map_limit 5000/' $(TB_CASES)/$(TB_LATENCY_CASE)/expected.txt \
	  > $(TB_BUILD)/latency_fault/limit/expected.txt
	@cp $(TB_CASES)/$(TB_LATENCY_CASE)/stimulus.txt $(TB_BUILD)/latency_fault/limit/
	@grep -v '^config_message ' $(TB_CASES)/$(TB_LATENCY_CASE)/expected.txt \
	  > $(TB_BUILD)/latency_fault/relay/expected.txt
	@sed 's/^config 1005 .*/config 1005 00000220/' $(TB_CASES)/$(TB_LATENCY_CASE)/stimulus.txt \
	  > $(TB_BUILD)/latency_fault/relay/stimulus.txt
	@! cmp -s $(TB_CASES)/$(TB_LATENCY_CASE)/stimulus.txt $(TB_BUILD)/latency_fault/relay/stimulus.txt || \
	  { echo "FAIL latency judge self-test: RELAY_DEADLINE not cut"; exit 1; }
	@$(PYTHON) $(TB_ROOT)/tb/run_cases.py --sim $(TB_SIM) --out $(TB_BUILD)/latency_fault/out \
	  --timeout $(TB_TIMEOUT) --jobs 2 $(TB_BUILD)/latency_fault/limit $(TB_BUILD)/latency_fault/relay \
	  > $(TB_BUILD)/latency_fault/verdict.txt 2>&1; \
	if grep -q '^FAIL limit: map of accept' $(TB_BUILD)/latency_fault/verdict.txt && \
	   grep -q '^FAIL relay: nbr_[ns] message released by the relay deadline' $(TB_BUILD)/latency_fault/verdict.txt; then \
	  echo "PASS latency judge fails a cut map limit and a cut relay deadline"; \
	else cat $(TB_BUILD)/latency_fault/verdict.txt; echo "FAIL latency judge self-test"; exit 1; fi

# ----------------------------------------------------------------------------
# Line coverage of the RTL
# ----------------------------------------------------------------------------
coverage: $(TB_COV_SIM)
	@test -n "$(TB_CASE_DIRS)" || { echo "FAIL: no cases in $(TB_CASES)"; exit 1; }
	-@$(PYTHON) $(TB_ROOT)/tb/run_cases.py --sim $(TB_COV_SIM) --out $(TB_BUILD)/cov --timeout $(TB_TIMEOUT) \
	  --jobs $(TB_JOBS) --summary --sim-arg '+verilator+coverage+file+{folder}/coverage.dat' $(TB_CASE_DIRS)
	$(PYTHON) $(TB_ROOT)/tb/coverage_report.py --root $(TB_ROOT) --target $(COVERAGE_TARGET) \
	  --out $(TB_BUILD)/cov $(TB_BUILD)/cov/*/coverage.dat

# ----------------------------------------------------------------------------
# Four-state run in Icarus
# ----------------------------------------------------------------------------
# The same testbench runs a short built-in case without waiting for the frame
# lanes to train, which would take minutes in Icarus. It passes when no control
# output is X or Z from 1 us after the board resets are released.
#
# Icarus has no bind, so the bound checks stay out and the MDIO check runs as
# a second root beside tb_top. A copy of the Ethernet system that drives the
# released MDIO pins X instead of Z is run beside the real one and must fail
# on that check.
TB_ICARUS_VVP     := $(TB_BUILD)/icarus/tb.vvp
TB_ICARUS_SOURCES  = $(TB_ROOT)/tb/tb_timescale.sv $(TB_RTL) $(TB_PRIMS) $(TB_BENCH) \
                     $(TB_ROOT)/tb/tb_xcheck_checks.sv
TB_ICARUS_FLAGS   := -g2012 -s tb_top -s tb_xcheck_checks
TB_XFAULT         := $(TB_BUILD)/icarus_xfault
TB_XFAULT_FILE    := $(TB_ROOT)/rtl/ethernet/eth_system.sv
TB_XFAULT_MESSAGE := ERROR control output unknown: phy_mdio

sim-icarus: tb-check-sources
	@mkdir -p $(TB_BUILD)/icarus $(TB_XFAULT)
	sed "s/? mdio_out\[p\] : 1'bz;/? mdio_out[p] : 1'bx;/" $(TB_XFAULT_FILE) > $(TB_XFAULT)/eth_system.sv
	@! cmp -s $(TB_XFAULT_FILE) $(TB_XFAULT)/eth_system.sv || { echo "FAIL sim-icarus: MDIO fault not planted"; exit 1; }
	$(IVERILOG) $(TB_ICARUS_FLAGS) -o $(TB_ICARUS_VVP) $(TB_ICARUS_SOURCES) \
	  > $(TB_BUILD)/icarus/iverilog.log 2>&1 || { tail -40 $(TB_BUILD)/icarus/iverilog.log; exit 1; }
	$(IVERILOG) $(TB_ICARUS_FLAGS) -o $(TB_XFAULT)/tb.vvp \
	  $(subst $(TB_XFAULT_FILE),$(TB_XFAULT)/eth_system.sv,$(TB_ICARUS_SOURCES)) \
	  > $(TB_XFAULT)/iverilog.log 2>&1 || { tail -40 $(TB_XFAULT)/iverilog.log; exit 1; }
	@$(PYTHON) $(TB_ROOT)/tb/run_cases.py --sim "$(VVP) -n $(TB_ICARUS_VVP)" --out $(TB_BUILD)/icarus \
	  --timeout $(TB_TIMEOUT) --no-lock-wait --require-xcheck-us 20 $(TB_ROOT)/tb/icarus_case \
	  > $(TB_BUILD)/icarus/result.txt 2>&1 & real=$$!; \
	$(PYTHON) $(TB_ROOT)/tb/run_cases.py --sim "$(VVP) -n $(TB_XFAULT)/tb.vvp" --out $(TB_XFAULT) \
	  --timeout $(TB_TIMEOUT) --no-lock-wait --require-xcheck-us 20 $(TB_ROOT)/tb/icarus_case \
	  > $(TB_XFAULT)/result.txt 2>&1 & fault=$$!; \
	wait $$real; real_code=$$?; wait $$fault; fault_code=$$?; \
	cat $(TB_BUILD)/icarus/result.txt; \
	if [ $$fault_code -eq 0 ]; then echo "FAIL sim-icarus: planted X on phy_mdio not caught"; exit 1; \
	elif ! grep -q "$(TB_XFAULT_MESSAGE)" $(TB_XFAULT)/icarus_case/sim.log; then \
	  echo "FAIL sim-icarus: planted X on phy_mdio failed for another reason"; head -3 $(TB_XFAULT)/result.txt; exit 1; \
	else echo "PASS sim-icarus: planted X on phy_mdio caught"; fi; \
	exit $$real_code

# ----------------------------------------------------------------------------
# Ordering checks on planted faults
# ----------------------------------------------------------------------------
# One copy of the hub holds two faults, each switched on by a plusarg: the
# map delayed by eight cycles on the down bus, and the accept reaching the
# slot tracker 2,048 cycles late, after its map. Each must stop the case with
# its own ordering error. The case is one whose map comes last, four cycles
# ahead of its first report command, where a few cycles of delay matter.
TB_ORDER_CASE   ?= map_guard
TB_ORDER_FAULTS := $(TB_BUILD)/order_faults
TB_ORDER_SIM    := $(TB_ORDER_FAULTS)/obj/Vtb_top
TB_ORDER_HUB    := $(TB_ROOT)/rtl/readout/readout_hub.sv
TB_ORDER_SED    := \
  -e '/^  slice_down_t down_in;/a\  logic order_fault_map;' \
  -e '/^  slice_down_t down_in;/a\  initial order_fault_map = $$test$$plusargs("order_fault_map");' \
  -e '/^  slice_down_t down_in;/a\  logic [7:0] late_map_valid; logic [7:0][SLOT_BITS-1:0] late_map_slot;' \
  -e '/^  slice_down_t down_in;/a\  always_ff @(posedge clk_core) begin late_map_valid <= {late_map_valid[6:0], map_valid}; late_map_slot <= {late_map_slot[6:0], map_slot}; end' \
  -e 's/down_in.map_valid       = map_valid;/down_in.map_valid = order_fault_map ? late_map_valid[7] : map_valid;/' \
  -e 's/down_in.map_slot        = map_slot;/down_in.map_slot = order_fault_map ? late_map_slot[7] : map_slot;/' \
  -e '/^  logic \[11:0\]            probe_event;/a\  logic order_fault_reservation;' \
  -e '/^  logic \[11:0\]            probe_event;/a\  initial order_fault_reservation = $$test$$plusargs("order_fault_reservation");' \
  -e '/^  logic \[11:0\]            probe_event;/a\  logic [EVENT_BITS+12:0] late_line [2048]; logic [10:0] late_at; logic late_accept; logic [EVENT_BITS-1:0] late_number; logic [11:0] late_bx;' \
  -e '/^  logic \[11:0\]            probe_event;/a\  always_ff @(posedge clk_core) begin late_line[late_at] <= {ev_accept, ev_number, ev_bx}; {late_accept, late_number, late_bx} <= late_line[late_at]; late_at <= late_at + 1; end' \
  -e 's/\.ev_accept       (ev_accept),/.ev_accept (order_fault_reservation ? late_accept : ev_accept),/' \
  -e 's/\.ev_number       (ev_number),/.ev_number (order_fault_reservation ? late_number : ev_number),/' \
  -e 's/\.ev_bx           (ev_bx),/.ev_bx (order_fault_reservation ? late_bx : ev_bx),/'
TB_ORDER_PLANTED := 9

$(TB_ORDER_SIM): $(TB_ALL_SOURCES) | tb-check-sources
	@mkdir -p $(TB_ORDER_FAULTS)
	sed $(TB_ORDER_SED) $(TB_ORDER_HUB) > $(TB_ORDER_FAULTS)/readout_hub.sv
	@test $$(grep -c order_fault_ $(TB_ORDER_FAULTS)/readout_hub.sv) -eq $(TB_ORDER_PLANTED) || \
	  { echo "FAIL sim-order-faults: faults not planted in the hub copy"; exit 1; }
	$(VERILATOR) $(TB_VFLAGS) --Mdir $(TB_ORDER_FAULTS)/obj -o Vtb_top \
	  $(subst $(TB_ORDER_HUB),$(TB_ORDER_FAULTS)/readout_hub.sv,$(TB_ALL_SOURCES)) \
	  > $(TB_ORDER_FAULTS)/verilator.log 2>&1 || { tail -40 $(TB_ORDER_FAULTS)/verilator.log; exit 1; }

sim-order-faults: $(TB_ORDER_SIM)
	@test -d $(TB_CASES)/$(TB_ORDER_CASE) || { echo "FAIL sim-order-faults: no case $(TB_ORDER_CASE)"; exit 1; }
	@failed=0; \
	for pair in "map:got the report command of slot" "reservation:before the hub recorded its reservation"; do \
	  fault=$${pair%%:*}; message=$${pair#*:}; \
	  if $(PYTHON) $(TB_ROOT)/tb/run_cases.py --sim $(TB_ORDER_SIM) --out $(TB_ORDER_FAULTS)/$$fault \
	       --timeout $(TB_TIMEOUT) --sim-arg +order_fault_$$fault $(TB_CASES)/$(TB_ORDER_CASE) \
	       > $(TB_ORDER_FAULTS)/$$fault.txt 2>&1; then \
	    echo "FAIL sim-order-faults: $$fault fault not caught"; failed=1; \
	  elif grep -q "ERROR order: .*$$message" $(TB_ORDER_FAULTS)/$$fault/$(TB_ORDER_CASE)/sim.log; then \
	    echo "PASS sim-order-faults: $$fault fault caught: $$(grep -m1 'ERROR order' \
	      $(TB_ORDER_FAULTS)/$$fault/$(TB_ORDER_CASE)/sim.log | cut -d' ' -f2-)"; \
	  else \
	    echo "FAIL sim-order-faults: $$fault fault failed for another reason"; head -3 $(TB_ORDER_FAULTS)/$$fault.txt; \
	    failed=1; \
	  fi; \
	done; test $$failed -eq 0

# ----------------------------------------------------------------------------
# DAQ port without its abort on a planted fault
# ----------------------------------------------------------------------------
# A copy of the DAQ port whose lost-packet test is tied low sends the rest
# of a packet cut by a core reset with a valid FCS. The case
# reset_core_in_packet must then fail on the fragment it forbids.
TB_DAQ_CASE    ?= reset_core_in_packet
TB_DAQ_FAULT   := $(TB_BUILD)/daq_fault
TB_DAQ_SIM     := $(TB_DAQ_FAULT)/obj/Vtb_top
TB_DAQ_FILE    := $(TB_ROOT)/rtl/ethernet/eth_daq_tx.sv
TB_DAQ_MESSAGE := fragment of event 2 delivered, the case forbids it

$(TB_DAQ_SIM): $(TB_ALL_SOURCES) | tb-check-sources
	@mkdir -p $(TB_DAQ_FAULT)
	sed -e "/^  assign lost = /,/;$$/c\  assign lost = 1'b0;" $(TB_DAQ_FILE) > $(TB_DAQ_FAULT)/eth_daq_tx.sv
	@grep -q "^  assign lost = 1'b0;" $(TB_DAQ_FAULT)/eth_daq_tx.sv || \
	  { echo "FAIL sim-daq-fault: fault not planted in the DAQ port copy"; exit 1; }
	$(VERILATOR) $(TB_VFLAGS) --Mdir $(TB_DAQ_FAULT)/obj -o Vtb_top \
	  $(subst $(TB_DAQ_FILE),$(TB_DAQ_FAULT)/eth_daq_tx.sv,$(TB_ALL_SOURCES)) \
	  > $(TB_DAQ_FAULT)/verilator.log 2>&1 || { tail -40 $(TB_DAQ_FAULT)/verilator.log; exit 1; }

sim-daq-fault: $(TB_DAQ_SIM)
	@test -d $(TB_CASES)/$(TB_DAQ_CASE) || { echo "FAIL sim-daq-fault: no case $(TB_DAQ_CASE)"; exit 1; }
	@if $(PYTHON) $(TB_ROOT)/tb/run_cases.py --sim $(TB_DAQ_SIM) --out $(TB_DAQ_FAULT) \
	     --timeout $(TB_TIMEOUT) $(TB_CASES)/$(TB_DAQ_CASE) > $(TB_DAQ_FAULT)/result.txt 2>&1; then \
	  echo "FAIL sim-daq-fault: DAQ port without its abort not caught"; exit 1; \
	elif grep -q "$(TB_DAQ_MESSAGE)" $(TB_DAQ_FAULT)/$(TB_DAQ_CASE)/report.txt; then \
	  echo "PASS sim-daq-fault: DAQ port without its abort caught: $(TB_DAQ_MESSAGE)"; \
	else \
	  echo "FAIL sim-daq-fault: DAQ port fault failed for another reason"; head -5 $(TB_DAQ_FAULT)/result.txt; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Slice table that misses writes on a planted fault
# ----------------------------------------------------------------------------
# In a copy of the slice table, unit 5 drops every write to crystal 3 with
# nonzero data, so its slice keeps 0 there while the master copy holds the
# written entry. Read-backs still match, and the case must fail on a keep
# mask of a fragment alone.
TB_TABLE_CASE    ?= table_in_flight
TB_TABLE_FAULT   := $(TB_BUILD)/table_fault
TB_TABLE_SIM     := $(TB_TABLE_FAULT)/obj/Vtb_top
TB_TABLE_FILE    := $(TB_ROOT)/rtl/readout/threshold_table.sv
TB_TABLE_SED     := "s/^  assign table_we = \(.*\);$$/  assign table_we = \1 \&\& !(UNIT == 5 \&\& stage.crystal == 5'd3 \&\& stage.data != '0);/"

$(TB_TABLE_SIM): $(TB_ALL_SOURCES) | tb-check-sources
	@mkdir -p $(TB_TABLE_FAULT)
	sed $(TB_TABLE_SED) $(TB_TABLE_FILE) > $(TB_TABLE_FAULT)/threshold_table.sv
	@test $$(grep -c "^  assign table_we = .*UNIT == 5 && stage.crystal == 5'd3" $(TB_TABLE_FAULT)/threshold_table.sv) -eq 1 || \
	  { echo "FAIL sim-table-fault: fault not planted in the slice table copy"; exit 1; }
	$(VERILATOR) $(TB_VFLAGS) --Mdir $(TB_TABLE_FAULT)/obj -o Vtb_top \
	  $(subst $(TB_TABLE_FILE),$(TB_TABLE_FAULT)/threshold_table.sv,$(TB_ALL_SOURCES)) \
	  > $(TB_TABLE_FAULT)/verilator.log 2>&1 || { tail -40 $(TB_TABLE_FAULT)/verilator.log; exit 1; }

sim-table-fault: $(TB_TABLE_SIM)
	@test -d $(TB_CASES)/$(TB_TABLE_CASE) || { echo "FAIL sim-table-fault: no case $(TB_TABLE_CASE)"; exit 1; }
	@report=$(TB_TABLE_FAULT)/$(TB_TABLE_CASE)/report.txt; \
	if $(PYTHON) $(TB_ROOT)/tb/run_cases.py --sim $(TB_TABLE_SIM) --out $(TB_TABLE_FAULT) \
	     --timeout $(TB_TIMEOUT) $(TB_CASES)/$(TB_TABLE_CASE) > $(TB_TABLE_FAULT)/result.txt 2>&1; then \
	  echo "FAIL sim-table-fault: slice table missing writes not caught"; exit 1; \
	elif ! test -f $$report || tail -n +4 $$report | grep -qvE '^(fragment|DAQ frame) '; then \
	  echo "FAIL sim-table-fault: slice table fault failed for another reason"; head -6 $(TB_TABLE_FAULT)/result.txt; exit 1; \
	elif grep -qE '^fragment [0-9]+ \(event [0-9]+, line [0-9]+\)(: [0-9]+ words differ| has [0-9]+ words)' $$report; then \
	  echo "PASS sim-table-fault: slice table missing writes caught: $$(grep -m1 -E '^fragment' $$report)"; \
	else \
	  echo "FAIL sim-table-fault: no fragment mismatch in the report"; head -6 $$report; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Testbench pieces
# ----------------------------------------------------------------------------
tb-unit:
	$(MAKE) -f $(TB_ROOT)/tests/unit/tb/unit.mk TB_ROOT=$(TB_ROOT) TB_BUILD=$(TB_BUILD)/unit PYTHON=$(PYTHON)
