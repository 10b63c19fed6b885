==============================================================
Release 1.5: reset entry and AHB front end, top laid out again
==============================================================

Release 1.5 is one RTL change of the top (commit ``9690268``) and a new
layout of the top by release 1.4's flow. The tile's RTL is unchanged, and its
layout, netlist, SPEF, LEF and Liberty views are byte-identical to release
1.4's. This record gives the change, the working run that decided the
layout, the one own check that it misses, and the release run.

The change
==========

Three faults were mended at once:

- The synchronizer's second flop is set asynchronously, so its output fell
  with ``rst_n``, while every load of it resets synchronously: the first
  register of each of the nine reset pipelines, spread over the strip, and
  the front end's registers, ``hreadyout`` and ``hresp`` among them. The
  only timing on those paths was the 500 ps bound from the port, which
  cannot relate an asynchronous edge to ``clk``. A third register, with no
  reset, now drives every load.
- A plane reset in the first ERROR cycle set ``hreadyout`` to the inverse of
  the pending flag and ``hresp`` to 0, which broke the ERROR pair. The reset
  branch now completes a pair that has begun.
- After a reset of the AHB bus alone, the next access completed on the
  answer owed to the abandoned one. An owed flag now holds a new request
  until that answer has come.

The reset timing moves one edge (front end in at the 1st edge after
``rst_n`` falls, out at the 3rd after it rises; tiles in at the 4th, out at
the 6th), as the locked top bench now checks. The AHB unit testbench has a
sweep for each of the two front-end faults. On the previous RTL the ERROR
sweep fails 6 of its 9 cases and the bus reset sweep all 20, and each fails
with only its own mend left out:

.. code-block:: text

   ERROR: ...ahb_slave_tb.sv:374: 2-edge reset from data cycle 2: hreadyout,hresp 0,0 0,1 0,0 0,0 0,0 0,0 0,1 1,1, expected 0,0 0,1 1,1
   ERROR: ...ahb_slave_tb.sv:312: read 0418: data 000000aa, expected 00000155
   ERROR: ...ahb_slave_tb.sv:441: 2-cycle bus reset after data cycle 2: write 0418 given OKAY before its tile had done it

With the change the unit testbenches pass 7 of 7 and the top bench passes
on the RTL and the netlists. Both latencies were measured again on the
routed netlists: round trip 13 and payload 16 at every port pair, as before.

The working run
===============

The build started empty, on the 15-core machine with eight threads a layout
run. The tile's flow reproduced release 1.4's final DEF
(``511d33215df75a61``). The top's synthesis gave 19,683 cells (release 1.4:
19,652) and 530 spares were added as planned. After detailed routing the
top missed setup by 13.7 ps on ``ahb_hready`` to ``hreadyout``, the path on
which the reset branch's new term lies, and two rounds of the ECO stage on the
routed wires left +12.9 ps setup and +10.0 ps hold. Global routing ended
with 4 tracks of overflow and detailed routing with no violation. Both
levels' sign-off passed (port_tile 29 checks, fabric_plane 29, the top run
with ``--record``), and ``make own-checks`` passed 9 of 10.

===========================================  ===================  ===================
Figure                                       Release 1.4          Release 1.5
===========================================  ===================  ===================
top cells, with the 530 spares               20,182               20,205
top cell area (um2)                          5,060.63             4,932.14
top sign-off setup / hold (ps)               +14.02 / +8.42       +12.06 / +10.03
flat setup at SS / hold at FF (ps)           +17.2 / +2.8         +13.9 / +10.0
top static drop, VDD / VSS                   1.40% / 1.36%        1.48% / 1.34%
plane power, TT workload (mW)                171.14               170.55
plane mean arrival, SS / TT / FF (ps)        569.4 / 441.2 /      568.6 / 442.2 /
                                             367.8                369.3
top registers from the tile mean, SS / FF    27.3 / 28.8          20.3 / 22.0
without credit, AHB / streams, least (ps)    +8.3 / +31.9         +11.4 / +36.9
top coverage, lines / branches               100% / 100%          99.7% / 99.6%
global routing against sign-off, tile        -8.2                 -14.3
clock pins at FF, worst (ps)
===========================================  ===================  ===================

The flat setup figure is now on ``ahb_hwdata[17]`` into
``config_write_data[17]``. The top's mutant score is 93.3% (100% of the
control mutants), with the same two survivors as before. The one line that
the top bench does not reach is the new ERROR completion in reset
(``rtl/ahb_slave.sv`` line 119), which the unit testbench tests. The
plane's LEF keeps release 1.3's checksum (``aedcc7aa...``).

The miss: the global-route estimate at FF
=========================================

``make correlation`` fails one row:

.. code-block:: text

   global routing  FF      g_port[1].u_tile/clk                        228.62    242.67      -14.05     10  FAIL
   global routing  FF      g_port[5].u_tile/clk                        228.40    242.68      -14.28     10  FAIL
   global routing  FF      tile clock pins, mean of 8                  237.47    248.51      -11.03     10  FAIL

Tiles 0 to 2 and 4 to 6 fail (10.4 to 14.3 ps), tiles 3 and 7 pass (6.0
ps), and at SS every pin is within 7.2 ps. We timed the global-route
database on the flow's estimate and the routed database, before its trim,
on its own extraction (which is sign-off's), and compared the arrival at
every structure buffer at FF. The first four trunk stages agree within
2.8 ps. The fifth stage comes 13.6 ps later on the routed wires, and every
point behind it keeps that shift, until the column 3 branch's later stages
give it back (-0.4 ps at its last buffer). The fifth stage's net carries
23.3 fF routed against 19.6 fF estimated, 14.3 fF of it coupling to
mid-strip signal nets (3.9 fF to one bit of tile 3's config answer bus),
which sign-off's extractor puts at the ends of each straight run. The
branch and stem nets differ from their estimates by about 10% of their
capacitance. The structure's estimate values were fitted on two earlier
layouts, and this one has more coupling on the trunk's last stage.

The routed trim corrects what the estimate misses, so the layout meets
every target on sign-off's extraction, and the routed arrivals agree with
sign-off within 0.2 ps. The fix to try is to keep signal nets off the
trunk's tracks at mid-strip (a spacing rule for the trunk or blockages
beside it) and to fit the estimate's values again. It changes the top's
layout, and no attempt was made in this release. ``tb/pending`` lists the
miss, and ``make own-checks`` reports it as a listed miss, so the release
and its hand-off go on. Release 1.5 is therefore not signed off.

Release run
===========

The first clean-clone ``make release``, of ``d6a421d`` from 23:14:43 UTC,
passed both sign-offs with the release bars and stopped at the first own
check at 00:10:18 (exit 2): the new lookup of a check's row in
``tb/pending`` ran under the shell's pipefail and failed when the check had
no row. ``08cbab9`` reads the row with awk, and the run was made again.

``make release`` in a fresh clone of ``08cbab9`` with an empty build folder,
on the 15-core machine, ran from 00:24:20 to 01:12:28 UTC on 2026-12-24
(48 minutes) and ended with exit status 0. CI (``.ci/run`` with an empty
home and ``CI=true``, in another fresh clone of the same commit) ran beside
it from 00:24:25 to 00:34:57 and passed, 9 steps of 9.

.. code-block:: text

   SIGNOFF PASS port_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fabric_plane: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   == correlation failed, a listed miss: at FF the top's global-route estimate puts the inner tile clock pins up to 14.3 ps before sign-off (limit 10 ps), ...
   9 passed, 1 failed as listed in tb/pending, 0 failed

``lock`` is not applicable in a clone outside the project's workspace; in
the working checkout ``signoff lock`` gives LOCK PASS. ``record`` passed at
both levels against ``runs/signoff.csv``. The power split, the tile's drop
map and ``make handoff`` followed, and the hand-off SDC checks passed at
both levels with 0 unannotated drivers with loads.

=============  ==========  ==========  =======  ==========  ==========  ============
Level          Setup, SS   Hold, FF    IR drop  Cell area   Power, TT   Die (um2)
                                                (um2)       (mW)
=============  ==========  ==========  =======  ==========  ==========  ============
port_tile      +31.761 ps  +15.394 ps  0.121%   3,923.96    19.71       14,228.32
fabric_plane   +12.056 ps  +10.030 ps  1.479%   4,932.14    170.55      153,689.06
=============  ==========  ==========  =======  ==========  ==========  ============

The final DEFs, netlists and Liberty views of both levels have the working
run's checksums (tile DEF ``511d33215df75a61``, top DEF
``288101d362677815``, top netlist ``25f75774c8afb3d5``), and the top's SPEF
equals the working run's but for its date line. ``build/handoff/READY``
lists 31 files, among them:

.. code-block:: text

   Hand-off of the fabric plane, release 1.5, at commit 08cbab9
   74575  227cbb75d4b31ce5  build/port_tile/views/port_tile.lef
   867780  7670de863f707200  build/port_tile/views/port_tile_slow.lib
   43461596  0e2bc2fc2a54fa88  build/port_tile/final.gds
   4186877  55ca9e64f0862b32  build/port_tile/final.v
   330650  aedcc7aa683103bc  build/fabric_plane/views/fabric_plane.lef
   3397437  052d0073df3cb654  build/fabric_plane/views/fabric_plane_slow.lib
   171128980  e7666d6466aea2f0  build/fabric_plane/final.gds
   6121905  25f75774c8afb3d5  build/fabric_plane/final.v
   37184  2c943b9bfa2bd383  build/handoff/fabric_plane/fabric_plane_spares.csv
   36964  9489d1b626c1e358  doc/integration.rst

The commits after ``08cbab9`` change only the README and the run records.

What was not run
================

The protocol models (``make model``)
were not run again, since the change touches neither model. The DRC deck
ran on sampled windows only (36 of the tile's 161, 320 of the top's
1,598).
