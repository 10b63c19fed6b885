=======================
Port tile: port budgets
=======================

The port tile is hardened once and placed eight times, so every copy must meet
one set of port budgets wherever it sits. This document derives those budgets
from the top's own budgets and from where the tile's pins meet the spine. The
constraints of the tile (``constraints/port_tile*.sdc``) and its sign-off
configuration use exactly these numbers.

Every budget is a delay outside the tile, counted from the mean clock arrival
at the tile's registers, as ``at_mean_arrival`` gives it. The top clocks all of
its registers within 30 ps of the tiles' registers, so the tile and the spine
count from the same edge. A port's input delay is the time that the logic
outside the tile uses before the pin, and its output delay is the time that
the logic outside needs after the pin.

Functional mode
===============

The clock period is 888 ps with 27 ps of setup uncertainty, which leaves
861 ps for each register-to-register path across a tile pin.

=======================================================  =====  ========  ========  =========
Ports                                                    Dir    Max (ps)  Min (ps)  Load (fF)
=======================================================  =====  ========  ========  =========
``ingress_valid``, ``ingress_data``, ``ingress_group``    in     450       -45
``egress_ready``                                         in     450       -45
``ingress_ready``, ``ingress_reset``                     out    385       0         4
``egress_valid``, ``egress_data``, ``egress_label``,     out    385       0         4
``egress_reset``
``slot_start``, ``acknowledge_*``, ``lane_data``         in     430       0
``reserve_*``, ``uplink_data``, ``lane_ready``           out    430       0         6
``config_valid``, ``config_write``, ``config_address``,  in     430       0
``config_write_data``
``config_read_valid``, ``config_read_data``              out    430       0         6
``rst_n``                                                in     300       0
``scan_en``, ``scan_in``                                 in     430       0
``scan_out``                                             out    430       0         4
=======================================================  =====  ========  ========  =========

Every input is driven by ``BUFx2_ASAP7_75t_L``, the top's own port driver.
Every minimum delay other than the stream inputs' is 0, so those input
registers must hold against the mean clock arrival with the 8 ps of hold
uncertainty alone.

Stream ports
------------

The top gives its stream neighbours 355 ps at the die pins, in and out. A tile
in the north or south row has its stream pins 3 um inside the die edge, and
the top puts a buffer between each die pin and the tile pin. That buffer
costs about 20 ps at SS under the late derate, and 3 um of wire costs well
under 1 ps, so we allow 30 ps:

* input: 355 ps outside the die, then 30 ps to the tile pin, gives 385 ps;
* output: 355 ps outside the die, plus 30 ps from the tile pin to the die pin,
  gives 385 ps.

The stream inputs need more. The top's budgets count from the mean clock
arrival at its registers, and sign-off derates that latency by 5% late at one
end and 5% early at the other with no common-path credit, because a port has no
clock path. On the first top layout the arrival was about 690 ps after the
clock pin at SS and 430 ps at FF, which cost a path into a tile about 65 ps of
setup at SS and 45 ps of hold at FF. The first whole sign-off of the top failed
exactly there, on every ``egress_ready`` pin (setup -7.9 ps at SS, hold
-19.9 ps at FF), so the stream inputs take 385 + 65 = 450 ps late and
0 - 45 = -45 ps early. Release 1.2's final layout had a mean arrival of
682.0 ps at SS, which took about 68 ps, 3 ps more than the late budget. Release
1.3 rebuilt the top's tree (the specification, Clocking), and the tile
registers' mean arrival is now 573.0 ps at SS and 366.7 ps at FF (flat
timing), so the derate takes about 57 ps and 37 ps, inside both budgets.
The tile then has 861 - 450 = 411 ps from an ingress pin to its first register, and
holds its stream inputs 45 ps beyond the mean arrival. The stream outputs
keep 385 ps, since they leave registers and have room to spare at the top.
``egress_ready`` itself only reaches the load enables of the egress port's
output and skid registers, so its paths are short enough for both bounds. The load is the edge
buffer's input pin and 3 um of wire, which is well under the 4 fF that the top
allows at its own pins, so we keep 4 fF.

Network and config ports
------------------------

Each network bus has a station in the spine band between the tile's network
pins and mid-strip (the bus plan, Route). For an end tile the station sits
halfway, so the wire between a tile pin and its station is up to about 175 um
long, and for an inner tile it is shorter. Both ends of such a path are
registers (the tile registers every network output and every network input),
so a path needs only a clock-to-output, the wire with its repeaters and a
setup time, under 200 ps in all. Neither side needs more than the other, so
we split the period evenly: 861 / 2 is 430 ps for the spine and 431 ps for the
tile.

The config bus reaches the tile from its last config station at the
network's west edge, and the config ports get the same split. The load of a
network or config output is budgeted at 6 fF, the first cell on the net and a
short wire to it. The top's repair buffers its longer wires, and flat timing
times each copy's outputs with their real loads (Checking the budgets).

Reset
-----

``rst_n`` comes from the last register of the reset pipeline, which sits in
the spine band beside the tile's pin. The tile needs time on two kinds of
path behind it:

* the synchronous reset of every register, through a buffer tree of about
  6,000 loads;
* the combinational paths to ``ingress_ready``, ``egress_valid``,
  ``ingress_reset`` and ``egress_reset``, which the specification asks to
  change in the very cycle in which ``rst_n`` falls.

The second kind crosses the tile from its bottom edge to the stream pins on
its top edge, and must fit between the reset budget and the stream output
budget. With 300 ps for the spine, the tile has 861 - 300 - 385 = 176 ps for a
gate and about 70 um of wire, and the tree to the registers has 561 ps.

Scan ports
----------

In functional mode ``scan_en`` is held at 0 by case analysis. The flow's own
constraints leave it free and time the scan ports at the network budget, so
that placement and repair treat the shift paths at speed.

Scan shift mode
===============

The shift clock is 10 ns with the same uncertainties. The top gives the
tester 2 ns at its west-edge scan pins. A tile's ``scan_en`` comes from there
across up to 1 mm of die, its ``scan_in`` from the end of a spine segment
that can lie anywhere along the spine, and its ``scan_out`` goes back to the
west edge. We allow 1 ns for that crossing with repeaters:

=============================  =====  ========  ========  =========
Ports                          Dir    Max (ps)  Min (ps)  Load (fF)
=============================  =====  ========  ========  =========
``scan_en``, ``scan_in``       in     3000      0
``scan_out``                   out    3000      0         4
all other ports                both   as func   as func
=============================  =====  ========  ========  =========

The tile keeps about 7 ns for its own ``scan_en`` tree and for the first and
last links of each chain. The other ports keep their functional budgets,
which the slow clock covers many times over.

The tile's size and place
=========================

None of these budgets depends on the tile's outline. The stream budgets come
from the top's 355 ps and the 3.24 um edge band, the AHB ports' 490 ps stay at
the top's west edge and reach a tile only through the config stations, and the
network and config budgets come from a station right below the tile's network
pins. The floorplan keeps that station in every copy: the outer tiles' stations
sit in guides of their own in the spine band below their pins, and the inner
tiles' pins face the network at mid-strip. Mirroring moves the pins but not
their distance to the band, and the stream pins face the die edge in every
orientation, so the eight copies meet one set of budgets. The release 1.2
outline of 221.4 x 64.3 um (228.6 x 67.0 um before) changed no budget.

Checking the budgets
====================

The early sign-off run holds the tile's constraints to these budgets at every
landing, and the whole run times them against the placed and routed tile. The
top's flat timing is what shows whether the two levels agree, since neither
level's own sign-off compares its budgets with the other's. It reads the top's
netlist with the eight tile netlists linked in, each under the tile's own
parasitics, and gives for every copy the worst path into its input pins and
out of its output pins. On the release 1.3 layouts (``make flat-timing``),
in ps:

========  ===========  ==========  ==========  ==========  ==========
Copy      Place        Setup in    Setup out   Hold in     Hold out
                       (func SS)   (func SS)   (func FF)   (func FF)
========  ===========  ==========  ==========  ==========  ==========
port 0    north R0     +87.2       +61.9       +27.9       +67.8
port 1    north R0     +86.9       +38.1       +37.9       +49.3
port 2    north MY     +81.6       +43.8       +42.7       +45.5
port 3    north MY     +47.3       +39.2       +27.6       +49.0
port 4    south MX     +86.9       +58.7       +28.3       +64.1
port 5    south MX     +86.9       +37.9       +38.0       +49.2
port 6    south R180   +81.6       +43.5       +42.6       +45.3
port 7    south R180   +46.8       +39.3       +27.8       +48.8
========  ===========  ==========  ==========  ==========  ==========

The shift mode gives the same hold figures at FF and setup slack of 5.3 ns or
more on every copy. The least setup margin into a tile is on ports 7 and 3
(+46.8 and +47.3 ps), on the config bus from the last request station at
mid-strip to the far east tiles' config target. Out of a tile it is on the
egress data of ports 5 and 1 (+37.9 and +38.1 ps), and the least hold is on
``egress_ready`` into ports 3 and 7 (+27.6 and +27.8 ps). Release 1.2's least
margin into a tile was +21.5 ps, on ``egress_ready`` into port 4, which the
shorter tree's smaller derate has raised to +86.9 ps.
