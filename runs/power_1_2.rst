=============================================
Release 1.2: power revision, before and after
=============================================

Release 1.2 clocks every register group of 8 bits or more with one load
condition through its own clock gate (the specification, Clock gating), and
moves LVT cells with setup slack to spare to RVT after routing. The RTL was
frozen at ``ddc8796``, the tile outline derived again at 53% of the smaller
netlist, and both levels rebuilt by the flow of commit ``442a883``. The
figures below are from the working runs on those layouts: each level's whole
sign-off with ``--record``, flat timing, the Vt recovery reports and
``scripts/power_split.py``. The "before" figures are release 1.1's split
(``runs/power_split_1_1.rst``).

These are the first layouts of release 1.2. The tile's supply grid was
changed after them, and the final layouts' figures differ a little (tile
19.55 mW, plane 170.78 mW) and in the clock arrival
(``runs/port_tile_supply_1_2.rst``, ``runs/release_1_2.rst``).

Power goals
===========

==========================  ===========  ===========  ==========  ======
Workload power, TT (mW)     Release 1.1  Release 1.2  Goal        Change
==========================  ===========  ===========  ==========  ======
tile (``port_tile``)        26.27        19.66        22.3        -25.1%
top's own cells             17.35        13.50        \-          -22.2%
plane (``fabric_plane``)    227.49       170.81       193.4       -24.9%
==========================  ===========  ===========  ==========  ======

The plane counts each tile copy at the tile's own run (8 x 19.66 mW) and the
fixed SRAM figure of 80 mW, which did not change. Of the 147.5 mW that could
move, 56.7 mW (38%) went.

By category
===========

=========================  ======  ======  ==========  ==========
mW at TT                   Tile    Tile    Top, own    Top, own
                           1.1     1.2     1.1         1.2
=========================  ======  ======  ==========  ==========
clock network              3.47    2.46    6.06        5.19
registers                  8.59    3.19    8.36        5.29
other logic                0.57    0.37    2.85        2.95
SRAMs, Liberty             2.72    2.72    \-          \-
SRAMs, fixed figure        10.00   10.00   \-          \-
leakage                    0.92    0.92    0.07        0.06
total                      26.27   19.66   17.35       13.50
=========================  ======  ======  ==========  ==========

Register power fell by 63% in the tile and 37% at the top. The tile's clock
network carries 292 gates now, and its tree buffers draw less because the
gates, not the buffers, drive the gated flops. At the top the network's gates
replaced part of the leaf tree, and its padding buffers stayed.

By register group
=================

=============================================  =====  ======  ======
Group (mW at TT)                               Flops  1.1     1.2
=============================================  =====  ======  ======
tile: label entries (gated)                    2,560  3.451   0.007
tile: egress buffer words (gated)              1,024  1.360   0.032
tile: lane words (gated)                       256    0.350   0.098
tile: port counters (gated)                    128    0.173   0.005
tile: input queue read register (gated)        64     0.091   0.027
tile: label holders (gated)                    80     0.109   0.001
tile: head, remaining and payload fields       38     0.051   0.004
tile: input queue groups (6 bits, ungated)     768    1.004   1.004
tile: order queue (2 bits, ungated)            512    0.673   0.673
tile: lane staging (every cycle)               192    0.293   0.294
top: S1 to S4 link registers (gated)           2,048  3.163   1.079
top: S2 to S4 owner registers (gated)          768    1.048   0.069
top: tile-bus station stages (ungated)         592    0.907   0.910
top: spine-bus station stages (ungated)        256    0.452   0.450
=============================================  =====  ======  ======

The groups under 8 bits kept their hold multiplexers, as the specification
rules (review row P4), and they are now the tile's largest register power:
the input queue's 6-bit group entries and the order queue's 2-bit entries
draw 1.68 mW of the tile's 3.19 mW. A gate on each 6-bit entry would save
most of its 1.0 mW, but the rule stands, because a gate's clock pin and its
enable logic cost about what a 6-bit entry's clock pins do, and the goals are
met without it. The link registers still draw a third of their release 1.1
power, because a link stays owned, and clocked, through every slot in which
its owner sends.

Vt recovery
===========

``flow/common/vt_recovery.tcl`` moved cells with at least 60 ps of setup
slack at SS from LVT to RVT by master swaps, with no cell moved and no wire
changed (checked by a checksum of placement and wiring), and setup and hold
unchanged at both levels.

=========================  ===========  ==========  ===========  ==========
Vt mix (cells, no fill)    Tile before  Tile after  Top before   Top after
=========================  ===========  ==========  ===========  ==========
LVT                        7.5%         3.4%        5.0%         2.2%
RVT                        87.9%        92.0%       91.5%        94.2%
SLVT                       4.6%         4.6%        3.6%         3.6%
cells swapped              \-           840         \-           958
SS leakage, cells (uW)     145.8        138.3       413.9        396.1
=========================  ===========  ==========  ===========  ==========

The saving is small, 5%, because most of the cells' leakage is in the few
SLVT cells that repair chose for speed, and those have no slack to give.
Leakage is 5% of the tile's power at TT, so the recovery shows in the SS
figures rather than in the goals. The clock network stays LVT, so no clock
arrival moved.

Clock arrival
=============

``make tile-arrivals`` times the tile alone, flat timing times the plane,
and ``scripts/clock_arrivals.py`` sets each against the same run on release
1.1's layouts (review row P3).

================================  ========  ========  ========  ========
Mean clock arrival (ps)           1.1, SS   1.2, SS   1.1, FF   1.2, FF
================================  ========  ========  ========  ========
tile, alone                       222.6     223.8     134.6     130.9
plane, every register             625.4     586.8     395.1     371.1
plane, top registers              622.3     589.5     388.7     370.8
================================  ========  ========  ========  ========

At the tile, the mean moved 1.2 ps at SS and 3.7 ps at FF. Of the 733 port
registers that both layouts have, the group means of their offsets from the
mean moved by less than 5 ps at FF, and at SS by up to 13 ps for a few
single registers (the phase register, ``payload_busy`` and the serializer's
``sending``), the largest one 15.2 ps. At the plane, the mean is 38.6 ps
earlier at SS and 24.0 ps earlier at FF. The port register groups' offsets
moved by up to 20 ps (the stations' valid bits) and the AHB slave's by 8 to
9 ps, and every top register stays within 30 ps of the tile registers' mean
(27.1 ps at SS at worst, flat timing).

Four layouts of the top were tried. Padding every branch up to the latest
tile, as release 1.1 did, moved the mean 55 ps later, because the gated
network left the tile pins 30 ps apart. Padding to the tiles' mean with x2
network gates ended 6 ps from release 1.1, but left 1,243 clock pins above
the 60 ps slew limit at TT (129 ps at worst), which sign-off's clocks check
failed. Trees behind the gates, which the builder does not balance, left
145 ps of offset. x8 gates pass every check and shortened the whole tree,
since it balances every branch to its slowest. The plane's earlier mean is
therefore open (``tb/pending``, ``clock-arrival-plane``). Port budgets count
from the mean, so none of them lost its basis.

At the tile, the first layout with x1 gates, each behind a buffer, clocked
the gated flops 13 ps after the rest and moved the mean 14 ps. Sizing each
gate by its load (x2 above 4 flops, x4 above 24) brought it back. The same
layout missed setup by 38 ps on the reset paths from ``rst_n`` to the stream
outputs after the tree, because they shared the reset tree's buffers; the
setup repair after the tree now may rebuild logic, which mended them.

Timing and the other targets
============================

=========================  ===============  ===============
Figure                     Release 1.1      Release 1.2
=========================  ===============  ===============
tile setup, SS (sign-off)  +24.6 ps         +23.8 ps
tile hold, FF (sign-off)   +10.5 ps         +7.2 ps
top setup, SS (sign-off)   +13.0 ps         +17.3 ps
top hold, FF (sign-off)    +10.0 ps         +6.5 ps
flat setup, SS             +11.3 ps         +12.9 ps
flat hold, FF              +10.1 ps         +9.4 ps
tile IR drop               0.36%            0.72%
top IR drop                1.38%            1.83%
tile die                   15,308 um2       14,228 um2
plane die                  163,724 um2      153,689 um2
tile cells, synthesized    24,122           16,650
=========================  ===============  ===============

The tile's IR drop doubled to 0.72%, against its 0.75% share, with the worst
point at a leaf clock buffer in the channel between the input queue's two
SRAMs (36 um, 59 um), where the rows under the macros get their supply only
from the channel's ends. The top's rose with it.

Not run, or open
================

- Activity has no cell delays, so glitch power is left out, and the SRAM
  figures rest on the fakeram views, so SRAM power, leakage at SS and their
  share of the IR drop are estimates.
- Every tile copy counts at port 0's activity.
- Leakage at SS was not measured for release 1.2 by ``power_leakage.tcl``;
  the SS figures above are the Vt recovery stage's own, with static
  activity.
