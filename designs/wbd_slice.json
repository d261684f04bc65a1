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
  "bench": null,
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
