========
Bus plan
========

The long buses join each tile's network pins, and the AHB front end at the
west end, to the network at mid-strip. A tile's network pins sit at the east
end of its bottom edge in its own frame, and with the tile orientations of the
floorplan they face mid-strip in every copy. Every bus of one kind has the
same number of stations in every copy, so all ports keep the same latencies.

Route
=====

A tile bus leaves the tile's network pins on the bottom edge and reaches its
station in the spine band. For the end tiles (0, 3, 4 and 7) the station sits
in a guide of its own halfway between the pins and mid-strip, on the tile's
side of the band, so the way to the network is cut into two hops of about
equal length. The inner tiles (1, 2, 5 and 6) have their pins right beside
mid-strip, and their stations are placed with the network. From the station
the bus runs east or west to the network, on M6 over the tile's own row where
the band is full, and drops on M7 into the network. A bus to a tile takes the
same way back, and every hop is one cycle with room to spare.

==========  =====================  ====================  =====================
Tiles       Network pins at x      Station at x          Network guide at x
==========  =====================  ====================  =====================
0 and 4     152 to 232 um (R0,     303 to 327 um         373 to 566 um
            MX)
1 and 5     383 to 463 um (R0,     in the network guide  373 to 566 um
            MX)
2 and 6     476 to 555 um (MY,     in the network guide  373 to 566 um
            R180)
3 and 7     707 to 787 um (MY,     612 to 636 um         373 to 566 um
            R180)
==========  =====================  ====================  =====================

The longest hop, from an end tile's pins to its station or from the station
to the far side of the network, is about 250 um.

Buses
=====

Widths are per tile at ``ACCEPT_LANES`` 4. Cycles are counted from the
register that drives the bus to the register that takes it, stations
included. Round trip cycles are those of the specification's round trip
table, with the tag at the tile pin as cycle 0, and phases are tile pin
phases.

=========================  ======  =========  ========  ======  ===============================
Bus                        Bits    Direction  Stations  Cycles  Schedule
=========================  ======  =========  ========  ======  ===============================
``reserve_*`` (tag)        12      to spine   1         2       tile pin at cycle 0 (phase 2),
                                                                station 1, network input
                                                                register 2
``acknowledge_*``          9       to tile    1         2       network input register 11,
                                                                station 12 (phase 14), tile
                                                                register 13
``uplink_data``            16      to spine   1         2       flit at the pin at phase p,
                                                                network input register at p+2
``lane_data``              16 x 4  to tile    1         2       S4 output register, station
                                                                (header at the pin at phase 7),
                                                                lane input register
``lane_ready``             4       to spine   1         2       pin at cycle 6 (phase 8),
                                                                station 7, S4 register 8, used
                                                                by S4 assignment at 9
``slot_start``             1       to tile    1         2       slot timer register, station,
                                                                tile pin at phase 0
config request             45      to tile    2         3       front end register, station
                                                                at x = 193 um, station at the
                                                                network's west edge (373 um),
                                                                tile register
config answer              33      to spine   2         3       tile register, station at the
                                                                network's west edge (after the
                                                                OR of eight tiles), station
                                                                between 280 and 362 um, front
                                                                end register
reset pipeline             1       to tile    3         3       synchronizer output, three
                                                                registers that placement puts
                                                                along the way (for port 0 one
                                                                at x = 14 um and two near
                                                                x = 127 um), tile ``rst_n`` pin
AHB port registers         90      both       0         0       west edge pins to registers in
                                                                the west band, and back
=========================  ======  =========  ========  ======  ===============================

Stations take ``STATIONS_TO_SPINE`` (1), ``STATIONS_TO_TILE`` (1),
``CONFIG_STATIONS`` (2) and ``RESET_PIPE_DEPTH`` (3) from ``fabric_pkg``. The
tag, ``uplink_data`` and ``lane_ready`` of one tile share one 32-bit station,
and ``lane_data``, the acknowledgment and ``slot_start`` share one 74-bit
station. With these counts the round trip is 13 cycles and the payload path 16
cycles, as in the specification.

The config request is one trunk with the port number in it, and each tile
picks its own requests after the second station. Only the tile that was asked
answers, so the eight answers are merged by OR before the first station. The
config trunk and the reset pipelines run along the spine band on M6 from the
west band to mid-strip, about 460 um in two hops. The spine's own reset
pipeline ends at mid-strip and is buffered out from there to the network, the
stations, the slot timer and the front end's request registers.

The AHB port registers have no station. Their pins are on the west edge and
their external budget is 490 ps each way, so the registers sit in the west
band next to the pins. Their clock comes from a branch of the mid-strip split,
like every other top register.

Tracks
======

M6 runs east and west at a 64 nm pitch, which gives about 1,000 tracks over a
64 um tile row. The widest bundle over a row is the 106 network signals of an
end tile (tiles 0, 3, 4 and 7) crossing its neighbour, about 11% of the tracks
before the power vias. M7 runs north and south at the same pitch and gives
about 3,010 tracks over the 193 um of the network guide, of which the 848
network signals of the eight tiles use about 28%. The config trunk and the
reset pipelines take about 90 of the spine band's 470 M6 tracks. The band is
30.24 um deep because the wiring across mid-strip, the network's own and the
inner tiles' buses, needs the band's M2 and M4 tracks as well (the
specification, Floorplan).

Checks
======

A script counts the stations of every bus in the synthesized and in the routed
netlist by their instance names and fails when a count differs from this
table. Any station added for timing is added on every copy of its bus and in
``fabric_pkg``, and then the round trip and payload tables and both latency
measurements are checked again.
