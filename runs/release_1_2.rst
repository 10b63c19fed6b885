=============================================
Release 1.2: make release from a clean clone
=============================================

This record is of one run of ``make release`` in a fresh clone of commit
``6d00594`` with an empty build folder, on the 15-core machine, from 18:15:48
to 18:57:09 UTC on 2026-12-22 (41 minutes). It ended with exit status 0.

``make release`` is ``make signoff`` with the sign-off's release bars
(``--release``), under which any open item fails. It builds both levels from
the RTL (frozen at ``ddc8796``) to GDS and their timing views, checks the
top's bump list against its configuration, runs the whole sign-off of the
tile and then of the top, then ``make own-checks``, the power split, the
tile's clock arrivals and drop map, and ``make handoff``. Every step passed.
``tb/pending`` is empty at this commit.

Time, from the files' dates: the tile's layout and views 1 minute (to
18:16:49), the top's 4 minutes (to 18:20:31), the tile's sign-off 7 minutes
(to 18:27), the top's 27 minutes (to 18:54), of which DRC took most, and the
own checks, records and hand-off 3 minutes.

Verdicts
========

================  ===================================  ==========================
Configuration     Verdict with ``--release``           Not applicable
================  ===================================  ==========================
port_tile         SIGNOFF PASS, 28 checks passed       lock, frozen, antenna,
                                                       rebuilt, levels, faults
fabric_plane      SIGNOFF PASS, 29 checks passed       lock, frozen, antenna,
                                                       rebuilt, faults
================  ===================================  ==========================

``lock`` is not applicable in a clone outside the project's workspace. In the
working checkout ``signoff lock`` gives LOCK PASS, and CI runs it. ``levels``
applies only to the top, where it passed on the tile's PASS.

.. code-block:: text

   SIGNOFF PASS port_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fabric_plane: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

=============  ==========  ==========  ===============  ==========  ============  ============
Level          Setup, SS   Hold, FF    IR drop (worst   Cell area   Power, TT     Die (um2)
                                       net)             (um2)       (mW)
=============  ==========  ==========  ===============  ==========  ============  ============
port_tile      +37.824 ps  +7.943 ps   0.140%           3,895.53    19.55         14,228.32
fabric_plane   +4.156 ps   +8.633 ps   2.011%           5,238.39    170.78        153,689.06
=============  ==========  ==========  ===============  ==========  ============  ============

Every recorded figure lay within the record's bounds (``record``: 15 of 15
items at the tile, 16 of 16 at the top). The tile's die lies inside the locked
goal of 14,100 to 14,360 um2. The plane's power counts each tile copy at the
tile's own run (8 x 19.55 mW). Mean clock arrival at the registers, sign-off:
tile 242.2 ps at SS and 143.7 ps at FF from its own pin; top 716.4 and
456.8 ps from ``clk`` over the registers that the top's own run sees, which
leave the tiles' registers out. Flat timing gives 682.0 and 428.1 ps over every
register of the plane (the integration notes, Clock). DRC found no violation in the sampled windows: 36 of the tile's 161
windows and 320 of the top's 1,598 (the deck's markers in the 9 and 12 rules
that stock blocks break too are not judged). Mutants scored 100% and 100%
(control) at the tile, 93.3% and 100% at the top, where the two survivors are
those of ``tb/README.rst``. Coverage is 100% of lines and branches at both
levels.

Own checks
==========

``make own-checks``, called by ``make release``: 6 passed, 0 failed.

==================  =======  ==================================================
Check               Result   Figures
==================  =======  ==================================================
flat-timing         PASS     func SS setup +6.5 ps (``ahb_hwdata[26]``), hold
                             +33.4 ps; func TT setup +113.2 ps, hold +20.5 ps;
                             func FF hold +10.1 ps; shift SS setup +461.1 ps;
                             every tile copy positive into and out of its pins
                             (21.5 ps at least, into port 4)
scan-shift          PASS     tile chains of 3,178 and 3,178; top 16 chains of
                             3,529 and 3,530, 0 mismatches
reset-x             PASS     no unknown on the control outputs, ENABLE written
                             at 8 of 8 ports, all ports ready at the end
design-targets      PASS     17 of 17 (top registers within 24.0 ps of the
                             tile mean at SS, 20.3 ps at FF; SLVT 4.3% flat)
latency-netlist     PASS     round trip 13 at every port, payload 16 for all
                             64 pairs, routed netlists
plane-view-timing   PASS     every group within 6 ps of the routed plane
                             (largest difference 2.9 ps, egress2 at FF)
==================  =======  ==================================================

The plane view check times without the common-path credit, which a chip
timing through the views cannot take. So timed, the egress data outputs of
ports 1 and 5 miss their budget at SS by 2.6 and 2.9 ps routed (2.2 and
2.4 ps through the view), and those of port 0 by 0.5 ps; with the credit they
have 37.6 ps or more (the integration notes, Figures of release 1.2).
``make own-checks-faults`` was run in the working checkout on the same
layouts, not by ``make release``: 11 of 11 faults caught.

Vt recovery after routing moved 685 tile cells and 1,364 top cells from LVT to
RVT (``build/*/reports/vt_recovery.rpt``).

Clock insertion of release 1.1
==============================

The integration notes compare the plane's mean clock arrival with release
1.1's. The SS and FF figures of release 1.1 (625.4 and 395.1 ps) are from the
run record of the power revision. The TT figure, 479.1 ps over 56,521 clock
pins, is from ``make flat-timing FLAT_SESSIONS=func/typical`` of this
project's flat timing script on release 1.1's layouts, built by ``make
release`` from a clone of ``32a5584`` (``CHECK_TOP_DIR`` and
``CHECK_TILE_DIR`` pointing at its ``build/fabric_plane_eco`` and
``build/port_tile_eco``), run in the working checkout on 2026-12-22.

Hand-off
========

``make handoff`` checked both levels' hand-off SDCs at SS, TT and FF against
the project's constraints (the same worst slacks from the hand-off SDCs as from
the project's) and wrote ``build/handoff/READY`` with 29 files: for each level
the LEF, Liberty at SS, TT and FF, GDS, netlist, SPEF and six SDCs, and the
port budgets, bus plan and integration notes of this commit. The GDS and SDC
files are dated from the commit (``SOURCE_DATE_EPOCH`` 1797963346,
2026-12-22 18:15 UTC).

Both final DEFs have the same checksums as the working runs' (``514117e3``
for the tile, ``bc64fc5c`` for the top, first 32 bits of the SHA-256). So do
the views, netlists and SPEF files below. The working runs' GDS files differ
only in their date records: with every date set to the same time by
``scripts/gds_timestamps.py``, both streams of each level are equal. The
working runs wrote no hand-off SDCs, so those were not compared. The files,
with the first 16 hex digits of each SHA-256:

.. code-block:: text

   74575  227cbb75d4b31ce5  build/port_tile/views/port_tile.lef
   875890  8edcfd23d75a0fc9  build/port_tile/views/port_tile_slow.lib
   882290  8370863165ba00c0  build/port_tile/views/port_tile_typical.lib
   882920  efe69af8ff5dfc9a  build/port_tile/views/port_tile_fast.lib
   43404348  6981d5ee7ebeee48  build/port_tile/final.gds
   4206751  5446a21407e27714  build/port_tile/final.v
   27330167  476f691a679bc438  build/port_tile/final.spef
   3848  28cb8ad8ba6ee08c  build/handoff/port_tile/port_tile_func_slow.sdc
   3854  ce54a062b97c68e6  build/handoff/port_tile/port_tile_func_typical.sdc
   3828  5ee379838e96a8f3  build/handoff/port_tile/port_tile_func_fast.sdc
   3323  3cf4d542e3c22a50  build/handoff/port_tile/port_tile_shift_slow.sdc
   3329  7ddfcbcd007a88c0  build/handoff/port_tile/port_tile_shift_typical.sdc
   3303  11ab9369a39bc935  build/handoff/port_tile/port_tile_shift_fast.sdc
   330650  aedcc7aa683103bc  build/fabric_plane/views/fabric_plane.lef
   3459643  e3ec8a727a2f80a0  build/fabric_plane/views/fabric_plane_slow.lib
   3521408  8527aa0ccad9d69d  build/fabric_plane/views/fabric_plane_typical.lib
   3391734  0cf855e7298e4beb  build/fabric_plane/views/fabric_plane_fast.lib
   170551262  54241fbc874e47a7  build/fabric_plane/final.gds
   6170670  d5d455aec3985d36  build/fabric_plane/final.v
   60235242  676dc20a26704d53  build/fabric_plane/final.spef
   3670  6cea74f98f3162f7  build/handoff/fabric_plane/fabric_plane_func_slow.sdc
   3702  2faacd762200c536  build/handoff/fabric_plane/fabric_plane_func_typical.sdc
   3675  bf94bbadf586f455  build/handoff/fabric_plane/fabric_plane_func_fast.sdc
   3313  ac02fcc0fc5f021b  build/handoff/fabric_plane/fabric_plane_shift_slow.sdc
   3345  e6d4334297ed93e4  build/handoff/fabric_plane/fabric_plane_shift_typical.sdc
   3318  0b678997175acc62  build/handoff/fabric_plane/fabric_plane_shift_fast.sdc
   10331  6dc58897ed20d989  doc/budgets.rst
   7711  eb526015a021f201  doc/bus_plan.rst
   31269  84bdf43b5822bdc8  doc/integration.rst

Not run or estimates
====================

- DRC ran on the sampled windows above only; the others were not checked.
- The kit has no LVS deck: sign-off traced the GDS's metal and vias to the
  cells' pins and extracted no devices; the tiles were traced to their pins.
- The SRAMs are the kit's abstract fakeram views: their timing, power and
  share of the IR drop are estimates, and the GDS holds no SRAM layout.
- Power counts port 0's activity for every tile copy and leaves out glitches.
