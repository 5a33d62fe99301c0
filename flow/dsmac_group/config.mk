# Channel-group partition, hardened once and placed four times by the top

export DESIGN_NAME = dsmac_group
export DESIGN_NICKNAME = dsmac_group
export VERILOG_FILES = $(DESIGN_FILES)
export SDC_FILE = $(DESIGN_SDC)

SRAM_MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
include $(PROJECT_ROOT)/flow/common.mk

# Synthesis
# Units keep their instance names in the netlist and the database, so that
# the timing triage and the scan script can sort cells by unit.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Floorplan
# Outline, macros and pins come from the generator, sized from this
# synthesis. Signals stay on Metal1 to Metal5, the grid takes Metal5 over the
# SRAMs and TopMetal1, whose straps are the partition's supply pins.
-include $(FLOORPLAN_DIR)/floorplan.mk
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_group.tcl
