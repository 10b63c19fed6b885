=========================================
Port tile: clock tree, routing, sign-off
=========================================

This pass took the placed tile through the clock tree, repair on the global
routes, detailed routing, fill, the GDS and the timing views, and ran the
whole sign-off three times. The last run gives SIGNOFF PASS with 27 checks
passed and nothing on the pending list. The views in ``build/port_tile/views``
come from that layout.

Each stage repairs setup at SS and hold at SS and FF with the flow's
constraints, which leave ``scan_en`` free and time the scan ports at the
functional clock, so one set of repairs covers both the functional and the
shift mode. Sign-off then timed each mode at SS, TT and FF on its own
extraction.

Clock tree
==========

The tree is built from LVT buffers (``BUFx4``, ``BUFx6f``, ``BUFx8`` and
``BUFx12f``) with a skew bound of 25 ps and a slew aim of 45 ps, and its
wires are estimated and routed on M4 and M5. The kit's clock estimate of
51 ohm/um is about three times what those layers have. Each SRAM clock comes
from its own clock gate, and the tree builder balances the SRAM pins with the
flops through the gates, so no macro tree is needed. The tree has 396
buffers and 8.6 mm of wire, with register latencies of 228 to 242 ps at SS on
placement estimates and 45 ps of slew at the registers. The gates' own clock
pins are clocked about 80 ps before the last register, by design, which is the 122 ps of skew
that ``report_clock_skew`` shows against a gate. On the extracted layout the
SRAM clock pins sit within 1 to 8 ps of the registers' mean at SS and within
3 ps at FF:

=======  ==============  ================  ================
Corner   Register mean   Register span     SRAM clock pins
=======  ==============  ================  ================
SS       216.0 ps        204 to 224 ps     215 to 224 ps
FF       129.2 ps        124 to 136 ps     127 to 132 ps
=======  ==============  ================  ================

The top's tree must allow for this insertion delay (sign-off's mean arrival is
216 ps at SS, 161 ps at TT and 129 ps at FF) and should use the same buffer
family.

Floorplan faults found by routing
=================================

The first detailed route stopped because it found no access point on any of
the 885 SRAM pins. The
macros stand with their bottom edge on a row boundary, which puts the pins of
the 256x64 macros half an M4 pitch (24 nm) off the kit's M4 tracks. The place
step now moves the M4 tracks by that half pitch and lowers the 64x21 macro by
12 nm onto them. The next route left two M4 spacing faults between the
obstructions of macros meant to abut, which snapping to the site grid had left
20 nm apart. The eastern macro of each pair now moves west by the gap.

The first sign-off failed three checks that the layout could fix:

* ``drc``: 42 markers of ``V1.S.3`` in the 36 sampled windows. Every one was a
  V1 of the grid's M1 to M5 via stacks next to a cell's or a signal's V1, 27 nm
  apart. The stacks had exactly 5 nm of M2 past their cuts, which the deck
  does not count as an end cap (it needs more), so it asked for 30 nm. The
  grid's V1 vias now have 6 nm of M2 enclosure. A run of the deck's V1 rules
  over the whole final GDS finds no marker, and it still finds the two of the
  old layout in the same window.
* ``electrical``: 100 ports met logic with no buffer. The place step now puts
  a buffer on every port, and setup repair no longer removes buffers.
* ``structure``: 11 unread inputs, ``config_write_data[31:21]``. A tile only
  takes in group table entries of 21 bits, so these are listed under
  ``[[allow]]`` with that reason.

The port buffers moved a ``BUFx12f`` clock buffer onto a rail that ends beside
an SRAM, and the second run failed ``ir`` with 0.83% on VDD::

    fail drop/VDD: 0.83 % (at most 0.75), 5.81 mV at clkbuf_5_20__f_clk (144.828, 25.65)

The row pieces beside a macro end at its 1 um halo, and a strap that stands in
the halo gets no via to them, so those rails were fed from one end over 5.4 um.
The place step now draws such rails on over the strap and copies the strap's
via stack (with pdngen's M3 patch) onto them, 183 on VDD and 160 on VSS. The
drop fell to 0.37%, which also gives room that the first run (0.744%) did not
have.

Results
=======

Stage figures are from the flow's own reports (SS setup, SS and FF hold, with
placement estimates up to the tree, global routes after it and extracted
wires from routing on). Sign-off is the last run. Cells are counted without
the 2,222 taps and without fill.

==================  ==========  =========  =========  =========  ========  ============
Stage               Setup SS    TNS (ps)   Hold SS    Hold FF    Cells     Utilization
==================  ==========  =========  =========  =========  ========  ============
placement           +23.9 ps    0          (ideal)    (ideal)    24,847    54.5%
clock tree          -7.0 ps     -10.1      +30.3 ps   +9.0 ps    26,217    55.3%
global route        +5.8 ps     0          +31.4 ps   +9.6 ps    26,776    55.7%
detailed route      +21.6 ps    0          +31.7 ps   +9.5 ps    26,776    55.7%
sign-off, func      +50.8 ps    0          +30.0 ps   +9.5 ps    26,776    55.7%
sign-off, shift     +6,599 ps   0          +30.0 ps   +9.5 ps
==================  ==========  =========  =========  =========  ========  ============

The small miss after the tree comes from the 887 hold buffers that follow
setup repair in that step; repair on the global routes closes it. Detailed
routing ends clean (0 violations, none left out) and the ECO stage found
nothing to mend (hold +9.5 ps against its 5 ps aim). Global routing ended
without overflow; four gcell edges went past the adjusted capacity, all with
free tracks left.

==========================  =======================  =======================
Sign-off figure             Value                    Limit
==========================  =======================  =======================
clock skew                  17 ps
port registers to mean      8.1 ps SS, 10.0 ps FF    44.4 ps (5%)
clock slew at TT            29.9 ps                  60 ps
IR drop                     0.37% (2.6 mV)           0.75%
SLVT share                  3.4% (911 cells)         28%
utilization                 55.7%                    53% at RTL freeze
power                       26.2 mW                  (13.6 mW of it SRAMs)
router markers, deck        0, 0 judged              0
wire length                 158,006 um, M2 to M5
==========================  =======================  =======================

Utilization is 2.7 points over the 53% that the outline was sized for,
from the clock tree, 900 hold buffers and 326 port buffers.

The three whole runs:

====  ======================================================================
Run   Verdict
====  ======================================================================
1     FAIL: structure, electrical (port buffers), drc (V1.S.3), gatesim,
      record (no row yet)
2     FAIL: ir (0.83% on VDD), gatesim
3     PASS, 27 checks; figures recorded with ``--record``
====  ======================================================================

The gatesim failures of runs 1 and 2 (22 of 22 runs, from the all-ones start,
on the synthesized netlist as well) stopped on the assertion
``a_answer_expected`` in ``ahb_slave.sv``, which the front end's reset
releases before the tiles' reset has cleared ``config_read_valid``. The AHB
slave was changed to hold a request until no stage of the reset pipeline holds
reset, and run 3 passed them with no change to the tile.

Not checked
===========

The deck ran on 36 of the 168 windows of the die. Only its V1 rules were run
over the whole GDS. The SRAMs are black boxes with typical timing only, so
their paths are estimates. The views were written with the flow's 5% derates
loaded, so the top may count them twice; that was not checked. Hold at FF is the tightest figure (+9.5 ps on
a scan shift link in a lane receiver), and flat timing at the top was not run.
