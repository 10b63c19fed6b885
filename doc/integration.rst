=================
Integration notes
=================

The fabric plane is one hard block of about 990 x 165 um, placed 16 times in
the switch ASIC between the ingress and egress port-group blocks. Each copy is
an eight-port multicast cell switch on one clock. The interface document gives
every port, the stream and AHB protocols and the register map, and the
specification gives the timing inside the block.

Neighbours
==========

The ingress and egress logic of port ``p`` abuts the plane at the north edge
for ports 0 to 3 and the south edge for ports 4 to 7, right over that port's
tile. Its budget is 355 ps in and out, counted from the plane's mean clock
arrival at its registers, so the neighbours' own registers should sit close
to the edge on the same clock tree.

The plane expects these of the stream neighbours:

- The ingress source sends whole cells of four beats with the group on the
  first beat, and may leave gaps between beats.
- Both neighbours count beats from the end of the tile's reset, and clear
  their counts and partial cells while ``ingress<p>_reset`` or
  ``egress<p>_reset`` is high.
- The egress sink accepts gaps between the beats of a cell.

An egress sink that holds ``egress<p>_ready`` low for long fills that port's
output queue (256 cells). The network then blocks copies for the port, and
every input whose head cell has a copy for it waits, including multicast cells
whose other copies have gone. Cells are never dropped for backpressure. Cells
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

Clock and reset
===============

``clk`` is the only clock, 1.125 GHz in function and 100 MHz in scan shift,
and enters at the middle of the west edge. The plane's Liberty view gives the
port timing against that pin with the block's insertion delay included.

``rst_n`` is asynchronous and active low, and it is synchronized inside. The
clock must run during reset, because every flop except the synchronizer's
resets synchronously. The tiles leave reset about five cycles after ``rst_n``
rises, and the stream neighbours see this on ``ingress<p>_reset`` and
``egress<p>_reset``. If ``rst_n`` is not the AHB bus reset, the master may see
wait states during the plane's reset, and an access cut by the reset ends in
ERROR.

Power and layers
================

The plane uses every layer up to M9. Its signals stay on M1 to M7, and M8 and
M9 carry its power mesh, which the chip grid feeds at the source points stated
in the power scripts. Chip routes go around the block. The block's share of
the 3% static IR drop is counted from those source points, so the chip grid
must add no drop of its own up to them.

Scan
====

There are 16 scan chains (``scan_in`` and ``scan_out``), each a spine segment
followed by one tile chain. ``scan_en`` is timed from its port in shift mode
with a 2 ns budget, and it must be low in function mode.

Hand-off views
==============

=========  ==============================================================
View       Contents
=========  ==============================================================
GDS        the assembled block, tiles and SRAM macros merged
LEF        the abstract: outline, pins, and obstructions on M1 to M9
Liberty    port timing at SS, TT and FF, from flat timing with extracted
           parasitics
netlist    the top netlist with the tile as a cell, and the tile netlist
SPEF       parasitics of the top and of the tile
SDC        the constraints by mode (``func`` and ``shift``)
=========  ==============================================================

``make views-fabric_plane`` writes the LEF and the three Liberty views into
``build/fabric_plane/views`` and lists them with the other hand-off files in
``READY``. Each Liberty view is written in a session with only its corner
loaded, from the top's netlist with the eight tile netlists linked in and every
copy under its own parasitics, so the arcs carry the tiles' real clock
arrivals. The views leave out the multicycle paths to ``scan_out``, so those
outputs are timed in one functional cycle, which is tighter than the shift mode
needs.

SRAM figures rest on abstract macro models and are estimates. The README
states the sign-off status and the measured results against the targets.
