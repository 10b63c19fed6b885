====================================
Fabric plane: first placed top level
====================================

The top was synthesized, floorplanned with the eight tiles and placed for the
first time. The tile's LEF and slow Liberty view were written in the build
folder from the tile's own placed database of the same day, because the tile
flow does not write its views yet. Its arcs therefore have an ideal clock, and
its setup times are those of a tile that still misses by 80 ps. Clocks are
ideal at the top too. All figures are at SS with estimated wires.

Synthesis gave 19,707 cells for the top, of which 16,794 are the network,
1,472 the port stations, 406 the config stations, 214 the AHB slave and 39 the
slot timer. The die is 984.96 x 167.13 um and the spine band runs from 70.47
to 96.66 um.

First run: scan ports and a config station in the west
=======================================================

The first placement read -509 ps of worst slack over 56 failing ends. Of the
ten worst, nine were scan paths. The flow constraints time ``scan_en`` and the
chain ends at the functional period, so the last tile flop of each chain had
to reach ``scan_out`` at the west edge in one 888 ps cycle::

   end            start                          slack   setup/out  launch  buffers  wire   gates  length_um
   scan_out[14]   g_port[7].u_tile/scan_out     -509.4   178.0      203.0   843.9    145.5  42     978
   g_port[3]...config_valid  g_request_station[1]  -229.4   456.5   38.9    412.7    127.0  14     610

The sign-off modes never time these paths at 888 ps. The func mode holds
``scan_en`` low and does not time the chain ports, and the shift mode gives
them 10 ns with a 2 ns budget. The flow constraints now give the scan ports a
multicycle of eight functional cycles (7.1 ns), which is still tighter than
shift. The sign-off constraints are unchanged.

The config request bus ends in one station that drives all eight tiles. The
placer had put it at x = 87 um, so the far tiles were 600 um away, and the
tiles' config inputs need 450 ps of setup behind the pin. The last request
station now shares the network's guide at mid-strip, and the first one has a
guide halfway between the west band and mid-strip.

Second run
==========

=========================  ==========  ==========
Figure                     First run   Second run
=========================  ==========  ==========
Setup WNS (ps)             -509.4      -53.2
Setup TNS (ps)             -7862.4     -553.1
Failing ends               56          17
Hold WNS (ps, ideal)       15.4        13.6
Cells after repair         39,597      40,454
Mid-strip density          58.8%       59.6%
=========================  ==========  ==========

What still fails comes from the tile's view, not from wires at the top::

   slack   start                                   end                               depth  wire_um
   -53.2   ingress2_valid                          g_port[2].u_tile/ingress_valid    0      3.4
   -35.0   g_request_station[1]...g_bit[6].stage   g_port[4].u_tile/config_address[1] 9     432
   -30.7   g_request_station[1]...g_bit[6].stage   g_port[0].u_tile/config_address[1] 9     437

``ingress<p>_valid`` needs 542 ps of setup at the tile pin. With the 355 ps
input budget and 27 ps of uncertainty that leaves -36 ps before the port
buffer, at every port alike. The tile's own constraints give this input 385 ps
outside, so the tile must take the pin into a register sooner. The config
address bits need 453 ps behind the tile pin, and the 306 um from mid-strip to
the outer tiles' network corner takes 385 ps of buffered wire.

Not checked in this pass: the clock tree, hold at FF, routing, IR drop and the
scan chains of the top, which are not stitched yet.
