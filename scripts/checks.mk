# SHORT CHECKS
# Scan shift through every chain, the four-state reset check and the pass-through latency,
# on the placed netlist as it stands. They never rebuild the placement.
LAYOUT_DIR ?= $(BUILD_DIR)/zel
CHECK_DIR ?= $(BUILD_DIR)/dft
PLACED_NETLIST ?= $(LAYOUT_DIR)/place/zel.v
PLACED_DEF ?= $(LAYOUT_DIR)/place/zel.def
CHECK_SEED ?= 1

.PHONY: scan-check x-check passthrough-check

scan-check: $(PLACED_NETLIST) $(PLACED_DEF)
	$(PIN) python3 scripts/scan_shift.py --netlist $(PLACED_NETLIST) --def $(PLACED_DEF) \
	  --record $(LAYOUT_DIR)/place/scan_chains.txt --work $(CHECK_DIR)/scan --seed $(CHECK_SEED)

x-check: $(PLACED_NETLIST)
	$(PIN) python3 scripts/reset_x_check.py --rtl --work $(CHECK_DIR)/x_rtl --seed $(CHECK_SEED)
	$(PIN) python3 scripts/reset_x_check.py --netlist $(PLACED_NETLIST) --work $(CHECK_DIR)/x_netlist \
	  --seed $(CHECK_SEED)

passthrough-check: $(PLACED_NETLIST)
	$(PIN) python3 scripts/passthrough_netlist.py --rtl --work $(CHECK_DIR)/pass_rtl --seed $(CHECK_SEED)
	$(PIN) python3 scripts/passthrough_netlist.py --netlist $(PLACED_NETLIST) --work $(CHECK_DIR)/pass_netlist \
	  --seed $(CHECK_SEED)

# The including Makefile keeps its own first target as the default.
.DEFAULT_GOAL :=
