=================
Integration notes
=================

The fabric plane is one hard block of 930.096 x 165.24 um, placed 16 times in
the switch ASIC between the ingress and egress port-group blocks. Each copy is
an eight-port multicast cell switch on one clock, ``clk``, signed off at
1.125 GHz at SS (0.63 V, 100 C). Inside it, eight copies of the hardened
``port_tile`` stand in two rows around a spine band that holds the five-stage
Balanced Gamma network. The interface document gives every port, the stream
and AHB protocols and the register map, and the specification gives the
timing inside the block.

Outline
=======

The tile origins and orientations below are those of the routed top
(``build/fabric_plane/final.def``) and agree with the specification,
Floorplan. Each tile is 221.418 x 64.26 um, and the stream pins of every copy
face the die edge.

====  ===========  ===========  =================
Port  Row          Orientation  Tile origin (um)
====  ===========  ===========  =================
0     north        R0           12.096, 97.74
1     north        R0           243.216, 97.74
2     north        MY           474.336, 97.74
3     north        MY           705.456, 97.74
4     south        MX           12.096, 3.24
5     south        MX           243.216, 3.24
6     south        R180         474.336, 3.24
7     south        R180         705.456, 3.24
====  ===========  ===========  =================

Across the die there is a 12.096 um west band (clock and reset entry, the
reset synchronizer, the AHB front end), four tile columns with 9.702 um
channels between them, and a 3.222 um east band. Up the die there is a
3.24 um band at each edge for the port buffers, the two tile rows, and the
30.24 um spine band between them (y = 67.5 to 97.74 um).

Pins
====

Every signal pin sits on the die edge. The stream pins are on M3, 0.018 um
wide and reaching 0.4 um into the die from the north or south edge. The
west-edge pins are on M4, 0.4 um long and 0.024 um wide. The east edge has no
signal pins. Spans below run from the centre of the first pin to the centre of
the last, and the LEF gives every pin's own shape.

The stream pins of port ``p`` stand at the same x as its tile's own stream pins, on
the north edge for ports 0 to 3 and the south edge for ports 4 to 7. A south
port has the same x span as the north port above it, because MX and R180
mirror the north row's R0 and MY about the die's horizontal centre line.

========  =====  ===============  =====  ====
Group     Edge   x span (um)      Layer  Pins
========  =====  ===============  =====  ====
ingress0  north  40.617-48.825    M3     73
egress0   north  104.625-193.185  M3     77
ingress1  north  271.737-279.945  M3     73
egress1   north  335.745-424.305  M3     77
egress2   north  514.665-603.225  M3     77
ingress2  north  659.025-667.233  M3     73
egress3   north  745.785-834.345  M3     77
ingress3  north  890.145-898.353  M3     73
ingress4  south  40.617-48.825    M3     73
egress4   south  104.625-193.185  M3     77
ingress5  south  271.737-279.945  M3     73
egress5   south  335.745-424.305  M3     77
egress6   south  514.665-603.225  M3     77
ingress6  south  659.025-667.233  M3     73
egress7   south  745.785-834.345  M3     77
ingress7  south  890.145-898.353  M3     73
========  =====  ===============  =====  ====

An ingress group is ``ingress<p>_valid``, ``_ready``, ``_data[63:0]``,
``_group[5:0]`` and ``_reset``. An egress group is ``egress<p>_valid``,
``_ready``, ``_data[63:0]``, ``_label[9:0]`` and ``_reset``. In an ingress
group the 64 data pins lie together, and the other pins sit at the end of the
group nearer the middle of the tile. In an egress group the data and label pins
are mixed over one stretch of 50.8 um. ``_valid`` and ``_ready`` sit at the end
of that stretch nearer the middle of the tile, and ``_reset`` lies another
32.9 um beyond them.

The AHB-Lite slave, the clock and reset, and scan all sit on the west edge,
from south to north in that order, except that ``clk`` stands among the write
data pins at the middle of the edge.

=================  =====  ===============  =====  ====
AHB-Lite           Edge   y span (um)      Layer  Pins
=================  =====  ===============  =====  ====
``ahb_haddr``      west   4.284-23.388     M4     16
``ahb_hrdata``     west   24.636-64.140    M4     32
``ahb_hready``     west   65.436           M4     1
``ahb_hreadyout``  west   66.684           M4     1
``ahb_hresp``      west   67.980           M4     1
``ahb_hsel``       west   69.228           M4     1
``ahb_hsize``      west   70.524-73.068    M4     3
``ahb_htrans``     west   74.364-75.612    M4     2
``ahb_hwdata``     west   76.908-117.660   M4     32
``ahb_hwrite``     west   118.908          M4     1
total              west   4.284-118.908    M4     90
=================  =====  ===============  =====  ====

===============  =====  ===========  =====  ====
Clock and reset  Edge   y (um)       Layer  Pins
===============  =====  ===========  =====  ====
``clk``          west   82.620       M4     1
``rst_n``        west   120.204      M4     1
===============  =====  ===========  =====  ====

============  =====  ===============  =====  ====
Scan          Edge   y span (um)      Layer  Pins
============  =====  ===============  =====  ====
``scan_en``   west   121.452          M4     1
``scan_in``   west   122.748-141.852  M4     16
``scan_out``  west   143.148-162.252  M4     16
============  =====  ===============  =====  ====

With ``VDD`` and ``VSS`` the LEF has 1,327 pins. The supply pins are the M9
straps described under Power.

Layers
======

The top routes its signals on M2 to M7 and uses M8 and M9 for power. The
tiles use M1 to M5, and the tile's abstract obstructs those five layers over
its whole outline, which leaves M6 and M7 over the tiles to the
top's long buses (the bus plan gives their routes). The tile's obstructions
can be listed from its LEF:

.. code-block:: console

   $ awk '/^  OBS/,/^  END$/ { if ($1 == "LAYER") print $2 }' \
       build/port_tile/views/port_tile.lef | tr '\n' ' '
   LVTN LVTP RVTN RVTP SLVTN SLVTP M1 M2 M3 M4 M5

The same line on ``build/fabric_plane/views/fabric_plane.lef`` gives the
threshold-voltage layers and M1 to M9, each as one rectangle over the whole
outline. The plane therefore takes every routing layer, and chip routes must
go around it. The chip reaches the plane only at its edge pins and at the M9
supply straps.

Neighbours
==========

The ingress and egress logic of port ``p`` abuts the plane over that port's
tile, on the north edge for ports 0 to 3 and the south edge for ports 4 to 7.
The stream budget at the plane's pins is 355 ps in and out, counted from the
plane's mean clock arrival at its registers (see Clock), so the neighbours'
own registers should sit close to the edge and be clocked near that arrival.

The plane expects these of the stream neighbours:

- The ingress source sends whole cells of four beats with the group on the
  first beat, and may leave gaps between beats.
- Both neighbours count beats from the end of the tile's reset, and clear
  their counts and partial cells while ``ingress<p>_reset`` or
  ``egress<p>_reset`` is high (see Reset).
- The egress sink accepts gaps between the beats of a cell.

An egress sink that holds ``egress<p>_ready`` low for long fills that port's
output queue (256 cells). The network then blocks copies for the port, and
every input whose head cell has a copy for it waits, including multicast cells
whose other copies have gone. Cells are never dropped for backpressure. They
are dropped only by a reset of the plane and by a group with an empty mask.

Ingress stripes cells over the 16 planes and egress puts them back in order.
Each plane keeps its own group tables, so software writes the same entries
into every plane that carries a port's cells, and writes every entry before
any cell uses it.

Control
=======

The plane is an AHB-Lite slave on ``clk``, with 8 KB of address space
(``haddr[12:0]``) selected by ``ahb_hsel``, which the control fabric decodes.
Its ports are on the west edge with a budget of 490 ps each way. Every access
to a group or counter has wait states (about ten cycles, more if the group
table is busy), and one access is in progress at a time.

Clock
=====

``clk`` is the only clock, 1.125 GHz (0.888 ns) in function and 100 MHz
(10 ns) in scan shift. A trunk runs from the pin along the spine band to
mid-strip. There a fixed branch for each column of tiles and a stem for each
region of top registers split from it (the specification, Clocking).

Every port budget, at the plane's pins as at the tile's, counts from the mean
clock arrival at the registers, which is the ``at_mean_arrival`` convention of
the port budgets document. The plane's Liberty views give the port timing
against the ``clk`` pin with the insertion delay included, so chip timing with
those views needs no figure from this table. The table is for planning the
chip's clock tree and the neighbours' clocks.

The chip's clock tree must be balanced to release 1.5's figures below. The
figures of releases 1.5 and 1.4 are measured on sign-off's extraction, since
from release 1.4 on the flow extracts routed wires as sign-off does. Release
1.3's figures, as released, came from the flow's own extraction, which read
the long clock wires 10 to 20% fast, and are restated here on sign-off's:
release 1.3's plane was 26.9 ps later at SS, 25.9 ps at TT and 24.7 ps at FF
than its integration notes said (``runs/correlation_1_4.rst``). Releases 1.1
and 1.2 are given as released, on the flow's extraction, and were not
restated.

Release 1.4 laid both levels out again with spare cells. The tile's tree was
built again, so the tile's own insertion fell by 25.5 ps at SS, and the
top's stems were trimmed to the new tile. Release 1.5 keeps release 1.4's
tile and lays out the top again, with its clock structure's wires kept clear
of other nets (the specification, Clocking), so the structure no longer
carries their coupling. The plane's mean arrival in release 1.5 is 35.9 ps
earlier than release 1.4's at SS, 31.0 ps at TT and 28.1 ps at FF.

====================================  ========  =========  ========  ======================
Mean clock arrival (ps)               SS        TT         FF        Run
====================================  ========  =========  ========  ======================
release 1.4 and 1.5, tile, its own    216.7     159.4      127.3     tile sign-off
clock pin to the mean of its
registers
release 1.5, plane, ``clk`` to the    533.5     410.2      339.7     flat timing, func mode
mean of all 56,531 flop and SRAM
clock pins
release 1.5, plane, the tile          533.4     410.1      339.6     flat timing, func mode
registers
release 1.5, plane, the top           534.0     410.6      340.2     flat timing, func mode
registers
release 1.4, plane, ``clk`` to the    569.4     441.2      367.8     flat timing, func mode
mean of all 56,529 flop and SRAM
clock pins
release 1.4, plane, the tile          569.1     440.7      367.2     flat timing, func mode
registers
release 1.4, plane, the top           572.3     446.1      373.8     flat timing, func mode
registers
release 1.3, plane, all clock pins,   600.3     467.9      391.5     flat timing on sign-off's
restated                                                             SPEFs of ``cdefe08``
release 1.3, plane, all clock pins,   573.4     442.0      366.8     flat timing, the flow's
as released                                                          extraction
tile (releases 1.2 and 1.3), its own  242.2     179.0      143.7     tile sign-off
clock pin to the mean of its
registers
release 1.2, plane, all clock pins    682.0     520.6      428.1     flat timing on release
                                                                     1.2's layouts
release 1.1, plane, all clock pins    625.4     479.1      395.1     flat timing on release
                                                                     1.1's layouts
====================================  ========  =========  ========  ======================

The tile figures are ``clock_arrival_clk_func_{SS,TT,FF}_ns`` in
``build/signoff/port_tile/report.json``. The plane figures are means of the
early and late arrival of each clock pin in
``build/checks/flat/func/{slow,typical,fast}/arrivals.txt``, written by
``make flat-timing`` from the top's netlist with the eight tile netlists
linked in, each under the tile's parasitics. Release 1.5's 56,531 pins are
the 56,475 flops and the 56 SRAM clocks. The clock gates and the 223 spare
flops (24 in each tile, 31 at the top) are not counted. In release 1.5 every
counted pin lies between 511.9 and 552.2 ps at SS, between 392.0 and
431.8 ps at TT, and between 323.8 and 363.2 ps at FF. The tile's spare flops
hang from ungated leaves and are clocked earlier (445.1 to 535.2 ps at SS,
284.1 to 347.8 ps at FF; the specification, Spare cells). The release 1.2
figures come from the same script on the layouts of ``6d00594``, and the
release 1.1 figures on those of ``32a5584`` (``runs/release_1_2.rst``).

The plane's Liberty views carry the insertion delay as the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on ``clk`` in
``fabric_plane_slow.lib``, ``fabric_plane_typical.lib`` and
``fabric_plane_fast.lib``. For a rising edge at zero input transition they
give 424.7 to 552.3 ps at SS, 328.3 to 431.6 ps at TT and 273.3 to 363.2 ps at
FF, which bracket the measured means above. The minimum arcs are set by the
tile's spare flops: without them the earliest early arrival of a clock pin is
473.3 ps at SS, 363.4 ps at TT and 301.0 ps at FF. Release 1.3's arcs,
restated on sign-off's extraction, were 541.2 to 629.1 ps at SS, 420.7 to
497.7 ps at TT and 351.0 to 422.4 ps at FF (516.2 to 594.4, 396.7 to 464.6
and 328.2 to 391.3 ps as released). A chip's clock tree tool that reads
these arcs balances the plane's registers with its own.

Spare cells and metal-only changes
==================================

Both levels carry spare cells in their base layers: 24 islands in each tile
and 31 full and 16 edge islands at the top (the specification, Spare cells).
A later functional fix may then be made in metal alone, by rewiring cells
that are already placed. Such a change may touch:

- in the tile, M1 to M5 and the vias between them (V1 to V4);
- at the top, M1 to M7 and the vias between them (V1 to V6); over a tile
  only M6 and M7, since the tile's LEF blocks M1 to M5 over its whole area.

Every layer below M1 (the wells, the implants that set each cell's Vt,
diffusion, gate and the local interconnect) stays as released, and so do M8
and M9, which carry the supply grid and the bumps. A spare is LVT and cannot
change Vt in a metal-only change.

The hand-off lists every spare of each level, written from its final DEF by
``scripts/spare_list.py``: ``port_tile/port_tile_spares.csv`` and
``fabric_plane/fabric_plane_spares.csv`` under ``build/handoff``, with the
level, island, instance, cell, place in um (the cell's origin, in the level's
own coordinates) and orientation. A tile spare lies in every copy; its place
in the die follows from the tile's origin and orientation in the Outline
table. The chip team uses the lists to find the cells in reach of a fix, to
check that a fix's netlist takes only listed spares, and to check after the
change that no other cell moved or changed master. Each gate's inputs sit on
its island's tie cells and each output is open, so a fix takes a gate by
moving its inputs off the ties and connecting its output. A spare flop
already sits on a scan chain and a clock tree, with its data held from its
own output. Its clock arrival is that of its leaf (the specification, Spare
cells), and a fix that uses it is timed where it stands.

Reset
=====

``rst_n`` is asynchronous and active low. It enters a two-flop synchronizer
beside its pin, and one register behind the two flops drives every load of the
reset. That register resets the AHB front end directly and, through three
pipeline registers, the rest of the spine and all eight tiles, so every load
sees both assertion and release at a clock edge. The clock must run during
reset, because every flop outside the synchronizer resets synchronously.

``ingress<p>_reset`` and ``egress<p>_reset`` are the inverse of tile ``p``'s
reset input, through an inverter with no register, so they are high in
exactly the cycles in which the tile is in reset. ``ingress<p>_ready`` and
``egress<p>_valid`` come from registers gated with the same input, so they
fall in the very cycle in which the tile enters reset. The eight tiles have
pipelines of equal depth, so all sixteen reset outputs rise and fall in the
same cycle. Counted in rising edges of ``clk``:

=========================================================  ==============================
Event                                                      When
=========================================================  ==============================
AHB front end enters reset                                 1st edge after ``rst_n`` falls
tiles enter reset: ``*_reset`` rise, ``ingress<p>_ready``  4th edge after ``rst_n`` falls
and ``egress<p>_valid`` fall
AHB front end leaves reset                                 3rd edge after ``rst_n`` rises
tiles leave reset: ``*_reset`` fall                        6th edge after ``rst_n`` rises
=========================================================  ==============================

A tile thus stays in reset for two cycles more than the number of ``clk``
edges that see ``rst_n`` low, and even a pulse of ``rst_n`` that no edge sees gives
a two-cycle tile reset. At power-up the reset outputs are unknown until the
fourth edge with ``rst_n`` low.

While ``ingress<p>_reset`` is high, the source clears its beat count and
drops what it has sent of a partial cell. It may keep ``valid`` high, since
no beat is taken. While ``egress<p>_reset`` is high, the sink clears its beat
count and discards any partial cell that it holds. After the reset both
neighbours start at a cell's first beat, so a plane reset never shifts the
cell framing. A tile in reset drops every cell that it holds, whole or
partial, and its group table keeps its contents.

If ``rst_n`` is not the AHB bus reset, the master may see wait states during
the plane's reset, and an access whose request had reached a tile when the
front end entered reset ends in ERROR after the reset. An ERROR response that
has begun is completed in reset. The plane has no input for the bus reset, so
a reset of the AHB bus alone abandons the access in progress at the plane.
That access may or may not have been done, and every later access completes
normally (the interface document, Reset of the front end).

Power
=====

The plane's grid has M1 and M2 rails, M5 strap pairs every 10.8 um in the
bands, and M6 and M7 straps under an M8 and M9 mesh over the whole die. The
tiles take their supply through vias from the top's M6 straps onto their own
M5 straps. In the south edge band the grid generator left out the vias from
62 VDD M5 stubs onto the band's M6 VDD strap, which lies above the stubs'
ends; since release 1.4 the finish adds them (``flow/fabric_plane/finish.tcl``).
Release 1.3's worst VDD drop (1.80%) lay in that band too. On M9, straps 1.6 um wide run the full height of the die every
10.8 um for each net, VDD and VSS alternating 5.4 um apart, 86 straps per net.
These straps are the plane's supply pins. The LEF also lists the ends of the
M1 and M2 rails and of the M6 and M8 straps at the west and east edges, but
the plane is fed only on M9.

The supply comes from bumps over the plane. Each bump is a 16 um pad centred
on one of its own net's M9 straps, and the sign-off feeds it at ten points
along that strap, 1.6 um apart, over the length that the pad covers. Each
net's bumps stand 43.2 um apart along four rows, and alternate rows are offset
by 10.8 um. That makes 88 bumps and 880 feed points per net. The bump
centres are:

=====  ===========  =============  =============  ==============
Row    y (um)       VDD x (um)     VSS x (um)     Bumps per net
=====  ===========  =============  =============  ==============
1      20.7         6.4-913.6      1.0-908.2      22
2      62.0         17.2-924.4     11.8-919.0     22
3      103.3        6.4-913.6      1.0-908.2      22
4      144.6        17.2-924.4     11.8-919.0     22
=====  ===========  =============  =============  ==============

The sign-off models only the feed points, which all lie on the straps inside
the die. Note that a full 16 um pad on the first bumps of rows 1 and 3 would
reach past the west edge (7.0 um for VSS at x = 1.0, 1.6 um for VDD at
x = 6.4), and one on the last VDD bumps of rows 2 and 4 (x = 924.4) 2.3 um
past the east edge.

The 3% static IR drop on each rail is split into 0.75% inside the tile and
2.25% at the top (the specification, Static IR drop). Both analyses take
ideal supplies at their feed points, the tile's at its M5 pins and the top's
at the bump points above, so the chip's bumps must land on those points, and
the chip may add no drop of its own up to them. The measured drops are:

=====  ===================  ===================  ================
Rail   Tile (0.75%)         Top (2.25%)          Sum (3%)
=====  ===================  ===================  ================
VDD    0.12% (0.85 mV)      1.48% (10.35 mV)     1.60%
VSS    0.10% (0.72 mV)      1.34% (9.38 mV)      1.44%
=====  ===================  ===================  ================

The tile figures come from the tile's sign-off and the top figures from the
top's (``checks.ir`` in ``build/signoff/port_tile/report.json`` and
``build/signoff/fabric_plane/report.json``). The sum is a bound, since the
worst points of the two runs need not lie on one path. The top's worst VDD
point lies in the spine band, at a clock leaf buffer at (546.5, 69.4) um. It
lay in the south edge band in release 1.3 (1.80%) and in release 1.4's first
layout (2.47%), before the finish added the band's missing vias. The top's
sign-off puts the plane at 170.6 mW (func, TT, workload test), with each tile
counted at the 19.71 mW of its own run.

Scan
====

The plane has 16 scan chains. Chain ``j`` runs from ``scan_in[j]`` through a
segment of spine flops and then through chain ``j mod 2`` of tile ``j / 2``
(rounded down), whose ``scan_out`` drives the plane's ``scan_out[j]``. Each
spine segment is ordered so that it ends beside its tile's ``scan_in`` pin.
The chains of the routed top of release 1.5, as ``make scan-shift`` traced
them (``build/checks/scan/fabric_plane``), are:

==============================  ============  ==========  ======  ============
Chains                          Spine flops   Tile flops  Length  ``scan_out``
==============================  ============  ==========  ======  ============
0, 2, 4, 6, 8, 10, 12, 14       353           3,190       3,543   inverted
1, 3, 5, 7, 9, 11, 13, 15       354           3,190       3,544   as shifted
==============================  ============  ==========  ======  ============

Both chains of the tile hold 3,190 flops, 12 of them spare flops, so the
plane's chains differ only in their spine segments, which hold the top's 31
spare flops among them. The even chains have segments of 353 flops and the
odd chains 354. In release 1.4 chains 9 and 13 had 353 and were inverted, and
in release 1.3 chain 13 had 352 and was not inverted.

The scan flops have only an inverting output, so each chain inverts at every
stage. The scan check counts every inversion from ``scan_in`` to
``scan_out``. An odd count means that the bit read at ``scan_out[j]`` is the
complement of the bit shifted in, as the last column shows. All 56,698
registers (56,475 of the design and 223 spare flops) are on chains except the
synchronizer's two flops, which have an asynchronous clear and no scan twin.
The register behind them has no reset and is on a chain like the others. The
check shifts a pattern through all 16 chains in simulation of the routed
netlist, with no mismatch.

Shift mode runs ``clk`` at 100 MHz with ``scan_en`` high. ``scan_en``,
``scan_in`` and ``scan_out`` are timed in shift mode with a 2 ns budget at
their west-edge pins, counted like the others from the mean register
arrival. ``scan_en`` must be low in function mode, where the constraints hold
it at 0. Every clock gate, those of the SRAMs and those of the gated register
groups alike, takes ``scan_en`` as its test enable, so every register and
every SRAM is clocked during shift.

SRAM models
===========

Each tile holds six ``fakeram_256x64`` and one ``fakeram7_64x21``, 56 SRAMs in
the plane. These are the kit's abstract fakeram macros, with a LEF, a
behavioural model and a Liberty view at the typical corner only. Everything
that depends on them is an estimate:

- SRAM timing at SS and FF uses the typical view. The constraints derate the
  SRAM cells by 10% each way (0.90 early, 1.10 late) against 5% for the
  standard cells.
- SRAM power rests on the Liberty view and on a fixed figure per macro,
  1.6 mW per 256x64 and 0.4 mW per 64x21 (the specification, Static IR
  drop). The tile's sign-off puts 13.6 mW of its 19.7 mW (func, TT,
  workload test) in the macros.
- The SRAMs' share of the IR drop, at both levels, rests on that power.
- Both GDS files hold no layout for the SRAMs, because the fakeram macros have
  only a LEF. The stream logs (``build/port_tile/gds/stream.log`` and
  ``build/fabric_plane/gds/stream.log``) show them left empty.

Hand-off views
==============

Release 1.5 hands off the routed layouts of both levels. ``make handoff``
builds the views of both layouts and the hand-off SDCs, and lists every file
below with its size and checksum in ``build/handoff/READY``.

===========  =======================================================  ======================================================
View         Port tile                                                Fabric plane
===========  =======================================================  ======================================================
LEF          ``build/port_tile/views/port_tile.lef``,                 ``build/fabric_plane/views/fabric_plane.lef``,
             obstructions on M1 to M5                                 obstructions on M1 to M9
Liberty      ``port_tile_{slow,typical,fast}.lib`` beside the         ``fabric_plane_{slow,typical,fast}.lib`` beside
             LEF, SS, TT and FF                                       the LEF, SS, TT and FF
GDS          ``build/port_tile/final.gds``                            ``build/fabric_plane/final.gds``, with the tile's
                                                                      GDS merged into every copy
netlist      ``build/port_tile/final.v``                              ``build/fabric_plane/final.v``, with
                                                                      ``port_tile`` as a cell
SPEF         ``build/port_tile/final.spef``                           ``build/fabric_plane/final.spef``, the top only
SDC          ``build/handoff/port_tile/``                             ``build/handoff/fabric_plane/``
             ``port_tile_{func,shift}_{slow,typical,fast}.sdc``       ``fabric_plane_{func,shift}_{slow,typical,fast}.sdc``
spares       ``build/handoff/port_tile/port_tile_spares.csv``         ``build/handoff/fabric_plane/fabric_plane_spares.csv``
===========  =======================================================  ======================================================

``make views-fabric_plane`` writes the plane's LEF and its three Liberty
views. Each Liberty view is written in a
session with only its corner loaded, from the top's netlist with the eight
tile netlists linked in and every copy under its own parasitics, so the arcs
carry the tiles' real clock arrivals. The views leave out the multicycle
paths to ``scan_out``, so those outputs are timed in one functional cycle,
which is tighter than shift mode needs.

``make handoff-sdc-port_tile`` and ``make handoff-sdc-fabric_plane`` write the
hand-off SDCs, one for each level, mode and corner (``port_tile_func_slow.sdc``
to ``fabric_plane_shift_fast.sdc``). The project's own SDCs take the mean
register arrival from a procedure of the sign-off installation, which a chip
team does not have. The hand-off SDCs stand without it and count every port
delay from the clock pin of the register nearest the mean at their own
corner. Each analysis view reads the file of its mode and corner (slow for
SS, typical for TT, fast for FF), and no variable needs to be set before it.
The first line of each file names the mode SDC and the corner, the date of
the commit and the first 16 digits of the netlist's SHA-256. The record
Hand-off SDCs: port tile and top describes how they were made and checked.

Each GDS header carries the commit's date in place of the build time
(``scripts/gds_timestamps.py``), and so does each hand-off SDC, so a rebuild
of the same commit from a clean clone writes the same bytes into every
hand-off file.

With the views go two documents. The port budgets give the tile's budgets
on every port, and the bus plan gives the routes and stations of the long
buses. The README states the sign-off status and the measured results
against the targets.

Timing through the plane's views
--------------------------------

``make plane-view-timing`` times the plane through its own Liberty view and
compares the result with the routed plane, at SS and FF in both modes. One
session reads ``final.v`` and ``final.spef`` with every tile as its Liberty
view, as the top's sign-off does. The other links a wrapper that holds the
plane as one cell of ``fabric_plane_{slow,fast}.lib``, written from the view's
own pins after they are checked against the LEF. Both read the mode's SDC, so
every port keeps its budget, driver and load. Each session gives the worst
setup and hold slack of every port group (``ingress<p>``, ``egress<p>``,
``ahb``, ``scan`` and ``reset``), with the inputs and the outputs apart,
because the view models the inputs as checks against ``clk`` and the outputs
as clock-to-output arcs. The check prints one line for each group, mode and
corner and ends in PASS or FAIL. It fails when a pair differs by more than the
tolerance, when a group that the mode times has no path on either side, and
when a file is missing or a figure can't be read. ``make
plane-view-timing-fault`` makes every arc of the ``ingress3`` pins ten times too
large (``tests/cases/plane_view_scaled_arcs.sed``) and expects the check to
fail on ``ingress3`` alone. ``PLANE_VIEW_NETLIST``, ``PLANE_VIEW_SPEF``,
``PLANE_VIEW_VIEWS`` and ``PLANE_VIEW_TILE_VIEWS`` point the check at other
layouts.

The view holds no registers, so the wrapper takes three things from the routed
session of the same mode and corner:

- The port budgets count from the register that ``at_mean_arrival`` picks. The
  wrapper adds that register's clock arrival to each port delay, the late one
  where it launches for setup or captures for hold and the early one
  otherwise, as the timer takes them.
- The ``rst_n`` bound ignores clock latency, while the view folds the
  synchronizer's latency into its ``rst_n`` arc. The wrapper shortens the
  bound by the early latency of that flop beyond the plane's pin (521.7 ps at
  SS, 345.3 ps at FF).
- The view can't give an output the credit for the clock path that its
  launching register shares with the reference register. We compare with the
  routed plane timed without that credit. With it, the routed outputs gain up
  to 27.4 ps at SS and 42.0 ps at FF.

The view's check arcs carry the plane's derates, but its clock-to-output arcs
carry none. The chip's own cell derate must therefore apply to the plane cell,
as the plane's SDC makes it do in the wrapper. Without it, the outputs come out
about 45 ps optimistic in setup and 40 ps in hold at SS.

Tolerance
~~~~~~~~~

Both sessions count from the same measured clock arrivals, so the latency
that the view folds in enters only through its tables and through the ``clk``
net at the pin. What the view leaves out is then its table interpolation and
the wires of the port nets, which it lumps into the pin capacitance. A path
into or out of a tile also crosses the tile's view, which leaves out the same
two things at the tile pins. The plane's view was written from the tile
netlists, so both models count.

===============================  ======================================  ==========
Term                             Where                                   Bound (ps)
===============================  ======================================  ==========
interpolation, plane view        checks                                  0.5
                                 clock to output                         1.2
interpolation, tile view         checks                                  0.5
                                 stream outputs                          0.35
                                 ``scan_out``                            1.7
port nets at the plane's pins    stream ports                            0.03
                                 AHB                                     2.53
                                 ``scan_in``, ``scan_en``, ``scan_out``  8.35, 1.40, 0.70
                                 ``rst_n``, ``clk``                      2.12, 0.13
port nets at the tile pins       ``ingress_*``, ``egress_ready``         0.39
                                 ``egress_*`` outputs                    0.51
                                 ``scan_*``                              1.60
===============================  ======================================  ==========

The interpolation bounds come from the second differences of each table
around its lookups, which lie at clock slews of 5 to 30 ps, input slews of 3
to 40 ps and the load of each pin (4 fF and the pin's own capacitance at the
plane's pins, the top's net at a tile's). Linear interpolation then errs by at
most (x - a)(b - x)/2 times the curvature between the index points a and b.
The port net bounds are the largest Elmore delay of the nets in each group,
from ``final.spef`` of each level. A driver that sees the lumped capacitance
in place of the routed net changes its delay by less than that wire delay,
because the net's resistance shields only the capacitance behind it.

A group can be off by the sum of the terms on its paths. The largest sum is
9.0 ps on ``scan_in`` (0.5 + 8.35 + 0.13), followed by 5.3 ps on
``scan_out`` (1.2 + 0.70 + 1.7 + 1.60 + 0.13). The ``scan_en``, AHB and
``rst_n`` ports stay under 4.5 ps, and the stream groups under 2.5 ps. The
check allows 6 ps for every group, mode and corner, which is less than the
sum on ``scan_in``. It compares the worst slack of each group, and that of the
scan inputs comes from ``scan_en`` at SS and FF.

Figures of release 1.5
~~~~~~~~~~~~~~~~~~~~~~

On the release 1.5 layouts and views, ``make plane-view-timing`` passes. The
difference is the slack through the view less the routed slack, so a negative
figure means that the view is the more pessimistic.

======  ======  =====  ========================  ====================  ==================
Mode    Corner  Pairs  Largest difference (ps)   Worst setup, view     Worst hold, view
                                                 (ps)                  (ps)
======  ======  =====  ========================  ====================  ==================
func    SS      69     -1.7, reset in setup      +12.3, ahb in         +56.3, ahb in
func    FF      69     -1.4, reset in setup      +181.7, ahb in        +10.4, ahb in
shift   SS      73     -1.7, reset in setup      +383.2, reset in      +56.3, ahb in
shift   FF      73     -1.4, reset in setup      +442.9, reset in      +10.4, ahb in
======  ======  =====  ========================  ====================  ==================

The table leaves out the scan ports, whose difference is explained above
(1.9 ps at most, the scan inputs' hold in shift at FF); of the others the
largest is 1.7 ps, on the setup of ``rst_n`` at SS. Without the common-path
credit every port group meets its budget, routed and through the view, in
both modes at SS and FF (``make no-credit-ports``). The least slack is +9.9
ps on the AHB inputs' hold at FF routed (+10.4 ps through the view), and
+12.3 ps on their setup at SS through the view (+12.7 ps routed). Of the
stream groups, the ingress groups keep +36.0 ps at least (port 6, output
hold at FF, through the view) and the egress groups +34.0 ps (port 3, output
hold at FF, through the view). In release 1.3, on the flow's extraction, the
stream groups kept +13.4 ps at least and the AHB inputs +11.0 ps; restated
on sign-off's extraction, +12.9 and +8.9 ps (``runs/correlation_1_4.rst``).

The flow times output paths with a common-path credit that a chip timing
through the view does not get, so since release 1.4 Vt recovery leaves every
cell on a path to an output port in LVT. In the first layout of release 1.4
the reset pipeline's path to ``ingress7_ready`` stood at -4.0 ps without the
credit and +48.1 ps with it.
