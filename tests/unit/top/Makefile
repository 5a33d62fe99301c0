# Unit testbenches of the top, run with Verilator against the PDK's functional SRAM and cell models

REPO := $(abspath ../../..)
BUILD_DIR ?= $(REPO)/build/unit/top
SEED ?= 1
# A hung bench fails after ten minutes rather than holding CI
BENCH_TIMEOUT ?= 600
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref

MODELS := \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

COMMON := $(REPO)/rtl/common
TOP := $(REPO)/rtl/top

BUFFER_RTL := \
  $(COMMON)/sram_1p_512x64.sv \
  $(COMMON)/sram_1p_256x64.sv \
  $(TOP)/dsmac_fifo.sv \
  $(TOP)/dsmac_input_buffer.sv \
  $(TOP)/dsmac_writer.sv \
  $(TOP)/dsmac_page_pool.sv \
  $(TOP)/dsmac_frame_queue.sv \
  $(TOP)/dsmac_descriptor_arbiter.sv \
  $(TOP)/dsmac_release.sv \
  $(TOP)/dsmac_stream_out.sv \
  $(TOP)/dsmac_buffer.sv

REGISTERS_RTL := \
  $(TOP)/dsmac_registers.sv \
  $(TOP)/dsmac_config_bridge.sv \
  $(TOP)/dsmac_counters.sv

# Full top for the ctl sampling bench, from the design's file list. TOP_RTL puts another dsmac.sv in its place,
# built in a folder of its own so that the two builds never stand in for each other.
PYTHON ?= python3
TOP_RTL ?= $(TOP)/dsmac.sv
DESIGN_FILES := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(REPO)/design.json)
DSMAC_RTL := $(patsubst $(TOP)/dsmac.sv,$(abspath $(TOP_RTL)),$(addprefix $(REPO)/,$(DESIGN_FILES)))
OTHER_TOP := $(if $(filter $(TOP)/dsmac.sv,$(abspath $(TOP_RTL))),,_$(notdir $(basename $(TOP_RTL))))
CTL_SAMPLING_DIR := $(BUILD_DIR)/ctl_sampling$(OTHER_TOP)

DSMAC_MODELS := \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

VERILATOR_FLAGS := --binary --timing --assert -Wno-fatal -Wno-TIMESCALEMOD -DFUNCTIONAL \
  --x-assign unique --x-initial unique -j 2

.PHONY: all buffer registers ctl_sampling models

all: buffer registers ctl_sampling

# Without the kit models nothing can be built, and that must fail rather than pass
models:
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }
	@for f in $(sort $(MODELS) $(DSMAC_MODELS)); do test -f $$f || { echo "missing $$f"; exit 1; }; done

$(BUILD_DIR)/buffer/Vtb_buffer: tb_buffer.sv $(BUFFER_RTL) | models
	mkdir -p $(BUILD_DIR)/buffer
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD_DIR)/buffer --top-module tb_buffer tb_buffer.sv $(BUFFER_RTL) $(MODELS)

$(BUILD_DIR)/registers/Vtb_registers: tb_registers.sv $(REGISTERS_RTL)
	mkdir -p $(BUILD_DIR)/registers
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD_DIR)/registers --top-module tb_registers tb_registers.sv $(REGISTERS_RTL)

$(CTL_SAMPLING_DIR)/Vtb_ctl_sampling: tb_ctl_sampling.sv ctl_sampling_probe.sv $(DSMAC_RTL) | models
	@test -n "$(firstword $(DESIGN_FILES))" || { echo "no file list read from $(REPO)/design.json"; exit 1; }
	mkdir -p $(CTL_SAMPLING_DIR)
	verilator $(VERILATOR_FLAGS) --Mdir $(CTL_SAMPLING_DIR) --top-module tb_ctl_sampling tb_ctl_sampling.sv \
	  ctl_sampling_probe.sv $(DSMAC_RTL) $(DSMAC_MODELS)

buffer: $(BUILD_DIR)/buffer/Vtb_buffer
	timeout $(BENCH_TIMEOUT) $< +verilator+seed+$(SEED) +verilator+rand+reset+2

registers: $(BUILD_DIR)/registers/Vtb_registers
	timeout $(BENCH_TIMEOUT) $< +verilator+seed+$(SEED) +verilator+rand+reset+2

# A crash or a time-out has no verdict line of its own
ctl_sampling: $(CTL_SAMPLING_DIR)/Vtb_ctl_sampling
	timeout $(BENCH_TIMEOUT) $< +verilator+seed+$(SEED) +verilator+rand+reset+2 || \
	  { status=$$?; echo "tb_ctl_sampling FAIL: exit status $$status"; exit 1; }
