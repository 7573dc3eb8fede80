{
  "top": "rpm_slice",
  "files": [
    "rtl/common/rpm_pkg.sv",
    "rtl/common/rpm_clock_gate.sv",
    "rtl/common/rpm_ram_256x128.sv",
    "rtl/common/rpm_regfile_128x64.sv",
    "rtl/common/rpm_regfile_64x64.sv",
    "rtl/common/rpm_reset_sync.sv",
    "rtl/common/rpm_sync2.sv",
    "rtl/slice/rpm_fifo_core_reset.sv",
    "rtl/slice/rpm_fifo_link_reset.sv",
    "rtl/slice/rpm_flop_fifo.sv",
    "rtl/slice/rpm_gray_sync.sv",
    "rtl/slice/rpm_oldest_pick.sv",
    "rtl/slice/rpm_outstanding.sv",
    "rtl/slice/rpm_port.sv",
    "rtl/slice/rpm_rate_fifo.sv",
    "rtl/slice/rpm_rx_assemble.sv",
    "rtl/slice/rpm_rx_buffer.sv",
    "rtl/slice/rpm_rx_link.sv",
    "rtl/slice/rpm_slice.sv",
    "rtl/slice/rpm_slice_north.sv",
    "rtl/slice/rpm_tx_buffer.sv",
    "rtl/slice/rpm_tx_link.sv",
    "rtl/slice/rpm_tx_strip.sv",
    "rtl/slice/rpm_tx_unpack.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "p0_link_clk",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "p1_link_clk",
      "period_ns": 3.2,
      "target_ns": 3.2
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "p0_link_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p1_link_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rpm_tb",
    "files": [
      "rtl/top/rpm_dn_staging.sv",
      "rtl/top/rpm_dn_switch.sv",
      "rtl/top/rpm_regfile.sv",
      "rtl/top/rpm_tag_table.sv",
      "rtl/top/rpm_top.sv",
      "rtl/top/rpm_txn_arbiter.sv",
      "rtl/top/rpm_up_staging.sv",
      "rtl/top/rpm_up_switch.sv",
      "tb/rpm_tb_pkg.sv",
      "tb/rpm_engine.sv",
      "tb/rpm_link_agent.sv",
      "tb/rpm_upstream_monitor.sv",
      "tb/rpm_tb_runs.sv",
      "tb/rpm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=reset_cases",
      "+test=tags",
      "+test=sizes",
      "+test=short_bursts",
      "+test=timeouts",
      "+test=classes",
      "+test=registers",
      "+test=link_cases",
      "+test=scenarios"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/rpm_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice/config.mk",
    "sdc": [
      "flow/sdc/rpm_slice.func.sdc"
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
