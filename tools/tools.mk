# team tools: synthesis, place and route, simulation, equivalence
GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

SYNTH_THREADS ?= 8
EQCHECK_THREADS ?= 4
EQCHECK_WALL_S ?= 3600

# synthesis: tools/synth.tcl reads its settings from the environment
define SYNTHESIZE
	mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	SYNTH_DIR=$(SYNTH_DIR) \
	SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_TOP=$(TOP) \
	SYNTH_FILES="$(RTL_FILES)" \
	SYNTH_UNITS="$(UNITS)" \
	REFINE_LANES=$(REFINE_LANES) \
	SYNTH_DONT_USE=$(CELL_DIR)/dont_use.txt \
	SYNTH_CELL_LIB=$(SLOW_LIB) \
	SYNTH_MACRO_LIB=$(SRAM_LIB) \
	SYNTH_TECH_LEF=$(TECH_LEF) \
	SYNTH_CELL_LEF=$(CELL_LEF) \
	SYNTH_MACRO_LEF=$(SRAM_LEF) \
	SYNTH_SDC=$(FUNC_SDC) \
	SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	$(GATESYN) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log || true
endef

# equivalence of a netlist, synthesized or placed, with the RTL
EQUIVALENCE = env \
	EQ_DIR=$(EQ_DIR) \
	EQ_TOP=$(TOP) \
	EQ_CLOCKS="$(CLOCKS)" \
	EQ_FILES="$(RTL_FILES)" \
	EQ_NETLIST=$(EQ_NETLIST) \
	EQ_STAGES=$(SYNTH_DIR)/stages \
	EQ_LIBS="$(SLOW_LIB) $(SRAM_LIB)" \
	EQ_LANES=$(REFINE_LANES) \
	EQ_SCAN=$(EQ_SCAN) \
	EQ_THREADS=$(EQCHECK_THREADS) \
	EQ_WALL_S=$(EQCHECK_WALL_S) \
	GATESYN=$(GATESYN) \
	EQCHECK=$(EQCHECK) \
	tools/eqcheck/run.sh

TOOL_VERSIONS = $(GATESYN) --version; $(LAYPNR) --version; $(POPPY) --version; $(EQCHECK) --version

# the layout scripts run in the place and route tool
PNR = $(LAYPNR)

# overflow tables of the global route stage against the router's log
ROUTE_OVERFLOW_CHECK = $(PYTHON) tools/route_overflow.py

# gate-level simulation of a netlist in four states with the kit's functional
# models and no timing; $(1) top, $(2) files, $(3) include folders
NETLIST_SIM_THREADS ?= 4
NETLIST_SIM_TIMEOUT_S ?= 600
SIMULATE_NETLIST = timeout $(NETLIST_SIM_TIMEOUT_S) $(POPPY) sim -DFUNCTIONAL -DUNIT_DELAY= -nospecify \
	--threads $(NETLIST_SIM_THREADS) --build-threads $(NETLIST_SIM_THREADS) \
	$(addprefix +incdir+,$(3)) --top $(1) $(2)
