======================================
Port tile: outline at 53% utilization
======================================

The tile was resized to the outline that the specification derives in its
Tile outline section, 228.618 x 66.96 um, and rebuilt from the frozen netlist
(synthesis of the RTL at ``bb13845``, unchanged) with ``make views-port_tile``.
The whole sign-off was then run on the result with ``signoff run
signoff/port_tile.toml``, and again with ``--record``. The flow scripts are
those of commit ``54159bd``.

Cause
=====

The earlier outline, 233.586 x 68.04 um, left the frozen netlist at 51.0% of
the core. The floorplan check passed it because it allowed 3 points around
53% and counted the placed layout (54.7%, scan flops and repair buffers
included) rather than the netlist at RTL freeze.

Fix
===

The core is 240 rows by 226.458 um, which puts the 7,773 um2 of the
synthesized netlist and the taps at 52.97%. Half the die width lies on an M3
track, so the clock pin stays on a track at the middle of the bottom edge.
The three channels beside the output queue SRAMs each gave up about 1.65 um
of the 4.97 um of width, and the pin spans moved with them.

The floorplan check now counts utilization as the netlist at freeze plus the
layout's taps over the core, with half a point of tolerance. ``make
check-port_tile`` runs it on the placed tile (52.97%, pass) and on a copy with
the old die outline (``tests/cases/port_tile_old_outline.tcl``), where it
fails as it should::

   FAIL  utilization 50.97% within 53 +- 0.5% (7771 um2 frozen netlist and
         taps, 15246 um2 core; placed 54.7%)

Results
=======

=====================================  ==================  ==================
Figure                                 233.586 x 68.04 um  228.618 x 66.96 um
=====================================  ==================  ==================
Die area (um2)                         15,893              15,308
Core area (um2)                        15,246              14,672
Utilization at RTL freeze              51.0%               52.97%
Utilization routed, without fill       55.9%               58.2%
Cell area, routed (um2)                4,174               4,202
Setup WNS at SS, sign-off (ps)         +25.2               +21.0
Setup TNS at SS (ps)                   0                   0
Hold WNS at FF, sign-off (ps)          +2.1                +10.5
Global routing overflow (tracks)       1                   1
Detailed routing violations            0                   0
DRC violations, sampled windows        0                   0 (36 of 161)
IR drop, worst rail                    0.69%               0.36% (VSS)
Power at TT, workload (mW)             26.2                26.3
=====================================  ==================  ==================

The old column is the sign-off of the earlier rebuild (run
``port_tile_route_2``). In the new one the worst setup path runs from
``ingress_valid`` to the ingress port's ``next_index`` register, and the
worst hold at FF is 10.5 ps, where the earlier layout left 2.1 ps. The tile
is 24,122 cells at synthesis and 27,272 placed, with 3.2% SLVT.

Both whole runs passed every check but ``record`` the first time, because
``runs/signoff.csv`` still held the old die. The ``--record`` run wrote the
new figures. DRC ran on sign-off's sampled windows only, and there is no LVS
deck for the kit, so metal was traced to pins and no devices were extracted.
