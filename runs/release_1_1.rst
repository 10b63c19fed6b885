=============================================
Release 1.1: make release from a clean clone
=============================================

This record is of one run of ``make release`` in a fresh clone of commit
``32a5584`` with an empty build folder, on a 15-core machine, from 05:02 to
07:31 UTC on 2026-12-22 (149 minutes). It ended with exit status 0.

``make release`` is ``make signoff`` with the sign-off's release bars
(``--release``). It builds both levels of release 1.0 from the RTL to GDS,
then the port enable ECO of each level on those databases, runs the sign-off
of all four configurations (each level's two side by side), then ``make
own-checks`` on the ECO's layouts and ``make handoff``. Every step passed.

Commit ``32a5584`` differs from ``3116844``, where the first attempt ran
(below), only in documents and in the recorded figures of
``runs/signoff.csv``, whose power figure for ``fabric_plane_eco`` had been
recorded wrongly. No RTL, patch, constraint, layout script or check changed.

The four final DEFs have the same checksums as the working runs' and the
first attempt's (``57ce08d3ecc3adc4`` and ``12c2ba24851444e9`` for release
1.0's tile and top, ``a85ebc8f03056e44`` and ``4715e50f81b0452f`` after the
ECO), so the flows and the ECO are deterministic with pinned thread counts.

Time, from the files' dates: builds of both releases and the ECO, with their
views, 18 minutes (05:02 to 05:20); the tiles' sign-offs 26 minutes (to
05:45); the tops' 102 minutes (to 07:27), of which DRC took the last 84; own
checks and hand-off 4 minutes (to 07:31).

Verdicts
========

================  ===================================  ==========================
Configuration     Verdict with ``--release``           Not applicable
================  ===================================  ==========================
port_tile         SIGNOFF PASS, 28 checks passed       lock, frozen, antenna,
                                                       rebuilt, levels, faults
port_tile_eco     SIGNOFF PASS, 29 checks passed       lock, antenna, rebuilt,
                                                       levels, faults
fabric_plane      SIGNOFF PASS, 29 checks passed       lock, frozen, antenna,
                                                       rebuilt, faults
fabric_plane_eco  SIGNOFF PASS, 30 checks passed       lock, antenna, rebuilt,
                                                       faults
================  ===================================  ==========================

``lock`` is not applicable in a clone outside the project's workspace. In the
working checkout ``signoff lock`` gives LOCK PASS, and CI runs it. ``frozen``
applies only to the ECO configurations, and ``levels`` only to the tops.

==================  ==========  ==========  ==========  ==========  ============  =================
Configuration       Setup, SS   Hold, FF    IR drop     Cell area   Power         Cells added,
                                                        (um2)       (mW)          removed, moved
==================  ==========  ==========  ==========  ==========  ============  =================
port_tile           +20.953 ps  +10.513 ps  0.360%      4,201.72    26.28         \-
port_tile_eco       +24.560 ps  +10.513 ps  0.360%      4,206.83    26.27         96, 35, 0
fabric_plane        +12.927 ps  +10.026 ps  1.380%      5,135.19    227.59        \-
fabric_plane_eco    +12.961 ps  +10.026 ps  1.380%      5,137.02    227.49        47, 26, 0
==================  ==========  ==========  ==========  ==========  ============  =================

These equal the first attempt's figures. Every recorded figure of the four
configurations lay within the record's bounds. The ECO rerouted 213 nets in
the tile and 114 at the top. DRC found no violation in the sampled windows:
36 of the tile's 161 windows and 346 of the top's 1,728 (the deck's markers
in the 15 rules that stock blocks break too are not judged). Mutants scored
100% at the tiles and 96.7% (control 100%) at both tops, where the one
survivor is the equivalent mutant of ``tb/README.rst``.

An excerpt of the top ECO's sign-off, as printed:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 747 s
           note: placement: frozen.except allows 26 changes
   PASS  mutants      2 of 2 items passed, 1064 s
   PASS  slack        42 of 42 items passed, 1088 s
           note: timed by the project's Liberty views as given, not flat: port_tile
   PASS  ir           2 of 2 items passed, 2417 s
   PASS  routing      6 of 6 items passed, 2693 s
   PASS  drc          3 of 3 items passed, 6114 s
           note: the deck ran on 346 of the die's 1728 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS fabric_plane_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

Own checks
==========

``make own-checks CHECK_TILE_DIR=build/port_tile_eco
CHECK_TOP_DIR=build/fabric_plane_eco SOURCE_ROOT=build/eco/src``, called by
``make release``: 6 passed, 0 failed.

==================  =======  ==================================================
Check               Result   Figures
==================  =======  ==================================================
flat-timing         PASS     func SS setup +11.3 ps, hold +35.5 ps; func TT
                             setup +115.3 ps, hold +20.5 ps; func FF hold
                             +10.1 ps; shift SS setup +459.8 ps; every tile
                             copy positive into and out of its pins
scan-shift          PASS     tile chains of 3,178 and 3,177; top 16 chains of
                             3,528 and 3,529, 0 mismatches
reset-x             PASS     no unknown on the control outputs, ENABLE written
                             at 8 of 8 ports, all ports ready at the end
design-targets      PASS     17 of 17 (top registers within 26.3 ps of the
                             tile mean at SS, 24.9 ps at FF; SLVT 3.4% flat)
latency-netlist     PASS     round trip 13 at every port, payload 16 for all
                             64 pairs, routed netlists
plane-view-timing   PASS     every group within 6 ps of the routed plane
                             (largest difference 1.8 ps, egress1 at SS)
==================  =======  ==================================================

Hand-off
========

``make handoff`` checked both levels' hand-off SDCs at SS, TT and FF against
the project's constraints (PASS, 0.000 ps difference) and wrote
``build/handoff/READY`` with 29 files: for each level the LEF, Liberty at SS,
TT and FF, GDS, netlist, SPEF and six SDCs, and the budgets, bus plan and
integration notes. The GDS and SDC files are dated from the commit
(``SOURCE_DATE_EPOCH`` 1797912979, 2026-12-22 04:16 UTC).

The 21 files without a date have the same checksums as the first attempt's
at ``3116844``. The two GDS files of that attempt, dated again with this
commit's time by ``scripts/gds_timestamps.py``, have the checksums below, so
the first attempt and this run differ only in the commit's date. The files,
with the first 16 hex digits of each SHA-256:

.. code-block:: text

   65054  85236c2dcb815d46  build/port_tile_eco/views/port_tile.lef
   910696  3286ac9367b3d540  build/port_tile_eco/views/port_tile_slow.lib
   901783  b7e88797af45deab  build/port_tile_eco/views/port_tile_typical.lib
   900348  fe05d53bf410570c  build/port_tile_eco/views/port_tile_fast.lib
   48015178  0d27a2e80b957fb4  build/port_tile_eco/final.gds
   5334075  ab5554e843b86ece  build/port_tile_eco/final.v
   31689212  5a6d4b352ffae255  build/port_tile_eco/final.spef
   3840  9a271140fee6679c  build/handoff/port_tile/port_tile_func_slow.sdc
   3836  5dcbb6576574cee9  build/handoff/port_tile/port_tile_func_typical.sdc
   3839  9374e6039f8fc977  build/handoff/port_tile/port_tile_func_fast.sdc
   3315  5db52f905e6be0da  build/handoff/port_tile/port_tile_shift_slow.sdc
   3311  79b0c3f021f6394d  build/handoff/port_tile/port_tile_shift_typical.sdc
   3314  92fca982cc743e50  build/handoff/port_tile/port_tile_shift_fast.sdc
   334805  33f32620161ca30e  build/fabric_plane_eco/views/fabric_plane.lef
   3510813  3a47b388fc314099  build/fabric_plane_eco/views/fabric_plane_slow.lib
   3547839  1e123e00b8fc0745  build/fabric_plane_eco/views/fabric_plane_typical.lib
   3569789  5e3d407ee6fa2486  build/fabric_plane_eco/views/fabric_plane_fast.lib
   179759018  e922b61fb0b7604a  build/fabric_plane_eco/final.gds
   5987968  5592b6af017e3fa2  build/fabric_plane_eco/final.v
   63305713  202a813f45d8a4ad  build/fabric_plane_eco/final.spef
   3697  25eaca0958894d88  build/handoff/fabric_plane/fabric_plane_func_slow.sdc
   3692  9cd802a7ad7433e4  build/handoff/fabric_plane/fabric_plane_func_typical.sdc
   3696  448942e2f932b398  build/handoff/fabric_plane/fabric_plane_func_fast.sdc
   3340  37c8e83e64741c50  build/handoff/fabric_plane/fabric_plane_shift_slow.sdc
   3335  e68e5796bd10ce55  build/handoff/fabric_plane/fabric_plane_shift_typical.sdc
   3339  7c33fa46927093cb  build/handoff/fabric_plane/fabric_plane_shift_fast.sdc
   10133  411f382e2c999f83  doc/budgets.rst
   7690  289a6a084d0bcc41  doc/bus_plan.rst
   30114  6da4e510d1a0827e  doc/integration.rst

Earlier attempt at 3116844
==========================

``make release`` in a fresh clone of ``3116844``, 01:36 to 04:05 UTC on
2026-12-22 (149 minutes), did not pass as a whole. Three configurations gave
SIGNOFF PASS with the release bars. ``fabric_plane_eco`` passed 29 checks and
failed ``record`` on one figure, so make stopped before the own checks and
the hand-off:

.. code-block:: text

   FAIL  record       15 of 16 items passed, 0 s
           fail power_mw: 227.49, recorded as 17.346 (within 0.347)

The recorded figure was wrong, not the design. It came from the working run
of ``fabric_plane_eco`` whose ``levels`` check had failed (the tile's GDS had
been dated again after the tile's own run), and without a valid tile run the
power and IR checks leave the tiles' power out. The figure was recorded again
by ``signoff run signoff/fabric_plane_eco.toml --only power --record`` in that
clone, on the same layouts, and committed in ``32a5584``. The own checks (6
of 6) and ``make handoff`` were then run by hand in that clone and passed,
and a separate build of the hand-off in the working checkout at the same
commit's date gave the same checksums for all 29 files.

An attempt before that, at ``ce3d44e``, stopped after both tiles passed, on a
race between two makes writing one stamp in the side-by-side sign-off step
(fixed in ``3116844``).
