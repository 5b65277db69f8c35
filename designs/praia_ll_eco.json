{
  "top": "praia_ll",
  "files": [
    "build/eco/tree/rtl/praia_pkg.sv",
    "build/eco/tree/rtl/praia_ring_pkg.sv",
    "build/eco/tree/rtl/praia_sync.sv",
    "build/eco/tree/rtl/praia_reset_sync.sv",
    "build/eco/tree/rtl/praia_clock_mux.sv",
    "build/eco/tree/rtl/praia_clock_gate.sv",
    "build/eco/tree/rtl/praia_sram_2p256x32.sv",
    "build/eco/tree/rtl/praia_rx_clock_ctrl.sv",
    "build/eco/tree/rtl/praia_rx_decoder.sv",
    "build/eco/tree/rtl/praia_elastic_buffer.sv",
    "build/eco/tree/rtl/praia_align_inserter.sv",
    "build/eco/tree/rtl/praia_open_parser.sv",
    "build/eco/tree/rtl/praia_conn_fsm.sv",
    "build/eco/tree/rtl/praia_tx_scheduler.sv",
    "build/eco/tree/rtl/praia_phy.sv",
    "build/eco/tree/rtl/praia_ring_node.sv",
    "build/eco/tree/rtl/praia_quad.sv",
    "build/eco/tree/rtl/praia_sram_1p256x32.sv",
    "build/eco/tree/rtl/praia_ahb_regs.sv",
    "build/eco/tree/rtl/praia_err_counters.sv",
    "build/eco/tree/rtl/praia_open_arbiter.sv",
    "build/eco/tree/rtl/praia_restart_seq.sv",
    "build/eco/tree/rtl/praia_ring_head.sv",
    "build/eco/tree/rtl/praia_ring_turn.sv",
    "build/eco/tree/rtl/praia_ll.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "phy_rx_clk_0",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "phy_rx_clk_1",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "phy_rx_clk_2",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "phy_rx_clk_3",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "phy_rx_clk_4",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "phy_rx_clk_5",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "phy_rx_clk_6",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "phy_rx_clk_7",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "phy_rx_clk_8",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "phy_rx_clk_9",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "phy_rx_clk_10",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "phy_rx_clk_11",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "phy_rx_clk_12",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "phy_rx_clk_13",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "phy_rx_clk_14",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "phy_rx_clk_15",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "hclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "praia_tb",
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=restart",
      "+test=resets",
      "+test=rates",
      "+test=open",
      "+test=credits",
      "+test=registers",
      "+test=errors",
      "+test=contract",
      "+test=ring",
      "+test=corners"
    ],
    "files": [
      "model/praia_model_pkg.sv",
      "tb/praia_tb_probe_pkg.sv",
      "tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv",
      "tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv",
      "tb/praia_tb_pkg.sv",
      "tb/praia_phy_agent.sv",
      "tb/praia_tb.sv"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/praia_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "praia_quad"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/praia_ll.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
