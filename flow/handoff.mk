# Hand-off to chip integration

# The hand-off is taken from the final results as they stand. None of its
# rules names a database of the flow as a prerequisite, because make would
# then rebuild the ECO chain whenever one of its script stamps moved. make
# signoff has built every input by the time it gets here, and content stamps
# decide what is written again.
HANDOFF_DIR = $(BUILD_DIR)/handoff
HANDOFF_CORNERS = slow typ fast
GROUP_HANDOFF_INPUTS = $(addprefix $(GROUP_DIR)/,final.odb final.gds views/dsmac_group.lef \
  $(foreach corner,$(HANDOFF_CORNERS),final_$(corner).spef views/dsmac_group_$(corner).lib views/view_$(corner).sdc \
    views/dsmac_group_shift_$(corner).lib))
TOP_HANDOFF_INPUTS = $(addprefix $(TOP_DIR)/,final.odb final.gds final.sdc)
GRAY_REPORTS = $(FLAT_REPORT_DIR)/gray_slow.rpt $(FLAT_REPORT_DIR)/gray_fast.rpt
HANDOFF_CORNER_NAMES = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
SIGNOFF_EXTRACTIONS = $(foreach level,dsmac_group dsmac,$(foreach corner,$(HANDOFF_CORNER_NAMES),\
  $(BUILD_DIR)/signoff/$(level)/parasitics/$(corner).spef))

.PHONY: handoff handoff-inputs handoff-files top-parasitics top-views check-lef-pins check-lib-timing \
  handoff-sdc check-handoff-sdc

# Inputs
# A Gray-bus report or a sign-off extraction older than its database describes
# another layout.
handoff-inputs:
	@missing=0; \
	for file in $(GROUP_HANDOFF_INPUTS) $(TOP_HANDOFF_INPUTS) $(GRAY_REPORTS); do \
	  test -s $$file || { echo "handoff: $$file is missing"; missing=1; }; \
	done; \
	if [ $$missing = 1 ]; then echo "handoff: make group-views, top-final and gray-report write these"; exit 1; fi
	@for report in $(GRAY_REPORTS); do \
	  grep -q '^Result: ' $$report || { echo "handoff: $$report has no result, so its run did not finish"; exit 1; }; \
	  for database in $(GROUP_DIR)/final.odb $(TOP_DIR)/final.odb; do \
	    test $$report -nt $$database || { echo "handoff: $$report is older than $$database, run make gray-report"; exit 1; }; \
	  done; \
	done
	@for spef in $(SIGNOFF_EXTRACTIONS); do \
	  level=$$(basename $$(dirname $$(dirname $$spef))); \
	  test -s $$spef || { echo "handoff: $$spef is missing, the sign-off run of $$level extracts it"; exit 1; }; \
	  test $$spef -nt $(BUILD_DIR)/$$level/final.odb || { echo "handoff: $$spef is older than the $$level database"; exit 1; }; \
	done

$(eval $(call stamp,handoff_group,$(GROUP_HANDOFF_INPUTS)))
$(eval $(call stamp,handoff_top,$(TOP_HANDOFF_INPUTS)))
$(STAMPS)/handoff_group $(STAMPS)/handoff_top: | handoff-inputs

# Top parasitics by corner, extracted as the partition's are
top-parasitics: $(TOP_DIR)/final_slow.spef

$(TOP_DIR)/final_slow.spef: $(STAMPS)/handoff_top $(STAMPS)/eco_extract
	$(call orfs,dsmac,,) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=final_extract \
	  ECO_IN=$(TOP_DIR)/final.odb ECO_SPEF=$(TOP_DIR)/final_typ.spef ECO_SPEF_SLOW=$@ ECO_SPEF_FAST=$(TOP_DIR)/final_fast.spef

# Top views, each corner from a session of its own. They time the partitions
# through the partition's views, so a new partition view writes them again.
top-views: $(TOP_DIR)/views/dsmac.lef

$(TOP_DIR)/views/dsmac.lef: $(TOP_DIR)/final_slow.spef $(STAMPS)/handoff_group $(STAMPS)/views
	mkdir -p $(TOP_DIR)/views
	$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call orfs,dsmac,,) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/write_views.tcl \
	    RUN_LOG_NAME_STEM=views_$(corner) VIEW_CORNER=$(corner) VIEW_DIR=$(TOP_DIR)/views \
	    VIEW_ODB=$(TOP_DIR)/final.odb VIEW_SDC=$(TOP_DIR)/final.sdc VIEW_SPEF=$(TOP_DIR)/final_$(corner).spef &&) true

# Netlists
# Written from the final databases with every cell, so that each SPEF finds
# the antenna diodes it routes through.
$(HANDOFF_DIR)/dsmac_group/dsmac_group.v: $(STAMPS)/handoff_group
	mkdir -p $(@D)
	$(OPENROAD_EXE) -no_splash -threads 1 -exit <(echo "read_db $(GROUP_DIR)/final.odb; write_verilog $@")

$(HANDOFF_DIR)/dsmac/dsmac.v: $(STAMPS)/handoff_top
	mkdir -p $(@D)
	$(OPENROAD_EXE) -no_splash -threads 1 -exit <(echo "read_db $(TOP_DIR)/final.odb; write_verilog $@")

# Hand-off folder
# The partition views are the ones the top is built and judged with: the
# functional ones everywhere, the shift ones (dsmac_group_shift_*.lib) in the
# top's shift round, where they carry the checks at the scan_clk pin.
# The constraints are not copied: the committed sets source sign-off's SDC
# procedures and read the layout's clock arrivals, which no timer outside
# this build can do. handoff-sdc writes them resolved, and a copy left by an
# earlier hand-off is removed here.
handoff-files: $(STAMPS)/handoff_group top-views $(HANDOFF_DIR)/dsmac_group/dsmac_group.v $(HANDOFF_DIR)/dsmac/dsmac.v
	rm -rf $(HANDOFF_DIR)/MANIFEST.tsv $(HANDOFF_DIR)/checks
	rm -f $(foreach level,dsmac_group dsmac,$(foreach mode,$(HANDOFF_SDC_MODES),$(HANDOFF_DIR)/$(level)/$(level)_$(mode).sdc))
	mkdir -p $(HANDOFF_DIR)/dsmac_group $(HANDOFF_DIR)/dsmac $(HANDOFF_DIR)/reports $(HANDOFF_DIR)/checks
	cp $(GROUP_DIR)/views/dsmac_group.lef $(foreach corner,$(HANDOFF_CORNERS),$(GROUP_DIR)/views/dsmac_group_$(corner).lib \
	  $(GROUP_DIR)/views/dsmac_group_shift_$(corner).lib) $(HANDOFF_DIR)/dsmac_group/
	cp $(GROUP_DIR)/final.gds $(HANDOFF_DIR)/dsmac_group/dsmac_group.gds
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(GROUP_DIR)/final_$$corner.spef $(HANDOFF_DIR)/dsmac_group/dsmac_group_$$corner.spef; done
	cp $(TOP_DIR)/views/dsmac.lef $(foreach corner,$(HANDOFF_CORNERS),$(TOP_DIR)/views/dsmac_$(corner).lib) $(HANDOFF_DIR)/dsmac/
	cp $(TOP_DIR)/final.gds $(HANDOFF_DIR)/dsmac/dsmac.gds
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(TOP_DIR)/final_$$corner.spef $(HANDOFF_DIR)/dsmac/dsmac_$$corner.spef; done
	cp $(GRAY_REPORTS) $(HANDOFF_DIR)/reports/

# Pins of each abstract against the database it was written from
LEF_CHECK_LEVELS ?= dsmac_group dsmac
LEF_CHECK_DIR ?= $(HANDOFF_DIR)
level_dir = $(if $(filter dsmac_group,$(1)),$(GROUP_DIR),$(TOP_DIR))
check-lef-pins: handoff-files
	status=0; \
	$(foreach level,$(LEF_CHECK_LEVELS),\
	  $(OPENROAD_EXE) -python -no_splash -threads 1 -exit scripts/check_lef_pins.py \
	    --lef $(LEF_CHECK_DIR)/$(level)/$(level).lef --odb $(call level_dir,$(level))/final.odb \
	    > $(HANDOFF_DIR)/checks/lef_pins_$(level).log 2>&1 || status=1; \
	  grep '^check_lef_pins' $(HANDOFF_DIR)/checks/lef_pins_$(level).log || tail -n 20 $(HANDOFF_DIR)/checks/lef_pins_$(level).log;) \
	exit $$status

# Partition timing views against its netlist and parasitics, one corner a session
LIB_CHECK_CORNERS ?= $(HANDOFF_CORNERS)
LIB_CHECK_VIEW_DIR ?= $(HANDOFF_DIR)/dsmac_group
check-lib-timing: handoff-files
	status=0; \
	for corner in $(LIB_CHECK_CORNERS); do \
	  LIB_CHECK_CORNER=$$corner LIB_CHECK_VIEW=$(LIB_CHECK_VIEW_DIR)/dsmac_group_$$corner.lib \
	  LIB_CHECK_NETLIST=$(HANDOFF_DIR)/dsmac_group/dsmac_group.v \
	  LIB_CHECK_SPEF=$(HANDOFF_DIR)/dsmac_group/dsmac_group_$$corner.spef \
	  LIB_CHECK_SDC=$(GROUP_DIR)/views/view_$$corner.sdc \
	  LIB_CHECK_STDCELL_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2/lib \
	  LIB_CHECK_SRAM_DIR=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib \
	  LIB_CHECK_REPORT=$(HANDOFF_DIR)/checks/lib_timing_$$corner.rpt \
	  timeout $(STA_TIMEOUT) $(STA_EXE) -no_splash -threads $(STA_THREADS) -exit scripts/check_lib_timing.tcl \
	    > $(HANDOFF_DIR)/checks/lib_timing_$$corner.log 2>&1 || status=1; \
	  tail -n 22 $(HANDOFF_DIR)/checks/lib_timing_$$corner.log; \
	done; \
	exit $$status

# Constraints by level, mode and corner
# Every call of sign-off's SDC procedures is resolved with the clock arrivals
# that sign-off's timing reads on its own extraction of the final database,
# one session per level, mode and corner. The check times each level's netlist
# and that extraction under the source set and under the hand-off set, as
# sign-off times it (the top through the partition's views), and fails on any
# slack of an endpoint or port that moves by more than 1 ps.
HANDOFF_SDC_MODES = func shift
HANDOFF_SDC_JOBS ?= 2
HANDOFF_SDC_WORK ?= $(BUILD_DIR)/handoff_sdc
HANDOFF_SDC_FILES = $(foreach level,dsmac_group dsmac,$(foreach mode,$(HANDOFF_SDC_MODES),\
  $(foreach corner,$(HANDOFF_CORNERS),$(level)/$(level)_$(mode)_$(corner).sdc)))
handoff_sdc = $(PYTHON) scripts/handoff_sdc.py --build $(BUILD_DIR) --handoff $(HANDOFF_DIR) --work $(HANDOFF_SDC_WORK) \
  --corners $(HANDOFF_CORNERS) --sta $(STA_EXE) --jobs $(HANDOFF_SDC_JOBS) --timeout $(STA_TIMEOUT)

handoff-sdc: handoff-files
	$(handoff_sdc) generate

check-handoff-sdc: handoff-sdc
	$(handoff_sdc) check --report $(HANDOFF_DIR)/checks/handoff_sdc.rpt

# Manifest
# One line a file: its size, checksum, the target that wrote it and the
# checkout it was built from. The manifest is written last, so a hand-off
# folder without one did not pass its checks.
HANDOFF_FILES = \
  $(addprefix group-views:dsmac_group/,dsmac_group.lef $(foreach corner,$(HANDOFF_CORNERS),dsmac_group_$(corner).lib \
    dsmac_group_shift_$(corner).lib dsmac_group_$(corner).spef)) \
  group-final:dsmac_group/dsmac_group.gds \
  handoff:dsmac_group/dsmac_group.v \
  $(addprefix top-views:dsmac/,dsmac.lef $(foreach corner,$(HANDOFF_CORNERS),dsmac_$(corner).lib)) \
  $(foreach corner,$(HANDOFF_CORNERS),top-parasitics:dsmac/dsmac_$(corner).spef) \
  top-final:dsmac/dsmac.gds \
  handoff:dsmac/dsmac.v \
  $(addprefix handoff-sdc:,$(HANDOFF_SDC_FILES)) \
  gray-report:reports/gray_slow.rpt gray-report:reports/gray_fast.rpt \
  $(foreach level,$(LEF_CHECK_LEVELS),check-lef-pins:checks/lef_pins_$(level).log) \
  $(foreach corner,$(LIB_CHECK_CORNERS),check-lib-timing:checks/lib_timing_$(corner).rpt) \
  check-handoff-sdc:checks/handoff_sdc.rpt

handoff: check-lef-pins check-lib-timing check-handoff-sdc
	commit=$$(git rev-parse HEAD) || exit 1; \
	changes=$$(git status --porcelain --untracked-files=no) || exit 1; \
	if [ -n "$$changes" ]; then commit="$$commit modified"; fi; \
	printf 'file\tbytes\tsha256\ttarget\tcommit\n' > $(HANDOFF_DIR)/MANIFEST.part; \
	for entry in $(HANDOFF_FILES); do \
	  target=$${entry%%:*}; file=$${entry#*:}; \
	  test -s $(HANDOFF_DIR)/$$file || { echo "handoff: $$file is missing or empty"; exit 1; }; \
	  printf '%s\t%s\t%s\t%s\t%s\n' $$file $$(stat -c %s $(HANDOFF_DIR)/$$file) \
	    $$(sha256sum $(HANDOFF_DIR)/$$file | cut -d ' ' -f 1) $$target "$$commit" >> $(HANDOFF_DIR)/MANIFEST.part; \
	done; \
	mv $(HANDOFF_DIR)/MANIFEST.part $(HANDOFF_DIR)/MANIFEST.tsv
	@echo "handoff: $(words $(HANDOFF_FILES)) files under $(HANDOFF_DIR), listed in MANIFEST.tsv"
