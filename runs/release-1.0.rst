Fifth runs and release 1.0
==========================

Both levels were built from a clean checkout with an empty build folder by ``make signoff
RELEASE=1``, which runs the command at both levels with ``--release --record``, the own checks
and the hand-off views.

Cause
-----

The fourth top (``tfc_top-fourth-route.rst``) left these misses at the top:

- hold at FF, 4.4 ps short in func (2 endpoints) and 14.5 ps short in shift (17), and 134
  shift endpoints short after the ECO by its own reading;
- slew over the channel views' 80 ps at five channel clock pins;
- clock-pin slew of 65.7 ps at TT against 60 at 3 register pins.

Clock arrivals were read on the fourth top's final database with its own extraction, one
corner a session, in both modes (a script in the build folder, not kept):

============================================ ======== ======== ======== ========
Arrival from the clock port (ps)             func SS  shift SS func FF  shift FF
============================================ ======== ======== ======== ========
core root mux output                         47.0     47.0     28.2     26.5
mem root mux output                          120.0    46.5     69.0     26.0
reg root mux output                          118.4    46.8     68.2     26.4
u_read_scoreboard.entry_error[51]_reg/CLK    487.5    414.0    281.0    238.0
u_bank_crossbar.read_bank_addr[12]_reg/CLK   492.9    492.9    282.2    280.5
============================================ ======== ======== ======== ========

In shift every root mux takes the scan clock, so clk_mem's and clk_reg's roots lose the
divider's clock-to-output (73 ps at SS, 41 ps at FF) and every clk_mem register is clocked that
much earlier against the clk_core registers than in func. Every shift path from a clk_mem
register to a clk_core register pays it in hold: the bank address inputs from the read
scoreboard at the top, and ``u_ctrl.error_reg`` inside the channels in flat timing.

The register pin at 65.7 ps sat on a leaf behind the stage01 clock gate with 20 registers over
44 µm, 29.7 µm from its BUFx8. The tree stage's estimate put it at 33.7 ps at TT.

The ECO's log showed ``beat_data`` registers still 0.5 to 8.8 ps short after two hold cells with
over 600 ps of setup, and bank address inputs 5 to 14 ps short in shift with 30 to 60 ps of setup,
below the 40 ps at which the ECO tries a hold cell.

Changes
-------

- The scan clock reaches the mem and reg root muxes through a chain of five SLVT BUFx2, built
  after the tree by the database alone (``tfc_top_cts_scan_legs.tcl``). The length was read
  with a probe clock on the scan clock port, after the tree, on the fourth top's placement: five
  buffers took the legs from 78.5 ps (SS) and 44.3 ps (FF) short of func to -0.4 and -2.9 ps. Two
  trials that timed the chain inside the tree stage failed: built before the tree, the far
  register groups' lines then read no clock arrival; built after it, the probe clock's deletion
  left the tree's cells outside the clock network for the timing repair that followed, which
  swapped 114 of them to SLVT and left setup 18 ps short at a bank input (against +30 ps).
- A line to a channel clock pin ends in a buffer at the pin, with segments of up to 135 µm. The
  same buffer with 100 µm segments (d7b50c3) raised every leaf target by 47 ps on a trial; with
  135 µm it raised them by 31 ps (clk_core 506.2 ps, clk_mem 525.5 ps, against 474.9 and 498.0).
  d7b50c3 had also added a pad to every padding step, which is taken out again.
- Registers further than 25 µm from their leaf buffer (was 40) get a buffer of their own.
- The top's ECO gives an endpoint up to four hold cells (was two) while setup keeps 25 ps (was
  40); each cell is still taken out again where setup falls below its 8 ps margin.
- ``make signoff`` runs the channel's command beside the top's layout, and the own checks and
  hand-off views beside the top's command.

Results
-------

``make signoff RELEASE=1`` ran in a clean clone of 7851b27 with an empty build folder, from
09:55. Its channel part stopped at once:

.. code-block:: text

   signoff run signoff/tfc_channel.toml -j 6 --release --record
   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The recipe passed both flags, and the command records only in a run of its own (de98e00 keeps
them apart). The layout went on. The channel's whole run was started by hand on the databases of
that build, with ``--record`` alone:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 179 s
   PASS  drc          3 of 3 items passed, 976 s
   PASS  mutants      2 of 2 items passed, 1033 s
   figures: ... power_mw=5.2655 period_ns=1 setup_slack_ns=0.022095 hold_slack_ns=9e-05 ...
   SIGNOFF PASS tfc_channel: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The channel took 58 minutes from synthesis to its views (stage times in its runtimes log: detailed route 21.6 minutes, ECO 16.8). The ECO stage read hold at +1.1 ps
(func, FF) and +3.0 ps (shift, FF) on its own extraction after the ten named buffers.

============================= =================== ===================
Channel (sign-off)            Fourth run          Release build
============================= =================== ===================
setup, worst                  +21.9 ps            +22.1 ps
hold, worst                   -3.0 ps (4)         +0.09 ps
power                         5.26 mW             5.27 mW
cell area                     3,665 µm²           3,666 µm²
verdict                       FAIL, 26 passed     PASS, 27 passed
============================= =================== ===================

A second whole run of the channel on the same databases with the release bars
(``signoff run signoff/tfc_channel.toml -j 6 --release --out build/signoff_release/tfc_channel``,
18 minutes), after the recorded one, compared its figures with the record and passed:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tfc_channel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

That run was started by hand and is not the release itself, which needs one ``make signoff
RELEASE=1`` from a clean checkout with the record already in it.

The top was built against that channel from 10:54 to 13:28 (floorplan and grid 4.2 minutes,
placement 17.6, tree 10.3, shift hold 4.5, global route 17.4, detailed route 41.9, ECO 42.1,
final 14.6). The tree stage set the leaf targets at 506.9 ps (clk_core) and 525.2 ps (clk_mem),
gave 39 far register groups a buffer (28 of them on lines) and built the five scan leg buffers.
Global route read every scene met, shift hold at FF by 3.3 ps (the fourth top: -9.2 ps).
Detailed routing ended with no violation.

.. code-block:: text

   eco: before fast       min wns    -13.0 failing 190
   eco: before shift_fast min wns    -47.2 failing 677
   eco: 12 changes for setup, 2554 for hold
   eco: after  slow       max wns      8.5 failing 0
   eco: after  fast       min wns      2.8 failing 0
   eco: after  shift_fast min wns     -0.0 failing 1
   eco: 1822 cells added
   final: 36058 cells, 36848.2 um2, 0 routing violations

The worst shift misses before the ECO were read-data inputs into ``beat_data`` registers behind
the read scoreboard's clock gate, whose branch arrived 88 ps after the port budget's reference
register at FF. Up to four hold cells closed them. The top's whole run was started by hand on
this build with ``--record``, as for the channel.

``make signoff RELEASE=1`` ended after 240 minutes (exit 2): both levels' commands had stopped on
the flags, four-state passed, and the own checks and the hand-off views ran on the build. The
own checks, against the fourth top:

=================================== ========================== ==========================
Figure                              Fourth top                 Release build
=================================== ========================== ==========================
flat setup, func SS                 +1.2                       +27.0
flat hold, func SS                  -8.6 (34 endpoints)        -2.1 (6)
flat hold, func FF                  -23.3 (785)                -15.5 (499)
flat hold, shift SS                 -42.7 (2)                  +1.9
flat hold, shift FF                 -55.4 (51)                 -16.8 (7)
clk_core insertion, SS              580.2 (mean 527.0)         577.0 (mean 518.0)
clk_mem insertion, SS               611.1 (mean 550.4)         641.3 (mean 567.1)
clk_core skew, SS and FF            123.2, 114.7               102.2, 94.4
clk_mem skew, SS and FF             114.5, 117.3               127.9, 90.5
crossing core to mem, SS and FF     -91.2, -57.6               -87.7, -55.7
crossing mem to core, SS and FF     83.6, -80.4                73.4, -58.0
clk_mem_out advance, SS and FF      99.7, 39.7                 133.5, 71.4
clk_reg_out advance, SS and FF      172.4, 89.5                148.1, 77.2
SLVT share, flat                    10.3%                      10.4%
scan shift, 20 chains               pass                       pass
boundary, largest difference        34.1 (write)               24.7 (bank)
=================================== ========================== ==========================

The scan clock legs took shift flat hold from -55.4 ps to -16.8 ps at FF, and shift at SS now
passes. The worst func misses moved from channel 3 to channel 2 (``u_write_queue`` spare
stores, core-to-mem), since the buffer at each channel pin removed channel 3's late last
segments. clk_core skew at SS runs from ``cfg_wdata[26]_reg`` (474.8 ps) to bank 4's clock pin
(577.0 ps), and clk_mem skew from channel 0's ``wr_data`` registers (513.4 ps) to
``u_write_arbiter.pair23_beat[574]_reg`` (641.3 ps), a gated branch of the arbiter that is late
once routed. The hand-off target wrote its 30 views.

The top's whole run (``signoff run signoff/tfc_top.toml -j 8 --record`` on the release build,
79 minutes) ended:

.. code-block:: text

   fail hold/func/FF: -0.002351 ns (at least 0), core_phase[2]_reg/QN to u_strip_buffer.u_bank6.u_ram/addr_in[6]; 1 of 13728 endpoints miss
   fail hold/shift/FF: -0.002351 ns (at least 0), core_phase[2]_reg/QN to u_strip_buffer.u_bank6.u_ram/addr_in[6]; 1 of 13726 endpoints miss
   PASS  electrical   13 of 13 items passed, 2844 s
   PASS  clocks       16 of 16 items passed, 4303 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: ... power_mw=98.55 period_ns=1 setup_slack_ns=0.008866 hold_slack_ns=-0.002351 ...
   SIGNOFF FAIL tfc_top (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record

============================= =========================== ===========================
Top (sign-off)                Fourth top                  Release build
============================= =========================== ===========================
setup, worst                  met                         +8.9 ps
hold, worst at FF             -4.4 ps func (2), -14.5     -2.35 ps func and shift (1)
                              ps shift (17)
channel clock pin slew        5 pins, up to 115 ps        pass
clock-pin slew at TT          65.7 ps at 3 pins           pass
IR, VDD and VSS               2.03%, 2.42%                2.06%, 2.00%
power                         98.2 mW                     98.6 mW
verdict                       FAIL, 25 passed             FAIL, 28 passed (slack)
============================= =========================== ===========================

The one short input keeps 112 ps of setup at SS. b12a052 names it for the ECO's hold buffer,
which has not been run. The ECO's own extraction had read it 2.8 ps over, so its 3 ps margin
is 5 ps short of sign-off's reading here.

Not made: the release itself. With ``runs/signoff.csv`` holding both levels' recorded figures,
the top's ECO is to be run again, recorded, and then one clean ``make signoff RELEASE=1``.


Release run
-----------

The top's miss was traced and closed by running the ECO in rounds (``tfc_top-eco-rounds.rst``),
and the top's whole run on that layout was recorded (SIGNOFF PASS, 29 checks). ``make signoff
RELEASE=1`` was started at 15:13 in a new clone of 0c2bc10 with an empty build folder, while
that layout was being made on the release build, since the two runs together take longer than
one session. The record of the top was committed while the clean build routed its top, and the
clone was brought forward to ad5e9b4 before the top's command started (at 18:58; the command
started at 19:25). The commits between change only ``runs/``, ``README.md``, ``doc/`` and the own
checks' rows of ``signoff/pending``, none of which a flow stage reads; the command reads the
record and the pending rows.

The channel's layout took 55 minutes and its command, with the release bars, passed:

.. code-block:: text

   signoff run signoff/tfc_channel.toml -j 6 --release
   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=5.2655 period_ns=1 setup_slack_ns=0.022095 hold_slack_ns=9e-05 ...
   SIGNOFF PASS tfc_channel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Its figures equal those recorded from the clean build of 7851b27 to the last digit.

The top was synthesised at the start and laid out from 16:07, once the channel's views were
written, to 19:25 (synthesis 0.8 minutes, floorplan and grid 6.5,
placement 18.9, tree 11.3, shift hold 3.6, global route 14.8, detailed route 47.6, ECO in three
rounds 81.1, final 13.1, GDS 0.5), while the channel's command ran beside it. Its final database
reads as the recorded one did:

.. code-block:: text

   cells 36092 area 36850.2 um2 router violations 0
   slow  setup wns      9.4 tns        0.0 failing 0
   fast  hold  wns      2.7 tns        0.0 failing 0

Its netlist (``6_final.v``) and DEF have the same SHA-256 as those of the recorded build. The
top's command, with the release bars, ran from 19:25 to 20:40 and passed:

.. code-block:: text

   signoff run signoff/tfc_top.toml -j 8 --release
   PASS  slack        36 of 36 items passed, 2928 s
   PASS  ir           2 of 2 items passed, 3189 s
   PASS  clocks       16 of 16 items passed, 4506 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... power_mw=98.549 period_ns=1 setup_slack_ns=0.009429 hold_slack_ns=0.001856 ...
   SIGNOFF PASS tfc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Beside it, the four-state run passed (800 samples of 10 control outputs), ``make own-checks``
gave the figures of ``tfc_top-eco-rounds.rst``'s build (SLVT, utilization and the scan shift
through 20 chains pass; flat timing, the clock report and the boundary comparison miss, as
``signoff/pending`` lists them), and ``make handoff`` wrote its 30 views. ``make signoff
RELEASE=1`` ended at 20:40, after 5 hours 26 minutes, with exit 2 from the three own checks:

.. code-block:: text

   own checks: check-flat-timing failed in 268 s
   own checks: check-clocks failed in 168 s
   own checks: check-boundary failed in 382 s
   own checks: 3 passed, 3 failed
   handoff: 30 views in build/handoff, listed in build/handoff/MANIFEST.txt
   make: *** [Makefile:40: signoff] Error 2

Release 1.0 is this run. Both levels' commands gave SIGNOFF PASS with the release bars, but
three own checks failed, so release 1.0 is not signed off.
