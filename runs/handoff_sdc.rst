=====================================
Hand-off SDCs: port tile and top
=====================================

The mode SDCs of both levels count their port budgets from the mean clock
arrival at the registers. They take it from ``at_mean_arrival clk`` in the
sign-off command's ``sdc.tcl``, which a chip team that receives the blocks
does not have. ``make handoff-sdc-port_tile`` and
``make handoff-sdc-fabric_plane`` now write one SDC for each level and mode
with that call resolved, and time it against the project's SDC on the
routed layout. Both levels pass at SS, TT and FF in both modes with no
difference at all in worst setup or hold slack.

How the budgets are resolved
============================

In the router the helper takes its first branch, because the router lacks
OpenSTA's ``set_input_delay_cmd``. With a built tree it returns
``-clock clk -reference_pin PIN``, for the rising-edge register whose clock
arrival (midway between early and late) lies nearest the mean of all such
registers at every corner of the session. Macros and clock gates are left
out of the mean. Without ``::clock_tree_built`` it returns ``-clock clk``
only. Figures in place of the pin would not match, because the reference pin
carries its own early and late arrival into each path.

The register that the helper picks depends on the corners in the session. A
timing session holds one corner, so the project's SDC gives another register
at each corner. A first version of the generator timed all three corners in
one session and wrote the single register that the helper chose there. It
stayed inside 1 ps on the present layouts, but only just:

============  ==============================================  ========================
Level         Register of the three-corner session            Largest difference
============  ==============================================  ========================
port_tile     ``u_port_counters.count[78]$_SDFF_PP0_/CLK``    0.797 ps (TT func setup)
fabric_plane  ``u_network.input_mask[16]$_SDFF_PP0_/CLK``     0.870 ps (FF func setup)
============  ==============================================  ========================

On an earlier top layout (netlist of 16:27) the same approach missed by
1.667 ps at SS in func. That copy was taken while the top was being rebuilt,
so we do not count the figure as proof, but it shows how thin the margin is.
The generator therefore resolves the register in one session per corner,
exactly as the check and sign-off time it, and the hand-off lists a register
for each corner:

.. code-block:: tcl

   if {![info exists handoff_corner] || $handoff_corner ni {slow typical fast}} {
     error "set handoff_corner to one of slow typical fast before reading this SDC"
   }
   set outside_pin [dict get {
     slow {g_lane[1].u_lane_receiver.lane_q[9]$_SDFF_PP0_/CLK}
     typical {g_lane[1].u_lane_receiver.staging[17]$_DFF_P_/CLK}
     fast {u_head_of_line.reserve_mask[3]$_SDFF_PP0_/CLK}
   } $handoff_corner]
   set_input_delay -clock clk -reference_pin [get_pins $outside_pin] -max 450 $stream_inputs

The reader must set ``handoff_corner`` before the file is read. Without it
the file stops with an error, so no corner is timed against the wrong
register. The helper also sets every real clock propagated when it measures
them, so the hand-off says ``set_propagated_clock [get_clocks {clk}]`` in
place of the ``source`` line. The port tile's func SDC sources the flow SDC,
which the generator puts in place. Each file starts with a line naming
``scripts/handoff_sdc.tcl``, the mode SDC and the netlist date.

These registers were resolved (clock arrival in ps, midway between early and
late, the same in both modes):

============  ========  ========  ========  ====================================================
Level         Corner    Mean      Pin       Reference register
============  ========  ========  ========  ====================================================
port_tile     SS        222.284   222.283   ``g_lane[1].u_lane_receiver.lane_q[9]$_SDFF_PP0_``
port_tile     TT        166.457   166.457   ``g_lane[1].u_lane_receiver.staging[17]$_DFF_P_``
port_tile     FF        134.418   134.418   ``u_head_of_line.reserve_mask[3]$_SDFF_PP0_``
fabric_plane  SS        622.311   622.310   ``u_network.g_s4[0].u_element.rank_mask[6]$_SDFF_PP0_``
fabric_plane  TT        473.519   473.519   ``u_network.g_s4[7].u_element.flit_out[21]$_DFF_P_``
fabric_plane  FF        388.709   388.709   ``g_answer_station[1].u_station.g_bit[15].stage$_DFF_P_``
============  ========  ========  ========  ====================================================

What was run
============

The layouts were being rebuilt during the afternoon, so each run first copies
what it reads into ``build/handoff/LEVEL/inputs/`` and refuses a file that
changes while it is copied, or a SPEF older than its netlist (the final step
writes the netlist first). The figures below come from these copies:

============  ===============================================  ================  =================
Level         Copied from                                      Date (UTC)        SHA-256, first 16
============  ===============================================  ================  =================
port_tile     ``build/port_tile/final.v``                      2026-12-21 16:24  158d75538c5df15a
port_tile     ``build/port_tile/final.spef``                   2026-12-21 16:24  c6cc8455693fabc2
fabric_plane  ``build/fabric_plane/final.v``                   2026-12-21 16:59  7e0f5bbb6ac0df2d
fabric_plane  ``build/fabric_plane/final.spef``                2026-12-21 16:59  825f15adda6554fc
fabric_plane  ``build/port_tile/views/port_tile_slow.lib``     2026-12-21 16:24  d7bd410223f87878
fabric_plane  ``build/port_tile/views/port_tile_typical.lib``  2026-12-21 16:24  efc947dc957fdf2c
fabric_plane  ``build/port_tile/views/port_tile_fast.lib``     2026-12-21 16:24  1a89850799195c32
fabric_plane  ``build/port_tile/views/port_tile.lef``          2026-12-21 16:24  85236c2dcb815d46
============  ===============================================  ================  =================

Each target runs the generator once per corner, writes the SDCs, then runs
the check once per corner, two sessions at a time with 4 threads each. Both
read the netlist with the kit's LEFs (and the SRAM LEFs or the tile's
abstract), so macros are known as such, and the same SPEF at every corner.
In one session the check reads the hand-off SDC of each mode before
anything of ``/opt/signoff`` is loaded and without ``::clock_tree_built``,
and stops if the helper's procs appear. It then links the design again,
which deletes every constraint, and reads the project's SDC of each mode
with the tree flag set. The SPEF is read again after each SDC. A hand-off
that names ``/opt/signoff``, sources a file, lacks the header line or
leaves a clock ideal fails, and so does a missing or empty file, an SDC line
that the reader refuses, a report without a path, more than 20 drivers
without parasitics, or a difference over 1 ps.

Results
=======

Worst slack in ps, the same for both constraint sets in every row, so the
difference is 0.000 ps throughout:

============  =====  ======  ===============  ===============  ============
Level         Mode   Corner  Setup (hand-off  Hold (hand-off   Difference
                             and project)     and project)
============  =====  ======  ===============  ===============  ============
port_tile     func   SS      17.818           36.917           0.000, 0.000
port_tile     func   TT      58.101           21.240           0.000, 0.000
port_tile     func   FF      77.818           10.365           0.000, 0.000
port_tile     shift  SS      6591.087         36.917           0.000, 0.000
port_tile     shift  TT      6690.675         21.240           0.000, 0.000
port_tile     shift  FF      6751.488         10.365           0.000, 0.000
fabric_plane  func   SS      18.716           35.531           0.000, 0.000
fabric_plane  func   TT      123.983          20.539           0.000, 0.000
fabric_plane  func   FF      183.178          10.058           0.000, 0.000
fabric_plane  shift  SS      459.807          35.531           0.000, 0.000
fabric_plane  shift  TT      473.802          20.539           0.000, 0.000
fabric_plane  shift  FF      480.186          10.058           0.000, 0.000
============  =====  ======  ===============  ===============  ============

These are the final layouts of both levels (the tile on its 53% outline and
the top's fourth layout), as ``make handoff`` ran them at commit ``3619e06``
in 35 seconds. An earlier top layout of the afternoon missed func setup at SS
by 10.4 ps, from ``g_port[6].reset_pipe[3]`` into tile 6, and both sets gave
that miss too. The worst top setup here runs into the AHB slave's address
register, as in the top's sign-off, which reads it 5.8 ps tighter with its
own extraction.

Bad cases
=========

``make handoff-sdc-faults`` times two broken copies of the tile's hand-off
at SS and expects each to fail on its own fault:

.. code-block:: text

   handoff_port_delay: fails as it should: HANDOFF FAIL level port_tile corner slow: the hand-off
     and the project's constraints disagree by more than 1.0 ps: func setup by -20.000 ps
   handoff_source: fails as it should: HANDOFF FAIL level port_tile corner slow:
     build/handoff/port_tile/faults/handoff_source/port_tile_func.sdc sources a file
   2 faults caught, 0 missed

``tests/cases/handoff_port_delay.sed`` moves the stream inputs' late budget
from 450 to 470 ps, and ``tests/cases/handoff_source.sed`` adds a
``source`` of the flow SDC. A hand-off folder without the func SDC and one
with an unknown option on its last line also failed, by hand, with
``missing or empty file`` and the reader's ``STA-0562``.

What was not checked
====================

The check compares worst slack only, so a budget counts only where a port
path is the worst one. That is so for the tile's func setup at every corner
and its hold at TT, and for the top's func setup and hold at TT and setup
at FF. Elsewhere a register path or the reset bound is worst, and a wrong
budget on a port with room would go unseen. The hand-off text is written from
the project's SDC line by line, which covers the rest. The chip team's own
tools were not tried, and neither was a session with several corners, where
``handoff_corner`` must be set per analysis view. The tile's ``final.odb``
was not read, since the netlist with the LEFs gives the same macros.
