=============================================
Release 1.1: make release from a clean clone
=============================================

This record is of one run of ``make release`` in a fresh clone of commit
``3116844`` with an empty build folder, on a 15-core machine, from 01:36 to
04:05 UTC on 2026-12-22 (149 minutes). ``make release`` is ``make signoff``
with the sign-off's release bars (``--release``). It builds both levels of
release 1.0 from the RTL to GDS, then the port enable ECO of each level on
those databases, runs the sign-off of all four configurations (each level's
two side by side), then ``make own-checks`` on the ECO's layouts and ``make
handoff``.

The run did not pass as a whole. Three configurations gave SIGNOFF PASS with
the release bars. ``fabric_plane_eco`` passed 29 checks and failed ``record``
on one figure, so make stopped before the own checks and the hand-off:

.. code-block:: text

   FAIL  record       15 of 16 items passed, 0 s
           fail power_mw: 227.49, recorded as 17.346 (within 0.347)

The recorded figure was wrong, not the design. It came from the working run
of ``fabric_plane_eco`` whose ``levels`` check had failed (the tile's GDS had
been dated again after the tile's own run), and without a valid tile run the
power and IR checks leave the tiles' power out. Release 1.0's top gave
227.59 mW, and this run 227.49 mW. The figure was recorded again by
``signoff run signoff/fabric_plane_eco.toml --only power --record`` in the
same clone, on the same layouts. The own checks and the hand-off were then
run by hand in that clone, at the same commit (below). A single ``make
release`` that passes from start to end was not run again in this session.

The four final DEFs have the same checksums as the working runs'
(``57ce08d3ecc3adc4`` and ``12c2ba24851444e9`` for release 1.0's tile and top,
``a85ebc8f03056e44`` and ``4715e50f81b0452f`` after the ECO), so the flows and
the ECO are deterministic with pinned thread counts.

Verdicts
========

================  ===================================================  ==========================
Configuration     Verdict with ``--release``                           Not applicable
================  ===================================================  ==========================
port_tile         SIGNOFF PASS, 28 checks passed                       lock, frozen, antenna,
                                                                       rebuilt, levels, faults
port_tile_eco     SIGNOFF PASS, 29 checks passed                       lock, antenna, rebuilt,
                                                                       levels, faults
fabric_plane      SIGNOFF PASS, 29 checks passed                       lock, frozen, antenna,
                                                                       rebuilt, faults
fabric_plane_eco  SIGNOFF FAIL, 29 checks passed, ``record`` failed    lock, antenna, rebuilt,
                  on the stale power figure                            faults
================  ===================================================  ==========================

``lock`` is not applicable in a clone outside the project's workspace. In the
working checkout ``signoff lock`` gives LOCK PASS, and CI runs it.

==================  ==========  ==========  ==========  ==========  ============  =================
Configuration       Setup, SS   Hold, FF    IR drop     Cell area   Power         Cells added,
                                                        (um2)       (mW)          removed, moved
==================  ==========  ==========  ==========  ==========  ============  =================
port_tile           +20.953 ps  +10.513 ps  0.360%      4,201.72    26.28         \-
port_tile_eco       +24.560 ps  +10.513 ps  0.360%      4,206.83    26.27         96, 35, 0
fabric_plane        +12.927 ps  +10.026 ps  1.380%      5,135.19    227.59        \-
fabric_plane_eco    +12.961 ps  +10.026 ps  1.380%      5,137.02    227.49        47, 26, 0
==================  ==========  ==========  ==========  ==========  ============  =================

Every other recorded figure of the four configurations lay within the
record's bounds. DRC found no violation in the sampled windows of any of
them, and mutants scored 100% at the tiles and 96.7% (control 100%) at both
tops, where the one survivor is the equivalent mutant of ``tb/README.rst``.

Own checks
==========

Run by hand in the release clone after the run stopped, at the same commit
and on the same layouts (``make own-checks CHECK_TILE_DIR=build/port_tile_eco
CHECK_TOP_DIR=build/fabric_plane_eco SOURCE_ROOT=build/eco/src``): 6 passed,
0 failed.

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
design-targets      PASS     17 of 17
latency-netlist     PASS     round trip 13 at every port, payload 16 for all
                             64 pairs, routed netlists
plane-view-timing   PASS     every group within 6 ps of the routed plane
==================  =======  ==================================================

Hand-off
========

``make handoff``, run by hand after the own checks in the same clone, checked
both levels' hand-off SDCs at SS, TT and FF (PASS, 0.000 ps difference) and
wrote ``build/handoff/READY`` with 29 files: for each level the LEF, Liberty at
SS, TT and FF, GDS, netlist, SPEF and six SDCs, and the budgets, bus plan and
integration notes.

The working checkout built the same hand-off at the same commit's date
separately (ECO layouts, views and SDCs made again with ``SOURCE_DATE_EPOCH``
of ``3116844``). Both READY lists give the same size and the same SHA-256 for
every one of the 29 files, the GDS and SDC files included, so a rebuild of the
commit gives the same hand-off bytes. The files, with the first 16 hex digits
of each SHA-256:

.. code-block:: text

   65054  85236c2dcb815d46  build/port_tile_eco/views/port_tile.lef
   910696  3286ac9367b3d540  build/port_tile_eco/views/port_tile_slow.lib
   901783  b7e88797af45deab  build/port_tile_eco/views/port_tile_typical.lib
   900348  fe05d53bf410570c  build/port_tile_eco/views/port_tile_fast.lib
   48015178  459ed60717a54f9a  build/port_tile_eco/final.gds
   5334075  ab5554e843b86ece  build/port_tile_eco/final.v
   31689212  5a6d4b352ffae255  build/port_tile_eco/final.spef
   3840  1c5406f9757a7fae  build/handoff/port_tile/port_tile_func_slow.sdc
   3836  54803c0050d1257c  build/handoff/port_tile/port_tile_func_typical.sdc
   3839  d8c4fb8f8dbdd077  build/handoff/port_tile/port_tile_func_fast.sdc
   3315  c346ef877c3917d7  build/handoff/port_tile/port_tile_shift_slow.sdc
   3311  e2dc4db5f44a0f48  build/handoff/port_tile/port_tile_shift_typical.sdc
   3314  61ac9e743e8a62fa  build/handoff/port_tile/port_tile_shift_fast.sdc
   334805  33f32620161ca30e  build/fabric_plane_eco/views/fabric_plane.lef
   3510813  3a47b388fc314099  build/fabric_plane_eco/views/fabric_plane_slow.lib
   3547839  1e123e00b8fc0745  build/fabric_plane_eco/views/fabric_plane_typical.lib
   3569789  5e3d407ee6fa2486  build/fabric_plane_eco/views/fabric_plane_fast.lib
   179759018  85a69754751bf7bb  build/fabric_plane_eco/final.gds
   5987968  5592b6af017e3fa2  build/fabric_plane_eco/final.v
   63305713  202a813f45d8a4ad  build/fabric_plane_eco/final.spef
   3697  b204b0bf6b9094e5  build/handoff/fabric_plane/fabric_plane_func_slow.sdc
   3692  89ac47deb076f151  build/handoff/fabric_plane/fabric_plane_func_typical.sdc
   3696  ee40a5d80c685254  build/handoff/fabric_plane/fabric_plane_func_fast.sdc
   3340  2f299bd0821c8f92  build/handoff/fabric_plane/fabric_plane_shift_slow.sdc
   3335  c605d3ec294dcb80  build/handoff/fabric_plane/fabric_plane_shift_typical.sdc
   3339  e4f2a28833347a77  build/handoff/fabric_plane/fabric_plane_shift_fast.sdc
   10133  411f382e2c999f83  doc/budgets.rst
   7690  289a6a084d0bcc41  doc/bus_plan.rst
   30114  6da4e510d1a0827e  doc/integration.rst
