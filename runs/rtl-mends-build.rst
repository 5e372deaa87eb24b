Build of the RTL mends
======================

Three RTL faults were found by tests that failed: a zero-size job started while DONE was set
raised no interrupt (bench ``regs``), ``reg_irq`` was a flop gated by ``reg_rst`` and could
pulse as a reset took effect (``make check-register-outputs`` on the synthesized top), and
``m_axi_arid`` and ``m_axi_awid`` were unknown from reset until the first burst (``make
fourstate`` with working clock-gate models). The mends are in 00ca1be and 72476a7. The first
changes the channel and the top, the other two the top alone. Both levels were laid out
again from synthesis in one clone whose build folder started empty, with stages run again
where the flow was corrected on the way (below), and this record gives that build and its
sign-off.

Channel
-------

The channel's layout is new, since its netlist changed. Its ECO stage buffered the hold
pins that the settings named for release 1.0's layout, in order, and stopped at the
thirteenth:

.. code-block:: text

   eco: u_write_queue.g_group[0].spare_store[19]_reg/D buffered, setup 499.0
   Error: eco.tcl, 282 eco: u_bank_reader.word_data[57]_reg/D keeps 21.7 ps of setup, too little for a hold buffer

Those lists fit the layout that sign-off had read them on, so they were moved to
``eco/tfc_channel_release_1.0.tcl`` (f1268f4), outside the build. The ECO then ran without
named pins and left two write-queue inputs short of hold at FF in func with no swap left,
and sign-off's slack group read them so:

.. code-block:: text

   FAIL  slack        29 of 30 items passed, 71 s
         fail hold/func/FF: -0.003315 ns (at least 0), output_rows[1509]_reg/QN to u_write_queue.g_group[3].spare_store[485]_reg/D; 2 of 9948 endpoints miss, by 0.004679 ns in all

Every input that the ECO read under its 3 ps margin with no swap left (eleven, each with
over 450 ps of setup) now gets a buffer ahead of its pin (e9ce8b8). The ECO then read
hold at FF +2.6 ps in func, and the whole run passed:

.. code-block:: text

   signoff run signoff/tfc_channel.toml -j 6
   PASS  slack        30 of 30 items passed, 55 s
   PASS  ir           2 of 2 items passed, 404 s
   PASS  drc          3 of 3 items passed, 536 s
   PASS  mutants      2 of 2 items passed, 585 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tfc_channel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

=============================== ================= =================
Channel, sign-off               Release 1.0       This build
=============================== ================= =================
setup, worst of all corners     +22.1 ps          +14.7 ps
hold, worst of all corners      +0.09 ps          +0.60 ps (shift, FF)
power                           5.27 mW           5.22 mW
static IR drop                  0.34%             0.36%
utilization                     76.3%             76.6%
=============================== ================= =================

Counted once each, the channel's stages took 48 minutes to its views (detailed route 14.6
minutes, ECO 19.2). The two ECO runs before the last, with the final stage and views
after the second, added 28 minutes (09:53 to 11:09 in all).

Top
---

The top was laid out against those views from 11:09 (synthesis 0.5 minutes, floorplan and
grid 2.8, placement 8.0, tree 4.9, shift hold 2.4, global route 15.0, detailed route 32.7,
ECO in three rounds 94.7, final 11.5). Global route read setup -8.0 ps at SS (3 endpoints)
and the routed database -71.1 ps (16), from bank 7 into channel 3, whose clk_core pin the
tree stage had clocked 27.5 ps earlier than the trial below did. The ECO's clock step read channel 3's
clk_mem pin 110.0 ps after its clk_core pin and padded the clk_core line by two buffers,
and took pads out of banks 1, 4, 5 and 7 and the ``clk_mem_out`` line:

========================= ============= ============= =============
ECO reading, ps            round 1       round 2       round 3
========================= ============= ============= =============
setup at SS, before        -71.1 (16)    -66.2 (16)    -7.0 (1)
setup at SS, after         -44.2 (21)    -6.7 (1)      -7.0 (1)
hold at FF, func, after    +1.4          +3.0          +3.1
hold at FF, shift, after   -5.1 (55)     +3.0          +3.0
========================= ============= ============= =============

Each round reads the wires of the round before it (the first, the routed database), before
and after its own changes. The first round's -44.2 ps is bank 7's ``ce_in``, where the round
put a hold cell (HB1xp67, 73.9 ps at SS) while its clock step took two pads out of bank 7's
line, and the second round mended it. The third round left one endpoint:

.. code-block:: text

   Startpoint: u_channel3 (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: scan_out[14] (output port clocked by clk_reg)
     72.6 3257.9 ^ u_channel3_clk_core_line3/Y (BUFx12_ASAP7_75t_L)
     53.0 3310.9 ^ u_channel3_clk_core_line4_eco_pad0/Y (BUFx2_ASAP7_75t_R)
     27.9 3338.8 ^ u_channel3_clk_core_line4_eco_pad1/Y (BUFx2_ASAP7_75t_R)
    435.7 3808.4 ^ u_channel3/scan_out[2] (tfc_channel)
     86.4 3894.7 ^ wire15991/Y (BUFx12f_ASAP7_75t_R)
    107.0 4158.2 ^ wire2001/Y (BUFx16f_ASAP7_75t_R)
          -7.0   slack (VIOLATED)

and the round's own log read the same port as met:

.. code-block:: text

   eco: scan_out[14] max 16.6 min 338.1

The scan ports are timed in func against all three clocks, and the ECO's endpoint slack
takes the first path that ``find_timing_paths -to`` returns, which was the port's clk_core
path. The final stage read the same -7.0 ps, and hold in shift at FF read -3.1 ps in the
ECO's view at ``beat_data[417]_reg/D``, an input port into a register behind the read
scoreboard's gate, which the third round had read +3.0 ps on the wires before its own.

The top's flow now has a last ECO stage (56c2004): a fourth round of the ECO on the stage's
output, then a pass of threshold-voltage swaps (``eco_vt.tcl``) on a new extraction that
reads every endpoint's worst path over all clocks. The ECO stage itself is unchanged, so its
rounds were not run again. Tried on the third round's output, the pass took scan_out[14] to
+18.7 ps with one swap. The fourth round buffered the hold miss:

.. code-block:: text

   eco: before shift_fast min wns     -3.1 failing 1
   eco: after  shift_fast min wns      3.0 failing 0

The last ECO stage took 26.2 minutes and the final stage read setup +10.8 ps at SS and hold
+3.0 ps at FF, the shift view +3.2 ps.

Sign-off and own checks
-----------------------

``make signoff RECORD=1`` ran in the same clone at 56c2004 from 14:47, the two levels' commands
beside the own checks and the hand-off views, and ended after 57 minutes with exit 2 from the
own checks:

.. code-block:: text

   signoff run signoff/tfc_channel.toml -j 6  --record
   SIGNOFF PASS tfc_channel: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   signoff run signoff/tfc_top.toml -j 8  --record
   PASS  slack        36 of 36 items passed, 1950 s
   PASS  clocks       16 of 16 items passed, 2754 s
   PASS  ir           2 of 2 items passed, 3153 s
   PASS  routing      6 of 6 items passed, 3433 s
   figures: ... power_mw=98.307 period_ns=1 setup_slack_ns=0.010769 hold_slack_ns=0.002989 ...
   SIGNOFF PASS tfc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's setup is +10.8 ps at SS, hold +18.7 ps at SS and +3.0 ps at FF (in shift), with
98.31 mW and 2.09% of static drop (release 1.0: +9.4, +1.9 and +2.7 ps, 98.55 mW, 2.06%).
Both levels' figures are written to ``runs/signoff.csv``. The four-state run passed, and the
hand-off views were written.

The own checks, read flat in OpenSTA with each level's extracted parasitics:

.. code-block:: text

   flat_timing: PASS setup func SS worst 20.9 ps at u_strip_buffer.u_bank4.u_ram/addr_in[5], 0 endpoints below 0
   flat_timing: FAIL hold func FF worst -0.3 ps at u_channel3/u_write_queue.g_group[0].spare_store[83]_reg/D, 2 endpoints below 0
   flat_timing: PASS hold shift FF worst 3.2 ps at u_strip_buffer.u_bank6.u_ram/addr_in[1], 0 endpoints below 0
   clock_report: FAIL func SS clk_core skew 100.0 ps, at most 100 ps, from cfg_wdata[10]_reg/CLK (481.3) to u_channel3/output_rows[1049]_reg/CLK (581.4)
   clock_report: FAIL func SS clk_mem skew 137.6 ps, at most 100 ps, from u_channel0/wr_data[132]_reg/CLK (506.2) to beat_data[491]_reg/CLK (643.7)
   clock_report: FAIL func SS crossing clk_mem to clk_core skew 88.6 ps, at most 80 ps, 1328 endpoints, 11272 flop pairs, worst beat_data[312]_reg to u_strip_buffer.u_bank4.u_ram/wd_in[56] (0 gate enables and 13 port inputs apart)
   clock_report: FAIL func SS clk_mem_out advance 153.9 ps, window 160 to 240 ps, port at 424.7 ps, mean of 1930 m_axi_* registers at 578.7 ps
   clock_report: FAIL func FF clk_mem_out advance 69.4 ps, window 80 to 120 ps, port at 269.1 ps, mean of 1930 m_axi_* registers at 338.5 ps
   boundary_timing: FAIL cfg: 160 paths, 68 differ by more than 10 ps, largest -29.1 ps at u_channel3/cfg_wdata[3] (shift SS setup)
   register_outputs: PASS reg_irq: driven by reg_irq_reg/QN (SDFHx1_ASAP7_75t_L) through BUFx2_ASAP7_75t_L, INVx1_ASAP7_75t_R
   own checks: 4 passed, 3 failed

The SLVT share (7.4% top, 12.2% channel, 10.7% flat), the channel's utilization (62.6% to
76.6%), the scan shift through all 20 chains and the four-state run (1710 samples of 19
control outputs) pass.

======================================= ==================== ====================
Own check                               Top of 8563929       This build
======================================= ==================== ====================
flat setup, func SS                     +19.9 ps             +20.9 ps
flat hold, func FF                      met                  -0.3 ps (2)
flat hold, shift FF                     +2.7 ps              +3.2 ps
clk_core skew, SS                       92.1 ps              100.0 ps
clk_mem skew, SS                        128.7 ps             137.6 ps
crossing mem to core, SS                79.6 ps              88.6 ps
``clk_mem_out`` advance, SS and FF      158.0, 78.8 ps       153.9, 69.4 ps
boundary comparison                     24.7 ps              29.1 ps
======================================= ==================== ====================

The latest clk_core sink is in channel 3, behind the two pads that the ECO put on its
clk_core line, and the two flat hold misses are core-to-mem crossings inside channel 3. The
cause of those two was not traced in this build. The latest clk_mem sinks are again
registers behind the read scoreboard's gate.

Trial: the divided clocks read at SS alone in the tree stage
------------------------------------------------------------

The tree stage pads the held clock lines in a session of the slow and the fast corner. On
this build's tree-stage database, with placement parasitics, a session of that kind gives
the divided clocks one source latency for both scenes, and a session of SS alone reads the
roots later by the same amount at every sink below them (a probe in /tmp, not kept):

=================================== =============== =============== ============
Arrival at SS, ps                    SS alone        two corners     difference
=================================== =============== =============== ============
clk_core root (core mux)             48.7            48.7 (FF 29.0)  0.0
clk_mem root (mem mux)               121.6           97.4 (FF 97.4)  24.2
clk_reg root (reg mux)               120.6           96.7 (FF 96.7)  23.9
channel 0 clk_mem pin                372.6           348.5           24.1
channel 2 clk_mem pin                380.0           355.8           24.1
=================================== =============== =============== ============

A trial of the tree stage on this build's placement read each root in a session of SS
alone (a subprocess on the database as it stood after the tree) and added the difference
to every arrival of that clock. The clk_core and clk_reg targets rose from 509.4 to 519.6 ps,
since clk_mem's floor now read 549.6 ps and the divided clocks lag clk_core by 30 ps at
most. Read at SS alone at the end of the tree stage:

=================================== =============== ===============
SS alone, ps                         Build           Trial
=================================== =============== ===============
channel 0 to 3 clk_mem lag           54.5, 59.5,     56.3, 59.7,
                                     55.3, 82.8      56.6, 55.3
clk_core registers' mean             511.5           520.5
clk_mem registers' mean              555.6           555.6
clk_reg registers' mean              544.2           522.0
tree stage setup, two corners        -27.7 ps (9)    -5.8 ps (1)
global route setup at SS             -8.0 ps (3)     -13.8 ps (2)
global route hold at FF              +3.8 ps         -0.2 ps (1)
=================================== =============== ===============

The trial sets the divided clocks where the tree stage aims them, and channel 3's lag,
which routing took to 110 ps on the build, is 55.3 ps at the tree stage. At global route it
was no better than the build, so it was not made part of the flow, and the ECO's clock step
stays the correction on the routed wires.

Open
----

- The own checks' misses above, each a row of ``signoff/pending``.
- The ECO rounds read an endpoint's slack from its first path group. The last ECO stage's
  swaps read every group, for setup at SS and hold at FF, but hold buffers are placed by the
  rounds alone.
- The tree stage's two-corner reading of the divided clocks stands, and the ECO's clock step
  corrects the lines on the routed wires.
