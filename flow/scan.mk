# Scan shift simulation of each level's final netlist

SCAN_DIR ?= $(BUILD_DIR)/scan
SCAN_GROUP_NETLIST ?= $(BUILD_DIR)/dsmac_group/final.v
SCAN_TOP_NETLIST ?= $(BUILD_DIR)/dsmac/final.v

.PHONY: scan-shift scan-shift-group scan-shift-top
scan-shift: scan-shift-group scan-shift-top

# The partition's core_clk pin takes the scan clock from the top's core root
# mux, so it is driven with scan_clk when the partition is shifted alone.
scan-shift-group:
	$(PYTHON_EXE) scripts/scan_shift.py --top dsmac_group --netlist $(SCAN_GROUP_NETLIST) \
	  --shift-clock core_clk --out $(SCAN_DIR)/dsmac_group

# The top holds every functional clock low, so each root must select scan_clk.
scan-shift-top:
	$(PYTHON_EXE) scripts/scan_shift.py --top dsmac --netlist $(SCAN_TOP_NETLIST) \
	  --netlist $(SCAN_GROUP_NETLIST) --out $(SCAN_DIR)/dsmac
