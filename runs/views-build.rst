Channel views against flat timing, and the clean build of d393816
===================================================================

The build of f728a00 (``channel-lag-build.rst``) met every target of its layout but two:
clk_mem skew at SS and the boundary comparison of flat and abstract timing, 29.8 ps against
10 (24.7 ps on the channel before 56c2004). This record gives what the channel's views got
wrong, how they are written now (d393816), their reading on the build of f728a00, a trace of
the clock wires below the clock layers, and one ``make signoff RECORD=1`` of d393816 from a
clean clone with an empty build folder.

What the views got wrong
------------------------

The comparison reads the 20 worst boundary paths of each class (bank, cfg, fetch and fill,
write), for setup and hold, in both modes at SS and FF, once flat (both netlists, each level's
extracted parasitics) and once with the channel's views at the top, and takes the slack on
the views less the flat slack. Means of that difference by class and check on the build of
f728a00, with the views of 56c2004:

=================== =========== =========== =========== ===========
Class               setup SS    hold SS     setup FF    hold FF
=================== =========== =========== =========== ===========
bank (func)         -17.3       +14.0       -21.4       +11.8
cfg (func)          -7.6        +14.4       -2.5        +13.8
fetch and fill      -7.9        +13.9       -11.1       +6.5
write (func)        +2.4        +16.9       -0.4        +8.5
=================== =========== =========== =========== ===========

Hold read optimistic in every class and setup pessimistic in all but write, with a spread of
up to 30 ps inside a class. The view writer (OpenSTA's ``write_timing_model``) sets the derates aside,
writes each check as one value at the input slew of its session, and writes a clocked
output's arc as the late arrival, which the top then also reads for hold. The views added
one margin to every check, twice the derate of the mean clock insertion (20.3 ps at SS,
13.1 at FF), and were written at the 80 ps slew limit. So:

- a check's real derate is that of its own path and tree, 8.4 to 73.5 ps at SS, not one
  figure;
- at the 12 to 50 ps that the top delivers, the internal path is shorter than at 80 ps,
  which made setup pessimistic and hold optimistic by the same amount;
- hold at a channel output was read on the late arrival, 10 to 30 ps after the early one at
  SS.

The views now
-------------

``flow/scripts/abstract.tcl`` (d393816) writes, in one session a corner:

- the model at six input slews (5, 10, 20, 40, 80 and 120 ps), and every setup and hold
  check as a table over the data pin's slew;
- on each check, the derate of that pin's path and tree for that clock: the worst slack from
  the pin without the derate less that with it, with the pin launched at the ideal edge of
  the clock;
- a max view (``tfc_channel_CORNER.lib``) whose clocked output arcs are the writer's nominal
  late arrival, and a min view (``tfc_channel_CORNER_min.lib``) with the nominal early
  arrival, each arc shifted by the early less the late arrival of its pin, clock and edge.
  The top derates both itself, as it derates every cell.

The top's sessions read the min view for early delays (``read_liberty -min`` in one-corner
sessions, ``define_scene -liberty_min`` in the scenes), and so do the boundary comparison and
the top's hand-off models. Sign-off takes one Liberty file a corner for a macro, the max view.

Two faults of the first trials are kept in the script as checks. The first trial derived
each check's derate from the constraint file's input delays, which refer to a register's
clock pin, so the slack difference also held the derate of that pin's clock (about 10 ps at
SS); and it derated the output arcs, which the top derates again. Its reading was 21.1 ps.
The second trial read the outputs' early arrival with the input delays still set, so the
early arrival of ``scan_out[3]`` was that of ``test_mode`` through the output gate, 249 ps
before the late one; the session now removes the input delays first and stops if an output's
path starts at an input.

Reading on the build of f728a00
-------------------------------

Views written by ``abstract.tcl`` of d393816 from the routed channel of that build, abstract
side of the comparison against its top, flat side as recorded:

=================== ===================== =====================
Class               views of 56c2004      views of d393816
=================== ===================== =====================
bank                24.1 ps               3.6 ps
cfg                 29.8 ps               10.6 ps
fetch and fill      22.6 ps               2.2 ps
write               19.3 ps               6.7 ps
=================== ===================== =====================

One path stays over 10 ps: ``u_channel3/cfg_wdata[3]`` in shift at SS (-10.6 ps, 9.2 ns of
slack). The views are written for both modes with the scan enables free, so they time that
pin through the functional path that scan mode's case analysis removes in flat timing. Views
for each mode would remove it; they are not written.

On the top of that build, the flow's reading with these views (both scenes, func) keeps the
worst hold at +9.4 ps at SS and +6.4 ps at FF, as with the old views; at the channel outputs,
hold falls by 6 to 20 ps (``bank_rrow[1]`` at FF 116.2 to 109.8 ps, ``wrsp_error`` at FF
191.6 to 179.9 ps), and at the inputs setup rises by up to 23 ps (``bank_rdata[83]`` at SS
55.9 to 78.4 ps).

Clock wires below the clock layers
----------------------------------

The global router is given M2 to M7 for signals and M6 to M7 for clock nets, and a routed line
misses the tree stage's M6 estimate by up to about 25 ps. On the top of f728a00, the router's
first pass (``global_route`` on the tree stage's database, before any repair or incremental
route) already puts whole first segments of lines on M4: ``leaf_split_12_line1_net`` has
99.7 µm of M4 guide and no M6, ``u_channel2_clk_core_line1_net`` 93.5 µm,
``u_strip_buffer_u_bank3_u_ram_clk_line1_net`` 90.6 µm. Each is a net of two BUFx12 pins,
typed CLOCK, with no register clock pin, which is the router's own test for a net that takes
the clock layers. Later segments of the same lines run on M6. The incremental routes and the
net types are therefore not the cause; what in the router's layer assignment leaves these
nets below their range was not traced.
