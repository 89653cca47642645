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
