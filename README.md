# Boomslang-TFC

Boomslang-TFC is the tiled-format converter of a mobile application processor's display and video interconnect. It reads decoder surfaces stored as 64-byte by 32-row tiles over a 512-bit AXI4 manager port into a 32 KB strip buffer of eight SRAMs, and four identical channel partitions convert them (pass-through, 10-bit unpack, chroma split) into raster or block-linear layout and write them back. It is built in ASAP7 at 1.0 GHz with clk_mem (÷2) and clk_reg (÷4) made on the block, as one top level (`tfc_top`) and a hardened partition (`tfc_channel`) placed four times.

![The routed top](runs/tfc_top_route.png)

The picture is the routed `tfc_top` (420.9 × 210.3 µm) from its GDS, with the four channel partitions along the south edge and the eight SRAMs in the north row. The routed channel partition (90.72 × 56.70 µm) is in `runs/tfc_channel_route.png`.

The specification is in `doc/` (start at `doc/index.rst`), the run records in `runs/`.

## Status

**`tfc_channel` is signed off.** It was built from a clean checkout of 7851b27 with an empty build folder (`make signoff RELEASE=1`, whose first part is the layout), and its whole run (`signoff run signoff/tfc_channel.toml -j 6 --record`, 17 minutes, record in `runs/release-1.0.rst`) gave SIGNOFF PASS with 27 checks passed. Setup is +22.1 ps and hold +0.09 ps, power 5.27 mW, and DRC, LVS, equivalence, routing, IR, gate-level simulation and mutants pass. The flow inputs of the channel have not changed since 7851b27. The ten ECO hold buffers of e0e7bd0 closed the 3.0 ps and 1.2 ps hold misses of the fourth run. `make signoff RELEASE=1` had passed `--release --record` to the command, which refuses to record in a release run (a release compares its figures with the record), so the channel's run was started by hand with `--record` on the databases of that clean build.

**`tfc_top` is signed off.** The release build of 7851b27 had missed by one hold endpoint (2.35 ps at FF at bank 6's `addr_in[6]`), which the ECO had read 3.4 ps over on the wires from before its own changes; the net into it was routed again beside a new cell and came out 5.6 ps faster (`runs/tfc_top-eco-rounds.rst`). The ECO stage now runs in rounds, each on an extraction of the one before it, three at the top (0c2bc10). The top was rebuilt from its ECO stage on the release build's routed database, and its whole run (`signoff run signoff/tfc_top.toml -j 8 --record`, 89 minutes) gave SIGNOFF PASS with 29 checks passed: setup +9.4 ps, hold +1.9 ps at SS and +2.7 ps at FF, IR 2.06% on VDD and 2.00% on VSS against 2.5%, power 98.55 mW, and levels (the signed-off channel), electrical, clocks, DRC, LVS, equivalence, crossings, routing, gate-level simulation, bench, coverage, mutants and goals pass. `runs/signoff.csv` holds its figures.

The own checks on the top of 0c2bc10 (`make own-checks` on the build that the top's recorded run judged, 18:38):

- flat setup is met (+27.6 ps at SS), and flat hold misses by 2.1 ps at SS and 15.5 ps at FF in func (498 endpoints at FF, channel 2's core-to-mem crossings: at FF its clk_mem pin is clocked 94.1 ps after its clk_core pin, against the channel's 85 ps hold margin), and by 16.8 ps in shift at FF (6 endpoints); shift at SS passes.
- insertion is met (clk_core 577.0 ps, clk_mem 641.3 ps at SS), but skew within clk_core and clk_mem at SS (102.1 and 127.9 ps), crossing skew from clk_core to clk_mem at SS (-87.7 ps) and the clk_mem_out advance (133.7 ps at SS, 71.4 at FF) miss. Every figure at FF other than the advance meets its limit.
- the boundary comparison of flat and abstract timing differs by up to 24.7 ps against 10 ps.
- the SLVT share, the partition's utilization and the scan shift through all 20 chains pass.

The misses of the own checks are listed in `signoff/pending`. Two surviving mutants stay listed (below).

**Release 1.0 is being made.** A clean `make signoff RELEASE=1` started at 15:13 in a new clone of 0c2bc10 with an empty build folder. Its channel part gave SIGNOFF PASS with 28 checks, the record and the release bars included (`runs/release-1.0.rst`). Until its top part ends, the top's figures above are from the run by hand with `--record`; the clean build makes the same layout, since a build repeats exactly at the pinned thread count (the channel's clean rebuild gave the recorded figures to the last digit). The clean build of 7851b27 had stopped at both levels' commands, which refuse `--release` and `--record` together (de98e00 keeps them apart).

The two surviving mutants cannot be seen at any port, and sign-off's design check refuses a bench that reaches inside the design, so they stay listed (plan, Verification). CI (`.ci/run`) passed in a clean clone of 2e2b7f1 in 16.8 minutes.

**RTL freeze.** The RTL (`rtl/`) is frozen at commit 5bf780b. Later RTL changes need a reason from a report, a review or a failing test. None has been made since.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Pass-through read rate at 500 ns | 1000 ‰ of clk_mem cycles | 1000 ‰ | bench `+test=workload`, whole runs of the release build |
| Read latency covered | 500 ns | 500 ns | bench `+test=workload`, whole runs of the release build |
| Bench, coverage, mutants, gate simulation | all pass | pass at both levels, two mutants listed | whole runs, release build |
| Four-state outputs after reset | no X on control outputs | pass | `make fourstate`, release build |
| Protocol models | no error, under 5 min | pass, 69 s and 43 s | `make model`, 0000746 |
| Channel outline, start utilization | 1:1.6, 62% | 90.72 × 56.70 µm, 62.3% | `make own-checks`, release build |
| Channel utilization growth to routing | within the outline | 62.3% to 76.3% (+22.4% cell area) | `make own-checks`, release build |
| Top outline | 2:1 | 420.912 × 210.33 µm | top floorplan |
| SLVT share | ≤ 28% | 12.0% channel, 6.4% top, 10.3% flat | `make own-checks`, build of 0c2bc10 |
| Channel setup and hold, both modes, SS/TT/FF | ≥ 0 | setup +22.1 ps; hold +0.09 ps | channel whole run, release build |
| Channel DRC, LVS, equivalence, routing | pass | pass | channel whole run, release build |
| Static IR drop | 2.5% top, 0.5% channel | top 2.06% VDD, 2.00% VSS with the four channels' power; channel 0.34% VDD, 0.35% VSS | whole runs: top of 0c2bc10, channel of the release build |
| Top setup at SS, TT, FF | ≥ 0 | +9.4 ps SS, met at every corner and mode | top whole run, ECO rounds of 0c2bc10 on the release build |
| Top hold, func and shift | ≥ 0 | +1.9 ps SS, +2.7 ps FF, both modes | top whole run, ECO rounds of 0c2bc10 on the release build |
| Top slew and capacitance | within limits | pass | top whole run, ECO rounds of 0c2bc10 on the release build |
| Flat timing across the hierarchy | met | setup +27.6 ps at SS; hold -2.1 ps func SS (6 endpoints), -15.5 ps func FF (498), -16.8 ps shift FF (6) | `make own-checks`, build of 0c2bc10 |
| Insertion at SS | 595 ps clk_core, 714 ps clk_mem, clk_reg | 577.0, 641.3, 528.0 ps | `make own-checks`, build of 0c2bc10 |
| Skew within a domain | ≤ 100 ps | SS: 102.1 clk_core, 127.9 clk_mem, 2.1 clk_reg; FF: 94.4, 90.5, 2.2 | `make own-checks`, build of 0c2bc10 |
| Crossing skew | ≤ 80 ps at SS and FF | SS: -87.7 core to mem, 73.4 mem to core; FF: -55.7, -58.0 | `build/reports/crossing_skew_*.txt`, build of 0c2bc10 |
| Forwarded clock advance | 160 to 240 ps SS, 80 to 120 ps FF (clk_mem_out); 100 to 300, 50 to 150 (clk_reg_out) | clk_mem_out 133.7, 71.4 ps; clk_reg_out 147.9, 77.1 ps | `make own-checks`, build of 0c2bc10 |
| Scan shift through all 20 chains | pass | pass | `make check-scan-shift`, build of 0c2bc10 |
| Top DRC, LVS | pass | pass | top whole run, ECO rounds of 0c2bc10 on the release build |

"Release build" is the clean build of 7851b27 (clone with an empty build folder, `make signoff RELEASE=1`); its channel's flow inputs and figures equal those of 0c2bc10. "Build of 0c2bc10" is that build with the top rebuilt from its ECO stage at 0c2bc10, whose flow inputs are those of the head. Own-check figures are from `make own-checks` on the routed views, read flat in OpenSTA with each level's extracted parasitics. The crossing-skew tables are written to `build/reports/` and copied into the hand-off.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, the channel's flow through global placement with its constraint, macro and supply checks, `signoff run --early` on both levels, and the floorplan and scan check. `make signoff` rebuilds both levels to GDS and runs the command at both levels and the own checks (`make own-checks`: flat timing, the clock and crossing-skew report, SLVT share, the partition's utilization and the scan shift simulation). Other targets: `make cases` (regenerates `tests/cases/` from the reference model), `make model` (Murphi, outside CI), `make fourstate`, `make bench`, `make place-channel`, `make place-top`, `make layout`, `make signoff`.

Tools that the project needs: the `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, Python 3, KLayout, the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`, and `rumur` (Debian package) for `make model`. `build/` holds every generated file and is not committed.
