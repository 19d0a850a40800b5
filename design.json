{
  "top": "readout_slice",
  "files": [
    "rtl/readout_pkg.sv",
    "rtl/sync_bits.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_controller.sv",
    "rtl/test_clock_select.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/fifo_ram.sv",
    "rtl/table_ram.sv",
    "rtl/bank_ram.sv",
    "rtl/hsiao_encode.sv",
    "rtl/hsiao_decode.sv",
    "rtl/bond_receiver.sv",
    "rtl/crossing_fifo.sv",
    "rtl/defect_walker.sv",
    "rtl/frame_banks.sv",
    "rtl/transpose_correct.sv",
    "rtl/raster_output.sv",
    "rtl/apb_registers.sv",
    "rtl/pixel_registers.sv",
    "rtl/readout_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_pix",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "clk_bond",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_pix_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_bond_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "readout_slice_tb",
    "files": [
      "model/readout_model.sv",
      "tb/readout_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=random_ready",
      "+test=dense_defects",
      "+test=table_order",
      "+test=ecc",
      "+test=parity",
      "+test=overflow",
      "+test=rows",
      "+test=resets",
      "+test=table_reload",
      "+test=test_modes"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/readout_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_2048x39",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_row_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}