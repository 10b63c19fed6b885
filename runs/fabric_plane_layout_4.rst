============================================================
Fabric plane: fourth layout, on the 53% tile
============================================================

This pass moved the top to the resized tile (228.618 x 66.96 um, the port
tile's outline record) and closed it again. Six tries were built and judged at
global routing, and the sixth went on to sign-off. The floorplan step
derives the die, the tile pitch, the bands, the station guides, the grid and
the bump points from the tile's LEF, so the new pitch needed no hand edits.
The bump source lists of ``signoff/fabric_plane.toml`` were written again
from the floorplan's own output (``make power-sources-fabric_plane``). The
flow of the final layout is that of commit ``1632ee9``.

Cause
=====

The three layouts of the old outline ended global routing with 431 tracks
over the adjusted capacity, and detailed routing then ended clean. The
overflow lay in a strip from x = 460 to 520 um across the whole spine band,
on M4 (254), M2 (89) and M6 (87). About 1,400 nets cross a vertical line at
mid-strip inside the band, 1,067 of them shorter than 50 um (the network's
own wiring between its halves) and about 460 that reach a tile pin (the
inner tiles' buses). Only M2, M4 and M6 run east and west in the band, and
over the tiles only M6, so the band at mid-strip was short of horizontal
tracks by up to a fifth. Inside the strip the overflow sat in single gcell
columns, 5.4 um apart, at the band's M5 strap pairs. Each pair is joined to
the M1 and M2 rails by a via stack at every row, and the stacks' M2 and M4
pads take horizontal tracks in that column.

.. image:: ../doc/images/fabric_plane_congestion_26um.png
   :alt: Global-routing overflow of try 1 on the new tile, 26 um band

Attempts
========

Each try was judged at global routing from its congestion report and the
map, and then taken to the end of the flow to read its timing.

======  ==========================================  ========  ==============  ==========
Try     Change against the one before               Overflow  Flow setup /    Mid-strip
                                                    (tracks)  hold (ps)       density
======  ==========================================  ========  ==============  ==========
1       53% tile, 26 um band                        169       +31.8 / +2.4    58.8%
2       band 30.24 um deep                          36        +22.8 / +1.2    58.0%
3       network guide sized for 45%, not 50%        64        -10.4 / +10.0   53.4%
4       guide back at 50%, band M5 pairs every      23        +13.1 / -1.6    58.0%
        10.8 um instead of 5.4 um
5       band 32.4 um deep                           23        +11.0 / +9.6    57.9%
6       band 30.24 um, routability-driven timed     8         +17.3 / +10.1   58.9%
        placement, ECO in rounds
======  ==========================================  ========  ==============  ==========

Overflow is the router's total after repair on the global routes. Flow
setup and hold are the final step's own figures with the flow constraints.

The deeper band removed most of the overflow (try 2). A wider, thinner
network guide (try 3) made it worse at the centre, where the crossing
count does not depend on density, and lost 10 ps of setup, so it was
dropped. Halving the number of M5 strap pairs cut the overflow in the strap
columns (try 4), at the cost of IR drop, which sign-off read at 1.84% on
VDD against the 2.25% limit. A still deeper band (try 5) changed nothing
more, so the band stays at 30.24 um. A routability-driven timed placement
pass (try 6) spread the cells around the last hot columns and left eight
tracks. Its first placement read -119 ps on the config bus to the east tiles,
which the tree step's repair took back to +2.2 ps.

Try 4's ECO left a hold miss of 1.6 ps at FF on a scan hop inside the
network (``g_s1[5]`` to ``g_s2[5]``), because its own reroute moved the
slack after its repair. The ECO now repeats, up to three rounds, while
extraction still shows a miss. In try 6 the first round ended at -1.4 ps
and the second at +10.1 ps.

The eight tracks that remain
============================

.. image:: ../doc/images/fabric_plane_congestion.png
   :alt: Global-routing overflow of the final layout, eight single tracks

The final layout's global routing ends eight tracks over the adjusted
capacity, in nine gcells, each of them by exactly one track: eight in the
column of the M5 pair at x = 497.6 um, just east of the channel between tiles
1 and 2, and one at x = 454 um. The adjustment keeps 20% of every layer's tracks back
for detailed routing, so each of these gcells still uses less than its raw
capacity. Detailed routing and the ECO's reroutes ended with 0 violations,
and sign-off's routing check found no open, short or rule violation. We take
them as harmless.

Results
=======

================================  ================  ================
Figure                            Layout 3          This layout
================================  ================  ================
Die (um)                          978.48 x 168.75   959.472 x 170.64
Die area (um2)                    165,118           163,724
Tile utilization at RTL freeze    51.0%             52.97%
Top cell area (um2)               5,064             5,135
Setup WNS at SS, sign-off (ps)    +12.6             +12.9
Setup TNS at SS (ps)              0                 0
Hold WNS at FF, sign-off (ps)     +5.5              +10.0
Setup at SS, flat timing (ps)     +6.7              +15.5
Hold at FF, flat timing (ps)      +9.2              +10.1
Global routing overflow (tracks)  431               8
Detailed routing violations       0                 0
DRC, sampled windows              0 (334 of 1,666)  0 (346 of 1,728)
IR drop, VDD / VSS                1.29% / 1.72%     1.38% / 1.20%
Wire length (mm)                  548               507
Power at TT, workload (mW)        229.0             227.6
================================  ================  ================

The sign-off figures come from ``signoff run signoff/fabric_plane.toml
--record`` on this layout: SIGNOFF PASS, 29 checks passed, nothing pending,
in 41 minutes. Its worst setup path runs from ``ahb_haddr[0]`` into the AHB
slave's address register, and its worst hold at FF is a scan hop inside
stage 1 of the network. The flat timing figures come from ``make
flat-timing`` on the same layouts, which passes in both modes at SS and FF
and on every tile copy (the port budgets document, Checking the budgets).
``make own-checks`` passed 5 of 5, and ``make own-checks-faults`` caught 7
of 7 faults. DRC ran on sign-off's sampled windows only, and LVS traced metal
to pins without extracting devices, because the kit has no LVS deck.

The map images are drawn by ``scripts/congestion_map.py`` (``make
congestion-map`` for the present layout). The first image was drawn the same
way from try 1's congestion report, before the flow changed, and cannot be
rebuilt from the final commit.
