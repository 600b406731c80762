PDK_ROOT ?= /opt/pdk
PYTHON ?= python3 -B
OPENROAD ?= openroad

TOP := icecap_me
CLOCKS := core_clk reg_clk pix_clk
REFINE_LANES ?= 80
UNITS := icecap_pixel_fifo icecap_line_counter icecap_ring icecap_decimator \
	icecap_row_writer icecap_reference_reader icecap_coarse icecap_patch_fetch \
	icecap_refine icecap_vector_out icecap_axi_master icecap_registers
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# kit views
CELL_VIEWS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
SRAM_VIEWS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SLOW_LIB := $(CELL_VIEWS)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
TYPICAL_LIB := $(CELL_VIEWS)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
FAST_LIB := $(CELL_VIEWS)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LIB := $(SRAM_VIEWS)/lib/$(SRAM)_TT_1p8V_25C.lib
SRAM_LEF := $(SRAM_VIEWS)/lef/$(SRAM).lef
TECH_LEF := $(CELL_VIEWS)/techlef/sky130_fd_sc_hd__nom.tlef
CELL_LEF := $(CELL_VIEWS)/lef/sky130_fd_sc_hd.lef
EXTRA_CELL_LEF := $(CELL_VIEWS)/lef/sky130_ef_sc_hd.lef

FUNC_SDC := constraints/icecap_me.sdc
SHIFT_SDC := constraints/icecap_me_shift.sdc
SIGNOFF_SDC_DIR ?= /opt/signoff

CELL_DIR := build/cells
SYNTH_DIR ?= build/synth
EQ_DIR ?= build/equivalence/synth
EQ_SCAN ?= 0
NETLIST ?= $(SYNTH_DIR)/icecap_me.v
EQ_NETLIST ?= $(SYNTH_DIR)/icecap_me.v

.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:
.PHONY: cell-list synth synth-lanes check-cells check-cells-all check-cells-selftest signoff equivalence equivalence-selftest \
	equivalence-placed equivalence-placed-selftest function early-placed ci \
	worst-paths early tool-versions check-current-density check-current-density-selftest

# approved cells
cell-list: $(CELL_DIR)/approved.txt

$(CELL_DIR)/approved.txt $(CELL_DIR)/dont_use.txt $(CELL_DIR)/physical.txt &: scripts/cell_list.py $(SLOW_LIB) $(TYPICAL_LIB) $(FAST_LIB)
	$(PYTHON) scripts/cell_list.py --out $(CELL_DIR) --lef $(CELL_LEF) --lef $(EXTRA_CELL_LEF) --forbid-layer met5 \
		$(SLOW_LIB) $(TYPICAL_LIB) $(FAST_LIB)

CHECK_CELLS = $(PYTHON) scripts/check_cells.py --approved $(CELL_DIR)/approved.txt \
	--physical $(CELL_DIR)/physical.txt --macro $(SRAM)

check-cells: $(CELL_DIR)/approved.txt check-cells-selftest
	$(CHECK_CELLS) $(NETLIST)

# the check must reject the bad cases
check-cells-selftest: $(CELL_DIR)/approved.txt
	$(PYTHON) scripts/expect_failure.py $(CHECK_CELLS) tests/cases/cells_bad.v
	$(PYTHON) scripts/expect_failure.py $(CHECK_CELLS) tests/cases/cells_bad.def
	$(CHECK_CELLS) tests/cases/cells_good.v tests/cases/cells_good.def

# synthesis; REFINE_LANES=64 selects the narrower refinement engine
synth: $(SYNTH_DIR)/icecap_me.v

# a new lane count or file list starts synthesis again
SYNTH_SETTINGS = REFINE_LANES=$(REFINE_LANES) FILES=$(RTL_FILES)

$(SYNTH_DIR)/settings.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(SYNTH_SETTINGS)" | cmp -s - $@ || echo "$(SYNTH_SETTINGS)" > $@

$(SYNTH_DIR)/icecap_me.v: $(RTL_FILES) design.json $(FUNC_SDC) $(CELL_DIR)/dont_use.txt tools/synth.tcl $(SYNTH_DIR)/settings.txt
	$(SYNTHESIZE)
	$(CHECK_CELLS) $@
	$(PYTHON) scripts/unit_report.py --lib $(SLOW_LIB) --lib $(SRAM_LIB) $@ > $(SYNTH_DIR)/units.txt
	cat $(SYNTH_DIR)/units.txt

# both refinement widths side by side
synth-lanes:
	$(MAKE) synth REFINE_LANES=80 SYNTH_DIR=build/synth/lanes80
	$(MAKE) synth REFINE_LANES=64 SYNTH_DIR=build/synth/lanes64

# worst slow-corner paths of the netlist, by unit
worst-paths: $(SYNTH_DIR)/worst_paths.txt

$(SYNTH_DIR)/worst_paths.txt: $(SYNTH_DIR)/icecap_me.v $(FUNC_SDC) scripts/worst_paths.tcl
	NETLIST=$< TOP=$(TOP) LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" LIBS="$(SLOW_LIB) $(SRAM_LIB)" \
		SDC=$(FUNC_SDC) DONT_USE=$(CELL_DIR)/dont_use.txt REPORT=$@ \
		$(OPENROAD) -no_init -no_splash -threads 4 -exit scripts/worst_paths.tcl > $(SYNTH_DIR)/worst_paths.log 2>&1 \
		|| { tail -n 20 $(SYNTH_DIR)/worst_paths.log; exit 1; }
	grep -A 20 '^unit summary' $@

# equivalence of the netlist with the RTL
equivalence: $(SYNTH_DIR)/icecap_me.v
	$(EQUIVALENCE)

# the check must reject a netlist with one gate swapped
equivalence-selftest: $(SYNTH_DIR)/icecap_me.v
	mkdir -p build/equivalence/mutant
	sed '0,/sky130_fd_sc_hd__and2_1 /s//sky130_fd_sc_hd__or2_1 /' $< > build/equivalence/mutant/icecap_me.v
	if cmp -s $< build/equivalence/mutant/icecap_me.v; then echo "error: no gate to swap"; exit 2; fi
	$(PYTHON) scripts/expect_failure.py $(EQUIVALENCE)

equivalence-selftest: EQ_DIR = build/equivalence/mutant/run
equivalence-selftest: EQ_NETLIST = build/equivalence/mutant/icecap_me.v

# constraints of the synthesized netlist in every mode
early: $(SYNTH_DIR)/icecap_me.v $(FUNC_SDC) $(SHIFT_SDC)
	signoff run signoff/icecap_me.toml --early $< --out $(SYNTH_DIR)/early

tool-versions:
	@$(TOOL_VERSIONS)

FORCE:

include tools/tools.mk
-include flow/flow.mk
-include flow/views.mk
-include flow/draws.mk
-include scripts/netlist_checks.mk

# sign-off of the function: lock, design, testbench, coverage and mutants
SIGNOFF_CONFIG := signoff/icecap_me.toml
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

function:
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) --out build/signoff/function

# constraints and taps of the placed layout in every mode
early-placed: $(PNR_DIR)/2_place.def
	signoff run $(SIGNOFF_CONFIG) --early $< --out build/signoff/early

# equivalence of the placed netlist, with its scan chains, with the RTL
EQ_PLACED_DIR ?= build/equivalence/placed

equivalence-placed: $(PNR_DIR)/2_place.odb
	$(EQUIVALENCE)

equivalence-placed: EQ_DIR = $(EQ_PLACED_DIR)/run
equivalence-placed: EQ_NETLIST = $(PNR_DIR)/2_place.v
equivalence-placed: EQ_SCAN = 1

# The check must reject a placed netlist with one gate swapped. The gate is the
# one swapped in the synthesized netlist's case, which drives SRAM address
# pins, where the checker finds the difference at once; a swap deep in the
# datapath gets no answer within the time CI allows.
equivalence-placed-selftest: $(PNR_DIR)/2_place.odb
	mkdir -p $(EQ_PLACED_DIR)/mutant
	awk 'FNR == NR { if (gate == "" && $$1 == "sky130_fd_sc_hd__and2_1") gate = $$2; next } \
		$$1 == "sky130_fd_sc_hd__and2_1" && $$2 == gate { sub(/__and2_1/, "__or2_1") } { print }' \
		$(SYNTH_DIR)/icecap_me.v $(PNR_DIR)/2_place.v > $(EQ_PLACED_DIR)/mutant/2_place.v
	if cmp -s $(PNR_DIR)/2_place.v $(EQ_PLACED_DIR)/mutant/2_place.v; then echo "error: no gate to swap"; exit 2; fi
	$(PYTHON) scripts/expect_failure.py $(EQUIVALENCE)

equivalence-placed-selftest: EQ_DIR = $(EQ_PLACED_DIR)/mutant/run
equivalence-placed-selftest: EQ_NETLIST = $(EQ_PLACED_DIR)/mutant/2_place.v
equivalence-placed-selftest: EQ_SCAN = 1

# Sign-off: the layout from the netlist to GDS, the hand-off views, every
# check of the sign-off command in both modes, and the own checks of the
# final layout. Every step runs; the target fails if any of them fails.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_OUT ?= build/signoff/full
SIGNOFF_FLAGS ?=
OWN_CHECKS := check-cells-all check-clock-tree scan-shift scan-shift-selftest four-state four-state-selftest \
	check-current-density check-current-density-selftest

signoff: $(PNR_DIR)/final.gds
	$(MAKE) views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) $$check || { echo "own check failed: $$check"; status=1; }; \
	done; \
	exit $$status

# the cell check on every netlist and layout of the flow
check-cells-all: $(CELL_DIR)/approved.txt check-cells-selftest $(PNR_DIR)/final.def
	$(CHECK_CELLS) $(SYNTH_DIR)/icecap_me.v $(PNR_DIR)/1_floorplan.v $(PNR_DIR)/final.v $(PNR_DIR)/final.def

# Current density of every supply segment of sign-off's IR run, against the
# DC limits of the technology LEF. The inputs are not prerequisites: the
# check itself fails on a missing one rather than have make rebuild the layout.
SUPPLY_NETS := vccd1 vssd1
SUPPLY_CURRENTS = $(SUPPLY_NETS:%=$(SIGNOFF_OUT)/ir/%.current.csv)
CURRENT_DENSITY_DIR ?= $(dir $(SIGNOFF_OUT))current_density
CURRENT_DENSITY = $(PYTHON) scripts/check_current_density.py --def $(PNR_DIR)/final.def --tech-lef $(1) \
	--lef $(PNR_MACRO_LEF) --lef $(PNR_CELL_LEF)

check-current-density:
	@mkdir -p $(CURRENT_DENSITY_DIR)
	$(call CURRENT_DENSITY,$(TECH_LEF)) $(SUPPLY_CURRENTS) > $(CURRENT_DENSITY_DIR)/report.txt 2>&1; \
		status=$$?; cat $(CURRENT_DENSITY_DIR)/report.txt; exit $$status

# The check must reject a rail segment carrying 10 mA, and must refuse to
# judge a segment moved off the rail and a technology without met1's limit.
check-current-density-selftest:
	@mkdir -p $(CURRENT_DENSITY_DIR)/over $(CURRENT_DENSITY_DIR)/off_rail $(CURRENT_DENSITY_DIR)/no_limit
	awk -F, -v OFS=, '!done && $$1 == "met1" && $$4 == "met1" { $$7 = "1.0e-02"; done = 1 } { print }' \
		$(SIGNOFF_OUT)/ir/vccd1.current.csv > $(CURRENT_DENSITY_DIR)/over/vccd1.current.csv
	$(PYTHON) scripts/expect_failure.py $(call CURRENT_DENSITY,$(TECH_LEF)) $(CURRENT_DENSITY_DIR)/over/vccd1.current.csv \
		> $(CURRENT_DENSITY_DIR)/over.log 2>&1 || { tail -n 20 $(CURRENT_DENSITY_DIR)/over.log; exit 1; }
	grep -E '^(  over: |FAIL  vccd1: 1 of )' $(CURRENT_DENSITY_DIR)/over.log
	awk -F, -v OFS=, '!done && $$1 == "met1" && $$4 == "met1" { $$3 = sprintf("%.4f", $$3 + 1.36); $$6 = sprintf("%.4f", $$6 + 1.36); done = 1 } { print }' \
		$(SIGNOFF_OUT)/ir/vccd1.current.csv > $(CURRENT_DENSITY_DIR)/off_rail/vccd1.current.csv
	$(call CURRENT_DENSITY,$(TECH_LEF)) $(CURRENT_DENSITY_DIR)/off_rail/vccd1.current.csv \
		> $(CURRENT_DENSITY_DIR)/off_rail.log 2>&1; test $$? -eq 2 || { tail -n 20 $(CURRENT_DENSITY_DIR)/off_rail.log; exit 1; }
	grep -E '^  not judged: line [0-9]+: met1 segment .* lies on no vccd1 shape' $(CURRENT_DENSITY_DIR)/off_rail.log
	sed '/^LAYER met1$$/,/^END met1$$/{/DCCURRENTDENSITY/d}' $(TECH_LEF) > $(CURRENT_DENSITY_DIR)/no_limit/tech.lef
	$(call CURRENT_DENSITY,$(CURRENT_DENSITY_DIR)/no_limit/tech.lef) $(SIGNOFF_OUT)/ir/vccd1.current.csv \
		> $(CURRENT_DENSITY_DIR)/no_limit.log 2>&1; test $$? -eq 2 || { tail -n 20 $(CURRENT_DENSITY_DIR)/no_limit.log; exit 1; }
	grep -E '^  not judged: met1 has no DCCURRENTDENSITY' $(CURRENT_DENSITY_DIR)/no_limit.log
	@echo "current density check rejects every bad case"

# continuous integration: function, synthesis, equivalence, the flow through
# placement, equivalence of the placed netlist and its floorplan targets
ci:
	$(MAKE) function
	$(MAKE) check-cells-selftest
	$(MAKE) synth
	$(MAKE) equivalence
	$(MAKE) place
	$(MAKE) equivalence-placed
	$(MAKE) equivalence-placed-selftest
	$(MAKE) check-floorplan
	$(MAKE) early-placed
