# Boomslang-TFC

Boomslang-TFC is the tiled-format converter of a mobile application processor's display and video interconnect. It reads decoder surfaces stored as 64-byte by 32-row tiles over a 512-bit AXI4 manager port into a 32 KB strip buffer of eight SRAMs, and four identical channel partitions convert them (pass-through, 10-bit unpack, chroma split) into raster or block-linear layout and write them back. It is built in ASAP7 at 1.0 GHz with clk_mem (÷2) and clk_reg (÷4) made on the block, as one top level (`tfc_top`) and a hardened partition (`tfc_channel`) placed four times.

![The routed top](runs/tfc_top_route.png)

The picture is the routed `tfc_top` (420.9 × 210.3 µm) from the GDS of the clean build of d393816 below, with the four channel partitions along the south edge and the eight SRAMs in the north row. The routed channel partition (90.72 × 56.70 µm) is in `runs/tfc_channel_route.png`.

The specification is in `doc/` (start at `doc/index.rst`), the run records in `runs/`.

## Status

**Not signed off.** The figures below are from one `make signoff RECORD=1` of d393816 in a clean clone with an empty build folder (record in `runs/views-build.rst`), which ended with exit 2 after 194 minutes. f41c389 changes the top's last ECO stage, whose rerun on this build's database is in the record and leaves the figures below as they are; the other commits after d393816 change documents, `runs/` and `signoff/pending`, which no flow stage reads.

- `tfc_channel`: SIGNOFF PASS, 27 checks passed, figures written to `runs/signoff.csv` (setup +14.7 ps, hold +0.60 ps in shift at FF, 5.22 mW, IR 0.36%).
- `tfc_top`: SIGNOFF FAIL, 28 checks passed and `slack` failed on one endpoint, figures written to `runs/signoff.csv` (setup +11.4 ps; hold -3.9 ps at `reg_irq` in shift at FF, every other endpoint met; 98.40 mW, IR 2.13%), with levels judging the channel inside it.
- Own checks (`make own-checks`), 6 of 7 pass: flat timing in both modes at SS and FF (setup +11.4 ps at SS, hold +2.3 ps at FF in func, +3.7 ps in shift), the boundary comparison of flat and abstract timing (largest difference 8.2 ps, within 10 in every class), SLVT share, the channel's utilization, the scan shift through all 20 chains and `reg_irq` from a flop. The clock report passes 24 of 30 items: clock-pin slew, insertion, clk_reg skew, every crossing but clk_mem to clk_core at SS, clk_mem skew at FF and the `clk_reg_out` advance are met; clk_core skew (105.2 ps at SS, 104.2 at FF), clk_mem skew at SS (137.0 ps), the clk_mem to clk_core crossing at SS (90.5 ps) and the `clk_mem_out` advance (151.2 ps at SS, 62.0 at FF) miss.
- The four-state run passes (1710 samples of 19 control outputs), and the hand-off wrote its 32 views.
- CI (`.ci/run` with an empty HOME) passed in clean clones of d393816 (8.0 minutes) and 496ea21 (8.3 minutes).

Open and listed:

- The top's hold at `reg_irq` in shift at FF, -3.9 ps: its budget refers to a clk_mem register whose scan clock arrives 52 ps after `reg_irq_reg`'s. The ECO stages read the shift constraints before opening the clock gates, so the budgets were resolved without the gated registers and referred to a register 35 ps earlier; the ECO rounds, which insert hold buffers, read the port at +30.6 ps and left it. The last ECO stage now opens the gates first (f41c389) and reads -3.9 ps as sign-off does, but swaps cannot mend it; the ECO rounds' script is also the channel's ECO stage's input, so its change waits for a build of both levels.
- The clock report's misses above. The global router put whole segments of channel 2's clk_core line, the `clk_mem_out` line and the read scoreboard's gated branch on M2 to M5, though it is given M6 and M7 for clock nets, and such a segment is slower than one on M6 and M7 (the `clk_mem_out` line's third segment by about 33 ps). The router does so in its first pass, on nets that its own test sends to the clock layers.
- The channel's views are written for both modes, with the scan enables free, so in scan mode they can time a pin through a functional path that flat timing removes; on this build the comparison stays within 10 ps.
- The ECO rounds read an endpoint's slack from its first path group, so an output timed against several clocks can be left short; the last ECO stage's threshold-voltage pass reads every group and every scene, and covers what swaps can mend.
- The two surviving mutants cannot be seen at any port, and sign-off's design check refuses a bench that reaches inside the design, so they stay listed (plan, Verification).
- Each miss is a row of `signoff/pending`.

`eco/tfc_channel_release_1.0.tcl` holds the named hold buffers and the rerouted pin of release 1.0's channel layout, which the flow's channel settings applied up to 9b9eb76 and the release build of 0c2bc10 ran. The present layout does not use them. Release 1.0 (0c2bc10) is not signed off: both levels' commands passed and three own checks missed (`runs/release-1.0.rst`).

The RTL (`rtl/`) was frozen at 5bf780b. Three changes were made since for failing tests: a zero-size job started while DONE was set raised no interrupt (bench `regs`), `reg_irq` passed through a gate with `reg_rst` (`make check-register-outputs`), and the AXI read and write IDs were unknown from reset (`make fourstate`). The RTL is that of 72476a7.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Pass-through read rate at 500 ns | 1000 ‰ of clk_mem cycles | 1000 ‰ | bench `+test=workload`, clean build of d393816 |
| Read latency covered | 500 ns | 500 ns | bench `+test=workload`, clean build of d393816 |
| Bench, coverage, mutants, gate simulation | all pass | pass at both levels, two mutants listed (one a level) | whole runs, clean build of d393816 |
| Four-state outputs after reset, through register accesses and a one-tile job | no X on control outputs | pass: 1710 samples of 19 control outputs, job to DONE | `make fourstate`, clean build of d393816 |
| `reg_irq` from a flop | flop output, buffers and inverters only | pass: `reg_irq_reg/QN` through BUFx2 and INVx1 | `make check-register-outputs`, clean build of d393816 |
| Protocol models | no error, under 5 min | pass, 69 s and 43 s | `make model`, 0000746 |
| Channel outline, start utilization | 1:1.6, 62% | 90.72 × 56.70 µm, 62.6% | `make own-checks`, clean build of d393816 |
| Channel utilization growth to routing | within the outline | 62.6% to 76.6% (+22.3% cell area) | `make own-checks`, clean build of d393816 |
| Top outline | 2:1 | 420.912 × 210.33 µm | top floorplan |
| SLVT share | ≤ 28% | 12.2% channel, 7.8% top, 10.9% flat | `make own-checks`, clean build of d393816 |
| Channel setup and hold, both modes, SS/TT/FF | ≥ 0 | setup +14.7 ps; hold +0.60 ps | channel whole run, clean build of d393816 |
| Channel DRC, LVS, equivalence, routing | pass | pass | channel whole run, clean build of d393816 |
| Static IR drop | 2.5% top, 0.5% channel | top 2.13% with the four channels' power; channel 0.36% | whole runs, clean build of d393816 |
| Top setup at SS, TT, FF | ≥ 0 | +11.4 ps, met at every corner and mode | top whole run, clean build of d393816 |
| Top hold, func and shift | ≥ 0 | -3.9 ps at `reg_irq` in shift at FF (1 of 709 output endpoints); func +2.3 ps at FF | top whole run, clean build of d393816 |
| Top slew and capacitance | within limits | pass | top whole run, clean build of d393816 |
| Flat timing across the hierarchy | met | setup +11.4 ps at SS; hold +14.7 ps SS and +2.3 ps FF in func, +10.9 ps SS and +3.7 ps FF in shift | `make own-checks`, clean build of d393816 |
| Insertion at SS | 595 ps clk_core, 714 ps clk_mem, clk_reg | 594.3, 633.6, 524.3 ps | `make own-checks`, clean build of d393816 |
| Skew within a domain | ≤ 100 ps | SS: 105.2 clk_core, 137.0 clk_mem, 2.5 clk_reg; FF: 104.2, 90.0, 2.4 | `make own-checks`, clean build of d393816 |
| Crossing skew | ≤ 80 ps at SS and FF | SS: 70.6 core to mem, 90.5 mem to core, 33.0 reg to core, -33.6 core to reg; FF: 41.8, -65.4, -22.9, -9.3 | `build/reports/crossing_skew_*.txt`, clean build of d393816 |
| Forwarded clock advance | 160 to 240 ps SS, 80 to 120 ps FF (clk_mem_out); 100 to 300, 50 to 150 (clk_reg_out) | clk_mem_out 151.2, 62.0 ps; clk_reg_out 205.4, 102.5 ps | `make own-checks`, clean build of d393816 |
| Boundary comparison, flat against abstract | within 10 ps | 3.6 ps bank, 8.2 cfg, 4.5 fetch and fill, 6.0 write | `make own-checks`, clean build of d393816 |
| Scan shift through all 20 chains | pass | pass | `make check-scan-shift`, clean build of d393816 |
| Top DRC, LVS | pass | pass | top whole run, clean build of d393816 |

The own-check figures are from `make own-checks` on the routed views, read flat in OpenSTA with each level's extracted parasitics. The crossing-skew tables are written to `build/reports/` and copied into the hand-off.

## Hand-off views

`make handoff` (part of `make signoff`) writes 32 views into `build/handoff/` from the final databases and lists them with their sizes and SHA-256 in `build/handoff/MANIFEST.txt`: the GDS of both levels, a simulation and an LVS netlist of each, SPEF at SS, TT and FF, the SDC of both modes as written and with propagated clocks, the channel's abstract (LEF, and a max and a min Liberty view at SS and FF), the top's LEF and Liberty for each mode at SS and FF, and the crossing-skew reports at SS and FF. It fails when a view is missing or empty. The clean build of d393816 wrote all 32. The chip team's reference (power and clock hookup, resets, port budgets, scan, the views and how each is rebuilt) is `doc/integration.rst`. Nothing that it builds is committed.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, the channel's flow through global placement with its constraint, macro and supply checks, `signoff run --early` on both levels, and the floorplan and scan check. `make signoff` rebuilds both levels to GDS and runs the command at both levels and the own checks (`make own-checks`: flat timing, the clock and crossing-skew report, the boundary comparison of flat and abstract timing, SLVT share, the partition's utilization, the scan shift simulation, and a check that `reg_irq` is driven by a flop in the final netlist). Other targets: `make cases` (regenerates `tests/cases/` from the reference model), `make model` (Murphi, outside CI), `make fourstate`, `make bench`, `make place-channel`, `make place-top`, `make layout`, `make signoff`.

Tools that the project needs: the `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, Python 3, KLayout, the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`, and `rumur` (Debian package) for `make model`. `build/` holds every generated file and is not committed.
