Channel abstract against flat timing
====================================

The top is placed, clocked and routed against the channel's abstract, and flat timing signs off. On the second routed top the two readings of the same boundary paths differed by up to 102 ps. ``make check-boundary`` (``scripts/boundary_timing.tcl``) reads the 20 worst paths of each boundary class both ways, in OpenSTA with the same top netlist and parasitics: flat with the channel's netlist and parasitics, and on the channel's Liberty view. Each path is matched by its channel pin and the top register at its other end.

Before
------

Second routed top, channel of 21:29 (the build before the fix below), func mode:

.. code-block:: text

   FAIL bank: 160 paths, 112 differ by more than 10 ps, largest 101.8 ps at u_channel3/bank_rdata[52] (func SS setup)
   FAIL cfg: ... 53 ..., largest 65.2 ps at u_channel3/cfg_wdata[26]
   FAIL fetch_fill: ... 74 ..., largest 99.7 ps at u_channel0/fetch_ready
   FAIL write: 144 paths, 74 ..., largest 62.1 ps at u_channel0/wrsp_valid

========== ====== ====== ============ ================ ============================
Class      Corner Check  Flat worst   Abstract worst   Abstract minus flat (ps)
========== ====== ====== ============ ================ ============================
bank       SS     setup  -48.7        28.5             46.5 to 101.8
bank       SS     hold   122.2        129.9            -33.7 to 19.6
cfg        SS     setup  51.3         99.7             8.2 to 65.2
fetch_fill SS     setup  790.1        879.3            3.8 to 99.7
write      SS     hold   31.9         43.5             9.7 to 11.6
bank       FF     setup  228.1        293.5            30.5 to 65.4
bank       FF     hold   58.3         62.8             -15.2 to 11.3
write      FF     hold   1.4          6.5              4.6 to 5.7
========== ====== ====== ============ ================ ============================

Diagnosis
---------

The differences were split path by path into their parts on a channel-only session:

============================================================ ========================= ===================
Part (func SS)                                               Inputs, setup             Inputs, hold
============================================================ ========================= ===================
input slew: arcs written at 0 ps, the top delivers 13 to 524 ps +17 to +90 ps           -9 to -56 ps
no derate in the check arcs                                   +16 to +37 ps             +13 to +17 ps
clock pins ideal in the abstract's session                    -6 ps                     +6 ps
============================================================ ========================= ===================

The output arcs carry only the late clock-to-output delay, which the top uses for hold too (+14 to +24 ps on output hold). The check value of ``bank_rdata[100]`` at SS, -38.06 ps, is exactly 160.3 ps of data path less 215.3 ps of the channel's clock tree plus 17.0 ps of setup, all without the derate. A model written afresh from the same netlist and parasitics matched every arc to 0.00 ps, so stale views were ruled out, and the FF view carries FF delays (clk_core tree 120 to 158 ps against 196 to 278 ps at SS). The flat hold miss of -86.9 ps at ``u_channel0/job_pitch[11]_reg`` is no boundary path: it is a clk_core to clk_mem path inside the channel, which the top clocked with clk_mem 127 ps after clk_core at the pins where the channel's latencies asked for 56 ps.

Fix
---

``flow/scripts/abstract.tcl`` now writes each view with 80 ps on every data input and 20 ps on the clock pins, gives every input pin a ``max_transition`` of 80 ps so that the top's repair holds its edges to the slew the arcs were written at, and adds twice the 5% derate of the channel's mean insertion to every setup and hold check (20.0 ps at SS, 15.4 ps at TT, 12.9 ps at FF). The late-only output arcs are not changed.

After
-----

Third routed top, routed against the new views (placement and global route read the views of the same channel before its last ECO, two hold buffers and a slew repair; the later stages read the signed-off channel's), ``make own-checks`` at commit d94d1e2:

.. code-block:: text

   boundary_timing: FAIL bank: 160 paths, 120 differ by more than 10 ps, largest 23.4 ps at u_channel1/bank_rrow[4] (func SS hold)
   boundary_timing: FAIL cfg: 160 paths, 30 differ by more than 10 ps, largest -28.1 ps at u_channel0/cfg_wdata[0] (shift SS hold)
   boundary_timing: FAIL fetch_fill: 160 paths, 70 differ by more than 10 ps, largest -21.1 ps at u_channel3/fill_error (shift SS setup)
   boundary_timing: FAIL write: 144 paths, 31 differ by more than 10 ps, largest 17.9 ps at u_channel0/wr_valid (shift SS hold)

========== =========================== ============================
Class      Largest difference, before  Largest difference, after
========== =========================== ============================
bank       101.8 ps (func SS setup)    23.4 ps (func SS hold)
cfg        65.2 ps                     -28.1 ps (shift SS hold)
fetch_fill 99.7 ps                     -21.1 ps (shift SS setup)
write      62.1 ps                     17.9 ps (shift SS hold)
========== =========================== ============================

The largest differences fell to between 18 and 28 ps, and the abstract is now the more pessimistic reading on most setup paths. The 10 ps agreement is not met. The fixed derate margin overstates short paths and understates long ones, and the late-only output arcs stay; a margin taken port by port from the derated and underated slack, and an early view for hold, are the next steps. Flat timing signs off, and it is listed in ``signoff/pending`` as it stands.
