{
  "top": "vlu",
  "files": [
    "rtl/vlu_clock_gate.sv",
    "rtl/vlu_sync.sv",
    "rtl/vlu_reset_sync.sv",
    "rtl/vlu_counter.sv",
    "rtl/vlu_sram_128x64.sv",
    "rtl/vlu_sram_32x46.sv",
    "rtl/vlu_line_buffer.sv",
    "rtl/vlu_descriptor_buffer.sv",
    "rtl/vlu_load_table.sv",
    "rtl/vlu_queue.sv",
    "rtl/vlu_addr_gen.sv",
    "rtl/vlu_request_slice.sv",
    "rtl/vlu_tracker.sv",
    "rtl/vlu_byte_rotator.sv",
    "rtl/vlu_field_gather.sv",
    "rtl/vlu_unpack_pipe.sv",
    "rtl/vlu_registers.sv",
    "rtl/vlu_register_port.sv",
    "rtl/vlu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "vclk",
      "period_ns": 1.219,
      "target_ns": 1.219
    },
    {
      "port": "cfgclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "vrst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfgrst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vlu_tb",
    "files": [
      "tb/vlu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=fields",
      "+test=strided",
      "+test=back_to_back",
      "+test=reorder",
      "+test=vclk_reset",
      "+test=cfgclk_reset",
      "+test=registers",
      "+test=workload",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vlu_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/vlu.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
