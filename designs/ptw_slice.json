{
  "top": "ptw_slice",
  "files": [
    "rtl/ptw_pkg.sv",
    "rtl/ptw_clock_gate.sv",
    "rtl/ptw_ram.sv",
    "rtl/ptw_regfile.sv",
    "rtl/ptw_slice.sv",
    "rtl/ptw_slice_batch.sv",
    "rtl/ptw_slice_line_buffer.sv",
    "rtl/ptw_slice_scheduler.sv",
    "rtl/ptw_slice_step.sv",
    "rtl/ptw_slice_walk_cache.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ptw_tb",
    "files": [
      "rtl/ptw_control.sv",
      "rtl/ptw_control_fault.sv",
      "rtl/ptw_reset_sync.sv",
      "rtl/ptw_ring_node.sv",
      "rtl/ptw_sync.sv",
      "rtl/ptw_top.sv",
      "rtl/ptw_top_arbiter.sv",
      "rtl/ptw_top_done.sv",
      "rtl/ptw_top_fifo.sv",
      "rtl/ptw_top_fill.sv",
      "rtl/ptw_top_intake.sv",
      "rtl/ptw_top_leaf.sv",
      "rtl/ptw_top_pass.sv",
      "rtl/ptw_top_ports.sv",
      "rtl/ptw_top_reads.sv",
      "rtl/ptw_top_return.sv",
      "model/ptw_ref_model.sv",
      "tb/ptw_tb_env.sv",
      "tb/ptw_tb_ports.sv",
      "tb/ptw_tb_l2.sv",
      "tb/ptw_tb_ring.sv",
      "tb/ptw_tb_pass.sv",
      "tb/ptw_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=full_load +seed=1",
      "+test=partial_load +seed=2",
      "+test=idle +seed=3",
      "+test=stream +seed=4",
      "+test=batching +seed=5",
      "+test=caches +seed=6",
      "+test=flush +seed=7",
      "+test=core_reset +seed=8",
      "+test=ring_reset +seed=9",
      "+test=faults +seed=10",
      "+test=registers +seed=11",
      "+test=two_heads +seed=12"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice_nw"
  },
  "spec": "doc/spec.rst",
  "model": "model/ptw_ref_model.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_64x28",
    "fakeram7_64x256",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
