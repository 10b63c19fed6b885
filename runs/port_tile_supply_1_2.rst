=====================================================
Release 1.2: the tile's supply grid, before and after
=====================================================

The first layout of release 1.2 (``make signoff`` at ``442a883``,
``runs/signoff_1_2.rst``) met the tile's 0.75% share of the static drop with
0.725%, twice release 1.1's 0.36%, while the tile's power had fallen by a
quarter. This record finds the cause from the drop map, gives the layouts
that were tried, and the figures before and after the change of the tile's
grid. Every drop figure is from the tile's sign-off (``ir``: static, TT,
0.7 V, the bench's workload, each net fed at the tile's M5 pins).

The maps are drawn by ``make drop-map`` (``scripts/drop_map.py``) from
sign-off's ``ir/VDD.voltage.csv``: each pixel is 0.54 um square and shows its
worst pin, white at no drop and dark red at 2.5 mV (0.36%) and above, and the
SRAMs are grey. The "before" map was drawn by the same script from the
sign-off run of ``442a883``.

Before: M1 rails and M5 straps every 5.4 um
===========================================

.. image:: ../doc/images/port_tile_drop_1_2_first.png
   :alt: Static drop of the first release 1.2 tile, worst in the SRAM channels

.. code-block:: text

   VDD: 198118 pins, worst 5.073 mV, median 0.0290 mV, 2915 pins above 1 mV
      5.073 mV  (  36.180,  58.590)  clkbuf_leaf_4_clk
      4.088 mV  ( 124.524,  12.150)  clkbuf_4_2__f_clk
      4.088 mV  ( 124.578,  12.150)  clkbuf_leaf_40_clk
      3.923 mV  (  35.667,  58.590)  u_ingress_port.next_index\[1\]$_SDFFE_PP0P_
      3.619 mV  (  90.180,  38.070)  clkbuf_leaf_7_clk

The drop is local: the median pin is 0.03 mV down and the worst 5.07 mV. Each
of the worst pins belongs to a clock buffer of the register tree, most of
them ``BUFx12f``, which draw 17 to 19 uW (about 25 uA) each, because their
clock never stops.

The worst pin is a leaf buffer in the channel between the input queue's two
SRAMs, on the last sites of a row piece. The row pieces stop at the SRAMs'
1 um halo (here at x = 36.72 um, beside bank 1), so such a rail is fed from
one side only. The nearest strap pair stands at x = 33.97 um and the next one
over the SRAM. Sign-off's current file shows 32 uA through the via stack at
x = 33.97 um and 25 to 27 uA along 2.2 um of the 18 nm M1 rail to the buffer,
about 155 ohm: some 4 mV of the 5.07 mV lie on that piece of rail, the rest in
the stack. With straps every 5.4 um, the row pieces beside the SRAMs ended up
to 5 um past their last strap (x = 174.74 to 179.77 um beside output queue
bank 2, for instance).

Why twice release 1.1's figure
------------------------------

Release 1.1's tile, analysed the same way (sign-off ``ir`` alone on its
layout at ``32a5584``), drops 0.36% at a leaf buffer in the same channel
(``clkbuf_leaf_6_clk``, a ``BUFx8`` of 10.6 uW at x = 31.0, y = 57.5 um).
That channel has the same width in both releases: the new outline took its
7.2 um out of the three channels beside the output queue. What changed is
the tree:

==============================  ====================  ====================
Register tree                   Release 1.1           Release 1.2, first
==============================  ====================  ====================
leaf buffers                    332, 2.84 mW          348, 1.98 mW
largest leaf                    14.6 uW               19.0 uW
leaves above 15 uW              0                     15
leaf sizes                      309 x4, 19 x8,        182 x4, 126 x6f,
                                4 x12f                14 x8, 26 x12f
leaves in the input queue's     10                    17
channel (x 18.8 to 36.8 um)
clock gates in that channel     2                     4
==============================  ====================  ====================

The revision's tree draws less in total but has fewer small leaves and more
large ones, so single cells draw more current, and the channel that already
had the weakest feed holds more of them. The clock gates are not clustered
there (4 of 299). Behind 295 of the 299 gates the tree builder put a
``BUFx12f``; those draw 0.038 mW in all, since a gated clock seldom runs, and
none of them is among the worst pins.

After: M1 and M2 rails and M5 straps every 2.7 um
=================================================

``flow/port_tile/power.tcl`` now draws M2 rails over the M1 rails, joined
along their whole length, with the via stacks starting on M2, and the strap
pairs stand 2.7 um apart. The M2 rail halves the rail's resistance (0.83
against 1.27 ohm a square), and the nearer straps cut both the length of the
one-sided rail ends and the current in each stack. The supply pins remain
the M5 straps, now twice as many; the top's macro grid joins its M6 straps to
whatever M5 straps the tile's LEF gives, so it followed without a change.
The place step, which draws a rail end on to a strap in the SRAM halo and
copies the strap's stack onto it, draws the M2 rail on as well.

.. image:: ../doc/images/port_tile_drop_1_2.png
   :alt: Static drop of the release 1.2 tile after the grid change

.. code-block:: text

   VDD: 195748 pins, worst 0.927 mV, median 0.0060 mV, 0 pins above 1 mV
      0.927 mV  ( 188.136,  14.310)  clkbuf_leaf_22_clk
      0.898 mV  (  91.962,  28.350)  clkbuf_2_2_0_clk
      0.898 mV  ( 195.156,  37.530)  clkbuf_leaf_23_clk
      0.747 mV  ( 127.494,  33.750)  clkbuf_leaf_11_clk
      0.743 mV  (  68.310,  41.310)  clkbuf_5_1__f_clk

The worst pins are still clock buffers, now spread over the logic below the
SRAMs rather than at the rail ends beside them.

================================  ========================  ========================
Tile, sign-off                    Before (``442a883``)      After
================================  ========================  ========================
static drop, VDD                  0.725% (5.07 mV)          0.13% (0.93 mV)
static drop, VSS                  0.71% (4.98 mV)           0.14% (0.98 mV)
worst pin, VDD                    ``clkbuf_leaf_4_clk``     ``clkbuf_leaf_22_clk``
                                  (36.18, 58.59)            (188.14, 14.31)
worst pin, VSS                    ``clkbuf_leaf_4_clk``     ``clkbuf_leaf_0_clk``
                                  (36.18, 58.86)            (159.08, 19.44)
setup, SS                         +23.8 ps                  +37.8 ps
hold, FF                          +7.2 ps                   +7.9 ps
workload power, TT                19.66 mW                  19.55 mW
clock network power               2.46 mW                   2.31 mW
cell area                         3,764.2 um2               3,895.5 um2
signal wire length                144,241 um                147,204 um
mean clock arrival, SS and FF     224.8, 131.8 ps           242.2, 143.7 ps
verdict                           OPEN (die area goal)      PASS, 28 checks
================================  ========================  ========================

The drop is now a fifth of the share and below release 1.1's 0.36%. The
"after" figures are from the sign-off run with ``--record`` on the layouts of
the flow at commit ``9b7fbe5`` (the release run, ``runs/release_1_2.rst``,
rebuilds them from a clean clone).

Layouts tried
=============

The first estimate of each grid was made on the first layout's placement with
the router's own drop analysis (a scratch script, default switching activity,
the SRAMs at the limits' figures, not kept in the project): 0.69% as built,
0.60% with M2 rails, 0.51% with straps every 2.7 um, 0.26% with both. Each
grid was then built and signed off:

==========================  =========  =========  ========  ========  ================
Tile layout                 IR, worst  Setup, SS  Hold, FF  Power     Notes
==========================  =========  =========  ========  ========  ================
``442a883`` (before)        0.725%     +23.8 ps   +7.2 ps   19.66 mW  M1 rails, straps
                                                                      5.4 um
straps 2.7 um, M1 rails     0.294%     +40.1 ps   +2.3 ps   19.78 mW  trial, 7 threads
M1 and M2 rails, straps     0.248%     +22.5 ps   +8.4 ps   19.97 mW  trial, 7 threads;
2.7 um, M2 not drawn on                                               240 router faults
M1 and M2 rails, straps     0.140%     +37.8 ps   -2.2 ps   19.53 mW  hold missed at FF
2.7 um
the same, with the ECO's    0.140%     +37.8 ps   +7.9 ps   19.55 mW  final
hold target (below)
==========================  =========  =========  ========  ========  ================

In the second trial the place step drew the M1 rail on to a strap in the
halo but not the M2 rail, so the copied stack's M2 pad stood 10 nm past the
M2 rail's end; the router counted 160 end-of-line and 80 spacing faults
there, and the copied stacks did not reach the M1 rail. The trials ran with
7 threads beside each other; the flow pins 8.

The third layout missed hold by 2.2 ps at FF on four ``lane_data`` inputs,
where the tile's ECO stage had read +10.2 ps. The port budgets count from a
reference register; sign-off launches a port's hold check at that register's
early clock arrival, and the ECO's session at the middle of its early and
late arrivals, which lie 22.8 ps apart at FF. The ECO's hold target is now
5 ps plus half that spread (16.4 ps on this layout), which added 1,408 hold
buffers (cell area 3,764 to 3,896 um2).

Clock arrival
=============

The rebuilt tile's register tree came out slower: the mean clock arrival at
the tile's registers is 242.1 ps at SS and 143.6 ps at FF, against 224.8 and
131.8 ps before. The trial with the same grid gave 226.1 ps at SS (and the
one with straps alone 220.2 ps), so the change is the tree builder's, on a
placement that moved a little, rather than the grid's. The top's tree then left the top's registers
28 ps late on average against the tiles' registers, and the routed top ended
47 ps out against the 30 ps rule. The top's padding now aims at the later of
the two means, and pads the tile clock pins where the top's registers are
the later ones (``flow/fabric_plane/tiles.tcl``); the top is within 24.5 ps
at SS and 22.6 ps at FF. The plane's mean clock arrival moved later with it
(integration notes, Clock).
