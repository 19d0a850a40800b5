{
  "top": "readout_slice",
  "files": [
    "build/spare/source/rtl/readout_pkg.sv",
    "build/spare/source/rtl/sync_bits.sv",
    "build/spare/source/rtl/sync_bits_clear.sv",
    "build/spare/source/rtl/clock_gate.sv",
    "build/spare/source/rtl/clock_controller.sv",
    "build/spare/source/rtl/test_clock_select.sv",
    "build/spare/source/rtl/reset_synchronizer.sv",
    "build/spare/source/rtl/scan_clock_gate.sv",
    "build/spare/source/rtl/fifo_ram.sv",
    "build/spare/source/rtl/table_ram.sv",
    "build/spare/source/rtl/bank_ram.sv",
    "build/spare/source/rtl/hsiao_encode.sv",
    "build/spare/source/rtl/hsiao_decode.sv",
    "build/spare/source/rtl/bond_receiver.sv",
    "build/spare/source/rtl/crossing_fifo.sv",
    "build/spare/source/rtl/defect_walker.sv",
    "build/spare/source/rtl/frame_banks.sv",
    "build/spare/source/rtl/transpose_correct.sv",
    "build/spare/source/rtl/raster_output.sv",
    "build/spare/source/rtl/revision_code.sv",
    "build/spare/source/rtl/apb_registers.sv",
    "build/spare/source/rtl/pixel_registers.sv",
    "build/spare/source/rtl/readout_slice.sv"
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
      "build/spare/source/model/readout_model.sv",
      "build/spare/source/tb/readout_slice_tb.sv"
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
      "+test=test_modes",
      "+test=corrected_count"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/spare/source/model/readout_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_2048x39",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/spare/config.mk",
    "sdc": [
      "constraints/spare/func.sdc"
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
