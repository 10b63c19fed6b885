=============================================
Fabric plane: layout on the routed tile views
=============================================

This run took the top from synthesis on the routed tile's views through
placement with its scan segments, the clock trunk and tree, routing, an ECO on
the extracted wires and the GDS with the eight tiles merged, and then through a
whole sign-off run. The tile views were those of the routed tile of the same
morning (``port_tile.lef`` and the three Liberty files, 08:56). Timing in the
flow is at SS for setup and at SS and FF for hold, with 5% derates and the flow
constraints, in which ``scan_en`` is free so that func and shift are covered
together. The commands were ``make final-fabric_plane`` and then
``signoff run signoff/fabric_plane.toml``.

Placement
=========

On the real views the placed worst slack was +83 ps before scan and +23.5 ps
in the last build (ideal clocks). Three things had to be mended first:

- The scan swap rebuilds every flop, and the new flops had lost their guide, so
  the network spread over 600 um (-70 ps). The swap now keeps the group.
- The segment ends drove the tile's ``scan_in`` from mid-strip across 600 um of
  wire (-205 ps). Each segment is now ordered back from its tile's pin, and a
  kept buffer beside the pin ends it.
- A repair buffer on the reset line joined the west guide of its driver and was
  held in the west band with its net running 600 um east (-2,326 ps, 2.7 ns of
  slew). Repair cells whose loads all lie outside their guide now leave it.

The network guide is sized for the scan flops' area, which keeps mid-strip at
58.5% (it was 66.6% with the plain flops' area).

Clock
=====

The trunk is five BUFx12f from the west pin to mid-strip, on M6 at twice the
width and spacing. On the default rule it took 337 ps at SS and now 192 ps,
which matters because the 5% derates charge the port paths a tenth of the whole
latency. The tree is built below the last trunk buffer and counts the tile's
insertion (207 ps at SS and 126 ps at FF, the midpoint of the view's
``min_`` and ``max_clock_tree_path``). The tree builder left the top's clusters
20 to 90 ps off the tile registers, partly because its leaf buffers were
legalized out of the network guide, up to 50 um from their registers. Clock
buffers now join their loads' guide, and every early cluster or tile gets BUFx4
delay buffers in front of its driver, on the placement, again on the global
routes and once more on the extracted wires.

Worst offset of any top register from the tile registers' mean arrival:

===================  =========  =========
Stage                SS (ps)    FF (ps)
===================  =========  =========
tree as built        36.3       42.4
padded (cts)         13.7       25.7
global route         28.4       32.2
detailed route       55.2       36.1
after the ECO        16.8       25.7
===================  =========  =========

Extraction puts the top's clusters some 20 ps earlier against the tiles than
the global routes do, which is why the ECO pads 487 clusters once more. About
1,370 delay buffers stand in the tree in all. At TT the worst register clock
slew is 31.5 ps.

Routing and ECO
===============

``repair_design`` on the global routes buffered 15,000 nets over the tiles for
sharper edges that no limit asks for and doubled the clock latency, so it is
run at placement with 20% slew and 10% load margin and not again. The global
route ends 480 tracks over the adjusted capacity (20% reserve) on 443 edges at
mid-strip, all with free tracks, and the detailed route finishes with 0
violations. The first routes had 46 end-of-line faults between the AHB pins on
M4 and the M5 strap stacks at the west edge, and five M8 spacing faults where
the edge pairs left the die; the M5 straps now start 1.2 um in and the M8
offset names the first strap's centre.

====================  ==========  ==========  =========
Stage                 Setup WNS   Setup TNS   Hold WNS
====================  ==========  ==========  =========
place (ideal clock)   +23.5       0           +27.6
cts                   +2.3        0           -23.3
global route          -9.4        -79.8       -32.5
route (extracted)     -16.8       -202.1      -27.8
eco, final            -3.6        -10.2       -17.9
====================  ==========  ==========  =========

Times are in ps. The final layout holds 39,135 cells of 5,121 um2, besides
7,666 taps and 1,017,229 fillers.

What fails: egress_ready
========================

Every failing end of the final layout is a tile's ``egress_ready``. The path is
the port, one input buffer and the tile pin::

   port  setup SS   hold FF
   0     +10.9      -17.7
   1     -3.4       -5.8
   2     -1.7       -0.1
   3     +15.2      -15.8
   4     +11.3      -17.9
   5     -3.6       -6.0
   6     -1.6       -0.1
   7     +15.3      -15.9

The pin asks for 196 ps of setup and 71 ps of hold (at FF) behind the tile's
clock pin, the port gives 355 ps and 0 ps against the mean, and the derates
take 5% of some 650 ps of latency at SS (400 ps at FF) at both ends, with no
common path credited for a port. A buffer costs about 22 ps of setup at SS for
8 ps of hold at FF, so no delay at the top closes both: setup at SS plus 1.7
times hold at FF is negative at every port (-19 ps at port 4). The ECO leaves
these ends as they are. Closing them needs more hold inside the tile on
``egress_ready`` (its own run has 69 ps of setup there) or another budget.

Sign-off
========

The whole run said SIGNOFF FAIL, with 22 checks passed. Levels passed on the
tile's recorded run of the same GDS and RTL. The clocks passed at every corner:
port registers within 17 to 22 ps of the mean (limit 44.4 ps), a TT clock slew
of 30.1 ps and a latency of 686 ps at SS. Routing passed with 0 violations.

===========  ======  ==========================================================
Check        Result  Cause
===========  ======  ==========================================================
slack        FAIL    setup -7.9 ps at SS and hold -19.9 ps at FF and -12.2 ps
                     at TT on ``egress_ready`` (above), in func and shift; AHB
                     write-data inputs miss hold at FF by up to 8.6 ps (32
                     ends at FF in all)
drc          FAIL    1,051 M6.W.2 and 221 V7.M7.EN.1 markers in 334 of 1,666
                     windows, on the M5-to-M8 stacks of the grid
lvs          FAIL    2,840 n-wells of the tiles reach no tap
ir           ERROR   the bump points lay on the straps' edges
structure    FAIL    ``ahb_htrans[0]`` unread and not listed
equiv, rtl   FAIL    the 16 tile ``scan_in`` pins differ from the RTL
record       ERROR   no recorded run
===========  ======  ==========================================================

The grid's stacks from M5 to M8 leave pads as wide as the 1 um M8 strap on M6
and M7, over M6's 0.64 um limit and with the V7 cuts too near the pads' long
edges. The M8 straps have to come down to 0.544 um, or land on M7 straps of
that width, which means a new floorplan and a new layout.

The well check counts a tap only if its master is placed at the top, and the
tiles use TAPCELL_ASAP7_75t_R where the top used the L one. The final stage now
swaps the top's taps to the R cell. The bump points missed their straps twice
over: a stripe's offset places its centre, not its edge, and the first M9 strap
is VSS, not VDD. The configuration and the floorplan script now put each point
on the centre line of its own net's strap. ``ahb_htrans[0]`` is listed as
unread, and the tile ``scan_in`` pins are held at 0 for the comparison, as the
tiles read them only in shift.

These were checked again with ``--only`` on the final layout with the swapped
taps, which is not the GDS of the whole run:

===========  ======  ==========================================================
Check        Result  Note
===========  ======  ==========================================================
structure    PASS    one listed unread input
equiv, rtl   PASS    compared with scan_en and the tile scan_in pins at 0
lvs          PASS    wells now reach the tiles' taps
ir           FAIL    VDD drops 2.43% (17 mV, limit 2.25%) at mid-strip
                     (496.9, 98.6 um); VSS passes
===========  ======  ==========================================================

drc was not run again on the new GDS; only the taps' Vt layer changed. The
drop peaks where the network draws most, so the grid's rework for the DRC
faults should add M7 straps in the spine band at mid-strip.

Not checked in this run: the scan chains were not flushed in simulation, and
the 30 ps rule at the tile registers rests on the flow's own balance report,
since sign-off counts only the top's own registers.
