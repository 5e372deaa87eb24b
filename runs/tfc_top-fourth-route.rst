Fourth routed top
=================

The top was built again from its floorplan against the channel of ``tfc_channel-crossing-margin.rst``, on the flow of 25f927c.

Cause
-----

The third routed top (flow of d2ece5f) left these misses, besides the channels' own:

- setup at SS, 40.2 ps short at 8 bank address inputs, behind ECO hold cells of about 100 ps;
- hold at FF, 11.1 ps short at 4 func and 16 shift endpoints;
- slew at SS on 4 pins (369.1 ps). Two ``wire`` and two ``load_slew`` buffers of repair_design were HB1xp67 and HB4xp67 hold cells, which the top frees for hold repair;
- clk_mem's tree drifted from its target once routed. A read of the pin arrivals on the tree stage's estimate, on the global route and on the final extraction (single corner, SS) put the drift in the lines: each clock's start net in the cluster drove every line's first buffer, one step (up to 100 µm) along the line, and channel 0's first clk_mem pad took 71 ps.

Changes
-------

- The first buffer of each line stands beside the cluster (330059a).
- The divider flops, the inverters behind them and the root muxes are SLVT cells, the flops of drive 3 (330059a). The tree stage printed 7 cells swapped.
- repair_design leaves the freed hold cells out at global route and in the ECO (330059a).
- A forwarded port's line with its advance counts to its clock's floor, and clk_mem_out is aimed at 170 ps (1876194).
- Each channel's clk_mem pin is aimed 25 ps early where its line is padded (25f927c).
- The ECO takes an ECO hold cell out again where setup falls short of its margin, and tries the strongest cell first (d94d1e2, first run here).

A trial of the first two changes from the third top's placement, with the third channel's views, gave these tree-stage targets and global-route arrivals at SS (pin arrivals and means read in one corner, on global-route parasitics):

======================================== ========= ===== ==========
Figure (ps, SS)                          Third top Trial Fourth top
======================================== ========= ===== ==========
clk_core leaf target                     528.6     473.3 474.9
clk_mem leaf target                      558.6     496.5 498.0
clk_core mean, global route              540.2     494.6 484.5
clk_mem mean, global route               613.2     548.2 550.4
channel 0, clk_mem pin less clk_core pin 133.4     72.2  55.8
channel 1, the same                      107.0     106.3 91.8
channel 2, the same                      77.9      99.4  49.8
channel 3, the same                      79.2      109.1 93.6
======================================== ========= ===== ==========

The tree stage's hold repair added 3,595 hold cells, against 299 on the trial, most likely because the 25 ps lead of the channels' clk_mem registers moves hold onto their outputs into the top's arbiter. That was not traced.

Results
-------

Detailed routing ended with no violation. The ECO stage stopped the first time a hold cell left setup short ("invalid command name NULL"), because insert_buffer had renamed the buffer that the stage then looked up. Commit c4fc767 finds it as the pin's driver instead. That script is also an input of the channel's ECO, and e0e7bd0 had changed the channel's ECO settings, so ``make`` would have rebuilt the channel's ECO and then the top from its floorplan. The top's ECO, final and GDS stages were therefore run by hand, with the commands and environment of the make recipe, on the flow of c4fc767 and the extraction that the stopped ECO had written. No stage stamp was renewed, so ``make`` still rebuilds them.

.. code-block:: text

   eco: before fast       min wns    -28.3 failing 228
   eco: before shift_fast min wns    -36.0 failing 810
   eco: 23 changes for setup, 1849 for hold
   eco: after  slow       max wns      9.0 failing 0
   eco: after  fast       min wns    -18.2 failing 6
   eco: after  shift_fast min wns    -14.2 failing 134
   eco: 1388 cells added
   eco: 15556 nets to route again, 12545 cells beside the new or swapped ones
   final: 35601 cells, 36825.5 um2, 0 routing violations

Global route had read hold at -9.2 ps in shift at FF on one endpoint. Extraction of the routed top read 810. Most of the misses that remain are the ``beat_data`` registers behind the read-data ports and the bank write-data inputs, which keep too little setup for a second hold cell. Stage times: floorplan and power grid 6.5 min, placement 15, tree 7.7, shift hold 3, global route 18, detailed route 40, ECO 43 (routing 15,556 nets), final 16.5.

Own checks (``make own-checks`` on the final views, each level's own extraction):

=================================== ========================== ==========================
Figure                              Third top (d2ece5f)        Fourth top
=================================== ========================== ==========================
flat setup, func SS                 -40.2                      +1.2
flat hold, func SS                  -105.4 (1,912 endpoints)   -8.6 (34)
flat hold, func FF                  -68.4 (2,840)              -23.3 (785)
flat hold, shift SS                 -5.9 (3)                   -42.7 (2)
flat hold, shift FF                 -21.7 (14)                 -55.4 (51)
clk_core insertion, SS              589.0                      580.2 (mean 527.0)
clk_mem insertion, SS               671.7                      611.1 (mean 550.4)
clk_core skew, SS and FF            80.8, 104.3                123.2, 114.7
clk_mem skew, SS and FF             106.3, 95.0                114.5, 117.3
crossing core to mem, SS and FF     -113.5, -64.1              -91.2, -57.6
crossing mem to core, SS and FF     112.9, 83.2                83.6, -80.4
clk_mem_out advance, SS and FF      133.4, 61.1                99.7, 39.7
clk_reg_out advance, SS and FF      175.1, 92.8                172.4, 89.5
scan shift, 20 chains               pass                       pass (with 8d789b7)
boundary, largest difference        28.1 (cfg)                 34.1 (write)
=================================== ========================== ==========================

The flat hold misses in func all lie in channel 3's core-to-mem crossings (the unpadded line keeps its arrival), and the shift misses at ``u_ctrl.error_reg/D`` in channels 2 and 3 are mem-to-core paths, which the 25 ps lead of the channels' clk_mem pins made worse in shift, where the divider is bypassed. The clock skews grew: clk_core from the configuration registers by the register block (457 ps at SS) to channel 2 (580 ps), and clk_mem from the top's ``fill_slot`` registers (497 ps) to channel 3 (611 ps). The clk_mem_out line counted to the floor on placement parasitics, but the register mean drifted 52 ps later once routed while the port did not, so the advance fell below its window. The scan shift check first failed because its simulation had no model of the new drive-3 divider flop.

A partial sign-off run (``signoff run signoff/tfc_top.toml --only slack,electrical,clocks -j 3 --out build/signoff_top_quick``) judged the same database beside the whole run:

.. code-block:: text

   fail hold/func/FF: -0.004392 ns (at least 0), u_read_scoreboard.entry_slot[35][1]_reg/QN to beat_data[3]_reg/SI; 2 of 13728 endpoints miss
   fail hold/shift/FF: -0.014452 ns (at least 0), u_read_scoreboard.entry_slot[55][1]_reg/QN to u_strip_buffer.u_bank6.u_ram/addr_in[5]; 17 of 13726 endpoints miss
   fail slew/func/SS: 5 pins over; worst u_channel3/clk_core 0.115 ns (at most 0.08), u_channel3/clk_mem 0.1084 ns (at most 0.08)

Setup passes at every corner and mode (it missed by 40.2 ps on the third top), and the slew of the third top's four data pins is gone. Hold misses by 4.4 ps at FF in func (2 endpoints, against 11.1 ps and 4) and by 14.5 ps in shift (17, against 16). Five channel clock pins (clk_core and clk_mem of channel 3, clk_core of channel 2, clk_mem of channels 1 and 2) take 91 to 115 ps of slew against the 80 ps that the channel's views allow at every input, because 330059a moved each line's buffers towards the source and left the last segment, up to 100 µm, without a driver at the load. Commit d7b50c3 adds a buffer at the load of every line. It has not been run.

The clocks check of the same partial run passed insertion and port skew but read 65.7 ps of clock-pin slew at TT against 60 ps at 3 pins (worst ``u_write_arbiter.pair01_beat[365]_reg/CLK``). That was not traced. A far register group's line that lost its buffer at the load is the likely cause. The partial run's verdict was SIGNOFF FAIL (clocks and electrical failed, slack open).

The whole run (``signoff run signoff/tfc_top.toml -j 8 --record``, 83 minutes on 8 cores) ended with SIGNOFF FAIL: 25 checks passed, clocks and electrical failed as in the partial run, and slack and levels were open under their pending rows (hold as above, and the channel's own hold miss). DRC, LVS, equivalence, routing, grid, placement, crossings, gate-level simulation, bench, coverage, mutants, power (98.2 mW with the channels' 5.26 mW each) and goals passed. The static drop is 2.03% on VDD and 2.42% on VSS against 2.5%, the VSS figure at ``u_channel3_clk_core_line3``. The clocks and electrical rows were added to ``signoff/pending`` after the run had read that file.
