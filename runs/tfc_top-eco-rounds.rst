Top ECO in rounds
=================

The top's whole run on the release build of 7851b27 missed hold by 2.35 ps at FF, in func and
in shift, at one bank address input (``release-1.0.rst``). This record finds why the ECO had
passed that input, changes the ECO stage at that cause, and gives the rebuilt top's figures.

Cause
-----

The release build's routed database before the ECO (``6_2_route.odb``, with the ECO's own
extraction) and its final database (with sign-off's FF parasitics) were timed for hold at FF in
func, one corner a session, each with the project's SDC read between two reads of the SPEF as
sign-off does (a script in /tmp, not kept). The 3,415 endpoints that both read under 15 ps:

================================================ ========== ========== ==========
Endpoint, hold at FF func (ps)                    routed     final      change
================================================ ========== ========== ==========
``u_strip_buffer.u_bank6.u_ram/addr_in[6]``       +3.44      -2.35      -5.79
``u_bank_crossbar.select[25]_reg/SI``             +13.52     +9.19      -4.33
``u_strip_buffer.u_bank5.u_ram/ce_in``            +4.51      +0.50      -4.01
``u_write_arbiter.u_stage_last.skid_beat[409]``   +13.17     +9.73      -3.44
mean of the 3,415                                                       +0.75
endpoints more than 2 ps worse                                          23
================================================ ========== ========== ==========

The input at bank 6 was 3.44 ps over the ECO's 3 ps margin, so the ECO left it alone. Its path
report on both databases differs in the data path alone: the net from ``place5724`` (BUFx5) to
the SRAM pin came out of the ECO at 27.05 fF and 18.22 ps of wire delay, against 32.02 fF and
23.80 ps before. That net was one of the 14,825 that the ECO routes again because they touch a
cell within a micron of a new or swapped one (the ECO's guard against pins without access,
DRT-1231). Routed again, it took a shorter way. Every endpoint that the ECO leaves alone can
move so, and the ECO reads it on the wires from before its own changes. In the final view, 19
endpoints stood under 3 ps.

Change
------

The ECO stage runs in rounds (0c2bc10). A round is the same script on the database that the
round before it wrote, with its own extraction of that database, so a later round reads the
wires that the earlier ones left. The top runs three rounds (``eco_rounds`` in its final
settings); the channel keeps one, with its file names and behaviour unchanged (its clean
rebuild at 0c2bc10 gave the recorded figures, below). The named bank 6 pin of b12a052 is dropped,
since the second round reads that pin on the patched wires.

Results
-------

The top was rebuilt from its ECO stage on the release build's routed database (the channel's
databases and the top's stages up to routing unchanged). The ECO stage took 90 minutes (one
round took 42), the final stage 12.6.

.. code-block:: text

   round 1: eco: before fast       min wns    -13.0 failing 190
            eco: 12 changes for setup, 2554 for hold; 1822 cells added; 14825 nets to route again
            eco: after  fast       min wns      2.8 failing 0
   round 2: eco: before fast       min wns     -2.4 failing 1
            eco: before shift_fast min wns    -15.5 failing 6
            eco: 0 changes for setup, 50 for hold; 27 cells added; 1236 nets to route again
            eco: after  fast       min wns      3.0 failing 0
   round 3: eco: before fast       min wns     -2.8 failing 1
            eco: 0 changes for setup, 8 for hold; 7 cells added; 266 nets to route again
            eco: after  fast       min wns      3.0 failing 0
   final:   cells 36092 area 36850.2 um2 router violations 0
            slow  setup wns 9.4; slow hold wns 1.9; fast hold wns 2.7; shift_fast hold wns 2.7

Round 2 read the first round's result exactly as sign-off had read the release build (-2.4 ps at
FF, one endpoint), which shows that the first round rebuilt the same layout. Its shift view,
which holds each clock gate's test enable at 0 so that the gated registers are timed, read
6 endpoints short, up to 15.5 ps. Its 27 cells moved one more endpoint under zero
(-2.8 ps), which round 3 mended with 7 cells. Round 2 took bank 6's ``addr_in[6]`` from -2.4 to
+3.7 ps with 89.0 ps of setup left at SS.

The top's whole run on this build (``signoff run signoff/tfc_top.toml -j 8 --record``, 17:08 to
18:37, 89 minutes, beside the clean release build's layout) passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 2795 s
   PASS  electrical   13 of 13 items passed, 2792 s
   PASS  drc          3 of 3 items passed, 2733 s
   PASS  ir           2 of 2 items passed, 4092 s
   PASS  clocks       16 of 16 items passed, 4656 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: ... power_mw=98.549 period_ns=1 setup_slack_ns=0.009429 hold_slack_ns=0.001856 ...
   SIGNOFF PASS tfc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

============================= =========================== ===========================
Top (sign-off)                Release build of 7851b27    Three ECO rounds (0c2bc10)
============================= =========================== ===========================
setup, worst (SS)             +8.9 ps                     +9.4 ps
hold at SS, func and shift    +1.9 ps                     +1.9 ps
hold at FF, func and shift    -2.35 ps (1 endpoint)       +2.7 ps
IR, VDD and VSS               2.06%, 2.00%                2.06%, 2.00%
power                         98.55 mW                    98.55 mW
cells                         36,058                      36,092
verdict                       FAIL, 28 passed (slack)     PASS, 29 passed
============================= =========================== ===========================

The worst hold at FF is now bank 6's ``addr_in[2]`` (+2.7 ps), and at SS and TT the read
scoreboard's ``fill_valid[0]`` scan input (+1.9 ps and +7.8 ps). The figures were written to
``runs/signoff.csv``.
