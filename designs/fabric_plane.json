{
  "top": "fabric_plane",
  "files": [
    "rtl/fabric_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x21.sv",
    "rtl/ingress_port.sv",
    "rtl/input_queue.sv",
    "rtl/group_table.sv",
    "rtl/head_of_line.sv",
    "rtl/uplink_serializer.sv",
    "rtl/lane_receiver.sv",
    "rtl/output_queue.sv",
    "rtl/egress_port.sv",
    "rtl/port_counters.sv",
    "rtl/config_target.sv",
    "rtl/port_tile.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/bus_station.sv",
    "rtl/slot_timer.sv",
    "rtl/expansion_element.sv",
    "rtl/switch_element.sv",
    "rtl/switch_network.sv",
    "rtl/ahb_slave.sv",
    "rtl/fabric_plane.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "fabric_plane_tb",
    "files": [
      "tb/fabric_plane_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=multicast +seed=2",
      "+test=multicast +seed=12",
      "+test=priorities +seed=3",
      "+test=hotspot +seed=4",
      "+test=backpressure +seed=5",
      "+test=ahb +seed=6",
      "+test=zero_mask +seed=7",
      "+test=reset +seed=8",
      "+test=reset +seed=18",
      "+test=table_write +seed=9"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fabric_model_pkg.sv",
  "macros": [
    {
      "name": "port_tile"
    },
    {
      "name": "fakeram_256x64",
      "model": "models/fakeram_256x64.v"
    },
    {
      "name": "fakeram7_64x21",
      "model": "models/fakeram7_64x21.v"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fabric_plane/fabric_plane.mk",
    "sdc": [
      "constraints/fabric_plane.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingress_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Architecture and Performance Analysis of the Multicast Balanced Gamma Switch for Broadband Communications"
    ]
  }
}
