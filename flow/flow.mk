PNR_DIR ?= build/pnr
PNR_THREADS ?= 8
PNR_FLOW := flow/icecap_me
PNR_COMMON := $(PNR_FLOW)/setup.tcl flow/lib/floorplan.tcl flow/lib/scan.tcl
PNR_MACRO_LEF := $(PNR_DIR)/macros/$(SRAM).lef
PNR_MACRO_LIB := $(PNR_DIR)/macros/$(notdir $(SRAM_LIB))

PNR_ENV = PNR_DIR=$(PNR_DIR) \
	PNR_NETLIST=$(NETLIST) \
	PNR_SDC=$(FUNC_SDC) \
	PNR_DONT_USE=$(CELL_DIR)/dont_use.txt \
	PNR_SRAM_LEF=$(PNR_MACRO_LEF) \
	PNR_SRAM_LIB=$(PNR_MACRO_LIB) \
	PNR_THREADS=$(PNR_THREADS)

# run a layout script; the log stays beside the database
define PNR_STEP
	@mkdir -p $(PNR_DIR)
	$(PNR_ENV) $(PNR) -exit $(1) > $(PNR_DIR)/$(2).log 2>&1 \
		|| { tail -n 30 $(PNR_DIR)/$(2).log; exit 1; }
endef

.PHONY: floorplan place global-route picture check-floorplan check-floorplan-selftest

floorplan: $(PNR_DIR)/1_floorplan.odb
place: $(PNR_DIR)/2_place.odb
global-route: $(PNR_DIR)/3_groute.odb
picture: $(PNR_DIR)/layout.png $(PNR_DIR)/congestion.png

# run-time copies of the SRAM views: each input pin gets the gate area that
# the kit's LEF leaves out, and the 0.04 ns slew limit on the address and mask
# pins, which no cell meets, gives way to the constraints' limit
$(PNR_MACRO_LEF): $(SRAM_LEF)
	@mkdir -p $(@D)
	awk '{ print } /DIRECTION INPUT/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@

$(PNR_MACRO_LIB): $(SRAM_LIB)
	@mkdir -p $(@D)
	sed -e '/max_transition *: *0\.04 *;/d' $< > $@

$(PNR_DIR)/1_floorplan.odb: $(NETLIST) $(FUNC_SDC) $(CELL_DIR)/dont_use.txt $(PNR_MACRO_LEF) $(PNR_MACRO_LIB) \
		$(PNR_FLOW)/floorplan.tcl $(PNR_FLOW)/pdn.tcl $(PNR_COMMON)
	$(call PNR_STEP,$(PNR_FLOW)/floorplan.tcl,1_floorplan)

$(PNR_DIR)/2_place.odb: $(PNR_DIR)/1_floorplan.odb $(PNR_FLOW)/place.tcl $(PNR_COMMON)
	$(call PNR_STEP,$(PNR_FLOW)/place.tcl,2_place)
	grep -E '^worst slack|^tns' $(PNR_DIR)/2_place.log
	head -n 20 $(PNR_DIR)/2_place_units.txt

$(PNR_DIR)/3_groute.odb: $(PNR_DIR)/2_place.odb $(PNR_FLOW)/global_route.tcl $(PNR_COMMON)
	$(call PNR_STEP,$(PNR_FLOW)/global_route.tcl,3_groute)
	cat $(PNR_DIR)/3_groute_overflow.txt $(PNR_DIR)/3_groute_channels.txt

# pictures of the placed and globally routed layout
PICTURE_LEFS = $(abspath $(TECH_LEF)),$(abspath $(CELL_LEF)),$(abspath $(PNR_MACRO_LEF))
PICTURE = QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/layout_picture.py -rd lefs=$(PICTURE_LEFS)

$(PNR_DIR)/layout.png: $(PNR_DIR)/3_groute.odb scripts/layout_picture.py
	$(PICTURE) -rd def=$(abspath $(PNR_DIR)/3_groute.def) -rd out=$@

$(PNR_DIR)/congestion.png: $(PNR_DIR)/3_groute.odb scripts/layout_picture.py
	$(PICTURE) -rd def=$(abspath $(PNR_DIR)/3_groute.def) -rd congestion=$(PNR_DIR)/3_groute_congestion.rpt -rd out=$@

# the placed layout against the floorplan targets
CHECK_FLOORPLAN_DB ?= $(PNR_DIR)/3_groute.odb

check-floorplan: $(CHECK_FLOORPLAN_DB) scripts/check_floorplan.tcl check-floorplan-selftest
	CHECK_DB=$(CHECK_FLOORPLAN_DB) $(PNR_ENV) $(PNR) -exit scripts/check_floorplan.tcl > $(PNR_DIR)/check_floorplan.log 2>&1; \
		status=$$?; grep -E '^(pass|FAIL|note) ' $(PNR_DIR)/check_floorplan.log; tail -n 1 $(PNR_DIR)/check_floorplan.log; exit $$status

# the check must reject a layout with a turned macro, a stray port and a cell in a halo
check-floorplan-selftest: $(CHECK_FLOORPLAN_DB) scripts/check_floorplan.tcl scripts/floorplan_bad_case.tcl
	CHECK_DB=$(CHECK_FLOORPLAN_DB) BAD_DB=$(PNR_DIR)/bad_case.odb $(PNR_ENV) $(PNR) -exit scripts/floorplan_bad_case.tcl \
		> $(PNR_DIR)/bad_case.log 2>&1 || { tail -n 20 $(PNR_DIR)/bad_case.log; exit 1; }
	CHECK_DB=$(PNR_DIR)/bad_case.odb $(PNR_ENV) $(PYTHON) scripts/expect_failure.py \
		$(PNR) -exit scripts/check_floorplan.tcl > $(PNR_DIR)/check_bad_case.log 2>&1 \
		|| { tail -n 20 $(PNR_DIR)/check_bad_case.log; exit 1; }
	grep -q '^FAIL  orientation: bank1' $(PNR_DIR)/check_bad_case.log
	grep -q '^FAIL  pin_sides' $(PNR_DIR)/check_bad_case.log
	grep -q '^FAIL  keep_out' $(PNR_DIR)/check_bad_case.log
	@echo "floorplan check rejects the bad case"
