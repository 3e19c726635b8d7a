# The tool command lines, the synthesis rule and the content stamps come from the tools folder.
include tools/tools.mk

LAYOUT_DIR ?= $(BUILD_DIR)/zel
FLOW_COMMON := flow/load.tcl flow/settings.tcl
LAYOUT_ENV := ZEL_BUILD=$(LAYOUT_DIR) ZEL_THREADS=$(TOOL_THREADS) ZEL_SDC=constraints/zel_func.sdc

# CELL_AREA=plan sizes the outline from the plan's cell area while the netlist is partial.
CELL_AREA ?= netlist

.PHONY: all ci floorplan scan pdn place picture check-floorplan clean

all: place

# FLOORPLAN
floorplan: $(LAYOUT_DIR)/floorplan/zel.odb

$(LAYOUT_DIR)/floorplan/inputs.sha256: FORCE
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

# FLOORPLAN AND SCAN CHECK
check-floorplan: $(LAYOUT_DIR)/place/zel.odb
	python3 flow/check_floorplan.py $(LAYOUT_DIR)/place/zel.def \
	  --floorplan-record $(LAYOUT_DIR)/floorplan/floorplan.json

# CONTINUOUS INTEGRATION
# The flow ends at placement for now, so the early sign-off reads the placed design.
ci:
	python3 -m pytest tests
	signoff run signoff/zel.toml --only lock,design,bench,mutants
	$(MAKE) place check-floorplan
	signoff run signoff/zel.toml --early $(LAYOUT_DIR)/place/zel.def
	$(MAKE) eqcheck-layout LAYOUT_NETLIST=$(LAYOUT_DIR)/place/zel.v

clean:
	rm -rf $(LAYOUT_DIR) $(SYNTH_DIR)
