# Boomslang-TFC

Boomslang-TFC is the tiled-format converter of a mobile application processor's display and video interconnect. It reads decoder surfaces stored as 64-byte by 32-row tiles over a 512-bit AXI4 manager port into a 32 KB strip buffer of eight SRAMs, and four identical channel partitions convert them (pass-through, 10-bit unpack, chroma split) into raster or block-linear layout and write them back. It is built in ASAP7 at 1.0 GHz with clk_mem (÷2) and clk_reg (÷4) made on the block, as one top level (`tfc_top`) and a hardened partition (`tfc_channel`) placed four times.

![The routed top](runs/tfc_top_route.png)

The picture is the routed `tfc_top` (420.9 × 210.3 µm) from its GDS, with the four channel partitions along the south edge and the eight SRAMs in the north row. The routed channel partition (90.72 × 56.70 µm) is in `runs/tfc_channel_route.png`.

The specification is in `doc/` (start at `doc/index.rst`), the run records in `runs/`.

## Status

**`tfc_channel` is signed off.** It was built from a clean checkout of 7851b27 with an empty build folder (`make signoff RELEASE=1`, whose first part is the layout), and its whole run (`signoff run signoff/tfc_channel.toml -j 6 --record`, 17 minutes, record in `runs/release-1.0.rst`) gave SIGNOFF PASS with 27 checks passed. Setup is +22.1 ps and hold +0.09 ps, power 5.27 mW, and DRC, LVS, equivalence, routing, IR, gate-level simulation and mutants pass. The flow inputs of the channel have not changed since 7851b27. The ten ECO hold buffers of e0e7bd0 closed the 3.0 ps and 1.2 ps hold misses of the fourth run. `make signoff RELEASE=1` had passed `--release --record` to the command, which refuses to record in a release run (a release compares its figures with the record), so the channel's run was started by hand with `--record` on the databases of that clean build.

**`tfc_top`: a clean build is being judged.** The same clean build took the top to GDS against the signed-off channel (record in `runs/release-1.0.rst`): detailed routing ended with no violation, and the ECO stage's own reading on extracted parasitics was setup +8.5 ps at SS and hold +2.8 ps at FF in func and 0.0 ps (one endpoint) in shift, against -18.2 ps and -14.2 ps on the fourth top. Its whole sign-off run has not ended, so the figures of this section are still the fourth top's (record in `runs/tfc_top-fourth-route.rst`). Fourth run: built from its floorplan on the flow of 25f927c, with its ECO, final and GDS stages run by hand on the flow of c4fc767. Its whole sign-off run (`signoff run signoff/tfc_top.toml -j 8 --record`, 83 minutes) gave SIGNOFF FAIL with 25 checks passed: hold 4.4 ps short at FF in func and 14.5 ps in shift, five channel clock pins at 91 to 115 ps of slew against the channel views' 80 ps, and 65.7 ps of clock-pin slew at TT against 60 ps at 3 register pins. DRC, LVS, equivalence, routing, power (98.2 mW) and goals passed, and IR 2.03% on VDD and 2.42% on VSS. The own checks on it:

- flat setup is met (+1.2 ps at SS, against -40.2 ps on the third top), and flat hold misses by 8.6 ps at SS and 23.3 ps at FF in func (785 endpoints at FF, all in channel 3's core-to-mem crossings, against -105.4 ps and 2,840 endpoints), and by 55.4 ps in shift at FF (51 endpoints, mem-to-core paths inside channels 2 and 3).
- insertion is met (clk_core 580.2 ps, clk_mem 611.1 ps at SS), but skew within clk_core and clk_mem (123.2 and 114.5 ps at SS), crossing skew (-91.2 and 83.6 ps at SS, -80.4 at FF) and the clk_mem_out advance (99.7 ps at SS, 39.7 at FF) miss.
- the boundary comparison of flat and abstract timing differs by up to 34.1 ps against 10 ps.
- the SLVT share, the partition's utilization and the scan shift through all 20 chains pass (the last with the flop model of 8d789b7).

The pending list keeps only the own checks' rows; the sign-off rows of the fourth runs were taken out ahead of the release run, which judges every item afresh. Changes since the fourth runs, none of them yet in a finished run: the channel's ECO buffers at its ten short hold inputs (e0e7bd0); a chain of five SLVT buffers on the scan clock's way to the divided clocks' root muxes, so that shift sees clk_mem and clk_reg offset from clk_core as func does (in shift the divider's 73 ps at SS was missing, which every clk_mem-to-clk_core shift path paid in hold); a buffer at each channel clock pin at the end of its line, with segments up to 135 µm (leaf targets 31 ps later on a tree-stage trial); a buffer of its own for every register further than 25 µm from its leaf; and up to four ECO hold cells an endpoint at the top. `runs/release-1.0.rst` holds the diagnosis and will hold the release run's results.

The two surviving mutants cannot be seen at any port, and sign-off's design check refuses a bench that reaches inside the design, so they stay listed (plan, Verification). Release 1.0 has not been made: no clean `make signoff RELEASE=1` has run, and neither level is signed off in the current build. CI (`.ci/run`) passed in a clean clone of e0e7bd0 in 17.5 minutes on 7 cores.

**RTL freeze.** The RTL (`rtl/`) is frozen at commit 5bf780b. Later RTL changes need a reason from a report, a review or a failing test. None has been made since.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Pass-through read rate at 500 ns | 1000 ‰ of clk_mem cycles | 1000 ‰ | bench `+test=workload`, both whole runs |
| Read latency covered | 500 ns | 500 ns | bench `+test=workload`, both whole runs |
| Bench, coverage, mutants, gate simulation | all pass | pass at both levels, two mutants listed | whole runs, channel of 493015f and fourth top |
| Four-state outputs after reset | no X on control outputs | pass | `make fourstate`, 8c57a73 |
| Protocol models | no error, under 5 min | pass, 69 s and 43 s | `make model`, 0000746 |
| Channel outline, start utilization | 1:1.6, 62% | 90.72 × 56.70 µm, 62.3% | `make own-checks`, dc35081 |
| Channel utilization growth to routing | within the outline | 62.3% to 76.3% (+22.4% cell area) | `make own-checks`, channel of 493015f |
| Top outline | 2:1 | 420.912 × 210.33 µm | top floorplan |
| SLVT share | ≤ 28% | 12.0% channel, 6.3% top, 10.3% flat | `make own-checks`, fourth top |
| Channel setup and hold, both modes, SS/TT/FF | ≥ 0 | setup +21.9 ps; hold -3.0 ps (func FF, 4 endpoints), -1.2 ps (shift FF, 6) | channel whole run, 493015f |
| Channel DRC, LVS, equivalence, routing | pass | pass | channel whole run, 493015f |
| Static IR drop | 2.5% top, 0.5% channel | channel 0.34% VDD, 0.35% VSS (493015f); top 2.03% VDD, 2.42% VSS with the four channels' power (fourth top) | whole runs |
| Top setup at SS, TT, FF | ≥ 0 | met at every corner and mode | partial sign-off run, fourth top |
| Top hold, func and shift | ≥ 0 | -4.4 ps at FF (func, 2 endpoints), -14.5 ps at FF (shift, 17) | partial sign-off run, fourth top |
| Flat timing across the hierarchy | met | setup +1.2 ps at SS; hold -8.6 ps func SS (34 endpoints), -23.3 ps func FF (785), -55.4 ps shift FF (51) | `make own-checks`, fourth top |
| Insertion at SS | 595 ps clk_core, 714 ps clk_mem, clk_reg | 580.2, 611.1, 498.6 ps | `make own-checks`, fourth top |
| Skew within a domain | ≤ 100 ps | SS: 123.2 clk_core, 114.5 clk_mem, 1.7 clk_reg; FF: 114.7, 117.3, 1.4 | `make own-checks`, fourth top |
| Crossing skew | ≤ 80 ps at SS and FF | SS: -91.2 core to mem, 83.6 mem to core; FF: -57.6, -80.4 | `build/reports/crossing_skew_*.txt`, fourth top |
| Forwarded clock advance | 160 to 240 ps SS, 80 to 120 ps FF (clk_mem_out); 100 to 300, 50 to 150 (clk_reg_out) | clk_mem_out 99.7, 39.7 ps; clk_reg_out 172.4, 89.5 ps | `make own-checks`, fourth top |
| Scan shift through all 20 chains | pass | pass | `make check-scan-shift`, fourth top, 8d789b7 |
| Top DRC, LVS | pass | pass | top whole run, fourth top |

"Fourth top" is the top's fourth run: flow of 25f927c to detailed routing, ECO, final and GDS stages run by hand on the flow of c4fc767, against the channel of 493015f. The rows that name d2ece5f are the third top's. Own-check figures are from `make own-checks` on the routed views of the same runs, read flat in OpenSTA with each level's extracted parasitics. The crossing-skew tables are written to `build/reports/` and copied into the hand-off.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, the channel's flow through global placement with its constraint, macro and supply checks, `signoff run --early` on both levels, and the floorplan and scan check. `make signoff` rebuilds both levels to GDS and runs the command at both levels and the own checks (`make own-checks`: flat timing, the clock and crossing-skew report, SLVT share, the partition's utilization and the scan shift simulation). Other targets: `make cases` (regenerates `tests/cases/` from the reference model), `make model` (Murphi, outside CI), `make fourstate`, `make bench`, `make place-channel`, `make place-top`, `make layout`, `make signoff`.

Tools that the project needs: the `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, Python 3, KLayout, the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`, and `rumur` (Debian package) for `make model`. `build/` holds every generated file and is not committed.
