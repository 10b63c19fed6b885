=====================
Fabric plane interface
=====================

Top level: ``fabric_plane``
===========================

``p`` is the port number, 0 to 7. Directions are as seen from the plane.

=========================  =====  ======  =============================================
Port                       Dir    Width   Meaning
=========================  =====  ======  =============================================
``clk``                    in     1       the only clock, 0.888 ns in func mode
``rst_n``                  in     1       asynchronous reset, active low
``ingress<p>_valid``       in     1       beat offered
``ingress<p>_ready``       out    1       beat taken when valid and ready are high
``ingress<p>_data``        in     64      beat
``ingress<p>_group``       in     6       multicast group, sampled on a cell's first beat
``ingress<p>_reset``       out    1       high exactly while tile ``p`` is in reset
``egress<p>_valid``        out    1       beat offered
``egress<p>_ready``        in     1       beat taken when valid and ready are high
``egress<p>_data``         out    64      beat
``egress<p>_label``        out    10      egress label, the same on all four beats
``egress<p>_reset``        out    1       high exactly while tile ``p`` is in reset
``ahb_hsel``               in     1       AHB-Lite slave select
``ahb_haddr``              in     16      byte address
``ahb_htrans``             in     2       transfer type
``ahb_hwrite``             in     1       write
``ahb_hsize``              in     3       transfer size, only 2 (word) is accepted
``ahb_hwdata``             in     32      write data
``ahb_hready``             in     1       previous transfer complete on the bus
``ahb_hreadyout``          out    1       this slave's transfer complete
``ahb_hresp``              out    1       ERROR when high
``ahb_hrdata``             out    32      read data
``scan_en``                in     1       scan shift enable
``scan_in``                in     16      scan chain inputs
``scan_out``               out    16      scan chain outputs
=========================  =====  ======  =============================================

Port tile: ``port_tile``
========================

Directions are as seen from the tile. ``L`` stands for ``ACCEPT_LANES``.

=========================  =====  ======  =============================================
Port                       Dir    Width   Meaning
=========================  =====  ======  =============================================
``clk``                    in     1       clock
``rst_n``                  in     1       synchronous reset, active low, already synchronized
``scan_en``                in     1       scan shift enable
``scan_in``                in     2       scan chain inputs
``scan_out``               out    2       scan chain outputs
``ingress_valid``          in     1       as at the top
``ingress_ready``          out    1       as at the top
``ingress_data``           in     64      as at the top
``ingress_group``          in     6       as at the top
``ingress_reset``          out    1       as at the top
``egress_valid``           out    1       as at the top
``egress_ready``           in     1       as at the top
``egress_data``            out    64      as at the top
``egress_label``           out    10      as at the top
``egress_reset``           out    1       as at the top
``slot_start``             in     1       phase 0 of every slot
``reserve_valid``          out    1       tag present, phase 2
``reserve_mask``           out    8       remaining destination mask
``reserve_priority``       out    3       priority
``acknowledge_valid``      in     1       acknowledgment present, phase 14
``acknowledge_mask``       in     8       delivered destinations
``uplink_data``            out    16      payload flits to the network
``lane_data``              in     16*L    payload flits from the network, lane ``i`` in
                                          bits ``16i+15:16i``
``lane_ready``             out    L       bank of lane ``i`` can take a cell
``config_valid``           in     1       config request, one cycle
``config_write``           in     1       write when high
``config_address``         in     8       config word
``config_write_data``      in     32      write data
``config_read_valid``      out    1       answer to a request, one cycle
``config_read_data``       out    32      read data, zero for a write
=========================  =====  ======  =============================================
