# DC current density on the supply grids of both levels, from the currents of each level's sign-off IR analysis

PROJECT_ROOT ?= $(CURDIR)
BUILD_DIR ?= $(PROJECT_ROOT)/build
OPENROAD_EXE ?= openroad
CURRENT_LEVELS ?= dsmac_group dsmac
CURRENT_TECH_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
CURRENT_REPORT_DIR ?= $(BUILD_DIR)/reports
# A session that runs past this many seconds is stopped and counts as failed.
CURRENT_TIMEOUT ?= 1800

# A session for each level, on its final database and the ir folder of its sign-off run. Every session runs, and the
# target fails if any failed.
.PHONY: current-density
current-density:
	mkdir -p $(CURRENT_REPORT_DIR)
	status=0; \
	for level in $(CURRENT_LEVELS); do \
	  rm -f $(CURRENT_REPORT_DIR)/current_density_$$level.rpt; \
	  timeout $(CURRENT_TIMEOUT) $(OPENROAD_EXE) -python -no_splash -threads 1 -exit scripts/current_density.py \
	    --level $$level --db $(BUILD_DIR)/$$level/final.odb --ir $(BUILD_DIR)/signoff/$$level/ir \
	    --tech-lef $(CURRENT_TECH_LEF) --report $(CURRENT_REPORT_DIR)/current_density_$$level.rpt \
	    > $(CURRENT_REPORT_DIR)/current_density_$$level.log 2>&1 || status=1; \
	  tail -n 36 $(CURRENT_REPORT_DIR)/current_density_$$level.log; \
	done; \
	exit $$status
