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

=========================== ============= ============= =============
Figure (ps, SS)             Third top     Trial         Fourth top
=========================== ============= ============= =============
clk_core leaf target        528.6         473.3         474.9
clk_mem leaf target         558.6         496.5         498.0
clk_core mean, global route 540.2         494.6         484.5
clk_mem mean, global route  613.2         548.2         550.4
channel 0 pins, mem less core 133.4       72.2          55.8
channel 1 pins              107.0         106.3         91.8
channel 2 pins              77.9          99.4          49.8
channel 3 pins              79.2          109.1         93.6
=========================== ============= ============= =============

The tree stage's hold repair added 3,595 hold cells, against 299 on the trial, most likely because the 25 ps lead of the channels' clk_mem registers moves hold onto their outputs into the top's arbiter. That was not traced.

Results
-------

RESULTS
