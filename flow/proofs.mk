# Formal checks of the final netlists

PROOF_DIR ?= $(BUILD_DIR)/proofs

# Scan inputs in functional mode, on both levels
# Both levels always run, and the target fails if either fails.
.PHONY: scan-func-proof
scan-func-proof: $(FLAT_GROUP_NETLIST) $(FLAT_TOP_NETLIST)
	status=0; \
	$(PYTHON_EXE) scripts/scan_func_proof.py --top dsmac_group --netlist $(FLAT_GROUP_NETLIST) \
	  --out $(PROOF_DIR)/scan_func_dsmac_group || status=1; \
	$(PYTHON_EXE) scripts/scan_func_proof.py --top dsmac --netlist $(FLAT_TOP_NETLIST) --netlist $(FLAT_GROUP_NETLIST) \
	  --out $(PROOF_DIR)/scan_func_dsmac || status=1; \
	exit $$status

# Synchronizer stages in shift mode, on both levels
# The partition's hold false path names the stages, and each level ties its own case analysis.
.PHONY: scan-shift-proof
scan-shift-proof: $(FLAT_GROUP_NETLIST) $(FLAT_TOP_NETLIST)
	status=0; \
	$(PYTHON_EXE) scripts/scan_func_proof.py --mode shift --top dsmac_group --netlist $(FLAT_GROUP_NETLIST) \
	  --constraints constraints/dsmac_group_shift.sdc --out $(PROOF_DIR)/scan_shift_dsmac_group || status=1; \
	$(PYTHON_EXE) scripts/scan_func_proof.py --mode shift --top dsmac \
	  --netlist $(FLAT_TOP_NETLIST) --netlist $(FLAT_GROUP_NETLIST) --constraints constraints/dsmac_shift.sdc \
	  --exceptions constraints/dsmac_group_shift.sdc --out $(PROOF_DIR)/scan_shift_dsmac || status=1; \
	exit $$status

# Run with the other project reports
project-reports: scan-shift-proof
