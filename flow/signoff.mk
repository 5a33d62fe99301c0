# Sign-off and release runs of both levels (make signoff, make release)

# Each level's sign-off runs again when its databases or a source it judges
# change (the committed files but the records and documents), so that a
# build driven in several make calls does not repeat a run that passed.
# --record writes the run's figures into runs/signoff.csv, for the commit
# that follows the run (CI does not record).
SIGNOFF_FLAGS ?= --record
# Outside a git checkout the list names a file that does not exist, and the
# stamp fails.
SIGNOFF_SOURCES = $(or $(filter-out runs/% doc/% README.md,$(shell git ls-files 2>/dev/null)),no-git-checkout)
$(eval $(call stamp,signoff_sources,$(SIGNOFF_SOURCES)))
.PHONY: signoff-group signoff-top release-group release-top
signoff-group: $(BUILD_DIR)/signoff/dsmac_group.pass
signoff-top: $(BUILD_DIR)/signoff/dsmac.pass

$(BUILD_DIR)/signoff/dsmac_group.pass: $(GROUP_DIR)/final.odb $(GROUP_DIR)/views/dsmac_group.lef $(STAMPS)/signoff_sources
	rm -f $@
	signoff run signoff/dsmac_group.toml $(SIGNOFF_FLAGS) -j $(JOBS) --out build/signoff/dsmac_group
	touch $@

$(BUILD_DIR)/signoff/dsmac.pass: $(BUILD_DIR)/signoff/dsmac_group.pass $(TOP_DIR)/final.odb $(STAMPS)/signoff_sources
	rm -f $@
	signoff run signoff/dsmac.toml $(SIGNOFF_FLAGS) -j $(JOBS) --out build/signoff/dsmac
	touch $@

# Release bars at both levels, on the databases that make signoff built and
# after its runs passed. A release compares its figures with the record that
# the sign-off runs wrote, and may not write it (signoff stops with SIGNOFF
# ERROR on --release --record).
.PHONY: release
release: release-group release-top
release-group: $(BUILD_DIR)/signoff/dsmac_group.pass
	signoff run signoff/dsmac_group.toml --release -j $(JOBS) --out build/signoff/release_dsmac_group
release-top: $(BUILD_DIR)/signoff/dsmac.pass
	signoff run signoff/dsmac.toml --release -j $(JOBS) --out build/signoff/release_dsmac
