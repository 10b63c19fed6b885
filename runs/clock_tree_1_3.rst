============================================
Release 1.3: the plane's clock tree, rebuilt
============================================

Release 1.2's plane had a mean register arrival of 682.0 ps at SS, and a chip
that times the plane through its Liberty views, which give no common-path
credit, saw the egress data outputs of ports 0, 1 and 5 miss their 355 ps
budget by up to 2.9 ps. Release 1.3 rebuilds the top's clock tree as a
designed structure, with the RTL, the tile and the bench of release 1.2. This
record gives the budget against what was built, every layout that was tried,
and the figures before and after. The "before" figures come from the same
scripts run on release 1.2's layouts (commit ``6d00594``).

Budget and structure
====================

The specification's clocking section derives the floor from the floorplan:
the farthest tile pin is 831 um of wire from the clock pin, nine stages of a
BUFx12f and 116 um of M6 at twice the width, about 40 ps each at SS and 27 ps
at FF. With the tile's own 225 ps (135 ps at FF), the tile registers' mean
cannot come much below 585 ps at SS and 378 ps at FF.

The final structure (``flow/fabric_plane/clock.tcl``):

- the trunk of release 1.2, five BUFx12f stages from the pin to mid-strip;
- one branch a column of tiles: a root at the split and stages every 116 um on
  the band's middle line, on M6 at twice the width and spacing, the last stage
  driving the north and south tile pins; the inner columns' branches get three
  BUFx4 delay buffers ahead of their root, so that their pins meet the outer
  ones' by construction;
- one stem for each region of top registers, ending in a tap below which the
  tree builder makes the region's subtree: mid-strip's (5,476 registers and
  the network's clock gates) starts at the split and is mostly wire, up and
  down the centre channel on M7; the west end's (AHB slave, synchronizer,
  first request station, 145 registers) and the east end's (4 reset pipeline
  registers) start at their outer column's branch and are BUFx4 chains;
- trims: each stem gains or loses buffers at its root once its subtree is
  built, and on the global routes every branch and stem buffer takes the size
  that brings its column to the columns' mean or its region to the tiles'
  mean (mid-strip 3 ps late); cluster padding then trims within a region.

Layouts tried
=============

Each try ran the top's flow from its floorplan on, in a worktree of its own,
on release 1.2's tile.

=====  ==========================================  ==========================================
Try    Change                                      Result
=====  ==========================================  ==========================================
1      Branches and stems as above, the inner      The branches were matched while every top
       branches matched at the tree step           register still hung on the split net, so
                                                   the tile pins read about 4,000 ps; stopped
                                                   on a fault of the script (a tap's name)
2      Stems built first, then the inner           Column 3 came 32 ps late and the inner
       branches matched with delay buffers at      columns up to 90 ps: a BUFx4 drove each
       the split                                   branch's first 116 um; setup -122.6 ps at
                                                   the tree step on the config bus to the
                                                   east tiles (-110.8 ps in release 1.2)
3      A BUFx12f root at the split for every       Matched on the placement's estimate before
       branch, delay buffers ahead of it           the wire rule and legalization: the inner
                                                   tile pins came 75 to 93 ps late
4      Matched after the wire rule and             Flat timing: plane mean 572.6/365.5 ps,
       legalization (commit ``6595dc0``)           top registers within 23.6/26.3 ps, every
                                                   port group met without credit (+7.8 ps).
                                                   Sign-off FAIL: hold -1.7 ps at FF on
                                                   ``ahb_hready`` to the AHB slave, static
                                                   drop 2.77% (19.4 mV) at a clock buffer in
                                                   the top row of the centre channel, where
                                                   the split's structure cells and the
                                                   subtree's first levels had been legalized;
                                                   setup +20.9 ps, 169.68 mW, clock 4.99 mW
5      West stem on the trunk's first stage, of    AHB registers 26 ps and network registers
       buffers alone                               up to 34 ps early at FF in the flow's own
                                                   balance; not taken further
6      Mid-strip's stem of wire up and down the    Structure cells still left the network's
       centre channel, structure cells spread      guide; stopped after the tree step
7      Structure cells join the guide they         Sign-off setup -13.4 ps at SS on the AHB
       stand in                                    inputs: sign-off's extraction reads the
                                                   trunk and branch wires 10 to 20% slower
                                                   than the flow's, so a west stem of
                                                   buffers alone came 30 ps early against
                                                   the network there
8      West stem back on column 0's branch;        Sign-off slack and clocks pass, drop 2.89%:
       root buffer sizes trimmed                   repair had released the structure cells
                                                   from the guide again. Stream outputs -12.7
                                                   ps without credit (top registers' mean
                                                   8 ps early, column 2 14 ps late once
                                                   routed)
9      Branch and stem sizes tuned on the global   Tile pins within 15 ps once routed; not
       routes                                      signed off
10     Repair keeps clock cells in their guides,   Sign-off slack, clocks and drop pass, every
       a tree buffer joins the guide of the most   port group met without credit (+11.0 ps);
       of its loads, all four columns tuned,       flat timing: a station cluster 34.9 ps
       mid-strip aimed 3 ps late                   late at SS (limit 30)
11     A late cluster's driver moved a level up    The ECO stage stopped on a clock net over
       its subtree                                 its slew limit; dropped
12     A late cluster gets a stronger buffer       Every goal met (below). The committed
       further up its subtree (commit              code ran once more from the floorplan and
       ``3a7f309``)                                gave the same figures
=====  ==========================================  ==========================================

The tile's tree
===============

The tile's tree was measured against its own floor (a pin at the middle of a
221 um edge, the farthest register about 175 um away). It is seven levels
deep, because each clock gate drives a BUFx12f root that the tree builder adds
behind it and the ungated flops get chains of leaf buffers to match. Three
rebuilt trees were taken through the tile's whole flow and ``make
tile-arrivals``:

===========================================  =============  =============  =============  =============
Tile tree                                    Release 1.2    Gates of up    Only gates     Wide gates
                                                            to 24 flops    within 30 um   as x4 leaves
                                                            as leaves      as leaves
===========================================  =============  =============  =============  =============
Mean insertion, SS / FF (ps)                 240.6 / 142.4  206.9 / 121.9  230.6 / 134.6  263.0 / 155.3
Worst growth of a port group's offset,       -              +13.1 / +11.6  +3.2 / +2.6    +10.9 / +9.2
SS / FF (ps, limit 2)
Reference register's spread at FF, and the   22.8, 16.4     20.7, 15.4     21.7, 15.9     22.7, 16.4
ECO's hold target (ps)
Hold buffers of the tile's ECO               1,408          1,208          1,462          1,661
Clock buffers                                617            367            388            371
Setup SS / hold FF, flow's final report      +21.1 / +16.7  +10.4 / +14.1  +25.0 / +15.7  +25.5 / +16.2
(ps)
===========================================  =============  =============  =============  =============

The tries ran the tile's flow from its placed database of release 1.2 (commits
``83fc9bb`` and ``0b8e821``, taken back in ``6587adf``); the third was not
committed. Their figures are from ``make tile-arrivals`` on each final layout.

The 2 ps rule on the stream port registers' offsets (review row C4 marked 1.3)
failed in every one, so release 1.3 keeps release 1.2's tile. In the first, two
gates of the head-of-line unit that spread over 44 um were put one level up,
and their port registers came 10 to 13 ps early. Keeping a buffer on those two
made the whole tree a level deeper, and the groups still moved by up to 3.2 ps,
which is about what any rebuild of this tree moves them. Upsizing them instead
made the tree deeper still.

Before and after
================

Release 1.2 is the release run at ``6d00594`` and the same checks run on its
layouts this session; release 1.3 is the last try (12), whose layout the
release run rebuilds.

=============================================  ======================  ======================  ========================
Figure                                         Release 1.2             Release 1.3             Run
=============================================  ======================  ======================  ========================
Plane mean register arrival, SS / TT / FF      682.0 / 520.6 / 428.1   573.4 / 442.0 / 366.8   flat timing
(ps; goal 600 at SS, 377 at FF)
Tile registers' mean, SS / FF (ps)             682.0 / 428.2           573.0 / 366.7           flat timing
Top registers off the tile mean, worst,        24.0 / 20.3             21.3 / 20.7             ``make design-targets``
SS / FF (ps; limit 30)
Tile pins, spread at SS / FF (ps)              15.5 / 11.0             5.6 / 13.8              top balance report
Stream port register offsets, largest growth   -                       0.0 / 0.0               ``make design-targets``
SS / FF (ps; limit 2)
No credit, egress groups, worst (ps)           -2.9 (port 5, SS)       +13.4 (port 0, SS)      ``make no-credit-ports``
No credit, ingress groups, worst (ps)          +8.0 (port 7, SS)       +24.2 (port 2, SS)      ``make no-credit-ports``
No credit, AHB, worst (ps)                     +8.3 (SS, view)         +11.0 (SS, view)        ``make no-credit-ports``
No credit, scan, worst (ps)                    +55.1 (shift, FF)       +33.7 (shift, FF)       ``make no-credit-ports``
No credit, reset, worst (ps)                   +460.8                  +457.7                  ``make no-credit-ports``
Top sign-off setup SS / hold FF (ps)           +4.2 / +8.6             +9.2 / +10.3            top sign-off ``slack``
Flat setup SS / hold FF (ps)                   +6.5 / +10.1            +15.8 / +10.1           flat timing
Flat setup into a tile, least (ps)             +21.5 (port 4)          +46.8 (port 7)          flat timing
Top's clock power at TT (mW)                   6.06                    5.66                    top sign-off ``power``
Plane's workload power at TT (mW)              170.78                  170.26                  top sign-off ``power``
Clock buffers at the top                       1,088                   797                     ``final.v``
Hold buffers at the top                        2,205                   1,120                   ``final.v``
Static IR drop, top, VDD / VSS                 2.01% / 1.69%           1.80% / 1.34%           top sign-off ``ir``
Global routing overflow, gcells                5                       6                       ``route.log``
Top cell area (um2)                            5,238.4                 5,129.0                 top sign-off
=============================================  ======================  ======================  ========================

The release 1.2 no-credit figures and the stream port offsets reference
(``runs/port_tile_port_offsets_1_2.csv``) were made this session by ``make
plane-view-timing``, ``make no-credit-ports`` and ``make port-offsets-reference``
on a clone of ``6d00594``'s build. The top's clock buffers count the trunk,
branch and stem cells, the tree builder's buffers and the padding; the hold
buffers are repair's ``hold*`` cells.

With the shorter tree the stream inputs lose less to the derate, so flat
timing into every tile copy gained 25 ps or more, and the top needed half the
hold buffers. The top's sign-off setup slack is on the AHB inputs in both
releases.

Not checked
===========

- The tile was not rebuilt: its tree has room (34 ps at SS in the best try),
  which release 1.3 does not use.
- The stems are trimmed against the flow's own extraction, which reads long
  wires 10 to 20% faster than sign-off's. Tries 7 and 8 showed that a region
  whose clock path has a different mix of wire and cells from the tiles' moves
  by up to 30 ps between the two; the final regions all share that mix, and
  sign-off's ``clocks`` check and flat timing pass, but the margin of the AHB
  inputs still rests on it.
- DRC at sign-off ran on sampled windows only, as in release 1.2, and there is
  no LVS deck for the kit.
- Power counts port 0's activity for every tile copy.
- The tries between 2 and 11 were judged on the flow's reports, flat timing and
  partial sign-off runs (``--only``); only try 4 and the release run had a
  whole top sign-off.
