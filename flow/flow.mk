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
orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/config.mk \
  PROJECT_ROOT=$(PROJECT_ROOT) \
  WORK_HOME=$(BUILD_DIR)/$(1)/orfs \
  FLOORPLAN_DIR=$(BUILD_DIR)/$(1)/floorplan \
  GROUP_VIEWS=$(BUILD_DIR)/dsmac_group/views \
  NUM_CORES=$(FLOW_THREADS) \
  DESIGN_FILES="$(2)" DESIGN_SDC=$(3) $(4)
results = $(BUILD_DIR)/$(1)/orfs/results/ihp-sg13g2/$(1)/base

SYNTH_SCRIPTS = flow/common.mk $(addprefix flow/scripts/,synth.tcl post_synth.tcl check_sdc.tcl)
FLOORPLAN_SCRIPTS = $(addprefix flow/scripts/,floorplan.py scan_replace.tcl capture_rows.tcl \
  post_floorplan.tcl checks.tcl make_tracks.tcl tapcell.tcl post_macro_place.tcl post_pdn.tcl)
PLACE_SCRIPTS = $(addprefix flow/scripts/,check_pins_placed.tcl pre_global_place.tcl post_global_place.tcl \
  post_resize.tcl)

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

$(GROUP_DIR)/synth.v: $(GROUP_INPUTS)
	@test -n "$(GROUP_FILES)" || { echo "no file list in $(GROUP_JSON)"; exit 1; }
	@test -f $(GROUP_SDC) || { echo "constraints $(GROUP_SDC) missing"; exit 1; }
	rm -rf $(GROUP_DIR)/orfs $(GROUP_DIR)/floorplan
	$(GROUP_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $(GROUP_RESULTS)/1_2_yosys.v $@

$(GROUP_DIR)/floorplan/floorplan.mk: $(GROUP_DIR)/synth.v flow/scripts/floorplan.py
	mkdir -p $(GROUP_DIR)/floorplan
	$(OPENROAD_EXE) -python -exit flow/scripts/floorplan.py --level group \
	  --odb $(GROUP_RESULTS)/1_synth.odb --out $(GROUP_DIR)/floorplan | tee $(GROUP_DIR)/floorplan/report.txt

$(GROUP_RESULTS)/2_floorplan.odb: $(GROUP_DIR)/floorplan/floorplan.mk $(FLOORPLAN_SCRIPTS) flow/scripts/pdn_group.tcl
	$(GROUP_ORFS) do-floorplan

$(GROUP_RESULTS)/3_3_place_gp.odb: $(GROUP_RESULTS)/2_floorplan.odb $(PLACE_SCRIPTS)
	$(GROUP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(GROUP_DIR)/placed.odb: $(GROUP_RESULTS)/3_3_place_gp.odb $(PLACE_SCRIPTS)
	$(GROUP_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $(GROUP_RESULTS)/3_place.odb $@
	cp $(GROUP_RESULTS)/3_place.sdc $(GROUP_DIR)/placed.sdc

$(GROUP_DIR)/views/dsmac_group.lef: $(GROUP_DIR)/placed.odb flow/scripts/write_views.tcl
	mkdir -p $(GROUP_DIR)/views
	$(foreach corner,slow typ fast,\
	  $(GROUP_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/write_views.tcl \
	    RUN_LOG_NAME_STEM=views_$(corner) VIEW_CORNER=$(corner) VIEW_DIR=$(GROUP_DIR)/views \
	    VIEW_ODB=$(GROUP_DIR)/placed.odb VIEW_SDC=$(GROUP_DIR)/placed.sdc &&) true

# Top
TOP_DIR = $(BUILD_DIR)/dsmac
TOP_RESULTS = $(call results,dsmac)
# The partition enters the top as a macro. Its own units stay out of the
# top's synthesis, which reads a port model from the partition's netlist.
GROUP_STUB = $(GROUP_DIR)/dsmac_group_stub.v
TOP_SYNTH_FILES = $(filter-out $(PROJECT_ROOT)/rtl/group/%,$(TOP_FILES)) $(GROUP_STUB)
TOP_ORFS = $(call orfs,dsmac,$(TOP_SYNTH_FILES),$(TOP_SDC))
TOP_INPUTS = $(TOP_FILES) $(TOP_SDC) flow/dsmac/config.mk $(SYNTH_SCRIPTS) $(GROUP_STUB)

.PHONY: top-synth top-floorplan top-place
top-synth: $(TOP_DIR)/synth.v
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_DIR)/placed.odb doc/images/dsmac_placed.png $(TOP_DIR)/timing_triage.txt

$(GROUP_STUB): $(GROUP_DIR)/synth.v flow/scripts/partition_stub.py
	$(PYTHON_EXE) flow/scripts/partition_stub.py $< dsmac_group $@

$(TOP_DIR)/synth.v: $(TOP_INPUTS)
	@test -n "$(TOP_FILES)" || { echo "no file list in $(TOP_JSON)"; exit 1; }
	@test -f $(TOP_SDC) || { echo "constraints $(TOP_SDC) missing"; exit 1; }
	rm -rf $(TOP_DIR)/orfs $(TOP_DIR)/floorplan
	$(TOP_ORFS) do-yosys-canonicalize do-yosys
	cp $(TOP_RESULTS)/1_2_yosys.v $@

# The database of the netlist needs the partition's abstract, so it is read
# here rather than at synthesis.
$(TOP_DIR)/floorplan/floorplan.mk: $(TOP_DIR)/synth.v $(GROUP_DIR)/views/dsmac_group.lef flow/scripts/floorplan.py
	$(TOP_ORFS) do-1_synth
	mkdir -p $(TOP_DIR)/floorplan
	$(OPENROAD_EXE) -python -exit flow/scripts/floorplan.py --level top \
	  --odb $(TOP_RESULTS)/1_synth.odb --out $(TOP_DIR)/floorplan | tee $(TOP_DIR)/floorplan/report.txt

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_DIR)/floorplan/floorplan.mk $(FLOORPLAN_SCRIPTS) flow/scripts/pdn_top.tcl
	$(TOP_ORFS) do-floorplan

$(TOP_DIR)/placed.odb: $(TOP_RESULTS)/2_floorplan.odb $(PLACE_SCRIPTS)
	$(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp \
	  do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $(TOP_RESULTS)/3_place.odb $@
	cp $(TOP_RESULTS)/3_place.sdc $(TOP_DIR)/placed.sdc

# Pictures and timing of each placed level
doc/images/%_placed.png: $(BUILD_DIR)/%/placed.odb flow/scripts/save_image.tcl flow/scripts/save_image.py
	mkdir -p doc/images
	IMAGE_ODB=$< IMAGE_BOXES=$(BUILD_DIR)/$*/placed_boxes.txt \
	  $(OPENROAD_EXE) -no_splash -exit flow/scripts/save_image.tcl > $(BUILD_DIR)/$*/image.log
	$(PYTHON_EXE) flow/scripts/save_image.py --boxes $(BUILD_DIR)/$*/placed_boxes.txt --out $@

$(BUILD_DIR)/%/timing_triage.txt: $(BUILD_DIR)/%/placed.odb flow/scripts/timing_triage.py flow/scripts/timing_paths.tcl
	$(call orfs,$*,,) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/timing_paths.tcl \
	  RUN_LOG_NAME_STEM=timing_paths TRIAGE_ODB=$< TRIAGE_SDC=$(BUILD_DIR)/$*/placed.sdc \
	  TRIAGE_JSON=$(BUILD_DIR)/$*/timing_paths.json
	$(PYTHON_EXE) flow/scripts/timing_triage.py --level $* --json $(BUILD_DIR)/$*/timing_paths.json --out $@

CHECK_LEVELS ?= dsmac_group dsmac
.PHONY: check-floorplan
check-floorplan:
	$(OPENROAD_EXE) -python -exit scripts/check_floorplan.py --build $(BUILD_DIR) --levels $(CHECK_LEVELS)
