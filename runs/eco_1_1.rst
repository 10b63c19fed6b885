=====================================================
Release 1.1: port enable ECO on release 1.0's layouts
=====================================================

Release 1.1 adds the port control word 0x44 with ``ENABLE`` (the
specification, Port enable). It was made as a functional ECO on the routed
final databases of release 1.0, at both levels, by ``make eco-port_tile_eco``
and ``make eco-fabric_plane_eco``. The RTL and the bench change are the
patches ``eco/rtl.patch`` and ``eco/bench.patch``. The figures below are from
the working runs of 2026-12-21 and 22 on the final ECO scripts, with the
sign-off runs of the ECO configurations made with ``--record``. The tile's run
passed all 29 checks. The top's passed 29 and failed ``levels``, because the
working tree had dated the tile's GDS again after the tile's run. Without a
valid run of the tile, that run left the tiles' power out, so it recorded
17.3 mW and an IR drop of 1.27% for the top. The release run, in which the
tile's run came first, gave 227.5 mW and 1.38%, and the table gives the
release run's figures for the top (the record Release 1.1).

How the patch is found
======================

Both patched levels are synthesized by the release's own synthesis rule. The
equivalence checker then compares each patched netlist with release 1.0's
synthesis, registers paired by name, and its diagnosis lists the points that
differ (``build/LEVEL_eco/points.txt``):

==========  ================================================================
Level       Points
==========  ================================================================
tile        output ``ingress_ready``; data of ``u_ingress_port.ready_q``,
            ``beat_valid``, ``next_index[0]`` and
            ``u_config_target.config_read_data[0]``; new register
            ``u_config_target.port_enable``
top         data of ``u_ahb_slave.config_valid``, ``requested``,
            ``ahb_hresp`` and ``ahb_hreadyout``
==========  ================================================================

``eco/derive_patch.py`` copies the patched synthesis's fan-in cone of each
point, gate for gate, back to registers, macros and ports that the database
holds under the same names: 69 gates and the new register at the tile, 25
gates at the top. The diagnosis once left one point undecided under load. It
did not matter, because the patched layout's equivalence with the patched
synthesis is what settles the patch, and sign-off's ``equiv`` proved it at
both levels.

Runs that decided the scripts
=============================

The first runs on the tile placed each new cell at the mean of all its pins
and connected port signals at the port. ``rst_n`` then drove two far new gates
straight from the pin (setup -11.7 ps on ``rst_n`` to ``egress_reset``), and
the hold buffers of the old cones went with them (hold -18.6 ps). New loads
now take an old signal from the nearest net of its buffer tree, behind the
port's input buffer.

At the top the same placement pulled the copied reset gates to the middle of
the strip (setup -720 ps after placement), and ``repair_design`` then buffered
1,300 old nets for estimated slew. The cells now gather at the register or
port that they feed, repair may touch only new cells and the nets that they
share, and ``repair_design`` is not run. Legalization clears fill around the
new cells in steps (2, 4 and 8 um) until they fit beside the AHB slave.

Hold repaired before routing cost the top's ``ahb_hready`` to
``ahb_hreadyout`` path 20 ps of setup. Repair now works on extracted wires
after routing, in rounds, with setup on estimates first.

The first whole sign-off of the tile failed three checks:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: ingress_ready
   FAIL  frozen       4 of 5 items passed
           fail placement: 4 changes: u_config_target.config_read_data[9]$_SDFF_PP0_ (was 96.552 20.25 MX, is 96.39 20.25 MX), ...
   FAIL  goals        3 of 4 items passed
           fail cells_moved: 4 (at most 0)

The sweep had removed ``ingress_ready``'s output buffer with the old cone, and
repair's own legalization had pushed four start cells by up to 0.16 um. A
port now keeps its buffer and the new cone drives the buffer's input, and
every start cell is locked while repair runs. A later run left one resized
net without wires, because incremental global routing was started after the
changes. It is now started before them, and the ECO fails on any signal net
without wires.

The tile's setup then ended at +10.7 ps on ``rst_n`` to ``egress_reset``,
because two far new gates loaded ``rst_n``'s input buffer. Far new loads of an
old net now get a buffer of their own beside the old driver (19 at the tile,
3 at the top), except a gate that drives an output port's buffer, which stays
on the old net as the gate that it replaces did. The first version without
that exception put a stage into ``rst_n`` to ``ingress_ready`` and left
``ingress6_ready`` at -17 ps through the plane's view. The final scripts give
+18.6 ps on the ECO's own extraction, and +2.5 ps for ``ingress6_ready``
through the view.

The first sign-off of the top ECO kept a mutant alive in the network
(``'!(&leaders)'`` stuck at 1 in an S3 element's second grant), because no run
made all four inputs of an S3 element want one side. The ``priorities`` run
of the release 1.1 bench now does so for every element and side, and fails
with that mutant.

Cells added
===========

==========  ======  =======  =====  =============================================
Level       Added   Removed  Moved  Where
==========  ======  =======  =====  =============================================
tile        96      35       0      69 cone gates and the new register between
                                    the ingress flops and the config target
                                    (x 33 to 98 um, y 20 to 65 um), 19 isolation
                                    buffers beside the old drivers, 7 repair
                                    buffers
top         47      26       0      25 cone gates beside the AHB slave at the
                                    west edge (x 12 to 13 um, y 73 to 78 um), 3
                                    isolation buffers, 19 repair buffers
==========  ======  =======  =====  =============================================

The removed cells are the swept gates of the replaced cones with their hold
and repair buffers; the ECO configurations name each of them under
``[frozen] except``. ``build/LEVEL_eco/reports/eco.rpt`` lists every added cell
with its place, every removed cell and every rerouted net. Fill was taken out
around the new cells and put back. The new register joins tile chain 0 just
ahead of ``u_input_queue.groups[81][2]``.

The tile's abstract written from the ECO's database equals release 1.0's
byte for byte (``make views-port_tile_eco`` compares them and stops on a
difference), so the top keeps its eight tile placements.

Before and after
================

Sign-off figures, release 1.0 from ``runs/signoff.csv`` and release 1.1 from
the ECO configurations' recorded runs.

==============================  ============  ============  ============  ============
Figure                          Tile 1.0      Tile 1.1      Top 1.0       Top 1.1
==============================  ============  ============  ============  ============
setup at SS                     +21.0 ps      +24.6 ps      +12.9 ps      +13.0 ps
hold at FF                      +10.5 ps      +10.5 ps      +10.0 ps      +10.0 ps
static IR drop, worst net       0.36%         0.36%         1.38%         1.38%
DRC on sampled windows          0             0             0             0
cell area                       4,201.7 um2   4,206.8 um2   5,135.2 um2   5,137.0 um2
cells added, removed, moved     \-            96, 35, 0     \-            47, 26, 0
nets rerouted                   \-            213           \-            114
==============================  ============  ============  ============  ============

Flat timing across both levels (``make flat-timing`` on the ECO layouts). The
top loses 4.2 ps on ``ahb_hready`` to the address registers, an unchanged
path whose input now also feeds the new cones:

==============================  ================  ================
Figure                          1.0               1.1
==============================  ================  ================
func setup at SS                +15.5 ps          +11.3 ps
func hold at FF                 +10.1 ps          +10.1 ps
func setup and hold at TT       +117.0, +20.5 ps  +115.3, +20.5 ps
==============================  ================  ================

Not checked
===========

- DRC ran on the sign-off's sampled windows only, as for release 1.0.
- The kit has no LVS deck, so sign-off traced metal to pins.
- The equivalence checker's list of points is a diagnosis, not a proof. The
  proof is the ECO netlist's equivalence with the patched synthesis.
