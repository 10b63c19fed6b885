{
  "top": "port_tile",
  "files": [
    "build/eco/src/rtl/fabric_pkg.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/sram_256x64.sv",
    "build/eco/src/rtl/sram_64x21.sv",
    "build/eco/src/rtl/ingress_port.sv",
    "build/eco/src/rtl/input_queue.sv",
    "build/eco/src/rtl/group_table.sv",
    "build/eco/src/rtl/head_of_line.sv",
    "build/eco/src/rtl/uplink_serializer.sv",
    "build/eco/src/rtl/lane_receiver.sv",
    "build/eco/src/rtl/output_queue.sv",
    "build/eco/src/rtl/egress_port.sv",
    "build/eco/src/rtl/port_counters.sv",
    "build/eco/src/rtl/config_target.sv",
    "build/eco/src/rtl/port_tile.sv"
  ],
  "inc": [
    "build/eco/src/rtl"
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
    "sync": true
  },
  "bench": {
    "top": "fabric_plane_tb",
    "files": [
      "build/eco/src/rtl/reset_synchronizer.sv",
      "build/eco/src/rtl/bus_station.sv",
      "build/eco/src/rtl/slot_timer.sv",
      "build/eco/src/rtl/expansion_element.sv",
      "build/eco/src/rtl/switch_element.sv",
      "build/eco/src/rtl/switch_network.sv",
      "build/eco/src/rtl/ahb_slave.sv",
      "build/eco/src/rtl/fabric_plane.sv",
      "build/eco/src/tb/fabric_plane_tb.sv"
    ],
    "inc": [
      "build/eco/src/rtl",
      "build/eco/src/tb",
      "build/eco/src"
    ],
    "data": [],
    "seconds": 40,
    "instance": "dut.g_port[0].u_tile",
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
      "+test=table_write +seed=9",
      "+test=enable +seed=10"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/fabric_model_pkg.sv",
  "macros": [
    {
      "name": "fakeram_256x64",
      "model": "build/eco/src/models/fakeram_256x64.v"
    },
    {
      "name": "fakeram7_64x21",
      "model": "build/eco/src/models/fakeram7_64x21.v"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/port_tile.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "Architecture and Performance Analysis of the Multicast Balanced Gamma Switch for Broadband Communications"
    ]
  }
}
