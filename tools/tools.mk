# SETTINGS
BUILD_DIR ?= build
SYNTH_DIR ?= $(BUILD_DIR)/synth
TOOL_THREADS ?= 4
TOOL_CPUS ?= 0-3
PIN := taskset -c $(TOOL_CPUS)

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MACRO_LIBS := $(foreach macro,RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist,$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

# The design file lists the RTL; without it, the packages go first.
ifneq ($(wildcard design.json),)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
RTL_PACKAGES := rtl/zel_pkg.sv $(filter-out rtl/zel_pkg.sv,$(wildcard rtl/*_pkg.sv))
RTL_FILES := $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(wildcard rtl/*.sv))
endif

# CONTENT STAMPS
# A stage reruns when the hash of its inputs changes, not their dates. The stamp is rewritten
# only when the hash differs, so its date moves with the content alone.
# $(call stamp_recipe,files,extra words)
define stamp_recipe
@mkdir -p $(@D)
@{ echo $(1) $(2); cat $(1); } | sha256sum | cut -c1-64 > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: synth equiv-synth equiv-layout FORCE
FORCE:

# SYNTHESIS
SYNTH_NETLIST := $(SYNTH_DIR)/zel_synth.v
SYNTH_INPUTS := $(RTL_FILES) constraints/zel_func.sdc tools/synth.tcl

# The units build keeps each unit a module, only for the table of cells and area by unit. No
# layout stage reads it, so it has a target of its own, which make synth builds and make ci
# does not wait for.
SYNTH_UNITS := $(SYNTH_DIR)/reports/unit_area.txt

synth: $(SYNTH_NETLIST) $(SYNTH_UNITS)

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call stamp_recipe,$(SYNTH_INPUTS),$(shell gatesyn --version) $(ZEL_BLACKBOX))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -f $@ $(SYNTH_DIR)/zel_synth.sdc
	rm -rf $(SYNTH_DIR)/stages
	$(PIN) gatesyn tools/synth.tcl $(SYNTH_DIR) constraints/zel_func.sdc $(TOOL_THREADS) flat $(RTL_FILES) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	cp constraints/zel_func.sdc $(SYNTH_DIR)/zel_synth.sdc
	grep -E 'FLOW-04[0-2]|PROOF-001' $(SYNTH_DIR)/synth.log

$(SYNTH_UNITS): $(SYNTH_DIR)/inputs.sha256 | $(SYNTH_NETLIST)
	rm -f $@
	$(PIN) gatesyn tools/synth.tcl $(SYNTH_DIR) constraints/zel_func.sdc $(TOOL_THREADS) units $(RTL_FILES) \
	  > $(SYNTH_DIR)/units.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/units.log; exit 1; }
	python3 scripts/unit_area.py $(SYNTH_DIR)/reports/units_cells.txt > $@.new
	mv $@.new $@
	cat $@

# EQUIVALENCE
# $(call eqcheck_recipe,work folder,candidate netlist,held inputs,removed outputs)
# The search splits its work by thread, so the thread count changes its course. At four threads
# it left release 2.1's routed netlist undecided after 3,600 s (the edge solvers' products), and
# at eight it proved it in 7 minutes (run 26). It runs on cores of its own beside the other jobs.
EQ_WALL_S ?= 3600
EQ_THREADS ?= 8
EQ_CPUS ?= 4-11
define eqcheck_recipe
rm -f $@
taskset -c $(EQ_CPUS) tools/eqcheck/run.sh $(1) $(2) $(SYNTH_DIR)/stages $(EQ_THREADS) $(EQ_WALL_S) '$(3)' '$(4)' \
  $(CELL_LIB) $(MACRO_LIBS) -- $(RTL_FILES)
touch $@
endef

equiv-synth: $(SYNTH_DIR)/eqcheck/passed

$(SYNTH_DIR)/eqcheck/inputs.sha256: FORCE
	$(call stamp_recipe,$(SYNTH_NETLIST) $(RTL_FILES) tools/eqcheck/run.sh tools/eqcheck/job.yaml,$(shell eqcheck --version))

$(SYNTH_DIR)/eqcheck/passed: $(SYNTH_DIR)/eqcheck/inputs.sha256 $(SYNTH_NETLIST)
	$(call eqcheck_recipe,$(SYNTH_DIR)/eqcheck,$(SYNTH_NETLIST),,)

# A layout netlist has scan: the check holds scan_enable at 0 and leaves the scan outputs out.
# The layout stages set LAYOUT_NETLIST and the folder of the check.
LAYOUT_NETLIST ?= $(BUILD_DIR)/zel/final/zel_final.v
LAYOUT_EQ_DIR ?= $(dir $(LAYOUT_NETLIST))eqcheck

equiv-layout: $(LAYOUT_EQ_DIR)/passed

$(LAYOUT_EQ_DIR)/inputs.sha256: FORCE
	$(call stamp_recipe,$(LAYOUT_NETLIST) $(RTL_FILES) tools/eqcheck/run.sh tools/eqcheck/job.yaml,$(shell eqcheck --version))

$(LAYOUT_EQ_DIR)/passed: $(LAYOUT_EQ_DIR)/inputs.sha256 $(SYNTH_NETLIST)
	$(call eqcheck_recipe,$(LAYOUT_EQ_DIR),$(LAYOUT_NETLIST),scan_enable: 0,scan_out)

# LAYOUT
# The layout stages run their Tcl scripts through this command, for example
# $(LAYOUT_TOOL) -log build/zel/floorplan.log flow/floorplan.tcl
LAYOUT_TOOL := $(PIN) laypnr -exit -no_init -no_splash -threads $(TOOL_THREADS)

# The including Makefile keeps its own first target as the default.
.DEFAULT_GOAL :=
