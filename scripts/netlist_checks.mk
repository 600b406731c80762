NETLIST_FINAL ?= $(PNR_DIR)/final.v
SCAN_CHAINS ?= $(PNR_DIR)/scan_chains.txt
NETLIST_CHECK_DIR ?= build/netlist_checks
NETLIST_MODELS = $(CELL_VIEWS)/verilog/primitives.v $(CELL_VIEWS)/verilog/sky130_fd_sc_hd.v \
	$(SRAM_VIEWS)/verilog/$(SRAM).v
NETLIST_BENCH = $(PYTHON) scripts/netlist_bench.py

SCAN_CHECK_DIR := $(NETLIST_CHECK_DIR)/scan
SCAN_TB := tb/netlist/icecap_me_scan_tb.sv
RESET_CHECK_DIR := $(NETLIST_CHECK_DIR)/four_state
RESET_TB := tb/netlist/icecap_me_reset_tb.sv

# flops of the four-state bad cases: an occupancy bit behind mv_tvalid and a
# FRAME_ROWS bit, each left without its reset
RESET_BAD_VALID ?= u_vector_out.count[2]$$_DFF_PN0_:RESET_B:1
RESET_BAD_REGISTER ?= u_registers.rows_value[1]$$_DFFE_PN1P_:SET_B:1

SIMULATE_SCAN = $(call SIMULATE_NETLIST,icecap_me_scan_tb,$(SCAN_TB) $(NETLIST_MODELS) $(1),$(SCAN_CHECK_DIR))
SIMULATE_RESET = $(call SIMULATE_NETLIST,icecap_me_reset_tb,$(RESET_TB) $(NETLIST_MODELS) $(1))

SCAN_SUMMARY = '^(chain [0-9]|scan_out|scan shift|FAIL)'
RESET_SUMMARY = '^(read |four-state|FAIL)'

.PHONY: scan-shift scan-shift-selftest four-state four-state-selftest

# the chain list checked against the netlist, as lengths and element outputs for the testbench
$(SCAN_CHECK_DIR)/scan_chains.svh: $(SCAN_CHAINS) $(NETLIST_FINAL) scripts/netlist_bench.py
	@mkdir -p $(@D)
	$(NETLIST_BENCH) --include --chains $(SCAN_CHAINS) --netlist $(NETLIST_FINAL) --out $@

# every chain shifted in shift mode, then scan_out with test_mode low
scan-shift: $(SCAN_CHECK_DIR)/scan_chains.svh $(SCAN_TB) $(NETLIST_FINAL)
	$(call SIMULATE_SCAN,$(NETLIST_FINAL)) > $(SCAN_CHECK_DIR)/scan_shift.log 2>&1; status=$$?; \
		grep -E $(SCAN_SUMMARY) $(SCAN_CHECK_DIR)/scan_shift.log; \
		if [ $$status -ne 0 ] || ! grep -q '^scan shift: pass' $(SCAN_CHECK_DIR)/scan_shift.log; then \
			tail -n 5 $(SCAN_CHECK_DIR)/scan_shift.log; exit 1; fi

# The check must reject a chain list that misses a flop, two adjacent flops
# in swapped order, a chain one flop short, a flop whose scan input is tied
# low and a scan output that is not gated.
scan-shift-selftest: $(SCAN_CHECK_DIR)/scan_chains.svh $(SCAN_TB) $(NETLIST_FINAL)
	@mkdir -p $(SCAN_CHECK_DIR)/bad
	awk '/^  flop / && ++seen == 100 { next } { print }' $(SCAN_CHAINS) > $(SCAN_CHECK_DIR)/bad/missing_flop.txt
	$(PYTHON) scripts/expect_failure.py $(NETLIST_BENCH) --include --chains $(SCAN_CHECK_DIR)/bad/missing_flop.txt \
		--netlist $(NETLIST_FINAL) --out $(SCAN_CHECK_DIR)/bad/missing_flop.svh > $(SCAN_CHECK_DIR)/bad/missing_flop.log 2>&1 \
		|| { tail -n 20 $(SCAN_CHECK_DIR)/bad/missing_flop.log; exit 1; }
	grep -m 2 '^FAIL  chain list' $(SCAN_CHECK_DIR)/bad/missing_flop.log
	$(NETLIST_BENCH) --chains $(SCAN_CHAINS) --netlist $(NETLIST_FINAL) --swap-links 3 --out $(SCAN_CHECK_DIR)/bad/swapped.v
	$(PYTHON) scripts/expect_failure.py $(call SIMULATE_SCAN,$(SCAN_CHECK_DIR)/bad/swapped.v) \
		> $(SCAN_CHECK_DIR)/bad/swapped.log 2>&1 || { tail -n 20 $(SCAN_CHECK_DIR)/bad/swapped.log; exit 1; }
	grep '^FAIL  chain 3 order' $(SCAN_CHECK_DIR)/bad/swapped.log
	$(NETLIST_BENCH) --chains $(SCAN_CHAINS) --netlist $(NETLIST_FINAL) --skip-flop 4 --out $(SCAN_CHECK_DIR)/bad/short.v
	$(PYTHON) scripts/expect_failure.py $(call SIMULATE_SCAN,$(SCAN_CHECK_DIR)/bad/short.v) \
		> $(SCAN_CHECK_DIR)/bad/short.log 2>&1 || { tail -n 20 $(SCAN_CHECK_DIR)/bad/short.log; exit 1; }
	grep '^FAIL  chain 4 scan_out' $(SCAN_CHECK_DIR)/bad/short.log
	$(NETLIST_BENCH) --chains $(SCAN_CHAINS) --netlist $(NETLIST_FINAL) --tie-scan-in 6 --out $(SCAN_CHECK_DIR)/bad/tied.v
	$(PYTHON) scripts/expect_failure.py $(call SIMULATE_SCAN,$(SCAN_CHECK_DIR)/bad/tied.v) \
		> $(SCAN_CHECK_DIR)/bad/tied.log 2>&1 || { tail -n 20 $(SCAN_CHECK_DIR)/bad/tied.log; exit 1; }
	grep '^FAIL  chain 6 scan_out' $(SCAN_CHECK_DIR)/bad/tied.log
	$(NETLIST_BENCH) --chains $(SCAN_CHAINS) --netlist $(NETLIST_FINAL) --tie 'scan_out_gate_2:A:1' \
		--out $(SCAN_CHECK_DIR)/bad/ungated.v
	$(PYTHON) scripts/expect_failure.py $(call SIMULATE_SCAN,$(SCAN_CHECK_DIR)/bad/ungated.v) \
		> $(SCAN_CHECK_DIR)/bad/ungated.log 2>&1 || { tail -n 20 $(SCAN_CHECK_DIR)/bad/ungated.log; exit 1; }
	grep '^FAIL  scan_out gating: 00000100 with test_mode low' $(SCAN_CHECK_DIR)/bad/ungated.log
	@echo "scan shift check rejects every bad case"

# from all-X through the three resets to idle and register reads
four-state: $(RESET_TB) $(NETLIST_FINAL)
	@mkdir -p $(RESET_CHECK_DIR)
	$(call SIMULATE_RESET,$(NETLIST_FINAL)) > $(RESET_CHECK_DIR)/four_state.log 2>&1; status=$$?; \
		grep -E $(RESET_SUMMARY) $(RESET_CHECK_DIR)/four_state.log; \
		if [ $$status -ne 0 ] || ! grep -q '^four-state: pass' $(RESET_CHECK_DIR)/four_state.log; then \
			tail -n 5 $(RESET_CHECK_DIR)/four_state.log; exit 1; fi

# The check must reject a netlist where a flop behind mv_tvalid, or one of a
# register read back, has no reset.
four-state-selftest: $(RESET_TB) $(NETLIST_FINAL)
	@mkdir -p $(RESET_CHECK_DIR)/bad
	$(NETLIST_BENCH) --netlist $(NETLIST_FINAL) --tie '$(RESET_BAD_VALID)' \
		--out $(RESET_CHECK_DIR)/bad/valid.v
	$(PYTHON) scripts/expect_failure.py $(call SIMULATE_RESET,$(RESET_CHECK_DIR)/bad/valid.v) \
		> $(RESET_CHECK_DIR)/bad/valid.log 2>&1 || { tail -n 20 $(RESET_CHECK_DIR)/bad/valid.log; exit 1; }
	grep -m 1 '^FAIL .*unknown control output:.* mv_tvalid' $(RESET_CHECK_DIR)/bad/valid.log
	$(NETLIST_BENCH) --netlist $(NETLIST_FINAL) --tie '$(RESET_BAD_REGISTER)' \
		--out $(RESET_CHECK_DIR)/bad/register.v
	$(PYTHON) scripts/expect_failure.py $(call SIMULATE_RESET,$(RESET_CHECK_DIR)/bad/register.v) \
		> $(RESET_CHECK_DIR)/bad/register.log 2>&1 || { tail -n 20 $(RESET_CHECK_DIR)/bad/register.log; exit 1; }
	grep '^FAIL .*read of FRAME_ROWS' $(RESET_CHECK_DIR)/bad/register.log
	@echo "four-state check rejects every bad case"
