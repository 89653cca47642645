# Scan shift and four-state reset simulations of the placed netlists
CHECK_STAGE ?= place
CHECK_CPUS ?= 8
CHECK_RUN = CHECK_CPUS=$(CHECK_CPUS) taskset -c $(CHECK_CPUS) $(PYTHON)
CHECK_SOURCES := scripts/netlist_sim.py scripts/netlist_export.py

BANK_CHECK_DB := build/xcm_bank/$(CHECK_STAGE).odb
TOP_CHECK_DB := build/xcm/$(CHECK_STAGE).odb

scan-check-bank: $(BANK_CHECK_DB) scripts/scan_shift.py $(CHECK_SOURCES)
	$(CHECK_RUN) scripts/scan_shift.py xcm_bank --db $(BANK_CHECK_DB)

scan-check-top: $(TOP_CHECK_DB) $(BANK_CHECK_DB) scripts/scan_shift.py $(CHECK_SOURCES)
	$(CHECK_RUN) scripts/scan_shift.py xcm --db $(TOP_CHECK_DB) --bank-db $(BANK_CHECK_DB)

xstate-check-bank: $(BANK_CHECK_DB) scripts/four_state.py $(CHECK_SOURCES)
	$(CHECK_RUN) scripts/four_state.py xcm_bank --db $(BANK_CHECK_DB)

xstate-check-top: $(TOP_CHECK_DB) $(BANK_CHECK_DB) scripts/four_state.py $(CHECK_SOURCES)
	$(CHECK_RUN) scripts/four_state.py xcm --db $(TOP_CHECK_DB) --bank-db $(BANK_CHECK_DB)

netlist-checks: scan-check-bank scan-check-top xstate-check-bank xstate-check-top

.PHONY: scan-check-bank scan-check-top xstate-check-bank xstate-check-top netlist-checks

# Flat timing, port budgets, clock skew, cell metrics and band density of
# the final layouts
# A stage other than final has no SPEF, so those runs read no parasitics and
# never count for sign-off.
FLAT_STAGE ?= final
FLAT_CPUS ?= 1-2
FLAT_THREADS ?= 2
FLAT_RUN = FLAT_CPUS=$(FLAT_CPUS) FLAT_THREADS=$(FLAT_THREADS) $(PYTHON)
ifeq ($(FLAT_STAGE),final)
FLAT_OPTIONS :=
else
FLAT_OPTIONS := --stage $(FLAT_STAGE) --no-spef
endif
FLAT_DBS := build/xcm/$(FLAT_STAGE).odb build/xcm_bank/$(FLAT_STAGE).odb
FLAT_SOURCES := scripts/flat_timing.py scripts/flat_load.tcl scripts/spef_join.py scripts/netlist_export.py

flat-timing: $(FLAT_DBS) scripts/flat_timing.tcl $(FLAT_SOURCES)
	$(FLAT_RUN) scripts/flat_timing.py $(FLAT_OPTIONS)

port-budgets: $(FLAT_DBS) scripts/port_budgets.py scripts/port_budgets.tcl constraints/xcm_bank.sdc $(FLAT_SOURCES)
	$(FLAT_RUN) scripts/port_budgets.py $(FLAT_OPTIONS)

clock-skew: $(FLAT_DBS) scripts/clock_skew.py scripts/clock_skew.tcl $(FLAT_SOURCES)
	$(FLAT_RUN) scripts/clock_skew.py $(FLAT_OPTIONS)

metrics-bank: build/xcm_bank/$(FLAT_STAGE).odb scripts/metrics.py scripts/metrics.tcl
	$(FLAT_RUN) scripts/metrics.py xcm_bank $(FLAT_OPTIONS)

metrics-top: $(FLAT_DBS) build/xcm_bank/xcm_bank_slow.lib scripts/metrics.py scripts/metrics.tcl
	$(FLAT_RUN) scripts/metrics.py xcm $(FLAT_OPTIONS)

band-density: build/xcm/$(FLAT_STAGE).odb build/xcm_bank/final.odb scripts/band_density.py scripts/tile_density.tcl
	$(PYTHON) scripts/band_density.py --stage $(FLAT_STAGE) --cpus $(FLAT_CPUS)

layout-checks: flat-timing port-budgets clock-skew metrics-bank metrics-top band-density

.PHONY: flat-timing port-budgets clock-skew metrics-bank metrics-top band-density layout-checks
