# Settings shared by the partition and the top, by stage of the flow

export PLATFORM = ihp-sg13g2
export FLOW_SCRIPTS = $(PROJECT_ROOT)/flow/scripts

# SRAM views
# The platform folder holds only some of the kit's SRAMs, so every macro is
# taken from the kit's own SRAM library by path.
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
SRAM_GDS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_LEFS += $(SRAM_LEFS)
export ADDITIONAL_GDS += $(SRAM_GDS)
export ADDITIONAL_SLOW_LIBS += $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS += $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS += $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS += $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# Corners
# The stock flow repairs one corner. Both are loaded so that hold is repaired
# at the fast corner while setup is repaired at the slow one.
export CORNERS = slow fast

# Constraints
# scan_en stays free in the functional constraints, so that the shift paths
# through every scan mux are timed and get hold repair with the rest.
export SCAN_ENABLE_FREE = 1

# Synthesis
export SYNTH_SCRIPT = $(FLOW_SCRIPTS)/synth.tcl
export SYNTH_HDL_FRONTEND = slang
# ABC maps for the slow corner, where the core clock has to close.
export LIB_FILES = $(SLOW_LIB_FILES)
# The speed script maps both levels with far fewer cells than the area script
# (33,027 against 40,510 in the partition, 14,336 against 20,349 in the top),
# and its worst core paths after placement stay inside the target.
export ABC_AREA = 0
# ABC's buffers are removed at the floorplan, where the stock flow would
# otherwise start a timing repair on an unplaced netlist. The placer buffers
# afresh, and every cell count is given without them.
export REMOVE_ABC_BUFFERS = 1
# Scan twins and lockup latches are placed by the scan script only, and the
# clock gates come from the clockgate pass, never from ABC.
export DONT_USE_CELLS += sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 \
                         sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
export CLOCK_GATE_CELL = sg13g2_slgcp_1
export CLOCK_GATE_MIN_FLOPS = 8
export POST_SYNTH_TCL = $(FLOW_SCRIPTS)/post_synth.tcl

# Floorplan
export MAKE_TRACKS = $(FLOW_SCRIPTS)/make_tracks.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/post_floorplan.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/post_macro_place.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/post_pdn.tcl
export FLOORPLAN_TCL = $(FLOORPLAN_DIR)/floorplan.tcl
export CAPTURE_TCL = $(FLOORPLAN_DIR)/captures.tcl
export SCAN_SCRIPT = $(FLOW_SCRIPTS)/scan_replace.tcl

# Placement
# Every pin is placed by the floorplan, and the pin placer must leave them.
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/check_pins_placed.tcl
export POST_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/check_pins_placed.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/post_global_place.tcl
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/post_resize.tcl


# Clock tree, routing and finishing
include $(PROJECT_ROOT)/flow/backend.mk
