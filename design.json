{
  "top": "muskie_ote",
  "files": [
    "rtl/ote_pkg.sv",
    "rtl/ote_secded.sv",
    "rtl/ote_xfer_pkg.sv",
    "rtl/muskie_ote.sv",
    "rtl/ote_clock_gate.sv",
    "rtl/ote_clock_reset.sv",
    "rtl/ote_cmd_router.sv",
    "rtl/ote_csr.sv",
    "rtl/ote_dir_bank.sv",
    "rtl/ote_dispatcher.sv",
    "rtl/ote_dram_master.sv",
    "rtl/ote_fifo.sv",
    "rtl/ote_host_port.sv",
    "rtl/ote_link_port.sv",
    "rtl/ote_skid_buffer.sv",
    "rtl/ote_sram_256x128.sv",
    "rtl/ote_staging_buffer.sv",
    "rtl/ote_sync.sv",
    "rtl/ote_transfer_buffer.sv",
    "rtl/ote_xfer_arbiter.sv",
    "rtl/ote_xfer_engine.sv",
    "rtl/ote_xfer_entry.sv",
    "rtl/ote_xfer_fence_pool.sv",
    "rtl/ote_xfer_request_table.sv",
    "rtl/ote_xfer_wait_list.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "csr_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "muskie_ote_tb",
    "files": [
      "tb/ote_reference_model.sv",
      "tb/ote_tb_pkg.sv",
      "tb/ote_tb_csr_master.sv",
      "tb/ote_tb_host_driver.sv",
      "tb/ote_tb_dram_model.sv",
      "tb/ote_tb_link_model.sv",
      "tb/ote_tb_partner.sv",
      "tb/ote_tb_scoreboard.sv",
      "tb/muskie_ote_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=fence",
      "+test=pull",
      "+test=credits",
      "+test=remote",
      "+test=dram",
      "+test=timeouts",
      "+test=errors",
      "+test=resets",
      "+test=reset_alone",
      "+test=random +seed=7",
      "+test=port_rules"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/ote_reference_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/muskie_ote.func.sdc",
      "constraints/muskie_ote.shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
