# The tool command lines, the synthesis rule and the content stamps come from the tools folder.
include tools/tools.mk
include scripts/checks.mk

LAYOUT_DIR ?= $(BUILD_DIR)/zel
FLOW_COMMON := flow/load.tcl flow/settings.tcl
LAYOUT_ENV := ZEL_BUILD=$(LAYOUT_DIR) ZEL_THREADS=$(TOOL_THREADS) ZEL_SDC=constraints/zel_func.sdc
TIMING_ENV := ZEL_SHIFT_SDC=constraints/zel_shift.sdc
TIMING_COMMON := constraints/zel_func.sdc constraints/zel_shift.sdc flow/scenes.tcl $(FLOW_COMMON)

# CELL_AREA=plan sizes the outline from the plan's cell area while the netlist is partial.
CELL_AREA ?= netlist

.PHONY: all ci floorplan scan pdn place picture check-floorplan cts route eco final gds picture-final views check-route clock-report link-loop power-sources signoff drc-extra drc-density clean

all: place

# FLOORPLAN
floorplan: $(LAYOUT_DIR)/floorplan/zel.odb

$(LAYOUT_DIR)/floorplan/inputs.sha256: $(SYNTH_NETLIST) FORCE
	$(call stamp_recipe,$(SYNTH_NETLIST) flow/floorplan.tcl flow/pin_places.csv $(FLOW_COMMON),$(CELL_AREA))

$(LAYOUT_DIR)/floorplan/zel.odb: $(LAYOUT_DIR)/floorplan/inputs.sha256 $(SYNTH_NETLIST)
	rm -f $@
	$(LAYOUT_ENV) ZEL_NETLIST=$(SYNTH_NETLIST) ZEL_CELL_AREA=$(CELL_AREA) \
	  $(LAYOUT_TOOL) -log $(LAYOUT_DIR)/floorplan.log flow/floorplan.tcl > /dev/null
	test -f $@

# SCAN FLOPS
scan: $(LAYOUT_DIR)/scan/zel.odb

$(LAYOUT_DIR)/scan/inputs.sha256: $(LAYOUT_DIR)/floorplan/zel.odb FORCE
	$(call stamp_recipe,$(LAYOUT_DIR)/floorplan/zel.odb flow/scan_insert.tcl $(FLOW_COMMON))

$(LAYOUT_DIR)/scan/zel.odb: $(LAYOUT_DIR)/scan/inputs.sha256
	rm -f $@
	$(LAYOUT_ENV) $(LAYOUT_TOOL) -log $(LAYOUT_DIR)/scan.log flow/scan_insert.tcl > /dev/null
	test -f $@

# POWER GRID
pdn: $(LAYOUT_DIR)/pdn/zel.odb

$(LAYOUT_DIR)/pdn/inputs.sha256: $(LAYOUT_DIR)/scan/zel.odb FORCE
	$(call stamp_recipe,$(LAYOUT_DIR)/scan/zel.odb flow/pdn.tcl $(FLOW_COMMON))

$(LAYOUT_DIR)/pdn/zel.odb: $(LAYOUT_DIR)/pdn/inputs.sha256
	rm -f $@
	$(LAYOUT_ENV) $(LAYOUT_TOOL) -log $(LAYOUT_DIR)/pdn.log flow/pdn.tcl > /dev/null
	test -f $@

# PLACEMENT
place: $(LAYOUT_DIR)/place/zel.odb

$(LAYOUT_DIR)/place/inputs.sha256: $(LAYOUT_DIR)/pdn/zel.odb FORCE
	$(call stamp_recipe,$(LAYOUT_DIR)/pdn/zel.odb constraints/zel_func.sdc flow/place.tcl flow/macro_registers.tcl flow/scan_stitch.tcl flow/spares.tcl $(FLOW_COMMON))

$(LAYOUT_DIR)/place/zel.odb: $(LAYOUT_DIR)/place/inputs.sha256
	rm -f $@
	$(LAYOUT_ENV) $(LAYOUT_TOOL) -log $(LAYOUT_DIR)/place.log flow/place.tcl > /dev/null
	test -f $@
	cat $(LAYOUT_DIR)/place/timing_summary.txt

# PICTURE
picture: $(LAYOUT_DIR)/place/zel.png

$(LAYOUT_DIR)/place/zel.png: $(LAYOUT_DIR)/place/zel.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen ZEL_DEF=$(LAYOUT_DIR)/place/zel.def ZEL_PICTURE=$@ \
	  $(PIN) openroad -no_init -exit flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1
	test -f $@

# CLOCK TREES AND TIMING REPAIR
cts: $(LAYOUT_DIR)/cts/zel.odb

$(LAYOUT_DIR)/cts/inputs.sha256: $(LAYOUT_DIR)/place/zel.odb FORCE
	$(call stamp_recipe,$(LAYOUT_DIR)/place/zel.odb flow/cts.tcl flow/scan_order.tcl tools/layout_hooks.tcl $(TIMING_COMMON))

$(LAYOUT_DIR)/cts/zel.odb: $(LAYOUT_DIR)/cts/inputs.sha256
	rm -f $@
	$(LAYOUT_ENV) $(TIMING_ENV) $(LAYOUT_TOOL) -log $(LAYOUT_DIR)/cts.log flow/cts.tcl > /dev/null
	test -f $@
	cat $(LAYOUT_DIR)/cts/timing_summary.txt

# GLOBAL ROUTING, ANTENNAS AND DETAILED ROUTING
route: $(LAYOUT_DIR)/route/zel.odb

$(LAYOUT_DIR)/route/inputs.sha256: $(LAYOUT_DIR)/cts/zel.odb FORCE
	$(call stamp_recipe,$(LAYOUT_DIR)/cts/zel.odb flow/route.tcl $(TIMING_COMMON))

$(LAYOUT_DIR)/route/zel.odb: $(LAYOUT_DIR)/route/inputs.sha256
	rm -f $@
	$(LAYOUT_ENV) $(TIMING_ENV) $(LAYOUT_TOOL) -log $(LAYOUT_DIR)/route.log flow/route.tcl > /dev/null
	test -f $@
	cat $(LAYOUT_DIR)/groute/timing_summary.txt $(LAYOUT_DIR)/route/route_summary.txt

# ECO ON THE ROUTED DATABASE
eco: $(LAYOUT_DIR)/eco/zel.odb

$(LAYOUT_DIR)/eco/inputs.sha256: $(LAYOUT_DIR)/route/zel.odb FORCE
	$(call stamp_recipe,$(LAYOUT_DIR)/route/zel.odb flow/eco.tcl $(TIMING_COMMON))

$(LAYOUT_DIR)/eco/zel.odb: $(LAYOUT_DIR)/eco/inputs.sha256
	rm -f $@
	$(LAYOUT_ENV) $(TIMING_ENV) $(LAYOUT_TOOL) -log $(LAYOUT_DIR)/eco.log flow/eco.tcl > /dev/null
	test -f $@
	cat $(LAYOUT_DIR)/eco/timing_before_repair.txt $(LAYOUT_DIR)/eco/eco_summary.txt

# FILL AND FINAL VIEWS
final: $(LAYOUT_DIR)/final/zel.odb

$(LAYOUT_DIR)/final/inputs.sha256: $(LAYOUT_DIR)/eco/zel.odb FORCE
	$(call stamp_recipe,$(LAYOUT_DIR)/eco/zel.odb flow/finish.tcl $(TIMING_COMMON))

$(LAYOUT_DIR)/final/zel.odb: $(LAYOUT_DIR)/final/inputs.sha256
	rm -f $@
	$(LAYOUT_ENV) $(TIMING_ENV) $(LAYOUT_TOOL) -log $(LAYOUT_DIR)/final.log flow/finish.tcl > /dev/null
	test -f $@
	cat $(LAYOUT_DIR)/final/timing_summary.txt $(LAYOUT_DIR)/final/final_summary.txt

# GDS
gds: $(LAYOUT_DIR)/final/zel.gds

$(LAYOUT_DIR)/final/zel.gds: $(LAYOUT_DIR)/final/zel.odb flow/gds.py
	rm -f $@
	$(PIN) python3 flow/gds.py $(LAYOUT_DIR)/final/zel.def $@ > $(LAYOUT_DIR)/gds.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/gds.log; exit 1; }
	test -f $@

# HAND-OFF VIEWS
# GDS, LEF abstract, Liberty models of both modes at the slow and fast corners, the routed netlist
# with and without supplies, SPEF at nominal and at each RC corner, and stand-alone constraints
# of each mode and corner. One session writes a corner's models, and one OpenROAD session each
# mode and corner's constraints, so that they name the reference registers sign-off picks.
.PHONY: check-views
VIEWS_DIR ?= $(LAYOUT_DIR)/views
VIEWS_WORK := $(VIEWS_DIR)/work
VIEW_INPUTS := $(LAYOUT_DIR)/final/zel.odb flow/views.tcl flow/settings.tcl constraints/zel_func.sdc constraints/zel_shift.sdc
VIEW_SESSIONS := $(foreach mode,func shift,$(foreach corner,slow fast,$(mode)_$(corner)))
VIEW_COPIES := zel.gds zel_final.v zel_final_pg.v zel.spef zel_slow.spef zel_fast.spef
VIEW_TIMER := $(PIN) openroad -exit -no_init -no_splash -threads 1

views: $(VIEW_SESSIONS:%=$(VIEWS_DIR)/zel_%.lib) $(VIEW_SESSIONS:%=$(VIEWS_DIR)/zel_%_handoff.sdc) $(LAYOUT_DIR)/final/zel.gds
	cp $(addprefix $(LAYOUT_DIR)/final/,$(VIEW_COPIES)) $(VIEWS_DIR)/
	test -f $(VIEWS_DIR)/zel.lef
	ls -l $(VIEWS_DIR)

$(VIEWS_DIR)/zel_func_%.lib $(VIEWS_DIR)/zel_shift_%.lib: $(VIEW_INPUTS)
	mkdir -p $(VIEWS_WORK)
	rm -f $(VIEWS_DIR)/zel_func_$*.lib $(VIEWS_DIR)/zel_shift_$*.lib
	$(LAYOUT_ENV) ZEL_VIEWS=$(VIEWS_DIR) ZEL_VIEW=$* $(LAYOUT_TOOL) -log $(VIEWS_WORK)/views_$*.log flow/views.tcl > /dev/null
	test -f $(VIEWS_DIR)/zel_func_$*.lib -a -f $(VIEWS_DIR)/zel_shift_$*.lib

$(VIEWS_DIR)/zel_%_handoff.sdc: $(VIEW_INPUTS)
	mkdir -p $(VIEWS_WORK)
	rm -f $@
	$(LAYOUT_ENV) ZEL_VIEWS=$(VIEWS_DIR) ZEL_VIEW=$* $(VIEW_TIMER) flow/views.tcl > $(VIEWS_WORK)/views_$*.log 2>&1 \
	  || { tail -n 20 $(VIEWS_WORK)/views_$*.log; exit 1; }
	test -f $@

# The check reads the views and the routed DEF of the same build; see the integration notes.
check-views: views
	$(PIN) python3 scripts/check_views.py --views $(VIEWS_DIR) --routed $(LAYOUT_DIR)/final \
	  --work $(LAYOUT_DIR)/views-check --jobs $(TOOL_THREADS)

picture-final: $(LAYOUT_DIR)/final/zel.png

$(LAYOUT_DIR)/final/zel.png: $(LAYOUT_DIR)/final/zel.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen ZEL_DEF=$(LAYOUT_DIR)/final/zel.def ZEL_PICTURE=$@ \
	  $(PIN) openroad -no_init -exit flow/picture.tcl > $(LAYOUT_DIR)/picture-final.log 2>&1
	test -f $@

# FLOORPLAN AND SCAN CHECK
check-floorplan: $(LAYOUT_DIR)/place/zel.odb
	python3 flow/check_floorplan.py $(LAYOUT_DIR)/place/zel.def \
	  --floorplan-record $(LAYOUT_DIR)/floorplan/floorplan.json

# CONTINUOUS INTEGRATION
# The parts run side by side under one make. The sign-off command's RTL checks need no build;
# the tests, the floorplan check and the early sign-off wait for placement; the routed checks,
# the layout sign-off checks and the equivalence proof wait for the final netlist. The proof is
# the longest part, so it is listed first. The layout sign-off checks take 6.5 GB and the proof
# 5.3 GB.
CI_JOBS ?= 4
CI_OUT := $(BUILD_DIR)/signoff
CI_PARTS := ci-equiv ci-rtl ci-layout ci-early ci-floorplan ci-tests ci-route ci-routed-checks

.PHONY: $(CI_PARTS)

ci:
	$(MAKE) -j $(CI_JOBS) --output-sync=target $(CI_PARTS)

ci-rtl:
	signoff run signoff/zel_125.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/ci-rtl

ci-floorplan: check-floorplan

ci-tests: $(LAYOUT_DIR)/place/zel.odb
	python3 -m pytest tests

ci-early: $(LAYOUT_DIR)/place/zel.odb
	signoff run signoff/zel_125.toml --early $(LAYOUT_DIR)/place/zel.def --out $(CI_OUT)/ci-early

ci-route: check-route clock-report link-loop check-pins spare-clocks

# The own checks take the routed netlist through their own variables, so they run in a make of
# their own, which builds nothing.
ci-routed-checks: $(LAYOUT_DIR)/final/zel.odb
	$(MAKE) scan-check x-check passthrough-check $(ROUTED_CHECKS)

ci-layout: $(LAYOUT_DIR)/final/zel.odb
	signoff run signoff/zel_125.toml --only placement,macros,grid,routing,antenna --out $(CI_OUT)/ci-layout

# The proof's stamp reads the final netlist, which has no rule of its own.
ci-equiv: $(LAYOUT_DIR)/final/zel.odb
	$(MAKE) equiv-layout

# IR SOURCES
# The chip's TopMetal2 landing points on the routed straps; sign-off compares them with the
# committed signoff/zel.power.toml.
power-sources: $(LAYOUT_DIR)/final/power_sources.toml

$(LAYOUT_DIR)/final/power_sources.toml: $(LAYOUT_DIR)/final/zel.odb flow/power_sources.py
	python3 flow/power_sources.py $(LAYOUT_DIR)/final/zel.def $@

# PIN PLACES
# Releases 2.0 to 2.2 keep the outline, pin places and pin order of releases 1.1 to 1.3, which the
# integration notes' pin tables give. The tables are written again from the routed DEF and must
# equal the committed ones.
.PHONY: check-pins
check-pins: $(LAYOUT_DIR)/final/zel.odb
	python3 scripts/pin_table.py $(LAYOUT_DIR)/final/zel.def $(LAYOUT_DIR)/final/pins.rst --sources signoff/zel.power.toml
	diff doc/pins.rst $(LAYOUT_DIR)/final/pins.rst

# PATHS BY CLASS
# Setup endpoints of a stage within PATH_SLACK ns, by class: SRAM reads, macro enables and inputs,
# clock-gate enables, ports, and logic by unit.
PATH_STAGE ?= place
PATH_SLACK ?= 0.0
.PHONY: path-classes
# It reads the stage as it stands and builds nothing.
path-classes:
	test -f $(LAYOUT_DIR)/$(PATH_STAGE)/zel.odb
	$(LAYOUT_ENV) $(TIMING_ENV) ZEL_STAGE=$(PATH_STAGE) ZEL_PATHS=$(LAYOUT_DIR)/$(PATH_STAGE)/paths.csv \
	  ZEL_SLACK_MAX=$(PATH_SLACK) $(LAYOUT_TOOL) -log $(LAYOUT_DIR)/path_classes_$(PATH_STAGE).log flow/path_classes.tcl > /dev/null
	python3 scripts/path_classes.py $(LAYOUT_DIR)/$(PATH_STAGE)/paths.csv --limit $(PATH_SLACK)

# RELEASE 1.3 VIEWS
# The timing models are compared arc by arc with those of release 1.3, which is built
# from its own commit in a worktree of its own. That build takes about an hour and is not part of
# ci or signoff.
RELEASE13_COMMIT := 683b3e1
RELEASE13_DIR := $(abspath $(BUILD_DIR))/release-1.3
RELEASE13_VIEWS ?= $(RELEASE13_DIR)/build/zel13/views

.PHONY: views-1.3 compare-models
views-1.3: $(RELEASE13_VIEWS)/zel_func_slow.lib

$(RELEASE13_VIEWS)/zel_func_slow.lib:
	test -d $(RELEASE13_DIR) || git worktree add --detach $(RELEASE13_DIR) $(RELEASE13_COMMIT)
	$(MAKE) -C $(RELEASE13_DIR) compare-models-1.3

compare-models: views $(RELEASE13_VIEWS)/zel_func_slow.lib
	python3 scripts/compare_models.py $(RELEASE13_VIEWS) $(VIEWS_DIR) --out $(LAYOUT_DIR)/final/models_compared.csv \
	  --by-port $(LAYOUT_DIR)/final/models_by_port.csv

# RELEASE 2.1 VIEWS
# Release 2.2's timing models are also compared with those of release 2.1, built from its own
# commit in a worktree of its own, so that a chip team that holds release 2.1's views sees what
# the new layout moved. The build takes about 20 minutes and is not part of ci or signoff.
RELEASE21_COMMIT := fb6449e
RELEASE21_DIR := $(abspath $(BUILD_DIR))/release-2.1
RELEASE21_VIEWS ?= $(RELEASE21_DIR)/build/zel/views

.PHONY: views-2.1 compare-models-2.1
views-2.1: $(RELEASE21_VIEWS)/zel_func_slow.lib

$(RELEASE21_VIEWS)/zel_func_slow.lib:
	test -d $(RELEASE21_DIR) || git worktree add --detach $(RELEASE21_DIR) $(RELEASE21_COMMIT)
	$(MAKE) -C $(RELEASE21_DIR) views

compare-models-2.1: views $(RELEASE21_VIEWS)/zel_func_slow.lib
	python3 scripts/compare_models.py $(RELEASE21_VIEWS) $(VIEWS_DIR) --out $(LAYOUT_DIR)/final/models_compared_2.1.csv \
	  --by-port $(LAYOUT_DIR)/final/models_by_port_2.1.csv

# SIGN-OFF
# The whole run of the sign-off command on the routed design of release 2.2, after the project's
# own checks on the routed netlist.
ROUTED_CHECKS := CHECK_NETLIST=$(LAYOUT_DIR)/final/zel_final.v CHECK_DEF=$(LAYOUT_DIR)/final/zel.def \
  SCAN_RECORD=$(LAYOUT_DIR)/cts/scan_chains.txt CHECK_DIR=$(BUILD_DIR)/dft-routed

# SIGNOFF_ARGS=--release runs it with the release bars.
SIGNOFF_ARGS ?=

.PHONY: checks
checks: gds power-sources check-route clock-report link-loop check-pins spare-clocks check-views equiv-layout
	$(MAKE) scan-check x-check passthrough-check $(ROUTED_CHECKS)

signoff: checks
	signoff run signoff/zel_125.toml $(SIGNOFF_ARGS)

# EXTRA DRC RULES
# The kit's extra rules on the same GDS, which the sign-off configuration leaves out as a release
# of over 10,000 cells does; the run takes about an hour and is not part of ci or signoff.
drc-extra: gds
	grep -q '^extra_rules = false$$' signoff/zel_125.toml
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/zel_125.toml > $(BUILD_DIR)/zel_125_extra.toml
	signoff run $(BUILD_DIR)/zel_125_extra.toml --only drc --out $(BUILD_DIR)/signoff/drc-extra

# METAL DENSITY
# The kit's density rules on the same GDS, which has no fill; the run takes about half an hour,
# fails on the minimum densities of Metal1 to TopMetal2 (see the integration notes), and is not
# part of ci or signoff.
drc-density: gds
	grep -q '^extra_rules = false$$' signoff/zel_125.toml
	sed 's/^extra_rules = false$$/extra_rules = false\ndensity = true/' signoff/zel_125.toml > $(BUILD_DIR)/zel_125_density.toml
	signoff run $(BUILD_DIR)/zel_125_density.toml --only drc --out $(BUILD_DIR)/signoff/drc-density

# ROUTED DESIGN CHECK
check-route: $(LAYOUT_DIR)/final/zel.odb
	python3 flow/check_route.py $(LAYOUT_DIR)/final/final_summary.txt $(LAYOUT_DIR)/final/timing_summary.txt

# CLOCK FIGURES
# Insertion delay at the flops and at the SRAM clock pins by clock and corner, with skew and port skew.
clock-report: $(LAYOUT_DIR)/final/clock_report.csv
	python3 scripts/check_clock_report.py $<

$(LAYOUT_DIR)/final/clock_report.csv: $(LAYOUT_DIR)/final/zel.odb flow/clock_report.tcl $(TIMING_COMMON)
	rm -f $@
	$(LAYOUT_ENV) $(TIMING_ENV) $(LAYOUT_TOOL) -log $(LAYOUT_DIR)/clock_report.log flow/clock_report.tcl > /dev/null
	test -f $@
	cat $(LAYOUT_DIR)/final/clock_report.txt

# LINK LOOP
# The loop's paths at both corners and the exceptions that touch it; it fails on a negative or
# unconstrained loop path and on any exception on the loop.
link-loop: $(LAYOUT_DIR)/final/zel.odb flow/link_loop.tcl | $(LAYOUT_DIR)/final/clock_report.csv
	$(LAYOUT_ENV) $(TIMING_ENV) $(LAYOUT_TOOL) -log $(LAYOUT_DIR)/link_loop.log flow/link_loop.tcl > /dev/null \
	  || { cat $(LAYOUT_DIR)/final/link_loop.rpt; exit 1; }
	sed '/^Worst setup path/,$$d' $(LAYOUT_DIR)/final/link_loop.rpt

# SPARE CLOCKS
# Each spare flop's clock path from its pin to the port in the final layout; it fails on a spare
# flop behind a clock gate, on another clock or with no clock at all.
.PHONY: spare-clocks
spare-clocks: $(LAYOUT_DIR)/final/zel.odb flow/spare_clocks.tcl
	$(LAYOUT_ENV) ZEL_STAGE=final $(LAYOUT_TOOL) -log $(LAYOUT_DIR)/spare_clocks.log flow/spare_clocks.tcl > /dev/null \
	  || { tail -n 8 $(LAYOUT_DIR)/spare_clocks.log; exit 1; }
	tail -n 5 $(LAYOUT_DIR)/final/spare_clocks.txt

# SPARE TABLE
# The integration notes' table of release 2.2's spare cells
.PHONY: spare-table
spare-table: $(LAYOUT_DIR)/final/zel.odb
	python3 scripts/spare_table.py $(LAYOUT_DIR)/final/zel.def doc/spare_cells.csv --release 2.2

# LAYOUT DIGESTS
# SHA-256 of the routed DEF, netlist and GDS. A rebuild of release 2.2 must give the digests
# committed in runs/layout-2.2.sha256, byte for byte.
.PHONY: digests
digests: $(LAYOUT_DIR)/final/zel.gds
	cd $(LAYOUT_DIR)/final && sha256sum zel.def zel_final.v zel.gds > digests.txt
	cat $(LAYOUT_DIR)/final/digests.txt
	diff runs/layout-2.2.sha256 $(LAYOUT_DIR)/final/digests.txt

clean:
	rm -rf $(LAYOUT_DIR) $(SYNTH_DIR)
