{
  "top": "dsmac",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_1p_256x32.sv",
    "rtl/common/sram_1p_256x64.sv",
    "rtl/common/sram_1p_512x16.sv",
    "rtl/common/sram_1p_512x64.sv",
    "rtl/common/sram_2p_512x32.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/group/aes_core.sv",
    "rtl/group/aes_inverse_mix_column.sv",
    "rtl/group/aes_inverse_sbox.sv",
    "rtl/group/aes_key_step.sv",
    "rtl/group/aes_mix_column.sv",
    "rtl/group/aes_sbox.sv",
    "rtl/group/block_queue.sv",
    "rtl/group/bpi_channel_state.sv",
    "rtl/group/bpi_decrypt.sv",
    "rtl/group/buffer_reader.sv",
    "rtl/group/buffer_writer.sv",
    "rtl/group/crc32_step.sv",
    "rtl/group/deframer.sv",
    "rtl/group/des_core.sv",
    "rtl/group/des_sbox.sv",
    "rtl/group/dsmac_group.sv",
    "rtl/group/frame_output.sv",
    "rtl/group/group_config.sv",
    "rtl/group/ingest.sv",
    "rtl/top/dsmac.sv",
    "rtl/top/dsmac_buffer.sv",
    "rtl/top/dsmac_config_bridge.sv",
    "rtl/top/dsmac_counters.sv",
    "rtl/top/dsmac_descriptor_arbiter.sv",
    "rtl/top/dsmac_fifo.sv",
    "rtl/top/dsmac_frame_queue.sv",
    "rtl/top/dsmac_input_buffer.sv",
    "rtl/top/dsmac_page_pool.sv",
    "rtl/top/dsmac_registers.sv",
    "rtl/top/dsmac_release.sv",
    "rtl/top/dsmac_stream_out.sv",
    "rtl/top/dsmac_writer.sv",
    "rtl/top/reseq.sv",
    "rtl/top/reseq_lookup.sv",
    "rtl/top/reseq_timebase.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "grp0_clk",
      "period_ns": 17.98,
      "target_ns": 17.98
    },
    {
      "port": "grp1_clk",
      "period_ns": 17.98,
      "target_ns": 17.98
    },
    {
      "port": "grp2_clk",
      "period_ns": 17.98,
      "target_ns": 17.98
    },
    {
      "port": "grp3_clk",
      "period_ns": 17.98,
      "target_ns": 17.98
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "grp0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "grp1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "grp2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "grp3_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dsmac_tb",
    "files": [
      "tb/dsmac_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload",
      "+case=errors",
      "+case=sequence",
      "+case=reset_core",
      "+case=reset_group",
      "+case=backpressure",
      "+case=pages",
      "+case=keys",
      "+case=latency",
      "+case=registers",
      "+case=scan_clock +scan_clock"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/top.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "dsmac_group"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/dsmac/config.mk",
    "sdc": [
      "constraints/dsmac_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_stream_words_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
