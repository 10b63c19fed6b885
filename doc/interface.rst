======================
Fabric plane interface
======================

Top level: ``fabric_plane``
===========================

``p`` is the port number, 0 to 7. Directions are as seen from the plane.

=========================  =====  ======  =============================================
Port                       Dir    Width   Meaning
=========================  =====  ======  =============================================
``clk``                    in     1       the only clock, 0.888 ns in func mode
``rst_n``                  in     1       asynchronous reset, active low
``ingress<p>_valid``       in     1       beat offered
``ingress<p>_ready``       out    1       beat taken when valid and ready are high
``ingress<p>_data``        in     64      beat
``ingress<p>_group``       in     6       multicast group, sampled on a cell's first beat
``ingress<p>_reset``       out    1       high exactly while tile ``p`` is in reset
``egress<p>_valid``        out    1       beat offered
``egress<p>_ready``        in     1       beat taken when valid and ready are high
``egress<p>_data``         out    64      beat
``egress<p>_label``        out    10      egress label, the same on all four beats
``egress<p>_reset``        out    1       high exactly while tile ``p`` is in reset
``ahb_hsel``               in     1       AHB-Lite slave select
``ahb_haddr``              in     16      byte address
``ahb_htrans``             in     2       transfer type
``ahb_hwrite``             in     1       write
``ahb_hsize``              in     3       transfer size, only 2 (word) is accepted
``ahb_hwdata``             in     32      write data
``ahb_hready``             in     1       previous transfer complete on the bus
``ahb_hreadyout``          out    1       this slave's transfer complete
``ahb_hresp``              out    1       ERROR when high
``ahb_hrdata``             out    32      read data
``scan_en``                in     1       scan shift enable
``scan_in``                in     16      scan chain inputs
``scan_out``               out    16      scan chain outputs
=========================  =====  ======  =============================================

Port tile: ``port_tile``
========================

Directions are as seen from the tile. ``L`` stands for ``ACCEPT_LANES``.

=========================  =====  ======  =============================================
Port                       Dir    Width   Meaning
=========================  =====  ======  =============================================
``clk``                    in     1       clock
``rst_n``                  in     1       synchronous reset, active low, already synchronized
``scan_en``                in     1       scan shift enable
``scan_in``                in     2       scan chain inputs
``scan_out``               out    2       scan chain outputs
``ingress_valid``          in     1       as at the top
``ingress_ready``          out    1       as at the top
``ingress_data``           in     64      as at the top
``ingress_group``          in     6       as at the top
``ingress_reset``          out    1       as at the top
``egress_valid``           out    1       as at the top
``egress_ready``           in     1       as at the top
``egress_data``            out    64      as at the top
``egress_label``           out    10      as at the top
``egress_reset``           out    1       as at the top
``slot_start``             in     1       phase 0 of every slot
``reserve_valid``          out    1       tag present, phase 2
``reserve_mask``           out    8       remaining destination mask
``reserve_priority``       out    3       priority
``acknowledge_valid``      in     1       acknowledgment present, phase 14
``acknowledge_mask``       in     8       delivered destinations
``uplink_data``            out    16      payload flits to the network
``lane_data``              in     16*L    payload flits from the network, lane ``i`` in
                                          bits ``16i+15:16i``
``lane_ready``             out    L       bank of lane ``i`` can take a cell
``config_valid``           in     1       config request, one cycle
``config_write``           in     1       write when high
``config_address``         in     8       config word
``config_write_data``      in     32      write data
``config_read_valid``      out    1       answer to a request, one cycle
``config_read_data``       out    32      read data, zero for a write
=========================  =====  ======  =============================================

``ingress_ready`` and ``egress_valid`` come from registers gated with
``rst_n`` (and ``ingress_ready`` also with the port enable, from release 1.1), and ``ingress_reset`` and ``egress_reset`` are the inverse of
``rst_n``. These four are the tile outputs that do not come straight from a
register, and each has a path from the ``rst_n`` pin.

Cell streams
============

Both streams move 64-bit beats, four to a cell. A beat is taken in a cycle in
which ``valid`` and ``ready`` are both high. The source may raise and lower
``valid`` in any cycle, and gaps may fall between the beats of one cell on
either stream. Neither stream carries a first-beat mark. The first beat taken
after a tile leaves reset, and every fourth beat after it, starts a cell, so
both neighbours count beats from the end of the tile's reset.

Ingress
-------

``ingress<p>_group`` is sampled with a cell's first beat and ignored with the
other three. The tile holds ``ingress<p>_ready`` low while no input queue entry
is free for a new cell and in up to four cycles per slot in which the next beat
would meet a payload read of its bank, so it keeps at least 14 of every 18
cycles while it has room. The cell is counted as accepted when its fourth beat
is taken.

The tile also holds ``ingress<p>_ready`` low ahead of a first beat while the
port's ``ENABLE`` bit (word 0x44) is 0. A cell whose first beat was taken
goes on to its fourth beat whatever ``ENABLE`` does. A write to word 0x44 that
completes with OKAY in cycle ``K`` governs ``ingress<p>_ready`` from cycle
``K-3`` on, so after a clear no first beat is taken from ``K-3`` on, and after
a set none is taken before ``K-3``.

Egress
------

A cell leaves as four beats with its label on every beat. The label is the one
in the group entry that the cell took at the head of its input. Once
``egress<p>_valid`` is high, the beat and label stay unchanged until the beat
is taken, unless the tile enters reset. The plane may hold ``egress<p>_valid``
low between the beats of one cell. The cell is counted as sent when its fourth
beat is taken.

Cells from one input to one port leave in the order in which they entered.
Cells leave a port in the order of the slots in which they arrive, and cells
of one slot in lane order.

Stream reset
------------

``ingress<p>_reset`` and ``egress<p>_reset`` are high exactly while tile ``p``
is in reset, and ``ingress<p>_ready`` and ``egress<p>_valid`` are low in the
same cycles. Tile reset follows ``rst_n`` by the synchronizer and the reset
pipeline, a few cycles, so the neighbours must use these outputs and not count
from ``rst_n``. While ``ingress<p>_reset`` is high the source clears its beat
count and drops what it has sent of a partial cell. It may keep ``valid`` high,
since no beat is taken. While ``egress<p>_reset`` is high the sink clears its
beat count and discards any partial cell that it holds. After the reset ends
both neighbours start at a cell's first beat.

A tile in reset drops every cell that it holds, whole or partial. Its group
table keeps its contents, and its ``ENABLE`` bit is cleared, so after the
reset ``ingress<p>_ready`` stays low until software sets ``ENABLE`` again.

AHB-Lite slave
==============

The plane is an AHB-Lite slave on ``clk`` with one access in progress at a
time. ``ahb_hsel`` is decoded outside the plane. An address phase is taken when
``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` are high.

Address map
-----------

Address bits 12:10 select the port and bits 9:2 the word in that port, so the
byte address of word ``w`` of port ``p`` is ``0x400*p + 4*w``. For example,
group 5 of port 6 is at 0x1814 and the accepted-cells counter of port 3 is at
0x0D00.

=============  ===========  ==========  ==========  =====================================
Word           Byte offset  Access      Reset       Contents
=============  ===========  ==========  ==========  =====================================
0x00 - 0x3F    0x000-0x0FC  read/write  not reset   group entry: 7:0 mask, 10:8 priority,
                                                    20:11 label, 31:21 zero
0x40           0x100        read/clear  0           cells accepted at ingress
0x41           0x104        read/clear  0           cells sent at egress
0x42           0x108        read/clear  0           cells dropped at the head for an
                                                    empty mask
0x43           0x10C        read/clear  0           slots in which the head cell's tag
                                                    was sent and wholly blocked
0x44           0x110        read/write  0           port control: bit 0 ``ENABLE``, bits
                                                    31:1 ignored on write and read as 0
0x45 - 0xFF    0x114-0x3FC  none        \-          ERROR response
=============  ===========  ==========  ==========  =====================================

A write to a group entry ignores bits 31:21 and a read returns them as zero. A
write to a counter clears it whatever the data. Counters are 32 bits and wrap.

A group entry is an SRAM word and holds whatever the SRAM came up with until it
is written, so software must write every group of every port before any cell
uses it. Every reset of the plane clears ``ENABLE`` at every port, and a port
takes no cell until it is set, so software writes a port's 64 groups and then
sets its ``ENABLE`` (for port 3, a write of 1 to 0x0D10). Clearing ``ENABLE``
stops new cells at that port only; cells that the port has taken are delivered. An entry with an empty mask makes its cells drop at the head, where
they are counted in word 0x42.

Responses
---------

==========================================  ========================================
Access                                      Response
==========================================  ========================================
IDLE or BUSY                                OKAY with no wait state
word access to a group, counter or word     OKAY after wait states, read data in the
0x44                                        last cycle
``hsize`` other than 2, ``haddr[1:0]``      ERROR after one wait state
not zero, ``haddr[15:13]`` not zero, or
word 0x45 to 0xFF
access cut by a reset of the front end      ERROR after the reset
after its request went to the tile
==========================================  ========================================

An ERROR response has one wait state with ``hresp`` low (more if a reset
holds the access), then takes two cycles, ``hreadyout`` low and then high,
with ``hresp`` high in both. For example, an access to word 0x45 with its
address phase in cycle ``A`` gives ``hreadyout`` and ``hresp`` 0 and 0 in
``A+1``, 0 and 1 in ``A+2``, and 1 and 1 in ``A+3``. An ERROR that has begun
is completed even if the front end enters reset. A good access is sent to its
tile and completes only when the tile answers, a write too, so an OKAY for a
write means that the write has been done. Without contention an access takes about ten cycles. A group access can
wait for the table port in addition (see below), so the master must accept any
number of wait states.

Reset of the front end
----------------------

The AHB front end takes its reset straight from the synchronizer, at the first
rising edge of ``clk`` after ``rst_n`` falls, and enters and leaves reset
``RESET_PIPE_DEPTH`` (3) cycles before the tiles. Its address capture keeps
working in reset:

- While nothing is pending, ``hreadyout`` is high and ``hresp`` low in reset.
- An ERROR response whose first cycle (``hreadyout`` low, ``hresp`` high) has
  been given is completed in reset, so the master always sees both cycles.
- An address phase taken while the front end is in reset is kept, and its data
  phase has wait states. It is performed once the tiles have left reset and
  then completes as usual, with OKAY or ERROR.
- The front end sends nothing to the tiles from the cycle in which it enters
  reset until the tiles leave reset.
- The request of an access goes to the tile at the end of its first
  data-phase cycle (later only if a reset holds it). An access is performed
  after the reset if the front end is in reset in that cycle, and ends with
  ERROR after the reset if the front end enters reset later and before the
  access completes. A write that ends so may or may not have been done, so
  software reads the entry back.

An access in the first cycle after the front end leaves reset is kept with wait
states until the tiles leave reset three cycles later, and is then performed.

The plane has no input for the AHB bus reset. A reset of the bus alone, while
``rst_n`` stays high, abandons the access in progress at the plane. That
access may or may not have been done, and every later access completes
normally with its own answer.

Collisions
==========

Wherever two requests can meet on one address or resource, the outcome is
fixed as below, or the order is stated to be free.

======================================  ====================================================
Case                                    Outcome
======================================  ====================================================
AHB write to a group entry and the      The head of line reads first and the write takes
head of line reading that entry in the  the next free cycle. A cell takes the entry as it
same cycle                              stands in the cycle in which the cell reaches the
                                        head. A write that lands in that very cycle may or
                                        may not apply to it.
AHB write to the group of the           The prefetched entry is replaced in the cycle of the
prefetched entry, or of a prefetch      write, and a prefetch read in flight takes the
read in flight                          written value. The cell sees the table as it stands
                                        when it reaches the head.
AHB write to the group of the head      The head cell keeps the entry that it took (mask,
cell                                    priority and label) until its mask is empty. Cells
                                        behind it take the new entry.
Cell reaching the head while an AHB     At the top pins the order is free: the cell may take
write to its group is outstanding       either entry.
AHB read of a group entry               The read returns the table in the cycle of the read,
                                        after any head read in that cycle.
Copies of two inputs wanting one link   Higher priority first. At equal priority, inputs in
or lane                                 the order ``r, r+1, r+2, r+3`` (mod 4) from the
                                        stage's rotation digit ``r``. The loser is blocked
                                        this slot and its tile offers it again next slot.
Two cells reaching one port in a slot   Written to the banks in lane order, and leave in
                                        that order.
AHB access to a tile in reset           Held with wait states until the tiles leave reset,
                                        then performed.
Reset in mid-cell on ingress            The tile drops the partial cell. The source drops
                                        its remainder and restarts at a first beat when
                                        ``ingress<p>_reset`` falls.
Reset in mid-cell on egress             The plane drops the rest of the cell. The sink
                                        discards what it holds and restarts at a first beat
                                        when ``egress<p>_reset`` falls.
Counter clear and counter event in the  Both take effect: the counter becomes 1, so no event
same cycle at the tile                  is lost.
Counter read and counter event in the   The read returns the value before the event.
same cycle at the tile
Counter access and counter events at    A counter access that completes in cycle ``K``
the top pins                            (``hreadyout`` high with OKAY) counts the
                                        fourth-beat handshakes up to cycle ``K-7`` (words
                                        0x40 and 0x41) and the blocked slots whose phase 15
                                        is at ``K-6`` or earlier (word 0x43). A clear that
                                        completes in ``K`` keeps the later ones.
``ENABLE`` cleared while a first beat   The clear governs from cycle ``K-3`` of its write.
is offered                              A first beat offered in ``K-3`` or later is not
                                        taken, one taken in ``K-4`` or earlier starts a
                                        cell that completes.
``ENABLE`` cleared in mid-cell          The cell takes its remaining beats and is
                                        delivered. The next first beat waits for a set.
``ENABLE`` cleared with cells queued    Queued cells, the head included, go on to the
                                        network and are delivered.
Access to word 0x44 in the first cycle  Held with wait states until the tiles leave
after a reset                           reset, then performed. A read returns 0.
Egress backpressure while four lanes    Lane writes go on at their fixed phases. When a bank
deliver                                 that a lane writes next has fewer than two free
                                        cells, ``lane_ready`` falls and S4 treats the lane
                                        as taken, so copies for the port are blocked and
                                        offered again. No cell is lost and order is kept.
                                        A multicast head cell delivers its other copies and
                                        stays at the head until this port takes its copy,
                                        and the cells behind it wait.
======================================  ====================================================

Changes from release 1.0
========================

=========================================  ==============================================
Release 1.0                                Release 1.1
=========================================  ==============================================
word 0x44 gives ERROR                      word 0x44 is the port control word
a port takes cells from the first cycle    a port takes cells only while ``ENABLE`` is
after reset                                set, and every reset clears it
``ingress_ready`` gated with ``rst_n``     gated with ``rst_n`` and with the port enable
=========================================  ==============================================

Release 1.5 changes the reset timing and two cases of the AHB front end:

=========================================  ==============================================
Release 1.4                                Release 1.5
=========================================  ==============================================
the front end enters reset when ``rst_n``  at the 1st edge after ``rst_n`` falls, and
falls and leaves at the 2nd edge after it  leaves at the 3rd after it rises
rises
tiles in reset from the 3rd edge after     from the 4th edge after ``rst_n`` falls to the
``rst_n`` falls to the 5th after it rises  6th after it rises
a plane reset can cut an ERROR pair        an ERROR pair that has begun is completed
after a reset of the AHB bus alone, an     every access completes on its own tile's
access can complete on the answer to the   answer
abandoned one
=========================================  ==============================================

Everything else at the ports and registers is unchanged.
