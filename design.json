{
  "top": "ilf",
  "files": [
    "rtl/ilf_pkg.sv",
    "rtl/ilf.sv",
    "rtl/ilf_bilateral.sv",
    "rtl/ilf_ccsao.sv",
    "rtl/ilf_clock_gate.sv",
    "rtl/ilf_config.sv",
    "rtl/ilf_config_word.sv",
    "rtl/ilf_input.sv",
    "rtl/ilf_lane.sv",
    "rtl/ilf_linebuf.sv",
    "rtl/ilf_linebuf_bank.sv",
    "rtl/ilf_linebuf_reader.sv",
    "rtl/ilf_linebuf_writer.sv",
    "rtl/ilf_merge.sv",
    "rtl/ilf_output.sv",
    "rtl/ilf_reset_sync.sv",
    "rtl/ilf_ring_config.sv",
    "rtl/ilf_ring_node.sv",
    "rtl/ilf_sao.sv",
    "rtl/ilf_sequencer.sv",
    "rtl/ilf_sram_256x128.sv",
    "rtl/ilf_sram_256x32.sv",
    "rtl/ilf_sync.sv",
    "rtl/ilf_window.sv",
    "rtl/ilf_window_above.sv",
    "rtl/ilf_window_column.sv",
    "rtl/ilf_window_region.sv",
    "rtl/ilf_window_store.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6667,
      "target_ns": 0.6667
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ilf_tb",
    "files": [
      "model/ilf_model_pkg.sv",
      "tb/ilf_tb_pkg.sv",
      "tb/ilf_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 12,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=sao_only",
      "+test=stalls +seed=2",
      "+test=core_reset +seed=3",
      "+test=ring_reset +seed=4",
      "+test=both_resets +seed=5",
      "+test=configuration +seed=6",
      "+test=picture_edges +seed=7",
      "+test=column_59 +seed=8",
      "+test=full_tables +seed=9",
      "+test=classes +seed=21"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ilf_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ilf_func.sdc"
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
