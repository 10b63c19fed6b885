========================================
Cowberry-SF fabric plane: specification
========================================

The fabric plane is an eight-port multicast cell switch. Cells of 32 bytes enter
each port as four 64-bit beats, cross a five-stage multicast Balanced Gamma
network and leave each destination port as four beats. A switch ASIC carries 16
planes, and the ingress and egress logic outside the plane stripes and
resequences cells across them. The network follows *Architecture and
Performance Analysis of the Multicast Balanced Gamma Switch for Broadband
Communications* (Li, Venkatesan and Heys), sections II.C and II.D and Table I.

The plane is built as two levels. ``port_tile`` holds one port's queues and is
hardened once and placed eight times. ``fabric_plane`` is the top level, which
we call the spine: it holds the network, the pipeline stations on the long
buses, the slot timer, the reset distribution and the AHB-Lite slave.

Everything runs on one clock, ``clk``, at 1.125 GHz (0.888 ns) at the SS corner
(0.63 V, 100 C) in ASAP7.

Sizes
=====

All sizes are in ``fabric_pkg``.

================================  =========  ==========================================
Name                              Value      Meaning
================================  =========  ==========================================
``PORTS``                         8          ports, numbered ``d2 d1 d0``
``ACCEPT_LANES``                  4          cells accepted per output port per slot
``SLOT_CYCLES``                   18         cycles in a slot
``BEATS_PER_CELL``                4          64-bit beats in a cell
``PAYLOAD_FLITS``                 16         16-bit payload flits in a cell
``INPUT_CELLS``                   128        input queue depth
``OUTPUT_BANKS``, ``BANK_CELLS``  4, 64      output queue banks and cells per bank
``GROUPS``                        64         multicast groups per port
``STATIONS_TO_SPINE``             1          stations on each tile-to-spine bus
``STATIONS_TO_TILE``              1          stations on each spine-to-tile bus
``CONFIG_STATIONS``               2          stations on the config bus, each way
``RESET_PIPE_DEPTH``              3          reset pipeline registers after the synchronizer
================================  =========  ==========================================

The slot
========

The plane works in slots of 18 cycles. Each tile may offer its head-of-line
cell to the network once per slot, so a port takes at most one cell per slot
in, which is 256 bits in 15.984 ns or 16.016 Gb/s. Each port can receive up to
``ACCEPT_LANES`` cells per slot out.

The slot length comes from the 16-bit links. A cell crosses a link as one
header flit and 16 payload flits, and every element needs one cycle without a
flit to take on new settings, so a link is busy for 17 cycles of every 18. A
17-cycle slot would have to change settings under a live flit, and a wider link
would double the spine's payload registers and crossbars.

A cell crosses the network in three phases, as in the reference (section
II.D). Phases of successive cells overlap, so each network element holds two
sets of settings: the ones being reserved and the ones carrying payload.

1. Reservation. The tile sends the head cell's tag (remaining destination mask
   and priority) into the network. Each element splits the mask, copies the tag
   where the mask has destinations on both sides, ranks competing tags and
   records which input owns each of its outputs.
2. Acknowledgment. The last stage knows which copies reached a free lane. The
   delivered destinations travel back through the owners recorded in every
   element to the source tile, which clears them from the head cell's mask.
   Undelivered copies stay for the next slot.
3. Payload. In the next slot the tile sends the cell once, as one header flit
   and 16 payload flits, over the paths that the reservation set up. Elements
   copy the flits where the tag was copied. An idle cycle ends each payload
   slot, in which every element takes on its next settings.

Tile pin schedule
-----------------

Every tile-level timing is given at the tile's pins, as a phase counted from
the cycle in which ``slot_start`` is high at the tile pin (phase 0). All tiles
see ``slot_start`` in the same cycle. Every tile output is driven from a
register, and every tile input is registered before use, unless the
interface document says otherwise.

=====================  =======  ================================================
Signal (tile pin)      Phase    Meaning
=====================  =======  ================================================
``slot_start``         0        one cycle high every 18 cycles
``reserve_*``          2        tag of reservation k, one cycle
``lane_ready``         8        value used by stage S4 for reservation k
``acknowledge_*``      14       delivered copies of reservation k, one cycle
``uplink_data``        0 to 17  payload of reservation k in slot k+1: header at
                                phase 0, payload flits at 1 to 16, zero at 17
``lane_data``          7 to 6   payload arriving in slot k+1: header at phase 7,
                                flits at phases 8 to 23 (5 of slot k+2), zero
                                at phase 6
``egress_valid``       12       first beat of a cell of reservation k in slot
                                k+2 at the earliest, 48 cycles after phase 0
                                of slot k for every port pair (egress idle and
                                ready)
=====================  =======  ================================================

A header flit has bit 15 set and carries the egress label in bits 9:0. Bits
14:10 are zero. A zero flit on a lane in
the header cycle means that no cell arrives on that lane in this slot. Payload
flit ``4b + f + 1`` (``f`` from 0 to 3) carries bits ``16f+15:16f`` of beat
``b``.

Reservation round trip
----------------------

The round trip runs from the tag in the tile's output register to the
acknowledgment in the tile's acknowledgment register. Counted at 0 when the tag
is at the tile pin:

=====  ==========================================================
Cycle  Register that holds the tag or acknowledgment
=====  ==========================================================
0      tile output register (tile pin, phase 2)
1      station in the spine band
2      network input register
3      S1 output register (S0 and S1 routed in one cycle)
4, 5   S2 rank register, S2 assignment register
6, 7   S3 rank register, S3 assignment register
8, 9   S4 rank register, S4 assignment register
10     acknowledgment register between S4 and S2
11     acknowledgment register at the network input
12     station in the spine band (tile pin, phase 14)
13     tile acknowledgment register (phase 15)
=====  ==========================================================

The round trip is 13 cycles against the specification's 18. The next tag
leaves at phase 2 of the next slot, 18 cycles after the last one, and depends
on the acknowledgment, so the loop is what binds: 13 cycles, one cycle to form
the new remaining mask (phase 16) and the tag's output register leave 3 cycles
to spare. S4 reads ``lane_ready`` in its assignment cycle (9) from a register
fed through the station, so the pin value at cycle 6 (phase 8) counts.

Each bus has one station each way, in the spine band right below the tile's
network pins. The long hop, at most about 330 um for the end tiles, is then
always between that station and a register at mid-strip, and the hops at both
ends stay short. The bus plan gives every route.

Payload path
------------

The payload latency runs from the input queue read of a cell's first beat to
the output queue write of that beat. With beat 0 read at phase 16 of slot k:

====================================================  ======
Step                                                  Cycles
====================================================  ======
SRAM read and read register (beat 0 held at phase 0)  2
serializer: first payload flit at the pin (phase 1)   1
station                                               1
network input register                                1
S1, S2, S3, S4 output registers                       4
station (lane pin, phase 8)                           1
lane input register                                   1
four flits into a word (word register at phase 13)    4
output queue write (phase 14)                         1
total                                                 16
====================================================  ======

The target is 17. The count is the same for every port pair, because every
path crosses all five stages and every bus has the same number of stations.
The output queue writes every word in a fixed cycle, with priority over egress
reads, so the latency never depends on load (see the output queue schedule).

Network
=======

Five stages of eight elements. S0 elements are 1x2, S1 elements 2x4 and S2 to
S4 elements 4x4. Element and port numbers are written in binary, ``a b c``.
An element's outputs are numbered as in the reference: 0 up regular, 1 up
alternate, 2 down regular, 3 down alternate. The up side carries destinations
whose split bit is 0.

Wiring
------

- Port ``i`` drives S0 element ``i``.
- S0 element ``i``: up to S1 element ``i`` input 0, down to S1 element
  ``(i+4) mod 8`` input 1.
- S1 element ``k``: outputs 0 and 1 to S2 element ``k`` inputs 0 and 1,
  outputs 2 and 3 to S2 element ``(k+4) mod 8`` inputs 2 and 3.
- S2 element ``a b c``: output 0 to S3 ``0 b c``, 1 to S3 ``0 !b c``,
  2 to S3 ``1 b c``, 3 to S3 ``1 !b c``.
- S3 element ``x b c``: output 0 to S4 ``x 0 c``, 1 to S4 ``x 0 !c``,
  2 to S4 ``x 1 c``, 3 to S4 ``x 1 !c``.
- S4 element ``x y z``: outputs 0 and 1 to port ``x y 0`` lanes ``z`` and
  ``2+z``, outputs 2 and 3 to port ``x y 1`` lanes ``z`` and ``2+z``.

S3 and S4 inputs are numbered with the two regular links first and the two
alternates after, each pair in order of the sending element's number. So S3
``x b c`` takes input 0 from S2 ``0 b c``, 1 from S2 ``1 b c``, 2 from
S2 ``0 !b c`` and 3 from S2 ``1 !b c``. S4 ``x y z`` takes input 0 from S3
``x 0 z``, 1 from S3 ``x 1 z``, 2 from S3 ``x 0 !z`` and 3 from S3 ``x 1 !z``.

Split bits and tag width
------------------------

=====  =========  ======================================  ============
Stage  Split bit  Destinations a tag can still carry      Mask bits
=====  =========  ======================================  ============
S0     d2         all ports                               8
S1     d1         ports with the d2 of the input          4
S2     d2         one d2 and one d1                       2 (and d2)
S3     d1         one d2 and one d1                       2 (and d1)
S4     d0         one d2 and one d1                       2
=====  =========  ======================================  ============

A copy leaves S1 with its d2 fixed by S0 and its d1 fixed by S1, so S2 and S3
steer it without copying and only S4 can copy again, between the two ports
that differ in d0. Each element carries only the mask bits that its stage can
still split, and
the acknowledgment narrows in the same way on its way back. A tag also carries
its 3-bit priority through every stage.

Element rules
-------------

For each input that holds a tag, the element splits the mask by its split
bit. The part with bit 0 wants the up side and the part with bit 1 wants the
down side. A tag with destinations on both sides wants both, and is copied if
both are granted.

S0 and S1 never block. S0 routes its one input to up, down or both. In S1,
input 0 takes the regular link of each side that it wants and input 1 takes
the regular link of a side that input 0 does not want, else the alternate.

S2, S3 and S4 rank the inputs that hold a tag, higher priority first. Ties are
broken in input order starting at the rotation ``r`` of that stage, that is
inputs ``r, r+1, r+2, r+3`` (mod 4). Then for each side separately, the ranked
tags that want that side take its free links in order, the regular link first
and the alternate second. The rest are blocked on that side.

The rotation of each stage is a separate digit of one 6-bit slot counter, so
that every combination of stage orders occurs once in 64 slots: S2 uses bits
1:0, S3 bits 3:2 and S4 bits 5:4. The counter advances by one every slot and
starts at 0 after reset.

At S4, a lane at or above ``ACCEPT_LANES`` does not exist, and a lane whose
``lane_ready`` bit was low at phase 8 counts as taken. A ranked tag then takes
the next free link of its side.

Acknowledgment
--------------

A copy is delivered when an S4 output is granted to it. The delivered mask of
an S4 output is that port's bit. The acknowledgment of an element input is the
OR of the delivered masks of the outputs that it owns, and the delivered mask
of an element output is the acknowledgment of the element input that it
feeds. The tile receives the OR over its tag's copies as
``acknowledge_mask[7:0]`` with ``acknowledge_valid`` high. A tag that was not
sent gives ``acknowledge_valid`` low. A tag that was wholly blocked gives
``acknowledge_valid`` high with a zero mask.

Payload crossbar
----------------

Each element output carries the flit of the input that owns it, or zero when
no input owns it. Ownership comes from the reservation before, taken on in
each stage's idle cycle, so a copy that was blocked at some stage carries its
payload up to that stage and no further.

Properties
----------

Two properties are proved in the reference model by exhaustive sweep and must
hold at every ``ACCEPT_LANES`` from 2 to 4:

- Reach: a tag with mask ``m`` that meets no other tag is delivered to exactly
  the ports in ``m``, for all 255 non-zero masks from every input.
- Permutations: when each of the eight inputs sends one unicast tag and the
  destinations form a permutation, every tag is delivered in one slot, for all
  40,320 permutations and all 64 rotation values.

A third property is checked by simulation in the reference model: when every
input holds cells of equal priority for one port, every input is served within
64 slots.

Both of the first two are also proved below, with every ``lane_ready`` bit
high. The sweeps check the proofs and the wiring tables against each other.

What a link can carry
~~~~~~~~~~~~~~~~~~~~~

We write a source port as ``a b c`` and a destination as ``d2 d1 d0``. A split
hands each side only the destinations whose split bit matches that side, so
every link can only ever carry a fixed set of destinations:

======================================  ===========================================
Link                                    Destinations it can carry
======================================  ===========================================
S0 input                                all eight
S1 input 0, input 1                     d2 = 0, d2 = 1
S2 ``a b c`` inputs 0 and 1, 2 and 3    d1 = 0, d1 = 1, and one d2 per tag
S3 ``x b c`` inputs                     d2 = x, and one d1 per tag
S4 ``x y z`` inputs                     ports ``x y 0`` and ``x y 1``
S4 ``x y z`` outputs 0 and 1, 2 and 3   port ``x y 0``, port ``x y 1``
======================================  ===========================================

Each row follows from the row above, the split bit between them and the
wiring. For example, the up side of S2 carries d2 = 0 and leads to S3
``0 b c`` and ``0 !b c``, which take d2 = 0 only. The up side of S3 ``x b c``
carries d1 = 0 and leads to S4 ``x 0 c`` and ``x 0 !c``. A tag on an S2 input
has a single d2 because the S1 input that owns the link carries a single d2,
so S2 sends a whole tag up or down, and for the same reason S3 does too.
Copies are made only at S0, S1 and S4.

Two facts follow for any traffic. A copy never holds a destination that its
link cannot reach, and each split puts every destination of a mask into
exactly one part. So every copy that leaves S4 carries one port, no port
receives a cell twice in one slot, and no port outside the mask receives it.

Reach
~~~~~

Take a tag from ``a b c`` that meets no other tag. After S1 we name each copy
by the pair ``(d2, d1)`` that it carries. On regular links only, its path is:

- S0 ``a b c``
- S1 ``(a^d2) b c``, input d2
- S2 ``(a^d2^d1) b c``, input ``2*d1``
- S3 ``d2 b c``, input ``a^d2^d1``
- S4 ``d2 d1 c``, input b
- port ``d2 d1 d0``, lane c

Two copies never want the same side of one element. At S1 they sit in
different elements because their d2 differ. Two copies meet at one S2 element
only when ``d2^d1`` is equal, so their d2 differ and they leave on opposite
sides. At S3 ``d2 b c`` the copies share d2 and differ in d1, so they also
leave on opposite sides. Each S4 element holds one copy, which splits on d0
towards two different ports. Every copy therefore finds its regular link free.
The regular lanes are 0 and 1, which exist at every ``ACCEPT_LANES`` from 2 to
4, so the tag is delivered to exactly the ports in ``m`` in one slot.

For example, port 5 (``1 0 1``) with mask 0x93 (ports 0, 1, 4 and 7) has three
copies after S1. Copy (0, 0) runs through S1 5, S2 5, S3 1 and S4 1 to ports 0
and 1. Copy (1, 0) runs through S1 1, S2 1, S3 5 and S4 5 to port 4. Copy
(1, 1) runs through S1 1, S2 5, S3 5 and S4 7 to port 7. Copies (0, 0) and
(1, 1) meet at S2 5 on opposite sides, copies (1, 0) and (1, 1) meet at S3 5 on
opposite sides, and all four deliveries use lane 1.

Permutations
~~~~~~~~~~~~

S0, S1 and S2 never block, whatever the traffic. S0 has one input, and S1 has
two inputs and two links on each side. The inputs 0 and 1 of an S2 element come
from the up side of one S1 element, whose two links hold at most one tag from
its input 0 (d2 = 0) and at most one from its input 1 (d2 = 1). Inputs 2 and 3
come from the down side of another S1 element in the same way. A tag at S2
wants one side only, so each side is wanted by at most one tag of each pair,
which is two tags for two links.

At S3 and S4 we count the tags that want each side. The up side of S3
``x b c`` leads only to ports ``x 0 0`` and ``x 0 1``, and its down side only
to ``x 1 0`` and ``x 1 1``. When the unicast destinations form a permutation,
at most two tags in the whole plane want any such pair of ports, so no side of
any S3 element is wanted by more than two tags. Each side of an S4 element
leads to one port, which exactly one tag wants, and that tag takes the regular
lane (0 or 1). Priority and rotation only choose which tag takes which link, so
every tag is delivered in one slot at every rotation value and at every
``ACCEPT_LANES`` from 2 to 4.

Fairness and the rotation
~~~~~~~~~~~~~~~~~~~~~~~~~

The third property is not proved, and the sweep is what chose one digit per
stage. With one rotation value ``r`` for all stages, ``ACCEPT_LANES`` 2 and all
eight ports sending equal-priority cells to port 0, S4 ``0 0 0`` and
``0 0 1`` each hold four tags for one lane, and every S3 element ``0 b c``
holds two tags for its up pair. S4 takes input ``r``, and the S3 element behind
that input ranks its two tags by the same ``r``. Over ``r`` from 0 to 3, S4
``0 0 0`` serves ports 0, 6, 5 and 7 and S4 ``0 0 1`` serves ports 1, 7, 4 and
6, so ports 2 and 3 are never served. With a separate digit for each stage,
every combination of S3 and S4 orders occurs in 64 slots and every port is
served. The reference model sweeps this case at 2, 3 and 4 lanes.

Port tile
=========

Ingress and input queue
-----------------------

``ingress_port`` accepts beats with ``ingress_valid`` and ``ingress_ready``
both high. The first beat after reset, and every fourth beat after it, is a
cell's first beat, and ``ingress_group`` is sampled with it. A cell takes a
free input queue entry at its first beat. The tile lowers ``ingress_ready``
while no entry is free for a new cell, and in any cycle whose beat would be
written (one cycle later) while its bank is read for payload. The read at
phase 16 is known only at phase 15, after that cycle's ``ingress_ready`` is
set, so ``ingress_ready`` is low at phase 15 for a beat to bank 0 whenever a
tag was sent in the slot.

From release 1.1 the port also needs its enable (see Port enable below). While
the enable is low the tile holds ``ingress_ready`` low ahead of every first
beat, so no new cell starts. A cell whose first beat was taken still takes its
other three beats.

The input queue holds 128 cells in two 256x64 SRAMs. Beat ``b`` of the cell in
entry ``e`` is in bank ``b[0]`` at address ``{e, b[1]}``. Each cell's group
is kept in registers. Entries are taken and freed in order, so the queue is a
ring. An entry freed by the payload read at phase 10 takes a new first beat
from phase 13.

==========  ================================================
Phase       Input queue bank access
==========  ================================================
16          payload read, beat 0 (bank 0)
2           payload read, beat 1 (bank 1)
6           payload read, beat 2 (bank 0)
10          payload read, beat 3 (bank 1)
other       ingress writes
==========  ================================================

The banks see four payload reads per slot, two in each. Beats alternate banks,
so a source that offers a beat in every cycle loses one cycle at each read
whose bank its next beat needs, four per slot at most. Ingress therefore keeps
at least 14 of every 18 cycles, three and a half times the four beats per slot
that the network drains, and the queue fills only when the network holds cells
back.

Head of line
------------

The head cell is the oldest cell whose mask is not yet empty. When a cell
reaches the head, its group entry is taken from the group table: mask,
priority and label. The remaining mask starts as the group's mask. A cell
whose group has an empty mask is dropped at the head and counted, and its
entry is freed. Drops take one group read each, at most one every four
cycles, so a cell behind ``n`` dropped cells can take the head up to ``4n``
cycles later than without them, and its tag can leave as many cycles later,
rounded up to whole slots. It is never overtaken.

In each slot the head cell's tag leaves at phase 2 with the remaining mask
and the priority. The acknowledgment at phase 14 is registered at phase 15,
and its mask is cleared from the remaining mask. When the acknowledgment mask
is not zero, the cell's payload is read from phase 16 and sent in the next
slot, with its label in the header. When the remaining mask becomes empty the
next cell takes the head, and its tag leaves at phase 2 of the next slot. A
cell whose fourth beat is taken by phase 13 can be in the next slot's tag.
One taken later waits a slot more. A tag never carries a destination that was
acknowledged before.

The group entry of the cell after the head is read ahead, so that a completed
cell costs no slot. A table write completed before a cell reaches the head
applies to that cell: a config write to the group of the prefetched entry
replaces the prefetched fields in the cycle of the write, and a prefetch read
that is in flight during such a write is taken from the written value. The
cell at the head keeps the entry that it took.

An input queue entry is freed after the last payload beat of its cell is read
for the last time, which may be a slot after its mask became empty. The
payload keeps its own entry and label registers from phase 16, so a new head
cell never changes a payload that is still being read. A dropped cell's entry
is freed in order, once every older entry is free.

A tile that sent a tag treats a missing acknowledgment (``acknowledge_valid``
low at phase 14) as a wholly blocked slot, and ignores acknowledgment bits
outside the remaining mask. A config write in the very cycle in which a cell
takes the head applies to that cell.

Output queue
------------

The output queue holds 256 cells in four 256x64 SRAM banks of 64 cells each.
Each of the ``ACCEPT_LANES`` lane receivers turns 16-bit flits back into
64-bit words and writes them to its bank. With four lanes, lane ``L`` writes
bank ``L``. With fewer lanes, the cells of one slot go to consecutive banks in
lane order, starting at the bank after the last one used, so every bank is
used.

A lane receiver writes the four words of a cell at phases 14, 0, 4 and 8
(words 0 to 3), in the cycle after each word is complete. Writes have priority
over reads and all lanes write in the same cycles, so a bank is written in at
most four cycles of a slot and read in the other fourteen.

The queue's order is slot order, and lane order within a slot. A small order
queue of bank numbers records it, taking up to four entries in one cycle. It
holds 260 entries (256 in an array and four in registers), because a cell
stays in the order queue until egress takes it, after its bank has freed it,
so each bank can add one freed cell whose words wait in its buffer. Labels
are kept in registers beside each bank and move into two label registers per
bank when a cell's first word is read, so a freed label slot can be reused at
once.

Egress reads ahead. Each bank has an egress buffer of four words (one cell),
filled in order from that bank in cycles in which the bank is not written. The
egress port takes words from the buffer of the bank at the head of the order
queue, so a write cycle never stalls egress while the buffer holds words. The
egress port sends 16 words per slot when four lanes deliver every slot, as
long as ``egress_ready`` is high. The buffer reads a cell only after its lane
has written all four of its words, which is stricter than needed and costs
nothing, because the cell cannot leave before its last word anyway.

The egress port drives the stream pins from output registers and keeps one
skid register behind them. It takes a word from the output queue only while
the skid register is empty, so a stall of ``egress_ready`` lands the word in
flight in the skid register, and ``egress_ready`` itself reaches only load
enables.

With four lanes delivering every slot, each bank takes one cell per slot in
its four write cycles and is free for reads in the other 14. Egress then needs
16 words per slot, one cell from each bank in turn. Reading the head bank
directly, egress would lose the four write cycles and send only 14 words per
slot. With the buffers, egress takes a word in every cycle, write cycles
included. Each bank's buffer is used once every four cells, that is once every
16 egress cycles, and any 16 consecutive cycles contain at most four write
cycles, so the bank has at least 12 cycles to read its next four words ahead.
Egress sends 16 words per slot and has 2 cycles to spare. A run of cells in one
bank, left by slots in which only one lane delivered, is read at up to 14
words per slot, more than the four words per slot that one bank can receive,
so such a run always drains.

A bank's cell is taken when its header arrives and freed when its last word
has been read into the egress buffer. ``lane_ready[L]`` is high when the bank
that lane ``L`` writes next has at least ``LANE_READY_MIN_FREE`` (2) free
cells. The value at phase 8 governs one grant, and that grant's header arrives
at phase 8 of the next slot, after the next phase-8 sample. So at most one
earlier grant is not yet counted at any sample, and a granted copy always
finds room. With fewer than four lanes, every bank must have two free cells.

For example, a bank with two free cells at a sample may still receive the cell
granted at the sample before, and then the cell granted now, and be full. One
free cell would not do, because the first of these two would take it. A full
bank therefore holds all 64 of its cells, and no granted copy is ever refused.

Group table and config target
-----------------------------

The group table is a 64x21 SRAM: bits 7:0 mask, 10:8 priority and 20:11
label. It is read for the head of line and read or written over the config
bus. Head reads have priority, and a config access waits for a free cycle.

The table has one port. The head of line reads it once for every cell that
moves up behind the head, which is at most once per slot while cells complete
normally, and once per dropped cell during a run of cells with an empty mask.
Since ingress brings at most 3.5 cells per slot, head reads take fewer than 4
of every 18 cycles over any long stretch. The AHB slave has one access
outstanding, and an access spends about ten cycles on the config bus, so the
table sees at most one config access in that time. A config access therefore
waits at most one cycle in normal flow, and during a run of drops it waits for
as many reads as there are cells dropped back to back. Counter accesses do not
use the table port and are answered at once.

Per-port counters (32 bits, wrapping):

=======  ==================================================================
Word     Counter
=======  ==================================================================
0x40     cells accepted at ingress
0x41     cells sent at egress
0x42     cells dropped at the head for an empty mask
0x43     slots in which the head cell's tag was sent and wholly blocked
=======  ==================================================================

A config write to a counter clears it.

Port enable
-----------

A group entry holds whatever its SRAM came up with until software writes it,
and release 1.0 takes cells from the first cycle after reset, so a cell that
arrived before software had written its group was routed by a random mask,
priority and label. Release 1.1 adds a port control word at 0x44 with one bit,
``ENABLE``, which software sets once it has written the port's 64 groups.

``config_target`` holds ``ENABLE`` in the register ``port_enable``. The tile's
reset clears it, so after every reset of the plane no port takes a cell until
software sets it again. A write to word 0x44 sets it from bit 0 of the write
data in the cycle after the request reaches the tile, which is the cycle in
which the tile's answer leaves it. A read returns it in bit 0 and zeros above.

``ingress_port`` computes the ready register a cycle ahead, as before, and
gates its output and its accept with the enable, as it gates them with the
reset:

.. code-block:: text

   cell_open     = port_enable or (beat count mod 4) != 0
   ingress_ready = ready_q and cell_open and rst_n

So a change of ``port_enable`` shows at ``ingress_ready`` in the very cycle in
which the register changes, and a cell that has begun goes on to its fourth
beat. Cells already in the input queue go on to the network, and the output
queue, egress, acknowledgments and counters are unchanged.

At the plane's pins the new value takes effect three cycles before the write
completes. The answer leaves the tile in the cycle in which the register
changes and crosses the two answer stations, and the slave raises
``hreadyout`` in the cycle after it sees the answer. With ``K`` the cycle in
which ``hreadyout`` is high with OKAY for the write:

===============  ==========================================================
Cycle            ``ingress<p>_ready`` ahead of a first beat
===============  ==========================================================
up to ``K-4``    follows the old value of ``ENABLE``
``K-3`` onwards  follows the new value, so no first beat is taken after a
                 clear from ``K-3`` on, and none before ``K-3`` after a set
===============  ==========================================================

In particular no first beat is ever taken after the OKAY of a clear. Without
contention a write to word 0x44 completes nine cycles after its address phase.

Spine
=====

Slot timer
----------

``slot_timer`` counts phases 0 to 17 and drives ``slot_start`` so that it is
high at every tile pin at phase 0, through the same stations as the other
spine-to-tile buses. It also holds the 6-bit rotation counter. Both start
from zero when the spine leaves reset. The first cycle after the tiles leave
reset is phase 0 of slot 0, and slot k uses rotation k mod 64. The first
``slot_start`` reaches the tiles at phase 0 of slot 1, and the first tag
leaves at phase 2 of slot 2.

Stations
--------

``bus_station`` is a plain pipeline register with no enable. Every bus of one
kind has the same number of stations on every copy, so all ports keep equal
counts. The bus plan lists them.

AHB-Lite slave and config bus
-----------------------------

The slave takes word accesses (``hsize`` = 2, ``haddr[1:0]`` = 0). Address bits
12:10 select the port and bits 9:2 the tile's config word. Bits 15:13 must be
zero.

============  ==========  =================================================
Word          Access      Contents
============  ==========  =================================================
0x00 - 0x3F   read/write  group entry: 7:0 mask, 10:8 priority, 20:11 label
0x40 - 0x43   read/clear  counters
0x44          read/write  port control: bit 0 ``ENABLE`` (release 1.1)
other         none        ERROR response
============  ==========  =================================================

Release 1.0 answered word 0x44 with ERROR, and its slave's word check changed
from ``word < 0x44`` to ``word <= 0x44`` in release 1.1.

Other sizes, misaligned addresses and addresses with bits 15:13 set also get
an ERROR response. IDLE and BUSY transfers get a zero-wait OKAY.

Each access is sent to its tile as one ``config_valid`` pulse with address,
direction and write data, through the config stations, and the slave holds
``hreadyout`` low until the tile answers with one ``config_read_valid``
pulse. The tile answers a write too, after the write is done. The slave
completes a write only when this confirmation arrives, so no posted write can
be lost. Only one access is outstanding at a time.

Reset
=====

``rst_n`` is asynchronous and active low. It enters a reset synchronizer at
the west edge, made of two library flops with asynchronous set and clear and
one register without reset behind them. That register drives every load of
the reset: the AHB front end's registers directly, and nine pipelines of
``RESET_PIPE_DEPTH`` registers, one to the rest of the spine and one to each
tile. Every load therefore sees assertion and release at a clock edge. The
front end enters reset at the first edge after ``rst_n`` falls, and all tiles
enter and leave reset in the same cycle, three cycles after the front end.
Every flop other than the synchronizer's has a synchronous reset.

Tiles in reset
--------------

A tile is in reset while its ``rst_n`` input is low. In those cycles:

- ``ingress_ready`` and ``egress_valid`` are low, from the very cycle in which
  the tile's reset input falls (the output registers are gated with it);
- ``port_enable`` is cleared (release 1.1), so ``ingress_ready`` stays low
  after the reset until software sets ``ENABLE`` again;
- ``ingress_reset`` and ``egress_reset`` are high (the same cycles exactly);
- every partly received or partly sent cell is dropped.

The stream neighbours clear their beat counts and discard any partial cell
while ``ingress<p>_reset`` or ``egress<p>_reset`` is high, and restart at a
cell's first beat. A plane reset therefore never shifts the cell framing.

The AHB front end in reset
--------------------------

The front end's address capture and pending flag follow ``hready`` through
reset: an address phase to the slave while the front end is in reset is
captured and marked pending, ``hreadyout`` is held low for it, and it is
performed after the front end leaves reset. An access whose request had
already been sent to a tile when the front end entered reset is answered with
an ERROR response after release, because the tile's answer was lost in the
tile's own reset. The slave holds a pending access with wait states and sends
nothing to the tiles from the cycle in which the front end enters reset until
the tiles leave reset, ``RESET_PIPE_DEPTH`` cycles after the front end does.
Counting those cycles matters for a short reset: a front end reset of two
cycles ends before the tiles enter theirs, and a request sent in between would
be cleared in a station and never answered.

An ERROR response whose first cycle (``hreadyout`` low, ``hresp`` high) has
been given is completed in reset, with ``hreadyout`` high and ``hresp`` held,
because the master cancels its next transfer on that pair.

The plane has no input for the AHB bus reset. It sees a reset of the bus alone
as ``hready`` high with no transfer, which ends the access as the bus sees it
while its request may still wait for the tile. The slave therefore owes an
answer from every request until the tile gives it. A new request waits for
the owed answer, and only the answer to an access's own request completes the
access. The tiles and stations drop answers in their reset, which also clears
the owed answer.

The address capture and the pending flag are the only front end flops that
ignore the reset. While no access is pending, ``hreadyout`` is high and
``hresp`` low in reset, as a master that shares the reset expects.

Modes and clocks
================

======  ===========  ========  =============================================
Mode    Name         Period    Case analysis
======  ===========  ========  =============================================
func    functional   0.888 ns  ``scan_en`` = 0
shift   scan shift   10 ns     none; ``scan_en`` is timed from its port
======  ===========  ========  =============================================

Uncertainty is 27 ps for setup and 8 ps for hold in both modes. Setup is
signed off at SS and hold at SS and FF. Each tile has two scan chains. The top
has 16 chains, each a spine segment followed by one tile chain. Clock gates
take ``scan_en`` as their test enable. Every SRAM's clock is gated off in
cycles in which it is not accessed.

Clock gating
============

Release 1.2 clocks most stored state only in the cycles that load it. Every
register group of at least 8 bits that shares one load condition is clocked
through its own ``clock_gate`` instance, and the hold multiplexer in front of
it is gone. Each gate's test enable is ``scan_en``, as in the SRAM wrappers, so
every gated register shifts in scan mode. The function at every port and
register is exactly that of release 1.1.

Gated groups
------------

=====================  ======================================  ==========  =====  ============================================
Unit                   Group                                   Bits        Gates  Enable
=====================  ======================================  ==========  =====  ============================================
``output_queue``       label entry of a bank                   10          256    ``allocate`` of the bank and
                                                                                  ``allocate_pointer`` equal to the entry
``output_queue``       egress buffer word                      64          16     ``capture_valid`` of the bank and
                                                                                  ``capture_word`` equal to the word
``output_queue``       front and back label of a bank          10 each     8      their load conditions (``front_load``,
                                                                                  ``back_load``)
``lane_receiver``      word register                           64          4      ``word_load``, registered one cycle ahead
``input_queue``        read register ``payload_beat``          64          1      ``capture_valid``
``head_of_line``       head priority and label                 13          1      head taken, or reset
``head_of_line``       remaining mask                          8           1      head taken, acknowledgment phase, or reset
``head_of_line``       payload entry and label                 17          1      delivery, or reset
``port_counters``      one counter                             32          4      event, clear, or reset
``switch_element``     reserved owners of all links            16          24     ``reserve_strobe``, or reset
``switch_element``     payload owners of all links             16          24     ``idle_strobe``, or reset
``switch_element``     link register ``flit_out``              16          96     link owned, or reset
``expansion_element``  S1 link register                        16          32     link owned, or reset
=====================  ======================================  ==========  =====  ============================================

A tile has 292 gates of its own besides the seven SRAM gates, and the
network has 176. The counts are for ``ACCEPT_LANES`` at 4.

Rules
-----

A register with a synchronous reset behind a gate has ``!rst_n`` in the gate's
enable, because the reset would not reach it otherwise. The link registers of
S1 to S4 carry their flit to a reader that qualifies nothing else: a tile's
lane receiver reads the header bit at phase 8 from whatever S4 delivers. These
registers therefore have a reset to zero, so neither a reset in mid-traffic
nor the state at power-up leaves a flit behind. A link without an owner
carries zero, and ownership changes only in the idle flit cycle, in which the
owner's flit is zero, so a link register that loses its owner already holds
zero when its gate closes.

The gate's clock pin is clocked earlier than the registers behind it, by the
gate's own delay and its subtree, because the clock tree balances gated
registers with ungated ones. An enable is therefore timed to that earlier pin,
about 60 to 100 ps ahead of the registers' clock plus 55 to 71 ps of gate
setup at SS. Enables come from registers through a few gates, and an enable
decoded from the phase vector (``word_load``) is registered one cycle ahead.

Groups under 8 bits keep their hold multiplexers, because a gate's own clock
pin costs about what it saves there: an order-queue entry (2 bits), an input
queue group register (6 bits), the owner bits of an expansion element and the
lookup group of the head of line.

These registers are never gated, so that the port budgets and the clock
arrival at the port registers keep their basis:

- a register that a port feeds directly or that drives a port: the tile's
  stream, network and config pin registers, the egress output and skid
  registers (whose load follows ``egress_ready``), and the top's registers that
  face the tile pins;
- the AHB slave, whose address-phase registers load on ``ahb_hready`` (the
  worst input path of release 1.1) and whose read-data register drives
  ``ahb_hrdata``;
- the slot timer, the phase registers and the reset pipelines, whose loads
  follow every cycle;
- the bus stations, whose valid bits arrive over long wires and leave no
  margin for a gate's earlier clock pin.

Area and power
==============

Cells and area
--------------

The estimates below count scan flops at 0.36 um2 and other cells at 0.11 um2
on average. Most of the tile is storage held in flops, and most of the spine is
the network's pipeline. The first synthesis reports cells and area per unit,
and those figures replace this table.

=========================================  =====  ======  ==========
Tile unit                                  Flops  Cells   Area (um2)
=========================================  =====  ======  ==========
``ingress_port``                           75     230     40
``input_queue`` (groups in registers)      810    2,500   480
``group_table``, ``head_of_line``          110    560     90
``uplink_serializer``                      90     250     50
``lane_receiver``, four                    640    1,300   300
``output_queue`` labels                    2,560  7,700   1,490
``output_queue`` order queue               530    2,600   420
``output_queue`` egress buffers            1,024  3,000   590
``output_queue`` banks and ``lane_ready``  100    600     90
``egress_port``                            80     380     60
``port_counters``, ``config_target``       210    760     140
buffers, clock tree and hold               0      1,800   200
total                                      6,230  21,700  3,970
=========================================  =====  ======  ==========

=========================================  =====  ======  ==========
Spine unit                                 Flops  Cells   Area (um2)
=========================================  =====  ======  ==========
network payload registers and crossbars    2,200  7,000   1,330
network reservation and acknowledgment     3,000  9,000   1,750
stations                                   1,050  1,250   410
``ahb_slave`` and config bus               130    430     80
``slot_timer`` and reset pipelines         60     120     30
buffers, clock tree and hold               0      1,000   110
total                                      6,440  18,800  3,710
=========================================  =====  ======  ==========

The spine count is a little above the 18,000 that the plane's size of about
194,000 cells assumes. The tags and acknowledgments narrow per stage (two mask
bits and a steering bit at S2 and S3, two mask bits at S4), which keeps the
reservation logic at this size. The top's cell ceiling is 36,000.

First synthesis
---------------

The first synthesis of the full-size RTL (SS, LVT first with RVT and SLVT
allowed, registers kept, scan flops not yet swapped in) gave these counts:

=========================  ======  ==========
Tile unit                  Cells   Area (um2)
=========================  ======  ==========
``output_queue``           16,548  5,103
``input_queue``            2,880   1,787
``lane_receiver``, four    1,045   194
``head_of_line``           1,016   140
``egress_port``            685     105
``port_counters``          490     71
``config_target``          189     34
``ingress_port``           143     30
``uplink_serializer``      78      12
``group_table``            9       57
other                      777     45
total                      23,860  7,578
=========================  ======  ==========

Areas include the SRAMs (4,275 um2 per tile). The tile has 6,278 registers.

=========================  ======
Spine unit                 Cells
=========================  ======
``switch_network``         16,794
stations on tile buses     1,472
config bus stations        406
``ahb_slave``              214
``slot_timer``             39
reset pipelines and other  782
total                      19,707
=========================  ======

The plane therefore has 210,587 synthesized cells and 56 SRAMs, 8.5% above the
planned 194,000. The output queue is most of the tile, and its labels, order
queue and egress buffers do not depend on ``ACCEPT_LANES``. Synthesized at the
other legal values, the tile has 23,455 cells at two lanes and 23,978 at three.
The spine was not synthesized at other values. Counting its registers, two
lanes would save about 512 flops (half the S4 output registers and lane
stations), roughly 1,500 cells. No value comes within 5% of 194,000, and
fewer lanes halve what one port can take in a slot, so ``ACCEPT_LANES`` stays
at the planned 4.

Release 1.2 synthesis
---------------------

Clock gating took the hold multiplexers out of every gated bit, so release
1.2's synthesis is smaller than the first synthesis above, at the same
registers:

=========================  ======  ==========  ======
Unit                       Cells   Area (um2)  Before
=========================  ======  ==========  ======
``output_queue``           9,607   4,594       16,548
``input_queue``            2,822   1,780       2,880
``head_of_line``           1,014   140         1,016
``egress_port``            993     150         685
``lane_receiver``, four    793     165         1,045
``port_counters``          497     72          490
``config_target``          198     35          189
``ingress_port``           137     29          143
``uplink_serializer``      77      12          78
``group_table``            9       57          9
other                      510     33          777
tile total                 16,657  7,068       23,860
``switch_network``         16,786  2,571       16,794
=========================  ======  ==========  ======

The tile's areas include its SRAMs. The top synthesizes to 19,677 cells in
all, with the tiles as boxes, and sign-off counts 152,836 cells over both
levels.

Tile outline
------------

Each tile holds six 256x64 macros (16.72 x 42.0 um) and one 64x21 macro
(5.51 x 11.2 um), 4,275 um2 in all. The tile's outline is set at 53%
utilization of the frozen netlist, counted as the floorplan check counts it:
the synthesized netlist's cells and macros at their LEF sizes plus the taps
of the layout. Release 1.2's RTL, frozen at commit ``ddc8796``, synthesizes
to 16,655 instances of 7,158 um2, and with the 2,024 taps (59 um2) that is
7,217 um2, so the core needs 13,617 um2. Clock gating removed a hold
multiplexer from every gated bit, which is why the netlist is 7% smaller in
area than release 1.1's (7,773 um2 with taps, 24,128 instances).

The height comes first. The 42 um macros stand along the outer edge, and the
network pins sit on the bottom edge, so the rows between them carry the
logic that faces the spine. A core of 230 rows (62.1 um) keeps the aspect
near 3.4:1 and leaves 74 rows (20.0 um) below the macros, and 13,617 um2 over
62.1 um is a core 219.27 um wide. We round the width so that half the die
width lies on an M3 track (0.009 um plus a multiple of 0.036 um), which keeps
the clock pin on a track at the middle of the bottom edge in every
orientation. With the 1.08 um core margin this gives:

=======================  ======================================
Item                     Value
=======================  ======================================
Die                      221.418 x 64.26 um, 14,228 um2
Core                     219.258 x 62.1 um, 13,616 um2
Rows                     230, of 4,060 sites each
Aspect                   3.45:1, the long side on the spine
Utilization at freeze    53.00% (7,217 um2 over the core)
Rows under the macros    74 (20.0 um)
=======================  ======================================

The macros stand in four columns from west to east, with the pin edges of each
pair facing a shared channel: input queue banks 0 (MY) and 1 (R0) at 0 and
36.72 um from the core's west edge, the group table (MY) against bank 1 at
53.44 um, and output queue banks 0 (MY), 1 (R0), 2 (MY) and 3 (R0) at 92.478,
139.164, 155.884 um and flush east, as release 1.0 placed them. Against
release 1.1's 228.618 x 66.96 um outline, the 7.2 um of width comes evenly
out of the three channels beside the output queue, which are now 33.5, 30.0
and 29.9 um wide. Release 1.1's outline leaves the frozen netlist at 49.2%.

Static IR drop
--------------

The 3% limit on each rail is split as 0.75% in the tile and 2.25% at the
top, because the two drops add on the way from the bumps to a tile's cells. The
top carries the current of all eight tiles and the spine through M8, M9 and
the via stacks down to the tiles' M5 straps. A tile carries only its own
current, over its M5 straps (a pair every 2.7 um) and the M1 and M2 rails.
SRAM power is taken as 1.6 mW per 256x64 and 0.4 mW per 64x21, which is
10.0 mW per tile before its logic.

Floorplan
=========

The die is 930.096 x 165.24 um, set from the tile. The tiles stand in two rows
of four along a spine band in the middle, with thin bands at the edges.

==============  ===========================================================
Item            Plan
==============  ===========================================================
Die             930.096 x 165.24 um (153,689 um2)
West band       12.1 um: clock and reset entry, reset synchronizer, AHB front
                end, scan ports
Tile columns    at x = 12.096, 243.216, 474.336 and 705.456 um, 221.418 um
                wide, 9.702 um channels
East band       3.222 um
North row       ports 0 to 3, west to east, in R0, R0, MY, MY, at y = 97.74
Spine band      30.24 um between the rows (y = 67.5 to 97.74)
South row       ports 4 to 7, west to east, in MX, MX, R180, R180, at y = 3.24
Edge bands      3.24 um at the north and south edges, port buffers only
==============  ===========================================================

Across the die, the west band, four tiles, three channels and the east band
add up to 12.096 + 4 x 221.418 + 3 x 9.702 + 3.222 = 930.096 um. Up the die,
two tile rows, the spine band and the two edge bands come to 3.24 + 2 x 64.26 +
30.24 + 3.24 = 165.24 um. The floorplan step derives every figure from the
tile's LEF: positions snap to 0.432 um across (the site and M5 pitch together)
and to the 0.27 um row height up the die, and the channel is the widest that
keeps the tile pitch on that grid and at most 10 um.

In its own frame a tile has its stream pins on the top edge, ingress over the
input queue and egress over the output queue, and its network pins on the
bottom edge, clustered at the east end. The clock pin is at the middle of the
bottom edge. The SRAMs sit along the top edge with their pins facing the logic
below them. With the orientations above, the bottom edge faces the spine in
both rows and the network pins face mid-strip in every copy. R0 leaves them at
the east end, MY moves them to the west end for the east half, and MX and R180
turn the bottom edge north for the south row. The stream pins always face the
die edge, and the clock pin stays at the middle of the spine side.

The spine band holds the network at mid-strip, 193 um of it (x = 373.0 to
565.9 um), sized for 50% density before placement, with the slot timer and the
common config and reset stations beside it. Each tile's stations sit in the band right below its network pins.
Channels between tiles are at most 10 um wide and hold no logic.

The band is 30.24 um deep rather than the 26 um first planned. About 1,400
nets cross a vertical line at mid-strip within the band: the network's own
wiring between its halves, and the buses of the inner tiles. Only M2, M4 and
M6 run east and west there, and with a 26 um band global routing overflowed
by up to a fifth of the horizontal tracks at mid-strip. The placement density
rule alone would not have grown the band, since mid-strip density stayed
under 60%.

Tiles route on M1 to M5. The top routes signals up to M7, with M6 and M7 over
the tiles, and uses M8 and M9 for power. Long buses run east and west on M6
over their own row and drop on M7 into the network. Top pins sit on the edges:
``ingress<p>_*`` and ``egress<p>_*`` on the north edge for ports 0 to 3 and on
the south edge for ports 4 to 7, each right over its tile's stream pins, and
``clk``, ``rst_n``, ``ahb_*`` and ``scan_*`` on the west edge.

Clocking
========

``clk`` enters at the west edge in the middle of the spine band. A trunk runs
east along the band to mid-strip, where the clock splits into a branch for
each column of tiles and a stem for mid-strip's registers. The trunk and the
branches are a fixed structure of BUFx12f buffers about 116 um apart, routed
on M6 at the layer's width, with the last stage of a branch dropping to the
two tile pins of its column on M7. The trunk runs on the band's middle line.
Each branch runs on a line of its own, its root's, 1 or 3 um beside the
middle line and between the pairs of M6 power straps 4.4 um either side of
it, and only its last buffer stands on the middle line, where it drives both
tiles of its column over equal stubs. The structure's wires keep every other
net 0.32 um away, beyond the 0.288 um within which the extraction rules give
coupling, so their delay does not depend on what is routed beside them.
Below each stem the tree builder makes the subtree of its region.

Every port budget counts from one arrival, the mean clock arrival at the tile
registers, which is the arrival at the tile clock pin plus the tile's own mean
insertion delay. That delay is the same in every copy because the tile is
hardened once. Every register of the top (the network, stations, slot timer,
reset pipelines, synchronizer and AHB front end included) is clocked within
30 ps of the tile registers' mean arrival at SS and at FF, and the plane's
mean register arrival over every flop and SRAM clock pin is at most 600 ps at
SS and 377 ps at FF. Clock pin slew stays within 60 ps at the typical
corner. Scan shift uses the same tree at 10 ns.

Geometry
--------

The floorplan gives every distance on the clock's way. Mid-strip is the middle
of the centre channel, so although the west and east bands differ (12.1 and
3.2 um) the columns lie symmetric about it.

==========================  ====================  ============================
Point                       Position (um)         Wire from the clock pin (um)
==========================  ====================  ============================
``clk`` pin                 (0, 82.62)            0
Split at mid-strip          (469.485, 82.62)      469.5
Tile pins, inner columns    x = 353.925, 585.045  469.5 + 115.6 + 15.1 = 600.2
Tile pins, outer columns    x = 122.805, 816.165  469.5 + 346.7 + 15.1 = 831.3
==========================  ====================  ============================

A tile's clock pin sits at the middle of its spine-side edge, 15.14 um north
(y = 97.76 um) or south (y = 67.48 um) of the band's middle line. The
farthest tile pin is 831 um of wire from the clock pin, and no structure can
reach it with less.

Budget
------

One stage of the structure, a BUFx12f driving 116 um of M6, takes about 37 ps
at SS and 25 ps at FF beside the stations, and 44 and 31.5 ps over the
network's guide, where the crowded M5 and M7 wires that cross it add half
again to the wire's capacitance (mean of the early and late arrival, as the
balance is judged). These are sign-off's figures: since release 1.4 the flow
extracts routed wires as sign-off does (``runs/correlation_1_4.rst``).

The trunk has five stages including the buffer at the pin, the last of them
over the network's guide. An outer branch has a root at the split and three
stages, the first over the network's guide, and the inner branches have a
root and one stage and take the difference in three BUFx4 delay buffers
ahead of their root, so no tile pin is padded at its leaf. Behind its pin
the tile adds its own mean insertion at the slew that a branch delivers.

==========================  ============  ============  ====================
Segment                     Built SS      Built FF      Limit
==========================  ============  ============  ====================
Trunk, pin to split         182.2         121.8
Branch, split to tile pin   148.6-149.5   92.2-101.9
Tile tree, mean             202.3-202.7   120.8-120.9
Tile registers, mean        533.9         339.8
Top registers, worst        21.5          23.6          30 from the tile mean
Plane, mean                 533.5         339.7         600 SS, 377 FF
==========================  ============  ============  ====================

The built figures are those of release 1.5's final layout: the top's
structure and balance reports (``final_structure.rpt``,
``final_balance.rpt``) on the flow's extraction, which is sign-off's, and
for the last two rows flat timing (``make flat-timing``, ``make
design-targets``). The branch and stem buffers take their sizes on the
global routes, again once the tree is padded, and on the routed wires, so
that the tile pins meet within a picosecond at SS. At FF the inner tile pins
come 9 ps before the outer ones, because the delay buffers at the split lose
more of their delay from SS to FF than the outer branches' wire.

Stems
-----

The top's registers hang in three regions, each from one stem that carries
the common delay down to a tap:

- Mid-strip (the network, the stations, the slot timer and every other
  register between the middle of columns 0 and 1 and that of columns 2 and 3,
  5,476 registers and the network's clock gates). Its stem starts at the split
  and stands in for a branch, so it is built like one, mostly of wire: four
  BUFx12f stages up the centre channel to the north edge, down to the south
  edge and back to the band, on M7 with the branches' spacing.
- The west end (AHB slave, synchronizer, the first request station, 145
  registers) and the east end (four reset pipeline registers). Their stems
  start at the outer column's branch and are chains of BUFx4 buffers spread
  over the band's rows beside the column.

A stem of buffers alone, as the first layout had at mid-strip, scales more
from SS to FF than the branch wire that it stands in for: it left the
network's registers 11 ps earlier against the tiles at FF than at SS. A west
stem hung from the trunk's first stage, of buffers alone, passed in the flow
but came out 30 ps early against the network at sign-off, whose extraction
reads the long wires 10 to 20% slower, and the AHB inputs missed setup there.
So every region sees about the same mix of wire and cells as the tiles.

Each stem is trimmed, once its subtree is built, with whole buffers at its
root until its region's mean arrival at SS lies within half a stage of the
tile registers' mean, and then by the sizes of its buffers, on the global
routes, again once the tree is padded and on the routed wires, until its
region's mean arrival at FF
lies on the tile registers' mean. A region hangs from more wire than a tile's
registers and scales less from SS to FF: trimmed at SS, as release 1.3 did,
the top's registers stood about 6 ps later against the tiles at FF than at
SS, and their latest clusters 37 ps after the tiles' mean at FF. Trimmed at
FF they stand a few picoseconds early at SS, where the spread is smaller. The
subtree's leaf clusters are then padded towards the mean, and a cluster that
is late behind the strongest driver gets a stronger buffer further up.

Below a tap the registers of one region share nothing but the subtree's own
upper levels, so a path between them can lose 5% of that depth late at its
launch and 5% early at its capture. Release 1.2 hung every top register from
one tree below the split, about 480 ps deep at SS. The subtrees of release 1.3
were 204 ps deep at mid-strip (20 ps of setup at SS on the worst
pair), 143 ps at the west end and 19 ps at the east end, and those of
release 1.4 were 221, 135 and 79 ps deep at SS (tap to the region's mean),
and release 1.5's are 178, 126 and 85 ps. Paths
between regions share only the trunk and lose about 38 ps at SS. They are
single register hops between the AHB slave, the reset pipelines and the
request stations, with most of the period to spare.

The structure cells stay in the spine band's guides, where the legalizer put
them in the first layout at the network guide's edge, in the top row of the
centre channel. That cluster of clock buffers took the top's static drop to
2.77% (limit 2.25%).

Clock gates
-----------

Each gate drives its own flops, and the tree places its clock pin early by the
gate's delay, so gated and ungated registers end at the same mean. To make
that delay small and even, the tile sizes each gate by its load (x2 above 4
flops, x4 above 24). With x1 gates and a buffer behind each, the tile's gated
flops came 13 ps after the others. The top's subtrees are built on the tap
nets alone, so a network gate has no tree behind it and drives its 16 flops
across the network directly. It is the kit's x8 gate, because smaller gates
leave those clock pins above the 60 ps slew limit at TT.

The tile's tree
---------------

The tile's clock pin is at the middle of a 221 um edge, and its farthest
register about 175 um away. Its tree is seven levels deep from the pin,
because every gate drives a BUFx12f root behind it and the ungated flops get
chains of leaf buffers to match. Its mean insertion is 240.6 ps at SS and
142.4 ps at FF with the port driver at its pin (218.6 and 132.7 ps behind an
ideal edge), and the reference register's early-to-late spread at FF is
22.8 ps, which sets the tile ECO's hold target of 16.4 ps.

The tree has room: with the x2 gates driving their flops directly it came out
at 206.9 ps at SS and 121.9 ps at FF. But the tree builder then moved two wide
gates of the head-of-line unit a level up, and their port registers came 10
to 13 ps early against the tile mean, and release 1.3 keeps release 1.2's
tile (the run record of the clock tree revision). A tile tree is bound by the
port budgets without common-path credit, which every stream port group must
meet routed and through the plane's view, in both modes at SS and FF. The
offsets of the stream port registers from the tile mean are reported against
release 1.3 and have no limit of their own.

Spare cells
===========

Both levels carry spare cells in their base layers, so that a later
functional fix can be made in metal and vias alone, by rewiring cells that
are already placed. The spares stand in islands. A full island holds ten
gates, a scan flop with its holder inverter, and its own tie cells:

==================  =====  ===================================================
Cell                Count  Serves
==================  =====  ===================================================
``INVx2``           2      polarity, and with a NAND or NOR an AND or OR
``NAND2x1``         2      a term added to a decode or an enable
``NOR2x1``          1      the same for active-low terms
``AOI22x1``         1      an AND-OR (the design's most common gate) with an
                           inverter
``OAI22x1``         1      an OR-AND, likewise
``XNOR2x1``         1      a bit of a compare
``NAND4xp75``       1      a wide decode
``BUFx4f``          1      a new long wire
``SDFHx1``, holder  2      a new register, on a scan chain and a clock tree
``INVx1``
``TIEHIx1``,        2      the island's own constants
``TIELOx1``
==================  =====  ===================================================

The mix follows the logic that synthesis builds. Of the tile's 16,646
synthesized cells, 6,356 are registers, 3,250 inverters, and most of the rest
AND-OR and OR-AND gates (1,890 AO and AOI, 2,291 OA and OAI, 1,115 AND, 1,070
OR). A metal-only change builds those from NAND and NOR gates, the two
complex gates and inverters. Every spare is LVT, the flavour that synthesis
maps to. Vt recovery later moves cells with slack to RVT, which a metal-only
change cannot do, so a spare must be fast as placed.

A gate's inputs sit on its island's tie-low, the buffer's on its tie-high,
and every output is left open. The flop's data input comes from its own
output through the holder, so it holds its state, and no endpoint is left
without a constraint. It is a scan flop with ``scan_en`` on its enable, and
the islands are inserted after the first global placement, before the chains
are stitched by location, so each flop joins a chain of its region. At the
top each flop is a sink of its region's subtree. In the tile the flops stay
off the tree builder's clusters, which they had pulled apart (the leaf
buffers grew from ``BUFx4`` to ``BUFx6f`` and the tree drew 0.37 mW more),
and each joins the leaf net of the nearest leaf buffer once the tree is built.
The gates and ties are held from repair and removal from insertion on, the
flops from the tree step on, and Vt recovery passes every spare over.

Hung from ungated leaves, the tile's spare flops are clocked from 88 ps
before to 2 ps after the tile registers' mean at SS (445 to 535 ps against
533 ps in flat timing of release 1.5), and from 56 ps before to 8 ps after
it at FF, because most of the tile's registers sit behind a clock gate. The
top's spare flops lie within 24 ps of the mean. A fix that uses a spare flop times it where it stands, and may
need a hold buffer from the same island.

Count and placement
-------------------

=====================  ==============  =========================  ===========
Level                  Islands         Cells                      Area
=====================  ==============  =========================  ===========
tile                   24              336 (2.0% of the 16,646    39.9 um2
                                       synthesized cells)
top                    31 full and     434 and 96, 530 in all     58.5 um2
                       16 edge         (2.7% of 19,592)
=====================  ==============  =========================  ===========

Spares are counted apart from the design's cells in every report, so the
frozen netlist's count and the tile's 53.00% at freeze keep their meaning.
With the spares the tile's placed cells take 0.3 points more of its core, and
its outline is unchanged. Sign-off's ``synth_cells`` figure reads the
synthesized netlist with the islands added (16,986 at the tile), because its
equivalence proof needs a partner for each spare flop.

The rule is reach: every logic cell of the tile has a complete island within
25 um of its centre, and every cell of the top's spine and west bands one
within 40 um.

- In the tile, two staggered rows of islands stand under the SRAMs, eight
  columns 27.4 um apart at a quarter and three quarters of the 20 um of rows,
  and two islands stand up each SRAM channel wider than 8 um, at a quarter and
  three quarters of its height. The farthest logic cell is 23.7 um from an
  island.
- At the top, two rows run along the spine band 5 um inside its edges, clear
  of the middle line where the clock structure stands. Their islands are
  72 um apart, 48 um over the network's guide, where most of the top's logic
  is, and the north row is offset by half a pitch. An island that would fall
  in a station's guide moves 4 um past its end, and none stands within 6 um of
  mid-strip's x, where the mid stem's buffers are. Three islands stand up the
  west band, at y = 35, 72.5 and 130 um. That gives 31 full islands: the reach
  rule sets the top's count, not the 2%. The farthest cell of the two bands is
  33.6 um from an island in release 1.4's final layout.
- The north and south edge bands are 3.24 um deep and hold the port buffers.
  Each stream port's ingress and egress buffer group gets an edge island
  (an ``INVx2``, a ``BUFx4f``, a ``NAND2x1``, a ``NOR2x1`` and ties) in the
  middle of its band, at the mean x of the group's ports. The ingress groups
  lie within 5.6 um of an island. An egress group reaches up to 61.2 um from
  one, because its ``egress<p>_reset`` buffer sits about 45 um from the data
  pins.

No island enters a channel between tiles, a macro halo or a guide of the clock
structure. ``make spare-check`` holds the final netlists and DEFs to the plan
written at insertion: the count and mix of each island, every cell, its Vt,
the ties, the open outputs, the flop's hold loop, clock, scan enable and
chain, and the reach. The hand-off lists every spare with its cell and place.

Paper ECOs
----------

Two changes were worked through the plan on release 1.4's routed tile.

**Counter saturation.** The four 32-bit counters are to
saturate at all ones instead of wrapping. Synthesis built each incrementer as
a ripple chain over the registers' ``QN`` outputs, and its last stage carries
the complement of the AND of bits 0 to 30, with an inverter behind it that
carries the AND. That is the carry into bit 31, on these nets of the frozen
netlist (the same names in the routed netlist):

=======  ==============================  ==============================  =========
Counter  AND of bits 0 to 30             Its complement                  Bit 31 QN
=======  ==============================  ==============================  =========
0        ``u_port_counters._0100_``      ``u_port_counters._0098_``      ``_0905_``
1        ``u_port_counters._0181_``      ``u_port_counters._0179_``      ``_0937_``
2        ``u_port_counters._0270_``      ``u_port_counters._0268_``      ``_0969_``
3        ``u_port_counters._0360_``      ``u_port_counters._0359_``      ``_1001_``
=======  ==============================  ==============================  =========

A SAT proof of each net's cone against ``&value[30:0]`` passed in both
netlists, and the same proof against ``&value[29:0]`` fails. A saturated
counter must still clear on a config write and reset with the tile, and both
reach it through its clock gate, so the gate's enable becomes clear or reset,
or an event while not saturated. Each counter takes two cells of one island:
a NOR2 of the carry's complement and bit 31's ``QN`` gives saturated, and an
OAI22 of the inverted clear-or-reset term (with the island's tie-low), the
event register's ``QN`` and saturated drives the gate's ``ENA``. The data path
is unchanged. The counters' registers all lie within 10 um of (85, 25) um, and
islands i18, i05, i06 and i07 stand within 25 um of all four, one island for
each counter.

The change does not meet timing as it stands. The clock gate's pin is
clocked about 100 ps ahead of the counter registers and needs about 55 ps of
setup at SS, while the carry leaves the ripple chain at up to 968 ps. With
the two cells added to release 1.3's routed tile and no wire to the island,
the enables missed setup by 34, 10 and 29 ps on counters 0, 1 and 3. A
metal-only change cannot speed up the chain, so the change needs the RTL,
laid out again, or a detect that does not wait for the carry.

**A change the size of release 1.1's port enable.** Release 1.1 added 96
cells at the ingress: 69 gates, a register and 26 buffers. Built function for
function from the mix, the gates take 131 island cells, because an AO32
becomes four cells and an AND5 three, and the register takes an island's
flop. An island's single NAND4 and single NOR2 bind first, so the change
needs 15 islands, or 17 with its buffers. The ingress unit (centroid (30.7,
55.5) um) has islands i17 and i16 within 25 um and the config target
(centroid (83.4, 22.7) um) islands i18, i05, i06 and i07. The 17 islands
nearest the middle of the two lie up to 88 um from it, so a change of that
size can be made in metal, but with wires of tens of microns between its
islands. The plan serves small fixes locally, and a change of release 1.1's
size only at the cost of long wires.

Metal-only changes may touch M1 to M5 and their vias in the tile, and M1 to
M7 with their vias at the top. Every layer below M1 stays as released.

Verification models
===================

The reference model is a slot-level model of the network and the head-of-line
rules. At ``ACCEPT_LANES`` 2, 3 and 4 it checks:

- reach, for all 255 masks from every input at all 64 rotation values;
- permutations, for all 40,320 permutations at all 64 rotation values;
- fairness, with all eight inputs holding equal-priority cells for one port,
  every input served within 64 slots.

Two protocol models are checked exhaustively at the smallest sizes at which
requests collide (two inputs, two ports, two cells per queue and per bank):

- The reservation model runs tags, retries, acknowledgments and payload slot by
  slot, with the network's grants left free. It checks that every destination
  of a queued cell is in exactly one place (still to reserve, reserved, or
  delivered), so no copy is lost or delivered twice, that a granted copy always
  finds room, and that the plane can always drain.
- The tile pipeline model runs one tile cycle by cycle, with the group table
  port, the prefetch, config writes, the input queue, the lane receivers, the
  output queue banks and the egress buffers. It checks that a cell reaches the
  head with the table's entry, that a tag never carries an acknowledged
  destination, that a granted copy always finds room, that the egress buffer
  never reads a word before its lane has written it, and that every queue can
  drain.

Each model has switches that put back one known fault at a time (for example a
prefetch that ignores config writes) to show that its checks catch it.

Releases
========

==========  =========================================================================
Release     Change
==========  =========================================================================
1.0         first release
1.1         port control word 0x44 with ``ENABLE``, made as an ECO on release 1.0's
            routed databases (patches in ``eco/``, record in the run records)
1.2         clock gating of every register group of 8 bits or more, new tile outline
            (the same function as release 1.1)
1.3         the top's clock tree rebuilt as branches and stems (Clocking); the RTL and
            the tile are release 1.2's
1.4         spare cells in both levels' base layers (Spare cells); the flow extracts
            routed wires as sign-off does, and both levels are laid out again on
            that; the RTL is release 1.2's
1.5         a register behind the reset synchronizer drives every load of the reset
            (Reset); the front end completes an ERROR pair in reset and holds a new
            request while an answer is owed; the top is laid out again, and the tile
            is release 1.4's
==========  =========================================================================

RTL freeze
==========

The RTL was frozen at commit ``bb13845``, after the first whole sign-off of
both levels. The last change before it, the egress port's skid register, was
called for by the top's timing report (review row L1). From the freeze on, an
RTL change needs a reason from a report, a review or a failing test, named in
its commit message, and both latencies are measured again after it. Release
1.1 leaves ``rtl/`` as it was frozen: its change is the patch ``eco/rtl.patch``,
which make applies to a copy. Releases 1.2 and 1.5 change ``rtl/`` itself and
lay the changed levels out again, so the freeze stands at commit ``9690268``.
