============================================
Release 1.0: make release from a clean clone
============================================

Release 1.0 is the design at commit ``c6018e4``. This record is of one run of
``make release`` in a fresh clone of that commit with an empty build folder,
on a 15-core machine, from 18:33 to 19:53 UTC on 2026-12-21 (80 minutes).
``make release`` is ``make signoff`` with the sign-off's release bars
(``--release``): it builds both levels from the RTL to GDS, runs each level's
whole sign-off, then ``make own-checks`` and ``make handoff``. The run ended
with exit status 0.

Verdicts
========

============  ==========================================  ==========================
Level         Verdict                                     Not applicable
============  ==========================================  ==========================
port_tile     SIGNOFF PASS, 28 checks passed, release     lock, frozen, antenna,
                                                          rebuilt, levels, faults
fabric_plane  SIGNOFF PASS, 29 checks passed, release     lock, frozen, antenna,
                                                          rebuilt, faults
============  ==========================================  ==========================

``lock`` is not applicable in a clone outside the project's workspace, where
the locked limits can't be reached. In the working checkout ``signoff lock``
gives LOCK PASS (0 of 2 locked files missing or changed), and CI runs it.

The figures of both reports (``build/signoff/LEVEL/report.json``) equal the
27 recorded in ``runs/signoff.csv`` from the working runs, to the precision of
the record: setup +20.953 ps (tile, SS) and +12.927 ps (top, SS), hold
+10.513 ps (tile, FF) and +10.026 ps (top, FF), IR drop 0.360% (tile) and
1.380% (top), top cell area 5,135.19 um2, top power 227.59 mW. The flows are
deterministic with pinned thread counts, so the clean clone rebuilt the same
layouts as the working runs.

Own checks
==========

=================  =======  ==============================================
Check              Result   Figures
=================  =======  ==============================================
flat-timing        PASS     func SS setup +15.5 ps, hold +35.5 ps; func FF
                            hold +10.1 ps; shift SS setup +459.8 ps; every
                            tile copy positive into and out of its pins
scan-shift         PASS     tile 2 chains of 3,177; top 16 chains of 3,528
                            and 3,529, 0 mismatches
reset-x            PASS     no unknown on the control outputs from cycle 6
design-targets     PASS     17 of 17 (tile 52.97% at RTL freeze; top
                            registers 26.0 ps off the tile mean at SS and
                            24.7 ps at FF; station counts in both netlists)
latency-netlist    PASS     round trip 13 at every port, payload 16 for all
                            64 pairs, routed netlists
=================  =======  ==============================================

After the run, flat timing gained a typical-corner session in both modes
(``scripts/checks.mk``), to measure the plane's clock insertion at TT for the
integration notes. It was run once, by ``make flat-timing`` in the same
clone, on the release layouts: func TT setup +117.0 ps and hold +20.5 ps,
shift TT setup +473.8 ps and hold +20.5 ps, all PASS, and the SS and FF
sessions gave the figures above again. The release run itself did not run
the TT sessions.

Hand-off
========

``make handoff`` checked both levels' hand-off SDCs against the project's
constraints at SS, TT and FF (0.000 ps difference in every mode and corner)
and wrote ``build/handoff/READY``. The files it lists, with the first 16
hex digits of each SHA-256:

===========  ================  ================================================
Bytes        SHA-256           File
===========  ================  ================================================
65054        85236c2dcb815d46  build/port_tile/views/port_tile.lef
910484       d7bd410223f87878  build/port_tile/views/port_tile_slow.lib
901736       efc947dc957fdf2c  build/port_tile/views/port_tile_typical.lib
900880       1a89850799195c32  build/port_tile/views/port_tile_fast.lib
47930366     709960f75f024c13  build/port_tile/final.gds
5325240      158d75538c5df15a  build/port_tile/final.v
31475022     c6cc8455693fabc2  build/port_tile/final.spef
4184         e1a815b0ea2a22f1  build/handoff/port_tile/port_tile_func.sdc
3659         3a0ca884d46c9fd7  build/handoff/port_tile/port_tile_shift.sdc
334805       33f32620161ca30e  build/fabric_plane/views/fabric_plane.lef
3510044      c4d1a4a7c0cafe59  build/fabric_plane/views/fabric_plane_slow.lib
3545023      aa8a30da1d7dbb03  build/fabric_plane/views/fabric_plane_typical.lib
3570148      4c6f3ab0564d397d  build/fabric_plane/views/fabric_plane_fast.lib
179648552    1b1c3a7ffde40501  build/fabric_plane/final.gds
5985466      7e0f5bbb6ac0df2d  build/fabric_plane/final.v
63293587     825f15adda6554fc  build/fabric_plane/final.spef
4045         7076dc06be8eff81  build/handoff/fabric_plane/fabric_plane_func.sdc
3688         54baae21ed21d5de  build/handoff/fabric_plane/fabric_plane_shift.sdc
10133        411f382e2c999f83  doc/budgets.rst
7690         289a6a084d0bcc41  doc/bus_plan.rst
21872        851b8a238ec24276  doc/integration.rst
===========  ================  ================================================

The documents are listed as they stood at ``c6018e4``; the integration notes
changed after the run (the TT insertion delays), so their checksum in a later
build differs. The final DEFs of the run hash to ``57ce08d3ecc3adc4`` (tile)
and ``12c2ba24851444e9`` (top).

CI
==

On the same machine and commit, ``.ci/run`` in another fresh clone, under an
empty environment (``env -i`` with only ``PATH``), passed 7 of 7 steps in
about 12 minutes.

What was not run
================

- The DRC check of each sign-off runs on a sample of windows (346 of the top's
  1,728 and 36 of the tile's 161); the other windows were not checked.
- There is no LVS deck for the kit: sign-off traced metal and vias to cell
  pins, and extracted no devices.
- SRAM timing, power and IR share rest on the kit's abstract SRAM views; the
  GDS holds no SRAM layout.
- No sign-off check reads the plane's own LEF and Liberty views.
