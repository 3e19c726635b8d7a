# SHORT CHECKS
# Scan shift through every chain, the four-state reset check and the pass-through latency, on
# a netlist as it stands: the placed one by default, the routed one from make signoff. They
# never rebuild the layout. The scan order is recorded at placement and again when the clock
# tree script orders the chains.
LAYOUT_DIR ?= $(BUILD_DIR)/zel
CHECK_DIR ?= $(BUILD_DIR)/dft
CHECK_NETLIST ?= $(LAYOUT_DIR)/place/zel.v
CHECK_DEF ?= $(LAYOUT_DIR)/place/zel.def
SCAN_RECORD ?= $(LAYOUT_DIR)/place/scan_chains.txt
CHECK_SEED ?= 1
DESIGN_FILE ?= design.json

.PHONY: scan-check x-check passthrough-check

scan-check: $(CHECK_NETLIST) $(CHECK_DEF)
	$(PIN) python3 scripts/scan_shift.py --netlist $(CHECK_NETLIST) --def $(CHECK_DEF) \
	  --record $(SCAN_RECORD) --work $(CHECK_DIR)/scan --seed $(CHECK_SEED)

x-check: $(CHECK_NETLIST)
	$(PIN) python3 scripts/reset_x_check.py --rtl --design $(DESIGN_FILE) --work $(CHECK_DIR)/x_rtl --seed $(CHECK_SEED)
	$(PIN) python3 scripts/reset_x_check.py --netlist $(CHECK_NETLIST) --work $(CHECK_DIR)/x_netlist \
	  --seed $(CHECK_SEED)

passthrough-check: $(CHECK_NETLIST)
	$(PIN) python3 scripts/passthrough_netlist.py --rtl --design $(DESIGN_FILE) --work $(CHECK_DIR)/pass_rtl --seed $(CHECK_SEED)
	$(PIN) python3 scripts/passthrough_netlist.py --netlist $(CHECK_NETLIST) --work $(CHECK_DIR)/pass_netlist \
	  --seed $(CHECK_SEED)

# The including Makefile keeps its own first target as the default.
.DEFAULT_GOAL :=
