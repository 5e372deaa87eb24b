Top clock lines read at one corner after routing
================================================

The own checks of release 1.0 (``release-1.0.rst``) failed flat hold inside channel 2, and the
clock report failed clk_core and clk_mem skew, the core-to-mem crossing skew and the
``clk_mem_out`` advance at SS. This record finds why the routed lines missed the tree stage's
targets, adds a clock step to the top's ECO stage, and gives the rebuilt top's figures.

Cause
-----

The release build's routed top was read flat at SS, without derates, one corner a session
(scripts in /tmp, not kept). Each held line arrived later than the tree stage had read it:

================================= ============= ============= ==============================
SS, ps                            Tree stage    Routed, flat  Aimed at
================================= ============= ============= ==============================
channel 0 clk_mem pin lag         33.4          59.0          32.9
channel 1 clk_mem pin lag         34.7          85.7          32.9
channel 2 clk_mem pin lag         56.5          104.8         32.9
channel 3 clk_mem pin lag         58.0          69.0          32.9
bank 4 clock pin                  498.6         577.0         486.9
``clk_mem_out`` advance           170 (at the   133.7         170, window 160 to 240
                                  buffer input)
================================= ============= ============= ==============================

A lag is the clk_mem pin's arrival less the clk_core pin's, at the pins' line buffers. The
tree stage's column is its own log (line arrivals after padding), and it reads a bank at its
line's last buffer.

Three causes showed in the paths:

- The tree stage, like every flow stage, times the slow and the fast corner in one session.
  There the slow scene takes the early clock path through the divider flop at about the fast
  corner's delay. The tree stage's setup report gives it so, while the same path's data
  launch has slow delays (``clock_port_buffer`` 26.3 ps on the launch, 13.4 ps on the
  capture):

  .. code-block:: text

     Corner: slow
          3    2.9    6.8   13.4 2015.1 ^ clock_port_buffer11146/Y (BUFx12_ASAP7_75t_L)
          2    2.9   20.6   32.6 2048.1 v u_clock_gen.div2_reg/QN (DFFHQNx3_ASAP7_75t_SL)

  A session of the slow corner alone gives the flop 61.5 ps. The tree stage reads arrivals
  midway between early and late, so it read every clk_mem line early and padded it late. On
  the same routed database, the ECO's two-corner session read every channel's clk_mem lag
  23.6 ps smaller than a one-corner session did (33.7 against 57.3 ps for channel 0, 77.9
  against 101.5 ps for channel 2).
- The lines' wires came out unevenly. Channel 2's clk_mem line ends in a segment of 89 µm
  to its one delay buffer, extracted at 2,338 Ω in 37 pieces, where its clk_core line's
  segment of the same length has 1,708 Ω in 19. That segment took 73.1 ps and the buffer after
  it 63.3 ps, against 58.6 and 53.7 ps on the clk_core line. The first delay buffer of every
  chain takes 28 to 46 ps at SS at the slew of the wire ahead of it, where the tree stage
  counted 24 ps a buffer.
- A bank's clock pin has no clock path in the tree stage, so the stage reads its line's last
  buffer. That buffer stands up to a line step from the pin, and the pin was clocked 40 to
  61 ps after it, at up to 168 ps of slew. ``clk_mem_out`` was counted at its port buffer's
  input, and the port buffer (BUFx2) took 49 ps into the port's load.

Channel 2's core-to-mem crossings hold with 85 ps of uncertainty in the channel, and at FF
its clk_mem pin, with derates, came 94.1 ps after its clk_core pin. Flat hold missed there
by 15.5 ps.

Change
------

The ECO stage runs a clock step in each round (``flow/scripts/eco_clock.tcl``), a session of
the slow corner alone on the round's extraction. It reads every channel's lag, every bank's
lag behind the mean of the top's clk_core flops and the ``clk_mem_out`` advance over its
1,934 AXI registers. In the first round it chooses delay buffers to take out of each line
over its limit (70 ps of lag, 60 ps behind the flops, 170 ps of advance), nearest the sink
first, each counted at its own delay but at most 22 ps. A channel line with no buffer left
gets one on its clk_core line, and ``clk_mem_out``'s driver is made a BUFx12 where its line
has none. The round's main session makes the changes after its data repairs, so those are
judged on consistent wires, and the later rounds read the new wires and mend the data
paths. The plan's clock tree section states the rule.

The detailed router in the ECO now runs again, up to twice, when it stops on a pin without
an access point (DRT-1231), after taking the wires off the nets of the pins that it names.

Trials
------

A first trial took buffers out only, each counted at its full delay. Its first round's clock
step chose 8 buffers:

.. code-block:: text

   eco: clock u_channel1/clk_mem lags clk_core by 84.1 ps at SS, at most 70.0, 3 pads on its line, 1 taken out for 25.4 ps
   eco: clock u_channel2/clk_mem lags clk_core by 101.5 ps at SS, at most 70.0, 1 pads on its line, 1 taken out for 43.0 ps
   eco: clock u_strip_buffer.u_bank4.u_ram/clk 76.9 ps after the flops' mean at SS, at most 60.0, 10 pads on its line, 1 taken out for 25.9 ps
   eco: clock clk_mem_out advance 127.1 ps at SS over 1934 clk_mem registers, at least 170.0, 1 pads on its line, 1 taken out for 41.1 ps

Read again on the second round's extraction, channel 1's lag fell to 61.1 ps, channel 2's to
75.8 ps (25.7 ps for the lone buffer counted at 43.0), the five banks by 21 to 24 ps and the
advance rose to 148.9 ps (21.8 ps for 41.1). Its second round stopped in detailed routing:

.. code-block:: text

   [ERROR DRT-1231] Pin u_write_arbiter.pair23_beat\[138\]_reg/SE does not have access point

Its first round's database was read flat with the second round's extraction of it:

======================================= ================ ===================
Own check                               Release build    First trial, round 1
======================================= ================ ===================
flat hold, func FF                      -15.5 ps (498)   -3.4 ps (72)
flat hold, shift FF                     -16.8 ps (6)     -4.7 ps (2)
flat setup, func SS                     +27.6 ps         +12.9 ps
clk_core skew, SS                       102.1 ps         92.1 ps
clk_mem skew, SS                        127.9 ps         128.7 ps
crossing core to mem, SS                -87.7 ps         -63.5 ps
crossing mem to core, SS                73.4 ps          79.8 ps
``clk_mem_out`` advance, SS and FF      133.7, 71.4 ps   155.2, 80.5 ps
======================================= ================ ===================

The worst flat setup moved to bank 6's ``addr_in[1]``, whose bank is now clocked earlier. The
committed step counts a buffer at 22 ps at most, pads channel 2's clk_core line and sizes the
``clk_mem_out`` driver. A second run of it was lost in its first round, because its scripts
were edited while it ran and OpenROAD reads a script as it goes (``invalid command name
"lose"``). A third stopped at the end of its first round, because the retry passed the
router's options unsubstituted (``STA-0574``). The fourth is the one below. Its stage stamp
was taken before a last one-line change in the retry (the router names pins with their
brackets escaped, as the database does). Its first round's extraction session was then
running, and every later session read the committed script.

Results
-------

The top was rebuilt from its ECO stage on the release build's routed database (the
channel's databases and the top's stages up to routing unchanged). The ECO stage took 90
minutes, the final stage 12.

.. code-block:: text

   round 1: eco: clock u_channel2/clk_mem lags clk_core by 101.5 ps at SS, at most 70.0, 1 pads on its line, 1 taken out for 22.0 ps, 1 added on the clk_core line for 22.0 ps
            eco: 12 changes for setup, 2554 for hold
            eco: 8 clock pads taken out, 1 added, 1 drivers sized
            eco: 1823 cells added
   round 2: eco: clock u_channel2/clk_mem lags clk_core by 51.0 ps at SS, at most 70.0, 0 pads on its line
            eco: clock clk_mem_out advance 152.8 ps at SS over 1934 clk_mem registers, at least 170.0, 0 pads on its line
            eco: before slow       max wns     -0.9 failing 1
            eco: 114 changes for setup, 50 for hold
            eco: after  slow       max wns     10.4 failing 0
   round 3: eco: before fast       min wns      3.1 failing 0
            eco: 0 changes for setup, 1 for hold

Second-round readings on the patched wires, at SS: channel lags 57.3, 61.1, 51.0 and 66.9 ps
(channels 0 to 3), banks 46.0 to 59.0 ps behind the flops' mean, ``clk_mem_out`` advance
152.8 ps. The BUFx12 at ``clk_mem_out`` gave 3.9 ps at SS over the first trial.

The own checks (``make own-checks``) on the rebuilt views:

======================================= ================ =================
Own check                               Release build    Rebuilt top
======================================= ================ =================
flat setup, func SS                     +27.6 ps         +19.9 ps
flat hold, func SS and FF               -2.1, -15.5 ps   +2.7, +2.8 ps
flat hold, shift SS and FF              +1.9, -16.8 ps   +2.7, +3.1 ps
clk_core insertion and skew, SS         577.0, 102.1 ps  567.0, 92.1 ps
clk_core skew, FF                       94.4 ps          94.8 ps
clk_mem insertion and skew, SS          641.3, 127.9 ps  640.9, 128.7 ps
clk_mem skew, FF                        90.5 ps          90.3 ps
crossing core to mem, SS and FF         -87.7, -55.7 ps  -63.5, -36.4 ps
crossing mem to core, SS and FF         73.4, -58.0 ps   79.6, -46.0 ps
``clk_mem_out`` advance, SS and FF      133.7, 71.4 ps   158.0, 78.8 ps
``clk_reg_out`` advance, SS and FF      147.9, 77.1 ps   148.1, 77.2 ps
boundary, flat against abstract         24.7 ps          24.7 ps
SLVT, utilization, scan shift           pass             pass
======================================= ================ =================

Flat timing passes in both modes at SS and FF, and the clock report passes 27 of its 30
items. Sign-off's whole run of the rebuilt top (``signoff run signoff/tfc_top.toml -j 8
--record``, 80 minutes) passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 2095 s
   PASS  clocks       16 of 16 items passed, 3574 s
   PASS  ir           2 of 2 items passed, 4189 s
   SIGNOFF PASS tfc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with setup +9.6 ps, hold +2.7 ps at SS and +3.1 ps at FF, 98.55 mW and 2.07% of static drop
on VDD (release 1.0: +9.4, +1.9, +2.7 ps, 98.55 mW, 2.06%).

Open
----

- clk_mem skew at SS, 128.7 ps. The latest sinks are gated registers of the write arbiter
  behind a far-register buffer on a leaf of their gate's tree (``pair23_beat[574]`` at
  640.9 ps, behind ``leaf_split_36``, 36.2 ps), and the earliest are channel 1's
  ``wr_data`` registers at 512.2 ps. The step does not read gated branches.
- ``clk_mem_out`` advance, 158.0 ps at SS and 78.8 ps at FF, against 160 and 80. Its line
  has no delay buffer left, and the larger port driver loads the line's last buffer more,
  which cost 1.7 ps at FF. The tree stage counts the advance at the port buffer's input.
- The mem-to-core crossing at SS reads 79.6 ps against 80, from ``beat_data[470]`` (behind
  the read scoreboard's gate and a far-register buffer) to bank 7, which is now clocked
  earlier.
- The tree stage still reads the lines in its two-corner session. Reading them at the slow
  corner alone there, and counting the forwarded advance at the port, is the fix at the
  cause, and needs the top rebuilt from its tree stage.
- The router's retry on DRT-1231 did not run in this build, since no round stopped.
- The boundary comparison is unchanged, since the channel's views are.
