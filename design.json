{
  "top": "dcu",
  "files": [
    "rtl/dcu_pkg.sv",
    "rtl/dcu_sync.sv",
    "rtl/dcu_clock_gate.sv",
    "rtl/dcu_clock_mux.sv",
    "rtl/dcu_clocks.sv",
    "rtl/dcu_sram_256x32.sv",
    "rtl/dcu_sram_512x32.sv",
    "rtl/dcu_tlb.sv",
    "rtl/dcu_walker.sv",
    "rtl/dcu_request.sv",
    "rtl/dcu_axi.sv",
    "rtl/dcu_fifo.sv",
    "rtl/dcu_blend.sv",
    "rtl/dcu_timing.sv",
    "rtl/dcu_crc.sv",
    "rtl/dcu_pixel_out.sv",
    "rtl/dcu_event_counter.sv",
    "rtl/dcu_ring_node.sv",
    "rtl/dcu_ring_registers.sv",
    "rtl/dcu_ring_video.sv",
    "rtl/dcu_ring.sv",
    "rtl/dcu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_fetch",
      "period_ns": 11.337,
      "target_ns": 11.337
    },
    {
      "port": "clk_ring",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_video_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dcu_tb",
    "files": [
      "tb/dcu_tb_pkg.sv",
      "tb/axi_memory.sv",
      "tb/ring_master.sv",
      "tb/pixel_checker.sv",
      "tb/dcu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/images.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=wrap",
      "+test=flip",
      "+test=reset",
      "+test=phase",
      "+test=fault",
      "+test=crc",
      "+test=late",
      "+test=rewalk",
      "+test=overlay_off",
      "+test=test_mode"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dcu_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/dcu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pair_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}