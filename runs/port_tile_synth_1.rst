======================================
Port tile: first synthesis and outline
======================================

The first synthesis of the tile RTL sets the outline. We synthesize flat at the
slow corner against the flow constraints, with registers kept by name and
polarity, LVT, RVT and SLVT allowed, and the flops without a scan twin barred.
Units are kept as groups of cells only, so the netlist is optimised across
them and still counts by unit.

Cells by unit
=============

The RTL changed once during the pass. Both builds met the 888 ps clock by the
synthesis estimate within a few picoseconds, with ``rst_n`` to
``ingress_ready`` as the latest path.

=======================  ==========  ===========  ==========  ===========
Unit                     Cells (1)   Area (1)     Cells (2)   Area (2)
=======================  ==========  ===========  ==========  ===========
``u_output_queue``       14,927      4,880.0      15,079      4,902.7
``u_input_queue``        2,925       1,788.1      2,863       1,787.1
``u_egress_port``        2,018       289.4        750         110.6
``g_lane`` (4 lanes)     1,042       194.5        1,045       194.1
``u_head_of_line``       987         139.3        1,003       139.5
``u_port_counters``      461         69.8         488         70.6
``u_group_table``        9           57.5         9           57.5
``u_config_target``      197         34.5         188         34.0
``u_ingress_port``       140         29.5         141         29.6
``u_uplink_serializer``  75          11.4         79          11.6
top-level glue           762         44.3         2,155       234.0
total                    23,543      7,538.2      23,800      7,571.2
=======================  ==========  ===========  ==========  ===========

Areas are in um2 and include the SRAMs at their Liberty area (4,184 um2 for
the seven). The second build has 6,254 flops. The output queue holds two
thirds of the logic: its 256 labels of 10 bits, the order queue and the egress
buffers are all flops.

Outline
=======

The outline is set so that cells and macros fill 53% of the core once the
flops are scan flops:

=================================================  ============
Item                                               um2
=================================================  ============
cells of the first build, SRAMs excluded            3,354
scan flops (6,210 times 0.073 more than a DFFHQN)  453
SRAMs at their LEF size (6 x 702.2 + 61.7)         4,275
total                                              8,082
core at 53%                                        15,249
=================================================  ============

At 3.5:1 that is a core of 231.4 x 65.9 um (244 rows of 0.27 um). With a
1.08 um margin the die is 233.586 x 68.04 um. The width is chosen so that
the middle of the bottom edge falls on an M3 track, which keeps the clock pin
in place when the tile is mirrored (MY).

The plan's estimate was about 235 x 67 um, so the first synthesis confirms it.

Open
====

The cell count (23,800) is above the 22,000 estimate but well inside the
ceiling of the specification's limits (44,000 planned, 1.5 times that
synthesized). Nothing here was run against the routed layout.
