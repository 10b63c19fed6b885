==============================================================
Release 1.5: reset entry and AHB front end, top laid out again
==============================================================

Release 1.5 is one RTL change of the top (commit ``9690268``) and a new
layout of the top. The tile's RTL is unchanged, and its layout, netlist,
SPEF, LEF and Liberty views are byte-identical to release 1.4's. The top
was laid out twice. The first layout, by release 1.4's flow, met every
target but missed one of the project's own checks, the flow's global-route
estimate at FF, and its release run (``08cbab9``) was therefore not signed
off. The second layout keeps the clock structure's wires clear of other
nets and fits the estimate again, and meets every check. This record gives
the change, the first layout and its miss, the second layout and the release
run.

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

The first layout
================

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

The first layout's miss: the global-route estimate at FF
=========================================================

``make correlation`` failed one row:

.. code-block:: text

   global routing  FF      g_port[1].u_tile/clk                        228.62    242.67      -14.05     10  FAIL
   global routing  FF      g_port[5].u_tile/clk                        228.40    242.68      -14.28     10  FAIL
   global routing  FF      tile clock pins, mean of 8                  237.47    248.51      -11.03     10  FAIL

Tiles 0 to 2 and 4 to 6 failed (10.4 to 14.3 ps), tiles 3 and 7 passed
(6.0 ps), and at SS every pin was within 7.2 ps. The global-route database
was timed on the flow's estimate and the routed database, before its trim,
on its own extraction (which is sign-off's), and the arrivals at every
structure buffer at FF were compared. The first four trunk stages agree within
2.8 ps. The fifth stage comes 13.6 ps later on the routed wires, and every
point behind it keeps that shift, until the column 3 branch's later stages
give it back (-0.4 ps at its last buffer). The fifth stage's net carries
23.3 fF routed against 19.6 fF estimated, 14.3 fF of it coupling to
mid-strip signal nets (3.9 fF to one bit of tile 3's config answer bus),
which sign-off's extractor puts at the ends of each straight run. The
branch and stem nets differ from their estimates by about 10% of their
capacitance. The structure's estimate values were fitted on two earlier
layouts, and this one had more coupling on the trunk's last stage. Why the
fifth stage ran there, and why its coupling could vary so, is found in the
next section.

The routed trim corrected what the estimate missed, so the layout met every
target on sign-off's extraction, and the routed arrivals agreed with
sign-off within 0.2 ps. ``tb/pending`` listed the miss, and ``make
own-checks`` reported it as a listed miss, so the first release run went
on to its hand-off (below); release 1.5 was not signed off with it.

The first release run
=====================

``make release`` in a fresh clone of ``08cbab9`` with an empty build folder
ran from 00:24:20 to 01:12:28 UTC on 2026-12-24 and ended with exit status
0: SIGNOFF PASS at both levels with the release bars (port_tile 28 checks,
fabric_plane 29), own checks 9 passed and 1 failed as listed
(``correlation``), and ``build/handoff/READY`` with 31 files. Its top had
+12.056 ps of setup and +10.030 ps of hold at sign-off, 1.479% of static
drop and 170.55 mW, on DEF ``288101d362677815`` and netlist
``25f75774c8afb3d5``. An earlier attempt, of ``d6a421d``, stopped at the
first own check on a recipe fault that ``08cbab9`` mended.

The second layout: the clock structure kept clear of other nets
===============================================================

The first layout's miss was taken up in trial layouts of the top, each
judged by timing its global-route database on the flow's estimate and its
routed database on the flow's extraction (which is sign-off's) at SS and FF,
buffer by buffer along the structure, and by reading the structure nets'
parasitics and routes. Each trial was a run of the top from the clock tree
on (eight threads, about six minutes); none of them was kept.

===  ==================================================  ====================================
Run  Change                                              What it showed
===  ==================================================  ====================================
1    The trunk's buffers join the guide they stand in    The last trunk buffer stays on the
     (the last one had been legalized 15.7 um north,     band's middle line. The tile pins
     out of the network's guide and the band)            of three columns still came 8 to 12
                                                         ps later routed than estimated at
                                                         FF, the fourth 5 ps earlier: the
                                                         structure's
                                                         116 um runs carried 0 to 16 fF of
                                                         coupling, from long buses and from
                                                         each other (the west branch ran on
                                                         the trunk's line). ``route.log``:
                                                         the router had written all 1,877 um
                                                         of the rules' M6 and M7 wire as
                                                         taper, at the least width and
                                                         spacing
2    Ten times the spacing, twice the width              Still written as taper: the layers'
                                                         tables of widths lack 0.064 um
3    Ten times the spacing, the least width              The detailed router keeps it (81 um
                                                         of taper, at pins), but global
                                                         routing put the rules' nets on M4
                                                         and M5, so the estimate priced M4;
                                                         it keeps M6 and M7 up to five times
                                                         the spacing
4    Five times the spacing in global routing, ten       Global and detailed routes on M6 and
     for the detailed router                             M7; the structure nets carry under
                                                         2 fF of coupling. The estimate's
                                                         values, fitted for the old wires,
                                                         read the tile pins 35 to 71 ps late
5    Each branch on its root's line, the roots 4 um      The west branch no longer meets the
     apart; only the last buffer on the middle line      trunk's buffers; its first stage, 6
                                                         um off the middle line between the
                                                         straps of an M6 power pair, was
                                                         still routed globally on M4
6    The roots 2 um apart, between the strap pairs       Every structure net on M6 and M7 in
                                                         both routers. Routed, an M6 run over
                                                         the network's guide reads 0.209
                                                         pF/mm and one beside the stations
                                                         0.135 to 0.148: the estimate's
                                                         values were fitted net by net, with
                                                         values of their own for nets over
                                                         the network. The ECO took back a
                                                         round that met the offset target and
                                                         cost setup, and ended 6.9 ps short
                                                         of its hold target
7    The ECO goes on after such a round (7a); the        Global routes and routed extraction
     top's stages depend on every common script (7b;     agree within 2.4 ps at every tile
     the estimate's values had not reached the routing   pin at SS and FF. Sign-off's
     stage)                                              extraction then put the east
                                                         registers 13.4 ps before the global
                                                         routes at SS: the ECO had trimmed
                                                         the east stem by a whole size
8    The structure is trimmed again once the tree is     The ECO changes no column or end
     padded on the global routes                         stem; kept
===  ==================================================  ====================================

The flow changes are in ``flow/fabric_plane/clock.tcl`` (the trunk's
buffers in their guides, with a check that stops the clock tree and route
stages if one leaves the band's middle line; the structure's rules; the
branch lines), ``route.tcl`` (the detailed router's spacing, and the trim
after the padding), ``eco.tcl`` (the round rule), ``fabric_plane.mk`` (the
stages' dependence on every common script) and ``flow/common/extract.tcl``
(the estimate's values by rule and by whether a net runs over the network's
guide). The router's behaviour with wide rules is noted in
``tools/README.rst``. The check on the trunk's line fails, as it should, on
the first layout's top (``clock_trunk_417640 stands at y 98.28 um, off the
trunk's line at 82.62 um``).

The working run of the second layout was made at ``3db6460`` from the
first layout's placement (unchanged, since nothing before the clock tree
changed), with the tile of release 1.4 rebuilt byte for byte. Its top was
built twice, once in a scratch worktree and once in the working build, with
equal DEF, netlist, LEF and Liberty views (DEF ``167a8867b2efc245``,
netlist ``c3766c2984560a9e``). Global routing ended with 2 tracks of
overflow on 2 gcell edges and detailed routing with no violation. Before its
ECO the top missed setup by 2.7 ps at SS and held by +5.8 ps at FF; two ECO
rounds left +12.2 ps and +10.1 ps, with the register offset from the
tile mean at 23.9 ps. Both levels' sign-off passed (port_tile 29 checks,
fabric_plane 29, the top run with ``--record``), and ``make
own-checks`` passed 10 of 10.

``make correlation`` on this layout, global routing against sign-off:

.. code-block:: text

   global routing  SS      tile clock pins, mean of 8                  332.36    331.29       +1.07     10  PASS
   global routing  SS      mid registers, mean of 5490                 536.96    534.10       +2.87     10  PASS
   global routing  FF      g_port[3].u_tile/clk                        225.64    223.29       +2.35     10  PASS
   global routing  FF      tile clock pins, mean of 8                  220.24    218.95       +1.29     10  PASS
   global routing  FF      registers, mean of 5658                     342.06    340.27       +1.79     10  PASS

Every global-routing row of the top lies within 2.9 ps (first layout: 14.3
ps), every routed slack within 0.9 ps and every routed arrival within 0.1
ps. The tile's rows are those of release 1.4's tile.

===========================================  ===================  ===================
Figure                                       First layout         Second layout
===========================================  ===================  ===================
top cell area (um2)                          4,932.14             4,956.11
top sign-off setup / hold (ps)               +12.06 / +10.03      +12.69 / +10.08
flat setup at SS / hold at FF (ps)           +13.9 / +10.0        +11.4 / +10.1
top static drop, VDD / VSS                   1.48% / 1.34%        1.70% / 1.49%
plane power, TT workload (mW)                170.55               171.12
plane mean arrival, SS / TT / FF (ps)        568.6 / 442.2 /      533.5 / 410.2 /
                                             369.3                339.7
top registers from the tile mean, SS / FF    20.3 / 22.0          21.5 / 23.6
without credit, AHB / streams, least (ps)    +11.4 / +36.9        +9.9 / +34.0
global routing against sign-off, top, worst  -14.3                +2.9
(ps)
trunk, pin to split, SS / FF (ps)            206.6 / 141.6        182.2 / 121.8
===========================================  ===================  ===================

The flat setup figure is on ``ahb_hready`` into ``ahb_hreadyout``. The
plane's mean arrival is 35 ps earlier at SS and 30 ps at FF, most of it in
the trunk, whose last stage no longer runs off its line and whose wires no
longer carry coupling. The plane's LEF keeps release 1.3's checksum
(``aedcc7aa...``); its Liberty views carry the new clock tree path arcs.
Coverage and mutants are as in the first layout (top 99.7% of lines and
99.6% of branches; mutants 93.3%, control 100%).


Release run
===========

``make release`` in a fresh clone of ``33fd8e7`` with an empty build folder,
on the 15-core machine, ran from 04:33:46 to 05:33:15 UTC on 2026-12-24
(59 minutes; CI ran beside it) and ended with exit status 0. CI (``.ci/run``
with an empty home and ``CI=true``, in another fresh clone of the same
commit) ran from 04:33:51 to 04:44:01 and passed, 9 steps of 9.

.. code-block:: text

   SIGNOFF PASS port_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fabric_plane: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   10 passed, 0 failed as listed in tb/pending, 0 failed

``lock`` is not applicable in a clone outside the project's workspace; in
the working checkout ``signoff lock`` gives LOCK PASS with ``tb/pending``
empty. ``record`` passed at both levels against ``runs/signoff.csv``. The
power split, the tile's drop map and ``make handoff`` followed, and the
hand-off SDC checks passed at both levels.

=============  ==========  ==========  =======  ==========  ==========  ============
Level          Setup, SS   Hold, FF    IR drop  Cell area   Power, TT   Die (um2)
                                                (um2)       (mW)
=============  ==========  ==========  =======  ==========  ==========  ============
port_tile      +31.761 ps  +15.394 ps  0.121%   3,923.96    19.71       14,228.32
fabric_plane   +12.687 ps  +10.076 ps  1.698%   4,956.11    171.12      153,689.06
=============  ==========  ==========  =======  ==========  ==========  ============

The final DEFs, netlists and Liberty views of both levels have the working
run's checksums (tile DEF ``511d33215df75a61``, top DEF
``167a8867b2efc245``, top netlist ``c3766c2984560a9e``), and the top's SPEF
equals the working run's but for its date line. ``build/handoff/READY``
lists 31 files, among them:

.. code-block:: text

   Hand-off of the fabric plane, release 1.5, at commit 33fd8e7
   3422322  7b5b67933b125963  build/fabric_plane/views/fabric_plane_slow.lib
   330650  aedcc7aa683103bc  build/fabric_plane/views/fabric_plane.lef
   171535526  54446e9a5f89c81a  build/fabric_plane/final.gds
   6152868  c3766c2984560a9e  build/fabric_plane/final.v
   43461596  65a13b718de71fa8  build/port_tile/final.gds
   4186877  55ca9e64f0862b32  build/port_tile/final.v
   37210  20da669715c477d1  doc/integration.rst

The commits after ``33fd8e7`` change only the README and the run records.

What was not run
================

The protocol models (``make model``) were not run again, since the change
touches neither model. For the second layout, ``make own-checks-faults``
(21 of 21 faults caught) and ``make handoff-sdc-faults`` (4 of 4, on the
tile's hand-off SDCs, which the second layout leaves unchanged) were run
again on the working build at ``3db6460``. The DRC
deck ran on sampled windows only (36 of the tile's 161, 320 of the top's
1,598).
