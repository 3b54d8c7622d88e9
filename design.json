{
  "top": "amadora_rob",
  "files": [
    "rtl/amadora_pkg.sv",
    "rtl/lib/clock_mux.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/sync_bit.sv",
    "rtl/mem/ctx_way_ram.sv",
    "rtl/mem/fifo_ram.sv",
    "rtl/mem/page_link_ram.sv",
    "rtl/mem/rob_slice_ram.sv",
    "rtl/ingress/ingress_buffer.sv",
    "rtl/ingress/ingress_parser.sv",
    "rtl/ingress/ingress_path.sv",
    "rtl/ingress/ingress_steer.sv",
    "rtl/ingress/port_rx.sv",
    "rtl/ingress/trunk_staging.sv",
    "rtl/trunk/egress_gather.sv",
    "rtl/trunk/egress_merge.sv",
    "rtl/trunk/sync_gray.sv",
    "rtl/trunk/trunk_fifo.sv",
    "rtl/trunk/trunk_fifo_handshake.sv",
    "rtl/trunk/trunk_member.sv",
    "rtl/trunk/trunk_rx_link.sv",
    "rtl/trunk/trunk_tx_link.sv",
    "rtl/egress/context_lookup.sv",
    "rtl/egress/context_table.sv",
    "rtl/egress/egress_path.sv",
    "rtl/egress/flight_tracker.sv",
    "rtl/egress/output_mux.sv",
    "rtl/egress/page_allocator.sv",
    "rtl/egress/port_tx.sv",
    "rtl/egress/release_loop.sv",
    "rtl/egress/reorder_buffer.sv",
    "rtl/egress/reorder_window.sv",
    "rtl/egress/rob_reader.sv",
    "rtl/egress/rob_store.sv",
    "rtl/egress/rob_writer.sv",
    "rtl/egress/timeout_scan.sv",
    "rtl/ring/reg_file.sv",
    "rtl/ring/ring_node.sv",
    "rtl/amadora_rob.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.851,
      "target_ns": 0.851
    },
    {
      "port": "clk_port",
      "period_ns": 1.702,
      "target_ns": 1.702
    },
    {
      "port": "clk_trunk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "clk_ring",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_port_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_trunk_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "amadora_rob_tb",
    "files": [
      "tb/rob_reference.sv",
      "tb/amadora_rob_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 12,
    "plusargs": [
      "+test=workload",
      "+test=two_word",
      "+test=reorder",
      "+test=timeout",
      "+test=window_full",
      "+test=new_exchange",
      "+test=link_down",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_port",
      "+test=reset_trunk",
      "+test=reset_ring"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/rob_reference.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x34",
    "fakeram7_256x32",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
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
