# Physical flow through placement, one set of stage targets per level.
# Each stage hashes its inputs into a stamp that changes only with their content.

FLOW_DIR := flow
FLOW_CPUS ?= 9-14
FLOW_THREADS ?= 6
PYTHON ?= python3
PYTHON_EXE ?= python3
OPENROAD ?= openroad
YOSYS ?= yosys

FLOW_LEVELS := xcm_bank xcm
FLOW_STAGES := synth floorplan scan pdn gplace place cts groute route eco final
# the top places its reorder buffers' entry registers in bit columns
GPLACE_DEPS_xcm := $(FLOW_DIR)/datapath.tcl

RUN_PINNED = taskset -c $(FLOW_CPUS)
STAMP = $(PYTHON) $(FLOW_DIR)/stamp.py

config_value = $(strip $(shell sed -n 's/^$(2)[ ]*=[ ]*//p' $(FLOW_DIR)/config/$(1).mk))
design_files = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null)

COMMON_TCL := $(FLOW_DIR)/platform.tcl $(FLOW_DIR)/config.tcl
OPENROAD_TCL := $(COMMON_TCL) $(FLOW_DIR)/load.tcl

.PHONY: flow-force
flow-force:

# A stage whose check fails leaves no output behind for make to trust.
.DELETE_ON_ERROR:

# $(1) level
define flow_level
$(1)_DIR := build/$(1)
$(1)_CONFIG := $(FLOW_DIR)/config/$(1).mk
$(1)_JSON := $(call config_value,$(1),DESIGN_JSON)
$(1)_RTL ?= $$(or $$(call design_files,$$($(1)_JSON)),rtl/xcm_pkg.sv $$(filter-out rtl/xcm_pkg.sv,$$(sort $$(wildcard rtl/*.sv))))
$(1)_SDC ?= $(call config_value,$(1),SDC_FILE)
$(1)_ENV = FLOW_DIR=$(FLOW_DIR) LEVEL_DIR=$$($(1)_DIR) LEVEL_CONFIG=$$($(1)_CONFIG) \
  SDC_FILE=$$($(1)_SDC) FLOW_THREADS=$(FLOW_THREADS)
$(1)_OPENROAD = $$($(1)_ENV) $(RUN_PINNED) $(OPENROAD) -no_init -no_splash -exit
$(1)_ODBPY = $$($(1)_ENV) $(RUN_PINNED) $(OPENROAD) -python -exit

$$($(1)_DIR)/.dirs:
	mkdir -p $$($(1)_DIR)/logs $$($(1)_DIR)/reports $$($(1)_DIR)/images
	touch $$@

# synthesis
$$($(1)_DIR)/synth.stamp: flow-force | $$($(1)_DIR)/.dirs
	@$(STAMP) $$@ $$($(1)_RTL) $(COMMON_TCL) $(FLOW_DIR)/yosys/synth.tcl $(FLOW_DIR)/yosys/abc.script \
	  $(FLOW_DIR)/yosys/report_cells.py -- "$$($(1)_RTL)" $$(foreach key,DESIGN_NAME SYNTH_BLACKBOXES ABC_CLOCK_PS,$$(key)=$$(call config_value,$(1),$$(key)))
$$($(1)_DIR)/synth.v: $$($(1)_DIR)/synth.stamp
	$$($(1)_ENV) RTL_FILES="$$($(1)_RTL)" $(RUN_PINNED) $(YOSYS) -c $(FLOW_DIR)/yosys/synth.tcl \
	  > $$($(1)_DIR)/logs/synth.log 2>&1 || (tail -20 $$($(1)_DIR)/logs/synth.log; exit 1)
	$(PYTHON) $(FLOW_DIR)/yosys/report_cells.py $$($(1)_DIR)/reports/synth_stat.txt 28 > $$($(1)_DIR)/reports/synth_cells.txt \
	  && cat $$($(1)_DIR)/reports/synth_cells.txt
$(1)-synth: $$($(1)_DIR)/synth.v

# floorplan, macros, pins and taps
$$($(1)_DIR)/floorplan.stamp: $$($(1)_DIR)/synth.v $$($(1)_FLOORPLAN_DEPS) flow-force
	@$(STAMP) $$@ $$< $$($(1)_FLOORPLAN_DEPS) $$($(1)_CONFIG) $(OPENROAD_TCL) $(FLOW_DIR)/floorplan.tcl \
	  $(FLOW_DIR)/floorplan_$(1).py $(FLOW_DIR)/odbutil.py $(FLOW_DIR)/taps.tcl
$$($(1)_DIR)/floorplan.odb: $$($(1)_DIR)/floorplan.stamp
	$$($(1)_OPENROAD) -log $$($(1)_DIR)/logs/floorplan_init.log $(FLOW_DIR)/floorplan.tcl
	$$($(1)_ODBPY) $(FLOW_DIR)/floorplan_$(1).py > $$($(1)_DIR)/logs/floorplan_objects.log 2>&1 \
	  || (tail -20 $$($(1)_DIR)/logs/floorplan_objects.log; exit 1)
	$$($(1)_OPENROAD) -log $$($(1)_DIR)/logs/floorplan_taps.log $(FLOW_DIR)/taps.tcl
$(1)-floorplan: $$($(1)_DIR)/floorplan.odb

# scan flop swap
$$($(1)_DIR)/scan.stamp: $$($(1)_DIR)/floorplan.odb flow-force
	@$(STAMP) $$@ $$< $(FLOW_DIR)/scan_swap.py $(FLOW_DIR)/odbutil.py $$($(1)_CONFIG)
$$($(1)_DIR)/scan.odb: $$($(1)_DIR)/scan.stamp
	$$($(1)_ODBPY) $(FLOW_DIR)/scan_swap.py > $$($(1)_DIR)/logs/scan.log 2>&1 || (tail -20 $$($(1)_DIR)/logs/scan.log; exit 1)
$(1)-scan: $$($(1)_DIR)/scan.odb

# power grid
$$($(1)_DIR)/pdn.stamp: $$($(1)_DIR)/scan.odb flow-force
	@$(STAMP) $$@ $$< $(FLOW_DIR)/pdn.tcl $$($(1)_CONFIG) $(OPENROAD_TCL)
$$($(1)_DIR)/pdn.odb: $$($(1)_DIR)/pdn.stamp
	$$($(1)_OPENROAD) -log $$($(1)_DIR)/logs/pdn.log $(FLOW_DIR)/pdn.tcl
$(1)-pdn: $$($(1)_DIR)/pdn.odb

# global placement, scan stitching and the stage checks
$$($(1)_DIR)/gplace.stamp: $$($(1)_DIR)/pdn.odb flow-force
	@$(STAMP) $$@ $$< $$($(1)_SDC) $$($(1)_LIB_DEPS) $(FLOW_DIR)/gplace.tcl $(FLOW_DIR)/gplace_check.tcl $$(GPLACE_DEPS_$(1)) $(FLOW_DIR)/checks.tcl \
	  $(FLOW_DIR)/scan_stitch.py $(FLOW_DIR)/odbutil.py $$($(1)_CONFIG) $(OPENROAD_TCL)
$$($(1)_DIR)/gplace.odb: $$($(1)_DIR)/gplace.stamp
	$$($(1)_OPENROAD) -log $$($(1)_DIR)/logs/gplace.log $(FLOW_DIR)/gplace.tcl
	$$($(1)_ODBPY) $(FLOW_DIR)/scan_stitch.py > $$($(1)_DIR)/logs/scan_stitch.log 2>&1 \
	  || (tail -20 $$($(1)_DIR)/logs/scan_stitch.log; exit 1)
	$$($(1)_OPENROAD) -log $$($(1)_DIR)/logs/gplace_check.log $(FLOW_DIR)/gplace_check.tcl
$(1)-gplace: $$($(1)_DIR)/gplace.odb

# detailed placement and placed timing
$$($(1)_DIR)/place.stamp: $$($(1)_DIR)/gplace.odb flow-force
	@$(STAMP) $$@ $$< $$($(1)_SDC) $$($(1)_LIB_DEPS) $(FLOW_DIR)/place.tcl $(FLOW_DIR)/stations.tcl $(FLOW_DIR)/checks.tcl \
	  $$($(1)_CONFIG) $(OPENROAD_TCL)
$$($(1)_DIR)/place.odb: $$($(1)_DIR)/place.stamp
	$$($(1)_OPENROAD) -log $$($(1)_DIR)/logs/place.log $(FLOW_DIR)/place.tcl
$(1)-place: $$($(1)_DIR)/place.odb

# clock tree, with the level's own script
$$($(1)_DIR)/cts.stamp: $$($(1)_DIR)/place.odb flow-force
	@$(STAMP) $$@ $$< $$($(1)_SDC) $$($(1)_LIB_DEPS) $(FLOW_DIR)/cts_$(1).tcl $$($(1)_CTS_DEPS) $(FLOW_DIR)/clock.tcl \
	  $(FLOW_DIR)/checks.tcl $$($(1)_CONFIG) $(OPENROAD_TCL)
$$($(1)_DIR)/cts.odb: $$($(1)_DIR)/cts.stamp
	$$($(1)_OPENROAD) -log $$($(1)_DIR)/logs/cts.log $(FLOW_DIR)/cts_$(1).tcl
$(1)-cts: $$($(1)_DIR)/cts.odb

# global route, repair and antennas
$$($(1)_DIR)/groute.stamp: $$($(1)_DIR)/cts.odb flow-force
	@$(STAMP) $$@ $$< $$($(1)_SDC) $$($(1)_LIB_DEPS) $(FLOW_DIR)/groute.tcl $$(wildcard $(FLOW_DIR)/route_$(1).tcl) \
	  $(FLOW_DIR)/checks.tcl $$($(1)_CONFIG) $(OPENROAD_TCL)
$$($(1)_DIR)/groute.odb: $$($(1)_DIR)/groute.stamp
	$$($(1)_OPENROAD) -log $$($(1)_DIR)/logs/groute.log $(FLOW_DIR)/groute.tcl
$(1)-groute: $$($(1)_DIR)/groute.odb

# detailed route and fillers
$$($(1)_DIR)/route.stamp: $$($(1)_DIR)/groute.odb flow-force
	@$(STAMP) $$@ $$< $$($(1)_SDC) $(FLOW_DIR)/droute.tcl $(FLOW_DIR)/checks.tcl $$($(1)_CONFIG) $(OPENROAD_TCL)
$$($(1)_DIR)/route.odb: $$($(1)_DIR)/route.stamp
	$$($(1)_OPENROAD) -log $$($(1)_DIR)/logs/route.log $(FLOW_DIR)/droute.tcl
$(1)-route: $$($(1)_DIR)/route.odb

# timing ECO: the check pass extracts and judges, and copies a clean level;
# the repair pass runs only where the check pass left no eco.odb
$$($(1)_DIR)/eco.stamp: $$($(1)_DIR)/route.odb flow-force
	@$(STAMP) $$@ $$< $$($(1)_SDC) $$($(1)_LIB_DEPS) $(FLOW_DIR)/eco.tcl $$(wildcard $(FLOW_DIR)/route_$(1).tcl) \
	  $(FLOW_DIR)/checks.tcl $$($(1)_CONFIG) $(OPENROAD_TCL)
$$($(1)_DIR)/eco.odb: $$($(1)_DIR)/eco.stamp
	rm -f $$@
	ECO_PASS=check $$($(1)_OPENROAD) -log $$($(1)_DIR)/logs/eco_check.log $(FLOW_DIR)/eco.tcl
	test -f $$@ || ECO_PASS=repair $$($(1)_OPENROAD) -log $$($(1)_DIR)/logs/eco.log $(FLOW_DIR)/eco.tcl
$(1)-eco: $$($(1)_DIR)/eco.odb

# extraction, final timing, netlist and DEF
$$($(1)_DIR)/final.stamp: $$($(1)_DIR)/eco.odb flow-force
	@$(STAMP) $$@ $$< $$($(1)_SDC) $$($(1)_LIB_DEPS) $(FLOW_DIR)/final.tcl $(FLOW_DIR)/checks.tcl $$($(1)_CONFIG) $(OPENROAD_TCL)
$$($(1)_DIR)/final.odb: $$($(1)_DIR)/final.stamp
	$$($(1)_OPENROAD) -log $$($(1)_DIR)/logs/final.log $(FLOW_DIR)/final.tcl
$(1)-final: $$($(1)_DIR)/final.odb

# merged layout
$$($(1)_DIR)/final.gds: $$($(1)_DIR)/final.odb $(FLOW_DIR)/gds.py $$($(1)_GDS_DEPS)
	$(RUN_PINNED) $(PYTHON_EXE) $(FLOW_DIR)/gds.py $$($(1)_DIR) $(1) $$($(1)_GDS_DEPS) > $$($(1)_DIR)/logs/gds.log 2>&1 \
	  || (tail -20 $$($(1)_DIR)/logs/gds.log; exit 1)
$(1)-gds: $$($(1)_DIR)/final.gds

# picture of the placed level
$$($(1)_DIR)/images/place.png: $$($(1)_DIR)/place.odb $(FLOW_DIR)/image.tcl $$($(1)_CONFIG)
	QT_QPA_PLATFORM=offscreen $$($(1)_OPENROAD) -log $$($(1)_DIR)/logs/image.log $(FLOW_DIR)/image.tcl
$(1)-image: $$($(1)_DIR)/images/place.png

# picture of the finished level
$$($(1)_DIR)/images/final.png: $$($(1)_DIR)/final.odb $(FLOW_DIR)/image.tcl $$($(1)_CONFIG)
	QT_QPA_PLATFORM=offscreen IMAGE_STAGE=final $$($(1)_OPENROAD) -log $$($(1)_DIR)/logs/image_final.log $(FLOW_DIR)/image.tcl
$(1)-image-final: $$($(1)_DIR)/images/final.png

# trial global route of the placed level, for its congestion
$$($(1)_DIR)/reports/congestion.txt: $$($(1)_DIR)/place.odb $(FLOW_DIR)/congestion.tcl
	$$($(1)_OPENROAD) -log $$($(1)_DIR)/logs/congestion.log $(FLOW_DIR)/congestion.tcl
	grep -A12 "Final congestion report" $$($(1)_DIR)/logs/congestion.log > $$@
$(1)-congestion: $$($(1)_DIR)/reports/congestion.txt

$(1)-check: $$($(1)_DIR)/place.odb
	$(RUN_PINNED) $(OPENROAD) -python -exit scripts/check_floorplan.py $(1)

.PHONY: $(addprefix $(1)-,$(FLOW_STAGES)) $(1)-gds $(1)-image $(1)-congestion $(1)-check
endef

# The top reads the routed bank's abstract and timing views.
xcm_bank_DIR := build/xcm_bank
xcm_FLOORPLAN_DEPS = $(xcm_bank_DIR)/xcm_bank.lef
xcm_LIB_DEPS = $(xcm_bank_DIR)/xcm_bank_slow.lib $(xcm_bank_DIR)/xcm_bank_fast.lib
xcm_CTS_DEPS = $(FLOW_DIR)/clock_xcm.tcl
xcm_GDS_DEPS = $(xcm_bank_DIR)/xcm_bank.lef $(xcm_bank_DIR)/final.gds

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level,$(level))))

# abstract and timing views of a routed level, one corner a session
VIEW_CORNERS := slow typical fast
define level_views
build/$(1)/abstract.stamp: build/$(1)/final.odb flow-force
	@$$(STAMP) $$@ $$< build/$(1)/final.spef $$($(1)_SDC) $$($(1)_LIB_DEPS) $(FLOW_DIR)/abstract.tcl $(OPENROAD_TCL)
build/$(1)/$(1).lef $(foreach corner,$(VIEW_CORNERS),build/$(1)/$(1)_$(corner).lib) &: build/$(1)/abstract.stamp
	$(foreach corner,$(VIEW_CORNERS),VIEW_CORNER=$(corner) $$($(1)_OPENROAD) -log build/$(1)/logs/abstract_$(corner).log $(FLOW_DIR)/abstract.tcl &&) true
$(1)-abstract: build/$(1)/$(1).lef
.PHONY: $(1)-abstract
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call level_views,$(level))))

# power sources at the assumed bumps, for the top's sign-off
build/xcm/power.toml: build/xcm/final.odb $(FLOW_DIR)/bumps.py
	$(RUN_PINNED) $(OPENROAD) -python -exit $(FLOW_DIR)/bumps.py $< $@
xcm-bumps: build/xcm/power.toml
.PHONY: xcm-bumps

# what CI runs: the bank through global placement, then the floorplan check
flow-ci: xcm_bank-gplace
	$(RUN_PINNED) $(OPENROAD) -python -exit scripts/check_floorplan.py xcm_bank --stage gplace

flow-all: xcm_bank-gds xcm_bank-abstract xcm-gds xcm-abstract

.PHONY: flow-ci flow-all
