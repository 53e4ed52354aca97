{
  "top": "csirx_port",
  "files": [
    "rtl/csirx_pkg.sv",
    "rtl/csirx_sync_cell.sv",
    "rtl/csirx_reset_sync.sv",
    "rtl/csirx_clock_mux.sv",
    "rtl/csirx_clock_gate.sv",
    "rtl/csirx_elastic_buffer.sv",
    "rtl/csirx_lane_rx.sv",
    "rtl/csirx_deskew_merge.sv",
    "rtl/csirx_header_ecc.sv",
    "rtl/csirx_crc16.sv",
    "rtl/csirx_packet.sv",
    "rtl/csirx_unpack.sv",
    "rtl/csirx_chirp_ram.sv",
    "rtl/csirx_chirp_buffer.sv",
    "rtl/csirx_delay_ram.sv",
    "rtl/csirx_delay_line.sv",
    "rtl/csirx_twiddle_rom.sv",
    "rtl/csirx_butterfly.sv",
    "rtl/csirx_twiddle_multiplier.sv",
    "rtl/csirx_fft.sv",
    "rtl/csirx_fft_array.sv",
    "rtl/csirx_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "lane0_byte_clk",
      "period_ns": 17.776,
      "target_ns": 8.888
    },
    {
      "port": "lane1_byte_clk",
      "period_ns": 17.776,
      "target_ns": 8.888
    },
    {
      "port": "lane2_byte_clk",
      "period_ns": 17.776,
      "target_ns": 8.888
    },
    {
      "port": "lane3_byte_clk",
      "period_ns": 17.776,
      "target_ns": 8.888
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
  "bench": {
    "top": "evreux_csirx_tb",
    "instance": "dut.u_port0",
    "files": [
      "rtl/csirx_event_counter.sv",
      "rtl/csirx_port_status.sv",
      "rtl/csirx_core_regs.sv",
      "rtl/csirx_axi_regs.sv",
      "rtl/csirx_port_edge.sv",
      "rtl/csirx_bank_ram.sv",
      "rtl/csirx_bank_set.sv",
      "rtl/csirx_read_select.sv",
      "rtl/csirx_read_port.sv",
      "rtl/evreux_csirx.sv",
      "tb/csirx_tb_pkg.sv",
      "tb/evreux_csirx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=errors",
      "+test=lanes",
      "+test=dsp",
      "+test=overrun",
      "+test=resets",
      "+test=registers",
      "+test=reset_sweep",
      "+test=trail",
      "+test=slow_lanes",
      "+test=numbering",
      "+test=late_reader"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/csirx_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_64x32_c2"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/csirx_port.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
