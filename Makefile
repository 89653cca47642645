# coriander-xcm build, checks and flow
SHELL := /bin/bash
.DEFAULT_GOAL := ci

PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 12

include flow/flow.mk
-include murphi/model.mk
include scripts/checks.mk

# SRAM Liberty copies without power, for sign-off's macro figures
SRAM_MACROS := fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x28
SRAM_LIBS := $(foreach macro,$(SRAM_MACROS),build/kit/lib/$(macro).lib)
build/kit/lib/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib flow/sram_liberty.py
	$(PYTHON) flow/sram_liberty.py $< $@
sram-libs: $(SRAM_LIBS)

# bump sources of the top's power grid for sign-off, kept in signoff/
power-sources: build/xcm/pdn.odb
	$(OPENROAD) -python -exit flow/bumps.py $< signoff/xcm.power.toml

# reference model and its generated cases
model-test:
	/usr/bin/python3 -m pytest -q tests/test_model.py

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

cases-check:
	rm -rf build/cases && mkdir -p build/cases
	$(PYTHON) model/gen_cases.py --out build/cases
	diff -r tests/cases build/cases

# sign-off of the sources: lock, design and bench at both levels, with
# coverage and mutants at the top, whose bench tests every bank
signoff-bank-rtl:
	$(SIGNOFF) run signoff/xcm_bank.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/xcm_bank.rtl

signoff-top-rtl:
	$(SIGNOFF) run signoff/xcm.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/xcm.rtl

# every endpoint that a reset pin reaches lies in a reset synchronizer
reset-reach: xcm-synth
	FLOW_DIR=flow LEVEL_DIR=build/xcm LEVEL_CONFIG=flow/config/xcm.mk NETLIST=build/xcm/synth.v \
	  $(RUN_PINNED) sta -no_init -no_splash -exit scripts/reset_reach.tcl

# constraints and taps before routing
early-bank: xcm_bank-gplace sram-libs
	$(SIGNOFF) run signoff/xcm_bank.toml -j $(SIGNOFF_CORES) --early build/xcm_bank/gplace.odb

early-top: xcm-synth
	$(SIGNOFF) run signoff/xcm.toml -j $(SIGNOFF_CORES) --early build/xcm/synth.v

# Bench runs beyond the twelve that sign-off's bench takes, run by every
# landing and by make signoff
BENCH_EXTRA_CPUS ?= 0
BENCH_EXTRA := +test=reorder +test=tmobound +test=tmoload +test=tmoflood +test=tmowindow +test=tmohold +test=tmostarve +test=tmocascade +test=tmofar +test=tmoguard +test=tmolong \
  +test=tmorearm +test=regskew +test=resetedge +test=tmomove +test=armedload +test=tmoage +test=tmolag +test=tmonext
bench-extra:
	BENCH_CPUS=$(BENCH_EXTRA_CPUS) BENCH_OUT=build/bench_extra tb/run.sh $(BENCH_EXTRA)

# Full sign-off: both levels from a clean checkout to GDS, the command at
# each level, then the project's own checks of the final netlists. Every part
# runs, and the target fails if any part failed. The checks run with -k,
# since a failed flat timing check stopped the rest in run 022.
SIGNOFF_LEVELS := xcm_bank xcm
# --record writes the run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=
signoff: flow-all sram-libs
	status=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/$$level || status=1; \
	done; \
	$(MAKE) -k netlist-checks layout-checks bench-extra CHECK_STAGE=final || status=1; \
	exit $$status

# hand-off views of both levels, pin order, flat timing and an index
HANDOFF_DIR := build/handoff
# Flat timing reports as scripts/flat_timing.py writes them (its --output,
# build/checks by default). They are copied when present, and must then be
# newer than both levels' SPEF, so that no stale report is handed off.
HANDOFF_FLAT_DIR ?= build/checks/flat
HANDOFF_FLAT_SESSIONS := func_SS func_FF shift_SS shift_FF
HANDOFF_BUDGET_DIR ?= build/checks/budgets
handoff: flow-all
	rm -rf $(HANDOFF_DIR)
	for level in $(SIGNOFF_LEVELS); do \
	  mkdir -p $(HANDOFF_DIR)/$$level && \
	  cp build/$$level/final.gds build/$$level/$$level.lef $(foreach corner,$(VIEW_CORNERS),build/$$level/$${level}_$(corner).lib) \
	    build/$$level/final.v build/$$level/final.spef constraints/$$level.sdc $(HANDOFF_DIR)/$$level/ || exit 1; \
	done
	$(RUN_PINNED) $(OPENROAD) -python -exit scripts/pin_order.py --top build/xcm/final.odb \
	  --bank build/xcm_bank/final.odb --output $(HANDOFF_DIR)/pin_order
	if [ -d $(HANDOFF_FLAT_DIR) ]; then \
	  mkdir -p $(HANDOFF_DIR)/flat_timing && \
	  for session in $(HANDOFF_FLAT_SESSIONS); do \
	    summary=$(HANDOFF_FLAT_DIR)/$$session.txt; \
	    if ! [ $$summary -nt build/xcm/final.spef -a $$summary -nt build/xcm_bank/final.spef ]; then \
	      echo "handoff: $$summary is missing or older than the SPEF it should time"; exit 1; \
	    fi; \
	    cp $$summary $(HANDOFF_DIR)/flat_timing/ && \
	    cp $(HANDOFF_FLAT_DIR)/$$session/setup.txt $(HANDOFF_DIR)/flat_timing/$${session}_setup.txt && \
	    cp $(HANDOFF_FLAT_DIR)/$$session/hold.txt $(HANDOFF_DIR)/flat_timing/$${session}_hold.txt || exit 1; \
	  done; \
	else \
	  echo "handoff: no flat timing reports in $(HANDOFF_FLAT_DIR), make flat-timing writes them"; \
	fi
	if [ -d $(HANDOFF_BUDGET_DIR) ]; then \
	  mkdir -p $(HANDOFF_DIR)/port_budgets && \
	  for session in $(HANDOFF_FLAT_SESSIONS); do \
	    table=$(HANDOFF_BUDGET_DIR)/$$session.txt; \
	    if ! [ $$table -nt build/xcm/final.spef -a $$table -nt build/xcm_bank/final.spef ]; then \
	      echo "handoff: $$table is missing or older than the SPEF it should time"; exit 1; \
	    fi; \
	    cp $$table $(HANDOFF_DIR)/port_budgets/ || exit 1; \
	  done; \
	else \
	  echo "handoff: no port budget tables in $(HANDOFF_BUDGET_DIR), make port-budgets writes them"; \
	fi
	$(PYTHON) scripts/handoff_index.py $(HANDOFF_DIR)
	@echo "hand-off in $(HANDOFF_DIR), listed in $(HANDOFF_DIR)/index.txt"

# what every landing runs
ci: model-test cases-check bench-extra signoff-top-rtl signoff-bank-rtl flow-ci early-bank early-top reset-reach

.PHONY: bench-extra signoff handoff power-sources sram-libs model-test cases cases-check signoff-bank-rtl signoff-top-rtl early-bank early-top ci
