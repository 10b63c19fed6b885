============================================
Release 1.2: make signoff from a clean clone
============================================

This record is of one run of ``make signoff`` in a fresh clone of commit
``442a883`` with an empty build folder, on the 15-core machine, from 15:02 to
15:37 UTC on 2026-12-22 (35 minutes). It ended with exit status 0. It built both
levels from the RTL to GDS and their views (15:02 to 15:05), ran the tile's
whole sign-off (to 15:12) and the top's (to 15:34, of which DRC took the last
8 minutes), then the own checks, the power split, the tile's clock arrivals
and the hand-off.

The final DEFs have the same checksums as the working runs' (``152b5336bf8360e9``
for the tile, ``3c33b6dcb53ab323`` for the top), and every recorded figure of
``runs/signoff.csv`` was reproduced (``record``, 16 of 16 at each level).

Verdicts
========

==============  ===========================================  ======================
Configuration   Verdict                                      Not applicable
==============  ===========================================  ======================
port_tile       SIGNOFF OPEN: 27 checks passed, ``goals``    lock, frozen, antenna,
                open on the locked die area goal alone       rebuilt, levels, faults
fabric_plane    SIGNOFF OPEN: 28 checks passed, ``levels``   lock, frozen, antenna,
                open because the tile's run is OPEN          rebuilt, faults
==============  ===========================================  ======================

``lock`` is not applicable in a clone outside the project's workspace; in the
working checkout ``signoff lock`` gives LOCK PASS. Both open items are rows
of ``tb/pending``.

.. code-block:: text

   OPEN  goals        2 of 3 items passed, 0 s
   SIGNOFF OPEN port_tile (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  power        3 of 3 items passed, 399 s
           note: each port_tile counts with the 19.66 mW of its own run
   PASS  drc          3 of 3 items passed, 1330 s
           note: the deck ran on 320 of the die's 1598 windows; --seed draws others
   OPEN  levels       0 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN fabric_plane (not signed off): 28 passed; open: levels; not applicable: lock, frozen, antenna, rebuilt, faults

==============  ==========  ==========  =======  ==========  ==========  =====================
Configuration   Setup, SS   Hold, FF    IR drop  Cell area   Power       Goals
                                                 (um2)       (mW)
==============  ==========  ==========  =======  ==========  ==========  =====================
port_tile       +23.758 ps  +7.177 ps   0.725%   3,764.2     19.664      power 19.66 <= 22.3;
                                                                         die area open
fabric_plane    +17.313 ps  +6.535 ps   1.83%    5,334.0     170.806     power 170.81 <= 193.4
==============  ==========  ==========  =======  ==========  ==========  =====================

Mutants scored 100% (30 of 30) and 100% (20 of 20) at the tile, and 93.3%
(28 of 30) and 100% (20 of 20) at the top. The top's two survivors are the
equivalent mutant of ``tb/README.rst`` and one on the ``cell_open`` term of
the ingress port, which the tile's unit testbench catches (added after this
run, in ``f49e7a1``). Coverage was 100% of lines and branches at both levels.
DRC found no violation in the sampled windows, 36 of the tile's 161 and 320 of
the top's 1,598; the markers in the rules that stock blocks break too are not
judged.

Own checks
==========

``make own-checks``, called by ``make signoff``: 6 passed, 0 failed.

==================  =======  ==================================================
Check               Result   Figures
==================  =======  ==================================================
flat-timing         PASS     func SS setup +12.9 ps, hold +31.7 ps; func TT
                             setup +127.6 ps, hold +21.2 ps; func FF hold
                             +9.4 ps; shift SS setup +457.6 ps; every tile
                             copy positive into and out of its pins
scan-shift          PASS     tile chains of 3,178 and 3,178; top 16 chains of
                             3,529 and 3,530, 0 mismatches
reset-x             PASS     no unknown on the control outputs, ENABLE written
                             at 8 of 8 ports, all ports ready at the end
design-targets      PASS     17 of 17 (utilization at freeze 53.01%; top
                             registers within 27.1 ps of the tile mean at SS
                             and 11.8 ps at FF; SLVT 4.4% flat; every station
                             count as the bus plan gives it)
latency-netlist     PASS     round trip 13 at every port, payload 16 for all
                             64 pairs, routed netlists
plane-view-timing   PASS     every group within its tolerance of the routed
                             plane
==================  =======  ==================================================

``make power-split`` wrote the split of both levels (tile 9.664 mW in its
instance table, which with the fixed SRAM figure of 10 mW is the 19.664 mW of
sign-off), and ``make tile-arrivals`` timed the tile alone at SS and FF (mean
arrival 223.8 and 130.9 ps). Both are set against release 1.1 in
``runs/power_1_2.rst``.

Hand-off
========

``make handoff`` checked both levels' hand-off SDCs at SS, TT and FF against
the project's constraints (PASS, 0.000 ps difference in both modes) and wrote
``build/handoff/READY`` with 29 files: for each level the LEF, Liberty at SS,
TT and FF, GDS, netlist, SPEF and six SDCs, and the budgets, bus plan and
integration notes. The documents in it are those of ``442a883``, from before
the integration notes, budgets and bus plan were brought to the release 1.2
layouts (``fbc0064``).
