# Top, with the four partitions placed from their abstract and timing views

export DESIGN_NAME = dsmac
export DESIGN_NICKNAME = dsmac
export VERILOG_FILES = $(DESIGN_FILES)
export SDC_FILE = $(DESIGN_SDC)

SRAM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist \
              RM_IHPSG13_1P_256x64_c2_bm_bist
include $(PROJECT_ROOT)/flow/common.mk

# Partition views, each corner from its own session
# The functional views serve every stage. The shift round of the ECO reads
# the views written from the partition's shift constraints instead
# (GROUP_VIEW_MODE=shift): only they carry the checks at the partition's
# scan_clk pin, behind which the grp registers sit in shift.
GROUP_VIEW_SUFFIX = $(if $(GROUP_VIEW_MODE),_$(GROUP_VIEW_MODE))
export ADDITIONAL_LEFS += $(GROUP_VIEWS)/dsmac_group.lef
export ADDITIONAL_SLOW_LIBS += $(GROUP_VIEWS)/dsmac_group$(GROUP_VIEW_SUFFIX)_slow.lib
export ADDITIONAL_FAST_LIBS += $(GROUP_VIEWS)/dsmac_group$(GROUP_VIEW_SUFFIX)_fast.lib
export ADDITIONAL_TYP_LIBS += $(GROUP_VIEWS)/dsmac_group$(GROUP_VIEW_SUFFIX)_typ.lib

# Synthesis
# The partition enters as a port model taken from its own netlist, so the
# top's netlist needs no placed partition and no timing view.
export LIB_FILES = $(filter-out $(GROUP_VIEWS)/%,$(SLOW_LIB_FILES))
export SYNTH_BLACKBOXES = dsmac_group
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Floorplan
# Signals may use TopMetal1 over the logic band, and the grid joins the
# partitions' TopMetal1 supply pins from TopMetal2.
-include $(FLOORPLAN_DIR)/floorplan.mk
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_top.tcl

# Placement
# The port buffers of the partition pins go into the north strip once global
# placement ends (top_port_buffers.tcl).
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/top_post_global_place.tcl

# Finishing
# The partition's own GDS is merged into the top's stream beside the SRAMs.
export ADDITIONAL_GDS += $(GROUP_VIEWS)/dsmac_group.gds
