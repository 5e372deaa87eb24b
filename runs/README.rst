Runs
====

Each row is a run of a level to the stage named, oldest first. The first two rows are from the RTL before the beat assembler's clock-gate fix and the splitter rewrite; the next two are the same flow on commit d54a0b3. Figures are at SS with ideal clocks. Placement overflow is global placement's estimate of routing overflow, and nothing is routed yet, so there is no DRC count. The top's figures rest on the channel abstract and the typical-only SRAM model and are estimates.

=========== ========= ============ ============ ============ ============ =========== ===== =============================
Level       Stage     WNS core, ps WNS mem, ps  TNS, ps      Hold, ps     Overflow    DRC   Cell area, utilization
=========== ========= ============ ============ ============ ============ =========== ===== =============================
tfc_channel placement 48.4         208.9        0            -9.4         0 tiles     --    2,997 µm², 62.4% at start
tfc_top     placement 115.3        439.2        0            -8.9         3.8% tiles  --    36,216 µm² with macros, 7.8%
tfc_channel placement 98.5         267.4        0            -9.4         0 tiles     --    2,995 µm², 62.4% at start
tfc_top     placement 127.4        369.8        0            -8.8         not read    --    36,214 µm² with macros, 7.8%
tfc_channel routed    2.7          271.5        0            0.5          0           0     3,545 µm², 73.4%
tfc_channel routed    -26.2        196.2        -60.1        2.7          0           0     3,595 µm², 74.4%
tfc_top     glob. rt. -366.6       -158.0       -29,861      -228.6       0           --    14,822 hold buffers added
tfc_top     routed    -482.7       -196.1       -41,849      -202.7       0           0     37,330 µm² with macros
tfc_channel routed    5.7          not read     0            1.6          0           0     3,594 µm², 75.0%
tfc_top     glob. rt. 11.7         --           0            3.9          0           --    4,662 hold cells added
tfc_top     routed    21.4         --           0            -26.4        0           0     36,654 µm² with macros
tfc_channel routed    5.4          not read     0            0.3          0           0     3,565 µm², 74.2%
tfc_top     glob. rt. 4.8          --           0            -11.3        0           --    4,711 hold cells added
tfc_top     routed    -40.2        --           -68.6        -11.1        0           0     37,118 µm² with macros
tfc_channel routed    21.9         not read     0            -3.0         0           0     3,665 µm², 75.9%
tfc_top     glob. rt. 22.0         --           0            -9.2         0           --    3,595 hold cells added
tfc_top     routed    9.0          --           0            -18.2        0           0     36,826 µm² with macros
tfc_channel routed    22.1         not read     0            0.09         0           0     3,666 µm², 76.3%
tfc_top     routed    8.9          --           0            -2.35        0           0     36,848 µm² with macros
tfc_top     routed    9.4          --           0            1.9          0           0     36,850 µm² with macros
tfc_top     routed    9.6          --           0            2.7          0           0     36,850 µm² with macros
tfc_channel routed    14.7         not read     0            0.60         0           0     3,679 µm², 76.6%
tfc_top     glob. rt. -8.0         --           -10.4        3.8          0           --    2,445 hold cells added
tfc_top     routed    10.8         --           0            3.0          0           0     36,952 µm² with macros
tfc_top     glob. rt. 10.2         --           0            3.9          0           --    5,459 hold cells added
tfc_top     routed    1.7          --           0            2.8          0           0     36,864 µm² with macros
tfc_channel routed    14.7         not read     0            0.60         0           0     3,679 µm², 76.6%
tfc_top     glob. rt. 9.7          --           0            5.0          0           --    158 hold cells added
tfc_top     routed    11.4         --           0            -3.9         0           0     36,898 µm² with macros
=========== ========= ============ ============ ============ ============ =========== ===== =============================

Routed rows differ: clocks are propagated, setup and hold are the worst of SS and FF, parasitics are extracted (global-route estimates in the top row), overflow is the global router's and DRC is the detailed router's violation count. The first routed channel row is the first run through the back-end stages, and the second adds port buffers, a 20 ps setup margin and the shift-mode hold stage. The third channel row is sign-off's, after both modes were repaired together and the routed database was patched by ECO (hold is shift mode at FF). The top rows from the fifth on are the held-sink tree, whose reports are by scene, so the core column holds the worst setup slack of all clocks at SS. Rows 9 to 11 are the third runs (channel signed off at dc35081, top of d2ece5f); their routed figures are sign-off's, and the top's routed TNS is sign-off's total of the 8 failing setup endpoints. The three rows after them are the fourth runs: the channel's routed row is sign-off's (flow of 493015f), and the top's routed row is the ECO stage's own reading on extracted parasitics (hold at FF), since its whole sign-off run had not ended. The next two rows are the clean build of 7851b27 (``release-1.0.rst``), the row after them is its top rebuilt from the ECO stage at 0c2bc10 with three rounds (``tfc_top-eco-rounds.rst``), and the row after them is the top rebuilt from the ECO stage with the clock step (flow of 8563929, ``tfc_top-clock-lines.rst``); all four are sign-off's figures, with hold the worst of every corner and mode. The three rows before the last two are the build of the RTL mends (56c2004, ``rtl-mends-build.rst``): the routed rows are sign-off's, and the global-route row is the stage's own, with its hold cells counted from the tree stage on. The two rows before the last three are the top laid out again from the tree stage with the channel-lag mends (flow of f728a00, ``channel-lag-build.rst``), and the last three are the clean build of d393816 with the new channel views (``views-build.rst``), counted the same way.

The top's clk_reg has 549 ps of setup slack. Hold is the worst hold slack under ideal clocks, before any hold repair.

Records
-------

- ``tfc_channel-place.rst``: the channel from synthesis to placement, and the scan enable's repair.
- ``channel-ci-supplies-and-scan-inputs.rst``: the CI flow's first failures.
- ``top-band-regions.rst``: how units of the band are found for their regions.
- ``tfc_top-place.rst``: the top from synthesis to placement.
- ``tfc_channel-route.rst``: the channel from the clock tree to GDS and its abstract.
- ``tfc_top-clock-tree.rst``: the top's stock clock tree and its faults, and the held-sink tree with lines and padding.
- ``tfc_top-route.rst``: the top's two runs to GDS, with the congestion report, timing and stage times.
- ``tfc_channel-signoff.rst``: the channel with both modes repaired together, its ECO stage and its whole sign-off runs.
- ``abstract-boundary.rst``: the channel's views read against flat timing, their faults and the fix.
- ``tfc_channel-crossing-margin.rst``: the channel closed with the top's share of skew on its core-to-mem crossings.
- ``tfc_top-fourth-route.rst``: the top's fourth run with the changed clock lines, its ECO run by hand, and its own checks.
- ``tfc_top-eco-rounds.rst``: why the ECO passed an input that sign-off read 2.35 ps short, the ECO in rounds, and the top signed off.
- ``release-1.0.rst``: the scan clock legs and other changes, the clean build of 7851b27 (channel signed off, top short by one hold endpoint), and release 1.0: one clean ``make signoff RELEASE=1`` of 0c2bc10, with SIGNOFF PASS at both levels under the release bars and three own checks failing, so not signed off.
- ``tfc_top-clock-lines.rst``: why the routed clock lines missed the tree stage's targets (the two-corner session's divider reading, the routed wires, the banks' last wire), the ECO's clock step, and the rebuilt top's own checks.
- ``four-state-traffic.rst``: the four-state run's clock gate models, its register accesses and job, and the two ID outputs unknown from reset, which the RTL now resets.
- ``rtl-mends-build.rst``: both levels rebuilt from synthesis with the RTL mends, the channel's hold buffers for its new layout, the top's last ECO stage, sign-off at both levels and the own checks, and a trial of the tree stage reading the divided clocks at SS alone.
- ``views-build.rst``: what the channel's views got wrong against flat timing, how they are written now (slew tables, each check's own derate, a min view), their reading on the build of f728a00, a trace of the clock wires below the clock layers, and the clean build of d393816.
- ``channel-lag-build.rst``: why channel 3's clk_mem pin lagged its clk_core pin and missed flat hold, the clock wires that the router puts below the clock layers, trials of the tree stage at global route, and the top laid out again from the tree stage with the mends, its last ECO stage, sign-off and the own checks.

``signoff.csv`` is written by ``signoff run ... --record`` and holds the main figures of the recorded whole runs, which the record check compares.

Pictures
--------

``tfc_channel_place.png`` and ``tfc_top_place.png`` show each level's placement density after legalisation (``make pictures``). ``tfc_channel_route.png`` and ``tfc_top_route.png`` show the routed levels from their GDS, with cell and macro outlines in grey and M2 to M7 in colour (``make layout-pictures``).
