Integration notes
=================

Boomslang-TFC is delivered as one hard macro, ``tfc_top``, of 420.912 × 210.33 µm. It routes its signals on M1 to M7 and its supplies on M8 and M9. The AXI4 manager port and ``clk_mem_out`` are on the north edge, and the clock input, resets, register port, ``clk_reg_out`` and scan ports are on the west edge. The block takes one clock, ``clk_core``, and forwards the two divided clocks on which its interfaces run, so the AXI bridge and the configuration fabric are clocked by the block. The ports and the register map are specified in the interface chapter. The four channel partitions are inside the macro, and their views are delivered because the top's netlists and timing refer to them.

Power
-----

The block has one supply, VDD and VSS, at 0.70 V typical and 0.63 V at SS. Its supply pins are the M9 straps of the top's mesh. The mesh repeats every 40 µm for each net, so the bumps fall on straps of their own net.

===== ========== ====== ==================================== ========================
Layer Direction  Width  VDD centres (µm from the die origin) VSS centres
===== ========== ====== ==================================== ========================
M9    vertical   1.6 µm x = 20 + 40i, i = 0 to 9             x = 40 + 40i, i = 0 to 9
M8    horizontal 1.6 µm y = 20 + 40j, j = 0 to 4             y = 40 + 40j, j = 0 to 4
===== ========== ====== ==================================== ========================

The M9 straps run from y = 2.151 to 208.179 µm and are the supply pins of the abstract. The SoC must feed the block at a 40 µm bump pitch, with VDD at (20 + 40i, 20 + 40j) µm and VSS at (40 + 40i, 40 + 40j) µm, 50 points for each net. An eleventh column would lie beyond the core's edge, where there is no strap. The sign-off IR analysis feeds the block at exactly these points. Below the mesh, M7 straps over the channels reach the channels' M6 supply pins, and the SRAM row has denser M5 straps than the logic.

The static IR-drop limit of 3% a rail is counted from the feed points and shared between the levels, because their drops add. The drop of the SoC grid up to the bumps is outside it. The analysis runs at 0.70 V and takes each of the eight SRAMs at 5 mW, which is an assumption of the specification and not a figure of the SRAM model.

======= ===== ========= ===============================================================
Level   Share At 0.70 V Measured in the last whole sign-off run of the level
======= ===== ========= ===============================================================
top     2.5%  17.5 mV   2.06% on VDD, 2.00% on VSS, release 1.0, with the channels' power
channel 0.5%  3.5 mV    0.34% on VDD, 0.35% on VSS, release 1.0
total   3.0%  21.0 mV
======= ===== ========= ===============================================================

Both levels meet their shares. The top's figure counts each channel with the power of its own run (5.27 mW).

Clocks
------

``clk_core`` is the only clock input and must run at 1.0 GHz during every reset. The dividers, the test clock muxes and the taps of the forwarded clocks sit in one cluster next to the clock pin.

=============== ===== ===== ================= ==================================================
Port            Edge  Layer Pin centre (µm)   Use
=============== ===== ===== ================= ==================================================
``clk_core``    west  M4    (0, 113.244)      1.0 GHz from the SoC clock controller
``clk_mem_out`` north M5    (212.316, 210.33) clk_mem (500 MHz), clocks the AXI bridge
``clk_reg_out`` west  M4    (0, 98.844)       clk_reg (250 MHz), clocks the configuration fabric
=============== ===== ===== ================= ==================================================

Each forwarded clock leaves its port earlier than the mean clock arrival at the block's registers of its interface, by a fixed advance. The bridge must insert the same delay between ``clk_mem_out`` and its AXI registers, and the fabric between ``clk_reg_out`` and its registers. Both sides are then clocked together, and the port budgets below mean the same on either side.

=============== ========================= =========== ============= =========== ============
Port            Insertion on the far side Advance, SS Window, SS    Advance, FF Window, FF
=============== ========================= =========== ============= =========== ============
``clk_mem_out`` bridge, to AXI registers  200 ps      160 to 240 ps 100 ps      80 to 120 ps
``clk_reg_out`` fabric, to its registers  200 ps      100 to 300 ps 100 ps      50 to 150 ps
=============== ========================= =========== ============= =========== ============

The ``clk_mem_out`` window takes half of the 80 ps crossing limit, and the other half is the bridge's tolerance around its own insertion. The register port has 2.4 ns of its 4 ns period outside the block, so its window is wider. The derivation is in the plan (Clock tree, Forwarded clocks).

In release 1.0 the project's clock report reads ``clk_mem_out`` at 133.7 ps at SS and 71.4 ps at FF, short of its window at both corners, and ``clk_reg_out`` at 147.9 ps and 77.1 ps, within its window. On the same layout ``clk_core`` reaches its registers after at most 577.0 ps at SS (mean 518.0 ps) and 356.9 ps at FF.

Resets
------

The reset inputs are asynchronous and active low, and may be asserted and released at any time relative to the clocks, alone or together. No order between them is needed at power-on.

============== ================== ============================================================== =================================================
Reset          Minimum low time   Effect of this reset alone                                     Must also reset
============== ================== ============================================================== =================================================
``rst_core_n`` 16 clk_core cycles the whole block, every register included, and both forwarded    the AXI bridge, because a core reset ends the block's AXI transactions and stops ``clk_mem_out``
                                  clocks stop low. The stop can shorten the last
                                  high phase of ``clk_reg_out`` to one clk_core
                                  cycle.
``rst_mem_n``  4 clk_mem cycles   outstanding AXI reads and writes are dropped, and every busy   the AXI bridge, as the AXI interface reset
                                  channel ends its job with ABORT set and keeps its registers
``rst_reg_n``  4 clk_reg cycles   the register port, IRQ_STATUS and IRQ_ENABLE, while jobs go on nothing outside the block
============== ================== ============================================================== =================================================

The bridge's reset must be asserted whenever ``rst_mem_n`` or ``rst_core_n`` is low, so that every outstanding transaction ends on both sides at once. The fabric needs no reset from the block. Its clock stops during a core reset, and a request that it holds through a core or register reset is served after the reset ends. A register reset raises no interrupt for a job that finished while it was held.

======================================================= ================================
Event                                                   At most, after the input changes
======================================================= ================================
AXI port in reset after ``rst_core_n`` falls            6 clk_core cycles
register port in reset after ``rst_core_n`` falls       8 clk_core cycles
forwarded clocks stopped low after ``rst_core_n`` falls 13 clk_core cycles
forwarded clocks running after ``rst_core_n`` rises     5 clk_core cycles
block out of reset after ``rst_core_n`` rises           20 clk_core cycles
``rst_mem_n`` or ``rst_reg_n`` in effect after it falls 4 cycles of the domain's clock
domain out of reset after either rises                  4 cycles of the domain's clock
======================================================= ================================

The behaviour of each reset is specified in the interface chapter (Resets), and the sequence is derived in the plan (Resets).

Port budgets
------------

The block was closed to the budgets below, counted from the mean clock arrival at its registers of each interface. Every input is driven by a ``BUFx4_ASAP7_75t_R``, clock inputs included, and every output drives 5 fF. Every clock has 30 ps of setup and 10 ps of hold uncertainty, and the derates are 5% early and late, with 10% on the SRAMs.

========================= ===== ========================== ====== ============= ===========
Ports                     Mode  Clock                      Period Input, max    Output, max
========================= ===== ========================== ====== ============= ===========
``m_axi_*``               func  clk_mem                    2.0 ns 1.0 ns        1.0 ns
``reg_*``                 func  clk_reg                    4.0 ns 1.6 ns        1.6 ns
``scan_in``, ``scan_out`` func  clk_core, clk_mem, clk_reg        0.3 ns        0.3 ns
every data port           shift scan_clk                   10 ns  3.0 ns        3.0 ns
``rst_*_n``               both  none                              1.0 ns delay
========================= ===== ========================== ====== ============= ===========

Every minimum input and output delay is 0. In func the tester holds the scan ports still, and they are timed against each functional clock with 30% of the core cycle outside. In shift every input except the clocks, resets, ``test_mode`` and ``scan_en``, and every output except the forwarded clocks, is timed against scan_clk. A reset input carries no budget. Its path from the pin to the first synchronizer stage is held to 1.0 ns without clock latency, and it has no hold requirement. ``reg_irq`` is a level in the clk_reg domain and must be synchronized by an interrupt controller on another clock. The channel's budgets are internal to the block and are derived in the plan (Partitions).

AXI port
--------

====================== =================================================================================================
Property               Value
====================== =================================================================================================
data                   512 bits, 64-byte beats, byte lane i at address offset i
reads                  INCR bursts of 4 beats (ARLEN = 3, ARSIZE = 6), 256-byte aligned, so no burst crosses 4 KB
read IDs               6 bits, an ID reused only after its RLAST has been accepted, up to 64 bursts outstanding
read order             beats of different IDs in any order and interleaved
RREADY                 1 whenever the memory domain is out of reset
writes                 single beat (AWLEN = 0, AWSIZE = 6, WLAST = 1), 64-byte aligned, partial strobes
write IDs              AWID is the number of the writing channel (0 to 3)
AW and W               at most one of each a clk_mem cycle, accepted in either order or together
BREADY                 1 whenever the memory domain is out of reset
responses              an error (bit 1 of RRESP or BRESP) sets the channel's ERROR bit, and read data is still converted
tied off by the bridge AxLOCK = 0, AxCACHE = 0000, AxPROT = 000, AxQOS = 0000, AxREGION = 0000, no user signals
====================== =================================================================================================

The block makes no exclusive accesses and does not depend on the order of writes from different channels. Its throughput of one R beat a clk_mem cycle at 500 ns read latency holds when AR, AW and W are accepted at once and each burst returns its four beats in consecutive cycles (interface chapter, Throughput).

Scan
----

The block has 20 scan chains, each holding the flops of one clock domain within one level. ``scan_in[4c+i]`` to ``scan_out[4c+i]`` (i = 0 to 3) are the chains of channel c, and chains 16 to 19 are the top's. The only flops outside the chains are the first stages of the reset synchronizers and the two divider flops.

================== ======== =====================
Chains             Domain   Length
================== ======== =====================
4c, 4c + 1, 4c + 2 clk_core 1,137, 1,138 and 1,138
4c + 3             clk_mem  1,450
16                 clk_core 190
17, 18             clk_mem  2,827 and 2,828
19                 clk_reg  92
================== ======== =====================

A shift runs with ``test_mode`` and ``scan_en`` at 1, ``clk_core`` held low and every reset input held high. ``test_mode`` must stay static during the test. It makes the root clock muxes replace clk_core, clk_mem and clk_reg by ``scan_clk``, which may run at up to 100 MHz. The flops take ``scan_in`` and launch ``scan_out`` on the rising edge of ``scan_clk``. The longest chain sets the shift time at 2,828 cycles, or 28.3 µs at 100 MHz for each load and unload. ``scan_out`` is held at 0 while ``test_mode`` is 0. The project's scan shift simulation passes every chain on the final netlists of both levels.

While ``test_mode`` is 1 the AXI and register outputs follow the shifted flops, and the forwarded clocks follow ``scan_clk``. The bridge and the fabric must then ignore the block, for example by holding their own resets. Only the shift mode is timed, and a capture cycle is not part of the hand-off timing.

Estimates
---------

The SRAM (``fakeram_256x128``) has a typical timing view only, which every corner reads with a 10% derate. The top was placed, clocked and routed against the channel's abstract. Every figure that rests on either is an estimate. This covers the top's own timing and its timing models, the strip-buffer read path, the SRAM's setup and hold margins, and the IR drop, whose SRAM power is assumed. The crossing skew, insertion and flat timing figures of the project's own checks read the channel's netlist rather than its abstract, and their SRAM clock pins still rest on the typical view.

Crossing skew
-------------

The skew of a crossing is the clock arrival at the launching flop less that at the capturing flop, read flat from the ``clk_core`` port without derates, with each level's extracted parasitics. The limit is 80 ps either way. The figures are from the project's clock report in release 1.0, with the channel's netlist.

======== ======== ========= =========== ===========
Launch   Capture  Endpoints Worst at SS Worst at FF
======== ======== ========= =========== ===========
clk_core clk_mem  5,105     −87.7 ps    −55.7 ps
clk_core clk_reg  45        −51.9 ps    −14.5 ps
clk_mem  clk_core 1,328     73.4 ps     −58.0 ps
clk_reg  clk_core 51        52.7 ps     18.4 ps
clk_mem  clk_reg  0         none        none
clk_reg  clk_mem  0         none        none
======== ======== ========= =========== ===========

Every crossing meets the limit at FF, and all but clk_core to clk_mem meet it at SS. That one misses it by 7.7 ps, from ``u_channel2/output_rows[1204]_reg`` to ``u_channel2/wr_data[308]_reg``, inside channel 2, whose clk_mem registers the top's tree clocks later than its clk_core registers. The reports list every flop pair with its launch and capture arrival.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff`` from the final database, netlist and GDS of each level, the channel's abstract and the crossing-skew reports. It starts no flow stage. An input that is missing stops it with the input's name, and ``make layout`` and ``make own-checks`` make the inputs. A view is written again when its input or its script changes, so a view that is deleted is rebuilt alone. The folder can be moved with ``HANDOFF_DIR``, and each session uses ``HANDOFF_THREADS`` threads, 4 by default. The whole set took 9.5 minutes as two sessions of two threads at a time (``make -j2 handoff HANDOFF_THREADS=2``). The target fails when any view is missing or empty, and otherwise lists every view with its size and SHA-256 in ``MANIFEST.txt``.

===================== ================================================================== ==========================================================
View                  Files                                                              Made by
===================== ================================================================== ==========================================================
GDS                   ``gds/tfc_top.gds``, ``gds/tfc_channel.gds``                       the flow's GDS stage, copied. The top holds the channel's layout in each instance, and the SRAMs are empty cells because the kit has no layout for them.
simulation netlist    ``netlist/tfc_top.v``, ``netlist/tfc_channel.v``                   the final stage, copied. They hold no physical cells and no supplies, and the top instantiates ``tfc_channel`` four times.
LVS netlist           ``netlist/tfc_top_lvs.v``, ``netlist/tfc_channel_lvs.v``           the final database, with every cell (fill and taps included) and its VDD and VSS
SPEF                  ``spef/LEVEL_CORNER.spef``, corners SS, TT and FF                  an extraction of the final database for each corner that sign-off extracts, with the platform's rules. ASAP7 has one rule set, so the three files hold the same parasitics. The top's files hold the top's own nets.
SDC as written        ``sdc/LEVEL.MODE.sdc``, modes func and shift                       the constraints, copied. They carry the reason of every exception and need the sign-off command's port-budget helper.
SDC after layout      ``sdc/LEVEL.MODE.propagated.sdc``                                  a session on the final database with the SS and FF parasitics, which reads the written SDC, propagates every clock and writes it out. Each budget refers to the register whose clock arrival is nearest the mean at both corners.
partition abstract    ``abstract/tfc_channel.lef``, ``abstract/tfc_channel_CORNER.lib``  the abstract with which the top was built, copied, at SS and FF. Each corner has a max view (``tfc_channel_CORNER.lib``) and a min view (``tfc_channel_CORNER_min.lib``, library ``tfc_channel_CORNER_min``), to be read for late and for early delays (``read_liberty -max`` and ``-min``, or ``define_scene -liberty_max`` and ``-liberty_min``). Their checks are tables over the data pin's slew and carry the 5% derate of each pin's own path inside the channel; their clocked output arcs are the nominal late arrival (max view) or early arrival (min view), which the reading session derates. One pair serves both modes.
                      ``abstract/tfc_channel_CORNER_min.lib``
top abstract          ``abstract/tfc_top.lef``, ``abstract/tfc_top_MODE_CORNER.lib``     the final database with its parasitics, one session for each mode at SS and at FF, from the SDC without driving cells and without the forwarded clocks
crossing-skew reports ``reports/crossing_skew_SS.txt``, ``reports/crossing_skew_FF.txt`` the project's clock report, copied
===================== ================================================================== ==========================================================

The top's timing models have limits. The timing model writer relates an arc only to a clock defined on a port. The func models therefore hold the arcs that clk_core times (resets and scan ports), but none of the AXI and register ports, whose clocks are divided inside the block. Those ports are timed at chip level from their budgets in the SDC after layout, with the bridge and fabric clocked from the forwarded clocks. The shift models time every port against ``scan_clk`` where a shift path exists, and data inputs that reach only functional flop inputs have no check in shift.
