# Placement draws: the layout flow on another placement seed, in a folder of
# its own and at the flow's own thread count, and a row of its figures.
# DRAW_DEPTH=signoff routes the draw to the GDS and adds sign-off's timing,
# electrical, clock and routing checks of it.
DRAW_SEED ?=
DRAW_DEPTH ?= global-route
DRAW_DIR = build/draws/seed_$(DRAW_SEED)
DRAW_CHECKS := slack,electrical,clocks,routing
DRAW_TABLE ?=

DRAW_FLOW = PNR_DIR=$(DRAW_DIR) PNR_PLACE_SEED=$(DRAW_SEED)
DRAW_ROW = $(PYTHON) scripts/draw_row.py --dir $(DRAW_DIR) --seed $(DRAW_SEED) --out $(DRAW_DIR)/row.csv

.PHONY: draw draw-table draw-selftest

# A sign-off that fails a check still gives the draw its row, with the
# verdicts; one that cannot run stops the draw.
draw:
	@case "$(DRAW_SEED)" in ''|*[!0-9]*) echo "error: DRAW_SEED must be a number, not '$(DRAW_SEED)'"; exit 2;; esac
	@case "$(DRAW_DEPTH)" in global-route|signoff) ;; *) echo "error: DRAW_DEPTH is global-route or signoff"; exit 2;; esac
	rm -f $(DRAW_DIR)/row.csv
ifeq ($(DRAW_DEPTH),signoff)
	$(MAKE) $(DRAW_FLOW) final
	signoff run $(SIGNOFF_CONFIG) -D layout=$(DRAW_DIR) --only $(DRAW_CHECKS) --out $(DRAW_DIR)/signoff; \
		status=$$?; test $$status -le 1 || exit $$status
	$(DRAW_ROW) --signoff $(DRAW_DIR)/signoff/report.json
else
	$(MAKE) $(DRAW_FLOW) global-route
	$(DRAW_ROW)
endif
	cat $(DRAW_DIR)/row.csv

# every draw's row in one table, for a run record
draw-table:
	@test -n "$(DRAW_TABLE)" || { echo "error: DRAW_TABLE names the file to write"; exit 2; }
	$(PYTHON) scripts/draw_table.py --out $(DRAW_TABLE) $(sort $(wildcard build/draws/seed_*/row.csv))

# The row must refuse a draw whose log lacks the relief's first round or the
# core reset's line: copies of the draw's global-route log and tables with
# each line taken out.
DRAW_BAD = $(DRAW_DIR)/bad_case

draw-selftest:
	@test -f $(DRAW_DIR)/4_groute.log || { echo "error: no draw in $(DRAW_DIR); run make draw first"; exit 2; }
	rm -rf $(DRAW_BAD) && mkdir -p $(DRAW_BAD)
	cp $(DRAW_DIR)/*.log $(DRAW_DIR)/4_groute_overflow.txt $(DRAW_DIR)/4_groute_repaired_overflow.txt $(DRAW_BAD)/
	sed -i '/^reset_tree u_core_reset_sync /d' $(DRAW_BAD)/4_groute.log
	$(PYTHON) scripts/expect_failure.py $(PYTHON) scripts/draw_row.py --dir $(DRAW_BAD) --seed $(DRAW_SEED) \
		--out $(DRAW_BAD)/row.csv > $(DRAW_BAD)/no_reset.log 2>&1 || { cat $(DRAW_BAD)/no_reset.log; exit 1; }
	grep '^error: reset_core_latest_ns' $(DRAW_BAD)/no_reset.log
	cp $(DRAW_DIR)/4_groute.log $(DRAW_BAD)/4_groute.log
	sed -i '/^relief: [0-9]* nets on /d' $(DRAW_BAD)/4_groute.log
	$(PYTHON) scripts/expect_failure.py $(PYTHON) scripts/draw_row.py --dir $(DRAW_BAD) --seed $(DRAW_SEED) \
		--out $(DRAW_BAD)/row.csv > $(DRAW_BAD)/no_relief.log 2>&1 || { cat $(DRAW_BAD)/no_relief.log; exit 1; }
	grep "^error: relief_rounds" $(DRAW_BAD)/no_relief.log
	@echo "the draw's row refuses both bad cases"
