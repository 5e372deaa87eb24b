Plan
====

Boomslang-TFC rewrites decoder surfaces stored as 64-byte by 32-row tiles into raster or block-linear layout. It reads tiles over a 512-bit AXI4 manager port into a 32 KB strip buffer of eight SRAMs. Four identical channel partitions read the buffer, convert the samples and hand 512-bit write beats back to the same port. The block is built in ASAP7 at 1.0 GHz with its divided clocks closed, in about 114,000 placed cells.

This plan is the specification of the levels, clocks, resets, memories, partitions, floorplan, clock tree, power grid and test structure, with the sizes and margins that they rest on. The ports and registers are specified in the interface chapter and the behaviour of the units in the microarchitecture chapter, and where those are more precise they govern. Figures marked as estimates rest on a model or an assumption and are replaced by measured ones as the layout progresses.

Levels and names
----------------

========= =============== ============================================== =============== =================================
Level     Module          Instances                                      Sign-off name   Routing
========= =============== ============================================== =============== =================================
top       ``tfc_top``     1                                              ``tfc_top``     M1 to M7 signals, M8 and M9 power
partition ``tfc_channel`` ``u_channel0`` to ``u_channel3``, west to east ``tfc_channel`` M1 to M6, signals and power
========= =============== ============================================== =============== =================================

The channel is hardened once and placed four times. The modes are ``func`` and ``shift``. The sizing parameter ``SAMPLES_PER_CYCLE`` (S) is the number of samples that a channel converts in a core cycle. It is planned at 8 and may be set between 4 and 8 after the first synthesis. At S = 8 a channel moves 8 bytes a core cycle in pass-through, which is one bank word every other core cycle. The throughput target holds only at S = 8, and below it the channel rate falls in proportion.

Clocks and modes
----------------

=========== =========================================== ====== ====================================================================
Clock       Source                                      Period Use
=========== =========================================== ====== ====================================================================
clk_core    port ``clk_core``, west edge                1.0 ns banks, crossbar, channel front ends, core side of the register block
clk_mem     clk_core / 2, ``div2`` in ``tfc_clock_gen`` 2.0 ns AXI port, requester, scoreboard, arbiter, beat assembly
clk_reg     clk_core / 4, ``div4`` clocked by clk_core  4.0 ns register port and register block
clk_mem_out generated clock on port ``clk_mem_out``     2.0 ns clk_mem forwarded to the AXI bridge
clk_reg_out generated clock on port ``clk_reg_out``     4.0 ns clk_reg forwarded to the configuration fabric
scan_clk    port ``scan_clk``                           10 ns  shift mode only
=========== =========================================== ====== ====================================================================

The functional clocks are synchronous and rise together every 4 ns. Every crossing between them is a timed single-cycle path at the closest edges. A multicycle path is allowed only where the capturing register is enabled by a signal derived from the divider phase, and the SDC states that reason beside it. There are no false paths and no clock groups between functional clocks.

In ``shift``, ``test_mode`` and ``scan_en`` are 1, and the three clock muxes at the roots in ``tfc_clock_gen`` replace clk_core, clk_mem and clk_reg by scan_clk. The uncertainty is 30 ps for setup and 10 ps for hold on all clocks. Setup and hold are signed off in both modes at SS (0.63 V, 100 °C), the main corner, and at FF, with a 5% derate for on-chip variation. The SRAM has only a typical timing view, so a 10% derate applies to it at all corners, and the SRAM figures below are estimates.

Resets
------

The reset inputs ``rst_core_n``, ``rst_mem_n`` and ``rst_reg_n`` are asynchronous and active low. Each passes through a ``tfc_reset_sync`` of two flops in its own domain and is then used as a synchronous reset, because ASAP7 scan flops have no asynchronous reset. The reset inputs carry no port budget and are bounded by ``set_max_delay`` in the SDC. What the ports show during a reset, and the minimum low time of each reset, are specified in the interface chapter (Resets). This section derives those figures.

A core reset clears the dividers, so it stops clk_mem and clk_reg. The reset sequencer in ``tfc_clock_gen`` therefore resets the memory and register domains while their clocks still run, and stops the dividers only afterwards. It is a 12-bit shift register ``hold`` fed by the synchronized core request ``core_req``. The registered outputs are ``block_reset`` (``core_req`` or any bit of ``hold``) and ``div_clear`` (``core_req`` and ``hold[7]``). ``core_rst``, ``mem_rst`` and ``reg_rst`` are flops in their domains. ``core_rst`` follows ``block_reset``, and ``mem_rst`` and ``reg_rst`` follow their domain's request or ``block_reset``. Core-domain logic at the end of a handshake with the memory or register domain is reset by that domain's reset too, so both ends of every handshake leave reset together.

Entry into a core reset, in clk_core edges after ``rst_core_n`` falls, worst case (the first edge may miss the input):

==== ================================================================================================================================
Edge Event
==== ================================================================================================================================
3    ``core_req`` is 1 at the synchronizer output
4    ``block_reset`` is 1
5    ``core_rst`` is 1
6    the core-domain registers are reset, and ``mem_rst`` is 1 at the first clk_mem edge after edge 4, so the AXI port is idle
8    ``reg_rst`` is 1 at the first clk_reg edge after edge 4, so the register port is idle, and the memory-domain registers are reset
12   the register-domain registers are reset at the next clk_reg edge, and ``div_clear`` is 1
13   the dividers are cleared, and clk_mem, clk_reg and both forwarded clocks stop low
==== ================================================================================================================================

Release, in clk_core edges after the edge r at which ``core_req`` falls (r is at most 3 edges after ``rst_core_n`` rises):

====== =================================================================================================
Edge   Event
====== =================================================================================================
r + 1  ``div_clear`` is 0
r + 2  the dividers run again, and clk_mem and clk_reg rise together (edge A(0), ``core_phase`` = 0)
r + 13 ``block_reset`` is 0 once ``hold`` has emptied
r + 14 ``core_rst``, ``mem_rst`` and ``reg_rst`` fall at the same edge, 12 core cycles after the restart
====== =================================================================================================

During the release the memory domain takes 6 edges and the register domain 3 edges in reset. The block is out of reset at most 3 + 14 = 17 core edges after ``rst_core_n`` rises, within the 20 that the interface states. The dividers stop at edge 13 while the input is still low if the input is held low for 13 core cycles. Rounded up to whole clk_reg cycles, this gives the minimum of 16 clk_core cycles. A shorter pulse resets the three domains with the clocks running but leaves ``core_phase`` as it was, because the counter is set only while ``div_clear`` is 1. It is random after power-on, so a shorter pulse resets the whole block only once a full-length reset has aligned it. A memory or register reset alone passes the synchronizer (3 edges) and the domain's reset flop (1 edge), so it takes effect within 4 cycles of its clock and needs a minimum low time of 4 of those cycles. clk_core must run during every reset.

Units
-----

Top (``tfc_top``):

======================= =========== ===============================================================================================
Unit                    Clock       Function
======================= =========== ===============================================================================================
``tfc_clock_gen``       core        dividers, test clock muxes, forwarded clocks, reset synchronizers and sequencer, ``core_phase``
``tfc_reg_block``       reg, core   request/acknowledge port, address decode, channel configuration bus, interrupt
``tfc_tile_requester``  mem         round-robin over the channels' fetch requests, 8 bursts of 256 bytes a tile, ID allocation, AR
``tfc_read_scoreboard`` mem         64 entries by RID (channel, slot, row group, beat count, error), free IDs, fill notices
``tfc_fill_writer``     mem to core writes each R beat into 4 banks at the two SRAM edges after the R register takes it
``tfc_strip_buffer``    core        8 banks ``tfc_sram_256x128`` (wrapper of ``fakeram_256x128``)
``tfc_bank_crossbar``   core        slot schedule, bank address muxes, four 8:1 read selects with registered one-hot selects
``tfc_write_arbiter``   mem         two-level round-robin tree over the channels' write beats, AW and W registers, B routing by BID
======================= =========== ===============================================================================================

Channel (``tfc_channel``), in data order: ``tfc_channel_ctrl`` (configuration, job state, tile walk, ring of 4 slots, fetch requests, fill tracking, write responses), ``tfc_bank_reader`` (input register at the pins, row reassembly), ``tfc_unpacker``, ``tfc_chroma_splitter``, ``tfc_beat_assembler`` (clk_mem, beats, strobes and addresses) and ``tfc_write_queue``. Both levels use the wrappers ``tfc_clock_gate`` (clock gate with test enable), ``tfc_sync``, ``tfc_reset_sync``, ``tfc_clock_mux`` and ``tfc_sram_256x128``.

Strip buffer and bank schedule
------------------------------

The buffer holds 16 tile slots of 2 KB, and each channel owns 4 of them as a ring. A word address is {slot[3:0], row[4:0], word[1:0]}, with four 16-byte words in a 64-byte tile row. The bank is {word[1:0], row[0]} and the address inside the bank is {slot, row[4:1]}. The eight banks therefore form four pairs by word index, and each bank holds 16 slots × 16 rows = 256 words.

The schedule is fixed and is stated by SRAM clock edge. A(k) is the core edge that coincides with clk_mem edge k, and M(k) is the core edge 1 ns later. The R beat registered at A(k) is written at M(k) and A(k+1). Indices are mod 4.

========= ====================================== ==========================================
SRAM edge Reads                                  Fill writes of the beat registered at A(k)
========= ====================================== ==========================================
M(k)      channel 0 pair k, channel 1 pair k+2   words k+1 and k+3
A(k+1)    channel 2 pair k+1, channel 3 pair k+3 words k and k+2
========= ====================================== ==========================================

At every edge the two reads and the two writes use four different pairs, so no bank is read and written at once, and the strip buffer asserts this. Each R beat is written completely within the two edges after it is registered, and each channel gets one word every other core cycle in rotating word order. A fill notice reaches a channel only after the last word of its row group is in the banks, and it carries the burst's error response (``fill_error``). A channel reads a group as soon as it has landed and frees a slot only after its last row has been read.

Scoreboard and latency
----------------------

A tile is read as 8 bursts of 4 beats, one for each group of 4 rows, and each burst carries one of 64 ARIDs. An R beat is steered by RID to its slot and row. RLAST frees the ID, and the loop from the R input register through the free-ID mask to the AR output register takes 3 clk_mem cycles.

At one R beat a clk_mem cycle a burst is needed every 4 cycles, so each ID must come round within 64 × 4 = 256 cycles. That is exactly 250 cycles of latency (500 ns from AR handshake to first beat), 3 more beats and the 3-cycle loop. The loop has no slack, and any stage added to it costs 2 ns of the latency that the block covers. The beat count of an entry is a one-cycle read-modify-write loop in clk_mem, so consecutive beats of one ID are counted without a bypass.

A channel converts a tile in 128 clk_mem cycles (128 words at one word a cycle), so with 4 slots each slot must be turned round within 4 × 128 = 512 cycles. A slot is held from its fetch request to the read of its last word. That is 253 cycles until its first group has landed, and 128 cycles to read the tile, which the later groups reach ahead of the reads. With a short wait for the requester this comes to about 390 of the 512 cycles. The remaining 120 cycles or so are what round-robin arbitration between the channels may cost a request.

Throughput
----------

In pass-through the four channels together take 4 × 128 bits a clk_mem cycle from the buffer, which equals the fill rate of one 512-bit R beat a cycle. The block therefore sustains one R beat a cycle only with all four channels busy and no slot lost. The write side then needs one 64-byte beat a cycle, so every write is a single-beat burst (AWLEN = 0) and the arbiter passes one AW and one W a cycle. Multi-beat bursts would hold the shared write port at a quarter of that rate. Unpack and split write more bytes than they read and are limited by the write port, so they carry no throughput target.

The testbench's workload run converts in pass-through on all four channels at 500 ns read latency. It prints ``FIGURE read_beats_permille N`` over the steady window that the interface chapter defines (Throughput), and ``FIGURE read_latency_ns N``, the latency of its memory model from AR handshake to first R beat. The targets are at least 1000 and at least 500.

Partitions
----------

Every channel port is on the north long edge, facing the strip buffer. The channel has no burst length, last, busy or separate error port, because each write is one beat and the status is read through ``cfg_rdata``.

======== ======== ========================================================================================================================= ====
Group    Clock    Ports                                                                                                                     Pins
======== ======== ========================================================================================================================= ====
clocks            ``clk_core``, ``clk_mem``, ``core_rst``, ``mem_rst`` (synchronous resets from the top)                                    4
bank     clk_core out ``bank_ren``, ``bank_rslot[1:0]``, ``bank_rrow[4:0]``, in ``bank_rvalid``, ``bank_rdata[127:0]``, ``bank_rword[1:0]`` 139
fetch    clk_mem  out ``fetch_valid``, ``fetch_addr[39:11]``, ``fetch_slot[1:0]``, in ``fetch_ready``                                       33
fill     clk_mem  in ``fill_valid``, ``fill_slot[1:0]``, ``fill_group[2:0]``, ``fill_error``                                                7
write    clk_mem  out ``wr_valid``, ``wr_addr[39:6]``, ``wr_data[511:0]``, ``wr_strb[63:0]``, in ``wr_ready``                               612
response clk_mem  in ``wrsp_valid``, ``wrsp_error``                                                                                         2
config   clk_core in ``cfg_write``, ``cfg_addr[3:0]``, ``cfg_wdata[31:0]``, out ``cfg_rdata[31:0]``, ``cfg_done``                           70
scan     scan_clk ``scan_en``, ``test_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``                                                           10
total                                                                                                                                       877
======== ======== ========================================================================================================================= ====

The port budgets are input and output delays outside the channel, counted from the mean clock arrival at the channel's registers as at the top. They follow from the wire lengths of the top's floorplan below, at about 1 ps a micrometre of buffered wire at SS (an estimate). Outputs are launched from flops at the pins, and the bank data is captured by an input register at the pins.

================================================================= ======== =========== ============================================================================================================================
Ports                                                             Clock    Outside     Reason
================================================================= ======== =========== ============================================================================================================================
``bank_rdata``, ``bank_rvalid``, ``bank_rword``                   clk_core 0.70 ns in  the read path below uses 570 ps, and 270 ps are left into the input register
``bank_ren``, ``bank_rslot``, ``bank_rrow``                       clk_core 0.50 ns out the wire up to the row reader under the banks and its capture, with 500 ps left from the request register
``cfg_write``, ``cfg_addr``, ``cfg_wdata``, ``core_rst``          clk_core 0.50 ns in  up to 430 µm of buffered wire from the west edge to channel 3 with four loads, with 500 ps left for decode and reset fan-out
``cfg_rdata``, ``cfg_done``                                       clk_core 0.60 ns out the same wire back to the read select in the register block
``fetch_ready``, ``fill_*``, ``wr_ready``, ``wrsp_*``             clk_mem  1.00 ns in  from flops up to about 600 µm away (the response register in the north-east to channel 0)
``fetch_valid``, ``fetch_addr``, ``fetch_slot``, ``wr_*`` outputs clk_mem  1.50 ns out launched from flops at the pins in 500 ps, then the wire to the requester or the first arbiter stage
``mem_rst``                                                       clk_mem  0.50 ns in  it also resets clk_core registers one core cycle after the clk_mem edge, so the top and the channel share that cycle
scan ports                                                        scan_clk 3.0 ns      in shift, 30% of the scan period as at the top
================================================================= ======== =========== ============================================================================================================================

Floorplan
---------

Every floorplan figure here is planned from estimates. Each is listed under Sizes, where its measured value replaces it once a layout gives one.

Partition outline
~~~~~~~~~~~~~~~~~

The channel is a 1:1.6 rectangle with its long edge horizontal. Its core area is the scan-swapped cell area over the starting utilization of 62%. Scan flops replace plain ones before placement (SDFHx1 at 0.365 µm² for DFFHQNx1 at 0.292 µm², 0.073 µm² more a flop), so the swap is counted in the area.

- Synthesized cells: 24,000 at about 0.13 µm² a cell give 3,120 µm² (estimate).
- Outline: 58 × 93 µm = 5,394 µm², which at 62% holds 3,344 µm² of cells.
- The difference of 224 µm² covers the swap of about 3,070 flops.

The channel's buffers alone (three 64-byte input row buffers, two 96-byte output row buffers, two queued beats and the input register) hold about 4,400 flops. That would need 3,440 µm² of cells and an outline of about 5,550 µm² (59 × 94 µm). The outline is therefore derived again from the first scan-swapped netlist and fixed at RTL freeze. Each further 100 µm² of cells adds 161 µm² of outline.

Partition pins
~~~~~~~~~~~~~~

The 877 pins sit on the 93 µm north edge on the vertical layers M3 and M5. The technology LEF gives routing pitches of 0.036 µm on M3 and 0.048 µm on M5. Pins are placed on every fourth track (0.144 µm on M3, 0.192 µm on M5), which leaves three tracks between pins for access from the core. That gives 645 places on M3 and 484 on M5, 1,129 in all, of which the pins fill 78%. A pin on every other track would give 2,259 places. The supply pins are the channel's M6 straps.

Top outline and placement
~~~~~~~~~~~~~~~~~~~~~~~~~

The top is a 2:1 rectangle of 430 × 215 µm.

- Width: four channels of 93 µm and three 10 µm channels between them make 402 µm, and 14 µm on each side for the core ring and edge clearance make 430 µm.
- Height: the channels (58 µm), the band between banks and channels (50 µm) and the bank row (84 µm) make 192 µm, and a 23 µm strip along the north edge holds the AXI registers, giving 215 µm.

The four channels stand in a row along the south edge, ``u_channel0`` in the west. The strip buffer is one row of eight SRAMs of 16.72 × 84 µm, centred above channels 1 and 2. The SRAM pins are on one long edge, so the banks stand in mirrored pairs (MY and R0) whose pins face a shared pin channel. The band holds the crossbar under the banks and the write arbiter tree. The first arbiter stages stand directly above the ``wr_*`` pins of channels 1 and 2, taking channels 0 and 3 respectively, and the last stage stands between them, so exactly one beat bus crosses any vertical cut of the band. The W bus goes north over the banks on M5 and M7 (the SRAMs block only M1 to M4) to the AW and W registers in the north-east. The requester, scoreboard and fill writer stand west of the banks, under the AR and R pins in the north-west. The register block and clock generator sit at the west edge.

Band budget
~~~~~~~~~~~

The band is the top's only horizontal route between the banks and the channels, since the top's M7 over the channels runs vertically. Its horizontal tracks are on M4 (0.048 µm pitch) and M6 (0.064 µm pitch).

============================================================ ======
Item                                                         Tracks
============================================================ ======
M4 in 50 µm                                                  1,041
M6 in 50 µm                                                  781
available                                                    1,822
one beat bus (611 forward, ``wr_ready``, source channel bit) 613
four read buses (131 wires each) and their requests (8 each) 556
used by the buses                                            1,169
============================================================ ======

The buses take 64% of the band, with the four read buses counted in full as an upper bound. The remaining 653 tracks carry the top's M6 power straps and detours. The fetch, fill, response and configuration buses (about 260 wires at the westmost cut) are kept out of the band and routed over the bank row on M6. The global router of this platform reduces layer capacity by 25%, which leaves 1,366 tracks and still covers the buses. The top's global-route congestion report decides, and the first remedy is a wider band (10 µm adds 364 tracks).

Read path
~~~~~~~~~

The strip-buffer read takes one core cycle from the SRAM clock to the channel's input register, four times over and 128 bits wide.

============================================================= ====== =========================================
Step                                                          SS, ps Basis
============================================================= ====== =========================================
SRAM clock to ``rd_out``                                      240    218 ps in the typical Liberty, 10% derate
8:1 AND-OR select with registered one-hot select              80     estimate
wire to the channel's ``bank_rdata`` pins (about 250 µm)      250    estimate
arrival at the channel pin                                    570
``bank_rdata`` input delay                                    700    budget
left for SRAM to channel clock skew and the 5% derate (29 ps) 130
============================================================= ====== =========================================

Inside the channel 1,000 − 700 − 30 = 270 ps remain from the pin to the input register, including its setup time, so the register stands at the pins. Because the SRAM model is typical only, the first line and the margin are estimates.

The fill path is a clk_mem to clk_core crossing. The R register in the north-west launches at A(k) and the banks capture at M(k), 1 ns later, over about 150 µm, which leaves 1,000 − 30 − 30 = 940 ps at the planned crossing skew below. The SRAM's input setup time of 50 ps also comes from the typical model.

Clock tree
----------

clk_core enters at the west edge. The dividers and the test clock muxes sit in one placed cluster near the entry, where the forwarded clocks are tapped too. Each divided clock comes from one divider flop clocked by clk_core, and the ÷4 is not cascaded from clk_mem. Top flops, SRAM clock pins and channel flops share one leaf target. The top's tree reaches each channel's clock pins earlier by that channel's insertion delay, read from its abstract. The SRAM clock pins are balanced with the registers, not on a macro tree.

The top's tree is built in three steps. The channel and SRAM clock pins, the clock gates' clock inputs and the forwarded clock ports are first taken off their root nets, and the tree builder balances the free registers below each root mux and the registers below each clock gate, net by net. Every held pin then gets a buffered line of its own from the cluster, with a BUFx12 beside the cluster and then every 100 µm, so that the cluster's nets stay short and each long segment has a driver of its own. A line to a channel clock pin also ends in a BUFx12 at the pin, with its segments spread evenly and up to 135 µm long, because the channel's views allow 80 ps of slew at the pin and the fourth top's last segments, up to 100 µm of wire, gave up to 115 ps. The buffer at the pin makes the pin's arrival that of the line's last buffer, which is what the tree stage reads, where the fourth top's channel pins arrived later by their last segment's wire. The global router is given M6 and M7 for the clock nets, whose resistance is 12 Ω/µm against 19 on M5, and the tree stage estimates the lines on M6. The router leaves those layers on part of the lines, though: on the top of 56c2004 it put 4,724 µm of non-leaf clock guides on M4 and 569 µm on M2, against 8,267 µm on M6 and 4,490 µm on M7, and the first segment of most channel lines runs on M4. It does so in its first pass, before any repair or incremental route, on nets that hold only buffer pins and are typed CLOCK, which is the router's own test for the clock layers; why was not traced. A routed line therefore differs from the tree stage's estimate by some 25 ps either way, and by 33 ps on the ``clk_mem_out`` line of the clean build of d393816, whose third segment ran on M2 to M5. The divided clocks leave the cluster behind their divider, 73 ps after clk_core at SS, so their lines are built of SLVT BUFx12, which leaves the farthest channel's clk_mem line room to be padded. Each clock's leaf target is the latest of its free registers' mean arrival, its channels' reach (line plus the channel's insertion), its gated branches' reach (line plus the gate and its subtree) and its forwarded port's reach, read at the port driver's output, a BUFx12, plus the advance, since padding cannot make a line faster. A divided clock takes clk_core's target, or its own floor where that is later, by at most 30 ps. Every channel's clk_mem pin is aimed 40 ps after its clk_core pin at SS, about the 41.9 ps by which the channel's own clk_mem tree is shorter than its clk_core tree, and where the farthest channel's clk_mem line cannot be that early, clk_core's target rises until it can, so that no channel's clk_core line is padded alone. Delay buffers are finally added at the root of each register tree and at the end of each line until every group reaches its target at SS within one buffer's delay. A channel's clk_core pin is then reached earlier by the channel's insertion, a clock gate by its branch's insertion and a forwarded port by its advance.

On the sparse top the builder's leaves reach registers up to 140 µm away. Registers more than 25 µm from their leaf buffer are grouped within 25 µm, and each group gets a BUFx8 of its own. Below a clock gate that buffer hangs on the leaf. On a free register tree it would stand one buffer and a long wire behind its neighbours, so there it is fed by a line from the cluster and padded to the leaf target like a held pin. A leaf of a free tree whose registers still arrive more than 8 ps ahead of the target gets delay buffers ahead of its leaf buffer.

The tree stage reads every line on placement parasitics, in a session that holds the slow and the fast corner. In such a session a generated clock has one source latency for both scenes, and the slow scene reads the divider flop at about the fast corner's delay: the roots of clk_mem and clk_reg read 96.5 and 95.7 ps there and 120.3 and 119.2 ps with the slow corner alone. The tree stage therefore reads each clock's root in a session of the slow corner alone and adds the difference to every arrival below that root. The routed lines still differ from the estimate. A memory's clock pin has no clock path in the tree stage, which therefore reads the memory's line at its last buffer, ahead of the wire and the slow edge at the pin. The ECO stage therefore reads the held lines again on the extraction of the routed layout, in a session of the slow corner alone, before the data repairs of its first round, and takes out delay buffers where a line is later than its limit: a channel's clk_mem pin may lag its clk_core pin by at most 70 ps, a bank's clock pin may lag the mean clock arrival of the top's clk_core flops by at most 60 ps, and ``clk_mem_out`` must lead the mean of its interface's registers by at least 170 ps. Where a channel's clk_mem line has no delay buffer left, its clk_core line gets one, and where the ``clk_mem_out`` line has none left, its port driver is made a BUFx12. No line is made later than the tree stage left it otherwise. The ECO's later rounds read the new wires and mend the data paths that the moved clock pins change.

In ``shift`` the root muxes take scan_clk in place of clk_core and of the divider flops' outputs, so the divided clocks would lose the divider's clock-to-output (73 ps at SS and 41 ps at FF on the fourth top) and every clk_mem and clk_reg register would lead the clk_core registers by that much more than in ``func``. scan_clk therefore reaches the clk_mem and clk_reg muxes through a chain of five SLVT BUFx2, placed beside the cluster after the tree, as long as the divider at SS and at FF to within 3 ps, so that every crossing sees the same clock offset in both modes. The core mux takes scan_clk straight.

The divider flops, the inverters behind them and the three root muxes are SLVT cells (the flops of drive 3), because every divided clock's lag behind clk_core starts there. The channel's tree uses SLVT buffers, which took its mean clk_core insertion from 259 to 224 ps at SS on placement parasitics (201 ps in the routed channel's abstract). The leaf target, which channel 3's reach sets, falls by as much.

Insertion and skew
~~~~~~~~~~~~~~~~~~

Insertion is measured flat from the ``clk_core`` port at SS. The divided clocks start later by their divider flop, so the farthest channel's clk_mem pin or the clk_mem_out line sets clk_mem's floor, and clk_core's target lies at most 30 ps earlier. The figures below are the fourth top's tree stage on placement parasitics, with the channel's insertion from its abstract. The third top's are in brackets.

============================================ ============= ============= ================
Segment (SS, ps)                             clk_core      clk_mem       Basis
============================================ ============= ============= ================
port to channel 3's pin (375 and 394 µm)     273.6 (316.5) 334.7 (396.7) tree stage
inside the channel (mean)                    201.3 (200.5) 161.9 (161.9) channel abstract
channel 3's reach                            474.9 (517.0) 496.6 (558.6)
clk_mem_out line plus its advance                          498.0         tree stage
leaf target                                  474.9 (528.6) 498.0 (558.6) tree stage
limit                                        595           714           requirement
============================================ ============= ============= ================

The port-to-pin figures hold the port buffer, the root mux and the cluster buffer, and for clk_mem the divider flop and its inverter, which take about 70 ps more than clk_core's mux. Placement parasitics read these lines shorter than global routing does. The fourth top's global route put the mean clk_core arrival at 484.5 ps and clk_mem's at 550.4 ps.

clk_mem leaves clk_core's path at the port buffer, where the divider flop takes its clock, so the two clocks share only the port and its buffer, and the derate on the rest is never removed between them.

clk_reg has no channel or gate of its own and takes clk_core's target. Within a domain the skew limit of 100 ps is shared as 50 ps in the top's tree, channel pins included at their tapped arrival, and 50 ps inside a channel. Between the two flops of a crossing the limit of 80 ps is shared as the root offset of up to 30 ps and 50 ps of local mismatch.

Crossings
~~~~~~~~~

Because the divided clocks arrive later, a core-to-mem or core-to-reg crossing needs a minimum path delay at FF equal to the skew plus the 10 ps hold uncertainty, beyond the flops' clock-to-output and hold times. Padding inserted for it at FF costs about twice as much at SS, out of the 970 ps that a single-cycle path has. A mem-to-core crossing loses the skew from its setup time at SS.

Inside a channel the crossings are closed in the channel alone, which sees its two clock pins rise together. The top clocks clk_mem's pin later by the root offset, and the two clocks share no path below the ``clk_core`` port, so the derate on the top's lines to both pins is never removed by reconvergence. Flat timing of the third routed top read every core-to-mem hold path of a channel worse than the channel alone by one amount, 115 to 182 ps at SS and 65 to 99 ps at FF, channel 0 the most. The channel's functional constraints therefore keep 85 ps of hold uncertainty from clk_core to clk_mem, which is about the top's share at FF. Padding inserted at FF for it gives about twice as much at SS, where the share is larger too. The hold cells (HB1xp67 to HB4xp67) are freed in the channel as in the top, since 85 ps takes about eight BUFx2 at FF.

========================= ============================ ====================== ========================
Crossing skew             Core to mem, hold need at FF The same padding at SS Mem to core, setup at SS
========================= ============================ ====================== ========================
80 ps (limit)             90 ps                        about 180 ps           890 ps
30 ps (root offset at SS) about 25 ps                  about 50 ps            940 ps
========================= ============================ ====================== ========================

Forwarded clocks
~~~~~~~~~~~~~~~~

``clk_mem_out`` and ``clk_reg_out`` are tapped from their roots in the cluster and buffered to their pins. Each reaches its port earlier than the mean clock arrival at the block's registers of its interface by a fixed advance. The bridge or fabric inserts the same delay in its clock tree, which aligns its registers with the block's, so the port budgets mean the same on both sides.

=============== ====================== ============================ ===========================
Port            Registers              Advance at SS                Advance at FF
=============== ====================== ============================ ===========================
``clk_mem_out`` AXI inputs and outputs 200 ps, window 160 to 240 ps 100 ps, window 80 to 120 ps
``clk_reg_out`` register port          200 ps, window 100 to 300 ps 100 ps, window 50 to 150 ps
=============== ====================== ============================ ===========================

The clk_mem_out window takes half of the 80 ps crossing limit, and the other half is left to the bridge's tolerance. The tree aims clk_mem_out at 170 ps, low in its window, because its line of about 300 µm to the north edge, with the advance added, sets clk_mem's floor. The register port has 2.4 ns of its 4 ns period outside the block, so its window is wider. The advances are design values and so estimates. They are measured at SS and FF after clock tree synthesis by the project's clock report, together with insertion and skew, and stay open until the clock tree exists.

Power
-----

Both levels use M1 and M2 rails and M5 and M6 straps. The channel's supply pins are its M6 straps. The top's mesh is on M8 and M9, and M7 straps over the channels join it to the channels' M6 pins. Each SRAM's M4 rails are strapped by M5, and the SRAM row gets denser straps than the logic.

The static IR-drop limit of 3% a rail is shared between the levels, because their drops add. The ir check runs at the typical supply of 0.70 V.

======= ===== ========= =====================================
Level   Share At 0.70 V Reason
======= ===== ========= =====================================
top     2.5%  17.5 mV   the SRAM row at 3.6 W/mm² dominates
channel 0.5%  3.5 mV    its own drop is about 0.2% (estimate)
total   3.0%  21.0 mV
======= ===== ========= =====================================

Each SRAM is taken at 5 mW for IR analysis. Over 16.72 × 84 µm = 1,404 µm² that is 3.6 W/mm², and 40 mW for the row. Scaled from a grid sized for logic at about 1.6 W/mm², the row alone would drop 2.2 to 2.9% (estimate), so the top takes 2.5% and the row gets denser straps.

The top is fed at a 40 µm bump pitch. VDD sources sit on the M9 VDD straps at (20 + 40i, 20 + 40j) µm, and VSS sources on the M9 VSS straps at the same pitch offset by (20, 20) µm. The M9 straps of each net therefore repeat every 40 µm. The 420.9 µm die holds 10 × 5 = 50 points of each net, since an eleventh column would lie beyond the core's edge, where there is no strap. ``scripts/power_sources.tcl`` writes the points into the top's sign-off configuration and checks that each lies on a strap of its own net. The channel is fed at its M6 pins.

Threshold voltages
~~~~~~~~~~~~~~~~~~

At most 28% of the cells may be SLVT. Both levels are held to that share, which bounds the flat share too: 6,720 of 24,000 cells in a channel, 5,040 of 18,000 in the top and 31,920 of 114,000 flat. A project script counts the cells whose names end in ``_SL`` among the placed standard cells (taps, fill and decap excluded) after routing.

Test
----

Full scan uses SDFH flops, swapped in by an odb script of the project and stitched by location. The block has 20 chains. ``scan_in[4c+i]`` to ``scan_out[4c+i]`` (i = 0 to 3) are the four chains of channel c, and chains 16 to 19 are the top's. Each chain holds the flops of one clock domain within one level, with at least one chain for each domain and the rest shared out by flop count. The shift time is the length of the longest chain at 10 ns a bit.

Clock gates are ``tfc_clock_gate`` cells with a test enable. The only non-scan flops are the first stages of the reset synchronizers, which must not sit in a scan path, and the divider flops, whose outputs are clock roots that scan_clk replaces in shift. No chain ends on a synchronizer's first stage. The scan outputs are gated by ``test_mode``, so they are 0 in ``func``, and the scan inputs reach only scan muxes. The budgets time all ports in ``shift`` and the AXI and register ports in ``func``. A capture cycle is not a timed mode of the hand-off.

Sizes
-----

The planned figures are replaced by measured ones as runs give them. Measured cell counts come from the flow's synthesis, which maps flops to single-output cells without ABC's area recovery. The channel is a third smaller than planned at every S from 4 to 8 (a trial synthesis gave 13,238 cells at S = 8 and 12,909 at S = 4, with the same 4,861 flops), so S = 8 is the value nearest the estimate, and it is also the one that the throughput target needs. The top's own logic is 40% above its estimate, mostly in the write arbiter's two-entry skid buffers of 613-bit beats. No logic was added or removed to reach either estimate. The channel outline follows from the measured scan-swapped cell area at 62%, and the top outline from the row of four channels.

============================================= ========================= ====================== ==================================================
Figure                                        Planned                   Basis                  Measured
============================================= ========================= ====================== ==================================================
channel cells at S = 8                        24,000                    estimate               18,128 at first synthesis, 16,966 now, 4,861 flops
top's own cells                               18,000                    estimate               25,197 at first synthesis, 5,942 flops
cells in all                                  114,000                   estimate               97,700 (4 × 18,128 + 25,197)
SRAMs                                         8 of 256 × 128 bits       plan                   8
channel outline                               58 × 93 µm                estimate               90.72 × 56.70 µm (width by height, 1:1.6)
channel utilization at the start of placement 62%                       requirement            62.3% with scan, 74.8% routed
channel pins                                  877 on 1,129 places       port list              877, all on the north edge
top outline                                   430 × 215 µm              estimate               420.9 × 210.3 µm (2:1)
band between banks and channels               50 µm                     estimate               50 µm
band tracks used by the buses                 1,169 of 1,822            estimate               not yet
read path arrival at the channel pin          570 ps                    estimate, typical SRAM 599 ps after placement, estimate
clk_core insertion                            595 ps                    estimate               617 ps at SS, routed, flat
divided clock insertion                       625 ps                    estimate               676 ps clk_mem, 609 ps clk_reg
crossing skew                                 30 ps offset, 50 ps local estimate               93 to 104 ps at SS, 64 ps at FF
forwarded clock advance                       200 ps at SS              estimate               not met on the first routed top
top IR drop                                   2.5%                      limit                  not yet
channel IR drop                               0.5%                      limit                  0.54% VDD
SLVT share                                    28%                       limit                  12.0% channel, 16.3% top after synthesis
============================================= ========================= ====================== ==================================================

Verification
------------

The fill protocol is model-checked in Murphi by ``make model`` at the smallest size at which requests collide. It covers ID and slot ownership between requester, scoreboard and channels, with interleaved and out-of-order R beats, and the scoreboard's read-modify-write loop. A reference model gives the expected memory image. The self-checking top-level testbench compares every byte that reaches memory with that image and has these runs:

====================== ===================================================================================================================================================
Run                    Content
====================== ===================================================================================================================================================
``+test=workload``     pass-through on all four channels (two raster, two block-linear) at 500 ns read latency, throughput figures, activity for power
``+test=modes``        every mode in both layouts, odd widths and unpack over tile columns 0 to 4, four channels at once and each mode alone, back-to-back beats of one ID
``+test=ooo``          the same jobs with R beats out of order and interleaved, and B responses delayed and reordered, moved across channels
``+test=errors``       RRESP and BRESP error responses on every channel, then a clean job
``+test=backpressure`` AR, AW and W held off at random, W ahead of AW and AW ahead of W
``+test=regs``         reset values, every register field in both polarities, unlisted addresses, interrupt, reg_req held after reg_ack
``+test=ids``          every ID held outstanding, reissue exactly 3 clk_mem edges after RLAST, an error on each beat position of each ID, errors on all beats
``+test=slots``        writes held for 2,000 cycles while slots are refetched, a late first group of a refetched slot
``+test=reset_mem``    memory reset alone at its minimum length, after finished jobs and in mid-tile on every channel
``+test=reset_reg``    register reset alone at its minimum length
``+test=reset_core``   core reset alone at its minimum length
``+test=reset_all``    the three resets together at their minimum lengths
====================== ===================================================================================================================================================

Every reset run places its reset in each clk_core cycle of a START write and of a register read, and at random points in mid-traffic, and makes an access in the first cycle after the reset ends. The scan clock runs in every run while ``test_mode`` is 0. The memory model drops its outstanding transactions on a memory or core reset, as the bridge does. Two mutants survive, one in each level's draw, and no test of the testbench can catch either. In the top's draw the channel control's copy of the slot-release toggle loses its memory reset. The bank reader clears the toggle with the same reset one core edge before the copy samples it, so the copy takes 0 at that edge with or without its reset. A simulation of the twelve runs with a second copy of the register, built without the reset, found it equal to the original at every clk_mem edge, so the mutant changes no signal of the block. In the channel's draw the beat assembler's end-of-rows flag loses its memory reset. The flag then stays set across a memory reset that follows a finished job until the next job start clears it. It is read only by the beat valid and the job end, which both wait for that start, so no port changes. An assertion bound to the beat assembler, that the flag is 0 from a memory reset until the next job start, held in every run on the design and failed on that mutant in the ``regs``, ``reset_mem``, ``reset_core`` and ``reset_all`` runs. It is not kept in the testbench, because the sign-off rejects a testbench that reaches inside the design, a bind included, and runs its mutants on a flattened netlist without internal names. Both mutants therefore stay listed. The last bench and mutant runs left only these two, with 29 of 30 and 20 of 20 caught in the channel and 30 of 30 and 19 of 20 in the top. Scripts of the project cover the rest: a scan shift simulation through every chain, a short four-state simulation (Icarus) in which no control output is unknown after reset, flat timing across the hierarchy, the clock report (insertion, skew within each domain, crossing skew and forwarded-clock advances at SS and FF), the SLVT count, and the floorplan check (``make check-floorplan``). The floorplan check holds the placed design and the flow's settings to utilization, keep-outs, pin sides, macro orientation, chains and routing layers.
