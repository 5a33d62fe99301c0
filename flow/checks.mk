# Project checks that the sign-off command does not make

.PHONY: xprop ir-split

# Four-state reset simulation of the top
xprop:
	$(PYTHON_EXE) tests/xprop/run.py --out $(BUILD_DIR)/xprop

# IR drop of both levels against their shares of the limit
# Power comes from the workload's activity as each level's sign-off run wrote
# it, so the split needs both sign-off runs on the same databases first.
IR_THREADS ?= 2
GROUP_FINAL ?= $(BUILD_DIR)/dsmac_group/final
TOP_FINAL ?= $(BUILD_DIR)/dsmac/final
GROUP_FINAL_SPEF ?= $(GROUP_FINAL).spef
TOP_FINAL_SPEF ?= $(TOP_FINAL).spef
GROUP_VIEW ?= $(BUILD_DIR)/dsmac_group/views/dsmac_group_typ.lib
GROUP_ACTIVITY ?= $(BUILD_DIR)/signoff/dsmac_group/activity/activity.tcl
TOP_ACTIVITY ?= $(BUILD_DIR)/signoff/dsmac/activity/activity.tcl
IR_TECH_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
IR_STDCELL_LIB ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
IR_SRAM_LIB_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
IR_OUT ?= $(BUILD_DIR)/ir_split

$(GROUP_ACTIVITY):
	@echo "ir-split: $@ is missing; the partition's sign-off run (make signoff-group) writes it" >&2; exit 1

$(TOP_ACTIVITY):
	@echo "ir-split: $@ is missing; the top's sign-off run (make signoff-top) writes it" >&2; exit 1

ir-split: $(GROUP_ACTIVITY) $(TOP_ACTIVITY)
	$(PYTHON_EXE) scripts/ir_split.py \
	  --partition-odb $(GROUP_FINAL).odb --partition-sdc $(GROUP_FINAL).sdc \
	  --partition-spef $(GROUP_FINAL_SPEF) --partition-activity $(GROUP_ACTIVITY) \
	  --top-odb $(TOP_FINAL).odb --top-sdc $(TOP_FINAL).sdc \
	  --top-spef $(TOP_FINAL_SPEF) --top-activity $(TOP_ACTIVITY) --top-view $(GROUP_VIEW) \
	  --tech-lef $(IR_TECH_LEF) --stdcell-lib $(IR_STDCELL_LIB) --sram-lib-dir $(IR_SRAM_LIB_DIR) \
	  --out $(IR_OUT) --threads $(IR_THREADS)
