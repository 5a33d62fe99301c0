# Project checks that the sign-off command does not make

.PHONY: xprop ir-split

# Four-state reset simulation of the top
xprop:
	$(PYTHON_EXE) tests/xprop/run.py --out $(BUILD_DIR)/xprop

# IR drop of both levels against their shares of the limit
IR_THREADS ?= 2
GROUP_FINAL ?= $(BUILD_DIR)/dsmac_group/final
TOP_FINAL ?= $(BUILD_DIR)/dsmac/final
GROUP_FINAL_SPEF ?= $(GROUP_FINAL).spef
TOP_FINAL_SPEF ?= $(TOP_FINAL).spef
GROUP_VIEW ?= $(BUILD_DIR)/dsmac_group/views/dsmac_group_typ.lib

ir-split:
	$(PYTHON_EXE) scripts/ir_split.py \
	  --partition-odb $(GROUP_FINAL).odb --partition-sdc $(GROUP_FINAL).sdc \
	  $(if $(GROUP_FINAL_SPEF),--partition-spef $(GROUP_FINAL_SPEF)) \
	  --top-odb $(TOP_FINAL).odb --top-sdc $(TOP_FINAL).sdc \
	  $(if $(TOP_FINAL_SPEF),--top-spef $(TOP_FINAL_SPEF)) --top-view $(GROUP_VIEW) \
	  --out $(BUILD_DIR)/ir_split --threads $(IR_THREADS)
