====================================================
Release 1.4: spare cells in both levels' base layers
====================================================

Release 1.4 adds 24 spare islands to the tile and 31 full and 16 edge islands
to the top (the specification, Spare cells), and runs on the parasitics of
the correlation record (``runs/correlation_1_4.rst``). The RTL is frozen at
``ddc8796`` as before. This record gives every try, what went wrong and what
was changed, and the figures before and after.

Tries
=====

Each try is a full build of both levels on the 15-core machine, the tile in
about 2 minutes and the top in about 10.

1. **Spares inserted, the flow as in release 1.3.** The tile's tree came out
   different: the spare flops, scattered over the rows under the SRAMs and
   up the channels, pulled the tree builder's clusters apart, so the leaf
   buffers grew from 154 ``BUFx4`` and 110 ``BUFx6f`` to 6 and 252. Tile power
   rose from 19.55 to 20.15 mW (the spares themselves draw 0.03 mW), and
   sign-off's equivalence check failed on 24 spare flops with no partner in
   the synthesized netlist. The equivalence check now reads the synthesized
   netlist with the planned islands added (``scripts/spare_netlist.py``).
2. **Extraction as sign-off's, estimates per layer.** With the routed wires
   extracted as sign-off extracts them, the top's ECO reported setup falling
   from -17 to -134 ps over three rounds. Sign-off's extraction read 330 ps
   of slew at 32 egress pins of the tile, whose buffers the placer had left
   in the next SRAM channel behind up to 190 um of port net, and the top's
   slew repair put a buffer behind each of those block pins in every round
   (that slew comes from inside the block, and nothing outside mends it).
   The tile's stream port buffers now stand at the free spot nearest their
   pins, and the top's slew repair passes over block pins.
3. **Port buffers at their pins.** The longest port net fell from 194 to
   16 um and the pins' slew to 48 ps at most. The top closed at +7.3 ps of
   setup and +10.1 ps of hold, with the plane's mean register arrival at
   561.8 ps at SS. The tile's own sign-off then failed ``electrical`` on two
   pins, the long wire now lying ahead of a port buffer (360 ps at
   ``output228/A``). The tile's repair on the global routes keeps a 15%
   slew margin, and its ECO mends slew faults as the top's does.
4. **Spare flops off the tree builder's clusters.** In the tile the spare
   flops join the nearest ungated leaf buffer once the tree is built
   (attached first to any leaf, half of them landed behind a clock gate,
   which the spare check failed). The tree's leaves went back to 107
   ``BUFx4`` and 165 ``BUFx6f`` and the tile's power to 19.69 mW. The top's ECO
   then broke hold by 6 ps in its third round of cluster padding, twice.
   That round is now taken back (``begin_trial``, ``end_trial -undo``), and
   the first round trims the structure's branch and stem buffers again on
   the extracted wires.
5. **Vt recovery and slew.** Sign-off failed the tile's ``electrical`` on one
   pin, 350 ps at ``output230/A``: Vt recovery had swapped the inverter that
   drives its 134 um wire to RVT. Vt recovery now sends such drivers back to
   LVT (one cell in the tile).

6. **The top's regions trimmed at FF; output paths kept LVT.** On the
   layout of try 5, flat timing and the spare check passed, and two figures
   failed (sign-off was not run on it). The top registers' worst
   offset read 37.4 ps at FF against 30 (27.4 ps at SS): trimmed at SS, with
   mid-strip 3 ps late, the regions stood 6 ps later against the tiles at FF
   than at SS, since the top's clock paths hold more wire than the tiles'. And
   ``ingress7_ready`` missed its budget without the common-path credit by
   4.0 ps at SS (+48.1 ps with it), on a path from the reset pipeline through
   the tile: the flow times output paths with a credit that the chip, timing
   through the view, does not get. The regions are now trimmed to the tiles'
   mean at FF, on the global routes and again on the routed wires, and Vt
   recovery leaves the 86 cells on paths to the top's output ports in LVT.
   The worst offsets became 27.3 ps at SS and 28.8 ps at FF and the worst
   port group without credit +8.3 ps (AHB inputs' hold at FF). The tile
   passed sign-off, and the top failed one item: its static drop on VDD was
   2.47% (limit 2.25%) at the clock buffers of eleven station flops of port 6,
   which the placer had put in the south edge band under tile 6.
7. **Soft blockages over the edge bands.** Kept out of the bands by the
   global placer, the flops and clock buffers went elsewhere, and the drop
   fell to 1.61% (``signoff run --only ir``). But a long net from the west
   band to the first request station now ran 0.13 um beside the trunk on M6
   for 166 um, and sign-off's extraction, which lumps a run's coupling at its
   end, put 5.0 and 2.9 fF on two trunk stages: the split came 14 ps later at SS, the
   plane's mean at FF reached 383.4 ps (limit 377), the top registers' worst
   offset 32.5 ps at FF, and the ECO's first round was taken back for setup.
   The blockages were reverted.
8. **Supply vias in the south edge band.** The drop map of try 6 showed VDD
   alone weak in the south band (17.3 mV there against 2.4 mV for VSS and in
   the north band), falling off from x = 240 to 470 um, the only stretch where
   the grid's M5 stubs reach the band's M6 VDD strap. The grid generator had
   left out the via at the other 62 VDD stubs, whose ends lie 0.22 um short of
   the strap's top. The finish now adds the grid's own three-row via at each
   of them; the layout is try 6's otherwise, cell for cell and wire for wire.
   This is the final layout.

Results
=======

Release 1.3 as released is the record of its release run (the flow's own
extraction); restated, the same layouts on sign-off's extraction
(``runs/correlation_1_4.rst``); release 1.4 is the layout of try 8, in the
working build at ``87058a0`` (the flow's figures are on sign-off's
extraction since release 1.4). Spares are counted apart.

=======================================  ====================  ====================  ====================
Figure                                   Release 1.3, as       Release 1.3,          Release 1.4
                                         released              restated
=======================================  ====================  ====================  ====================
plane mean arrival SS / TT / FF (ps)     573.4 / 442.0 /       600.3 / 467.9 /       569.4 / 441.2 /
                                         366.8                 391.5                 367.8
tile registers' mean SS / FF (ps)        573.0 / 366.7         599.1 / 390.7         569.1 / 367.2
top registers' mean SS / FF (ps)         577.6 / 368.1         611.4 / 398.8         572.3 / 373.8
top registers' worst offset SS / FF      21.3 / 20.7           not measured          27.3 / 28.8
tile's own insertion SS / FF (ps)        242.2 / 143.7         242.2 / 143.7 (tile   216.7 / 127.3
                                                               sign-off)
no credit, stream groups, least (ps)     +13.4                 +12.9 (routed)        +31.9 (egress2 out
                                                                                     hold, FF)
no credit, AHB group, least (ps)         +11.0                 +8.9 (routed)         +8.3 (inputs' hold,
                                                                                     FF)
sign-off setup SS, tile / top (ps)       +37.8 / +9.2          same runs             +31.8 / +14.0
sign-off hold FF, tile / top (ps)        +7.9 / +10.3          same runs             +15.4 / +8.4
flat setup SS / hold FF (ps)             +15.8 / +10.1         +19.7 / +10.3         +17.2 / +2.8
workload power, tile / plane (mW)        19.55 / 170.26        same runs             19.71 / 171.14
static drop VDD / VSS, tile              0.13% / 0.14%         same runs             0.12% / 0.10%
static drop VDD / VSS, top               1.80% / 1.34%         same runs             1.40% / 1.36%
global-route overflow, tile / top        190 / 6 tracks        same layouts          68 / 4 tracks
design cells, tile / top (synthesized)   16,650 / 19,659       same                  16,650 / 19,652
spares, tile / top                       none                  none                  336 / 530 (24 and
                                                                                     31 + 16 islands)
placed cells, tile / top (no fill,       not recorded          not recorded          21,757 / 35,298 and
spares apart)                                                                        336 / 530
=======================================  ====================  ====================  ====================

Release 1.3's column is its release record; restated is the same layouts on
sign-off's extraction (``runs/correlation_1_4.rst``), where sign-off's own
figures (setup, hold, power, drop) were sign-off's already. The overflow is
the last global routing's count of tracks over capacity (``GRT-9038`` in each
level's ``route.log``); both levels' detailed routing ended clean. The top's
sign-off setup and hold are those of its own run, which times the tiles
through their views. Release 1.4's flat hold at FF (+2.8 ps, ``ahb_htrans[1]``
to ``ahb_hreadyout``) is less than release 1.3's +10.1 ps: the AHB front end's
registers hang 22.7 ps after the tiles' mean at FF, where the port delays
count from the top's mean.
