# Timing ECO on the routed database, then the finishing stages on its result
# as a flow variant of its own, both corners in one session. At the top, that
# session times the ctl clock's source path at the slow corner for fast hold
# too, which adds hold buffers that a fast-only session would not.
# A first round reads the shift constraints and repairs only hold; the
# second repairs the functional mode in full. The timer cannot drop port
# delays that name a reference pin, so each mode has a session of its own.
# Each round reads sign-off's parasitics (eco_extract.tcl: the technology
# LEF's via resistance, capacitance x1.12 at slow and x0.88 at fast). Until
# the third pass it read the flow's nominal extraction, and margins stood in
# for the difference: a 0.3 ns setup margin still left the partition 0.155 ns
# short at sign-off (second pass). The margins now cover only the rerouting
# of the nets that a round changes.
ECO_HOLD_MARGIN ?= 0.1
ECO_SLEW_MARGIN ?= 10
GROUP_ECO_SETUP_MARGIN ?= 0.1
GROUP_SHIFT_SDC ?= $(abspath constraints/dsmac_group_shift.sdc)
eco_results = $(BUILD_DIR)/$(1)/orfs/results/ihp-sg13g2/$(1)/eco
eco_spefs = ECO_SPEF=$(BUILD_DIR)/$(1)/eco_$(2).spef ECO_SPEF_SLOW=$(BUILD_DIR)/$(1)/eco_$(2)_slow.spef \
    ECO_SPEF_FAST=$(BUILD_DIR)/$(1)/eco_$(2)_fast.spef
eco_session = $(call orfs,$(1),,) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/eco_extract.tcl \
    RUN_LOG_NAME_STEM=eco_$(2)_extract ECO_IN=$(5) $(call eco_spefs,$(1),$(2)) && \
  $(call orfs,$(1),,) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=eco_$(2) \
    ECO_CORNERS="$(3)" ECO_SDC=$(4) ECO_IN=$(5) ECO_OUT=$(6) $(call eco_spefs,$(1),$(2)) \
    ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) $(7)
define finish_eco
	cp $(call results,$(1))/5_route.sdc $(call eco_results,$(1))/5_route.sdc
	$(call orfs,$(1),,) FLOW_VARIANT=eco do-finish do-gds
	for kind in odb gds spef v sdc; do cp $(call eco_results,$(1))/6_final.$$kind $(BUILD_DIR)/$(1)/final.$$kind; done
endef

$(call eco_results,dsmac_group)/5_route_shift.odb: $(GROUP_RESULTS)/5_route.odb $(STAMPS)/eco
	mkdir -p $(@D)
	$(call eco_session,dsmac_group,shift,slow fast,$(GROUP_SHIFT_SDC),$(GROUP_RESULTS)/5_route.odb,$@,ECO_HOLD_ONLY=1)

$(call eco_results,dsmac_group)/5_route_func.odb: $(call eco_results,dsmac_group)/5_route_shift.odb
	$(call eco_session,dsmac_group,func,slow fast,$(GROUP_SDC),$<,$@,\
	  ECO_SETUP_MARGIN=$(GROUP_ECO_SETUP_MARGIN) ECO_PRE_TCL=$(PROJECT_ROOT)/flow/scripts/eco_clock_pad.tcl)

# A last round sizes cells on what setup misses once the diodes and rerouted
# wires of the functional round exist (eco_setup.tcl), at both levels.
$(eval $(call stamp,eco_setup,flow/scripts/eco_setup.tcl))
$(GROUP_DIR)/final.odb: $(call eco_results,dsmac_group)/5_route_func.odb $(STAMPS)/eco_setup
	$(call orfs,dsmac_group,,) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/eco_extract.tcl \
	  RUN_LOG_NAME_STEM=eco_setup_extract ECO_IN=$< $(call eco_spefs,dsmac_group,setup)
	$(call orfs,dsmac_group,,) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/eco_setup.tcl RUN_LOG_NAME_STEM=eco_setup \
	  ECO_SDC=$(GROUP_SDC) ECO_IN=$< ECO_OUT=$(call eco_results,dsmac_group)/5_route.odb $(call eco_spefs,dsmac_group,setup) \
	  ECO_SETUP_MARGIN=$(GROUP_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)
	$(call finish_eco,dsmac_group)
