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
eco_script = $(PROJECT_ROOT)/flow/scripts/$(1)
eco_spefs = ECO_SPEF=$(BUILD_DIR)/$(1)/eco_$(2).spef ECO_SPEF_SLOW=$(BUILD_DIR)/$(1)/eco_$(2)_slow.spef \
    ECO_SPEF_FAST=$(BUILD_DIR)/$(1)/eco_$(2)_fast.spef

# Rounds
# Each round extracts its input and then runs its own script on it. Its
# settings (script, constraints, margins) are a variable of the round's name,
# which feeds the session and the round's stamp alike, so a change of one
# margin runs that round again and the rounds after it, and nothing before.
ECO_SCRIPTS = $(addprefix flow/scripts/,eco_extract.tcl eco.tcl macro_rows.tcl unique_names.tcl)
ECO_SETUP_SCRIPTS = $(addprefix flow/scripts/,eco_extract.tcl eco_setup.tcl unique_names.tcl)
eco_session = $(call orfs,$(1),,) run RUN_SCRIPT=$(call eco_script,eco_extract.tcl) \
    RUN_LOG_NAME_STEM=eco_$(2)_extract ECO_IN=$(3) $(call eco_spefs,$(1),$(2)) && \
  $(call orfs,$(1),,) run RUN_LOG_NAME_STEM=eco_$(2) ECO_IN=$(3) ECO_OUT=$(4) $(call eco_spefs,$(1),$(2)) $(5)

# Finishing
eco_finish = FLOW_VARIANT=eco do-finish do-gds
$(eval $(call stamp,eco_finish,,eco_finish))
define finish_eco
	cp $(call results,$(1))/5_route.sdc $(call eco_results,$(1))/5_route.sdc
	$(call orfs,$(1),,) $(eco_finish)
	for kind in odb gds spef v sdc; do cp $(call eco_results,$(1))/6_final.$$kind $(BUILD_DIR)/$(1)/final.$$kind; done
endef

# Shift round
group_eco_shift = RUN_SCRIPT=$(call eco_script,eco.tcl) ECO_CORNERS="slow fast" ECO_SDC=$(GROUP_SHIFT_SDC) \
  ECO_HOLD_ONLY=1 ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN)
$(eval $(call stamp,group_eco_shift,$(ECO_SCRIPTS) $(GROUP_SHIFT_SDC),group_eco_shift))
$(call eco_results,dsmac_group)/5_route_shift.odb: $(GROUP_RESULTS)/5_route.odb $(STAMPS)/group_eco_shift
	mkdir -p $(@D)
	$(call eco_session,dsmac_group,shift,$<,$@,$(group_eco_shift))

# Functional round
group_eco_func = RUN_SCRIPT=$(call eco_script,eco.tcl) ECO_CORNERS="slow fast" ECO_SDC=$(GROUP_SDC) \
  ECO_SETUP_MARGIN=$(GROUP_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) \
  ECO_PRE_TCL=$(call eco_script,eco_clock_pad.tcl)
$(eval $(call stamp,group_eco_func,$(ECO_SCRIPTS) flow/scripts/eco_clock_pad.tcl $(GROUP_SDC),group_eco_func))
$(call eco_results,dsmac_group)/5_route_func.odb: $(call eco_results,dsmac_group)/5_route_shift.odb \
    $(STAMPS)/group_eco_func
	$(call eco_session,dsmac_group,func,$<,$@,$(group_eco_func))

# A last round sizes cells on what setup misses once the diodes and rerouted
# wires of the functional round exist (eco_setup.tcl), at both levels.
group_eco_setup = RUN_SCRIPT=$(call eco_script,eco_setup.tcl) ECO_SDC=$(GROUP_SDC) \
  ECO_SETUP_MARGIN=$(GROUP_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)
$(eval $(call stamp,group_eco_setup,$(ECO_SETUP_SCRIPTS) $(GROUP_SDC),group_eco_setup))
$(call eco_results,dsmac_group)/5_route.odb: $(call eco_results,dsmac_group)/5_route_func.odb $(STAMPS)/group_eco_setup
	$(call eco_session,dsmac_group,setup,$<,$@,$(group_eco_setup))

$(GROUP_DIR)/final.odb: $(call eco_results,dsmac_group)/5_route.odb $(STAMPS)/eco_finish
	$(call finish_eco,dsmac_group)
