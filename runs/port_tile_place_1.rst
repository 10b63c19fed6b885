=================================
Port tile: first placement, SS
=================================

This run took the synthesized tile through the floorplan, the scan swap, two
global placements with the chains stitched between them, timing repair and
detailed placement. Timing is at SS with ideal clocks, 5% derates on cells and
nets, 10% on the SRAMs and 27 ps of setup uncertainty. No clock tree was
built, so the hold figures are only a first look.

Floorplan
=========

The input queue banks sit at the west end, facing each other across a 20 um
channel under the ingress pins. The group table backs onto the second input
queue bank at the top edge, with its pins facing the head-of-line logic. The
output queue banks stand in two pairs, each pair facing a 34 um channel under
the egress pins, with the last bank flush with the east edge. Every SRAM is
flush with the top of the core, so the 24 um band below them runs the whole
width for the head of line, the lane receivers and the network pins at the
east end.

Results
=======

The RTL changed twice during the pass, and each change rebuilt every stage on
its own. The second row is the present RTL.

============  ===========  ========  ========  ========  ============  ===========  ============
RTL build     Synth cells  WNS (ps)  TNS (ps)  Hold WNS  Placed cells  Cell area    Utilization
============  ===========  ========  ========  ========  ============  ===========  ============
first change  23,800       +42.9     0         -8.7      26,646        3,985 um2    54.2%
second        23,860       +46.2     0         -5.7      27,018        4,016 um2    54.4%
============  ===========  ========  ========  ========  ============  ===========  ============

Before repair the worst path missed by 118 ps, with 174 failing endpoints and
a TNS of -7,266 ps (uplink serializer data after the SRAM read). Repair sized
7,796 cells (6,127 of them to another Vt), added 547 buffers and removed 100,
and closed every endpoint. SLVT is 2.2% of the cells (582 of 27,018), far
under the 28% ceiling.

Worst setup paths after repair:

=======  =====  ========================================  ============================================
Slack    Depth  Startpoint                                Endpoint
=======  =====  ========================================  ============================================
46.2     6      ``rst_n``                                 ``ingress_reset``
47.9     6      ``rst_n``                                 ``ingress_ready``
57.1     4      ``rst_n``                                 ``egress_valid``
73.7     10     ``egress_ready``                          ``u_output_queue.label_front[38]``
73.9     10     ``egress_ready``                          ``u_output_queue.label_front[30]``
74.6     10     ``egress_ready``                          ``u_output_queue.label_front[32]``
75.8     10     ``egress_ready``                          ``u_output_queue.label_front[35]``
76.0     10     ``egress_ready``                          ``u_output_queue.label_front[31]``
76.1     12     ``u_output_queue.order_read_pointer[3]``  ``u_output_queue.prefetch_bank[5]``
76.4     10     ``egress_ready``                          ``u_output_queue.label_front[36]``
=======  =====  ========================================  ============================================

The three reset paths are the combinational feeds that the specification asks
for (the stream outputs fall in the cycle in which ``rst_n`` falls). They
cross the tile from the bottom edge to the top, through the buffer tree of
``rst_n``::

    300.0  300.0 ^ input external delay
     11.7  319.5 v _3810_/Y (INVx4_ASAP7_75t_SL)
     21.5  341.0 ^ _3463_/Y (INVx4_ASAP7_75t_SL)
     20.5  361.5 v _3736_/Y (INVx6_ASAP7_75t_SL)
     30.5  392.0 v rebuffer641/Y (BUFx6f_ASAP7_75t_SL)
     37.5  429.5 v rebuffer1021/Y (BUFx2_ASAP7_75t_SL)
    -385.0  476.0   output external delay
                46.2   slack (MET)

Scan and checks
===============

All 6,278 flops became SDFH scan flops, and the seven clock gates already took
``scan_en`` as their test enable. The chains hold 3,139 flops each, from
``scan_in`` to ``scan_out``, and the floorplan check passes on the placed DEF
(utilization, keep-outs, channel widths, pin sides, macro orientation, chains,
layers). On the bad case in ``tests/cases`` it fails 15 of its items.

The equivalence checker proved the placed, stitched netlist equal to the RTL
with ``scan_en`` held at 0 (and the synthesized netlist as well), in about
20 s each.

``signoff run --early`` on the placed DEF first failed its ``sdc`` check: the
scan ports had no budget in functional mode and ``clk`` had no listed driver.
After the two ``[[timing.port]]`` entries were added, it gives SIGNOFF PARTIAL
with lock, placement (taps), exceptions, constrained and sdc all passing.

Not run
=======

No clock tree, hold repair, routing, parasitics, power or IR drop. The hold
figure is for ideal clocks at SS only, and the FF corner was not loaded. The
SRAM timing rests on the single typical view of the fakeram models, so every
slack here is an estimate.
