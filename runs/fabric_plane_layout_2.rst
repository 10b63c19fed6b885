===============================================
Fabric plane: second layout, new grid and tile
===============================================

This pass rebuilt the top on the tile views of 11:08, which carry the skid
register at the egress port and the new stream input budget (450 ps late and
-45 ps early at the tile). The power grid was redrawn for the DRC faults and
the drop at mid-strip, the bump sources were spread over the pads, and the ECO
now aims for 10 ps of hold. The commands were ``make final-fabric_plane`` (run
twice, the second time for the ECO and final stages only) and then
``signoff run signoff/fabric_plane.toml``.

Power grid
==========

The first layout joined the M5 straps to the M8 mesh with stacked vias. Each
stack left a pad as tall as the 1 um M8 strap on M6 (M6.W.2 allows 0.64 um)
and a 0.12 um pad on M7, too narrow for the V7 cuts (V7.M7.EN.1). We now give
every via a real strap on both sides:

=====  ==========  ===========  =============  =============================
Layer  Direction   Width (um)   Pitch (um)     Place
=====  ==========  ===========  =============  =============================
M5     vertical    0.12         5.4 (pairs)    bands and channels, as before
M6     horizontal  0.544        about 11       under each M8 strap
M7     vertical    0.544        10.8           under each M9 strap
M8     horizontal  1.0          about 11       as before
M9     vertical    1.6          10.8           as before
=====  ==========  ===========  =============  =============================

The vias go M5 to M6, M6 to M7 (cut pitch 0.078 um), M7 to M8 and M8 to M9
(cut pitch 0.114 um). The tiles are reached from the M6 straps that cross
them, by a macro grid that connects their own M5 straps to M6. The M7 straps
sit under the M9 straps of the same net, so a bump's current drops from M9 to
M6 at one place and spreads on M6 and M5 in the spine band, where the network
draws most.

The M6 and M7 straps take 13% of those layers' tracks, but the old via stacks
had already blocked most of the M6 tracks under the M8 straps. Global routing
ended with 431 tracks over the adjusted capacity (480 before), 87 of them on M6
(170 before), all at mid-strip and all with free tracks beside them::

   [INFO GRT-9011] Tightest area (486.8, 92.3) (489.1, 94.6) um: 116% of what
   detailed routing can fill; 0.7% of the die is above 100%.

Detailed routing ended with 0 violations.

Bump sources
============

A bump is a 16 um pad on one of its own M9 straps, and M9 is thin. One feed
point per bump put the whole current of a bump through a 1.6 um square, which
read far more drop than the pad gives. The floorplan now writes ten points per
bump, 1.6 um apart along the strap's centre line, over the length that the pad
covers (920 points per net). The bump places are unchanged: 92 bumps per net,
43.2 um apart along four staggered rows at 21.1, 63.3, 105.5 and 147.7 um.

Timing
======

The tile's new budget closes the ``egress_ready`` window that no delay at the
top could close before. At port 4 the pin now asks for 34 ps of hold at FF
(71 ps before), and every port keeps at least 15 ps of setup at SS.

The ECO target of 10 ps left one end short, ``ahb_hreadyout``, whose path
from ``ahb_hready`` shares its first gates with the other AHB registers.
``repair_timing`` would not buffer there for the setup of ``pending``, and the
proc that pads such ends found 22 ps of setup at the end, less than a
BUFx2_ASAP7_75t_R costs at SS. Sign-off read that end at -3.7 ps at FF. An end
that cannot pay for a full pad now gets one BUFx2_ASAP7_75t_SL in front of its
own pin, which gave 8.3 ps of hold for 15.9 ps of setup in a trial on the final
database (the R buffer gave 11.1 ps for 24.7 ps).

==========================  ==========  ==========  =========
Stage                       Setup WNS   Setup TNS   Hold WNS
==========================  ==========  ==========  =========
place (ideal clock)         +31.5       0           +26.9
cts                         -0.6        -0.6        +10.1
global route                +3.1        0           -4.7
route (extracted)           +13.4       0           +2.0
eco, final                  +6.1        0           +7.3
==========================  ==========  ==========  =========

Times are in ps, at SS for setup and at SS and FF for hold. The final layout
holds 38,780 cells of 5,062 um2, besides 7,666 taps (all TAPCELL_ASAP7_75t_R,
placed so by the floorplan) and 1,019,460 fillers.

Sign-off timing on the final layout (``--only slack``), in ps:

=====  ======  =======  =======  ==============================================
Mode   Corner  Setup    Hold     Worst end
=====  ======  =======  =======  ==============================================
func   SS      +6.5     +27.4    setup: ``ahb_hready`` to ``ahb_hreadyout``
func   TT      +117.0   +15.4    hold: ``ahb_hready`` to ``ahb_hreadyout``
func   FF      +176.0   +4.5     hold: ``ahb_hready`` to ``ahb_hreadyout``
shift  SS      +456.9   +27.4
shift  TT      +472.0   +15.4
shift  FF      +478.8   +4.5
=====  ======  =======  =======  ==============================================

The ``egress_ready`` pins, in ps:

=====  ==========  =========  =========
Port   Setup SS    Hold FF    Hold TT
=====  ==========  =========  =========
0      +42.0       +28.8      +55.9
1      +29.7       +27.4      +60.2
2      +24.5       +27.1      +58.4
3      +38.8       +30.1      +58.6
4      +42.2       +28.7      +55.8
5      +30.2       +27.2      +59.9
6      +24.3       +27.2      +58.5
7      +15.2       +42.5      +74.8
=====  ==========  =========  =========

The AHB write-data inputs now hold by 11.6 ps at FF (``ahb_hwdata[22]``) and
keep 12.5 ps of setup at SS (``ahb_hwdata[0]``).

Grid checks on the final layout
===============================

These ran with ``--only drc,grid,ir --out build/signoff/top-grid`` on the
layout before the last ECO, whose grid is the same::

   PASS  grid         7 of 7 items passed, 356 s
   FAIL  ir           2 of 3 items passed, 1210 s
           fail pending/drop/VDD: nothing fails under the pending row
           fabric_plane:ir:drop/VDD: remove the row

=====  ==============  ==============  ==========================
Net    Drop before     Drop after      Worst place (um)
=====  ==============  ==============  ==========================
VDD    2.43% (17 mV)   1.29% (9.0 mV)  (497.2, 97.5), mid-strip
VSS    passed          1.72% (12 mV)   (497.2, 97.7), mid-strip
=====  ==============  ==============  ==========================

The limit is 2.25%. Its drc was stopped after 43 of the 334 windows, to leave
the machine to the whole run. Those 43 windows held no marker beyond the stock
rules. Six windows cut by hand from the final GDS and run through the same deck
(mid-strip, over a tile, at the west, east and south edges and at a tile
corner) showed no M6.W.2, V7.M7.EN.1, V6 or V7 spacing or M6 or M7 width
marker either.

Whole sign-off
==============

The whole run on this layout (``signoff run signoff/fabric_plane.toml``)
passed every check up to routing, among them slack (42 of 42), ir, grid, lvs,
equiv, gatesim, mutants and coverage. It was cut off in its drc when the
machine was shut down, so no verdict was seen and nothing was recorded. The
third layout (``runs/fabric_plane_layout_3.rst``) rebuilt this flow from an
empty build folder, with one change to the ECO.

Flow and CI
===========

The top no longer falls back to a stand-in of the tile. The tile's LEF and
Liberty files depend on ``build/port_tile/views/READY``, so in a clean tree
``make early-fabric_plane`` builds the tile's back end first, and CI runs
``views-port_tile`` ahead of ``early-fabric_plane``. ``PORT_TILE_VIEWS`` is now
set before the top's rules use it, which also repairs the prerequisite of
``signoff-fabric_plane`` (it read ``/READY`` before). The floorplan places the
R tap, so the final stage no longer swaps taps.

Not checked in this pass: the scan chains were not flushed in simulation, and
``make ci`` was not run; only ``make -n early-fabric_plane`` in a fresh clone
was seen to plan the tile's back end ahead of the top.
