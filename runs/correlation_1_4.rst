=====================================================
Release 1.4: the flow's parasitics against sign-off's
=====================================================

Release 1.3's record showed the flow timing long clock wires faster than
sign-off. Sign-off's own top run put the top registers' mean arrival at
611.4 ps at SS and 398.8 ps at FF, where flat timing on the flow's parasitics
gave 577.6 and 368.1 ps. This record compares the two on release 1.3's final
layouts (the release run of ``cdefe08``), finds the cause, gives the settings
taken from it, and restates release 1.3's figures on sign-off's parasitics.

What was compared
=================

``scripts/parasitics_compare.py`` reads a layout's final DEF (wire per layer,
vias per cut layer, net class) and two SPEF files of it, and compares them
net by net: total resistance, ground and coupling capacitance, and the
Elmore delay from the driver to its farthest load. It was run on each level
with sign-off's ``parasitics/SS.spef`` against the flow's estimate at
placement, its estimate on the global routes and its own extraction of the
routed layout. ``make correlation`` then compares the flow's timing with
sign-off's path by path (below). Sign-off extracts with the kit's rules file
and sets each cut layer's resistance (17.2 ohm on V1 to V3, 11.8 on V4 and
V5, 8.2 on V6 and V7), the values of the kit's ``setRC.tcl``.

By class, release 1.3's top (sums over each class; Elmore ratio is the median
over nets of more than 0.5 ps):

=================  =====  ========  ===========  ===========  =============
Class              Nets   Wire um   R flow/s-o   C flow/s-o   Elmore ratio
=================  =====  ========  ===========  ===========  =============
*Router's extraction after routing*
---------------------------------------------------------------------------
clock structure    42     2,139     0.992        0.968        0.842
clock tree         932    10,495    0.978        1.145        1.419
long nets          870    101,616   0.992        1.027        1.236
local nets         34484  374,270   0.987        1.074        1.213
*Estimate on the global routes (the kit's layer values)*
---------------------------------------------------------------------------
clock structure    42     2,139     0.770        1.225        0.705
clock tree         917    10,488    1.134        1.308        1.623
long nets          870    101,616   1.123        1.252        1.621
local nets         34484  374,270   1.123        1.235        1.509
=================  =====  ========  ===========  ===========  =============

The clock structure is the trunk, branch and stem nets (twice the width and
spacing on M6 and M7), the clock tree the tree builder's nets, and long nets
those over 100 um. At placement the signal nets read 0.73 to 1.08 of
sign-off's resistance and 1.08 to 1.16 of its capacitance; the clock nets do
not exist yet in the form that is routed.

By layer, for nets with 90% of their wire on one layer (router's extraction
against sign-off's, per micron of that wire):

======  ============  =====  ==========  ==========  ==========  ==========
Layer   Rule          Nets   R flow      R s-o       C flow      C s-o
                             (ohm/um)    (ohm/um)    (aF/um)     (aF/um)
======  ============  =====  ==========  ==========  ==========  ==========
M2      default       404    32.1        32.2        144.1       126.8
M3      default       58     35.0        35.2        121.5       112.0
M4      default       598    21.5        21.6        137.3       133.6
M5      default       43     23.6        23.8        155.8       146.2
M6      default       543    14.8        14.9        159.1       163.1
M6      clock_trunk   3      13.2        13.3        112.6       116.2
M6      clock_branch  9      13.5        13.5        125.4       130.7
M7      default       142    15.2        15.3        131.1       129.1
M7      clock_branch  5      15.1        15.2        132.5       140.3
======  ============  =====  ==========  ==========  ==========  ==========

A least-squares fit of each net's resistance to its wire per layer and its
vias per cut layer gives the same layer resistances in both extractions to
0.1%, and vias of 17.1 ohm (flow) against 17.6 ohm (sign-off) on V1 to V3.
The tile's nets agree the same way.

Cause
=====

Resistance and capacitance agree per layer, yet the structure wires' delay
does not. Sign-off's extractor keeps each straight run of wire as one
resistor: the trunk's last stage (130 um, 114 um of it on M6) is one 1,361 ohm
resistor with 3.3 fF of ground capacitance at each end and all of its 13 fF
of coupling at its far end. The router's extraction cuts the same run into
38 pieces with the coupling spread along them. The Elmore delay of that net
is 32.1 ps at sign-off and 22.4 ps in the flow. Short nets go the other way,
because the router's extraction counts 7 to 20% more ground capacitance on
M2 to M5. Along the way to a tile pin, nine structure stages add 22 ps at SS,
and with the slower edges the tile pins come 20 to 31 ps late, the top
registers 34 ps.

The estimate on the global routes has two further errors. It halves the
structure nets' resistance for their double width (7.7 ohm/um on M6 against
sign-off's 13.3, whose rules credit the width with about 10%), and the kit's
layer values read 4 to 47% more capacitance than sign-off per micron.

None of the router's extraction settings changed the long wires: every
engine version of ``set_extraction_version``, a resistor limit large enough
to keep each run whole (the router then splits the capacitance between the
ends), and widening files all gave the trunk's last stage 22.4 to 23.6 ps.

Settings
========

- **Routed wires** are extracted as sign-off extracts them: each stage that
  times routed wires writes a DEF, and the open extractor that sign-off runs
  reads it with the kit's rules file and the cut layers' resistance from the
  kit's ``setRC.tcl`` (``flow/common/extract.tcl``, ``extract_wires.tcl``; the
  tool note is in ``tools/README.rst``). On release 1.3's final top DEF its
  SPEF is sign-off's, byte for byte apart from the date line.
- **Estimates on the global routes** take each layer's resistance and
  capacitance as the kit's value divided by the ratio of the estimate to
  sign-off's extraction for nets on that layer
  (``flow/common/wire_rc.tcl``):

  ======  =================  ==================  ======================
  Layer   R (kOhm/um)        C (pF/um)           from the kit's
  ======  =================  ==================  ======================
  M2      0.05097            0.1255              R / 0.907, C / 1.471
  M3      0.03629            0.1123              R / 1.001, C / 1.371
  M4      0.01768            0.1316              R / 1.149, C / 1.439
  M5      0.01501            0.1611              R / 1.286, C / 1.065
  M6      0.00789            0.1389              R / 1.503, C / 1.268
  M7      0.01190            0.1418              R / 1.053, C / 1.037
  ======  =================  ==================  ======================

  The ratios are those of the first release 1.4 top, whose global routes
  were still estimated with the kit's values, against its routed extraction.
- **The clock structure's nets** get further estimates with values of their
  own per rule and layer, read over the first (``estimate_global_routes`` in
  ``flow/common/extract.tcl``): the trunk's rule 0.0210 kOhm/um on M6, the
  branch and stem rule 0.0310 on M6 and 0.0270 on M7, where the estimate
  would halve the kit's value for the double width. The values were fitted
  to the summed wire delay of each rule's nets at sign-off on two layouts.
  Sign-off lumps the trunk's coupling at the end of a run where it reads
  faster than the estimate, and the branches' where it reads slower, so one
  value for both rules (0.0285 on M6 and 0.0283 on M7, the first fit) left
  every tile pin 9 to 22 ps late on the global routes of the next layout.
- The placement's estimate and the tree builder's clock wire value are
  unchanged.

Release 1.3 restated
====================

``make correlation`` was run with the release 1.4 scripts on a clean build of
``cdefe08`` and its sign-off runs (``runs/correlation_1_3.txt`` holds both
levels' tables as written). There the flow's routed timing is release 1.3's
own extraction, the router's, and the global-routing rows are release 1.4's
estimate on release 1.3's global routes.

==========================================  ==========  ==========  ===========
Release 1.3, flow minus sign-off (ps)       SS          FF          Limit
==========================================  ==========  ==========  ===========
tile, setup, registers (worst slack)        -6.69       +3.82       5
tile, setup, SRAM inputs                    -5.32       -0.32       5
tile, hold, registers and SRAMs             +0.45 to    +1.02 to    5
                                            +4.37       +2.01
tile, registers' mean arrival, routed       -1.58       -1.26       3
top, setup, registers                       +2.19       +1.86       5
top, setup, tile inputs                     +18.50      +11.76      5
top, hold, registers and tiles              +0.72 to    -0.14 to    5
                                            +0.84       +0.34
top, tile clock pins, routed                -20.4 to    -19.1 to    3
                                            -31.4       -28.8
top, mid-strip registers' mean, routed      -33.86      -30.68      3
top, west registers' mean, routed           -34.54      -31.63      3
top, east registers' mean, routed           -23.77      -21.78      3
top, tile clock pins, global routing        -6.7 to     -9.0 to     10
                                            -18.2       -19.6
==========================================  ==========  ==========  ===========

The output port groups are judged against the flow's timer on sign-off's own
parasitics, because the two timers differ there by the common-path credit
(21 to 61 ps), which sign-off takes and the flow does not: on one
layout and one SPEF they agree within 1.1 ps on every other group. So every
difference in the table is the parasitics'. Release 1.3 fails the routed
arrival limits at every tile pin and region, and its tile inputs' setup by
12 to 19 ps: the flow saw the tile pins 20 to 31 ps early and so the launch
from the top's registers into the tiles as easier than it was.

Restated on sign-off's parasitics, with flat timing (``make flat-timing``
with both levels' sign-off SPEFs, on the same clean build):

==========================================  ===========  ===========  ===========
Release 1.3                                 SS           TT           FF
==========================================  ===========  ===========  ===========
plane, mean of all 56,529 clock pins,       573.4        442.0        366.8
as released (the flow's extraction)
plane, the same pins, restated              600.3        467.9        391.5
tile registers, restated                    599.1        466.9        390.7
top registers, restated                     611.4        476.8        398.8
every pin, restated                         567.5-631.5  438.8-498.6  364.2-422.3
plane Liberty clock arcs, as released       516.2-594.4  396.7-464.6  328.2-391.3
plane Liberty clock arcs, restated          541.2-629.1  420.7-497.7  351.0-422.4
==========================================  ===========  ===========  ===========

The restated arcs are those of the plane's views written again from release
1.3's final top with sign-off's SPEF (zero input slew, rising edge). Flat
timing on sign-off's SPEFs still meets every check: setup +19.7 ps at SS
(ahb_hready), hold +10.3 ps at FF. Without common-path credit, routed on
sign-off's SPEF (``make plane-view-timing`` and ``make no-credit-ports``),
the stream groups keep +12.9 ps at least (egress0 out, SS) and the AHB group
+8.9 ps (inputs, SS), against +13.4 and +11.0 ps as released. The columns
through the view are not restated, since release 1.3's views were written
from the flow's extraction.

So the chip was told an insertion about 27 ps (SS) and 25 ps (FF) too early,
and the AHB inputs' margin was 2 ps smaller than released. Release 1.4's
figures are all on sign-off's extraction (below, and the integration notes,
Clock).

Release 1.4
===========

``make correlation`` on release 1.4's final layouts (the working build at
``87058a0``, whose layouts the release run rebuilt; ``build/checks/correlation``)
passes at both levels:

==========================================  ==========  ==========  ===========
Release 1.4, flow minus sign-off (ps)       SS          FF          Limit
==========================================  ==========  ==========  ===========
tile, setup, registers and SRAM inputs      -3.55,      +0.30,      5
                                            -1.07       -0.62
tile, hold, registers and SRAM inputs       -0.00,      +0.02,      5
                                            +0.09       +0.03
tile, output ports (flow's timer on         +0.00       +0.00       5
sign-off's parasitics)
tile, registers' mean arrival, routed       -0.06       +0.02       3
tile, registers' mean, global routing       +4.83       +2.29       10
top, setup, registers and tile inputs       +1.18,      -0.04,      5
                                            +1.25       -0.03
top, hold, registers and tile inputs        +0.02,      -0.08,      5
                                            +1.34       -0.01
top, recovery                               +0.01       -0.01       5
top, output ports (as for the tile)         +0.00       +0.00       5
top, every tile clock pin, routed           +0.00       +0.00       3
top, every region's mean, routed            +0.01 to    -0.01 to    3
                                            +0.10       +0.03
top, tile clock pins, global routing        -5.93 to    -8.22 to    10
                                            +0.06       -2.36
top, regions' means, global routing         -4.02 to    -9.34 to    10
                                            -1.87       -1.33
==========================================  ==========  ==========  ===========

The routed rows agree to a tenth of a picosecond where the two timers agree,
because the flow's extraction now is sign-off's. The rest of each slack
difference is the timers' own: the tile's register setup at SS differs by
3.5 ps on one layout and one SPEF as well. On the global routes the
structure's estimate reads the clock up to 9.3 ps early at FF (the west
region, behind the column 0 branch), inside the 10 ps allowed.

The trials of release 1.4 showed what the figures do not: the structure's
delay depends on the nets that run beside it. In a trial whose placement was
changed at the edge bands, a long net ran 0.13 um beside the trunk on M6 over
166 um and put 5 fF of coupling on two trunk stages, which sign-off's
extractor lumps at each run's end. That layout's split came 14 ps later at
SS than the global routes had it, and the plane's mean at FF rose to 383.4 ps
(``runs/spares_1_4.rst``, try 7). The routed trim of the branches and stems
can only move the regions and columns against each other, so such a shift
reaches the plane's insertion whole.
