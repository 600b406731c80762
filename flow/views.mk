VIEWS_DIR ?= build/views
VIEWS_THREADS ?= 4
VIEWS_RUN ?= unrecorded
STA ?= sta
VIEWS_WORK := $(VIEWS_DIR)/work
VIEWS_SDC := $(VIEWS_WORK)/timing_model.sdc
VIEWS_CORNERS := ss tt ff
VIEWS_FILES := $(addprefix $(VIEWS_DIR)/$(TOP),.gds .lef .v .sdc _shift.sdc _scan_chains.txt \
	$(VIEWS_CORNERS:%=_%.lib) $(VIEWS_CORNERS:%=_%.spef))
VIEWS_INPUTS := $(PNR_DIR)/final.def $(PNR_FLOW)/views.tcl $(PNR_COMMON)
VIEWS_ENV = $(PNR_ENV) VIEWS_DIR=$(VIEWS_DIR) VIEWS_SDC=$(VIEWS_SDC) VIEWS_THREADS=$(VIEWS_THREADS)

# a session of the views script, with its log in the work folder
define VIEWS_SESSION
	@mkdir -p $(VIEWS_WORK)
	$(VIEWS_ENV) VIEWS_STEP=$(1) VIEWS_CORNER=$(2) $(PNR) -exit $(PNR_FLOW)/views.tcl > $(VIEWS_WORK)/$(3).log 2>&1 \
		|| { tail -n 30 $(VIEWS_WORK)/$(3).log; exit 1; }
endef

.PHONY: views views-check-selftest clock-figures

views: $(VIEWS_DIR)/manifest.txt views-check-selftest

# layout, netlist, parasitics and constraints as the flow left them
$(VIEWS_DIR)/$(TOP).gds: $(PNR_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(TOP).v: $(PNR_DIR)/final.def
	@mkdir -p $(@D)
	cp $(PNR_DIR)/final.v $@

# chain order for the test program, as the layout stitched it
$(VIEWS_DIR)/$(TOP)_scan_chains.txt: $(PNR_DIR)/final.def
	@mkdir -p $(@D)
	cp $(PNR_DIR)/scan_chains.txt $@

$(VIEWS_DIR)/$(TOP)_ss.spef: $(PNR_DIR)/final.def
	@mkdir -p $(@D)
	cp $(PNR_DIR)/6_final_slow.spef $@

$(VIEWS_DIR)/$(TOP)_ff.spef: $(PNR_DIR)/final.def
	@mkdir -p $(@D)
	cp $(PNR_DIR)/6_final_fast.spef $@

# Sessions of the open timer on the final netlist with the parasitics of
# every corner, the typical ones from the model's session.
VIEWS_TIMING_ENV = VIEWS_DIR=$(VIEWS_DIR) PNR_DIR=$(PNR_DIR) PNR_SRAM_LIB=$(PNR_MACRO_LIB) \
	SLOW_LIB=$(SLOW_LIB) TYPICAL_LIB=$(TYPICAL_LIB) FAST_LIB=$(FAST_LIB)
VIEWS_TIMING = $(STA) -no_init -no_splash -threads $(VIEWS_THREADS) -exit scripts/views_timing.tcl
VIEWS_TIMING_INPUTS := $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_tt.spef $(PNR_MACRO_LIB) scripts/views_timing.tcl

# The constraints as the layout was timed: the project's own, read with the
# tree built and written out again, so that the port budgets name their
# reference registers and nothing is sourced from the sign-off installation.
$(VIEWS_DIR)/$(TOP).sdc: $(FUNC_SDC) $(VIEWS_TIMING_INPUTS)
	$(VIEWS_TIMING_ENV) VIEWS_STEP=constraints VIEWS_SOURCE_SDC=$< VIEWS_TARGET=$@ $(VIEWS_TIMING) \
		> $(VIEWS_WORK)/constraints_func.log 2>&1 || { tail -n 20 $(VIEWS_WORK)/constraints_func.log; exit 1; }
	grep -E '^(FAIL|reference pin)' $(VIEWS_WORK)/constraints_func.log

$(VIEWS_DIR)/$(TOP)_shift.sdc: $(SHIFT_SDC) $(VIEWS_TIMING_INPUTS)
	$(VIEWS_TIMING_ENV) VIEWS_STEP=constraints VIEWS_SOURCE_SDC=$< VIEWS_TARGET=$@ $(VIEWS_TIMING) \
		> $(VIEWS_WORK)/constraints_shift.log 2>&1 || { tail -n 20 $(VIEWS_WORK)/constraints_shift.log; exit 1; }
	grep -E '^(FAIL|reference pin)' $(VIEWS_WORK)/constraints_shift.log

# Worst slacks of the project's constraints, which the written ones must give
# at every corner. Both are read with the three corners loaded. Sign-off reads
# the constraints in a session for each corner, where the reference register
# can differ from corner to corner, so its port-path slacks differ from the
# written file's by the latency between the two registers (up to 9 ps on the
# layout of run signoff_588750d, output hold at ff).
$(VIEWS_WORK)/slack_func.txt: $(FUNC_SDC) $(VIEWS_TIMING_INPUTS)
	$(VIEWS_TIMING_ENV) VIEWS_STEP=slack VIEWS_CHECK_SDC=$< VIEWS_FIGURES=$@ $(VIEWS_TIMING) \
		> $(VIEWS_WORK)/slack_func.log 2>&1 || { tail -n 20 $(VIEWS_WORK)/slack_func.log; exit 1; }

$(VIEWS_WORK)/slack_shift.txt: $(SHIFT_SDC) $(VIEWS_TIMING_INPUTS)
	$(VIEWS_TIMING_ENV) VIEWS_STEP=slack VIEWS_CHECK_SDC=$< VIEWS_FIGURES=$@ $(VIEWS_TIMING) \
		> $(VIEWS_WORK)/slack_shift.log 2>&1 || { tail -n 20 $(VIEWS_WORK)/slack_shift.log; exit 1; }

# abstract
$(VIEWS_DIR)/$(TOP).lef: $(VIEWS_INPUTS)
	$(call VIEWS_SESSION,abstract,,abstract)

# Timing models come from the functional constraints without their driving
# cells, because a driving cell's delay would be counted into every arc.
$(VIEWS_SDC): $(FUNC_SDC)
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell[[:space:]]/d' $< > $@
	@if grep -n set_driving_cell $@; then echo "error: $@ still sets a driving cell"; exit 1; fi

$(VIEWS_DIR)/$(TOP)_ss.lib $(VIEWS_DIR)/$(TOP)_ff.lib: $(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_INPUTS) $(VIEWS_SDC) $(PNR_MACRO_LIB)
	$(call VIEWS_SESSION,model,$*,model_$*)

# the typical parasitics are extracted in the model's own session
$(VIEWS_DIR)/$(TOP)_tt.lib $(VIEWS_DIR)/$(TOP)_tt.spef &: $(VIEWS_INPUTS) $(VIEWS_SDC) $(PNR_MACRO_LIB)
	$(call VIEWS_SESSION,model,tt,model_tt)

# Every view read back in fresh sessions before the manifest is written: the
# router's reader on the abstract and the models, KLayout on the GDS, the
# OpenROAD LEF reader on the abstract, the open timer on the models and the
# constraints.
VIEWS_CHECK_ENV = $(PNR_ENV) VIEWS_STEP=check VIEWS_THREADS=$(VIEWS_THREADS)
VIEWS_CHECK = $(PNR) -exit $(PNR_FLOW)/views.tcl
VIEWS_GDS_CHECK = $(PYTHON) scripts/views_gds.py --def $(PNR_DIR)/final.def --config $(SIGNOFF_CONFIG) \
	--layout $(PNR_DIR) --top $(TOP) --gds
VIEWS_LEF_CHECK = $(OPENROAD) -no_init -no_splash -threads $(VIEWS_THREADS) -python scripts/views_lef.py \
	--def $(PNR_DIR)/final.def $(addprefix --lef ,$(TECH_LEF) $(PNR_CELL_LEF) $(EXTRA_CELL_LEF) $(PNR_MACRO_LEF)) --abstract
VIEWS_RESULTS = grep -E '^(pass|FAIL|arc |views)|^[a-z_]+ +-> ' $(1) | grep -v '^pass  corner_order'

# The run's name, rewritten only when it changes, so that a manifest is
# written again for a new name.
$(VIEWS_WORK)/run.txt: FORCE
	@mkdir -p $(@D)
	@echo '$(VIEWS_RUN)' | cmp -s - $@ || echo '$(VIEWS_RUN)' > $@

$(VIEWS_DIR)/manifest.txt: $(VIEWS_FILES) $(VIEWS_WORK)/slack_func.txt $(VIEWS_WORK)/slack_shift.txt \
		$(VIEWS_WORK)/run.txt scripts/views_gds.py scripts/views_lef.py scripts/views_manifest.py
	status=0; \
	$(VIEWS_CHECK_ENV) VIEWS_DIR=$(VIEWS_DIR) $(VIEWS_CHECK) > $(VIEWS_WORK)/check.log 2>&1 || status=1; \
	$(call VIEWS_RESULTS,$(VIEWS_WORK)/check.log); \
	$(VIEWS_GDS_CHECK) $(VIEWS_DIR)/$(TOP).gds > $(VIEWS_WORK)/check_gds.log 2>&1 || status=1; \
	$(call VIEWS_RESULTS,$(VIEWS_WORK)/check_gds.log); \
	$(VIEWS_LEF_CHECK) $(VIEWS_DIR)/$(TOP).lef > $(VIEWS_WORK)/check_lef.log 2>&1 || status=1; \
	$(call VIEWS_RESULTS,$(VIEWS_WORK)/check_lef.log); \
	for corner in $(VIEWS_CORNERS); do \
		$(VIEWS_TIMING_ENV) VIEWS_STEP=liberty VIEWS_CORNER=$$corner $(VIEWS_TIMING) \
			> $(VIEWS_WORK)/check_liberty_$$corner.log 2>&1 || status=1; \
		$(call VIEWS_RESULTS,$(VIEWS_WORK)/check_liberty_$$corner.log); \
	done; \
	for mode in func shift; do \
		sdc=$(VIEWS_DIR)/$(TOP).sdc; [ $$mode = func ] || sdc=$(VIEWS_DIR)/$(TOP)_$$mode.sdc; \
		$(VIEWS_TIMING_ENV) VIEWS_STEP=slack VIEWS_CHECK_SDC=$$sdc VIEWS_REFERENCE=$(VIEWS_WORK)/slack_$$mode.txt $(VIEWS_TIMING) \
			> $(VIEWS_WORK)/check_sdc_$$mode.log 2>&1 || status=1; \
		$(call VIEWS_RESULTS,$(VIEWS_WORK)/check_sdc_$$mode.log); \
	done; \
	if [ $$status -ne 0 ]; then echo "views check failed; logs in $(VIEWS_WORK)"; exit 1; fi
	$(PYTHON) scripts/views_manifest.py --run '$(VIEWS_RUN)' --top $(TOP) --layout $(PNR_DIR) --out $@ $(VIEWS_FILES)

# The checks must reject a model cut short, a fast model that carries the
# slow delays, a model without its clock tree paths, an abstract that
# obstructs met5, has a strap out of place and no gate areas, a GDS with an
# empty cell, constraints that source a file and count the port budgets from
# the clock port, and a run name of two words.
VIEWS_BAD_DIR := $(VIEWS_WORK)/bad_case
VIEWS_BAD_MODEL = $(VIEWS_TIMING_ENV) VIEWS_DIR=$(VIEWS_BAD_DIR) VIEWS_FIGURES_DIR=$(VIEWS_WORK) \
	$(PYTHON) scripts/expect_failure.py $(VIEWS_TIMING)

views-check-selftest: $(VIEWS_DIR)/$(TOP).lef $(VIEWS_CORNERS:%=$(VIEWS_DIR)/$(TOP)_%.lib) $(VIEWS_DIR)/$(TOP).gds \
		$(VIEWS_DIR)/$(TOP).sdc $(VIEWS_WORK)/slack_func.txt scripts/views_gds_bad_case.py
	@mkdir -p $(VIEWS_BAD_DIR)/work
	awk '/^      timing\(\) \{$$/ { held = $$0; next } held != "" { held = held "\n" $$0; if ($$0 ~ /^      \}$$/) { \
		if (held !~ /clock_tree_path/) print held; held = "" } next } { print }' \
		$(VIEWS_DIR)/$(TOP)_ss.lib > $(VIEWS_BAD_DIR)/$(TOP)_ss.lib
	if grep -q clock_tree_path $(VIEWS_BAD_DIR)/$(TOP)_ss.lib; then echo "error: clock tree paths left in the bad model"; exit 2; fi
	sed 's/^  OBS$$/&\n    LAYER met5 ;\n     RECT  0 0 10 10 ;/; /ANTENNAGATEAREA/d' $(VIEWS_DIR)/$(TOP).lef \
		| awk '/^  PIN vccd1/ { supply = 1 } supply && /^ +RECT / && !moved { $$3 += 1; $$5 += 1; moved = 1 } { print }' \
		> $(VIEWS_BAD_DIR)/$(TOP).lef
	sed 's/^library ($(TOP)_ss)/library ($(TOP)_ff)/' $(VIEWS_DIR)/$(TOP)_ss.lib > $(VIEWS_BAD_DIR)/$(TOP)_ff.lib
	head -c 300000 $(VIEWS_DIR)/$(TOP)_tt.lib > $(VIEWS_BAD_DIR)/$(TOP)_tt.lib
	$(VIEWS_CHECK_ENV) VIEWS_DIR=$(VIEWS_BAD_DIR) $(PYTHON) scripts/expect_failure.py $(VIEWS_CHECK) \
		> $(VIEWS_BAD_DIR)/truncated.log 2>&1 || { tail -n 20 $(VIEWS_BAD_DIR)/truncated.log; exit 1; }
	grep '^FAIL  read_liberty: $(TOP)_tt.lib' $(VIEWS_BAD_DIR)/truncated.log
	for corner in $(VIEWS_CORNERS); do \
		VIEWS_STEP=liberty VIEWS_CORNER=$$corner $(VIEWS_BAD_MODEL) > $(VIEWS_BAD_DIR)/liberty_$$corner.log 2>&1 \
			|| { tail -n 20 $(VIEWS_BAD_DIR)/liberty_$$corner.log; exit 1; }; \
	done
	grep '^FAIL  insertion/core_clk: no internal clock latency' $(VIEWS_BAD_DIR)/liberty_ss.log
	grep '^FAIL  read_liberty: $(TOP)_tt.lib' $(VIEWS_BAD_DIR)/liberty_tt.log
	grep -m 1 '^FAIL  insertion/core_clk: ff' $(VIEWS_BAD_DIR)/liberty_ff.log
	grep -m 1 '^FAIL  arc/m_axi_arvalid: ff' $(VIEWS_BAD_DIR)/liberty_ff.log
	cp $(VIEWS_DIR)/$(TOP)_tt.lib $(VIEWS_BAD_DIR)
	$(VIEWS_CHECK_ENV) VIEWS_DIR=$(VIEWS_BAD_DIR) $(PYTHON) scripts/expect_failure.py $(VIEWS_CHECK) \
		> $(VIEWS_BAD_DIR)/slow_fast.log 2>&1 || { tail -n 20 $(VIEWS_BAD_DIR)/slow_fast.log; exit 1; }
	grep '^FAIL  obstructions' $(VIEWS_BAD_DIR)/slow_fast.log
	grep -m 2 '^FAIL  corner_order' $(VIEWS_BAD_DIR)/slow_fast.log
	$(PYTHON) scripts/expect_failure.py $(VIEWS_LEF_CHECK) $(VIEWS_BAD_DIR)/$(TOP).lef > $(VIEWS_BAD_DIR)/lef.log 2>&1 \
		|| { tail -n 20 $(VIEWS_BAD_DIR)/lef.log; exit 1; }
	grep -E '^FAIL  (obstructions|antenna|straps/vccd1)' $(VIEWS_BAD_DIR)/lef.log
	test $$(grep -cE '^FAIL  (obstructions|antenna|straps/vccd1)' $(VIEWS_BAD_DIR)/lef.log) -eq 3
	$(PYTHON) scripts/views_gds_bad_case.py $(VIEWS_DIR)/$(TOP).gds sky130_fd_sc_hd__tapvpwrvgnd_1 $(VIEWS_BAD_DIR)/$(TOP).gds
	$(PYTHON) scripts/expect_failure.py $(VIEWS_GDS_CHECK) $(VIEWS_BAD_DIR)/$(TOP).gds > $(VIEWS_BAD_DIR)/gds.log 2>&1 \
		|| { tail -n 20 $(VIEWS_BAD_DIR)/gds.log; exit 1; }
	grep -E '^FAIL  (gds_cells|gds_checksum)' $(VIEWS_BAD_DIR)/gds.log
	test $$(grep -cE '^FAIL  (gds_cells|gds_checksum)' $(VIEWS_BAD_DIR)/gds.log) -eq 2
	( echo "source $(SIGNOFF_SDC_DIR)/sdc.tcl"; \
		sed 's/ -reference_pin \[get_pins {[^}]*}\]//' $(VIEWS_DIR)/$(TOP).sdc ) > $(VIEWS_BAD_DIR)/$(TOP).sdc
	if grep -q reference_pin $(VIEWS_BAD_DIR)/$(TOP).sdc; then echo "error: reference pins left in the bad constraints"; exit 2; fi
	$(VIEWS_TIMING_ENV) VIEWS_STEP=slack VIEWS_CHECK_SDC=$(VIEWS_BAD_DIR)/$(TOP).sdc VIEWS_REFERENCE=$(VIEWS_WORK)/slack_func.txt \
		$(PYTHON) scripts/expect_failure.py $(VIEWS_TIMING) > $(VIEWS_BAD_DIR)/sdc.log 2>&1 || { tail -n 20 $(VIEWS_BAD_DIR)/sdc.log; exit 1; }
	grep '^FAIL  sdc_source' $(VIEWS_BAD_DIR)/sdc.log
	grep -m 1 '^FAIL  slack/ss' $(VIEWS_BAD_DIR)/sdc.log
	$(PYTHON) scripts/expect_failure.py $(PYTHON) scripts/views_manifest.py --run 'signoff 588750d' --top $(TOP) \
		--layout $(PNR_DIR) --out $(VIEWS_BAD_DIR)/manifest.txt $(VIEWS_DIR)/$(TOP).lef > $(VIEWS_BAD_DIR)/manifest.log 2>&1 \
		|| { tail -n 20 $(VIEWS_BAD_DIR)/manifest.log; exit 1; }
	grep '^FAIL  manifest' $(VIEWS_BAD_DIR)/manifest.log
	@echo "views check rejects the bad cases"

# Clock figures of the integration notes (scripts/clock_figures.tcl), one
# corner and one extraction a session: the flow's, as in the views'
# parasitics, and sign-off's, from the sign-off run in SIGNOFF_OUT.
CLOCK_FIGURES = $(VIEWS_DIR)/work/clock_figures.txt
CLOCK_FIGURE_CORNERS = ss:$(SLOW_LIB):ss_100C_1v60 tt:$(TYPICAL_LIB):tt_025C_1v80 ff:$(FAST_LIB):ff_n40C_1v95

clock-figures: $(VIEWS_DIR)/manifest.txt scripts/clock_figures.tcl
	rm -f $(CLOCK_FIGURES)
	set -e; for item in $(CLOCK_FIGURE_CORNERS); do \
		corner=$${item%%:*}; rest=$${item#*:}; lib=$${rest%%:*}; scene=$${rest#*:}; \
		for source in layout:$(VIEWS_DIR)/$(TOP)_$$corner.spef signoff:$(SIGNOFF_OUT)/parasitics/$$scene.spef; do \
			name=$${source%%:*}; out=$(VIEWS_DIR)/work/clock_figures_$${corner}_$$name; \
			FIGURES_CORNER=$$corner FIGURES_CELL_LIB=$$lib FIGURES_SRAM_LIB=$(PNR_MACRO_LIB) \
			FIGURES_DB=$(PNR_DIR)/6_final.odb FIGURES_SDC=$(FUNC_SDC) FIGURES_SPEF=$${source#*:} \
			FIGURES_OUT=$$out.txt $(PNR) -exit scripts/clock_figures.tcl > $$out.log 2>&1 \
				|| { tail -n 20 $$out.log; exit 1; }; \
			sed "s/^/$$name /" $$out.txt >> $(CLOCK_FIGURES); \
		done; \
	done
	cat $(CLOCK_FIGURES)
