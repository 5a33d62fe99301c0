# Implementation flow of the partition and the top, through detailed placement

PROJECT_ROOT := $(CURDIR)
BUILD_DIR ?= $(PROJECT_ROOT)/build
FLOW_THREADS ?= 8
PYTHON_EXE ?= python3
OPENROAD_EXE ?= openroad

# The file lists and constraints come from each level's design description.
design_field = $(shell $(PYTHON_EXE) flow/scripts/design_field.py $(1) $(2))
abs_paths = $(foreach f,$(1),$(abspath $(f)))

GROUP_JSON ?= designs/dsmac_group.json
TOP_JSON ?= design.json
GROUP_FILES ?= $(call abs_paths,$(call design_field,$(GROUP_JSON),files))
TOP_FILES ?= $(call abs_paths,$(call design_field,$(TOP_JSON),files))
GROUP_SDC ?= $(abspath $(firstword $(or $(call design_field,$(GROUP_JSON),flow.sdc),constraints/dsmac_group_func.sdc)))
TOP_SDC ?= $(abspath $(firstword $(or $(call design_field,$(TOP_JSON),flow.sdc),constraints/dsmac_func.sdc)))

# ORFS runs from its own folder, one work folder a level.
# Each call runs its goals in order with -j1: under a parallel make the goals
# of one call (do-yosys-canonicalize do-yosys ...) would otherwise start side
# by side and miss each other's files.
orfs = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/config.mk \
  PROJECT_ROOT=$(PROJECT_ROOT) \
  WORK_HOME=$(BUILD_DIR)/$(1)/orfs \
  FLOORPLAN_DIR=$(BUILD_DIR)/$(1)/floorplan \
  GROUP_VIEWS=$(or $(5),$(BUILD_DIR)/dsmac_group/views) \
  NUM_CORES=$(FLOW_THREADS) \
  DESIGN_FILES="$(2)" DESIGN_SDC=$(3) $(4)
results = $(BUILD_DIR)/$(1)/orfs/results/ihp-sg13g2/$(1)/base

# Stage inputs by content
# A fresh checkout gives every file a new date, so each stage depends on a
# stamp that changes only when the content of its inputs changes. A stamp
# names the checkout's files by their path in the checkout, so that a build
# folder serves every clone of the same content. The optional third argument
# names a variable of make settings (scripts, margins, cell lists), whose
# value goes into the stamp as well. The stamp is written to a file of its
# own process first, because parallel make calls check the same stamps.
STAMPS = $(BUILD_DIR)/stamps
in_checkout = $(subst $(PROJECT_ROOT)/,,$(1))
stamp_write = new=$@.$$$$; \
  { $(if $(strip $(1)),sha1sum $(call in_checkout,$(1)) &&) \
    $(if $(2),printf '%s\n' '$(strip $(call in_checkout,$($(2))))' &&) true; } > $$new || { rm -f $$new; exit 1; }; \
  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
.PHONY: FORCE
FORCE:
define stamp
$(STAMPS)/$(1): FORCE
	@mkdir -p $$(@D)
	@$$(call stamp_write,$(2),$(3))
endef

SYNTH_SCRIPTS = flow/common.mk $(addprefix flow/scripts/,synth.tcl post_synth.tcl check_sdc.tcl)
FLOORPLAN_SCRIPTS = $(addprefix flow/scripts/,floorplan.py scan_replace.tcl capture_rows.tcl \
  post_floorplan.tcl checks.tcl make_tracks.tcl tapcell.tcl macro_rows.tcl post_macro_place.tcl post_pdn.tcl)
GLOBAL_PLACE_SCRIPTS = $(addprefix flow/scripts/,check_pins_placed.tcl pre_global_place.tcl post_global_place.tcl \
  scan_stitch.tcl)
RESIZE_SCRIPTS = flow/scripts/post_resize.tcl
CTS_SCRIPTS = flow/backend.mk flow/scripts/post_cts.tcl
ROUTE_SCRIPTS = flow/scripts/pre_global_route.tcl
TOP_CTS_SCRIPTS = flow/top_cts.mk flow/scripts/top_trunk.tcl flow/scripts/top_post_cts.tcl flow/scripts/unique_names.tcl
$(eval $(call stamp,floorplan_generator,flow/scripts/floorplan.py))
$(eval $(call stamp,global_place,$(GLOBAL_PLACE_SCRIPTS)))
$(eval $(call stamp,resize,$(RESIZE_SCRIPTS)))
$(eval $(call stamp,group_cts,$(CTS_SCRIPTS) flow/scripts/clock_pad.tcl))
$(eval $(call stamp,group_route,$(ROUTE_SCRIPTS)))
$(eval $(call stamp,top_route,$(ROUTE_SCRIPTS) flow/scripts/partition_ports.tcl))
$(eval $(call stamp,views,flow/scripts/write_views.tcl flow/scripts/abstract_antennas.py))
$(eval $(call stamp,eco_extract,flow/scripts/eco_extract.tcl))

# Partition
GROUP_DIR = $(BUILD_DIR)/dsmac_group
GROUP_RESULTS = $(call results,dsmac_group)
GROUP_ORFS = $(call orfs,dsmac_group,$(GROUP_FILES),$(GROUP_SDC))
GROUP_INPUTS = $(GROUP_FILES) $(GROUP_SDC) flow/dsmac_group/config.mk $(SYNTH_SCRIPTS)

.PHONY: group-synth group-floorplan group-gpl group-place group-views flow-ci
group-synth: $(GROUP_DIR)/synth.v
group-floorplan: $(GROUP_RESULTS)/2_floorplan.odb
group-gpl: $(GROUP_RESULTS)/3_3_place_gp.odb
group-place: $(GROUP_DIR)/placed.odb doc/images/dsmac_group_placed.png $(GROUP_DIR)/timing_triage.txt
group-views: $(GROUP_DIR)/views/dsmac_group.lef
flow-ci: group-gpl
	$(OPENROAD_EXE) -python -exit scripts/check_floorplan.py --build $(BUILD_DIR) --levels dsmac_group --stage gpl

$(eval $(call stamp,group_synth,$(GROUP_INPUTS)))
$(GROUP_DIR)/synth.v: $(STAMPS)/group_synth
	@test -n "$(GROUP_FILES)" || { echo "no file list in $(GROUP_JSON)"; exit 1; }
	@test -f $(GROUP_SDC) || { echo "constraints $(GROUP_SDC) missing"; exit 1; }
	rm -rf $(GROUP_DIR)/orfs $(GROUP_DIR)/floorplan
	$(GROUP_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $(GROUP_RESULTS)/1_2_yosys.v $@

$(GROUP_DIR)/floorplan/floorplan.mk: $(GROUP_DIR)/synth.v $(STAMPS)/floorplan_generator
	mkdir -p $(GROUP_DIR)/floorplan
	$(OPENROAD_EXE) -python -exit flow/scripts/floorplan.py --level group \
	  --odb $(GROUP_RESULTS)/1_synth.odb --out $(GROUP_DIR)/floorplan | tee $(GROUP_DIR)/floorplan/report.txt

$(eval $(call stamp,group_floorplan,$(FLOORPLAN_SCRIPTS) flow/scripts/pdn_group.tcl))
$(GROUP_RESULTS)/2_floorplan.odb: $(GROUP_DIR)/floorplan/floorplan.mk $(STAMPS)/group_floorplan
	$(GROUP_ORFS) do-floorplan

$(GROUP_RESULTS)/3_3_place_gp.odb: $(GROUP_RESULTS)/2_floorplan.odb $(STAMPS)/global_place
	$(GROUP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(GROUP_DIR)/placed.odb: $(GROUP_RESULTS)/3_3_place_gp.odb $(STAMPS)/resize
	$(GROUP_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $(GROUP_RESULTS)/3_place.odb $@
	cp $(GROUP_RESULTS)/3_place.sdc $(GROUP_DIR)/placed.sdc

# Clock tree, routing and finishing
.PHONY: group-cts group-grt group-route group-final
group-cts: $(GROUP_RESULTS)/4_cts.odb
group-grt: $(GROUP_RESULTS)/5_1_grt.odb
group-route: $(GROUP_RESULTS)/5_route.odb
group-final: $(GROUP_DIR)/final.odb

$(GROUP_RESULTS)/4_cts.odb: $(GROUP_DIR)/placed.odb $(STAMPS)/group_cts
	$(GROUP_ORFS) do-cts

$(GROUP_RESULTS)/5_1_grt.odb: $(GROUP_RESULTS)/4_cts.odb $(STAMPS)/group_route
	$(GROUP_ORFS) do-5_1_grt

$(GROUP_RESULTS)/5_route.odb: $(GROUP_RESULTS)/5_1_grt.odb
	$(GROUP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Views for the top, each corner from a session of its own. Until the
# partition is routed the top can start from its placed database. A routed
# partition's views read sign-off's parasitics of their corner (maximum RC
# at slow, minimum at fast), so that the top sees the partition as sign-off
# does.
GROUP_VIEW_SOURCE ?= final
$(GROUP_DIR)/final_slow.spef: $(GROUP_DIR)/final.odb $(STAMPS)/eco_extract
	$(GROUP_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=final_extract \
	  ECO_IN=$< ECO_SPEF=$(GROUP_DIR)/final_typ.spef ECO_SPEF_SLOW=$@ ECO_SPEF_FAST=$(GROUP_DIR)/final_fast.spef
view_spef = $(if $(filter final,$(GROUP_VIEW_SOURCE)),$(GROUP_DIR)/final_$(1).spef,$(GROUP_DIR)/$(GROUP_VIEW_SOURCE).spef)
$(GROUP_DIR)/views/dsmac_group.lef: $(GROUP_DIR)/$(GROUP_VIEW_SOURCE).odb $(STAMPS)/views \
    $(if $(filter final,$(GROUP_VIEW_SOURCE)),$(GROUP_DIR)/final_slow.spef)
	mkdir -p $(GROUP_DIR)/views
	$(foreach corner,slow typ fast,\
	  $(GROUP_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/write_views.tcl \
	    RUN_LOG_NAME_STEM=views_$(corner) VIEW_CORNER=$(corner) VIEW_DIR=$(GROUP_DIR)/views \
	    VIEW_ODB=$(GROUP_DIR)/$(GROUP_VIEW_SOURCE).odb VIEW_SDC=$(GROUP_DIR)/placed.sdc \
	    VIEW_SPEF=$(call view_spef,$(corner)) &&) true
	$(foreach corner,slow typ fast,\
	  $(GROUP_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/write_views.tcl \
	    RUN_LOG_NAME_STEM=views_shift_$(corner) VIEW_CORNER=$(corner) VIEW_MODE=shift VIEW_DIR=$(GROUP_DIR)/views \
	    VIEW_ODB=$(GROUP_DIR)/$(GROUP_VIEW_SOURCE).odb VIEW_SDC=$(abspath constraints/dsmac_group_shift.sdc) \
	    VIEW_SPEF=$(call view_spef,$(corner)) &&) true
	if [ -f $(GROUP_DIR)/final.gds ]; then cp $(GROUP_DIR)/final.gds $(GROUP_DIR)/views/dsmac_group.gds; fi

# Abstract of the routed partition for the top's placement and routing
# The top places and routes against views written from the partition's
# routed database (5_route.odb) with sign-off's extraction of it, so that it
# starts while the partition's ECO rounds run: the clean-checkout build of
# the eighth pass spent 85 minutes in those rounds before the top could
# start. The ECO rounds add buffers and resize cells inside the outline and
# leave the pins, the outline and the routing layers as they are, so the
# abstract (LEF) is the final one; the first ECO round of the top checks
# that it is, byte for byte, and stops if not. The timing models of the
# abstract steer only the top's placement, tree and routing repair; the
# top's ECO rounds and its sign-off read the final views.
GROUP_ABSTRACT_DIR = $(GROUP_DIR)/abstract
$(GROUP_ABSTRACT_DIR)/dsmac_group.lef: $(GROUP_RESULTS)/5_route.odb $(STAMPS)/views $(STAMPS)/eco_extract
	mkdir -p $(@D)
	$(GROUP_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=abstract_extract \
	  ECO_IN=$< ECO_SPEF=$(@D)/routed_typ.spef ECO_SPEF_SLOW=$(@D)/routed_slow.spef ECO_SPEF_FAST=$(@D)/routed_fast.spef
	$(foreach corner,fast typ slow,\
	  $(GROUP_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/write_views.tcl \
	    RUN_LOG_NAME_STEM=abstract_$(corner) VIEW_CORNER=$(corner) VIEW_DIR=$(@D) \
	    VIEW_ODB=$< VIEW_SDC=$(GROUP_DIR)/placed.sdc VIEW_SPEF=$(@D)/routed_$(corner).spef &&) true
group-abstract: $(GROUP_ABSTRACT_DIR)/dsmac_group.lef
.PHONY: group-abstract

# Top
TOP_DIR = $(BUILD_DIR)/dsmac
TOP_RESULTS = $(call results,dsmac)
# The partition enters the top as a macro. Its own units stay out of the
# top's synthesis, which reads a port model from the partition's netlist.
GROUP_STUB = $(GROUP_DIR)/dsmac_group_stub.v
TOP_SYNTH_FILES = $(filter-out $(PROJECT_ROOT)/rtl/group/%,$(TOP_FILES)) $(GROUP_STUB)
# The top's stages up to detailed routing read the partition's abstract
# (below); its ECO rounds, finishing and views read the final views.
TOP_ORFS = $(call orfs,dsmac,$(TOP_SYNTH_FILES),$(TOP_SDC),,$(GROUP_ABSTRACT_DIR))
TOP_INPUTS = $(TOP_FILES) $(TOP_SDC) flow/dsmac/config.mk $(SYNTH_SCRIPTS) $(GROUP_STUB)

.PHONY: top-synth top-floorplan top-place
top-synth: $(TOP_DIR)/synth.v
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_DIR)/placed.odb doc/images/dsmac_placed.png $(TOP_DIR)/timing_triage.txt

$(eval $(call stamp,partition_stub,flow/scripts/partition_stub.py))
$(GROUP_STUB): $(GROUP_DIR)/synth.v $(STAMPS)/partition_stub
	$(PYTHON_EXE) flow/scripts/partition_stub.py $< dsmac_group $@

$(eval $(call stamp,top_synth,$(filter-out $(GROUP_STUB),$(TOP_INPUTS))))
$(TOP_DIR)/synth.v: $(STAMPS)/top_synth $(GROUP_STUB)
	@test -n "$(TOP_FILES)" || { echo "no file list in $(TOP_JSON)"; exit 1; }
	@test -f $(TOP_SDC) || { echo "constraints $(TOP_SDC) missing"; exit 1; }
	rm -rf $(TOP_DIR)/orfs $(TOP_DIR)/floorplan
	$(TOP_ORFS) do-yosys-canonicalize do-yosys
	cp $(TOP_RESULTS)/1_2_yosys.v $@

# The database of the netlist needs the partition's abstract, so it is read
# here rather than at synthesis.
# The abstract's content, not its date, decides: a new route of the
# partition writes the same pins and obstructions again.
$(STAMPS)/group_lef: $(GROUP_ABSTRACT_DIR)/dsmac_group.lef
$(eval $(call stamp,group_lef,$(GROUP_ABSTRACT_DIR)/dsmac_group.lef))
$(TOP_DIR)/floorplan/floorplan.mk: $(TOP_DIR)/synth.v $(STAMPS)/group_lef $(STAMPS)/floorplan_generator
	$(TOP_ORFS) do-1_synth
	mkdir -p $(TOP_DIR)/floorplan
	$(OPENROAD_EXE) -python -exit flow/scripts/floorplan.py --level top \
	  --odb $(TOP_RESULTS)/1_synth.odb --out $(TOP_DIR)/floorplan | tee $(TOP_DIR)/floorplan/report.txt

$(eval $(call stamp,top_floorplan,$(FLOORPLAN_SCRIPTS) flow/scripts/pdn_top.tcl))
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_DIR)/floorplan/floorplan.mk $(STAMPS)/top_floorplan
	$(TOP_ORFS) do-floorplan

$(eval $(call stamp,top_place,flow/scripts/top_post_global_place.tcl flow/scripts/top_port_buffers.tcl))
$(TOP_DIR)/placed.odb: $(TOP_RESULTS)/2_floorplan.odb $(STAMPS)/global_place $(STAMPS)/resize $(STAMPS)/top_place
	$(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp \
	  do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $(TOP_RESULTS)/3_place.odb $@
	cp $(TOP_RESULTS)/3_place.sdc $(TOP_DIR)/placed.sdc

.PHONY: top-cts top-grt top-route top-final
top-cts: $(TOP_RESULTS)/4_cts.odb
top-grt: $(TOP_RESULTS)/5_1_grt.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP_DIR)/final.odb

$(eval $(call stamp,top_cts,$(CTS_SCRIPTS) $(TOP_CTS_SCRIPTS)))
$(TOP_RESULTS)/4_cts.odb: $(TOP_DIR)/placed.odb $(STAMPS)/top_cts
	$(TOP_ORFS) do-cts

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(STAMPS)/top_route
	$(TOP_ORFS) do-5_1_grt

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Pictures and timing of each placed level
$(eval $(call stamp,placed_image,flow/scripts/save_image.tcl flow/scripts/save_image.py))
doc/images/%_placed.png: $(BUILD_DIR)/%/placed.odb $(STAMPS)/placed_image
	mkdir -p doc/images
	IMAGE_ODB=$< IMAGE_BOXES=$(BUILD_DIR)/$*/placed_boxes.txt \
	  $(OPENROAD_EXE) -no_splash -exit flow/scripts/save_image.tcl > $(BUILD_DIR)/$*/image.log
	$(PYTHON_EXE) flow/scripts/save_image.py --boxes $(BUILD_DIR)/$*/placed_boxes.txt --out $@

# The final stream is a product, not an intermediate file of the picture.
.PRECIOUS: $(BUILD_DIR)/%/final.gds
$(eval $(call stamp,routed_image,flow/scripts/save_routed_image.py))
doc/images/%_routed.png: $(BUILD_DIR)/%/final.gds $(STAMPS)/routed_image
	mkdir -p doc/images
	$(PYTHON_EXE) flow/scripts/save_routed_image.py --gds $< --out $@

$(eval $(call stamp,timing_triage,flow/scripts/timing_triage.py flow/scripts/timing_paths.tcl))
$(BUILD_DIR)/%/timing_triage.txt: $(BUILD_DIR)/%/placed.odb $(STAMPS)/timing_triage
	$(call orfs,$*,,) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/timing_paths.tcl \
	  RUN_LOG_NAME_STEM=timing_paths TRIAGE_ODB=$< TRIAGE_SDC=$(BUILD_DIR)/$*/placed.sdc \
	  TRIAGE_JSON=$(BUILD_DIR)/$*/timing_paths.json
	$(PYTHON_EXE) flow/scripts/timing_triage.py --level $* --json $(BUILD_DIR)/$*/timing_paths.json --out $@

CHECK_LEVELS ?= dsmac_group dsmac
.PHONY: check-floorplan
check-floorplan:
	$(OPENROAD_EXE) -python -exit scripts/check_floorplan.py --build $(BUILD_DIR) --levels $(CHECK_LEVELS)

# Timing ECO of both levels
include $(PROJECT_ROOT)/flow/eco.mk
include $(PROJECT_ROOT)/flow/eco_top.mk

# Project checks beside the sign-off command
include $(PROJECT_ROOT)/flow/checks.mk
include $(PROJECT_ROOT)/flow/scan.mk
include $(PROJECT_ROOT)/flow/reports.mk
include $(PROJECT_ROOT)/flow/proofs.mk
