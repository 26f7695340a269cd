{
  "top": "uasp",
  "files": [
    "rtl/uasp_config.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_1rw.sv",
    "rtl/regfile_2clk.sv",
    "rtl/gray_sync.sv",
    "rtl/async_fifo_flop.sv",
    "rtl/usb_reset_handshake.sv",
    "rtl/usb_ingress.sv",
    "rtl/usb_egress.sv",
    "rtl/prbs31_next.sv",
    "rtl/emu_rx_port.sv",
    "rtl/emu_tx_port.sv",
    "rtl/apb_regs.sv",
    "rtl/staging_stream.sv",
    "rtl/staging_bank.sv",
    "rtl/staging_read_port.sv",
    "rtl/staging_buffer.sv",
    "rtl/core_fifo.sv",
    "rtl/stream_arbiter.sv",
    "rtl/stream_entry.sv",
    "rtl/stream_credit_loop.sv",
    "rtl/slot_pool.sv",
    "rtl/write_order_scan.sv",
    "rtl/stream_scheduler.sv",
    "rtl/frame_sender.sv",
    "rtl/frame_receiver.sv",
    "rtl/resequencer.sv",
    "rtl/command_store.sv",
    "rtl/status_store.sv",
    "rtl/pipe_unit.sv",
    "rtl/uasp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_usb",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "clk_emu_rx",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_emu_tx",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_apb",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_usb_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "rst_emu_rx_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "rst_emu_tx_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "uasp_tb",
    "files": [
      "model/uasp_model.sv",
      "tb/uasp_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mixed +seed=1",
      "+test=mixed +seed=2",
      "+test=ordering",
      "+test=early_status",
      "+test=abort",
      "+test=errors",
      "+test=reset_core",
      "+test=reset_each",
      "+test=reset_all",
      "+test=link",
      "+test=registers"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/uasp_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_packet_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
