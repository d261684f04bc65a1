{
  "top": "wbd_slice",
  "files": [
    "rtl/common/wbd_pkg.sv",
    "rtl/common/wbd_clock_gate.v",
    "rtl/slice/wbd_aligner.v",
    "rtl/slice/wbd_decode.v",
    "rtl/slice/wbd_deliver.v",
    "rtl/slice/wbd_expand.v",
    "rtl/slice/wbd_fifo.v",
    "rtl/slice/wbd_mask_table.v",
    "rtl/slice/wbd_slice.v",
    "rtl/slice/wbd_slice_back.v",
    "rtl/slice/wbd_slice_cmd.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "wbd_tb",
    "files": [
      "rtl/top/wbd.v",
      "rtl/top/wbd_cmd_queue.v",
      "rtl/top/wbd_config.v",
      "rtl/top/wbd_crossbar.v",
      "rtl/top/wbd_desc_port.v",
      "rtl/top/wbd_fetch.v",
      "rtl/top/wbd_fill_port.v",
      "rtl/top/wbd_interlock.v",
      "rtl/top/wbd_reset.v",
      "rtl/top/wbd_status.v",
      "rtl/top/wbd_store.v",
      "tb/wbd_tb_pkg.sv",
      "tb/wbd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "instance": "dut.u_slice_0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=extract",
      "+test=reset +verilator+rand+reset+2 +verilator+seed+5 +verilator+noassert",
      "+test=interlock",
      "+test=errors",
      "+test=credits",
      "+test=status",
      "+test=tables",
      "+test=lanes",
      "+test=random +seed=7",
      "+test=golden"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/wbd_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/wbd_slice/func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}