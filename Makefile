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

# constraints and taps before routing
early-bank: xcm_bank-gplace sram-libs
	$(SIGNOFF) run signoff/xcm_bank.toml -j $(SIGNOFF_CORES) --early build/xcm_bank/gplace.odb

early-top: xcm-synth
	$(SIGNOFF) run signoff/xcm.toml -j $(SIGNOFF_CORES) --early build/xcm/synth.v

# what every landing runs
ci: model-test cases-check signoff-top-rtl signoff-bank-rtl flow-ci early-bank early-top

.PHONY: sram-libs model-test cases cases-check signoff-bank-rtl signoff-top-rtl early-bank early-top ci
