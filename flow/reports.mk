# Timing reports across the hierarchy, in OpenSTA on the top's netlist with the partition's netlist at each instance

STA_EXE ?= sta
STA_THREADS ?= 2
# A session that runs past this many seconds is stopped and counts as failed.
STA_TIMEOUT ?= 3600
FLAT_REPORT_DIR ?= $(BUILD_DIR)/reports

# Inputs, the final results of both levels. Each corner may have a SPEF of its own.
FLAT_GROUP_DATABASE ?= $(BUILD_DIR)/dsmac_group/final.odb
FLAT_TOP_DATABASE ?= $(BUILD_DIR)/dsmac/final.odb
FLAT_GROUP_NETLIST ?= $(FLAT_REPORT_DIR)/dsmac_group_final.v
FLAT_TOP_NETLIST ?= $(FLAT_REPORT_DIR)/dsmac_final.v
FLAT_GROUP_SPEF ?= $(BUILD_DIR)/dsmac_group/final.spef
FLAT_TOP_SPEF ?= $(BUILD_DIR)/dsmac/final.spef
# The sign-off run of each level extracts with maximum RC for the slow corner and minimum RC for the fast one, so its
# parasitics are taken where they exist, and the flow's nominal SPEF otherwise.
SIGNOFF_PARASITICS = $(BUILD_DIR)/signoff/$(1)/parasitics/$(2).spef
corner_spef = $(if $(wildcard $(call SIGNOFF_PARASITICS,$(1),$(2))),$(call SIGNOFF_PARASITICS,$(1),$(2)),$(3))
FLAT_GROUP_SPEF_SLOW ?= $(call corner_spef,dsmac_group,slow_1p08V_125C,$(FLAT_GROUP_SPEF))
FLAT_GROUP_SPEF_FAST ?= $(call corner_spef,dsmac_group,fast_1p32V_m40C,$(FLAT_GROUP_SPEF))
FLAT_TOP_SPEF_SLOW ?= $(call corner_spef,dsmac,slow_1p08V_125C,$(FLAT_TOP_SPEF))
FLAT_TOP_SPEF_FAST ?= $(call corner_spef,dsmac,fast_1p32V_m40C,$(FLAT_TOP_SPEF))

flat_sta = PROJECT_ROOT=$(PROJECT_ROOT) \
  TOP_NETLIST=$(FLAT_TOP_NETLIST) GROUP_NETLIST=$(FLAT_GROUP_NETLIST) \
  TOP_SPEF_SLOW=$(FLAT_TOP_SPEF_SLOW) TOP_SPEF_FAST=$(FLAT_TOP_SPEF_FAST) \
  GROUP_SPEF_SLOW=$(FLAT_GROUP_SPEF_SLOW) GROUP_SPEF_FAST=$(FLAT_GROUP_SPEF_FAST) \
  timeout $(STA_TIMEOUT) $(STA_EXE) -no_splash -threads $(STA_THREADS) -exit

.PHONY: flat-timing gray-report clock-report
flat-timing gray-report clock-report: $(FLAT_GROUP_NETLIST) $(FLAT_TOP_NETLIST)

# Netlists
# 6_final.v leaves out the physical-only cells, but 6_final.spef still routes some nets through the antenna diodes,
# and those nets would then be annotated only in part. The reports read a netlist written from the final database
# with every cell.
OPENROAD_EXE ?= openroad
$(FLAT_REPORT_DIR)/dsmac_group_final.v: $(FLAT_GROUP_DATABASE)
$(FLAT_REPORT_DIR)/dsmac_final.v: $(FLAT_TOP_DATABASE)
$(FLAT_REPORT_DIR)/dsmac_group_final.v $(FLAT_REPORT_DIR)/dsmac_final.v:
	mkdir -p $(@D)
	$(OPENROAD_EXE) -no_splash -threads 1 -exit <(echo "read_db $<; write_verilog $@")

# Flat setup and hold, a session for each mode and corner. Every session runs, and the target fails if any failed.
flat-timing:
	mkdir -p $(FLAT_REPORT_DIR)
	status=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	    FLAT_REPORT=$(FLAT_REPORT_DIR)/flat_timing_$${mode}_$${corner}.rpt \
	    FLAT_SUMMARY=$(FLAT_REPORT_DIR)/flat_timing_$${mode}_$${corner}.summary \
	    $(flat_sta) scripts/flat_timing.tcl > $(FLAT_REPORT_DIR)/flat_timing_$${mode}_$${corner}.log 2>&1 || status=1; \
	    tail -n 12 $(FLAT_REPORT_DIR)/flat_timing_$${mode}_$${corner}.log; \
	  done; \
	done; \
	exit $$status

# Gray buses and synchronizers at both corners
gray-report:
	mkdir -p $(FLAT_REPORT_DIR)
	status=0; \
	for corner in slow fast; do \
	  FLAT_MODE=func FLAT_CORNER=$$corner GRAY_REPORT=$(FLAT_REPORT_DIR)/gray_$$corner.rpt \
	  $(flat_sta) scripts/gray_report.tcl > $(FLAT_REPORT_DIR)/gray_$$corner.log 2>&1 || status=1; \
	  tail -n 22 $(FLAT_REPORT_DIR)/gray_$$corner.log; \
	done; \
	exit $$status

# Insertion and skew at the slow corner, where the targets are set
clock-report:
	mkdir -p $(FLAT_REPORT_DIR)
	FLAT_MODE=func FLAT_CORNER=slow CLOCK_REPORT=$(FLAT_REPORT_DIR)/clock_slow.rpt \
	  $(flat_sta) scripts/clock_report.tcl > $(FLAT_REPORT_DIR)/clock_slow.log 2>&1; \
	status=$$?; tail -n 30 $(FLAT_REPORT_DIR)/clock_slow.log; exit $$status
