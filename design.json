{
  "top": "icecap_me",
  "files": [
    "rtl/icecap_sync.sv",
    "rtl/icecap_reset_sync.sv",
    "rtl/icecap_clock_gate.sv",
    "rtl/icecap_sram.sv",
    "rtl/icecap_pixel_fifo.sv",
    "rtl/icecap_registers.sv",
    "rtl/icecap_line_counter.sv",
    "rtl/icecap_ring.sv",
    "rtl/icecap_decimator.sv",
    "rtl/icecap_row_writer.sv",
    "rtl/icecap_reference_reader.sv",
    "rtl/icecap_coarse_window.sv",
    "rtl/icecap_coarse_sad.sv",
    "rtl/icecap_coarse.sv",
    "rtl/icecap_patch_fetch.sv",
    "rtl/icecap_refine.sv",
    "rtl/icecap_vector_out.sv",
    "rtl/icecap_axi_master.sv",
    "rtl/icecap_me.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 13.33,
      "target_ns": 13.33
    },
    {
      "port": "reg_clk",
      "period_ns": 26.66,
      "target_ns": 26.66
    },
    {
      "port": "pix_clk",
      "period_ns": 39.68,
      "target_ns": 39.68
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "pix_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "icecap_me_tb",
    "files": [
      "tb/icecap_me_model.sv",
      "tb/icecap_fabric.sv",
      "tb/icecap_stream_checker.sv",
      "tb/icecap_axil_master.sv",
      "tb/icecap_pixel_source.sv",
      "tb/icecap_scoreboard.sv",
      "tb/icecap_me_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=still_stalls",
      "+test=errors",
      "+test=edges",
      "+test=resets",
      "+test=reset_sweep +verilator+rand+reset+2 +verilator+seed+1",
      "+test=config",
      "+test=registers",
      "+test=overlap",
      "+test=cut_frame",
      "+test=write_hold"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/icecap_me_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/icecap_me/setup.tcl",
    "sdc": [
      "constraints/icecap_me.sdc"
    ]
  },
  "goal": {
    "figure": "bench_row_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
