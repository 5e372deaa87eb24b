Channel crossings closed with the top's share of skew
=====================================================

The channel was rebuilt from its constraints with a hold margin on its clk_core to clk_mem crossings, taken to GDS and judged by a whole sign-off run. The top was then built against its views.

Cause
-----

Flat timing of the third routed top (flow of d2ece5f) missed hold by 105.4 ps at SS and 68.4 ps at FF, on clk_core to clk_mem paths inside the channels. Each path was read once in the channel alone and once flat, with the third channel's netlist and parasitics in both. The difference was the same for every path of a channel, so it lies in the clock paths only:

======= ========================= =========================
Channel Flat less alone, SS (ps)  Flat less alone, FF (ps)
======= ========================= =========================
0       182.3                     99.0
1       162.3                     90.4
2       127.6                     71.6
3       115.0                     65.4
======= ========================= =========================

The top clocked clk_mem's pin 129 ps (channel 0) to 61 ps (channel 3) after clk_core's at SS, against the 69 ps it aimed at, and the derate on its lines to both pins (about 300 and 440 ps) is never removed, because the two clocks share only the clock port and its buffer. The channel alone sees both pins rise together.

Fix
---

- The channel's functional constraints keep 85 ps of hold uncertainty from clk_core to clk_mem (``constraints/tfc_channel.func.sdc``). The value covers the share at FF. Padding placed for it at FF gives about twice as much at SS.
- The first try stopped in the tree stage (RSZ-0060, the 20% buffer cap) after 3,791 BUFx2, with hold still 69 ps short. The kit's hold cells are now freed in the channel as in the top, and hold repair may add 30%. The tree stage then added 2,944 hold cells (8.9% of cell area) where the third run had added 3,053 BUFx2 (6.6%).
- With the hold cells freed, ``buffer_ports`` in the tree stage took HB3xp67 for 684 outputs and 182 inputs. The ECO stage added a buffer at each output, legalisation raised the wire length by 9%, and its incremental global route had not ended after 30 minutes. It was stopped. The ECO now turns a hold cell that drives an output into BUFx3, which has the same width (commit 493015f). It then made 684 swaps and routed clean in about 15 minutes. The 182 input port buffers stay hold cells.

.. code-block:: text

   [INFO RSZ-0046] Found 2857 endpoints with hold violations.
       final |       0 |    2944 |            0 |    +8.9% |   5.009 |   0.000 | output_rows[1369]_reg/SI
   eco: 684 hold cells at outputs made buffers, 4 output buffers added
   eco: after  fast       min wns      0.1 failing 0

Results
-------

Sign-off's figures, whole run of ``signoff run signoff/tfc_channel.toml -j 5 --record`` on the flow of 493015f:

============================ =================== ===============================================
Figure                       Third run (dc35081) This run
============================ =================== ===============================================
verdict                      PASS, 28 checks     FAIL, 26 passed, slack failed
setup WNS, func SS (ps)      5.4                 21.9
hold WNS (ps)                0.3 (shift FF)      -3.0 (func FF, 4 endpoints), -1.2 (shift FF, 6)
static drop VDD, VSS         0.36%, 0.35%        0.34%, 0.35%
power (workload, TT)         5.46 mW             5.26 mW
cell area                    3,565 µm²           3,665 µm²
utilization (core 4,830 µm²) 74.2%               75.9%
============================ =================== ===============================================

The ECO read the last hold paths 0.1 ps over at FF and sign-off read them 3.0 ps short (func, four write-queue inputs) and 1.2 ps short (shift, bank-reader inputs). Commit e0e7bd0 names them for ECO buffers. The top had already been built against this channel's views by then, so the main build keeps them, and both misses are pending rows. A copy of the channel's routed database was taken through the ECO and final stages of e0e7bd0 in ``build/try/chanfix`` and judged by ``signoff run --only slack`` with a configuration that points at the copy. Every slack item passed (setup +22.1 ps, hold +0.09 ps), and only the two pending rows failed, since nothing failed under them:

.. code-block:: text

   fail pending/hold/func/FF: nothing fails under the pending row tfc_channel:slack:hold/func/FF: remove the row
   fail pending/hold/shift/FF: nothing fails under the pending row tfc_channel:slack:hold/shift/FF: remove the row
   figures: period_ns=1 setup_slack_ns=0.022095 hold_slack_ns=9e-05

That copy was not routed into the top, and its other checks were not run.

Flat hold of this channel under the third top's clock tree, read with ``scripts/flat_load.tcl`` before the fourth top existed:

======= ================== ================== ===================== =====================
Channel Third channel, SS  This channel, SS   Third channel, FF     This channel, FF
======= ================== ================== ===================== =====================
0       -105.4             -37.5              -68.4                 -26.0
1       -85.4              -17.6              -59.8                 -17.4
2       -50.8              17.1               -40.9                 1.5
3       -38.1              29.8               -34.8                 7.6
======= ================== ================== ===================== =====================

Channels 0 and 1 still miss under that tree. The fourth top aims each channel's padded clk_mem line 25 ps early (commit 25f927c), and its flat figures are in ``tfc_top-fourth-route.rst``.

Not checked here: the channel's mem-to-core setup under the fourth top (its flat timing covers it), and the fix of e0e7bd0 in a whole run.
