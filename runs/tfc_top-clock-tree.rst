Top clock tree
==============

The top's tree was built on the placed top with the abstract of the first routed channel, first with the stock tree builder and then with the held-sink construction that the flow now uses. All figures are at SS with placement parasitics and M5 clock wires, measured from the ``clk_core`` port, and come from the tree before timing repair unless stated.

Stock tree
----------

Three faults of the stock tree showed in its log and in the clock paths:

.. code-block:: text

   [WARNING CTS-0105] Net "clk_core_root" already has clock buffer cluster_buffer_210702. Skipping...
   [WARNING CTS-0105] Net "net9991" already has clock buffer cluster_buffer_310703. Skipping...
   [INFO CTS-0011]  Clock net "clk_core" for macros has 1 sinks.
        1   27.4  430.1  181.3  298.5 ^ _39992_/Y (INVx1_ASAP7_75t_R)
        1    1.3   32.3  170.4  469.0 ^ u_clock_gen.u_mem_mux.u_mux/Y (AO22x2_ASAP7_75t_R)

The buffers that the cluster script had put after the root muxes made the builder skip the three root nets, so the free registers of every clock got no tree at all, only the long-wire repair. The builder also moved the root muxes towards their sinks (the clk_mem mux ended 140 µm from the cluster), so the divider's INVx1 drove that wire at 430 ps of slew. Channel and SRAM clock pins shared one macro tree, on which the channels' pins arrived between 185 and 447 ps and the SRAM pins between 383 and 628 ps, so channel flops spread over 260 ps.

Held sinks and lines
--------------------

The cluster cells are now placed, legalised and set FIRM, and the cluster buffers are inserted after the tree. Before the tree, the 8 channel clock pins, 8 SRAM clock pins, 8 clock gate inputs and the 2 forwarded-clock port buffers are taken off their nets, and the builder works on the 3 root nets and the 8 gated nets only (``-clk_nets``):

.. code-block:: text

   cts: 26 sinks held, tree on 11 nets
   [INFO CTS-0010]  Clock net "clk_core_root" has 191 sinks.
   [INFO CTS-0010]  Clock net "u_write_arbiter.beat_clk" has 612 sinks.

Each held pin then gets a line from its clock's start in the cluster, a BUFx12 every 100 µm, and each clock's leaf target follows from the latest of its free registers' mean and its lines' reach. A first trial with a BUFx12 every 60 µm read 0.80 ps/µm on the 375 µm line to channel 3, and 100 µm steps took that to 0.65 ps/µm, which brought channel 3's flops from 606 to 565 ps. Delay buffers (BUFx2, about 24 ps each) are added in rounds at the end of each line and at the root of each register tree. The first trial placed them beside the driver, where the last one drove the long wire at 128 ps of slew, so they now stand at the load.

.. code-block:: text

   cts: u_channel3/clk_core   clk_core line 331.3 ps over 375 um, offset 233.8 ps, reach 565.1 ps
   cts: u_channel3/clk_mem    clk_mem  line 404.2 ps over 394 um, offset 172.9 ps, reach 577.1 ps
   cts: clk_core leaf target 564.9 ps (floor 564.9)
   cts: clk_mem  leaf target 594.9 ps (floor 592.7)

The builder's leaves on the sparse top reached registers up to 140 µm away, with up to 247 ps of slew at their clock pins. Loads more than 40 µm from their leaf buffer now get a BUFx8 of their own for each group within 25 µm (19 of them).

Figures
-------

=================================== ============== ================ ===============
Tree, SS, ps                        Stock          Held sinks, trial Target
=================================== ============== ================ ===============
clk_core free registers             348 to 704     535 to 613, one at 639 --
clk_mem registers                   1,153 to 1,466 569 to 661       --
clk_reg registers                   785 to 790     595 to 600       --
channel clk_core pins               185 to 447     324 to 339       331 (565 − 234)
channel clk_mem pins                438 to 584     416 to 430       422 (595 − 173)
SRAM clock pins                     383 to 628     561 to 579       565
clock gate inputs                   --             439 to 466       by branch
clk_mem_out, clk_reg_out port buffer --            393, 390         395 (595 − 200)
worst clock pin slew                235            64               60 at TT
=================================== ============== ================ ===============

The stock column is from the committed stock flow. The trial column is the tree stage with the held-sink scripts on the same placement, before repair. In a trial of the whole tree stage with repair, setup and hold were met at both corners on placement parasitics (clk_core setup +24.5 ps, hold +1.5 ps). That repair took 12,831 BUFx2 hold buffers for 5,656 endpoints, almost all of them scan and pipeline paths inside clk_mem. With the kit's hold cells freed, the same repair took 4,971 HB4xp67, so the top's flow frees them.

The clk_mem range is widened by about 60 free registers of the write arbiter and the fetch ports at 640 to 661 ps, which the builder put behind an extra level. The builder's long-wire repair, which adds unbalanced buffers after the tree, stays in, since the channel's routed tree was built with it. Insertion, skew within each domain (channel flops included at their tapped arrival) and crossing skew at the two flops of every crossing are judged flat on the routed views by ``scripts/clock_report.tcl``.

Third tree: upper-metal lines, far and late leaves on lines
-----------------------------------------------------------

The second routed top's flat clock report read clk_core at 503.6 to 617.1 ps at SS (skew 113.5 ps against 100), and crossing skew of 93 to 104 ps against 80. Two causes showed in the tree's clock paths. Registers more than 40 µm from their leaf buffer had been given a BUFx8 on the same leaf, which put them one buffer and a long wire behind their neighbours:

.. code-block:: text

     9   32.3   35.5   44.2  502.1 ^ clkbuf_4_1__f_clk_core_root/Y (BUFx12_ASAP7_75t_L)
     1    0.5   15.5   76.5  578.6 ^ leaf_split_0/Y (BUFx8_ASAP7_75t_L)
                15.5    0.0  578.6 ^ u_bank_crossbar.read_bank_addr[0]_reg/CLK (SDFHx1_ASAP7_75t_L)

and some leaf buffers stood far from their parent behind a long-wire buffer of the builder (``wire8572``, then 95.9 ps to ``clkbuf_leaf_51_net7862``). On a free register tree the far groups and every leaf still later than its target after padding are now fed by a line from the cluster, through one shared buffer a clock, and padded to the target; early leaves get delay buffers ahead of their leaf buffer. Lines and the tree's inner nets are routed on M6 and M7 and estimated on M6. A divided clock takes clk_core's target, or its own floor where that is later, and the banks are clocked 20 ps ahead of the target.

Trials of the tree stage on the second top's placement, SS, placement parasitics:

============================= =================== =================== ===================
Free register leaves, ps      Builder's tree      Far groups on lines Late leaves too
============================= =================== =================== ===================
clk_core                      538.8 to 623.4      562.3 to 585.7      540.2 to 565.2
clk_mem                       562.3 to 669.5      567.7 to 675.9      563.7 to 595.2
============================= =================== =================== ===================

The first trial with far-group lines put 19 new lines on the clock's start net, which slowed every line by about 25 ps; they now share one buffer. A trial also stopped on a name clash between a late leaf's line and its far-group line (``dbInst_create`` returned NULL), which the late lines' own suffix removed.

The third top's tree stage (channel views of the signed-off channel's flow, before its last ECO) gave:

.. code-block:: text

   cts: u_channel3/clk_core                      clk_core line 316.5 ps over 375 um, offset 200.5 ps, reach 517.0 ps
   cts: u_channel3/clk_mem                       clk_mem  line 396.7 ps over 394 um, offset 161.9 ps, reach 558.6 ps
   cts: clk_core leaf target 528.6 ps (floor 517.0)
   cts: clk_mem  leaf target 558.6 ps (floor 558.6)
   cts: 43 late leaves on lines
   cts: clk_mem  50 free leaves from 551.5 to 610.1 ps, target 558.6
   cts: clk_core 20 free leaves from 523.4 to 541.7 ps, target 528.6
   cts: clk_reg  8 free leaves from 537.0 to 541.4 ps, target 528.6

The clk_core target fell from 564.9 to 528.6 ps, by the channel's shorter tree (233.8 to 200.5 ps) and the upper-metal lines. One clk_mem leaf stays 51 ps late, since its own line from the cluster is longer than the target allows. Repair after the tree added 4,689 hold buffers and left setup at +27.6 ps (clk_core) and +12.4 ps (clk_mem). Flat figures after routing are in the clock report of the top's route record.
