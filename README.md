# Boomslang-TFC

Boomslang-TFC is the tiled-format converter of a mobile application processor's display and video interconnect. It reads decoder surfaces stored as 64-byte by 32-row tiles over a 512-bit AXI4 manager port into a 32 KB strip buffer of eight SRAMs, and four identical channel partitions convert them (pass-through, 10-bit unpack, chroma split) into raster or block-linear layout and write them back. It is built in ASAP7 at 1.0 GHz with clk_mem (÷2) and clk_reg (÷4) made on the block, as one top level (`tfc_top`) and a hardened partition (`tfc_channel`) placed four times.

![The routed top](runs/tfc_top_route.png)

The picture is the routed `tfc_top` (420.9 × 210.3 µm) from the GDS of the build of 56c2004 below, with the four channel partitions along the south edge and the eight SRAMs in the north row. The routed channel partition (90.72 × 56.70 µm) of the same build is in `runs/tfc_channel_route.png`.

The specification is in `doc/` (start at `doc/index.rst`), the run records in `runs/`.

## Head: the RTL mends, rebuilt from synthesis

**The head is not signed off.** Both levels were rebuilt from synthesis in one clone with a build folder that started empty. Its stages ran while the flow was corrected (the channel's ECO three times, the top's last ECO stage added after its ECO stage), each run again because its inputs had changed, so the layout is that of the flow of 56c2004, though not from one uninterrupted `make`. One `make signoff RECORD=1` in that clone of 56c2004 then judged both levels (record in `runs/rtl-mends-build.rst`). Both levels' commands give SIGNOFF PASS, but three own checks miss, so the target ended with exit 2 after 57 minutes. The RTL holds the three mends named under RTL freeze below. The figures in the table below are from this build. The commits after 56c2004 change the documents, the run records, `runs/signoff.csv`, `signoff/pending` and the grouping of one stage's commands in the makefile.

- `tfc_channel`: SIGNOFF PASS, 27 checks passed, figures written to `runs/signoff.csv` (setup +14.7 ps, hold +0.60 ps in shift at FF, 5.22 mW, IR 0.36%). Its new layout needed hold buffers at eleven write-queue inputs, which its settings now name.
- `tfc_top`: SIGNOFF PASS, 29 checks passed, figures written to `runs/signoff.csv` (setup +10.8 ps at SS, hold +18.7 ps at SS and +3.0 ps at FF, 98.31 mW, IR 2.09%), with levels judging the channel inside it.
- Own checks (`make own-checks`): SLVT share, the channel's utilization, the scan shift through all 20 chains and `reg_irq` from a flop pass. Flat timing misses hold in func at FF by 0.3 ps at two write-queue inputs inside channel 3, and passes setup (+20.9 ps at SS) and every other mode and corner. The clock report passes 25 of 30 items and misses clk_core skew at SS (100.0 ps against 100), clk_mem skew at SS (137.6 ps), the mem-to-core crossing at SS (88.6 ps against 80) and the `clk_mem_out` advance (153.9 ps at SS, 69.4 ps at FF). The boundary comparison differs by up to 29.1 ps against 10. The four-state run passes. Each miss is a row of `signoff/pending`.
- The top's ECO read an endpoint's setup from its first path group only, and left `scan_out[14]` 7.0 ps short against clk_reg while it read the port as met against clk_core. A last ECO stage (a fourth round, then threshold-voltage swaps that read every clock's path) mended it and a shift hold miss that the third round's wires left. The ECO rounds themselves still read the first group, and the last stage's swaps, which read every group for setup at SS and hold at FF, cover what swaps can mend.
- The tree stage still reads clk_mem and clk_reg 24 ps early at SS, since in its two-corner session the divided clocks have one source latency for both scenes. A trial that corrects the reading was no better at global route and is recorded, not adopted. The ECO's clock step corrects the lines on the routed wires.
- `eco/tfc_channel_release_1.0.tcl` holds the named hold buffers and rerouted pin of release 1.0's channel layout, which the flow's channel settings applied up to 9b9eb76 (the release build of 0c2bc10 ran them). The present layout does not use them.

## Release 1.0

**Release 1.0 is not signed off.** Both levels' commands gave SIGNOFF PASS, but own checks missed: flat timing, the clock report and the boundary comparison. The head's misses are in the section above.

One `make signoff RELEASE=1` ran from 15:13 to 20:40 in a new clone of 0c2bc10 with an empty build folder: both levels to GDS, the command at both levels with the release bars (`--release`, which also compares each run's figures with `runs/signoff.csv`), the own checks, the four-state run and the hand-off views. The clone was brought forward to ad5e9b4 before the top's command started; the commits between change only `runs/`, `README.md`, `doc/` and the own rows of `signoff/pending`, none of which a flow stage reads (record in `runs/release-1.0.rst`).

The target ended after 5 hours 26 minutes with exit 2, because three own checks miss (below); both levels' commands, the four-state run, the other own checks and the hand-off passed.

- `tfc_channel`: SIGNOFF PASS, 28 checks passed, record included (setup +22.1 ps, hold +0.09 ps, 5.27 mW, IR 0.34% on VDD and 0.35% on VSS).
- `tfc_top`: SIGNOFF PASS, 30 checks passed, record included (setup +9.4 ps, hold +1.9 ps at SS and +2.7 ps at FF, 98.55 mW, IR 2.06% on VDD and 2.00% on VSS), with levels judging the signed-off channel inside it.

The top's hold had missed by 2.35 ps at FF on the clean build of 7851b27, at an input that the ECO had read 3.4 ps over on the wires from before its own changes; the ECO stage now runs in rounds, each on an extraction of the one before it, three at the top (0c2bc10, `runs/tfc_top-eco-rounds.rst`). The release build's netlist and DEF of the top are bit for bit those of the build whose run was recorded.

The own checks of the release run (`make own-checks`, figures equal to those on the recorded build of 0c2bc10):

- flat setup is met (+27.6 ps at SS), and flat hold misses by 2.1 ps at SS and 15.5 ps at FF in func (498 endpoints at FF, channel 2's core-to-mem crossings: at FF its clk_mem pin is clocked 94.1 ps after its clk_core pin, against the channel's 85 ps hold margin), and by 16.8 ps in shift at FF (6 endpoints); shift at SS passes.
- insertion is met (clk_core 577.0 ps, clk_mem 641.3 ps at SS), but skew within clk_core and clk_mem at SS (102.1 and 127.9 ps), crossing skew from clk_core to clk_mem at SS (-87.7 ps) and the clk_mem_out advance (133.7 ps at SS, 71.4 at FF) miss. Every figure at FF other than the advance meets its limit.
- the boundary comparison of flat and abstract timing differs by up to 24.7 ps against 10 ps.
- the SLVT share, the partition's utilization and the scan shift through all 20 chains pass.

**Open at release 1.0.** The own checks' misses above were open in release 1.0: flat hold in channel 2, the clock report's skew, crossing skew and clk_mem_out advance, and the boundary comparison. Flat hold inside channel 2 is the one for a chip team to weigh in the released views: the top's sign-off times the channel through its abstract, whose 85 ps core-to-mem hold margin stands for the top's share of skew, while in flat timing channel 2's pins see 94.1 ps at FF. Two surviving mutants stay listed (below).

The two surviving mutants cannot be seen at any port, and sign-off's design check refuses a bench that reaches inside the design, so they stay listed (plan, Verification). CI (`.ci/run`, with an empty HOME) passed in a clean clone of 54053d3, the last commit that changes the flow, in 11.7 minutes.

**RTL freeze.** The RTL (`rtl/`) was frozen at commit 5bf780b. Later RTL changes need a reason from a report, a review or a failing test. Three were made for failing tests: a zero-size job started while DONE was set raised no interrupt (bench `regs`), `reg_irq` passed through a gate with `reg_rst` that could pulse as a reset took effect (`make check-register-outputs`), and the AXI read and write IDs were unknown from reset until the first burst (`make fourstate`). The head's RTL is 72476a7.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Pass-through read rate at 500 ns | 1000 ‰ of clk_mem cycles | 1000 ‰ | bench `+test=workload`, `make signoff` of 56c2004 |
| Read latency covered | 500 ns | 500 ns | bench `+test=workload`, `make signoff` of 56c2004 |
| Bench, coverage, mutants, gate simulation | all pass | pass at both levels, two mutants listed (one a level) | whole runs, `make signoff` of 56c2004 |
| Four-state outputs after reset, through register accesses and a one-tile job | no X on control outputs | pass: 1710 samples of 19 control outputs, job to DONE | `make fourstate`, 56c2004 |
| `reg_irq` from a flop | flop output, buffers and inverters only | pass: `reg_irq_reg/QN` through BUFx2 and INVx1 | `make check-register-outputs`, 56c2004 |
| Protocol models | no error, under 5 min | pass, 69 s and 43 s | `make model`, 0000746 |
| Channel outline, start utilization | 1:1.6, 62% | 90.72 × 56.70 µm, 62.6% | `make own-checks`, 56c2004 |
| Channel utilization growth to routing | within the outline | 62.6% to 76.6% (+22.3% cell area) | `make own-checks`, 56c2004 |
| Top outline | 2:1 | 420.912 × 210.33 µm | top floorplan |
| SLVT share | ≤ 28% | 12.2% channel, 7.4% top, 10.7% flat | `make own-checks`, 56c2004 |
| Channel setup and hold, both modes, SS/TT/FF | ≥ 0 | setup +14.7 ps; hold +0.60 ps | channel whole run, 56c2004 |
| Channel DRC, LVS, equivalence, routing | pass | pass | channel whole run, 56c2004 |
| Static IR drop | 2.5% top, 0.5% channel | top 2.09% with the four channels' power; channel 0.36% | whole runs, 56c2004 |
| Top setup at SS, TT, FF | ≥ 0 | +10.8 ps SS, met at every corner and mode | top whole run, 56c2004 |
| Top hold, func and shift | ≥ 0 | +18.7 ps SS, +3.0 ps FF, both modes | top whole run, 56c2004 |
| Top slew and capacitance | within limits | pass | top whole run, 56c2004 |
| Flat timing across the hierarchy | met | setup +20.9 ps at SS; hold -0.3 ps func FF (2 endpoints in channel 3), +3.2 ps shift FF, +18.7 ps func SS, +11.2 ps shift SS | `make own-checks`, 56c2004 |
| Insertion at SS | 595 ps clk_core, 714 ps clk_mem, clk_reg | 581.4, 643.7, 559.3 ps | `make own-checks`, 56c2004 |
| Skew within a domain | ≤ 100 ps | SS: 100.0 clk_core, 137.6 clk_mem, 10.9 clk_reg; FF: 96.6, 90.4, 6.0 | `make own-checks`, 56c2004 |
| Crossing skew | ≤ 80 ps at SS and FF | SS: -44.8 core to mem, 88.6 mem to core, 75.5 reg to core; FF: -36.8, -64.3, 30.4 | `build/reports/crossing_skew_*.txt`, 56c2004 |
| Forwarded clock advance | 160 to 240 ps SS, 80 to 120 ps FF (clk_mem_out); 100 to 300, 50 to 150 (clk_reg_out) | clk_mem_out 153.9, 69.4 ps; clk_reg_out 168.8, 89.0 ps | `make own-checks`, 56c2004 |
| Boundary comparison, flat against abstract | within 10 ps | 24.0 ps bank, 29.1 cfg, 22.2 fetch and fill, 19.4 write | `make own-checks`, 56c2004 |
| Scan shift through all 20 chains | pass | pass | `make check-scan-shift`, 56c2004 |
| Top DRC, LVS | pass | pass | top whole run, 56c2004 |

The own-check figures are from `make own-checks` on the routed views, read flat in OpenSTA with each level's extracted parasitics. The crossing-skew tables are written to `build/reports/` and copied into the hand-off. Release 1.0's figures are in its section above and in `runs/release-1.0.rst`.

## Hand-off views

`make handoff` (part of `make signoff`) writes 30 views into `build/handoff/` from the final databases and lists them with their sizes and SHA-256 in `build/handoff/MANIFEST.txt`: the GDS of both levels, a simulation and an LVS netlist of each, SPEF at SS, TT and FF, the SDC of both modes as written and with propagated clocks, the channel's abstract (LEF, Liberty at SS and FF), the top's LEF and Liberty for each mode at SS and FF, and the crossing-skew reports at SS and FF. It fails when a view is missing or empty. The release run wrote all 30. The chip team's reference (power and clock hookup, resets, port budgets, scan, the views and how each is rebuilt) is `doc/integration.rst`. Nothing that it builds is committed.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, the channel's flow through global placement with its constraint, macro and supply checks, `signoff run --early` on both levels, and the floorplan and scan check. `make signoff` rebuilds both levels to GDS and runs the command at both levels and the own checks (`make own-checks`: flat timing, the clock and crossing-skew report, the boundary comparison of flat and abstract timing, SLVT share, the partition's utilization, the scan shift simulation, and a check that `reg_irq` is driven by a flop in the final netlist). Other targets: `make cases` (regenerates `tests/cases/` from the reference model), `make model` (Murphi, outside CI), `make fourstate`, `make bench`, `make place-channel`, `make place-top`, `make layout`, `make signoff`.

Tools that the project needs: the `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, Python 3, KLayout, the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`, and `rumur` (Debian package) for `make model`. `build/` holds every generated file and is not committed.
