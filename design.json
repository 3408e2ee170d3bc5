{
  "top": "feeder_top",
  "files": [
    "rtl/common/feeder_pkg.sv",
    "rtl/part/engine_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/common/sram_64x256.sv",
    "rtl/common/regfile_64x64.sv",
    "rtl/common/regfile_128x64.sv",
    "rtl/part/link_receiver.sv",
    "rtl/part/context_manager.sv",
    "rtl/part/fetch_unit.sv",
    "rtl/part/symbol_loop.sv",
    "rtl/part/symbol_post.sv",
    "rtl/part/decode_engine.sv",
    "rtl/part/dequantize.sv",
    "rtl/part/block_out.sv",
    "rtl/part/decode_part.sv",
    "rtl/top/reset_control.sv",
    "rtl/top/ingress_stage.sv",
    "rtl/top/descriptor_queue.sv",
    "rtl/top/tag_map.sv",
    "rtl/top/ring_accounting.sv",
    "rtl/top/decoder_choice.sv",
    "rtl/top/scheduler.sv",
    "rtl/top/link_stage.sv",
    "rtl/top/scan_ports.sv",
    "rtl/top/tensor_writer_arbiter.sv",
    "rtl/top/tensor_writer_link.sv",
    "rtl/top/tensor_writer.sv",
    "rtl/top/feeder_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "feeder_tb",
    "files": [
      "tb/cells/ICGx1_ASAP7_75t_L.sv",
      "tb/feeder_tb_pkg.sv",
      "tb/ready_pattern.sv",
      "tb/feeder_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=sparse",
      "+test=errors",
      "+test=queue_full",
      "+test=queue_abort",
      "+test=out_of_order",
      "+test=reset",
      "+test=backpressure",
      "+test=quant_reload",
      "+test=long_codes",
      "+test=reset +seed=3",
      "+test=backpressure +seed=4"
    ],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 15
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "decode_part",
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/feeder_top.mk",
    "sdc": [
      "constraints/feeder_top.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
