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
	$(call stamp_recipe,$(SYNTH_NETLIST) flow/floorplan.tcl $(FLOW_COMMON),$(CELL_AREA))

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
	$(call stamp_recipe,$(LAYOUT_DIR)/pdn/zel.odb constraints/zel_func.sdc flow/place.tcl flow/scan_stitch.tcl $(FLOW_COMMON))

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

ifeq ($(filter 1.2 1.3,$(RELEASE)),)
$(LAYOUT_DIR)/eco/inputs.sha256: $(LAYOUT_DIR)/route/zel.odb FORCE
	$(call stamp_recipe,$(LAYOUT_DIR)/route/zel.odb flow/eco.tcl $(TIMING_COMMON))

$(LAYOUT_DIR)/eco/zel.odb: $(LAYOUT_DIR)/eco/inputs.sha256
	rm -f $@
	$(LAYOUT_ENV) $(TIMING_ENV) $(LAYOUT_TOOL) -log $(LAYOUT_DIR)/eco.log flow/eco.tcl > /dev/null
	test -f $@
	cat $(LAYOUT_DIR)/eco/timing_before_repair.txt $(LAYOUT_DIR)/eco/eco_summary.txt
else ifeq ($(RELEASE),1.2)
# Release 1.2: the functional ECO and the spare cells on release 1.1's routed database before
# fill. The patch of the netlist comes from the synthesis of the patched copy.
$(LAYOUT_DIR)/eco/inputs.sha256: FORCE
	$(call stamp_recipe,$(BASE_LAYOUT_DIR)/eco/zel.odb $(BASE_LAYOUT_DIR)/cts/scan_chains.txt $(SYNTH_NETLIST) eco/release-1.2.toml scripts/eco_patch.py flow/release_eco.tcl $(TIMING_COMMON))

$(LAYOUT_DIR)/eco/zel.odb: $(LAYOUT_DIR)/eco/inputs.sha256
	rm -f $@
	python3 scripts/eco_patch.py --base $(BASE_LAYOUT_DIR)/eco/zel.v --base-synth $(BASE_SYNTH_NETLIST) \
	  --synth $(SYNTH_NETLIST) --config eco/release-1.2.toml --out $(LAYOUT_DIR)/eco/patch.tcl
	$(LAYOUT_ENV) $(TIMING_ENV) ZEL_BASE=$(BASE_LAYOUT_DIR) ZEL_ECO_CONFIG=eco/release-1.2.toml \
	  $(LAYOUT_TOOL) -log $(LAYOUT_DIR)/eco.log flow/release_eco.tcl > /dev/null
	test -f $@
	cat $(LAYOUT_DIR)/eco/timing_before_repair.txt $(LAYOUT_DIR)/eco/eco_summary.txt
else
# Release 1.3: the metal-only ECO on release 1.2's final database. The cones of the patched
# synthesis are cut at the nets that the database carries, mapped onto the spare kinds, and
# assigned to spare cells; the stage then connects them and routes the touched nets.
METAL_DIR := $(LAYOUT_DIR)/metal
SPARE_KINDS := sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_mux2_1
# The cones are mapped for delay, with a spare gate driving four loads at most.
SPARE_PERIOD := 2.0
SPARE_FANOUT := 4

$(LAYOUT_DIR)/eco/inputs.sha256: FORCE
	$(call stamp_recipe,$(BASE_LAYOUT_DIR)/final/zel.odb $(BASE_LAYOUT_DIR)/final/zel_final.v $(BASE_SYNTH_NETLIST) $(SYNTH_NETLIST) eco/release-1.3.toml scripts/eco_metal.py scripts/eco_patch.py tools/spare_map.tcl flow/release_metal.tcl flow/metal_timing.tcl $(TIMING_COMMON))

$(LAYOUT_DIR)/eco/zel.odb: $(LAYOUT_DIR)/eco/inputs.sha256
	rm -rf $@ $(METAL_DIR)
	python3 scripts/eco_metal.py cut --base $(BASE_LAYOUT_DIR)/final/zel_final.v --base-synth $(BASE_SYNTH_NETLIST) \
	  --synth $(SYNTH_NETLIST) --liberty $(CELL_LIB) --config eco/release-1.3.toml --out-dir $(METAL_DIR)
	$(call spare_map_recipe,$(METAL_DIR)/eco_logic.v,$(METAL_DIR)/eco_mapped.v,$(SPARE_PERIOD) $(SPARE_FANOUT),$(SPARE_KINDS))
	python3 scripts/eco_metal.py points --cut-dir $(METAL_DIR) --base $(BASE_LAYOUT_DIR)/final/zel_final.v \
	  --def $(BASE_LAYOUT_DIR)/final/zel.def --config eco/release-1.3.toml --out $(METAL_DIR)/points.txt
	for corner in slow fast; do \
	  $(LAYOUT_ENV) $(TIMING_ENV) ZEL_BASE=$(BASE_LAYOUT_DIR) ZEL_CORNER=$$corner ZEL_POINTS=$(METAL_DIR)/points.txt \
	    ZEL_COSTING=$(METAL_DIR)/costing_$$corner.csv $(LAYOUT_TOOL) -log $(METAL_DIR)/costing_$$corner.log \
	    flow/metal_timing.tcl > /dev/null || exit 1; \
	done
	$(PIN) python3 scripts/eco_metal.py assign --jobs $(TOOL_THREADS) --cut-dir $(METAL_DIR) --base $(BASE_LAYOUT_DIR)/final/zel_final.v \
	  --def $(BASE_LAYOUT_DIR)/final/zel.def --config eco/release-1.3.toml --liberty $(CELL_LIB) \
	  --costing $(METAL_DIR)/costing_slow.csv --fast-costing $(METAL_DIR)/costing_fast.csv \
	  --out $(METAL_DIR)/patch.tcl > $(METAL_DIR)/assign.log
	cat $(METAL_DIR)/assign.log
	$(LAYOUT_ENV) $(TIMING_ENV) ZEL_BASE=$(BASE_LAYOUT_DIR) ZEL_PATCH=$(METAL_DIR)/patch.tcl \
	  $(LAYOUT_TOOL) -log $(LAYOUT_DIR)/eco.log flow/release_metal.tcl > /dev/null
	test -f $@
	cat $(LAYOUT_DIR)/eco/timing_global_route.txt $(LAYOUT_DIR)/eco/eco_summary.txt
endif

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
# the longest part, so it is listed first. CI_JOBS = 3 keeps the peak below 16 GB: the layout
# sign-off checks take 6.5 GB and the proof 5.3 GB.
# Release 1.3, the layout that is released, is built from release 1.2's final database, which is
# built from release 1.1's ECO stage; release 1.2's and 1.3's tools run on cores of their own
# (CI_ECO_CPUS), so that release 1.3's proof and layout checks run beside release 1.1's.
# Release 1.2 gets its build and its own routed checks here; its proof and its sign-off checks
# run in make signoff.
CI_JOBS ?= 5
CI_ECO_CPUS ?= 4-7
CI_OUT := $(BUILD_DIR)/signoff
CI_PARTS := ci-equiv ci-metal-equiv ci-rtl ci-metal-rtl ci-layout ci-metal-layout ci-metal-frozen \
  ci-early ci-floorplan ci-tests ci-route ci-routed-checks ci-eco-checks ci-metal-checks
CI_ECO_MAKE = $(ECO_MAKE) TOOL_CPUS=$(CI_ECO_CPUS)
CI_METAL_MAKE = $(ECO13_MAKE) TOOL_CPUS=$(CI_ECO_CPUS)

.PHONY: $(CI_PARTS) ci-eco-build ci-metal-netlist ci-metal-build

ci:
	$(MAKE) -j $(CI_JOBS) --output-sync=target $(CI_PARTS)

ci-rtl:
	signoff run signoff/zel.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/ci-rtl

ci-floorplan: check-floorplan

ci-tests: $(LAYOUT_DIR)/place/zel.odb
	python3 -m pytest tests

ci-early: $(LAYOUT_DIR)/place/zel.odb
	signoff run signoff/zel.toml --early $(LAYOUT_DIR)/place/zel.def --out $(CI_OUT)/ci-early

ci-route: check-route clock-report link-loop

# The own checks take the routed netlist through their own variables, so they run in a make of
# their own, which builds nothing.
ci-routed-checks: $(LAYOUT_DIR)/final/zel.odb
	$(MAKE) scan-check x-check passthrough-check $(ROUTED_CHECKS)

ci-layout: $(LAYOUT_DIR)/final/zel.odb
	signoff run signoff/zel.toml --only placement,macros,grid,routing,antenna --out $(CI_OUT)/ci-layout

# The proof's stamp reads the final netlist, which has no rule of its own.
ci-equiv: $(LAYOUT_DIR)/final/zel.odb
	$(MAKE) equiv-layout

ci-eco-build: $(LAYOUT_DIR)/eco/zel.odb eco-copy
	$(MAKE) eco-netlist TOOL_CPUS=$(CI_ECO_CPUS)
	$(CI_ECO_MAKE) final

ci-eco-checks: ci-eco-build
	$(CI_ECO_MAKE) check-route clock-report link-loop
	$(CI_ECO_MAKE) scan-check x-check passthrough-check $(ECO_ROUTED_CHECKS)

# Release 1.3: the patched copy's netlist is synthesized while release 1.1 is built.
ci-metal-rtl: eco13-copy
	signoff run signoff/zel_metal.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/ci-metal-rtl

ci-metal-netlist: eco13-copy
	$(MAKE) eco13-netlist TOOL_CPUS=$(CI_ECO_CPUS)

ci-metal-build: ci-eco-build ci-metal-netlist
	$(CI_METAL_MAKE) final

ci-metal-checks: ci-metal-build
	$(CI_METAL_MAKE) check-route clock-report link-loop
	$(CI_METAL_MAKE) scan-check x-check passthrough-check $(ECO13_ROUTED_CHECKS)

ci-metal-layout: ci-metal-build
	signoff run signoff/zel_metal.toml --only placement,macros,grid,routing,antenna --out $(CI_OUT)/ci-metal-layout

ci-metal-frozen: ci-metal-build
	signoff run signoff/zel_metal.toml --only frozen --out $(CI_OUT)/ci-metal-frozen

ci-metal-equiv: ci-metal-build
	$(CI_METAL_MAKE) equiv-layout LAYOUT_NETLIST=$(ECO13_LAYOUT_DIR)/final/zel_final.v

# IR SOURCES
# The chip's TopMetal2 landing points on the routed straps; sign-off compares them with the
# committed signoff/zel.power.toml.
power-sources: $(LAYOUT_DIR)/final/power_sources.toml

$(LAYOUT_DIR)/final/power_sources.toml: $(LAYOUT_DIR)/final/zel.odb flow/power_sources.py
	python3 flow/power_sources.py $(LAYOUT_DIR)/final/zel.def $@

# RELEASE 1.2
# Release 1.2 is a functional ECO on release 1.1's routed database. Release 1.1's RTL and design
# file stay as committed: eco/release-1.2.patch changes a copy of them, which the release's
# synthesis, checks and sign-off configuration read. The layout stages of release 1.2 run in a
# second make with RELEASE=1.2, from the ECO stage on.
ECO_COPY := $(BUILD_DIR)/eco12
ECO_SYNTH_DIR := $(ECO_COPY)/synth
ECO_LAYOUT_DIR := $(BUILD_DIR)/zel12
ECO_FILES = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_COPY)/design.json)
ECO_MAKE = $(MAKE) RELEASE=1.2 LAYOUT_DIR=$(ECO_LAYOUT_DIR) SYNTH_DIR=$(ECO_SYNTH_DIR) \
  BASE_LAYOUT_DIR=$(LAYOUT_DIR) BASE_SYNTH_NETLIST=$(SYNTH_NETLIST) RTL_FILES="$(ECO_FILES)"

.PHONY: eco-copy eco-synth eco-netlist release-1.2
eco-copy: $(ECO_COPY)/design.json

$(ECO_COPY)/inputs.sha256: FORCE
	$(call stamp_recipe,eco/release-1.2.patch design.json $(RTL_FILES) scripts/eco_design.py)

$(ECO_COPY)/design.json: $(ECO_COPY)/inputs.sha256
	rm -rf $(ECO_COPY)/src $@
	mkdir -p $(ECO_COPY)/src
	cp -r rtl design.json $(ECO_COPY)/src/
	patch -d $(ECO_COPY)/src -p1 --no-backup-if-mismatch -s < eco/release-1.2.patch
	python3 scripts/eco_design.py $(ECO_COPY)/src/design.json $(ECO_COPY)/src $@

eco-synth: eco-copy
	$(MAKE) synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_FILES)"

# The patched copy's flat netlist alone, without the units build
eco-netlist: eco-copy
	$(MAKE) $(ECO_SYNTH_DIR)/zel_synth.v SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_FILES)"

# The routed release 1.2 before its views: the ECO stage, fill and GDS.
release-1.2: eco eco-synth
	$(ECO_MAKE) gds

# Release 1.2's views, the project's own checks on its routed netlist with the ECO's stitch
# record, and its sign-off configuration.
ECO_ROUTED_CHECKS := CHECK_NETLIST=$(ECO_LAYOUT_DIR)/final/zel_final.v CHECK_DEF=$(ECO_LAYOUT_DIR)/final/zel.def \
  SCAN_RECORD=$(ECO_LAYOUT_DIR)/eco/scan_chains.txt CHECK_DIR=$(BUILD_DIR)/dft-routed-1.2 DESIGN_FILE=$(ECO_COPY)/design.json

.PHONY: checks-1.2 signoff-1.2
checks-1.2: release-1.2
	$(ECO_MAKE) power-sources check-route clock-report link-loop check-views equiv-layout \
	  LAYOUT_NETLIST=$(ECO_LAYOUT_DIR)/final/zel_final.v
	$(ECO_MAKE) scan-check x-check passthrough-check $(ECO_ROUTED_CHECKS)

signoff-1.2: checks-1.2
	signoff run signoff/zel_eco.toml $(SIGNOFF_ARGS)

# A rebuild of release 1.2 must give the digests in runs/layout-1.2.sha256, byte for byte.
.PHONY: digests-1.2 spare-table picture-1.2
digests-1.2: release-1.2
	cd $(ECO_LAYOUT_DIR)/final && sha256sum zel.def zel_final.v zel.gds > digests.txt
	cat $(ECO_LAYOUT_DIR)/final/digests.txt
	diff runs/layout-1.2.sha256 $(ECO_LAYOUT_DIR)/final/digests.txt

# The integration notes' table of spare cells
spare-table: release-1.2
	python3 scripts/spare_table.py $(ECO_LAYOUT_DIR)/final/zel.def doc/spare_cells.csv

picture-1.2: release-1.2
	$(ECO_MAKE) picture-final

# RELEASE 1.3
# Release 1.3 is a metal-only ECO on release 1.2's final database, with release 1.2's spare
# cells. eco/release-1.3.patch applies to a copy after release 1.2's patch; the release's
# synthesis, checks and sign-off configuration read that copy.
ECO13_COPY := $(BUILD_DIR)/eco13
ECO13_SYNTH_DIR := $(ECO13_COPY)/synth
ECO13_FILES = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO13_COPY)/design.json)

.PHONY: eco13-copy eco13-synth eco13-netlist
eco13-copy: $(ECO13_COPY)/design.json

$(ECO13_COPY)/inputs.sha256: FORCE
	$(call stamp_recipe,eco/release-1.2.patch eco/release-1.3.patch design.json $(RTL_FILES) scripts/eco_design.py)

$(ECO13_COPY)/design.json: $(ECO13_COPY)/inputs.sha256
	rm -rf $(ECO13_COPY)/src $@
	mkdir -p $(ECO13_COPY)/src
	cp -r rtl design.json $(ECO13_COPY)/src/
	patch -d $(ECO13_COPY)/src -p1 --no-backup-if-mismatch -s < eco/release-1.2.patch
	patch -d $(ECO13_COPY)/src -p1 --no-backup-if-mismatch -s < eco/release-1.3.patch
	python3 scripts/eco_design.py $(ECO13_COPY)/src/design.json $(ECO13_COPY)/src $@

eco13-synth: eco13-copy
	$(MAKE) synth SYNTH_DIR=$(ECO13_SYNTH_DIR) RTL_FILES="$(ECO13_FILES)"

eco13-netlist: eco13-copy
	$(MAKE) $(ECO13_SYNTH_DIR)/zel_synth.v SYNTH_DIR=$(ECO13_SYNTH_DIR) RTL_FILES="$(ECO13_FILES)"

# The layout stages of release 1.3 run in a make with RELEASE=1.3, on release 1.2's final database.
ECO13_LAYOUT_DIR := $(BUILD_DIR)/zel13
ECO13_MAKE = $(MAKE) RELEASE=1.3 LAYOUT_DIR=$(ECO13_LAYOUT_DIR) SYNTH_DIR=$(ECO13_SYNTH_DIR) \
  BASE_LAYOUT_DIR=$(ECO_LAYOUT_DIR) BASE_SYNTH_NETLIST=$(ECO_SYNTH_DIR)/zel_synth.v RTL_FILES="$(ECO13_FILES)"

.PHONY: release-1.3 metal-eco
# The ECO stage alone, from release 1.2's final database and the patched copy's netlist
metal-eco: release-1.2 eco13-netlist
	$(ECO13_MAKE) eco

release-1.3: release-1.2 eco13-synth
	$(ECO13_MAKE) gds

# Release 1.3's views, the project's own checks on its routed netlist with release 1.2's stitch
# record, which the metal-only change keeps, and its sign-off configuration.
ECO13_ROUTED_CHECKS := CHECK_NETLIST=$(ECO13_LAYOUT_DIR)/final/zel_final.v CHECK_DEF=$(ECO13_LAYOUT_DIR)/final/zel.def \
  SCAN_RECORD=$(ECO_LAYOUT_DIR)/eco/scan_chains.txt CHECK_DIR=$(BUILD_DIR)/dft-routed-1.3 DESIGN_FILE=$(ECO13_COPY)/design.json

.PHONY: checks-1.3 signoff-1.3 digests-1.3 picture-1.3 gds-compare-1.3 drc-extra-1.3 drc-density-1.3 spare-table-1.3
checks-1.3: release-1.3
	$(ECO13_MAKE) power-sources check-route clock-report link-loop check-views equiv-layout \
	  LAYOUT_NETLIST=$(ECO13_LAYOUT_DIR)/final/zel_final.v
	$(ECO13_MAKE) scan-check x-check passthrough-check $(ECO13_ROUTED_CHECKS)

signoff-1.3: checks-1.3
	signoff run signoff/zel_metal.toml $(SIGNOFF_ARGS)

# A rebuild of release 1.3 must give the digests in runs/layout-1.3.sha256, byte for byte.
digests-1.3: release-1.3
	cd $(ECO13_LAYOUT_DIR)/final && sha256sum zel.def zel_final.v zel.gds > digests.txt
	cat $(ECO13_LAYOUT_DIR)/final/digests.txt
	diff runs/layout-1.3.sha256 $(ECO13_LAYOUT_DIR)/final/digests.txt

# The integration notes' table of spare cells, with the ones that release 1.3 uses
spare-table-1.3: release-1.3
	python3 scripts/spare_table.py $(ECO13_LAYOUT_DIR)/final/zel.def doc/spare_cells.csv \
	  --used $(ECO13_LAYOUT_DIR)/metal/patch.csv

picture-1.3: release-1.3
	$(ECO13_MAKE) picture-final

# The timing models of release 1.3's hand-off views against release 1.2's, pin by pin and arc by arc
.PHONY: views-1.2 compare-models-1.3
views-1.2: release-1.2
	$(ECO_MAKE) views

compare-models-1.3: views-1.2 release-1.3
	$(ECO13_MAKE) views
	python3 scripts/compare_models.py $(ECO_LAYOUT_DIR)/views $(ECO13_LAYOUT_DIR)/views \
	  --out $(ECO13_LAYOUT_DIR)/final/models_compared.csv

# The masks that release 1.3 changes against release 1.2: the check fails if a layer below
# Metal1 changed.
gds-compare-1.3: release-1.3
	python3 scripts/gds_layers.py $(ECO_LAYOUT_DIR)/final/zel.gds $(ECO13_LAYOUT_DIR)/final/zel.gds zel \
	  $(ECO13_LAYOUT_DIR)/final/gds_layers.csv

# Release 1.3's GDS under the kit's extra and density rules
drc-extra-1.3: release-1.3
	grep -q '^extra_rules = false$$' signoff/zel_metal.toml
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/zel_metal.toml > $(BUILD_DIR)/zel_metal_extra.toml
	signoff run $(BUILD_DIR)/zel_metal_extra.toml --only drc --out $(BUILD_DIR)/signoff/drc-extra-1.3

drc-density-1.3: release-1.3
	grep -q '^extra_rules = false$$' signoff/zel_metal.toml
	sed 's/^extra_rules = false$$/extra_rules = false\ndensity = true/' signoff/zel_metal.toml > $(BUILD_DIR)/zel_metal_density.toml
	signoff run $(BUILD_DIR)/zel_metal_density.toml --only drc --out $(BUILD_DIR)/signoff/drc-density-1.3

# SIGN-OFF
# The whole run of the sign-off command on the routed design, with the project's own checks,
# for release 1.1 and then for release 1.2. The own checks run on the routed netlist here.
ROUTED_CHECKS := CHECK_NETLIST=$(LAYOUT_DIR)/final/zel_final.v CHECK_DEF=$(LAYOUT_DIR)/final/zel.def \
  SCAN_RECORD=$(LAYOUT_DIR)/cts/scan_chains.txt CHECK_DIR=$(BUILD_DIR)/dft-routed

# SIGNOFF_ARGS=--release runs it with the release bars.
SIGNOFF_ARGS ?=

signoff: gds power-sources check-route clock-report link-loop check-views equiv-layout
	$(MAKE) scan-check x-check passthrough-check $(ROUTED_CHECKS)
	signoff run signoff/zel.toml $(SIGNOFF_ARGS)
	$(MAKE) signoff-1.2
	$(MAKE) signoff-1.3

# EXTRA DRC RULES
# The kit's extra rules on the same GDS, which the sign-off configuration leaves out as a release
# of over 10,000 cells does; the run takes about an hour and is not part of ci or signoff.
drc-extra: gds
	grep -q '^extra_rules = false$$' signoff/zel.toml
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/zel.toml > $(BUILD_DIR)/zel_extra.toml
	signoff run $(BUILD_DIR)/zel_extra.toml --only drc --out $(BUILD_DIR)/signoff/drc-extra

# METAL DENSITY
# The kit's density rules on the same GDS, which has no fill; the run takes about half an hour,
# fails on the minimum densities of Metal1 to TopMetal2 (see the integration notes), and is not
# part of ci or signoff.
drc-density: gds
	grep -q '^extra_rules = false$$' signoff/zel.toml
	sed 's/^extra_rules = false$$/extra_rules = false\ndensity = true/' signoff/zel.toml > $(BUILD_DIR)/zel_density.toml
	signoff run $(BUILD_DIR)/zel_density.toml --only drc --out $(BUILD_DIR)/signoff/drc-density

# Release 1.2's GDS under the same extra and density rules
.PHONY: drc-extra-1.2 drc-density-1.2
drc-extra-1.2: release-1.2
	grep -q '^extra_rules = false$$' signoff/zel_eco.toml
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/zel_eco.toml > $(BUILD_DIR)/zel_eco_extra.toml
	signoff run $(BUILD_DIR)/zel_eco_extra.toml --only drc --out $(BUILD_DIR)/signoff/drc-extra-1.2

drc-density-1.2: release-1.2
	grep -q '^extra_rules = false$$' signoff/zel_eco.toml
	sed 's/^extra_rules = false$$/extra_rules = false\ndensity = true/' signoff/zel_eco.toml > $(BUILD_DIR)/zel_eco_density.toml
	signoff run $(BUILD_DIR)/zel_eco_density.toml --only drc --out $(BUILD_DIR)/signoff/drc-density-1.2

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

# LAYOUT DIGESTS
# SHA-256 of the routed DEF, netlist and GDS. A rebuild of a recorded layout must give the digests
# committed in runs/layout.sha256, byte for byte.
.PHONY: digests
digests: $(LAYOUT_DIR)/final/zel.gds
	cd $(LAYOUT_DIR)/final && sha256sum zel.def zel_final.v zel.gds > digests.txt
	cat $(LAYOUT_DIR)/final/digests.txt
	diff runs/layout.sha256 $(LAYOUT_DIR)/final/digests.txt

clean:
	rm -rf $(LAYOUT_DIR) $(SYNTH_DIR)
