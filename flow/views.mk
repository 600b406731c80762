VIEWS_DIR ?= build/views
VIEWS_THREADS ?= 4
VIEWS_WORK := $(VIEWS_DIR)/work
VIEWS_SDC := $(VIEWS_WORK)/timing_model.sdc
VIEWS_CORNERS := ss tt ff
VIEWS_FILES := $(addprefix $(VIEWS_DIR)/$(TOP),.gds .lef .v .sdc _shift.sdc \
	$(VIEWS_CORNERS:%=_%.lib) $(VIEWS_CORNERS:%=_%.spef))
VIEWS_INPUTS := $(PNR_DIR)/final.def $(PNR_FLOW)/views.tcl $(PNR_COMMON)
VIEWS_ENV = $(PNR_ENV) VIEWS_DIR=$(VIEWS_DIR) VIEWS_SDC=$(VIEWS_SDC) VIEWS_THREADS=$(VIEWS_THREADS)

# a session of the views script, with its log in the work folder
define VIEWS_SESSION
	@mkdir -p $(VIEWS_WORK)
	$(VIEWS_ENV) VIEWS_STEP=$(1) VIEWS_CORNER=$(2) $(PNR) -exit $(PNR_FLOW)/views.tcl > $(VIEWS_WORK)/$(3).log 2>&1 \
		|| { tail -n 30 $(VIEWS_WORK)/$(3).log; exit 1; }
endef

.PHONY: views views-check-selftest

views: $(VIEWS_DIR)/manifest.txt views-check-selftest

# layout, netlist, parasitics and constraints as the flow left them
$(VIEWS_DIR)/$(TOP).gds: $(PNR_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(TOP).v: $(PNR_DIR)/final.def
	@mkdir -p $(@D)
	cp $(PNR_DIR)/final.v $@

$(VIEWS_DIR)/$(TOP)_ss.spef: $(PNR_DIR)/final.def
	@mkdir -p $(@D)
	cp $(PNR_DIR)/6_final_slow.spef $@

$(VIEWS_DIR)/$(TOP)_ff.spef: $(PNR_DIR)/final.def
	@mkdir -p $(@D)
	cp $(PNR_DIR)/6_final_fast.spef $@

$(VIEWS_DIR)/$(TOP).sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(TOP)_shift.sdc: $(SHIFT_SDC)
	@mkdir -p $(@D)
	cp $< $@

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

# every view read back in a fresh session before the manifest is written
VIEWS_CHECK_ENV = $(PNR_ENV) VIEWS_STEP=check VIEWS_THREADS=$(VIEWS_THREADS)
VIEWS_CHECK = $(PNR) -exit $(PNR_FLOW)/views.tcl

$(VIEWS_DIR)/manifest.txt: $(VIEWS_FILES)
	$(VIEWS_CHECK_ENV) VIEWS_DIR=$(VIEWS_DIR) $(VIEWS_CHECK) > $(VIEWS_WORK)/check.log 2>&1; \
		status=$$?; grep -E '^(pass|FAIL|arc |views check)|^[a-z_]+ +-> ' $(VIEWS_WORK)/check.log | grep -v '^pass  corner_order'; exit $$status
	commit=$$(git rev-parse HEAD) || exit 1; \
	changed=$$(git status --porcelain --untracked-files=no | wc -l); \
	( echo "# $(TOP) views from commit $$commit, $$changed tracked files changed in the work tree"; \
		cd $(VIEWS_DIR) && sha256sum $(notdir $(VIEWS_FILES)) ) > $@.tmp
	mv $@.tmp $@
	cat $@

# The check must reject a model cut short, a fast model that carries the
# slow delays and an abstract that obstructs met5.
VIEWS_BAD_DIR := $(VIEWS_WORK)/bad_case

views-check-selftest: $(VIEWS_DIR)/$(TOP).lef $(VIEWS_CORNERS:%=$(VIEWS_DIR)/$(TOP)_%.lib)
	@mkdir -p $(VIEWS_BAD_DIR)/work
	cp $(VIEWS_DIR)/$(TOP)_ss.lib $(VIEWS_BAD_DIR)
	sed 's/^  OBS$$/&\n    LAYER met5 ;\n     RECT  0 0 10 10 ;/' $(VIEWS_DIR)/$(TOP).lef > $(VIEWS_BAD_DIR)/$(TOP).lef
	sed 's/^library ($(TOP)_ss)/library ($(TOP)_ff)/' $(VIEWS_DIR)/$(TOP)_ss.lib > $(VIEWS_BAD_DIR)/$(TOP)_ff.lib
	head -c 300000 $(VIEWS_DIR)/$(TOP)_tt.lib > $(VIEWS_BAD_DIR)/$(TOP)_tt.lib
	$(VIEWS_CHECK_ENV) VIEWS_DIR=$(VIEWS_BAD_DIR) $(PYTHON) scripts/expect_failure.py $(VIEWS_CHECK) \
		> $(VIEWS_BAD_DIR)/truncated.log 2>&1 || { tail -n 20 $(VIEWS_BAD_DIR)/truncated.log; exit 1; }
	grep '^FAIL  read_liberty: $(TOP)_tt.lib' $(VIEWS_BAD_DIR)/truncated.log
	cp $(VIEWS_DIR)/$(TOP)_tt.lib $(VIEWS_BAD_DIR)
	$(VIEWS_CHECK_ENV) VIEWS_DIR=$(VIEWS_BAD_DIR) $(PYTHON) scripts/expect_failure.py $(VIEWS_CHECK) \
		> $(VIEWS_BAD_DIR)/slow_fast.log 2>&1 || { tail -n 20 $(VIEWS_BAD_DIR)/slow_fast.log; exit 1; }
	grep '^FAIL  obstructions' $(VIEWS_BAD_DIR)/slow_fast.log
	grep -m 2 '^FAIL  corner_order' $(VIEWS_BAD_DIR)/slow_fast.log
	@echo "views check rejects the bad cases"
