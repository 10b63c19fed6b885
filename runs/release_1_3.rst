=============================================
Release 1.3: make release from a clean clone
=============================================

This record is of one run of ``make release`` in a fresh clone of commit
``cdefe08`` with an empty build folder, on the 15-core machine, from 00:29:00
to 01:04:47 UTC on 2026-12-23 (36 minutes). It ended with exit status 0.

``make release`` is ``make signoff`` with the sign-off's release bars
(``--release``), under which any open item fails. It builds both levels from
the RTL (frozen at ``ddc8796``) to GDS and their timing views, checks the
top's bump list against its configuration, runs the whole sign-off of the
tile and then of the top, then ``make own-checks`` (the tile's clock arrivals
among them), the power split and the tile's drop map, and ``make handoff``.
Every step passed. ``tb/pending`` is empty at this commit.

An earlier release run of ``2206c87`` (23:51:41 UTC on 2026-12-22 to 00:30:06, exit 0)
gave the same verdicts and the same checksums for every layout, netlist,
parasitics and view file. It was run again at ``cdefe08`` because the
integration notes of ``2206c87`` gave the top's static drop from a partial
sign-off run without the tiles' power (1.69% and 1.18%), where the whole run
measured 1.80% and 1.34%; ``cdefe08`` corrects that table and adds the run
record of the clock tree revision.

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
fabric_plane   +9.177 ps   +10.263 ps  1.796%           5,128.97    170.26        153,689.06
=============  ==========  ==========  ===============  ==========  ============  ============

Every recorded figure lay within the record's bounds (``record``: 15 of 15
items at the tile, 16 of 16 at the top). The tile is release 1.2's: its DEF
has the checksum of release 1.2's (``514117e3...``), and its die lies inside
the locked goal of 14,100 to 14,360 um2. The plane's power counts each tile
copy at the tile's own run (8 x 19.55 mW), and its clock network takes
5.66 mW of it (release 1.2: 6.06 mW). The top's static drop is 1.80% on VDD
(12.6 mV) and 1.34% on VSS (9.37 mV). Mean clock arrival at the registers,
sign-off: tile 242.2 ps at SS and 143.7 ps at FF from its own pin; top 611.4
and 398.8 ps from ``clk`` over the registers that the top's own run sees,
which leave the tiles' registers out. Flat timing gives 573.4 and 366.8 ps
over every register of the plane (the integration notes, Clock). DRC found no
violation in the sampled windows: 36 of the tile's 161 windows and 320 of the
top's 1,598 (the deck's markers in the rules that stock blocks break too are
not judged). Mutants scored 100% and 100% (control) at the tile, 93.3% and
100% at the top, where the two survivors are those of ``tb/README.rst``.
Coverage is 100% of lines and branches at both levels.

Own checks
==========

``make own-checks``, called by ``make release``: 8 passed, 0 failed.

==================  =======  ==================================================
Check               Result   Figures
==================  =======  ==================================================
flat-timing         PASS     func SS setup +15.8 ps (``ahb_hready``), hold
                             +36.8 ps; func TT setup +124.0 ps, hold +20.1 ps;
                             func FF hold +10.1 ps; shift SS setup +458.4 ps;
                             every tile copy positive into and out of its pins
                             (27.6 ps at least, hold into port 3)
tile-arrivals       PASS     the tile alone at SS and FF, for the design
                             targets
scan-shift          PASS     tile chains of 3,178 and 3,178; top 16 chains of
                             3,529 and 3,530, 0 mismatches
reset-x             PASS     no unknown on the control outputs from cycle 2
                             of reset
design-targets      PASS     21 of 21: plane mean arrival 573.4 ps at SS and
                             366.8 ps at FF; top registers within 21.3 ps of
                             the tile mean at SS, 20.7 ps at FF; the tile's
                             stream port offsets unchanged; SLVT 4.5% flat
latency-netlist     PASS     round trip 13 at every port, payload 16 for all
                             64 pairs, routed netlists
plane-view-timing   PASS     every group within 6 ps of the routed plane
                             (largest difference 3.1 ps, egress5 at FF)
no-credit-ports     PASS     every port group met without common-path credit,
                             routed and through the view, both modes at SS
                             and FF; least +11.0 ps (AHB inputs through the
                             view at SS), egress data +13.4 ps or more
==================  =======  ==================================================

``make own-checks-faults`` was run in the working checkout on the same
layouts, not by ``make release``: 14 of 14 faults caught, among them the new
cases of the no-credit check, the plane's mean arrival and the tile's port
register offsets.

Vt recovery after routing moved 685 tile cells and 971 top cells from LVT to
RVT (``build/*/reports/vt_recovery.rpt``).

Hand-off
========

``make handoff`` checked both levels' hand-off SDCs at SS, TT and FF against
the project's constraints and wrote ``build/handoff/READY`` with 29 files:
for each level the LEF, Liberty at SS, TT and FF, GDS, netlist, SPEF and six
SDCs, and the port budgets, bus plan and integration notes of this commit.

.. code-block:: text

   Hand-off of the fabric plane, release 1.3, at commit cdefe08
   bytes  sha256  file
   74575  227cbb75d4b31ce5  build/port_tile/views/port_tile.lef
   875890  8edcfd23d75a0fc9  build/port_tile/views/port_tile_slow.lib
   882290  8370863165ba00c0  build/port_tile/views/port_tile_typical.lib
   882920  efe69af8ff5dfc9a  build/port_tile/views/port_tile_fast.lib
   43404348  9a65bf2c48e6a473  build/port_tile/final.gds
   4206751  5446a21407e27714  build/port_tile/final.v
   27330167  476f691a679bc438  build/port_tile/final.spef
   3848  2b0cb525cd44af0b  build/handoff/port_tile/port_tile_func_slow.sdc
   3854  61abb658d93e2445  build/handoff/port_tile/port_tile_func_typical.sdc
   3828  43ede3ffb0dcce3c  build/handoff/port_tile/port_tile_func_fast.sdc
   3323  95c44cc09546c319  build/handoff/port_tile/port_tile_shift_slow.sdc
   3329  2f07418ff967c300  build/handoff/port_tile/port_tile_shift_typical.sdc
   3303  32cd560006957aca  build/handoff/port_tile/port_tile_shift_fast.sdc
   330650  aedcc7aa683103bc  build/fabric_plane/views/fabric_plane.lef
   3465836  cd8e62e07f28575b  build/fabric_plane/views/fabric_plane_slow.lib
   3465387  0a455da18e3f523e  build/fabric_plane/views/fabric_plane_typical.lib
   3443831  1348f43634ec2e89  build/fabric_plane/views/fabric_plane_fast.lib
   169854754  13f9579fc004c2ad  build/fabric_plane/final.gds
   6056744  a025539a2999d27f  build/fabric_plane/final.v
   59799912  d13e095e63ee0b84  build/fabric_plane/final.spef
   3703  f59081a065a67373  build/handoff/fabric_plane/fabric_plane_func_slow.sdc
   3713  7b629ed331a28ca7  build/handoff/fabric_plane/fabric_plane_func_typical.sdc
   3703  b6889f5b5490c5f2  build/handoff/fabric_plane/fabric_plane_func_fast.sdc
   3346  b13325663eb324d7  build/handoff/fabric_plane/fabric_plane_shift_slow.sdc
   3356  a713d307b117fee5  build/handoff/fabric_plane/fabric_plane_shift_typical.sdc
   3346  9c1447b02950864d  build/handoff/fabric_plane/fabric_plane_shift_fast.sdc
   10521  bc61016d1e89fc0f  doc/budgets.rst
   7711  eb526015a021f201  doc/bus_plan.rst
   31307  809c0683924dd18e  doc/integration.rst

The DEFs, netlists, SPEFs, LEFs and Liberty files have the same checksums as
the working run's and as the run at ``2206c87``. The GDS and SDC headers are
dated from the commit, so they differ between the two release runs.
