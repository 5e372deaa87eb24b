Channel sign-off with both modes repaired together
==================================================

The channel was rebuilt from the clock tree with functional setup and scan-shift hold repaired in one session, taken to GDS, patched by a scripted ECO on the routed database, and judged by whole sign-off runs. Its abstract was written after each routed database.

Cause
-----

The bank read path has 700 ps of its 1 ns budget outside the channel, and the input registers stand on the ungated branch of the clk_core tree. That branch is 40 ps earlier than the mean clk_core arrival at SS and 21 ps later at FF, because the gated branch runs through an RVT clock gate that slows more at SS. In shift, the port budgets count from scan_clk's mean arrival over both trees, which lies earlier than clk_core's, so the same inputs need about 70 ps of path at FF for hold while functional setup allows about 200 ps at SS. The second routed run repaired shift hold in a session of its own and filled that window with six buffers, which functional setup could not afford.

Fix
---

After the tree, the shift stage now reads both modes into one session. The main mode's scenes are ``slow`` and ``fast``, the shift mode's ``shift_slow`` and ``shift_fast``, each with its corner's libraries, and ``repair_timing -hold`` runs with a setup margin, so that a hold buffer for shift goes only where functional setup keeps 20 ps. Global routing repairs in the same way. Two details of the session needed care:

- The port budget helper resolves every clock that it meets at a register in the command mode, and refuses a second referenced input delay on a port. While the shift constraints are read, a clock of the main mode is looked up there, and the helper's record starts empty.
- The parasitics estimate sizes its tables by the scenes that exist when wire RC is first set, so the stages that repair shift define its scenes when the libraries are loaded.

After routing, a scripted ECO stage repairs the last paths on extracted parasitics without moving a routed cell. Setup is mended by faster threshold voltages and hold by slower ones, only on cells between a failing path's ends, and each swap is kept only where the other check still holds. The swaps use ``replace_cell``, since ``repair_timing``'s swaps left the shift scenes' delays stale (it read 3.2 ps of shift hold where a fresh session read -16.8 ps). The stage also buffers the four scan outputs, which ``buffer_ports`` leaves out under case analysis, and buffers five named register inputs that sign-off read within 2 ps of hold in shift. Only the nets of added cells are routed again.

Two attempts at the ECO failed and shaped it. Extraction in the ECO's own session dropped the router's patches from the database that it then wrote, and sign-off read 8,893 minimum-area and 3,000 corner-spacing errors and 5 wires missing from the GDS. Extraction now runs in a session of its own. Hold buffers placed on the flow's own shift view (177 of them) cost 23 ps of setup once their nets were routed, because that view reads hold about 20 ps worse than sign-off at FF, so the stage adds hold buffers only at named pins.

.. code-block:: text

   eco: before slow       max wns    -16.4 failing 4
   eco: 4 output buffers added
   eco: 35 changes for setup, 28 for hold
   eco: after  slow       max wns      8.1 failing 0

Results
-------

Figures are sign-off's unless marked as the flow's own, in picoseconds.

=============================== ================ ================= ===================
Figure                          First routed run Second routed run This run
=============================== ================ ================= ===================
setup WNS, func SS              -5.2             -26.2 (flow)      5.7
hold WNS, func FF               0.5 (flow)       2.7 (flow)        2.9
hold WNS, shift SS              not read         not read          18.3
hold WNS, shift FF              -3.3             6.5 (flow, tree)  1.6
ports without a buffer          15               not read          0
cells                           20,998           21,712            21,705
cell area, utilization          3,545 µm², 73.4% 3,595 µm², 74.4% 3,594 µm², 75%
SLVT share of cells             not read         not read          6.5%
clk_core insertion SS, FF       268.4, 152.7     262.3, not read   263.9, 150.3
clk_core skew SS, FF (flow)     43.5, 27.9       50.0, not read    49.6, 28.2
clk_mem insertion SS, FF        201.3, 114.1     not read          200.3, 113.9
clock pin slew                  50.4             46.0              34.1
router violations               0                0                 0
=============================== ================ ================= ===================

Stage times on 8 threads: clock tree 135 s, shift stage 138 s, global route 391 s (no overflow, 38.6% usage), detailed route 1,099 s, ECO 655 s (two sessions, 16 nets routed again), final 141 s, abstracts about 35 s a corner.

Sign-off
--------

The last whole run, on the database with the named hold buffers:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 95 s
   PASS  electrical   13 of 13 items passed, 89 s
   PASS  routing      6 of 6 items passed, 192 s
   PASS  drc          3 of 3 items passed, 736 s
   OPEN  ir           1 of 2 items passed, 514 s
           fail drop/VDD: 0.54114 % (at most 0.5), 3.79 mV at clkbuf_leaf_5_clk_core_regs (20.034, 54.27)
   OPEN  gatesim      0 of 20 items passed, 596 s
           fail synth/test=workload: fails from seed3: %Error: tfc_fill_writer.sv:36: Assertion failed in tfc_tb.dut.u_fill_writer
   SIGNOFF OPEN tfc_channel (not signed off): 24 passed; open: gatesim, ir, record

Sign-off read setup 5.7 ps at func SS, hold 2.9 ps at func FF and 1.6 ps at shift FF. The run before it, without the named hold buffers, failed hold in shift at FF by 0.8 ps on one endpoint (``cfg_wdata[26]`` to ``u_ctrl.height[10]_reg/D``), and the first ECO's run failed routing, drc and lvs on the lost patches.

Three items stay open. The static drop on VDD is 0.54% against the channel's 0.5% share, at the north edge. Gate-level simulation stops at 1 ns on the fill writer's assertion in the top around the channel, with the synthesized netlist as with the routed one, so the layout is not its cause. The record row waits for a run that passes.

Not checked here: flat timing with the top, and the shift view's treatment of clock gates, which the flow reads too pessimistically to repair from.

Third run: centred straps and an SLVT tree
------------------------------------------

The channel was built again from its floorplan with three changes. The outline is now a setting (90.72 × 56.70 µm, the same as before). The M6 straps moved up by 2.07 µm, since the VDD drop sat at a clock leaf buffer 4.9 µm above the last VDD strap with only M5 between, and now 2.8 µm are left at each edge. The tree's buffers are SLVT.

The ECO stage first stopped twice in its detailed route:

.. code-block:: text

   [ERROR DRT-1231] Pin lane_data\[70\]_reg/SE does not have access point
   Error: eco.tcl, 263 DRT-1231

A second detailed route in the same session rerouted the whole block and ended with 63 violations (30 shorts, 24 end-of-line keep-outs). The ECO now routes again, in one detailed route, the signal nets of every cell within a micron of a new or swapped cell and the nets of pins named in the settings (``lane_data[70]_reg/SE``): 529 nets, 0 violations.

=============================== =================== =====================
Figure (flow, final stage)      Second run          Third run
=============================== =================== =====================
clk_core insertion SS mean, max 259.4, 280.0 (tree) 229.0, 247.1
clk_core skew SS, FF            49.6, 28.2          31.0, 20.0
clk_mem insertion SS mean       200.3               184.3
crossing skew SS (flow)         94.9                77.6
static drop VDD, VSS (sign-off) 0.54%, not read     0.36%, 0.35%
=============================== =================== =====================

The whole run (``signoff run signoff/tfc_channel.toml -j 5 --record``, 23 checks passed, 18 minutes) passed IR, gate-level simulation, DRC, LVS, equivalence, routing and mutants, and wrote the record. It failed on two items by less than a picosecond:

.. code-block:: text

   fail slew/func/SS: 5 pins over; worst u_chroma_splitter.g_byte[7].g_buffer[0].u_gate.u_icg/ENA 0.3204 ns (at most 0.32)
   fail hold/shift/FF: -0.00052 ns (at least 0), cfg_wdata[19] to u_ctrl.source_low[19]_reg/D; 1 of 9948 endpoints miss

Setup was +9.0 ps at SS. The ECO now repairs slew with a 5% margin on the extracted wires and puts a buffer ahead of ``u_ctrl.source_low[19]_reg/D``, like the five registers of the same kind before it.

The whole run after the rows were cleared (``signoff run signoff/tfc_channel.toml -j 5``, 25 minutes, compared with the record):

.. code-block:: text

   PASS  ir           2 of 2 items passed, 682 s
   SIGNOFF PASS tfc_channel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

============================ ==================================================
Figure                       Signed-off channel (commit dc35081)
============================ ==================================================
setup, worst of all corners  +5.4 ps, func SS, ``core_rst`` to a clock gate enable
hold, worst of all corners   +0.3 ps, shift FF, ``cfg_wdata[19]`` to ``u_ctrl.height[3]_reg/D``
static drop VDD, VSS         0.36%, 0.35% (share 0.5%)
clock pin slew at TT         32.7 ps (at most 60)
power                        5.46 mW
cell area, die               3,565.1 µm², 5,143.8 µm² (1:1.6)
============================ ==================================================
