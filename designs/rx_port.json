{
  "top": "rx_port",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/lane_delay.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sync_cell.sv",
    "rtl/rx_port/rx_bank_queue.sv",
    "rtl/rx_port/rx_capture.sv",
    "rtl/rx_port/rx_crc.sv",
    "rtl/rx_port/rx_deframer.sv",
    "rtl/rx_port/rx_events.sv",
    "rtl/rx_port/rx_fifo_clear.sv",
    "rtl/rx_port/rx_fifo_read.sv",
    "rtl/rx_port/rx_fifo_storage.sv",
    "rtl/rx_port/rx_fifo_write.sv",
    "rtl/rx_port/rx_queues.sv",
    "rtl/rx_port/rx_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sgu_tb",
    "files": [
      "rtl/top/bank_ram.sv",
      "rtl/top/completion_state.sv",
      "rtl/top/diff_ram.sv",
      "rtl/top/event_counters.sv",
      "rtl/top/link_output.sv",
      "rtl/top/register_port.sv",
      "rtl/top/reorder_banks.sv",
      "rtl/top/round_scheduler.sv",
      "rtl/top/shard_crossbar.sv",
      "rtl/top/time_difference.sv",
      "rtl/top/write_allocator.sv",
      "rtl/top/write_crossbar.sv",
      "rtl/top/sgu_top.sv",
      "sim/fakeram7_256x32.sv",
      "sim/fakeram_32x46.sv",
      "tb/lane_driver.sv",
      "tb/sgu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_port0",
    "plusargs": [
      "+test=workload +seed=1 +verilator+quiet",
      "+test=back_to_back +seed=2 +verilator+quiet",
      "+test=frame_errors +seed=3 +verilator+quiet",
      "+test=review +seed=4 +verilator+quiet",
      "+test=stall +seed=5 +verilator+quiet",
      "+test=erasure +seed=6 +verilator+quiet",
      "+test=reset_core +seed=7 +verilator+quiet",
      "+test=reset_rx +seed=8 +verilator+quiet",
      "+test=reset_cfg +seed=9 +verilator+quiet",
      "+test=reset_min +seed=10 +verilator+quiet",
      "+test=registers +seed=11 +verilator+quiet",
      "+test=counting +seed=12 +verilator+quiet"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/sgu_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rx_port.sdc"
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