# Boomslang-TFC

Boomslang-TFC is the tiled-format converter of a mobile application processor's display and video interconnect. It reads decoder surfaces stored as 64-byte by 32-row tiles over a 512-bit AXI4 manager port into a 32 KB strip buffer of eight SRAMs, and four identical channel partitions convert them (pass-through, 10-bit unpack, chroma split) into raster or block-linear layout and write them back. It is built in ASAP7 at 1.0 GHz with clk_mem (÷2) and clk_reg (÷4) made on the block, as one top level (`tfc_top`) and a hardened partition (`tfc_channel`) placed four times.

![The routed top](runs/tfc_top_route.png)

The picture is the routed `tfc_top` (420.9 × 210.3 µm) from the GDS of the head's rebuilt top, with the four channel partitions along the south edge and the eight SRAMs in the north row. The routed channel partition (90.72 × 56.70 µm) is in `runs/tfc_channel_route.png`.

The specification is in `doc/` (start at `doc/index.rst`), the run records in `runs/`.

## Head: clock lines read after routing

The head's flow (8563929) adds a clock step to the top's ECO stage: each round reads the held clock lines on its extraction at the slow corner alone, and the first round takes delay buffers out of lines that routing left late (record in `runs/tfc_top-clock-lines.rst`). The top was rebuilt from its ECO stage on release 1.0's routed database, with the channel and the top's stages up to routing unchanged. This is not a clean build, and release 1.0 below stays the released one. Its layout is of the RTL before the three changes named under RTL freeze, which are not laid out yet.

- `tfc_top`: SIGNOFF PASS, 29 checks passed, in a whole run with `--record` on the rebuilt views (setup +9.6 ps, hold +2.7 ps at SS and +3.1 ps at FF, 98.55 mW, IR 2.07% on VDD); `runs/signoff.csv` holds its figures. The channel is release 1.0's.
- Own checks (`make own-checks`): flat timing passes in both modes at SS and FF (setup +19.9 ps, hold +2.7 ps at least), where release 1.0 missed hold in channel 2 by 15.5 ps at FF. The clock report passes 27 of 30 items: insertion, clk_core skew (92.1 ps at SS, 94.8 ps at FF) and every crossing (79.6 ps at most) are met. The SLVT share, the partition's utilization and the scan shift pass.
- Open: clk_mem skew at SS (128.7 ps against 100, gated write-arbiter registers behind far-register buffers), the `clk_mem_out` advance (158.0 ps at SS and 78.8 ps at FF, against windows from 160 and 80 ps) and the boundary comparison (24.7 ps against 10). The fix at the cause, reading the lines in the tree stage at the slow corner alone and counting the forwarded advance at the port, needs the top rebuilt from its tree stage. Each miss is a row of `signoff/pending`.

## Release 1.0

**Neither release 1.0 nor the head is signed off.** Both levels' commands give SIGNOFF PASS, but own checks miss. Release 1.0 missed flat timing, the clock report and the boundary comparison. The head still misses the clock report (clk_mem skew and the `clk_mem_out` advance) and the boundary comparison, the rows of `signoff/pending`.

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

**Open at release 1.0.** The own checks' misses above were open in release 1.0: flat hold in channel 2, the clock report's skew, crossing skew and clk_mem_out advance, and the boundary comparison. Flat hold inside channel 2 is the one for a chip team to weigh in the released views: the top's sign-off times the channel through its abstract, whose 85 ps core-to-mem hold margin stands for the top's share of skew, while in flat timing channel 2's pins see 94.1 ps at FF. The head's rebuilt top closes it, and every item of the clock report but clk_mem skew and the clk_mem_out advance (above). Two surviving mutants stay listed (below).

The two surviving mutants cannot be seen at any port, and sign-off's design check refuses a bench that reaches inside the design, so they stay listed (plan, Verification). CI (`.ci/run`, with an empty HOME) passed in a clean clone of 8563929 in 14.5 minutes.

**RTL freeze.** The RTL (`rtl/`) was frozen at commit 5bf780b. Later RTL changes need a reason from a report, a review or a failing test. Three were made for failing tests: a zero-size job started while DONE was set raised no interrupt (bench `regs`), `reg_irq` passed through a gate with `reg_rst` that could pulse as a reset took effect (`make check-register-outputs`), and the AXI read and write IDs were unknown from reset until the first burst (`make fourstate`). The head's RTL is 72476a7.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Pass-through read rate at 500 ns | 1000 ‰ of clk_mem cycles | 1000 ‰ | bench `+test=workload`, whole runs of release 1.0 |
| Read latency covered | 500 ns | 500 ns | bench `+test=workload`, whole runs of release 1.0 |
| Bench, coverage, mutants, gate simulation | all pass | pass at both levels, two mutants listed | whole runs, release 1.0 |
| Four-state outputs after reset, through register accesses and a one-tile job | no X on control outputs | pass: 1710 samples of 19 control outputs, job to DONE | `make fourstate` |
| Protocol models | no error, under 5 min | pass, 69 s and 43 s | `make model`, 0000746 |
| Channel outline, start utilization | 1:1.6, 62% | 90.72 × 56.70 µm, 62.3% | `make own-checks`, release 1.0 |
| Channel utilization growth to routing | within the outline | 62.3% to 76.3% (+22.4% cell area) | `make own-checks`, release 1.0 |
| Top outline | 2:1 | 420.912 × 210.33 µm | top floorplan |
| SLVT share | ≤ 28% | 12.0% channel, 6.4% top, 10.3% flat | `make own-checks`, release 1.0 |
| Channel setup and hold, both modes, SS/TT/FF | ≥ 0 | setup +22.1 ps; hold +0.09 ps | channel whole run, release 1.0 |
| Channel DRC, LVS, equivalence, routing | pass | pass | channel whole run, release 1.0 |
| Static IR drop | 2.5% top, 0.5% channel | top 2.06% VDD, 2.00% VSS with the four channels' power; channel 0.34% VDD, 0.35% VSS | whole runs, release 1.0 |
| Top setup at SS, TT, FF | ≥ 0 | +9.4 ps SS, met at every corner and mode | top whole run, release 1.0 |
| Top hold, func and shift | ≥ 0 | +1.9 ps SS, +2.7 ps FF, both modes | top whole run, release 1.0 |
| Top slew and capacitance | within limits | pass | top whole run, release 1.0 |
| Flat timing across the hierarchy | met | setup +27.6 ps at SS; hold -2.1 ps func SS (6 endpoints), -15.5 ps func FF (498), -16.8 ps shift FF (6) | `make own-checks`, release 1.0 |
| Insertion at SS | 595 ps clk_core, 714 ps clk_mem, clk_reg | 577.0, 641.3, 528.0 ps | `make own-checks`, release 1.0 |
| Skew within a domain | ≤ 100 ps | SS: 102.1 clk_core, 127.9 clk_mem, 2.1 clk_reg; FF: 94.4, 90.5, 2.2 | `make own-checks`, release 1.0 |
| Crossing skew | ≤ 80 ps at SS and FF | SS: -87.7 core to mem, 73.4 mem to core; FF: -55.7, -58.0 | `build/reports/crossing_skew_*.txt`, release 1.0 |
| Forwarded clock advance | 160 to 240 ps SS, 80 to 120 ps FF (clk_mem_out); 100 to 300, 50 to 150 (clk_reg_out) | clk_mem_out 133.7, 71.4 ps; clk_reg_out 147.9, 77.1 ps | `make own-checks`, release 1.0 |
| Scan shift through all 20 chains | pass | pass | `make check-scan-shift`, release 1.0 |
| Top DRC, LVS | pass | pass | top whole run, release 1.0 |

"Release 1.0" is the clean `make signoff RELEASE=1` of 0c2bc10 described above (`runs/release-1.0.rst`), whose flow inputs are those of 84f12ae. The head's flow differs in the top's ECO stage only, and its figures are in the section above. Own-check figures are from its `make own-checks` on the routed views, read flat in OpenSTA with each level's extracted parasitics. The crossing-skew tables are written to `build/reports/` and copied into the hand-off.

## Hand-off views

`make handoff` (part of `make signoff`) writes 30 views into `build/handoff/` from the final databases and lists them with their sizes and SHA-256 in `build/handoff/MANIFEST.txt`: the GDS of both levels, a simulation and an LVS netlist of each, SPEF at SS, TT and FF, the SDC of both modes as written and with propagated clocks, the channel's abstract (LEF, Liberty at SS and FF), the top's LEF and Liberty for each mode at SS and FF, and the crossing-skew reports at SS and FF. It fails when a view is missing or empty. The release run wrote all 30. The chip team's reference (power and clock hookup, resets, port budgets, scan, the views and how each is rebuilt) is `doc/integration.rst`. Nothing that it builds is committed.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, the channel's flow through global placement with its constraint, macro and supply checks, `signoff run --early` on both levels, and the floorplan and scan check. `make signoff` rebuilds both levels to GDS and runs the command at both levels and the own checks (`make own-checks`: flat timing, the clock and crossing-skew report, the boundary comparison of flat and abstract timing, SLVT share, the partition's utilization, the scan shift simulation, and a check that `reg_irq` is driven by a flop in the final netlist). Other targets: `make cases` (regenerates `tests/cases/` from the reference model), `make model` (Murphi, outside CI), `make fourstate`, `make bench`, `make place-channel`, `make place-top`, `make layout`, `make signoff`.

Tools that the project needs: the `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, Python 3, KLayout, the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`, and `rumur` (Debian package) for `make model`. `build/` holds every generated file and is not committed.
