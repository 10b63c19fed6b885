==================================
Power split of release 1.1 layouts
==================================

Release 1.2 is a power revision, and every step of it is judged against this
split of release 1.1. Both levels were rebuilt from commit ``eb4ddd4`` (release
1.1, with ``make views-port_tile_eco eco-fabric_plane_eco`` in a clean clone),
and the final DEFs had the release's checksums (``a85ebc8f03056e44`` for the
tile and ``4715e50f81b0452f`` for the top). The sign-off power check then ran
on them alone:

.. code-block:: text

   signoff run signoff/port_tile_eco.toml --only power,lvs --out build/signoff-power-tile
   signoff run signoff/fabric_plane_eco.toml --only power --out build/signoff-power-top
   python3 scripts/power_split.py build/signoff-power-tile
   python3 scripts/power_split.py build/signoff-power-top

The tile's run includes ``lvs`` because the top counts each tile copy at its
own run's power only when a run of the tile has read the tile's GDS. With
``--only power`` at the tile, the top came out at 17.35 mW, the tiles left
out, which is the figure that release 1.1's first release attempt recorded by
mistake.

The split reproduces the release's figures exactly: 26.27 mW for the tile and
227.49 mW for the plane (17.35 mW of the top's own cells and 8 x 26.27 mW).
Power is at TT on the bench's workload run (18.27 us at 0.888 ns, activity
from the final netlist without cell delays). Every tile copy counts with the
activity of port 0's copy.

How it is counted
=================

``scripts/power_split.py`` reads sign-off's ``power/instances.tsv`` and puts
every instance into one category. The clock network is traced in the netlist
from ``clk`` through buffers, inverters and clock gates, and it agrees
instance for instance with sign-off's own clock group. Register power is the
flip-flops' internal power and the switching of their outputs. SRAM power
has two parts: what the fakeram Liberty charges (1.345 pJ on each clock edge
of an enabled cycle), and the specification's fixed 1.6 mW per 256x64 and
0.4 mW per 64x21, which sign-off adds whatever the activity.

=========================  ========  ========  =========  =======
Category (mW, TT)          Tile      Top, own  Plane      Share
=========================  ========  ========  =========  =======
clock network              3.47      6.06      33.83      14.9%
registers                  8.59      8.36      77.10      33.9%
other logic                0.57      2.85      7.39       3.2%
SRAMs, Liberty             2.72      \-        21.72      9.5%
SRAMs, fixed figure        10.00     \-        80.00      35.2%
leakage                    0.92      0.07      7.44       3.3%
total                      26.27     17.35     227.49
=========================  ========  ========  =========  =======

Almost all register power is the clock pin's: at the tile 8.55 of the 8.59 mW
is flip-flop internal power, and 4,320 of the 6,355 flops never change their
output in the workload but still draw about 1.36 uW each. Only clock gating
takes this away. The fixed SRAM figure (80 mW of the plane) cannot move in a
power revision, so 85% of the plane's total asks for 34.1 mW off the 147.5 mW
that can move.

Register groups
===============

The largest groups at TT, by the register's name with its indices taken off:

===========================================  =====  ======  ==================
Tile group                                   Flops  mW      Load condition
===========================================  =====  ======  ==================
``u_output_queue.labels``                    2,560  3.451   label entry
``u_output_queue.buffer``                    1,024  1.360   egress buffer word
``u_input_queue.groups``                     768    1.004   6-bit entry
``u_output_queue.order``                     512    0.673   2-bit entry
``g_lane*.u_lane_receiver.word``             256    0.350   word load
``g_lane*.u_lane_receiver.staging``          192    0.293   every cycle
``u_port_counters.count``                    128    0.173   event or clear
``u_input_queue.payload_beat``               64     0.091   capture
``u_output_queue.label_back`` and ``front``  80     0.109   label holders
===========================================  =====  ======  ==================

=====================================================  =====  =====
Top group                                              Flops  mW
=====================================================  =====  =====
tile-bus station stages                                592    0.907
S4, S3, S1 and S2 link registers (``flit_out``)        2,048  3.163
spine-bus station stages                               256    0.452
network input flits                                    128    0.267
owner registers of S2 to S4 (reserved and payload)     768    1.048
=====================================================  =====  =====

Across the plane the tile's ``labels`` alone draw 27.6 mW, 12% of the total.

Leakage at SS
=============

``scripts/power_leakage.tcl`` repeats sign-off's power session with another
corner's libraries, the same activity, parasitics and port loads. At TT its
instance tables equal sign-off's line for line. At SS the standard cells leak
7.9 times as much as at TT in the tile (0.020 to 0.156 mW) and 7.2 times at
the top (0.068 to 0.491 mW), 1.74 mW over the plane. SLVT cells hold most of
it (0.092 of the tile's 0.156 mW at SS). The SRAMs stay at 0.129 mW each
because the fakeram views have one corner, which serves all three, so their
leakage at SS is understated.

What else the split showed
==========================

- Two output queue banks (2 and 3) of port 0's copy are never clocked in the
  workload, yet count 1.73 mW each through the fixed figure.
- The top's clock padding (554 buffers that balance the tile pins) draws
  1.74 mW, 29% of the top's clock network.
- At the top, 11,236 repair buffers whose names carry no unit draw 2.10 mW,
  most of the top's other logic.
- Logic power is small partly because the activity has no glitches.

The whole tables, with every unit and the 40 largest groups of each level,
come from the two ``power_split.py`` commands above. A damaged instance table
(``tests/cases/power_split_bad.tsv``, a row with a field missing) makes the
script fail, as ``make own-checks-faults`` shows.
