{
  "top": "readout_slice",
  "files": [
    "build/eco/source/rtl/readout_pkg.sv",
    "build/eco/source/rtl/sync_bits.sv",
    "build/eco/source/rtl/clock_gate.sv",
    "build/eco/source/rtl/clock_controller.sv",
    "build/eco/source/rtl/test_clock_select.sv",
    "build/eco/source/rtl/reset_synchronizer.sv",
    "build/eco/source/rtl/fifo_ram.sv",
    "build/eco/source/rtl/table_ram.sv",
    "build/eco/source/rtl/bank_ram.sv",
    "build/eco/source/rtl/hsiao_encode.sv",
    "build/eco/source/rtl/hsiao_decode.sv",
    "build/eco/source/rtl/bond_receiver.sv",
    "build/eco/source/rtl/crossing_fifo.sv",
    "build/eco/source/rtl/defect_walker.sv",
    "build/eco/source/rtl/frame_banks.sv",
    "build/eco/source/rtl/transpose_correct.sv",
    "build/eco/source/rtl/raster_output.sv",
    "build/eco/source/rtl/apb_registers.sv",
    "build/eco/source/rtl/pixel_registers.sv",
    "build/eco/source/rtl/readout_slice.sv"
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
      "build/eco/source/model/readout_model.sv",
      "build/eco/source/tb/readout_slice_tb.sv"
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
  "model": "build/eco/source/model/readout_model.sv",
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
