=============================================
Release 1.4: make release from a clean clone
=============================================

This record is of one run of ``make release`` in a fresh clone of commit
``38b5e0f`` with an empty build folder, on the 15-core machine, started at
08:31:45 UTC on 2026-12-23. CI (``.ci/run`` with an empty home, in another
fresh clone of the same commit) ran beside it from 08:31:47 to 08:47:25 and
passed, 9 steps of 9. ``tb/pending`` is empty at this commit.

``make release`` is ``make signoff`` with the sign-off's release bars
(``--release``), under which any open item fails. It builds both levels from
the RTL (frozen at ``ddc8796``) to GDS and their timing views, checks the
top's bump list against its configuration, runs the whole sign-off of the
tile and then of the top, then ``make own-checks``, the power split and the
tile's drop map, and ``make handoff``.

The run ended at 10:04:02 UTC with exit status 2, so release 1.4 is not
released by this run. Both levels' sign-off passed with the release bars and
``make own-checks`` passed 10 of 10, but ``make handoff`` stopped in the
hand-off SDC check of the tile (``make handoff-sdc-port_tile``): its session
counts every driver without parasitics, and the tile's 255 open spare
outputs and ties, which have no wire, exceed its limit ("FAIL 255 drivers
without parasitics under build/handoff/port_tile/port_tile_func_typical.sdc").
The plane view session had the same fault, mended in ``425842d``; the
hand-off check (``scripts/handoff_check.tcl``) needs the same mend, and the
release run must then be repeated. No hand-off READY list was written.

Verdicts
========

.. code-block:: text

   SIGNOFF PASS port_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fabric_plane: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``lock`` is not applicable in a clone outside the project's workspace. In the
working checkout ``signoff lock`` gives LOCK PASS, and CI runs it. ``levels``
applies only to the top, where it passed on the tile's PASS.

=============  ==========  ==========  ===============  ==========  ============  ============
Level          Setup, SS   Hold, FF    IR drop (worst   Cell area   Power, TT     Die (um2)
                                       net)             (um2)       (mW)
=============  ==========  ==========  ===============  ==========  ============  ============
port_tile      +31.761 ps  +15.394 ps  0.121%           3,923.96    19.71         14,228.32
fabric_plane   +14.020 ps  +8.421 ps   1.402%           5,060.63    171.14        153,689.06
=============  ==========  ==========  ===============  ==========  ============  ============

Every recorded figure lay within the record's bounds (``record`` passed at
both levels, against the working run's figures in ``runs/signoff.csv``). The
tile's power is 0.8% above release 1.3's 19.55 mW and the plane's 0.5% above
its 170.26 mW, inside the 1% allowed; the plane counts each tile copy at the
tile's own run (8 x 19.71 mW). The tile's die lies inside the locked goal of
14,100 to 14,360 um2, and its LEF has release 1.3's checksum
(``227cbb75...``), as has the plane's (``aedcc7aa...``). DRC found no
violation in the sampled windows: 36 of the tile's 161 windows and 320 of the
top's 1,598 (the deck's markers in the rules that stock blocks break too are
not judged). Mutants scored 100% and 100% (control) at the tile, 93.3% and
100% at the top, where the two survivors are those of ``tb/README.rst``.
Coverage is 100% of lines and branches at both levels. The top's equivalence
check rests 25 of its 19,102 compare points, the spare flops' hold loops, on
20,000 random cycles rather than a proof.

Layouts
=======

The DEFs, netlists, LEFs and Liberty views of both levels have the checksums
of the working run whose figures the README and the run records give
(``runs/spares_1_4.rst``, try 8), and the SPEFs are equal to the working
run's but for their date line:

.. code-block:: text

   511d33215df75a61  build/port_tile/final.def
   55ca9e64f0862b32  build/port_tile/final.v
   227cbb75d4b31ce5  build/port_tile/views/port_tile.lef
   7670de863f707200  build/port_tile/views/port_tile_slow.lib
   5d427855d69a1e99  build/port_tile/views/port_tile_typical.lib
   db560fe3e379b516  build/port_tile/views/port_tile_fast.lib
   3d750725efdd8b00  build/fabric_plane/final.def
   943864e6b5aad6d2  build/fabric_plane/final.v
   aedcc7aa683103bc  build/fabric_plane/views/fabric_plane.lef
   11311130f5c16723  build/fabric_plane/views/fabric_plane_slow.lib
   9c53abfdb7399500  build/fabric_plane/views/fabric_plane_typical.lib
   c0e50751ff4e7420  build/fabric_plane/views/fabric_plane_fast.lib

Own checks
==========

``make own-checks``, called by ``make release``: 10 passed, 0 failed (flat
timing, tile arrivals, scan shift, reset, design targets, latency on the
routed netlists, plane views, ports without credit, spare check,
correlation). ``make own-checks-faults`` was run in the working checkout on
the same layouts, not by ``make release``: 21 of 21 faults caught.

Hand-off
========

Not written: see above. The spare lists, views and SDCs of the hand-off were
not listed.

The hand-off check was mended in ``afac27c``. Release 1.4 was not built
again as such: release 1.5 carries its tile unchanged and lays the top out
again (``runs/release_1_5.rst``).
