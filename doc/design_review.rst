=============
Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and had only the requirements and the plan. They worked concrete cases
through it, recomputed its budgets and reported each fault with the case that
shows it. The plan was then fixed, and the specification holds the result.
Rows 1 to 14 are from that review. Rows S1 to S5 are from a second review of
the revised plan, done the same way. Rows C1 to C6 are faults found in the
specification while it was completed, and rows L1 to L5 faults that the
first layouts showed. Rows E1 to E7, marked 1.1, are the hazards of the port
enable of release 1.1, which is made as an ECO on release 1.0's layouts. Rows
P1 to P4, marked 1.2, are from a review of the clock gating of release 1.2,
the power revision. Rows C1 to C5 marked 1.3 are from a review of the clock
tree revision of release 1.3, and are not the earlier rows C1 to C6. Rows SP1
to SP4, marked 1.4, are from a review of the spare cells and the parasitic
correlation of release 1.4.

Severity is serious when the case loses or corrupts cells, hangs a port or
misses a target, and minor otherwise.

.. list-table::
   :header-rows: 1
   :widths: 4 42 8 30 16

   * - Row
     - Failing case
     - Severity
     - Fix or decision
     - Covered by
   * - 1
     - ``ACCEPT_LANES`` 2, input 1 alone sends to port 0. Its only path ends
       at S4 ``0 0 1``, whose lanes to port 0 were 2 and 3, which do not
       exist, so the cell is never delivered. Every odd path fails the same
       way, and at 3 lanes the odd alternates vanish.
     - serious
     - S4 ``x y z`` drives lane ``z`` (regular) and ``2+z`` (alternate) of
       each port. Missing lanes count as taken, so every S4 element keeps a
       regular lane to both its ports.
     - reach proof; reference model reach sweep at 2, 3 and 4 lanes
   * - 2
     - The round trip was budgeted at 11 cycles plus 7 of stations, 18 in
       all. The next tag leaves 18 cycles after the last and needs the new
       mask, formed a cycle after the acknowledgment is registered, so the
       tile resends delivered copies or skips a slot (8 Gb/s).
     - serious
     - The whole loop, tile turnaround included, fits in the slot. One
       station each way gives a round trip of 13 cycles and 3 to spare, and
       the next group entry is read ahead.
     - latency bench (round trip and tag interval at every port); bench
       ``workload`` run
   * - 3
     - Permutation 0→2, 1→1, 2→0, 3→3, 4→5, 5→4, 6→6, 7→7 with S1 output
       ``m`` wired to S2 ``(k+m) mod 8``. S2 element 2 gets three tags that
       all want up and blocks one every other slot, so two inputs fall to
       about 12 Gb/s with no output contention.
     - serious
     - S1's up pair goes to S2 ``k`` inputs 0 and 1 and its down pair to S2
       ``(k+4) mod 8`` inputs 2 and 3. S2 then never blocks, and no
       permutation blocks anywhere.
     - permutation proof; reference model sweep of 40,320 permutations at
       64 rotations; bench ``workload`` run
   * - 4
     - Inputs 0 to 3 each send one cell per slot to port 0. All four lanes
       write in the same four cycles, so egress reads 14 words per slot
       against 16 needed, the queue grows, ``lane_ready`` falls and the
       inputs drop to about 14 Gb/s.
     - serious
     - Egress reads ahead into a one-cell buffer per bank and takes a word
       in every cycle, write cycles included (row S5, which replaced the
       plan's held beats).
     - bench ``hotspot`` run with egress always ready
   * - 5
     - The plane is reset while an AHB write to a group table is in its data
       phase, or an access comes while a tile is still in reset. With one
       reset for the front end and the tiles, the slave answers OKAY and
       drops the write, and a posted write in a station is lost.
     - serious
     - The front end takes its reset from the synchronizer, three cycles
       ahead of the tiles, holds an access with wait states while the tiles
       are in reset, and completes a write only when the tile confirms it.
     - bench ``reset`` run (write in flight, access in the first cycle after
       reset)
   * - 6
     - ``scan_en`` held at 0 in ``func`` and at 1 in ``shift``. Sign-off
       fails an inserted enable that keeps one value in every mode, and the
       enable network across the die is timed nowhere.
     - serious
     - In ``shift``, ``scan_en`` is left free and timed from its port with
       the 2 ns budget.
     - early sign-off run at both levels; shift timing at SS and FF
   * - 7
     - Reset comes after beats 0 and 1 of a cell. The registered
       ``ingress_ready`` is still high in the reset cycle and takes a beat
       that the reset throws away. After release, beat 2 is taken as a first
       beat and every later cell is shifted by two beats. Egress cuts a cell
       the same way.
     - serious
     - ``ingress_ready`` and ``egress_valid`` are low from the cycle in
       which the tile's reset asserts, partial cells are dropped on both
       streams, and the neighbours restart at a first beat (completed by row
       S1).
     - bench ``reset`` run (mid-cell on both streams, ingress beat in the
       first cycle after reset)
   * - 8
     - The AHB slave beside the west clock pin is clocked about 50 ps after
       the edge while tile registers see about 400 ps. Port registers must be
       within 30 ps of the mean arrival, so the AHB registers miss by about
       330 ps and config paths to the far tiles lose as much.
     - serious
     - Every top register is clocked within 30 ps of the tile registers'
       mean arrival at SS and FF. The AHB registers hang on a branch from the
       mid-strip split.
     - sign-off clock check at the top; flat timing; the skew script
   * - 9
     - 22,000 tile cells were allowed 3,500 um2, but the input queue's
       per-cell registers (2,688 bits) and the output queue's labels (2,560
       bits) alone are about 2,500 um2 of scan flops. At 227 x 65 um the
       utilization comes to 55 to 57%.
     - serious
     - The input queue keeps only each cell's 6-bit group, and the table is
       read at the head. The tile is 228.6 x 67.0 um at 53% of the frozen
       netlist (row L4) and the die 959.5 x 170.6 um.
     - first synthesis: cells and area per unit; the utilization check
   * - 10
     - Counting the spine's own pipeline gives about 23,000 cells before
       repeaters, stations and the AHB slave, against 18,000.
     - minor
     - Tags and acknowledgments narrow per stage (four mask bits at S2,
       three at S3, two at S4). The count per unit is now about 18,800,
       under the top's ceiling of 36,000.
     - first synthesis cell count per unit
   * - 11
     - A throughput window of 1,000 cycles holds 55 cells and reads
       15.86 Gb/s, so one lost slot in 1,000 fails the goal of 16.
     - minor
     - The workload measures at least 1,000 whole slots aligned to
       ``slot_start``, with permutations that never block (16.016 Gb/s).
     - bench ``workload`` run, ``FIGURE ingress_gbps``
   * - 12
     - The SRAM Liberty charges 1.345 pJ on both clock edges in every cycle
       and sign-off adds the stated macro power, so each SRAM may count near
       4.7 mW in the IR run instead of 1.6.
     - minor
     - SRAM clocks are gated off in cycles without an access, and the power
       report shows how SRAM power was counted.
     - tile power and IR runs
   * - 13
     - With fewer than four lanes and one bank per lane, one or two banks are
       never written and the queue holds 128 or 192 cells, not 256.
     - minor
     - The cells of a slot go to consecutive banks, starting after the last
       bank used.
     - reference model and bench at the chosen ``ACCEPT_LANES``
   * - 14
     - A group written with mask 0 gives a head cell with nothing to
       reserve, and the port stalls for good.
     - minor
     - A cell whose group has an empty mask is dropped at the head and
       counted (word 0x42).
     - bench ``zero_mask`` run
   * - S1
     - A reset of the plane alone. The streams carry no first-beat mark, and
       the tile enters and leaves reset several cycles after ``rst_n``,
       behind the synchronizer and the reset pipeline. A neighbour that
       counts beats from ``rst_n`` is off by the beats taken in between, and
       the framing stays shifted for good.
     - serious
     - ``ingress<p>_reset`` and ``egress<p>_reset`` are high exactly while
       the tile is in reset. Both neighbours clear their beat counts and drop
       partial cells while they are high.
     - bench ``reset`` run
   * - S2
     - A cell waits behind a blocked head with its group entry prefetched. A
       write to that group completes, and the cell still reaches the head
       with the old mask, priority and label.
     - serious
     - A write to the prefetched group replaces the prefetched fields, and a
       prefetch read in flight takes the written value.
     - bench ``table_write`` run; tile pipeline model
   * - S3
     - One rotation for all stages, ``ACCEPT_LANES`` 2, all eight ports with
       equal-priority cells for port 0. The two S4 elements serve ports 0, 6,
       5, 7 and 1, 7, 4, 6, and ports 2 and 3 are never served.
     - serious
     - Each stage takes its rotation from its own digit of one 6-bit slot
       counter (S2 bits 1:0, S3 bits 3:2, S4 bits 5:4).
     - reference model fairness sweep at 2, 3 and 4 lanes
   * - S4
     - An AHB write arrives while the front end is in reset. The reset
       clears the captured address, the slave shows OKAY and the write is
       lost.
     - serious
     - The address capture and pending flag follow ``hready`` through reset.
       An access taken in reset is done after release. One whose request
       had gone to a tile when reset came gets ERROR.
     - bench ``reset`` run
   * - S5
     - The plan's lane receivers held beats while their bank was busy, so a
       cell's write time depended on egress and the payload latency was no
       longer equal for all port pairs.
     - serious
     - Every word is written at a fixed phase (14, 0, 4, 8) with priority
       over egress reads, and egress reads ahead into a one-cell buffer per
       bank.
     - latency bench under full load; bench ``hotspot`` run
   * - C1
     - ``rst_n`` pulses low for less than a cycle, between two clock edges,
       while an AHB write is pending. The front end is in reset for two
       cycles, and the tiles for two cycles that begin one cycle after the
       front end leaves. In the cycle between, no tile is in reset, so the write is sent, the station
       holding it is reset, no answer ever comes and ``hreadyout`` stays low.
     - serious
     - The front end sends nothing from the cycle in which it enters reset
       until the tiles leave reset, ``RESET_PIPE_DEPTH`` cycles after it
       does.
     - AHB slave unit test with a two-cycle front end reset; bench
       ``reset`` run with a pulse shorter than a cycle
   * - C2
     - The specification said that the synchronizer resets the AHB address
       capture, and also that the capture follows ``hready`` through reset.
       Read the first way, an access taken in reset is lost, which is row S4
       again.
     - minor
     - The capture and pending flag are the front end's only flops that
       ignore reset. ``hreadyout`` is high in reset while nothing is pending.
     - bench ``reset`` run
   * - C3
     - A header reaches a bank at phase 8, and the bank is free at phase 9.
       The egress buffer reads word 0 then, five cycles before the lane
       writes it at phase 14, and sends stale data.
     - serious
     - The egress buffer reads a word only after its lane has written it.
     - tile pipeline model; bench ``hotspot`` run
   * - C4
     - The specification lowered ``ingress_ready`` in the cycle of a payload
       read. A beat is written the cycle after it is taken, so a beat for
       bank 0 taken at phase 15 is written at phase 16, into the payload read
       of beat 0.
     - serious
     - ``ingress_ready`` is low in any cycle whose beat would be written
       while its bank is read, and at phase 15 for bank 0 whenever a tag was
       sent in the slot.
     - bench ``hotspot`` and ``workload`` runs (data compared at egress)
   * - C5
     - Row 14's fix assumes that an unwritten group reads as an empty mask,
       but an SRAM comes up with any contents. Software writes groups 0 to 9
       and a source sends a cell for group 12, whose entry holds a mask such
       as 0x5A, so the cell goes to four ports with an arbitrary label.
     - minor
     - The interface requires software to write every group of every port
       before any cell uses it. The plane does not clear its tables.
     - bench setup writes all entries; the SRAM models start unknown, so a
       missed write shows in four-state simulation
   * - C6
     - A counter clear lands in the cycle of a counter event, and the result
       was not stated, so the bench could not check the totals.
     - minor
     - Both take effect and the counter becomes 1, so no event is lost.
     - tile unit test (counter clear in an event cycle)
   * - L1
     - The first whole sign-off of the top missed setup at SS on four
       ``egress<p>_ready`` pins and hold at FF on the other four. The tile pin
       asked for 196 ps of setup, because ``egress_ready`` fed the output
       queue's take through ten levels of logic, and the 5% derate on the
       top's 690 ps of clock latency left no window between the two bounds.
     - serious
     - The egress port has a skid register, so ``egress_ready`` reaches only
       load enables. The tile's stream inputs are budgeted at 450 ps late and
       -45 ps early, which leaves the top its derate (Port budgets).
     - top sign-off ``slack``, flat timing across the levels
   * - L2
     - A reset pulse shorter than one clock cycle, with an AHB write captured
       in it, left ``ahb_hreadyout`` low for good (row C1 as found in the RTL).
     - serious
     - A request waits until no stage of the reset pipeline holds reset.
     - AHB unit bench, short-pulse case (it hung on the RTL before the fix)
   * - L3
     - Flat timing of the routed plane missed setup at SS by 0.8 ps from
       ``ahb_hready`` to ``ahb_hreadyout``, where the top's own sign-off read
       +6.5 ps. The tiles' registers are clocked about 13 ps later in flat
       timing than the tile's timing view says, which moves the mean arrival
       that the top's port delays count from, and the ECO's hold repair had
       taken 7 ps of setup from the AHB inputs.
     - minor
     - The top's ECO repairs setup to 12 ps after its hold repair, keeping
       the hold buffers.
     - flat timing across the levels (func SS +6.7 ps after the fix)
   * - L4
     - The frozen tile netlist filled only 51.0% of the 233.6 x 68.0 um
       outline. The floorplan check passed it because it allowed 3 points
       around 53% and counted the placed cells, scan flops and repair
       buffers included (54.7%).
     - minor
     - The outline is 228.6 x 67.0 um, 52.97% at RTL freeze (Tile outline).
       The check counts the synthesized netlist and the taps over the core,
       within half a point.
     - floorplan check, which fails on the old outline (50.97%)
   * - L5
     - Global routing of the top ended 169 to 431 tracks over the adjusted
       capacity at mid-strip, in the columns of the band's M5 straps and at
       the network guide's edges, while detailed routing ended clean.
     - minor
     - The spine band is 30.24 um deep, the band's M5 pairs stand every
       10.8 um and the timed placement pass is routability-driven. Eight
       single-track overflows remain (Fabric plane layout 4 record).
     - global routing overflow per layout, congestion map
   * - E1 (1.1)
     - ENABLE is cleared while a cell is half-way in, with its first beat
       taken and beats 1 to 3 to come. If the enable gated every beat, the
       cell would stop after its first beat and the port would take the next
       beat offered as a first beat, so the framing would shift for good.
     - serious
     - The enable gates only a first beat. A cell whose first beat was taken
       goes on to its fourth beat whatever ENABLE does, and the next first
       beat waits.
     - bench ``enable`` run (a clear on each beat of a stream at port 0 and
       on one beat at every other port); the enable monitor in every run
   * - E2 (1.1)
     - A clear takes effect in the very cycle in which a first beat is
       offered. The ready register is computed a cycle ahead, so a clear seen
       only there would let that beat in after software has the OKAY, and a
       set could open the port before the write is done.
     - serious
     - ENABLE gates ``ingress<p>_ready`` at the pin from the cycle in which
       the register changes, cycle K-3 of a write whose OKAY ends in cycle K.
       After a clear a first beat offered in K-4 is taken and one in K-3 is
       not, so none is taken after the OKAY. After a set, ready may rise
       from K-3 and not before.
     - bench ``enable`` run (first beats offered in K-3, K-4 and K-5 of a
       clear and of a set, and the cycle in which ready follows at every
       port); the enable monitor in every run
   * - E3 (1.1)
     - ENABLE is cleared while cells wait in the input queue and one is at
       the head. Stopping the head or flushing the queue would lose cells
       that the port has taken, and the counters would no longer match the
       cells delivered.
     - serious
     - Only ingress is gated. Queued cells go on to the network and are
       delivered, and the output queue, egress, acknowledgments and counters
       are unchanged.
     - bench ``enable`` run (eight inputs into one port, each cleared with
       cells waiting, counters read against the bench's counts)
   * - E4 (1.1)
     - ENABLE is set or cleared while the port is blocked, with egress held,
       the output queue full and the input queue refusing. A set must not
       let a first beat into a full queue, and a clear must still hold once
       the queue drains.
     - serious
     - The pin's ready is the registered ready (room and bank) and the
       enable together, so neither opens the port alone.
     - bench ``enable`` run (cleared, set and cleared while every input
       refuses, then released with the ports closed)
   * - E5 (1.1)
     - The plane is reset in mid-traffic with ENABLE set. If ENABLE survived
       the reset, every port would take cells from the first cycle after it,
       before software has set it again, which is the case that the enable
       exists to prevent.
     - serious
     - The tile's reset clears ENABLE. After every reset no port takes a
       cell until software sets it again.
     - bench ``reset`` runs (ports closed for three slots with beats
       offered, then set one at a time and traffic resumes); the enable
       monitor in every run
   * - E6 (1.1)
     - An access to word 0x44 in the first cycle after ``rst_n`` rises, while
       the tiles are still in reset. A write lost in the tile's reset would
       leave the port closed after an OKAY, and a read could return the value
       from before the reset.
     - serious
     - The access waits like any other (row S4) and is performed once the
       tiles are out of reset, so a write takes effect and a read returns 0.
     - bench ``reset`` runs (a read and a write of word 0x44 in the first
       cycle after each reset); the read after the power-up reset in every
       run
   * - E7 (1.1)
     - Word 0x45 and the upper bits of word 0x44. Moving the address check up
       by one word could let word 0x45 through, and a bit above bit 0
       written as one could be stored or read back.
     - minor
     - Words 0x45 to 0xFF still give the two-cycle ERROR. Bits 31:1 of word
       0x44 are ignored on write and read as zero.
     - bench ``ahb`` run (words 0x45, 0xFF and one between, byte and
       halfword writes, random upper bits); AHB slave unit bench
   * - P1 (1.2)
     - The S4 link registers (``flit_out``) have no reset and are gated by
       their owner bits. Started from all ones, they load 0xFFFF at the first
       reset edge and then their gate stays shut, so each tile's lane word
       reads header valid at phase 8 of every slot and every port sends cells
       that no input sent. A reset in mid-traffic leaves a passing flit
       behind the same way.
     - serious
     - Every link register of S1 to S4 is reset to zero with ``!rst_n`` in
       its gate's enable. Ownership changes only in the idle flit cycle, so a
       register that loses its owner already holds zero.
     - sign-off ``gatesim`` (every run from three random starts and from all
       ones, on the synthesized and the final netlist); bench ``reset`` runs
       in mid-traffic; the four-state reset check; the spine unit bench
       ``gated_links`` (three resets, then quiet slots with noise on every
       uplink and zero at every S4 output), which fails when the reset is
       taken out of one gate's enable
   * - P2 (1.2)
     - The AHB address-phase registers (21 bits on ``ahb_hready``) qualify
       for a gate. Balanced, the gate's enable from ``ahb_hready`` (490 ps
       budget, +11.3 ps flat in release 1.1) ends 55 to 80 ps short. As a
       sink, the registers sit 88 to 98 ps late and fail the port register
       arrival rule.
     - serious
     - No register that a port feeds or that drives a port is gated, and no
       gate takes its enable from a port. The AHB slave keeps no gate at all.
     - top sign-off ``slack`` and ``clocks``; flat timing
   * - P3 (1.2)
     - With the gates as sinks of the register tree, 3,984 of the tile's
       6,254 flops are clocked about 57 ps later, the mean arrival moves about
       36 ps, the ungated port registers fall outside 30 ps of it and the
       tile's +24.6 ps input path fails. The top moves about 45 ps the same
       way.
     - serious
     - The tree balances gated registers with ungated ones. At the tile each
       gate is sized by its load (x2 above 4 flops, x4 above 24), which the
       first layout needed: with x1 gates behind a buffer the mean moved 14 ps.
       At the top the padding aims at the tiles' mean register arrival, where
       aiming at the latest tile moved the plane's mean 55 ps, and the
       network's gates are x8 cells for the clock pin slew limit. Enables are
       registers or a few gates behind them. The request that the plane's
       mean arrival stay within a few picoseconds of release 1.1's was
       withdrawn: the rules of the specification hold (port budgets count
       from the mean, every top register within 30 ps of the tiles' mean),
       and the change is one of the hand-off. The chip's clock tree must be
       balanced to release 1.2's figures, which the integration notes give
       (Clock) and the plane's Liberty views carry as the clock tree path
       arcs of ``clk``. The final layout's plane mean is 682.0 ps at SS and
       428.1 ps at FF, against release 1.1's 625.4 and 395.1 ps, because
       the rebuilt tile's tree came out slower and the tile pins were padded
       up to the top's registers (run record of the tile's supply grid).
       Release 1.3 rebuilt the top's tree (rows C1 to C5 marked 1.3), and the
       chip balances to its figures instead.
     - ``make tile-arrivals`` and flat timing's arrival files, compared by
       ``scripts/clock_arrivals.py`` with release 1.1's at SS and FF (run
       record of the power revision); ``make design-targets``; sign-off
       ``clocks``; flat timing; integration notes, Clock
   * - P4 (1.2)
     - The 8-bit floor left out groups that the examples named (2-bit
       order-queue entries, 6-bit group registers, owner fields), where a
       gate's own clock pin costs about what it saves.
     - minor
     - The rule is stated once in the specification (Clock gating) and the
       examples follow it: groups under 8 bits keep their hold multiplexers.
     - the power split per unit and register group before and after
       (``make power-split``, run record of the power revision)
   * - C1 (1.3)
     - The top's subtrees (network stages, slot timer, stations) each need
       about 354 ps below the mid-strip split. With that delay put at each
       subtree's own root, two subtrees share nothing below the split, and a
       network-to-station path loses 0.05 x (354 + 354) = 35 ps of setup at
       SS and about 22 ps of hold at FF, against the top's +4.2 ps of setup in
       release 1.2.
     - serious
     - Each region of top registers (west end, mid-strip, east end) hangs
       from one stem that carries the common delay, and the tree builder
       makes one subtree for the whole region below its tap. A stem is
       trimmed at its root, never at a subtree. The clocking section budgets
       2 x 5% of each subtree's depth: 204 ps at mid-strip, so 20 ps of setup
       at SS, against release 1.2's single tree of about 480 ps below the
       split.
     - top sign-off ``slack`` at SS and FF; flat timing; the clocking
       section's budget table against the top's structure report
       (``final_structure.rpt``)
   * - C2 (1.3)
     - The AHB input (+4.2 ps at SS) was read as losing a tenth of the trunk
       again without the common-path credit. Input budgets are already timed
       without credit at sign-off, since a port has no clock path, so the case
       does not fail as stated, but the margin is thin.
     - minor
     - The no-credit slack of every port group, AHB-Lite and scan included,
       is tabled before and after the revision.
     - ``make no-credit-ports``, routed and through the views, both modes at
       SS and FF (run record of the clock tree revision)
   * - C3 (1.3)
     - The plan's tile pin distances from mid-strip (111 and 121 um, 342 and
       352 um) did not follow from the floorplan.
     - minor
     - Mid-strip is the middle of the centre channel, so the columns lie
       symmetric about it although the west and east bands differ: the tile
       pins are 115.6 and 346.7 um from the split, and the farthest is 831 um
       of wire from the clock pin. The clocking section derives this from the
       floorplan.
     - specification, Clocking, Geometry
   * - C4 (1.3)
     - A shorter tree returns only about 8 ps to the egress outputs, which
       missed by 2.9 ps without the credit. An egress register that a rebuilt
       tile tree leaves 6 ps later than in release 1.2 fails again.
     - minor
     - Release 1.3 keeps release 1.2's tile. A rebuilt tile tree is bound by
       the port budgets without common-path credit, which every stream port
       group must meet routed and through the plane's view, in both modes at
       SS and FF. The stream port register offsets from the tile mean are
       reported against release 1.3, with no limit.
     - ``make no-credit-ports``; ``make design-targets`` reports the offsets
       (on ``make tile-arrivals`` against
       ``runs/port_tile_port_offsets_1_2.csv``)
   * - C5 (1.3)
     - The Liberty clock tree path arcs give the tile's earliest and latest
       registers. A subtree target taken from the latest puts every top
       register about half the tile's spread late against the mean that the
       30 ps rule uses.
     - minor
     - The tile's views stage measures its mean register insertion at each
       corner and writes it beside the view; the top's balance and the stem
       trims use that mean, moved along the arcs' midpoint for the slew at
       each tile pin.
     - ``make design-targets`` (top register arrival at SS and FF, within
       30 ps)
   * - SP1 (1.4)
     - Spare flops with tied inputs and no chain (about 27 in the tile and 33
       at the top) fail the scan check, stop the endpoint check on their tied
       data, scan and enable pins, are rebuilt or stop a scan swap that runs
       after them, and Vt recovery turns every untimed LVT flop to RVT.
     - serious
     - A spare flop is a scan flop inserted after the first global placement,
       before the chains are stitched by location, so it joins a chain of its
       region. Its data input comes from its own output through a holder
       inverter, its scan enable is ``scan_en`` and it is clocked from the
       region's tree (in the tile from the nearest leaf buffer, once the tree
       is built). Gates and ties are held from insertion on, the flops from
       the tree step on, and Vt recovery passes every spare over.
     - ``make scan-shift``; the flow's endpoint check; sign-off
       ``constrained`` and ``slack``; ``make spare-check`` (Vt, chain, clock,
       hold loop, count)
   * - SP2 (1.4)
     - The counter saturation change built from 4-input NANDs takes 64
       cells, 32 of them NAND4, against about 27 NAND4 in the whole tile and
       a few islands within reach of the counters.
     - serious
     - The all-ones detect reuses the incrementer's carry into bit 31, which
       the frozen netlist carries on one net per counter. The specification
       works the change and one the size of release 1.1's port enable through
       the plan as paper ECOs, with the islands in reach.
     - the specification, Spare cells, Paper ECOs; ``make spare-check``
       (reach)
   * - SP3 (1.4)
     - A 40 um reach rule over the whole top fails on a correct layout: the
       edge bands hold about 1,200 port buffers, and without islands there
       every edge buffer east of about x = 52 um is at least 64 um from one.
     - serious
     - Reach is held over the spine and west bands. Each stream port's
       ingress and egress buffer group has a small island in its edge band,
       and the spare check states each group's distance to the nearest island.
     - ``make spare-check`` (reach at the top, edge groups)
   * - SP4 (1.4)
     - Sign-off's top run puts the top registers' mean at 611.4 / 398.8 ps
       (SS / FF) where flat timing on the flow's parasitics gives 577.6 /
       368.1 ps for the same registers. On sign-off's parasitics release
       1.3's plane mean is about 607 / 398 ps against the goals of 600 / 377,
       and the FF floor is above 377.
     - serious
     - The flow extracts routed wires as sign-off does, and its estimates on
       the global routes take their layer values from sign-off's extraction.
       Release 1.3 is restated on sign-off's parasitics first, the clocking
       section derives the floor again, and the goal is to be no later than
       release 1.3 measured the same way, and 600 / 377 ps where the floor
       allows.
     - ``make correlation`` on release 1.3's and 1.4's layouts;
       ``make flat-timing``; ``make design-targets``; ``make no-credit-ports``
