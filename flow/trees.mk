# Clock trees after the tree stage
# Each corner is timed in a session of its own. Power comes from the typical
# session, with the activity of the levels' sign-off runs on data pins
# (TREE_ACTIVITY_RUN). Before sign-off has run, give TREE_ACTIVITY_RUN= and
# the clocks' own rates alone are used.
TREE_OUT ?= $(BUILD_DIR)/trees
TREE_THREADS ?= 2
TREE_ACTIVITY_RUN ?= $(BUILD_DIR)/signoff
TREE_LEVELS ?= dsmac_group dsmac
SRAM_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
TREE_SRAMS_dsmac_group = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
TREE_SRAMS_dsmac = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
tree_sram_suffix = $(if $(filter slow,$(1)),slow_1p08V_125C,$(if $(filter fast,$(1)),fast_1p32V_m55C,typ_1p20V_25C))

# tree_rule LEVEL CORNER
define tree_rule
.PHONY: $(TREE_OUT)/$(1)_$(2).txt
$(TREE_OUT)/$(1)_$(2).txt:
	mkdir -p $(TREE_OUT)
	TREE_ODB=$(BUILD_DIR)/$(1)/orfs/results/ihp-sg13g2/$(1)/base/4_cts.odb TREE_CORNER=$(2) \
	  TREE_SDC=$(if $(filter dsmac,$(1)),$(TOP_SDC),$(GROUP_SDC)) \
	  TREE_LIBS="$(foreach sram,$(TREE_SRAMS_$(1)),$(SRAM_LIB_DIR)/$(sram)_$(call tree_sram_suffix,$(2)).lib) \
	    $(if $(filter dsmac,$(1)),$(GROUP_ABSTRACT_DIR)/dsmac_group_$(2).lib)" \
	  TREE_ACTIVITY=$(if $(TREE_ACTIVITY_RUN),$(TREE_ACTIVITY_RUN)/$(1)/activity/activity.tcl,none) \
	  TREE_OUT=$$@ $(OPENROAD_EXE) -no_splash -exit -threads $(TREE_THREADS) scripts/tree_report.tcl \
	  > $(TREE_OUT)/$(1)_$(2).log 2>&1
endef
$(foreach level,$(TREE_LEVELS),$(foreach corner,slow typ fast,$(eval $(call tree_rule,$(level),$(corner)))))

.PHONY: tree-report
tree-report: $(foreach level,$(TREE_LEVELS),$(foreach corner,slow typ fast,$(TREE_OUT)/$(level)_$(corner).txt))
	$(PYTHON_EXE) scripts/tree_summary.py $(addprefix --level ,$(TREE_LEVELS)) --dir $(TREE_OUT)
