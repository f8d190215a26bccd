{
  "top": "malabo_roi",
  "files": [
    "rtl/roi_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/tile/roi_tile_config.sv",
    "rtl/tile/roi_tile_slots.sv",
    "rtl/tile/roi_tile_compare.sv",
    "rtl/tile/roi_tile_queue.sv",
    "rtl/tile/roi_tile_product.sv",
    "rtl/tile/roi_tile_window.sv",
    "rtl/tile/roi_tile_back.sv",
    "rtl/tile/roi_tile_back_config.sv",
    "rtl/tile/roi_tile_fifo.sv",
    "rtl/tile/roi_tile.sv",
    "rtl/top/beat_intake.sv",
    "rtl/top/broadcast_select.sv",
    "rtl/top/broadcast_register.sv",
    "rtl/top/broadcast_sequencer.sv",
    "rtl/top/config_queue.sv",
    "rtl/top/crossing_control.sv",
    "rtl/top/error_flags.sv",
    "rtl/top/inner_packer.sv",
    "rtl/top/inner_ram.sv",
    "rtl/top/input_registers.sv",
    "rtl/top/load_bus.sv",
    "rtl/top/load_row_register.sv",
    "rtl/top/load_sequencer.sv",
    "rtl/top/merge_column.sv",
    "rtl/top/merge_grant.sv",
    "rtl/top/outer_ram.sv",
    "rtl/top/outer_writer.sv",
    "rtl/top/output_queue.sv",
    "rtl/top/stall_register.sv",
    "rtl/top/malabo_roi.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.891,
      "target_ns": 0.891
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "malabo_roi_tb",
    "files": [
      "tb/malabo_roi_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=config",
      "+test=errors",
      "+test=ring",
      "+test=early",
      "+test=resets",
      "+test=edges",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=burst"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/roi_model.py",
  "macros": [
    {
      "name": "fakeregfile_128x64",
      "model": "rtl/macros/fakeregfile_128x64.sv"
    },
    {
      "name": "fakeregfile_32x46",
      "model": "rtl/macros/fakeregfile_32x46.sv"
    },
    {
      "name": "roi_tile"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/malabo_roi.tcl",
    "sdc": [
      "constraints/malabo_roi.sdc",
      "constraints/malabo_roi_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_crossing",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
