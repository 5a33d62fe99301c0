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

IR_LEVELS = --partition-odb $(GROUP_FINAL).odb --partition-spef $(GROUP_FINAL_SPEF) \
  --top-odb $(TOP_FINAL).odb --top-spef $(TOP_FINAL_SPEF) \
  --tech-lef $(IR_TECH_LEF) --stdcell-lib $(IR_STDCELL_LIB) --sram-lib-dir $(IR_SRAM_LIB_DIR) --threads $(IR_THREADS)
IR_FUNC = $(IR_LEVELS) --partition-sdc $(GROUP_FINAL).sdc --top-sdc $(TOP_FINAL).sdc --top-view $(GROUP_VIEW) \
  --partition-activity $(GROUP_ACTIVITY) --top-activity $(TOP_ACTIVITY)

ir-split: $(GROUP_ACTIVITY) $(TOP_ACTIVITY)
	$(PYTHON_EXE) scripts/ir_split.py $(IR_FUNC) --out $(IR_OUT)

# Grid experiment: the split again with strap sets removed in its sessions,
# each LEVEL:NET:LAYER:PLACE (PLACE in um across the straps, or all). It
# passes when every rail that lost straps reads a higher drop than the
# intact split in IR_OUT.
IR_STRAPS ?= dsmac_group:VDD:TopMetal1:1190
IR_STRAP_OUT ?= $(BUILD_DIR)/ir_strap_test

.PHONY: ir-strap-test
ir-strap-test: $(GROUP_ACTIVITY) $(TOP_ACTIVITY)
	@test -f $(IR_OUT)/summary.json || \
	  { echo "ir-strap-test: $(IR_OUT)/summary.json is missing; make ir-split writes it" >&2; exit 1; }
	$(PYTHON_EXE) scripts/ir_split.py $(IR_FUNC) $(addprefix --remove ,$(IR_STRAPS)) --baseline $(IR_OUT) \
	  --out $(IR_STRAP_OUT)

# IR drop with every chain of both levels shifting at 25 MHz
# SHIFT_TOGGLE is the share of scan flops that change state in a shift
# cycle. A random fill changes half of them, and 1.0 bounds every fill.
SHIFT_TOGGLE ?= 0.5
GROUP_SHIFT_VIEW ?= $(BUILD_DIR)/dsmac_group/views/dsmac_group_shift_typ.lib
IR_SHIFT_OUT ?= $(BUILD_DIR)/ir_split_shift

.PHONY: ir-split-shift
ir-split-shift:
	$(PYTHON_EXE) scripts/ir_split.py $(IR_LEVELS) --mode shift --toggle $(SHIFT_TOGGLE) \
	  --partition-sdc constraints/dsmac_group_shift.sdc --top-sdc constraints/dsmac_shift.sdc \
	  --top-view $(GROUP_SHIFT_VIEW) --out $(IR_SHIFT_OUT)

# Sign-off's per-instance power of each level by class of cell
POWER_OUT ?= $(BUILD_DIR)/power_classes
POWER_STDCELL_LIB ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_GROUP_NETLIST ?= $(GROUP_FINAL).v
POWER_TOP_NETLIST ?= $(TOP_FINAL).v
POWER_GROUP_RUN ?= $(BUILD_DIR)/signoff/dsmac_group
POWER_TOP_RUN ?= $(BUILD_DIR)/signoff/dsmac

.PHONY: power-classes
power-classes:
	status=0; \
	$(PYTHON_EXE) scripts/power_classes.py --name dsmac_group \
	  --instances $(POWER_GROUP_RUN)/power/instances.tsv --report $(POWER_GROUP_RUN)/report.json \
	  --netlist $(POWER_GROUP_NETLIST) --liberty $(POWER_STDCELL_LIB) \
	  $(addprefix --liberty ,$(wildcard $(POWER_GROUP_RUN)/power/macro*.lib)) \
	  --detail $(POWER_OUT)/dsmac_group.tsv || status=1; \
	$(PYTHON_EXE) scripts/power_classes.py --name dsmac \
	  --instances $(POWER_TOP_RUN)/power/instances.tsv --report $(POWER_TOP_RUN)/report.json \
	  --netlist $(POWER_TOP_NETLIST) --liberty $(POWER_STDCELL_LIB) \
	  $(addprefix --liberty ,$(wildcard $(POWER_TOP_RUN)/power/macro*.lib)) \
	  --partition dsmac_group $(POWER_GROUP_RUN)/report.json \
	  --detail $(POWER_OUT)/dsmac.tsv || status=1; \
	exit $$status
