=====================================================
Fabric plane: third layout, setup kept after hold
=====================================================

This pass rebuilt both levels from an empty build folder with ``make
views-port_tile`` and ``make final-fabric_plane``, then ran the whole sign-off
at each level. The floorplan, grid, tree and routing scripts are those of the
second layout. The only change to the flow is the top's ECO, which now keeps
12 ps of setup after its hold repair. The figures come from commit ``ff07d54``
(flow) with the README commit that records them.

Cause
=====

Flat timing of the second layout, with the eight tile netlists and their SPEF
linked under the top, failed at SS by 0.8 ps on ``ahb_hready`` to
``ahb_hreadyout``, where the top's own sign-off read +6.5 ps. Every AHB input
was about 7 ps tighter in flat timing. The port delays count from the mean
clock arrival at the registers, and in flat timing the tiles' registers are
clocked about 13 ps later than the tile's timing view says (its insertion of
200.1 ps at SS). The mean moves with them, so the external delay of every
input starts later::

   806.6  clock network delay (propagated)
   490.0  input external delay
   ...
   1547.1 data arrival time      1546.3 data required time     -0.8 slack

The hold repair of the ECO had taken 7 ps of setup from those paths (13.4 ps
before the ECO, 6.1 ps after), since their short paths share the first gates.

Fix
===

After the hold repair and the hold pads, the ECO runs a setup repair to 12 ps
with buffer removal off, so the hold buffers stay, and then a hold repair that
may not break setup. The 12 ps cover the 7.3 ps that flat timing takes away.

==========================  ==========  ==========  =========
Stage                       Setup WNS   Setup TNS   Hold WNS
==========================  ==========  ==========  =========
route (extracted)           +13.4       0           +2.0
eco, second layout          +6.1        0           +7.3
eco, this layout            +13.6       0           +8.3
==========================  ==========  ==========  =========

Flow figures in ps, at SS for setup and at SS and FF for hold. Global routing
ended with 431 tracks over the adjusted capacity, the same as the second
layout, and detailed routing and the ECO's routing with 0 violations.

Results
=======

Flat timing (``make flat-timing``) on this layout, in ps:

=====  ======  =======  =======  ============================================
Mode   Corner  Setup    Hold     Worst end
=====  ======  =======  =======  ============================================
func   SS      +6.7     +28.5    setup: ``ahb_hwdata[4]`` to ``config_write_data[4]``
func   FF      n/a      +9.2     hold: inside S1, ``reserved`` to ``input_flit[0]``
shift  SS      +456.2   +28.5
shift  FF      n/a      +9.2
=====  ======  =======  =======  ============================================

The top's whole sign-off (``signoff run signoff/fabric_plane.toml --record``)
passed every check but ``record``, which failed only because the pending list
still held the row for a run not yet recorded. The run wrote the top's figures
into ``runs/signoff.csv``::

   PASS  drc          3 of 3 items passed, 2670 s
           note: the deck ran on 334 of the die's 1666 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/run: nothing fails under the pending row fabric_plane:record:run: remove the row

With the row removed, the whole run was repeated on the same layout (38 minutes
on 15 cores)::

   PASS  slack        42 of 42 items passed, 612 s
   PASS  lvs          7 of 7 items passed, 938 s
   PASS  routing      6 of 6 items passed, 1325 s
   PASS  record       14 of 14 items passed, 0 s
   SIGNOFF PASS fabric_plane: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile's whole run on its rebuilt layout gave ``SIGNOFF PASS port_tile: 28
passed``, with the same figures as its recorded run.

=============================  ===========================================
Item                           Result
=============================  ===========================================
Setup, func SS                 +12.6 ps, ``ahb_hwdata[0]``
Hold, func FF                  +5.5 ps, ``ahb_hready`` to ``ahb_hreadyout``
Hold, func TT                  +17.3 ps, ``ahb_hready`` to ``address[11]``
Port register skew, SS         13.8 ps (limit 44.4 ps)
IR drop                        VDD 1.29%, VSS 1.72% (limit 2.25%)
DRC                            pass on 334 windows
Mutants                        96.7% of all, 80% of control
Coverage                       100% of lines, 100% of branches
=============================  ===========================================

The DRC deck of the sign-off command runs on a sample of windows. The
second layout's whole run was cut off in its DRC, when the machine was shut
down, so this is the first whole top run whose DRC was seen to end.

Mutants
=======

The mutant check of these runs passed its bars but left survivors, three at
the tile level and five at the top. The bench was then extended for each of
them (``tb/README.rst``), and with the new bench the ``--only`` runs of CI
catch 30 of 30 and 20 of 20 at the tile and 29 of 30 and 20 of 20 at the top.
The one left is an equivalent mutant in the S2 tie order.

Both whole runs were repeated with the new bench on commit ``9bb33ae``, on the
same layouts::

   SIGNOFF PASS port_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   PASS  mutants      2 of 2 items passed, 610 s
           note: survivor 1 (all): rtl/switch_network.sv:92: u_network.g_tie[0].g_low[0].g_high[3].high_place[1] stuck at 0 in 'low_place < high_place'
   SIGNOFF PASS fabric_plane: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release run
===========

``make signoff`` was then run in a fresh clone at commit ``2efb0c4``, with an
empty build folder. It rebuilt both levels to GDS, ran both whole sign-offs
and the project's own checks in 38 minutes on 15 cores, and gave the same
layouts (the DEFs of both levels equal those above, apart from their
headers) and the same figures::

   SIGNOFF PASS port_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS fabric_plane: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   17 passed, 0 failed      (design targets)
   5 passed, 0 failed       (own checks)

The plane's hand-off views (``make views-fabric_plane``) came in after that
commit and were not part of this run.
