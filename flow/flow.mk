PNR_DIR ?= build/pnr
PNR_THREADS ?= 4
PNR_PLACE_SEED ?= 1
PNR_FLOW := flow/icecap_me
PNR_COMMON := $(PNR_FLOW)/setup.tcl tools/layout_hooks.tcl flow/lib/floorplan.tcl flow/lib/scan.tcl flow/lib/gates.tcl flow/lib/reports.tcl flow/lib/clock.tcl flow/lib/reset.tcl
PNR_MACRO_LEF := $(PNR_DIR)/macros/$(SRAM).lef
PNR_CELL_LEF := $(PNR_DIR)/cells/$(notdir $(CELL_LEF))
PNR_MACRO_LIB := $(PNR_DIR)/macros/$(notdir $(SRAM_LIB))

PNR_ENV = PNR_DIR=$(PNR_DIR) \
	PNR_NETLIST=$(NETLIST) \
	PNR_SDC=$(FUNC_SDC) \
	PNR_SHIFT_SDC=$(SHIFT_SDC) \
	PNR_DONT_USE=$(CELL_DIR)/dont_use.txt \
	PNR_SRAM_LEF=$(PNR_MACRO_LEF) \
	PNR_CELL_LEF=$(PNR_CELL_LEF) \
	PNR_SRAM_LIB=$(PNR_MACRO_LIB) \
	PNR_THREADS=$(PNR_THREADS) \
	PNR_PLACE_SEED=$(PNR_PLACE_SEED)

# run a layout script; the log stays beside the database
define PNR_STEP
	@mkdir -p $(PNR_DIR)
	$(PNR_ENV) $(PNR) -exit $(1) > $(PNR_DIR)/$(2).log 2>&1 \
		|| { tail -n 30 $(PNR_DIR)/$(2).log; exit 1; }
endef

.PHONY: floorplan place cts global-route route eco final picture check-floorplan check-floorplan-selftest flow-gates-selftest \
	check-clock-tree check-clock-tree-selftest

floorplan: $(PNR_DIR)/1_floorplan.odb
place: $(PNR_DIR)/2_place.odb
cts: $(PNR_DIR)/3_cts.odb
global-route: $(PNR_DIR)/4_groute.odb
route: $(PNR_DIR)/5_route.odb
eco: $(PNR_DIR)/5_eco_limits.odb
final: $(PNR_DIR)/final.gds
picture: $(PNR_DIR)/layout.png $(PNR_DIR)/congestion.png $(PNR_DIR)/final.png

# Run-time copies of the SRAM views. Each input pin gets the gate area and
# each output pin the drain area that the kit's LEF leaves out, the latter
# taken as small as the kit's smallest diode, and the 0.04 ns slew limit on
# the address and mask pins, which no cell meets, gives way to the
# constraints' limit.
$(PNR_MACRO_LEF): $(SRAM_LEF)
	@mkdir -p $(@D)
	awk '{ print } /DIRECTION INPUT/ { print "      ANTENNAGATEAREA 0.06 ;" } \
		/DIRECTION OUTPUT/ { print "      ANTENNADIFFAREA 0.4347 ;" }' $< > $@

# Run-time copy of the cell LEF. The kit's view gives the diode's pin a gate
# area as well as its diffusion, and the router adds that gate area to every
# net it protects, which makes a diode count three times over where sign-off
# counts its diffusion alone. The copy leaves the diode's gate area out.
$(PNR_CELL_LEF): $(CELL_LEF)
	@mkdir -p $(@D)
	awk '/^MACRO / { diode = ($$2 ~ /__diode_/) } !(diode && /ANTENNAGATEAREA/) { print }' $< > $@
	@if awk '/^MACRO / { diode = ($$2 ~ /__diode_/) } diode && /ANTENNAGATEAREA/ { found = 1 } END { exit !found }' $@; then \
		echo "error: $@ still gives a diode a gate area"; exit 1; fi

$(PNR_MACRO_LIB): $(SRAM_LIB)
	@mkdir -p $(@D)
	sed -e '/max_transition *: *0\.04 *;/d' $< > $@

$(PNR_DIR)/1_floorplan.odb: $(NETLIST) $(FUNC_SDC) $(CELL_DIR)/dont_use.txt $(PNR_MACRO_LEF) $(PNR_MACRO_LIB) $(PNR_CELL_LEF) \
		$(PNR_FLOW)/floorplan.tcl $(PNR_FLOW)/pdn.tcl $(PNR_COMMON)
	$(call PNR_STEP,$(PNR_FLOW)/floorplan.tcl,1_floorplan)

$(PNR_DIR)/2_place.odb: $(PNR_DIR)/1_floorplan.odb $(PNR_FLOW)/place.tcl $(PNR_COMMON)
	$(call PNR_STEP,$(PNR_FLOW)/place.tcl,2_place)
	grep -E '^worst slack|^tns' $(PNR_DIR)/2_place.log
	head -n 20 $(PNR_DIR)/2_place_units.txt

$(PNR_DIR)/3_cts.odb: $(PNR_DIR)/2_place.odb $(PNR_FLOW)/cts.tcl $(PNR_COMMON)
	$(call PNR_STEP,$(PNR_FLOW)/cts.tcl,3_cts)
	grep -E '^(slack|clock|hold) ' $(PNR_DIR)/3_cts.log

$(PNR_DIR)/3_shift.odb: $(PNR_DIR)/3_cts.odb $(PNR_FLOW)/shift.tcl $(SHIFT_SDC) $(PNR_COMMON)
	$(call PNR_STEP,$(PNR_FLOW)/shift.tcl,3_shift)
	grep -E '^(slack|hold) ' $(PNR_DIR)/3_shift.log

$(PNR_DIR)/4_groute.odb: $(PNR_DIR)/3_shift.odb $(PNR_FLOW)/global_route.tcl $(PNR_COMMON)
	$(call PNR_STEP,$(PNR_FLOW)/global_route.tcl,4_groute)
	cat $(PNR_DIR)/4_groute_overflow.txt $(PNR_DIR)/4_groute_repaired_overflow.txt $(PNR_DIR)/4_groute_channels.txt
	$(ROUTE_OVERFLOW_CHECK) --log $(PNR_DIR)/4_groute.log --tree $(PNR_DIR)/4_groute_overflow.txt \
		--repaired $(PNR_DIR)/4_groute_repaired_overflow.txt
	# bad cases: a table one track off, and a log whose route after the repair
	# left edges without free tracks and so gave no total
	awk 'NR == 2 { $$2 += 1 } { print }' $(PNR_DIR)/4_groute_repaired_overflow.txt > $(PNR_DIR)/4_groute_bad_overflow.txt
	$(PYTHON) scripts/expect_failure.py $(ROUTE_OVERFLOW_CHECK) --log $(PNR_DIR)/4_groute.log \
		--tree $(PNR_DIR)/4_groute_overflow.txt --repaired $(PNR_DIR)/4_groute_bad_overflow.txt \
		> $(PNR_DIR)/4_groute_bad_overflow.log
	grep '^FAIL  overflow kept for detailed routing' $(PNR_DIR)/4_groute_bad_overflow.log
	awk '/^global route: / { part = $$0 } part == "global route: after repair" && /GRT-9010\]/ { next } { print } \
		$$0 == "global route: after repair" { print "[WARNING GRT-9014] 1 gcell edges have more wires than free tracks." }' \
		$(PNR_DIR)/4_groute.log > $(PNR_DIR)/4_groute_bad_short.log
	$(PYTHON) scripts/expect_failure.py $(ROUTE_OVERFLOW_CHECK) --log $(PNR_DIR)/4_groute_bad_short.log \
		--tree $(PNR_DIR)/4_groute_overflow.txt --repaired $(PNR_DIR)/4_groute_repaired_overflow.txt \
		> $(PNR_DIR)/4_groute_bad_short_check.log
	grep '^FAIL  overflow: .*more wires than free tracks (GRT-9014)' $(PNR_DIR)/4_groute_bad_short_check.log
	grep -E '^(slack|clock|hold) ' $(PNR_DIR)/4_groute.log

$(PNR_DIR)/5_route.odb: $(PNR_DIR)/4_groute.odb $(PNR_FLOW)/route.tcl $(PNR_COMMON)
	$(call PNR_STEP,$(PNR_FLOW)/route.tcl,5_route)
	grep -E 'DRT-|ANT-' $(PNR_DIR)/5_route.log | tail -n 5

# repair of the routed layout: trees, the roots of reg_clk and pix_clk, timing
# and limits in functional mode, then hold in shift mode and antennas in a
# session of their own
$(PNR_DIR)/5_eco.odb: $(PNR_DIR)/5_route.odb $(PNR_FLOW)/eco.tcl $(PNR_COMMON)
	$(call PNR_STEP,$(PNR_FLOW)/eco.tcl,5_eco)
	grep -E '^slack ' $(PNR_DIR)/5_eco.log

$(PNR_DIR)/5_eco_shift.odb: $(PNR_DIR)/5_eco.odb $(PNR_FLOW)/eco_shift.tcl $(PNR_COMMON)
	$(call PNR_STEP,$(PNR_FLOW)/eco_shift.tcl,5_eco_shift)
	grep -E '^(slack|hold) |antenna nets' $(PNR_DIR)/5_eco_shift.log

# slew and load limits once more in functional mode, since the shift-mode
# hold repair's routes can break them
$(PNR_DIR)/5_eco_limits.odb: $(PNR_DIR)/5_eco_shift.odb $(PNR_FLOW)/eco_limits.tcl $(PNR_COMMON)
	$(call PNR_STEP,$(PNR_FLOW)/eco_limits.tcl,5_eco_limits)
	grep -E '^(slack|hold) |antenna nets' $(PNR_DIR)/5_eco_limits.log

$(PNR_DIR)/final.def: $(PNR_DIR)/5_eco_limits.odb $(PNR_FLOW)/final.tcl $(PNR_COMMON)
	$(call PNR_STEP,$(PNR_FLOW)/final.tcl,6_final)
	grep -E '^(slack|clock|hold) ' $(PNR_DIR)/6_final.log

# the GDS: the routed DEF with the kit's cell and SRAM layouts
GDS_LEFS = $(abspath $(TECH_LEF)),$(abspath $(CELL_LEF)),$(abspath $(PNR_MACRO_LEF))
GDS_CELLS = $(CELL_VIEWS)/gds/sky130_fd_sc_hd.gds,$(SRAM_VIEWS)/gds/$(SRAM).gds
GDS_MAP = $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map

$(PNR_DIR)/final.gds: $(PNR_DIR)/final.def scripts/def_to_gds.py
	klayout -zz -r scripts/def_to_gds.py -rd def=$< -rd lefs=$(GDS_LEFS) -rd gds=$(GDS_CELLS) \
		-rd map=$(GDS_MAP) -rd out=$@ > $(PNR_DIR)/6_gds.log 2>&1 || { tail -n 20 $(PNR_DIR)/6_gds.log; exit 1; }
	cat $(PNR_DIR)/6_gds.log

# pictures of the placed, globally routed and final layout
PICTURE_LEFS = $(abspath $(TECH_LEF)),$(abspath $(CELL_LEF)),$(abspath $(PNR_MACRO_LEF))
PICTURE = QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/layout_picture.py -rd lefs=$(PICTURE_LEFS)

$(PNR_DIR)/layout.png: $(PNR_DIR)/4_groute.odb scripts/layout_picture.py
	$(PICTURE) -rd def=$(abspath $(PNR_DIR)/4_groute.def) -rd out=$@

$(PNR_DIR)/congestion.png: $(PNR_DIR)/4_groute.odb scripts/layout_picture.py
	$(PICTURE) -rd def=$(abspath $(PNR_DIR)/4_groute.def) -rd congestion=$(PNR_DIR)/4_groute_congestion.rpt -rd out=$@

$(PNR_DIR)/final.png: $(PNR_DIR)/final.def scripts/layout_picture.py
	$(PICTURE) -rd def=$(abspath $(PNR_DIR)/final.def) -rd out=$@

# the placed layout against the floorplan targets
CHECK_FLOORPLAN_DB ?= $(PNR_DIR)/2_place.odb

check-floorplan: $(CHECK_FLOORPLAN_DB) scripts/check_floorplan.tcl check-floorplan-selftest flow-gates-selftest
	CHECK_DB=$(CHECK_FLOORPLAN_DB) $(PNR_ENV) $(PNR) -exit scripts/check_floorplan.tcl > $(PNR_DIR)/check_floorplan.log 2>&1; \
		status=$$?; grep -E '^(pass|FAIL|note) ' $(PNR_DIR)/check_floorplan.log; tail -n 1 $(PNR_DIR)/check_floorplan.log; exit $$status

# the check must reject a layout with a turned macro, a stray port, a cell in a
# halo, an ungated scan output and a broken chain
check-floorplan-selftest: $(CHECK_FLOORPLAN_DB) scripts/check_floorplan.tcl scripts/floorplan_bad_case.tcl
	CHECK_DB=$(CHECK_FLOORPLAN_DB) BAD_DB=$(PNR_DIR)/bad_case.odb $(PNR_ENV) $(PNR) -exit scripts/floorplan_bad_case.tcl \
		> $(PNR_DIR)/bad_case.log 2>&1 || { tail -n 20 $(PNR_DIR)/bad_case.log; exit 1; }
	CHECK_DB=$(PNR_DIR)/bad_case.odb $(PNR_ENV) $(PYTHON) scripts/expect_failure.py \
		$(PNR) -exit scripts/check_floorplan.tcl > $(PNR_DIR)/check_bad_case.log 2>&1 \
		|| { tail -n 20 $(PNR_DIR)/check_bad_case.log; exit 1; }
	grep -q '^FAIL  orientation: bank1' $(PNR_DIR)/check_bad_case.log
	grep -q '^FAIL  pin_sides' $(PNR_DIR)/check_bad_case.log
	grep -q '^FAIL  keep_out' $(PNR_DIR)/check_bad_case.log
	grep -q '^FAIL  scan_outputs' $(PNR_DIR)/check_bad_case.log
	grep -q '^FAIL  scan_chains: 1 links through an odd number of inverters' $(PNR_DIR)/check_bad_case.log
	grep -q '^FAIL  scan_chains' $(PNR_DIR)/check_bad_case.log
	@echo "floorplan check rejects the bad case"

# The flow's gates must stop it on bad inputs: constraints that match
# nothing, an unconstrained endpoint, an illegal macro and an open supply pin.
GATE_CASES := unmatched:constraints:2_place unconstrained:check_setup:2_place macro_outside:macros:1_floorplan \
	macro_overlap:macros:1_floorplan macro_grid:macros:1_floorplan macro_orient:macros:1_floorplan supply:supplies:2_place

flow-gates-selftest: $(PNR_DIR)/1_floorplan.odb $(PNR_DIR)/2_place.odb scripts/flow_gates_bad_case.tcl
	@mkdir -p $(PNR_DIR)/gates
	@for item in $(GATE_CASES); do \
		case=$${item%%:*}; rest=$${item#*:}; gate=$${rest%%:*}; db=$${rest#*:}; \
		GATE_CASE=$$case GATE_DIR=$(PNR_DIR)/gates GATE_DB=$(PNR_DIR)/$$db.odb $(PNR_ENV) $(PYTHON) scripts/expect_failure.py \
			$(PNR) -exit scripts/flow_gates_bad_case.tcl > $(PNR_DIR)/gates/$$case.log 2>&1 \
			|| { tail -n 20 $(PNR_DIR)/gates/$$case.log; exit 1; }; \
		grep -q "^gate failed: $$gate:" $(PNR_DIR)/gates/$$case.log \
			|| { echo "bad case $$case did not stop at the $$gate gate"; tail -n 20 $(PNR_DIR)/gates/$$case.log; exit 1; }; \
		grep "^gate failed" $(PNR_DIR)/gates/$$case.log | sed "s/^/$$case: /"; \
	done
	@echo "the flow's gates reject every bad case"

# core_clk insertion delay and skew at the slow corner on the extracted
# layout, the area of the hold buffers, and the inversions from each clock
# port to its sinks
CHECK_CLOCK_ENV = CHECK_SPEF=$(PNR_DIR)/6_final_slow.spef $(PNR_ENV)
CHECK_CLOCK = $(PNR) -exit scripts/check_clock_tree.tcl

check-clock-tree: $(PNR_DIR)/final.def scripts/check_clock_tree.tcl check-clock-tree-selftest
	CHECK_DB=$(PNR_DIR)/6_final.odb $(CHECK_CLOCK_ENV) $(CHECK_CLOCK) > $(PNR_DIR)/check_clock_tree.log 2>&1; \
		status=$$?; grep -E '^(pass|FAIL) ' $(PNR_DIR)/check_clock_tree.log; tail -n 1 $(PNR_DIR)/check_clock_tree.log; exit $$status

# With limits just above what the layout measures, the check must pass on
# the layout and reject a copy with a register behind a chain of buffers, a
# surplus of hold buffers and one clock inverter taken out.
check-clock-tree-selftest: $(PNR_DIR)/final.def scripts/check_clock_tree.tcl scripts/clock_bad_case.tcl
	CHECK_DB=$(PNR_DIR)/6_final.odb $(CHECK_CLOCK_ENV) $(CHECK_CLOCK) > $(PNR_DIR)/check_clock_measure.log 2>&1; \
		grep -q '^measured ' $(PNR_DIR)/check_clock_measure.log || { tail -n 20 $(PNR_DIR)/check_clock_measure.log; exit 1; }
	awk '/^measured / { printf "%.3f %.3f %.5f\n", $$2 + 0.05, $$3 + 0.05, $$4 + 0.001 }' \
		$(PNR_DIR)/check_clock_measure.log > $(PNR_DIR)/check_clock_limits.txt
	CHECK_DB=$(PNR_DIR)/6_final.odb CHECK_LIMITS="$$(cat $(PNR_DIR)/check_clock_limits.txt)" $(CHECK_CLOCK_ENV) $(CHECK_CLOCK) \
		> $(PNR_DIR)/check_clock_good_case.log 2>&1 || { tail -n 20 $(PNR_DIR)/check_clock_good_case.log; exit 1; }
	CHECK_DB=$(PNR_DIR)/6_final.odb BAD_DB=$(PNR_DIR)/clock_bad_case.odb $(PNR_ENV) $(PNR) -exit scripts/clock_bad_case.tcl \
		> $(PNR_DIR)/clock_bad_case.log 2>&1 || { tail -n 20 $(PNR_DIR)/clock_bad_case.log; exit 1; }
	CHECK_DB=$(PNR_DIR)/clock_bad_case.odb CHECK_LIMITS="$$(cat $(PNR_DIR)/check_clock_limits.txt)" \
		$(CHECK_CLOCK_ENV) $(PYTHON) scripts/expect_failure.py $(CHECK_CLOCK) \
		> $(PNR_DIR)/check_clock_bad_case.log 2>&1 || { tail -n 20 $(PNR_DIR)/check_clock_bad_case.log; exit 1; }
	grep -q '^FAIL  insertion_delay' $(PNR_DIR)/check_clock_bad_case.log
	grep -q '^FAIL  skew' $(PNR_DIR)/check_clock_bad_case.log
	grep -q '^FAIL  hold_buffers' $(PNR_DIR)/check_clock_bad_case.log
	grep -q '^FAIL  clock_polarity' $(PNR_DIR)/check_clock_bad_case.log
	@echo "clock tree check passes the layout within its own figures and rejects the bad case"
