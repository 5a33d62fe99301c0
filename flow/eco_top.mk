# Timing ECO of the top, in the rounds of the partition's (eco.mk) and an
# electrical round of its own
TOP_ECO_SETUP_MARGIN ?= 0.1
TOP_SHIFT_SDC ?= $(abspath constraints/dsmac_shift.sdc)
# The top's antenna rounds are its own (eco_top_antennas.tcl).
TOP_ECO_ANTENNA_ROUNDS ?= 3

# The top's ECO times the partitions by their final views, so a new view of
# the partition repairs the top again. The top was placed and routed on the
# abstract of the routed partition (flow.mk), which must equal the final one.
# Its shift round times them by the views written from their shift
# constraints, where the grp registers hang on the scan_clk pin. With the
# functional views (until the fifth pass) that pin carried no check, and
# flat timing found demodulator inputs 0.498 ns short of hold in shift.
$(GROUP_DIR)/views/dsmac_group_slow.lib $(GROUP_DIR)/views/dsmac_group_shift_slow.lib: $(GROUP_DIR)/views/dsmac_group.lef ;

# Pins and obstructions of the final abstract must equal the ones the top was
# placed on. Their antenna values may differ, and the partitions take the
# final ones before the first round (eco_top_views.tcl).
top_eco_views = RUN_SCRIPT=$(call eco_script,eco_top_views.tcl)
$(eval $(call stamp,top_eco_views,flow/scripts/eco_top_views.tcl,top_eco_views))
$(call eco_results,dsmac)/5_route_views.odb: $(TOP_RESULTS)/5_route.odb $(STAMPS)/top_eco_views \
    $(GROUP_DIR)/views/dsmac_group.lef
	mkdir -p $(@D)
	@cmp -s <(grep -v ANTENNA $(GROUP_ABSTRACT_DIR)/dsmac_group.lef) <(grep -v ANTENNA $(GROUP_DIR)/views/dsmac_group.lef) || { \
	  echo "eco: the final abstract of the partition differs from the one the top was placed on; make top-final GROUP_ABSTRACT_DIR=$(GROUP_DIR)/views places it again on the final views"; \
	  exit 1; }
	$(call orfs,dsmac,,) run RUN_LOG_NAME_STEM=eco_views \
	  ECO_IN=$< ECO_OUT=$@ ECO_GROUP_LEF=$(GROUP_DIR)/views/dsmac_group.lef $(top_eco_views)

# Shift round
top_eco_shift = RUN_SCRIPT=$(call eco_script,eco.tcl) ECO_CORNERS="slow fast" ECO_SDC=$(TOP_SHIFT_SDC) \
  ECO_HOLD_ONLY=1 ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) GROUP_VIEW_MODE=shift
$(eval $(call stamp,top_eco_shift,$(ECO_SCRIPTS) $(TOP_SHIFT_SDC),top_eco_shift))
$(call eco_results,dsmac)/5_route_shift.odb: $(call eco_results,dsmac)/5_route_views.odb $(STAMPS)/top_eco_shift \
    $(GROUP_DIR)/views/dsmac_group_slow.lib \
    $(GROUP_DIR)/views/dsmac_group_shift_slow.lib
	$(call eco_session,dsmac,shift,$<,$@,$(top_eco_shift))

# Functional round
top_eco_func = RUN_SCRIPT=$(call eco_script,eco.tcl) ECO_CORNERS="slow fast" ECO_SDC=$(TOP_SDC) \
  ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) \
  ECO_ANTENNA_ROUNDS=$(TOP_ECO_ANTENNA_ROUNDS) ECO_WEAK_DRIVERS=1 ECO_WEAK_MARGIN=0.5 \
  ECO_PRE_TCL=$(call eco_script,eco_top_ports.tcl) ECO_ANTENNA_TCL=$(call eco_script,eco_top_antennas.tcl)
$(eval $(call stamp,top_eco_func,$(ECO_SCRIPTS) flow/scripts/eco_top_ports.tcl flow/scripts/eco_top_antennas.tcl \
  $(TOP_SDC),top_eco_func))
$(call eco_results,dsmac)/5_route_func.odb: $(call eco_results,dsmac)/5_route_shift.odb $(STAMPS)/top_eco_func
	$(call eco_session,dsmac,func,$<,$@,$(top_eco_func))

# The top's last round reads the finished wires too, and mends slew and
# capacitance there as well (ECO_REPAIR_DESIGN). Registers on failing paths
# with far loads get a driver by their output (ECO_REGISTER_DRIVERS).
top_eco_setup = RUN_SCRIPT=$(call eco_script,eco_setup.tcl) ECO_SDC=$(TOP_SDC) \
  ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
  ECO_CORNERS=slow ECO_SETUP_BUFFERING=1 ECO_REPAIR_DESIGN=1 ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) \
  ECO_REGISTER_DRIVERS=1 ECO_ANTENNA_TCL=$(call eco_script,eco_top_antennas.tcl)
$(eval $(call stamp,top_eco_setup,$(ECO_SETUP_SCRIPTS) flow/scripts/eco_top_antennas.tcl $(TOP_SDC),top_eco_setup))
$(call eco_results,dsmac)/5_route_setup.odb: $(call eco_results,dsmac)/5_route_func.odb $(STAMPS)/top_eco_setup
	$(call eco_session,dsmac,setup,$<,$@,$(top_eco_setup))

# An electrical round follows on sign-off's extraction of that result, where
# every net carries its wires: repeaters along nets routed around the
# partitions, and the next size for drivers still over their slew or
# capacitance limit or within TOP_ECO_CAP_MARGIN percent of the latter
# (eco_electrical.tcl).
TOP_ECO_REPEATER_SPAN ?= 2500
TOP_ECO_CAP_MARGIN ?= 10
top_eco_electrical = RUN_SCRIPT=$(call eco_script,eco_electrical.tcl) ECO_SDC=$(TOP_SDC) \
  ECO_REPEATER_SPAN=$(TOP_ECO_REPEATER_SPAN) ECO_CAP_MARGIN=$(TOP_ECO_CAP_MARGIN) \
  ECO_ANTENNA_TCL=$(call eco_script,eco_top_antennas.tcl)
$(eval $(call stamp,top_eco_electrical,$(addprefix flow/scripts/,eco_extract.tcl eco_electrical.tcl unique_names.tcl \
  eco_top_antennas.tcl) $(TOP_SDC),top_eco_electrical))
$(call eco_results,dsmac)/5_route_electrical.odb: $(call eco_results,dsmac)/5_route_setup.odb \
    $(STAMPS)/top_eco_electrical
	$(call eco_session,dsmac,electrical,$<,$@,$(top_eco_electrical))

# Last hold round, fast corner alone
# Sign-off times each corner in a session of its own, where at_mean_arrival
# picks the reference register nearest that corner's mean. The rounds above
# load both corners and pick another, and in the tenth pass they left the
# output m_axis_tvalid 0.093 ns short of hold at fast. A session of one
# corner cannot see setup at slow, so the delay cells that cost most there
# are barred (a sg13g2_dlygate4sd3_1 took 0.911 ns at slow and left that
# output 0.177 ns short of setup) and the margin is small. The command line
# replaces the whole list, so the flow's and the platform's entries are
# repeated.
TOP_LAST_HOLD_MARGIN ?= 0.02
TOP_LAST_HOLD_DONT_USE ?= sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 \
  sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
top_eco_hold = RUN_SCRIPT=$(call eco_script,eco.tcl) ECO_CORNERS=fast ECO_SDC=$(TOP_SDC) \
  ECO_HOLD_ONLY=1 ECO_HOLD_MARGIN=$(TOP_LAST_HOLD_MARGIN) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) \
  DONT_USE_CELLS="$(strip $(TOP_LAST_HOLD_DONT_USE))"
$(eval $(call stamp,top_eco_hold,$(ECO_SCRIPTS) $(TOP_SDC),top_eco_hold))
$(call eco_results,dsmac)/5_route_hold.odb: $(call eco_results,dsmac)/5_route_electrical.odb $(STAMPS)/top_eco_hold
	$(call eco_session,dsmac,hold,$<,$@,$(top_eco_hold))

# That round routes its nets again with no antenna repair to follow, and in
# the eleventh pass it left one net over the ratio. Antenna rounds on its
# result come last (eco_last_antennas.tcl).
top_eco_last_antennas = RUN_SCRIPT=$(call eco_script,eco_last_antennas.tcl) \
  ECO_ANTENNA_TCL=$(call eco_script,eco_top_antennas.tcl)
$(eval $(call stamp,top_eco_last_antennas,$(addprefix flow/scripts/,eco_last_antennas.tcl eco_top_antennas.tcl \
  unique_names.tcl),top_eco_last_antennas))
$(call eco_results,dsmac)/5_route.odb: $(call eco_results,dsmac)/5_route_hold.odb $(STAMPS)/top_eco_last_antennas
	$(call orfs,dsmac,,) run RUN_LOG_NAME_STEM=eco_last_antennas ECO_IN=$< ECO_OUT=$@ $(top_eco_last_antennas)

$(TOP_DIR)/final.odb: $(call eco_results,dsmac)/5_route.odb $(STAMPS)/eco_finish
	$(call finish_eco,dsmac)
