{
  "top": "malabo_roi",
  "files": [
    "build/malabo_roi_metal/src/rtl/roi_pkg.sv",
    "build/malabo_roi_metal/src/rtl/common/clock_gate.sv",
    "build/malabo_roi_metal/src/rtl/tile/roi_tile_config.sv",
    "build/malabo_roi_metal/src/rtl/tile/roi_tile_slots.sv",
    "build/malabo_roi_metal/src/rtl/tile/roi_tile_compare.sv",
    "build/malabo_roi_metal/src/rtl/tile/roi_tile_queue.sv",
    "build/malabo_roi_metal/src/rtl/tile/roi_tile_product.sv",
    "build/malabo_roi_metal/src/rtl/tile/roi_tile_window.sv",
    "build/malabo_roi_metal/src/rtl/tile/roi_tile_back.sv",
    "build/malabo_roi_metal/src/rtl/tile/roi_tile_fifo.sv",
    "build/malabo_roi_metal/src/rtl/tile/roi_tile.sv",
    "build/malabo_roi_metal/src/rtl/top/beat_intake.sv",
    "build/malabo_roi_metal/src/rtl/top/broadcast_select.sv",
    "build/malabo_roi_metal/src/rtl/top/broadcast_register.sv",
    "build/malabo_roi_metal/src/rtl/top/broadcast_sequencer.sv",
    "build/malabo_roi_metal/src/rtl/top/config_queue.sv",
    "build/malabo_roi_metal/src/rtl/top/crossing_control.sv",
    "build/malabo_roi_metal/src/rtl/top/error_flags.sv",
    "build/malabo_roi_metal/src/rtl/top/inner_packer.sv",
    "build/malabo_roi_metal/src/rtl/top/inner_ram.sv",
    "build/malabo_roi_metal/src/rtl/top/input_registers.sv",
    "build/malabo_roi_metal/src/rtl/top/load_bus.sv",
    "build/malabo_roi_metal/src/rtl/top/load_row_register.sv",
    "build/malabo_roi_metal/src/rtl/top/load_sequencer.sv",
    "build/malabo_roi_metal/src/rtl/top/merge_column.sv",
    "build/malabo_roi_metal/src/rtl/top/merge_grant.sv",
    "build/malabo_roi_metal/src/rtl/top/outer_ram.sv",
    "build/malabo_roi_metal/src/rtl/top/outer_writer.sv",
    "build/malabo_roi_metal/src/rtl/top/output_queue.sv",
    "build/malabo_roi_metal/src/rtl/top/stall_register.sv",
    "build/malabo_roi_metal/src/rtl/top/malabo_roi.sv"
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
      "build/malabo_roi_metal/src/tb/malabo_roi_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/malabo_roi_metal/src/tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload +cases=build/malabo_roi_metal/src/tests/cases",
      "+test=stalls +cases=build/malabo_roi_metal/src/tests/cases",
      "+test=config +cases=build/malabo_roi_metal/src/tests/cases",
      "+test=errors +cases=build/malabo_roi_metal/src/tests/cases",
      "+test=ring +cases=build/malabo_roi_metal/src/tests/cases",
      "+test=early +cases=build/malabo_roi_metal/src/tests/cases",
      "+test=resets +cases=build/malabo_roi_metal/src/tests/cases",
      "+test=edges +cases=build/malabo_roi_metal/src/tests/cases",
      "+test=random +seed=1 +cases=build/malabo_roi_metal/src/tests/cases",
      "+test=random +seed=2 +cases=build/malabo_roi_metal/src/tests/cases",
      "+test=random +seed=3 +cases=build/malabo_roi_metal/src/tests/cases",
      "+test=burst +cases=build/malabo_roi_metal/src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/malabo_roi_metal/src/model/roi_model.py",
  "macros": [
    {
      "name": "fakeregfile_128x64",
      "model": "build/malabo_roi_metal/src/rtl/macros/fakeregfile_128x64.sv"
    },
    {
      "name": "fakeregfile_32x46",
      "model": "build/malabo_roi_metal/src/rtl/macros/fakeregfile_32x46.sv"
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
