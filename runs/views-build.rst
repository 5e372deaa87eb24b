Channel views against flat timing, and the clean build of d393816
===================================================================

The build of f728a00 (``channel-lag-build.rst``) met every target of its layout but two:
clk_mem skew at SS and the boundary comparison of flat and abstract timing, 29.8 ps against
10 (24.7 ps on the channel before 56c2004). This record gives what the channel's views got
wrong, how they are written now (d393816), their reading on the build of f728a00, a trace of
the clock wires below the clock layers, and one ``make signoff RECORD=1`` of d393816 from a
clean clone with an empty build folder.

What the views got wrong
------------------------

The comparison reads the 20 worst boundary paths of each class (bank, cfg, fetch and fill,
write), for setup and hold, in both modes at SS and FF, once flat (both netlists, each level's
extracted parasitics) and once with the channel's views at the top, and takes the slack on
the views less the flat slack. Means of that difference by class and check on the build of
f728a00, with the views of 56c2004:

=================== =========== =========== =========== ===========
Class               setup SS    hold SS     setup FF    hold FF
=================== =========== =========== =========== ===========
bank (func)         -17.3       +14.0       -21.4       +11.8
cfg (func)          -7.6        +14.4       -2.5        +13.8
fetch and fill      -7.9        +13.9       -11.1       +6.5
write (func)        +2.4        +16.9       -0.4        +8.5
=================== =========== =========== =========== ===========

Hold read optimistic in every class and setup pessimistic in all but write, with a spread of
up to 30 ps inside a class. The view writer (OpenSTA's ``write_timing_model``) sets the derates aside,
writes each check as one value at the input slew of its session, and writes a clocked
output's arc as the late arrival, which the top then also reads for hold. The views added
one margin to every check, twice the derate of the mean clock insertion (20.3 ps at SS,
13.1 at FF), and were written at the 80 ps slew limit. So:

- a check's real derate is that of its own path and tree, 8.4 to 73.5 ps at SS, not one
  figure;
- at the 12 to 50 ps that the top delivers, the internal path is shorter than at 80 ps,
  which made setup pessimistic and hold optimistic by the same amount;
- hold at a channel output was read on the late arrival, 10 to 30 ps after the early one at
  SS.

The views now
-------------

``flow/scripts/abstract.tcl`` (d393816) writes, in one session a corner:

- the model at six input slews (5, 10, 20, 40, 80 and 120 ps), and every setup and hold
  check as a table over the data pin's slew;
- on each check, the derate of that pin's path and tree for that clock: the worst slack from
  the pin without the derate less that with it, with the pin launched at the ideal edge of
  the clock;
- a max view (``tfc_channel_CORNER.lib``) whose clocked output arcs are the writer's nominal
  late arrival, and a min view (``tfc_channel_CORNER_min.lib``) with the nominal early
  arrival, each arc shifted by the early less the late arrival of its pin, clock and edge.
  The top derates both itself, as it derates every cell.

The top's sessions read the min view for early delays (``read_liberty -min`` in one-corner
sessions, ``define_scene -liberty_min`` in the scenes), and so do the boundary comparison and
the top's hand-off models. Sign-off takes one Liberty file a corner for a macro, the max view.

Two faults of the first trials were found and mended, and the second is also a stop in the
script. The first trial derived
each check's derate from the constraint file's input delays, which refer to a register's
clock pin, so the slack difference also held the derate of that pin's clock (about 10 ps at
SS); and it derated the output arcs, which the top derates again. Its reading was 21.1 ps.
The second trial read the outputs' early arrival with the input delays still set, so the
early arrival of ``scan_out[3]`` was that of ``test_mode`` through the output gate, 249 ps
before the late one; the session now removes the input delays first and stops if an output's
path starts at an input. Both stops were seen to work: a copy of ``abstract.tcl`` without the
removal stopped at FF with ``abstract: the min path to scan_out[0] starts at the input
test_mode``, and the comparison's abstract session, given a folder without the min views,
failed with ``no file .../tfc_channel_SS_min.lib``.

Reading on the build of f728a00
-------------------------------

Views written by ``abstract.tcl`` of d393816 from the routed channel of that build, abstract
side of the comparison against its top, flat side as recorded:

=================== ===================== =====================
Class               views of 56c2004      views of d393816
=================== ===================== =====================
bank                24.1 ps               3.6 ps
cfg                 29.8 ps               10.6 ps
fetch and fill      22.6 ps               2.2 ps
write               19.3 ps               6.7 ps
=================== ===================== =====================

One path stays over 10 ps: ``u_channel3/cfg_wdata[3]`` in shift at SS (-10.6 ps, 9.2 ns of
slack). The views are written for both modes with the scan enables free, so they time that
pin through the functional path that scan mode's case analysis removes in flat timing. Views
for each mode would remove it; they are not written.

On the top of that build, the flow's reading with these views (both scenes, func) keeps the
worst hold at +9.4 ps at SS and +6.4 ps at FF, as with the old views; at the channel outputs,
hold falls by 6 to 20 ps (``bank_rrow[1]`` at FF 116.2 to 109.8 ps, ``wrsp_error`` at FF
191.6 to 179.9 ps), and at the inputs setup rises by up to 23 ps (``bank_rdata[83]`` at SS
55.9 to 78.4 ps).

Clock wires below the clock layers
----------------------------------

The global router is given M2 to M7 for signals and M6 to M7 for clock nets, and a routed line
misses the tree stage's M6 estimate by up to about 25 ps. On the top of f728a00, the router's
first pass (``global_route`` on the tree stage's database, before any repair or incremental
route) already puts whole first segments of lines on M4: ``leaf_split_12_line1_net`` has
99.7 µm of M4 guide and no M6, ``u_channel2_clk_core_line1_net`` 93.5 µm,
``u_strip_buffer_u_bank3_u_ram_clk_line1_net`` 90.6 µm. Each is a net of two BUFx12 pins,
typed CLOCK, with no register clock pin, which is the router's own test for a net that takes
the clock layers. Later segments of the same lines run on M6. The incremental routes and the
net types are therefore not the cause; what in the router's layer assignment leaves these
nets below their range was not traced.

The same happens on the clean build of d393816 below, where it costs a target. Its
``clk_mem_out`` line runs from the cluster through four SLVT BUFx12 to the port driver, at
the same places as on f728a00 (within 0.3 µm), but the router's first pass on the tree
stage's database puts the third segment (``output10525_A_line3_net``, from (155.8, 105.6)
to (231.4, 131.8) µm) on M2 to M5 (37.1, 18.2, 42.2 and 43.9 µm of guide) with 16.0 µm on
M6, where f728a00's took 78.7 µm of M6 and 25.1 of M7. Read at SS on the ECO's extraction
of the routed top, that segment takes 78.7 ps against 45.8, and the port is reached at
404.2 ps against 372.4; the ECO's clock step then reads the advance at 144.4 ps against
170 wanted, with no pad on the line to take out and the driver already a BUFx12.

The default router is not the only one: ``global_route -use_cugr`` on the same database of
the clean build keeps every one of these segments on M6 and M7, with only the pin stacks
below (``output10525_A_line3_net`` 95.8 µm of M6 guide and 162.4 of M7, channel 2's clk_core
third segment 52.4 and 52.4), but it reported 39,820 of wire overflow on 16,838 nets where
the default router reports none, so it is no replacement as it stands. The mend to try next
is a step after the first global route that finds every clock net that holds only buffer
pins and routes below M6, and routes those again on M6 and M7 before the repairs.

Clean build of d393816
----------------------

``make signoff RECORD=1`` ran in a clean clone of d393816 with an empty build folder from
23:02 and ended after 193.8 minutes with exit 2. The channel took 34 minutes to its views
(detailed route 10.5, ECO 13.2); its views are byte for byte those written from the build of
f728a00's channel, so its layout is that of 56c2004 again. The top's stages: floorplan and
grid 2.7 minutes, placement 7.0, tree 4.8, shift hold 1.8, global route 17.5, detailed route
20.8 (no violation), ECO 45.8 (three rounds), last ECO 14.8, final 6.3.

The tree stage set the same leaf targets as on f728a00 (clk_core 518.2 ps, clk_mem 529.5 ps
against 529.9). Global route read every scene met (setup +9.7 ps at SS, hold +5.0 ps at FF). The tree stage and
global route added 158 hold cells, against 5,459 on f728a00, and the ECO's first round made
2,386 changes for hold (2,150 on f728a00); the top's cell area came out at 5,087 µm² against
5,052. Why the early stages added so few hold cells with these views was not traced.
The ECO's clock step read channel 2's clk_mem pin only 6.6 ps after its clk_core pin (37.1
on f728a00), since that channel's clk_core line is late, and the clk_mem_out advance at
144.4 ps; its three rounds ended at setup +8.9 ps and hold at least +3.0 ps in every scene.

.. code-block:: text

   SIGNOFF PASS tfc_channel: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   FAIL  slack        35 of 36 items passed, 1446 s
           fail output_hold/shift/FF: -0.003935 ns (at least 0), reg_irq_reg/QN to reg_irq; 1 of 709 endpoints miss, by 0.003935 ns in all
   SIGNOFF FAIL tfc_top (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record
   own checks: 6 passed, 1 failed

``reg_irq`` in shift at FF misses by 3.9 ps: its budget refers to
``u_write_arbiter.pair01_beat[82]_reg``, whose scan clock arrives at 311.2 ps against
259.4 ps at ``reg_irq_reg``. The last ECO stage read that port at 30.6 ps and so left it,
since it keeps 35 ps at output ports; the flow's session and sign-off's read this budget
34.5 ps apart, as they read ``scan_out[16]`` 29.8 ps apart on f728a00.

============================= ===================== =====================
Figure                        build of f728a00      clean build, d393816
============================= ===================== =====================
top setup (sign-off)          +1.7 ps               +11.4 ps
top hold (sign-off)           +2.8 ps               -3.9 ps (reg_irq)
top power                     98.17 mW              98.40 mW
top IR drop                   2.07%                 2.13%
flat setup, SS                +12.6 ps              +11.4 ps
flat hold, FF func / shift    +3.1 / +3.5 ps        +2.3 / +3.7 ps
clk_core skew SS / FF         82.1 / 92.3 ps        105.2 / 104.2 ps
clk_mem skew SS / FF          117.8 / 77.9 ps       137.0 / 90.0 ps
mem to core crossing SS       77.4 ps               90.5 ps
clk_mem_out advance SS / FF   175.1 / 83.6 ps       151.2 / 62.0 ps
clk_core insertion SS         569.3 ps              594.3 ps
boundary comparison           29.8 ps               8.2 ps
============================= ===================== =====================

The boundary comparison passes in every class (bank 3.6 ps, cfg 8.2, fetch and fill 4.5,
write 6.0): the views are the mend of this record, and on this top the shift-mode path of
``cfg_wdata[3]`` is no longer among the 20 worst. The clock report's misses come from the
routed clock lines: channel 2's clk_core line and the ``clk_mem_out`` line have their third
segment on M2 to M5 (above), and the read scoreboard's gated branch, under which
``beat_data[322]`` sets both clk_mem's latest sink (633.6 ps) and the mem-to-core crossing,
has 98.6, 33.1 and 106.0 µm of guide below M6 on its first line segment, second segment and
the tree's first level, against 5.7, 81.5 and 29.6 µm on f728a00. The lines' buffers stand
where they stood on f728a00; the router placed their wires differently, with the cells
around them placed against other views. Neither the ECO's clock step nor the last ECO
stage can make a line faster than its buffers and wires allow, so these misses stay with
this layout. The four-state run passed, the hand-off wrote its 32 views, and CI passed on
d393816 (8.0 minutes).

The reg_irq miss: the order in which the shift constraints are read
-------------------------------------------------------------------

The shift SDC's port budgets refer to the register nearest the mean clock arrival, as the
sign-off command's helper finds it when the constraints are read. The last ECO stage (and the
ECO rounds) read the shift constraints while ``scan_en`` held every ICG's SE at 1, through
which OpenSTA passes no rising edge, and opened the gates only afterwards. The gated
registers therefore had no arrival when the budgets were resolved, and the mean of the
others chose ``u_read_scoreboard.entry_error[2]_reg``, where sign-off, which times through
the gates, chose ``u_write_arbiter.pair01_beat[82]_reg``. Two probe sessions on the last
ECO stage's database of the clean build, set up as that stage is:

========================================== ======================================== ======================
Order                                      scan_clk budget register                 reg_irq hold, shift FF
========================================== ======================================== ======================
constraints, then gates opened (the stage) ``u_read_scoreboard.entry_error[2]_reg`` +30.6 ps
gates opened, then constraints             ``u_write_arbiter.pair01_beat[82]_reg``  -3.9 ps
sign-off                                   ``u_write_arbiter.pair01_beat[82]_reg``  -3.9 ps
========================================== ======================================== ======================

The same order would account for the 29.8 ps by which the stage and sign-off read
``scan_out[16]`` on the build of f728a00; that build was not probed. f41c389 opens the gates first in the last ECO stage. The ECO rounds
(``eco.tcl``) read the constraints in the old order still; that script is an input of the
channel's ECO stage too, so changing it lays out both levels again.

The top's last ECO stage was then run again with f41c389 on the clean build's database
(``make signoff RECORD=1`` in the same clone, which reran only that stage and the ones after
it). It now reads the shift budgets as sign-off does: before its pass, shift hold at -6.6 ps
at worst, with ``reg_irq`` at -3.9 ps; it made 84 cells slower, after which ``reg_irq`` is the
worst at -3.9 ps, since no threshold-voltage swap on its path gives 3.9 ps. That
port needs a hold buffer, which only the ECO rounds insert, and they still read the budgets in
the old order. The rest of that run (55 minutes) read the same: tfc_channel SIGNOFF PASS,
tfc_top SIGNOFF FAIL with 28 passed and only ``output_hold/shift/FF`` at ``reg_irq`` short by
3.9 ps, and the own checks as on the clean build (6 of 7, the same clock report misses).
The README's figures stay those of the clean build.
