# Boomslang-TFC

Boomslang-TFC is the tiled-format converter of a mobile application processor's display and video interconnect. It reads decoder surfaces stored as 64-byte by 32-row tiles over a 512-bit AXI4 manager port into a 32 KB strip buffer of eight SRAMs, and four identical channel partitions convert them (pass-through, 10-bit unpack, chroma split) into raster or block-linear layout and write them back. It is built in ASAP7 at 1.0 GHz with clk_mem (÷2) and clk_reg (÷4) made on the block, as one top level (`tfc_top`) and a hardened partition (`tfc_channel`) placed four times.

![The routed top](runs/tfc_top_route.png)

The picture is the routed `tfc_top` (420.9 × 210.3 µm) from its GDS, with the four channel partitions along the south edge and the eight SRAMs in the north row. The routed channel partition (90.72 × 56.70 µm) is in `runs/tfc_channel_route.png`.

The specification is in `doc/` (start at `doc/index.rst`), the run records in `runs/`.

## Status

**`tfc_channel` is signed off**: SIGNOFF PASS, 28 checks, on the flow of commit dc35081 (whole run of `signoff run signoff/tfc_channel.toml`, 25 minutes on 5 cores, record in `runs/tfc_channel-signoff.rst`). Setup is +5.4 ps (func SS), hold +0.3 ps (shift FF), the static drop 0.36% on VDD and 0.35% on VSS against the channel's 0.5% share, and DRC, LVS, equivalence, routing, gate-level simulation and mutants pass. Its outline is the one fixed at RTL freeze, 90.72 × 56.70 µm.

**`tfc_top` is not signed off.** Its third run (clock tree on M6 and M7 lines with far and late leaves on lines of their own, channel views written at the top's input slew with the derate kept, ECO with hold cells) was being routed when this README was written, against the signed-off channel's views. The top figures in the table below are still from the second routed top (flow of 8cf1637) and its whole run, which failed hold at every corner, slew on 17 pins, the clk_core port buffer, the forwarded-clock drivers, levels and record. Every known miss is listed in `signoff/pending`.

- The top's floorplan, placement and global route of the third run read the channel's views from before its last ECO (two hold buffers and a slew repair inside the channel, same LEF). The later stages and sign-off read the signed-off channel's views, so `make` builds the top again from its floorplan.
- The boundary comparison (`make check-boundary`, `runs/abstract-boundary.rst`) found the channel's views up to 102 ps optimistic against flat timing, from the input slew, the derate and ideal clock pins. The views are written with those since d2ece5f; the comparison has not been run on the third top yet.
- The two surviving mutants cannot be seen at any port, and sign-off's design check refuses a bench that reaches inside the design, so they stay listed (plan, Verification).
- `make handoff` builds the hand-off views and was tried on the second routed top. Release 1.0 has not been made: no clean `make signoff RELEASE=1` has been run.
- CI (`.ci/run`) passed in a clean clone of 6036cad in 14 minutes.

**RTL freeze.** The RTL (`rtl/`) is frozen at commit 5bf780b. Later RTL changes need a reason from a report, a review or a failing test. None has been made since.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Pass-through read rate at 500 ns | 1000 ‰ of clk_mem cycles | 1000 ‰ | bench `+test=workload`, both whole runs |
| Read latency covered | 500 ns | 500 ns | bench `+test=workload`, both whole runs |
| Bench, coverage, mutants, gate simulation (top) | all pass | pass | whole top run |
| Four-state outputs after reset | no X on control outputs | pass | `make fourstate`, 8c57a73 |
| Protocol models | no error, under 5 min | pass, 69 s and 43 s | `make model`, 0000746 |
| Channel outline, start utilization | 1:1.6, 62% | 90.72 × 56.70 µm, 62.3% | `make own-checks`, channel of 0c243c0 |
| Channel utilization growth to routing | within the outline | 62.3% to 74.8% (+20.0% cell area) | `make own-checks` |
| Top outline | 2:1 | 420.9 × 210.3 µm | floorplan |
| SLVT share | ≤ 28% | 6.5% channel, 6.8% top, 6.6% flat | `make own-checks` |
| Channel setup and hold, both modes, SS/TT/FF | ≥ 0 | setup +5.4 ps, hold +0.3 ps (shift FF) | channel whole run, dc35081 |
| Channel DRC, LVS, equivalence, routing, gate simulation | pass | pass | channel whole run, dc35081 |
| Static IR drop | 2.5% top, 0.5% channel | channel 0.36% VDD, 0.35% VSS (dc35081); top 2.12% on VDD without the channels' power (second routed top) | whole runs |
| Top setup at SS, TT, FF | ≥ 0 | +22.9, +168.3, +244.3 ps | whole top run |
| Top hold, func and shift | ≥ 0 | func FF -26.4 ps (798 endpoints), shift FF -62.0 ps (1,447 endpoints) | whole top run |
| Flat timing across the hierarchy | met | setup -22.4 ps, hold -86.9 ps at func SS (2,451 endpoints); shift SS met | `make own-checks` |
| Insertion at SS | 595 ps clk_core, 714 ps clk_mem, clk_reg | 617.1, 676.2, 608.5 ps | `make own-checks` |
| Skew within a domain at SS | ≤ 100 ps | 113.5 clk_core, 94.5 clk_mem, 2.0 clk_reg | `make own-checks` |
| Crossing skew | ≤ 80 ps | 93 to 104 ps at SS, at most 64 ps at FF | `build/reports/crossing_skew_*.txt` |
| Forwarded clock advance | 200 ps at SS, 100 ps at FF | not met: clk_mem_out -423 ps, clk_reg_out 1 ps at SS (second driver on each port) | `make own-checks` |
| Top DRC, LVS | pass | pass | whole top run |

Own-check figures are from `make own-checks` on the routed views of the same runs, read flat in OpenSTA with each level's extracted parasitics. The crossing-skew tables are written to `build/reports/`.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, the channel's flow through global placement with its constraint, macro and supply checks, `signoff run --early` on both levels, and the floorplan and scan check. `make signoff` rebuilds both levels to GDS and runs the command at both levels and the own checks (`make own-checks`: flat timing, the clock and crossing-skew report, SLVT share, the partition's utilization and the scan shift simulation). Other targets: `make cases` (regenerates `tests/cases/` from the reference model), `make model` (Murphi, outside CI), `make fourstate`, `make bench`, `make place-channel`, `make place-top`, `make layout`, `make signoff`.

Tools that the project needs: the `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, Python 3, KLayout, the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`, and `rumur` (Debian package) for `make model`. `build/` holds every generated file and is not committed.
