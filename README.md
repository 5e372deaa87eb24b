# Boomslang-TFC

Boomslang-TFC is the tiled-format converter of a mobile application processor's display and video interconnect. It reads decoder surfaces stored as 64-byte by 32-row tiles over a 512-bit AXI4 manager port into a 32 KB strip buffer of eight SRAMs, and four identical channel partitions convert them (pass-through, 10-bit unpack, chroma split) into raster or block-linear layout and write them back. It is built in ASAP7 at 1.0 GHz with clk_mem (÷2) and clk_reg (÷4) made on the block, as one top level (`tfc_top`) and a hardened partition (`tfc_channel`) placed four times.

![The routed top](runs/tfc_top_route.png)

The picture is the routed `tfc_top` (420.9 × 210.3 µm) from the GDS of the build of f728a00 below, with the four channel partitions along the south edge and the eight SRAMs in the north row. The routed channel partition (90.72 × 56.70 µm), the same layout since 56c2004, is in `runs/tfc_channel_route.png`.

The specification is in `doc/` (start at `doc/index.rst`), the run records in `runs/`.

## Status

**Not signed off.** The figures below are from one build in a clone of f728a00 (record in `runs/channel-lag-build.rst`): the channel as laid out at 56c2004 (no channel input changed since), the top laid out again from the tree stage with the flow of f728a00, and one `make signoff RECORD=1` of both levels, which ended with exit 2 after 45 minutes because two own checks miss. The build folder did not start empty, so this is not yet the clean run from an empty build folder that a hand-off needs. d393816 changes how the channel's views are written (slew tables, each check's own derate, a min view for early delays; `runs/views-build.rst`), which the top's stages read, so its figures need both levels laid out again; on the build of f728a00 those views bring the boundary comparison from 29.8 to 10.6 ps.

- `tfc_channel`: SIGNOFF PASS, 27 checks passed, figures written to `runs/signoff.csv` (setup +14.7 ps, hold +0.60 ps in shift at FF, 5.22 mW, IR 0.36%).
- `tfc_top`: SIGNOFF PASS, 29 checks passed, figures written to `runs/signoff.csv` (setup +1.7 ps, hold +2.8 ps in shift at FF, 98.17 mW, IR 2.07%), with levels judging the channel inside it.
- Own checks (`make own-checks`): flat timing passes in both modes at SS and FF (setup +12.6 ps at SS, hold +3.1 ps at FF in func, +3.5 ps in shift), SLVT share, the channel's utilization, the scan shift through all 20 chains and `reg_irq` from a flop pass. The clock report passes 29 of 30 items: clk_core skew (82.1 ps at SS, 92.3 ps at FF), every crossing (worst 77.4 ps, mem to core at SS) and the `clk_mem_out` advance (175.1 ps at SS, 83.6 ps at FF) are met, and clk_mem skew at SS misses (117.8 ps). The boundary comparison differs by up to 29.8 ps against 10.
- The four-state run passes (1710 samples of 19 control outputs), and the hand-off wrote its 30 views.
- CI (`.ci/run` with an empty HOME) passed in a clean clone of d393816 in 8.0 minutes.

Open and listed:

- The clock report's clk_mem skew at SS: 117.8 against 100 ps, between channel 0's `wr_data[132]` and `beat_data[491]`, which sits behind the read scoreboard's clock gate in a far register group that hangs one buffer below its leaf. It was 137.6 ps on the build of 56c2004 and 128.7 ps before it.
- The boundary comparison of flat and abstract timing: up to 29.8 ps (cfg, `u_channel3/cfg_wdata[3]` in shift at SS, a path with 9.2 ns of setup slack), 24.1 ps (bank), 22.6 ps (fetch and fill) and 19.3 ps (write) against 10 ps. The channel's views carry a fixed margin for the derate on every check and arcs written at the 80 ps slew that the channel's inputs allow, so they read boundary paths more pessimistically than flat timing for setup, and up to 19 ps less so for hold at `wrsp_error`. The figure belongs to the channel's layout of 56c2004 (24.7 ps on the channel before it), and its mend is in the views, which needs both levels laid out again.
- The clock lines are routed partly on M4 and M2, though the global router is given M6 and M7 for clock nets, so the routed lines differ from the tree stage's estimate by up to about 25 ps; the ECO's clock step corrects the banks, the channels and `clk_mem_out` on the routed wires.
- The ECO rounds read an endpoint's slack from its first path group, so an output timed against several clocks can be left short; the last ECO stage's threshold-voltage pass reads every group and every scene, and covers what swaps can mend.
- The two surviving mutants cannot be seen at any port, and sign-off's design check refuses a bench that reaches inside the design, so they stay listed (plan, Verification).
- Each miss is a row of `signoff/pending`.

`eco/tfc_channel_release_1.0.tcl` holds the named hold buffers and the rerouted pin of release 1.0's channel layout, which the flow's channel settings applied up to 9b9eb76 and the release build of 0c2bc10 ran. The present layout does not use them. Release 1.0 (0c2bc10) is not signed off: both levels' commands passed and three own checks missed (`runs/release-1.0.rst`).

The RTL (`rtl/`) was frozen at 5bf780b. Three changes were made since for failing tests: a zero-size job started while DONE was set raised no interrupt (bench `regs`), `reg_irq` passed through a gate with `reg_rst` (`make check-register-outputs`), and the AXI read and write IDs were unknown from reset (`make fourstate`). The RTL is that of 72476a7.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Pass-through read rate at 500 ns | 1000 ‰ of clk_mem cycles | 1000 ‰ | bench `+test=workload`, build of f728a00 |
| Read latency covered | 500 ns | 500 ns | bench `+test=workload`, build of f728a00 |
| Bench, coverage, mutants, gate simulation | all pass | pass at both levels, two mutants listed (one a level) | whole runs, build of f728a00 |
| Four-state outputs after reset, through register accesses and a one-tile job | no X on control outputs | pass: 1710 samples of 19 control outputs, job to DONE | `make fourstate`, build of f728a00 |
| `reg_irq` from a flop | flop output, buffers and inverters only | pass: `reg_irq_reg/QN` through BUFx2 and INVx1 | `make check-register-outputs`, build of f728a00 |
| Protocol models | no error, under 5 min | pass, 69 s and 43 s | `make model`, 0000746 |
| Channel outline, start utilization | 1:1.6, 62% | 90.72 × 56.70 µm, 62.6% | `make own-checks`, build of f728a00 |
| Channel utilization growth to routing | within the outline | 62.6% to 76.6% (+22.3% cell area) | `make own-checks`, build of f728a00 |
| Top outline | 2:1 | 420.912 × 210.33 µm | top floorplan |
| SLVT share | ≤ 28% | 12.2% channel, 8.6% top, 11.1% flat | `make own-checks`, build of f728a00 |
| Channel setup and hold, both modes, SS/TT/FF | ≥ 0 | setup +14.7 ps; hold +0.60 ps | channel whole run, build of f728a00 |
| Channel DRC, LVS, equivalence, routing | pass | pass | channel whole run, build of f728a00 |
| Static IR drop | 2.5% top, 0.5% channel | top 2.07% with the four channels' power; channel 0.36% | whole runs, build of f728a00 |
| Top setup at SS, TT, FF | ≥ 0 | +1.7 ps, met at every corner and mode | top whole run, build of f728a00 |
| Top hold, func and shift | ≥ 0 | +2.8 ps (shift at FF), met at every corner and mode | top whole run, build of f728a00 |
| Top slew and capacitance | within limits | pass | top whole run, build of f728a00 |
| Flat timing across the hierarchy | met | setup +12.6 ps at SS; hold +19.0 ps SS and +3.1 ps FF in func, +19.0 ps SS and +3.5 ps FF in shift | `make own-checks`, build of f728a00 |
| Insertion at SS | 595 ps clk_core, 714 ps clk_mem, clk_reg | 569.3, 617.1, 525.9 ps | `make own-checks`, build of f728a00 |
| Skew within a domain | ≤ 100 ps | SS: 82.1 clk_core, 117.8 clk_mem, 2.6 clk_reg; FF: 92.3, 77.9, 2.1 | `make own-checks`, build of f728a00 |
| Crossing skew | ≤ 80 ps at SS and FF | SS: -43.8 core to mem, 77.4 mem to core, 33.3 reg to core, -32.8 core to reg; FF: -35.0, -59.5, -18.5, -4.8 | `build/reports/crossing_skew_*.txt`, build of f728a00 |
| Forwarded clock advance | 160 to 240 ps SS, 80 to 120 ps FF (clk_mem_out); 100 to 300, 50 to 150 (clk_reg_out) | clk_mem_out 175.1, 83.6 ps; clk_reg_out 208.3, 103.9 ps | `make own-checks`, build of f728a00 |
| Boundary comparison, flat against abstract | within 10 ps | 24.1 ps bank, 29.8 cfg, 22.6 fetch and fill, 19.3 write | `make own-checks`, build of f728a00 |
| Scan shift through all 20 chains | pass | pass | `make check-scan-shift`, build of f728a00 |
| Top DRC, LVS | pass | pass | top whole run, build of f728a00 |

The own-check figures are from `make own-checks` on the routed views, read flat in OpenSTA with each level's extracted parasitics. The crossing-skew tables are written to `build/reports/` and copied into the hand-off.

## Hand-off views

`make handoff` (part of `make signoff`) writes 32 views into `build/handoff/` from the final databases and lists them with their sizes and SHA-256 in `build/handoff/MANIFEST.txt`: the GDS of both levels, a simulation and an LVS netlist of each, SPEF at SS, TT and FF, the SDC of both modes as written and with propagated clocks, the channel's abstract (LEF, and a max and a min Liberty view at SS and FF), the top's LEF and Liberty for each mode at SS and FF, and the crossing-skew reports at SS and FF. It fails when a view is missing or empty. The build of f728a00 wrote all 30 views of its flow, which had no min views. The chip team's reference (power and clock hookup, resets, port budgets, scan, the views and how each is rebuilt) is `doc/integration.rst`. Nothing that it builds is committed.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, the channel's flow through global placement with its constraint, macro and supply checks, `signoff run --early` on both levels, and the floorplan and scan check. `make signoff` rebuilds both levels to GDS and runs the command at both levels and the own checks (`make own-checks`: flat timing, the clock and crossing-skew report, the boundary comparison of flat and abstract timing, SLVT share, the partition's utilization, the scan shift simulation, and a check that `reg_irq` is driven by a flop in the final netlist). Other targets: `make cases` (regenerates `tests/cases/` from the reference model), `make model` (Murphi, outside CI), `make fourstate`, `make bench`, `make place-channel`, `make place-top`, `make layout`, `make signoff`.

Tools that the project needs: the `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, Python 3, KLayout, the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`, and `rumur` (Debian package) for `make model`. `build/` holds every generated file and is not committed.
