============================
Protocol and pipeline models
============================

Two small Murphi models check the plane's reservation protocol and the port
tile's pipeline before the RTL is written. They are run with rumur by
``make -f model/model.mk model`` outside CI. Both are kept at the smallest size
at which requests collide, and every field that is not in use is undefined so
that idle state does not multiply the state space.

Reservation model
=================

``model/murphi/reservation.m`` holds two inputs, two output ports with one
lane each, input queues of two cells and output banks of two cells. It
exchanges five kinds of message:

================  ==================  ==========================================
Message           Path                Contents
================  ==================  ==========================================
tag               tile to network     remaining mask, first offer of a cell
retry             tile to network     remaining mask, later offer of the cell
acknowledgment    network to tile     delivered mask, also for a blocked tag
payload           tile to network     the input queue entry, sent once
copy              network to lane     source and entry, one per reserved lane
================  ==================  ==========================================

A slot runs in the order of the tile pin schedule. Ingress and egress act at
its start, then every tile sends the payload of its last acknowledged
reservation, then its tag or retry. The network grants once every tile with a
head cell has sent its tag. It samples ``lane_ready`` against the cells
already taken, then the copies of the last slot's payload reach their lanes,
and then the acknowledgments reach the tiles. The idle cycle moves the
reserved settings to the payload side and frees finished input queue entries
in ring order.

The grant is any legal choice of one owner or none for each lane, so the
model covers every rank order, every rotation and every blocking in S2 and S3.
A message that its receiver does not expect is an error: an acknowledgment
without a tag, a payload from an input that owns no path, a copy on a lane
that was not reserved, or a second payload in one slot.

Tile pipeline model
===================

``model/murphi/tile_pipeline.m`` steps one tile through all 18 phases, one
clock cycle per rule. The environment offers a cell at any phase that the
input queue schedule allows, a config write at any cycle, ``egress_ready`` at
any cycle, an acknowledgment at phase 14 that is a subset of the tag, and
grants at phase 8 only on lanes whose ``lane_ready`` pin is high.

=========================  ===================================================
Part                       Contents
=========================  ===================================================
group table                two groups of a 2-bit mask, one config write
                           outstanding, head reads first
input queue                two entries in a ring, group in registers
head of line               head fields, remaining mask, read-ahead register,
                           table read in flight, drop of an empty mask
payload read               beats at phases 16, 2, 6 and 10, entry freed after
                           the last beat of the last payload
output queue               two lanes, two banks of two cells, words written at
                           phases 14, 0, 4 and 8, egress buffer of four words
                           per bank, order queue of bank numbers
``lane_ready``             register, so the pin at phase 8 shows the count at
                           phase 7, ``LANE_READY_MIN_FREE`` of 2
=========================  ===================================================

The only stalls are the ones the specification states (head reads before
config accesses, writes before egress reads) and the one in the next section.
The only bypasses are the two stated for the read-ahead: a config write
replaces the prefetched fields in its own cycle, and a table read in flight
during a write to the same group returns the written value.

The two sides of the tile share nothing but the phase, so the make target
checks them in two runs (``SIDE`` 1 for ingress, 2 for egress).

Properties
==========

==================================  =============================================
Property                            How it is checked
==================================  =============================================
no copy lost or delivered twice     every destination of a queued cell is in
                                    exactly one place (to reserve, reserved,
                                    delivered), and a freed cell was delivered
                                    to its whole group mask
per input-output order              a copy reaching a port finds every older
                                    cell of its input already delivered there,
                                    and egress sends cells in arrival order
a granted copy always finds room    a header never arrives at a full bank
data                                the payload carries the acknowledged cell,
                                    beats come from the entry they were queued
                                    in, the head takes current group fields,
                                    egress reads only written words
no deadlock                         from every state the queues can drain
                                    (rumur liveness), and on the ingress side a
                                    queued cell reaches an empty head within
                                    two cycles of the last drop
==================================  =============================================

Results
=======

Run on rumur 2025.02.02 with two threads, the C compiled with
``cc -O2 -mcx16``.

==============  ===============  ===============  ==========  ==========
Run             States           Rules fired      Time (s)    Result
==============  ===============  ===============  ==========  ==========
reservation     1,055,600        1,767,168        31          no error
tile, ingress   1,278,625        4,406,803        136         no error
tile, egress    153,041          315,506          41          no error
==============  ===============  ===============  ==========  ==========

Each property was seen to fail on a broken variant. ``make -f model/model.mk
model-faults`` builds every variant by changing one constant at the top of a
model and expects its own message:

=============================  ================================  ===============================================
Constant                       Model                             Failure
=============================  ================================  ===============================================
``LANE_READY_MIN_FREE`` 1      reservation, tile egress          a granted copy always finds room
``FAULT_KEEP_ACKNOWLEDGED``    reservation                       destination acknowledged twice
``FAULT_KEEP_ACKNOWLEDGED``    tile ingress                      tag never carries an acknowledged destination
``FAULT_ANY_HEAD``             reservation, 3-cell queues        cells of one input overtake at an output
``FAULT_PAYLOAD_OF_HEAD``      reservation                       copy that was not reserved, or delivered twice
``FAULT_KEEP_SETTINGS``        reservation                       copy that was not reserved, or delivered twice
``FAULT_NO_ACK_WHEN_BLOCKED``  reservation                       liveness: every queued cell can leave
``READ_AHEAD_WAITS...`` 0      tile egress                       egress buffer reads a word before it is written
``FAULT_EGRESS_ANY_BANK``      tile egress                       cells leave egress out of order
``FAULT_NO_PREFETCH_BYPASS``   tile ingress                      cell reached the head with stale group fields
``FAULT_FREE_AT_EMPTY_MASK``   tile ingress                      payload read from an overwritten entry
=============================  ================================  ===============================================

Finding: the egress read-ahead
------------------------------

The output queue section lets each egress buffer fill from its bank in every
cycle in which the bank is not written, but does not say that a word must
have been written first. A cell is taken when its header arrives at phase 8,
and its word 0 is written at phase 14, so the buffer of an empty bank reads
word 0 at phase 9, before it exists. The shortest trace is one grant on lane 0
at phase 8 of slot 0, the header at phase 8 of slot 1, and the read at
phase 9. The model therefore adds this rule, which the specification should
state: the egress buffer reads word ``w`` of a cell only after the lane
receiver has written it, that is no earlier than the cycle after phases 14, 0,
4 and 8 for words 0 to 3.

The testbench case starts from reset and sends one cell from port 0 to
port 1, with ``egress1_ready`` high throughout and distinct data in all four
beats. The four egress beats must equal the ingress beats and, in the
four-state simulation, never be unknown. A second case sends 300 cells to
port 1 first, so that every bank entry holds an older cell, and then repeats
the check for one more cell.

What the models leave out
=========================

The reservation model has one lane per port. With two lanes the state space
passed 13 million states and five minutes without finishing, so the cases in
which two copies of one port are granted in a slot are checked only by the
tile model's egress side. It has no priorities, rotation, group table, labels
or config writes, and its output banks are counters without order, because
order within a port is checked at arrival. Beats and the input queue bank
schedule are left out.

The tile model has one lane per bank. The rotation of cells over four banks
with fewer than four lanes, where a bank can take one cell of the slot before
and one of this slot, was not run. By the count in the output queue section
two free cells cover it. Labels, priority, counters, config reads and the
config stations are left out, and a cell enters the input queue in one cycle
instead of four beats. The liveness proof of the ingress side ran for more
than five minutes, so that side checks the bounded head wait instead.

Decisions
=========

The writer of the models had to decide the following, where the
specification leaves a choice:

- With fewer than four lanes, each ``lane_ready`` bit is high only when every
  bank has ``LANE_READY_MIN_FREE`` free cells, because the bank a lane will
  write is not known at the sample.
- A dropped cell's entry is freed when every older entry is free, so that
  entries stay freed in ring order.
- A table read that returns in the cycle in which the head cell empties is
  taken straight into the head. Otherwise a completed cell would cost a slot.
- A config write in the same cycle as a head take may give the cell either
  value, because the write has not completed before the cell reached the head.
- The payload keeps its own entry and label registers from phase 16, so a new
  head cell never changes a payload that is still being read.
- A tile that sent a tag waits for its acknowledgment before it sends the
  next one. A missing acknowledgment is therefore a hang, which the liveness
  check finds.
