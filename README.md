# Boomslang-TFC

Boomslang-TFC is the tiled-format converter of a mobile application processor's display and video interconnect. It reads decoder surfaces stored as 64-byte by 32-row tiles over a 512-bit AXI4 manager port into a 32 KB strip buffer of eight SRAMs, and four identical channel partitions convert them (pass-through, 10-bit unpack, chroma split) into raster or block-linear layout and write them back. It is built in ASAP7 at 1.0 GHz with clk_mem (÷2) and clk_reg (÷4) made on the block, as one top level (`tfc_top`) and a hardened partition (`tfc_channel`) placed four times.

![The routed top](runs/tfc_top_route.png)

The picture is the routed `tfc_top` (420.9 × 210.3 µm) from its GDS, with the four channel partitions along the south edge and the eight SRAMs in the north row. The routed channel partition (90.72 × 56.70 µm) is in `runs/tfc_channel_route.png`.

The specification is in `doc/` (start at `doc/index.rst`), the run records in `runs/`.

## Status

**`tfc_channel` is signed off**: SIGNOFF PASS, 28 checks, on the flow of commit dc35081 (whole run of `signoff run signoff/tfc_channel.toml`, 25 minutes on 5 cores, record in `runs/tfc_channel-signoff.rst`). Setup is +5.4 ps (func SS), hold +0.3 ps (shift FF), the static drop 0.36% on VDD and 0.35% on VSS against the channel's 0.5% share, and DRC, LVS, equivalence, routing, gate-level simulation and mutants pass. Its outline is the one fixed at RTL freeze, 90.72 × 56.70 µm.

**`tfc_top` is not signed off.** The figures below come from its third routed run (flow of d2ece5f, with the signed-off channel; whole run of `signoff run signoff/tfc_top.toml -j 11 --record`, record in `runs/tfc_top-route.rst`). The run gave SIGNOFF FAIL with 27 checks passed and two failed (slack, electrical). DRC, LVS, equivalence, bench, coverage, mutants, gate-level simulation, crossings, structure, clocks, routing, placement, grid, power, goals and levels (the channel's PASS on the GDS that the top holds) pass, and IR passes at 2.20% on VDD with the channels' power counted. It misses:

- setup at SS by 40.2 ps at 8 bank address inputs, where the ECO put hold cells of about 100 ps. Commit d94d1e2 takes such a cell out again where setup falls short; it has not been run.
- hold by up to 11.1 ps at FF on 4 endpoints (func) and 16 (shift), down from 798 and 1,447 on the second routed top.
- slew on 4 pins at SS (369.1 ps against 320).
- the own checks' flat timing: the channels' clk_core to clk_mem paths miss hold by up to 105 ps, because the top brings each channel's clk_mem pin 69 ps after its clk_core pin while the channel is closed with both together. The fix (one insertion for both trees in the channel, one target for both pins at the top) rebuilds the channel from its tree and the top from its floorplan, and has not been made.
- crossing skew between clk_core and clk_mem (113.5 ps at SS), clk_mem's skew (106.3 ps), clk_core's skew at FF (104.3 ps) and the clk_mem_out advance (133.4 ps at SS, 61.1 ps at FF).
- the boundary comparison of flat and abstract timing: differences up to 28 ps against 10 ps (102 ps before the views were fixed).

Every miss is listed in `signoff/pending` with its figure. The top's floorplan, placement and global route read the channel's views from before its last ECO (two hold buffers and a slew repair inside the channel, same LEF). Later stages and sign-off read the signed-off channel's, so `make` builds the top again from its floorplan.

The two surviving mutants cannot be seen at any port, and sign-off's design check refuses a bench that reaches inside the design, so they stay listed (plan, Verification). `make handoff` built all 30 hand-off views from the third top and the signed-off channel. Release 1.0 has not been made: no clean `make signoff RELEASE=1` has run, and the top is not signed off. CI (`.ci/run`) passed in a clean clone of 6036cad in 14 minutes.

**RTL freeze.** The RTL (`rtl/`) is frozen at commit 5bf780b. Later RTL changes need a reason from a report, a review or a failing test. None has been made since.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Pass-through read rate at 500 ns | 1000 ‰ of clk_mem cycles | 1000 ‰ | bench `+test=workload`, both whole runs |
| Read latency covered | 500 ns | 500 ns | bench `+test=workload`, both whole runs |
| Bench, coverage, mutants, gate simulation | all pass | pass at both levels, two mutants listed | whole runs, dc35081 and d2ece5f |
| Four-state outputs after reset | no X on control outputs | pass | `make fourstate`, 8c57a73 |
| Protocol models | no error, under 5 min | pass, 69 s and 43 s | `make model`, 0000746 |
| Channel outline, start utilization | 1:1.6, 62% | 90.72 × 56.70 µm, 62.3% | `make own-checks`, dc35081 |
| Channel utilization growth to routing | within the outline | 62.3% to 74.2% (+19.1% cell area) | `make own-checks`, dc35081 |
| Top outline | 2:1 | 420.912 × 210.33 µm | top floorplan |
| SLVT share | ≤ 28% | 11.9% channel, 6.4% top, 10.3% flat | `make own-checks`, d2ece5f |
| Channel setup and hold, both modes, SS/TT/FF | ≥ 0 | setup +5.4 ps, hold +0.3 ps (shift FF) | channel whole run, dc35081 |
| Channel DRC, LVS, equivalence, routing | pass | pass | channel whole run, dc35081 |
| Static IR drop | 2.5% top, 0.5% channel | channel 0.36% VDD, 0.35% VSS (dc35081); top 2.20% VDD, 2.03% VSS with the four channels' power (d2ece5f) | whole runs |
| Top setup at SS, TT, FF | ≥ 0 | -40.2 ps at SS (8 endpoints) | top whole run, d2ece5f |
| Top hold, func and shift | ≥ 0 | -11.1 ps at FF (4 func, 16 shift endpoints) | top whole run, d2ece5f |
| Flat timing across the hierarchy | met | setup -40.2 ps, hold -105.4 ps at func SS (1,912 endpoints); hold -68.4 ps at func FF | `make own-checks`, d2ece5f |
| Insertion at SS | 595 ps clk_core, 714 ps clk_mem, clk_reg | 589.0, 671.7, 575.1 ps | `make own-checks`, d2ece5f |
| Skew within a domain | ≤ 100 ps | SS: 80.8 clk_core, 106.3 clk_mem, 5.5 clk_reg; FF: 104.3, 95.0, 3.2 | `make own-checks`, d2ece5f |
| Crossing skew | ≤ 80 ps at SS and FF | 53 to 114 ps at SS, 29 to 83 ps at FF | `build/reports/crossing_skew_*.txt`, d2ece5f |
| Forwarded clock advance | 160 to 240 ps SS, 80 to 120 ps FF (clk_mem_out); 100 to 300, 50 to 150 (clk_reg_out) | clk_mem_out 133.4, 61.1 ps; clk_reg_out 175.1, 92.8 ps | `make own-checks`, d2ece5f |
| Scan shift through all 20 chains | pass | pass | `make own-checks`, d2ece5f |
| Top DRC, LVS | pass | pass | top whole run, d2ece5f |

Own-check figures are from `make own-checks` on the routed views of the same runs, read flat in OpenSTA with each level's extracted parasitics. The crossing-skew tables are written to `build/reports/` and copied into the hand-off.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, the channel's flow through global placement with its constraint, macro and supply checks, `signoff run --early` on both levels, and the floorplan and scan check. `make signoff` rebuilds both levels to GDS and runs the command at both levels and the own checks (`make own-checks`: flat timing, the clock and crossing-skew report, SLVT share, the partition's utilization and the scan shift simulation). Other targets: `make cases` (regenerates `tests/cases/` from the reference model), `make model` (Murphi, outside CI), `make fourstate`, `make bench`, `make place-channel`, `make place-top`, `make layout`, `make signoff`.

Tools that the project needs: the `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, Python 3, KLayout, the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`, and `rumur` (Debian package) for `make model`. `build/` holds every generated file and is not committed.
