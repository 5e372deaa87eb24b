Top from clock tree to GDS
==========================

The top has been taken to GDS twice on the same RTL. The first run used the stock clock tree and the views of the first routed channel. The second used the held-sink tree of the clock tree record, with both modes repaired together and the kit's hold cells freed, and the views of the channel's ECO variant, whose LEF is the same. The first run showed that the top routes without overflow and that its timing was held back by the tree.

First run
---------

Global routing
~~~~~~~~~~~~~~

The global router ended without overflow on every layer after the platform's 25% reduction, so the floorplan and placement settings were left as they are. The band between banks and channels, which the plan's band budget expected to be the tightest part, does not show in the totals:

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   ---------------------------------------------------------------------------------------
   M1                   0             0            0.00%             0 /  0 /  0
   M2             1576143        287711           18.25%             0 /  0 /  0
   M3             1991057        321341           16.14%             0 /  0 /  0
   M4             1527975        295050           19.31%             0 /  0 /  0
   M5             1572237        165971           10.56%             0 /  0 /  0
   M6             1122307        210347           18.74%             0 /  0 /  0
   M7             1131095         37214            3.29%             0 /  0 /  0
   ---------------------------------------------------------------------------------------
   Total          8920814       1317634           14.77%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 839723 um

Global placement had estimated 3.8% of the tiles overflowed, which the router's own figures do not confirm.

Timing
~~~~~~

Hold repair after the tree inserted 12,945 buffers and could not close hold (``RSZ-0064``, -213 ps left at ``u_channel2/scan_in[0]``). The shift-mode stage added 580 and the repair after global routing 1,297 more, 14,822 in all. Most of them pad scan inputs and crossings whose two clocks arrive hundreds of picoseconds apart, because the three clocks' trees are not aligned.

.. code-block:: text

   clk_core   setup wns   -366.6 tns   -20092.0 failing 259
   clk_core   hold  wns   -228.6 tns    -2473.3 failing 38
   clk_mem    setup wns   -158.0 tns    -7637.0 failing 160
   clk_reg    setup wns   -463.1 tns    -2132.5 failing 12
   electrical slew 100 capacitance 1 fanout 0

These figures are at global route, with the channel's abstract and the typical-only SRAM model, and are estimates.

Detailed routing and final figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Detailed routing needed 31 passes and 8,263 s (20,082 violations after the first pass, 551 after the ninth, 0 after the thirty-second), most of them end-of-line keep-out, short and spacing markers on M2 to M4. The final stage filled the rows, wrote the database, DEF, netlist and SPEF, and extracted parasitics. The GDS streams the channel's routed GDS into each channel instance, and the banks stay empty cells since the kit has no layout for fakeram_256x128.

========================= =============== ==============
Figure (extracted)        SS              FF
========================= =============== ==============
setup TNS, ps (endpoints) -41,770.7 (623) -78.5 (1)
hold WNS, ps              -202.7          -168.3
hold TNS, ps (endpoints)  -3,546.7 (234)  -6,310.8 (613)
clk_core flops, ps        5 to 608        3 to 477
clk_mem flops, ps         454 to 776      328 to 514
clk_reg flops, ps         160 to 208      146 to 196
========================= =============== ==============

The worst setup slack of each clock, over both corners, is -482.7 ps for clk_core, -196.1 ps for clk_mem and -408.7 ps for clk_reg. The worst clock pin slew is 242.9 ps, and the router left no violation. The top holds 44,489 instances with the macros, 37,330 µm².

The slew check finds 165 pins over their limit. Stage times on 8 threads: clock tree 861 s, shift hold 72 s, global route 1,992 s, detailed route 8,263 s, final 569 s, GDS 48 s.

Not met: insertion, skew and crossing skew at every clock (see the clock tree record), setup and hold at both corners, and slew. These follow from the tree. Not checked by the flow: IR drop and flat timing with the channel's netlist.

Second run
----------

The second run rebuilt the top from the floorplan on the channel's ECO variant and routed it with no global-route overflow and no router violation. Hold cells and an aligned tree took the hold buffers from 14,822 to 4,662 (4,432 HB4xp67 after the tree, 75 in the shift stage, 155 after global routing), and with them the detailed route from 8,263 s to 2,216 s.

.. code-block:: text

   timing: slow       setup wns     11.7 failing 0
   timing: fast       hold  wns      3.9 failing 0
   timing: shift_fast hold  wns      5.1 failing 0
   Total          8885678       1289514           14.51%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 812322 um
   [INFO DRT-0199]   Number of violations = 13046.
   [INFO DRT-0199]   Number of violations = 0.

Every scene met setup and hold at global route. On the extracted parasitics of the final stage, hold fell short at FF:

.. code-block:: text

   slow  setup wns     21.4 tns        0.0 failing 0
   fast  hold  wns    -26.4 tns    -4340.2 failing 808
   shift_fast hold  wns    -24.2 tns     -179.5 failing 22

Most failing endpoints are SRAM inputs and registers behind clock gates, whose clocks come over the long lines of the held-sink tree. A line's delay is mostly wire, which does not speed up at FF as the cell-bound register trees do, so a line padded to the leaf target at SS arrives late at FF. The SRAM's 50 ps hold time from its typical model makes its data inputs the worst. The path below is the flow's own report at FF:

.. code-block:: text

    298.1 ^ u_bank_crossbar.read_bank_addr[28]_reg/CLK (SDFHx1_ASAP7_75t_L)
    421.9 ^ u_strip_buffer.u_bank6.u_ram/addr_in[4] (fakeram_256x128)
    391.8 ^ u_strip_buffer.u_bank6.u_ram/clk (fakeram_256x128)
     50.0   446.1   library hold time
    -24.2   slack (VIOLATED)

========================= =================== =====================
Figure                    First run           Second run
========================= =================== =====================
hold buffers              14,822              4,662
instances with the macros 44,489              32,944
cell area with the macros 37,330 µm²          36,654 µm²
global route usage        14.77%, no overflow 14.51%, no overflow
detailed route            8,263 s, 31 passes  2,216 s, 7 passes
setup WNS, flow, SS       -482.7              +21.4
hold WNS, flow, FF        -168.3              -26.4 (808 endpoints)
========================= =================== =====================

Stage times on 8 threads: floorplan 111 s, grid 204 s, global placement 1,005 s, detailed placement 55 s, clock tree 378 s, shift stage 202 s, global route 765 s, detailed route 2,216 s, final 702 s, GDS 27 s.

The tree stage's stamp was renewed by hand after a guard was added to the top's settings, which another stage reads before the libraries are loaded. The guard changes nothing in the tree stage.

ECO trial
~~~~~~~~~

The ECO stage that the next top run takes was tried on this routed database in a scratch folder with the settings of commit 9b377da. It was stopped in its detailed route, so its figures are the flow's own on the patched netlist before routing:

.. code-block:: text

   eco: before fast       min wns    -26.4 failing 808
   eco: before shift_fast min wns    -62.0 failing 1662
   eco: 706 output buffers added
   eco: 9 changes for setup, 2700 for hold
   eco: after  slow       max wns    -16.6 failing 2
   eco: after  fast       min wns    -10.3 failing 16
   eco: after  shift_fast min wns    -33.3 failing 390
   eco: 2696 cells added

The stage buffered 706 outputs because their port buffers were hold cells, which the stage does not take for buffers, so the trial overstates the next run's cell count and its setup cost. The shift misses at the SRAM data inputs stay, since most of them have too little setup slack for a hold cell by the stage's 40 ps rule.

Third routed top
----------------

Flow of commit d2ece5f with the channel of dc35081: the held-sink tree with upper-metal lines and far and late leaves on lines (``tfc_top-clock-tree.rst``), slew repair at global route with a 20% margin, the channel views written at the top's input slew with the derate kept, and the ECO stage with hold cells. The floorplan, placement, tree and global route read the channel's views from before its last ECO (two hold buffers and a slew repair inside the channel, same LEF); detailed routing, the ECO, the final stage and sign-off read the signed-off channel's.

=========================== ========= ===================================================
Stage                       Time, s   Result
=========================== ========= ===================================================
floorplan, grid, placement  1,342
clock tree                  813       4,689 hold buffers; setup +27.6 ps (clk_core), +12.4 ps (clk_mem)
shift stage                 220       17 hold buffers
global route                1,037     no overflow, 14.57% usage; setup +4.8 ps SS, hold -11.3 ps FF (1 endpoint)
detailed route              2,251     0 violations
ECO                         1,963     989 cells, 1,469 changes for hold; 12,294 nets routed again, 0 violations
final, GDS                  751
=========================== ========= ===================================================

The ECO's own view before and after its changes:

.. code-block:: text

   eco: before slow       max wns    -16.1 failing 5
   eco: before fast       min wns    -30.4 failing 209
   eco: before shift_fast min wns    -40.2 failing 617
   eco: 3 changes for setup, 1469 for hold
   eco: after  slow       max wns    -31.8 failing 7
   eco: after  fast       min wns    -22.3 failing 8
   eco: after  shift_fast min wns    -14.5 failing 109
   eco: 12294 nets to route again, 9838 cells beside the new or swapped ones

The neighbours' rip-up made the ECO's detailed route close to a whole route (13,628 violations in its first pass, 0 at the end). Setup fell where hold cells went onto bank address inputs that kept 40 ps: an HB1xp67 there costs up to 100 ps at SS.

.. code-block:: text

     1    8.2   68.0   55.0 1374.9 ^ place5891/Y (BUFx2_ASAP7_75t_R)
     1    5.3  124.6   98.4 1473.4 ^ eco_hold1217089/Y (HB1xp67_ASAP7_75t_R)
                93.5    0.6 1474.0 ^ u_strip_buffer.u_bank4.u_ram/addr_in[0] (fakeram_256x128)

Commit d94d1e2 takes such a cell out again and tries a BUFx2 in its place; it has not been run.

Sign-off, whole run (``signoff run signoff/tfc_top.toml -j 11 --record``):

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 2621 s
           fail slew/func/SS: 4 pins over; worst _23407_/C1 0.3691 ns (at most 0.32), hold16914/A 0.3684 ns (at most 0.32)
   FAIL  slack        29 of 36 items passed, 2622 s
           fail setup/func/SS: -0.040158 ns (at least 0), u_read_scoreboard.r_id[0]_reg/QN to u_strip_buffer.u_bank4.u_ram/addr_in[0]; 8 of 13731 endpoints miss
           fail hold/func/FF: -0.011148 ns (at least 0), u_write_arbiter.pair01_beat[90]_reg/QN to u_write_arbiter.u_stage01.skid_beat[94]_reg/SI; 4 of 13728 endpoints miss
           fail hold/shift/FF: -0.011148 ns (at least 0), ...; 16 of 13726 endpoints miss
   PASS  ir           2 of 2 items passed, 4552 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL tfc_top (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The run took 76 minutes on 11 cores. IR read 2.20% on VDD and 2.03% on VSS with the four channels' power (98.8 mW in all), and levels passed on the signed-off channel's GDS. The record check wrote the top's 18 figures to ``runs/signoff.csv``.

================================ ============================== ==============================
Figure                           Second routed top              Third routed top
================================ ============================== ==============================
setup, SS (sign-off)             +22.9 ps                       -40.2 ps, 8 endpoints
hold, func FF (sign-off)         -26.4 ps, 798 endpoints        -11.1 ps, 4 endpoints
hold, shift FF (sign-off)        -62.0 ps, 1,447 endpoints      -11.1 ps, 16 endpoints
slew over 320 ps at SS           17 pins, 364.8 ps              4 pins, 369.1 ps
clk_core insertion, skew, SS     617.1, 113.5 ps                589.0, 80.8 ps
clk_mem skew SS                  94.5 ps                        106.3 ps
crossing skew SS                 93 to 104 ps                   53 to 114 ps
clk_mem_out, clk_reg_out advance -423, 1 ps                     133.4, 175.1 ps (SS); 61.1, 92.8 ps (FF)
================================ ============================== ==============================

The clock figures are the flat clock report's (``make own-checks``). Flat timing read hold -105.4 ps at SS and -68.4 ps at FF inside the channels, on clk_core to clk_mem paths: the top brings clk_mem to each channel pin 69 ps after clk_core at SS, since it pads the pins so that the channel's registers meet the leaf targets, while the channel is closed with both pins arriving together and its own clk_mem tree 39 ps shorter. Balancing the channel's two trees to one insertion and giving the channels' clk_core and clk_mem pins one target (no lag) is the next change; it rebuilds the channel from its tree and the top from its floorplan.
