# Wollongong-TIMC

Wollongong-TIMC is the mismatch precorrector of one transmitter of a radio SoC. It sits between the
digital upconverter and an eight-way time-interleaved 8 GS/s DAC, takes eight 14-bit samples on every
1.0 GHz clk_dac cycle, and corrects each sample with a seven-tap periodically time-varying FIR chosen
by its sub-DAC phase. A feedback path captures blocks of the input and of the observation receiver,
correlates their residuals in the lanes, and steps the taps so that the sub-DACs match. The design is
in ASAP7 and is closed at the slow corner (SS, 0.63 V, 100 C). It has two levels: the lane
(`timc_lane`, two phases), hardened once and placed four times, and the top (`timc`), which holds the
distributor, the output stage, the capture and replay unit, the tap-update engine, the register-ring
bridge, clock and reset generation and all eight SRAMs.

![Placed top, lanes in one column](runs/timc_small.png)

**Release 1.0: signed off.** Release 1.0 is commit 9042445. A clean clone of it rebuilt both levels
to GDS and views with `make signoff RELEASE=1` and collected the hand-off with `make handoff` (run
release-2): the sign-off command gives SIGNOFF PASS with the release bars at both levels, reproducing
the lane's run signoff-lane-3 and the top's runs signoff-timc-5 and signoff-timc-6 (with the lanes as
hard macros), under the limits that bound both dies' areas and judge power at full load, and all ten
of the project's own checks pass. `signoff/pending` is empty. The earlier clean run of f9e375e
(release-1) failed the lane timing model check, which the views' derate of 9042445 closed without a
layout change (checks-4). Figures that rest on the SRAMs' typical-only views are estimates.

Closed in this release: full-load power and drop, hold at the ECO's aim in both modes at both
corners with the flow's figures equal to sign-off's, the test-mode skew of the ring's tree, clock
slew at the tap banks, most of the lane's congestion, flat timing of every endpoint, the lane
timing model, the FIR gate's mutants, the top's muted power, the cross-ratio and idle report, and the
hand-off. Open: two edges of the lane's global route over the adjusted capacity (with free tracks,
from 30), and the thin margins named below.

**RTL freeze.** The RTL (`rtl/`, with the SRAM models in `macros/`) was frozen in run rtl-freeze-1.
One change was made since, with a report as its reason: clock gates on the capture's control and on
the register file, which the muted-power breakdown of run timc-mute-1 found clocked in mute for no
functional reason.

## Targets and results

The specification's targets are compared below with the latest measured figures. Each figure names
the run that gave it; the run records are in `runs/`. Figures of the top rest on the lane's timing
views and on typical-only SRAM views, so they are estimates.

| Target | Limit | Lane | Top | Run |
|---|---|---|---|---|
| setup, func and shift, SS and FF, extracted, 5% OCV | slack >= 0 | +94.2 ps (func, SS) | +54.0 ps (func, SS) | signoff-lane-3, signoff-timc-5 |
| hold, every mode and corner | slack >= 0 | +13.6 ps (FF) | +10.2 ps (FF) | signoff-lane-3, signoff-timc-5 |
| flat timing, all four lanes with their parasitics, every endpoint | slack >= 0 | | setup +27.4 ps (func, SS), hold +6.8 ps (FF, inside a lane) | checks-3, checks-4 |
| lane timing views against flat timing | within the least slack at a lane pin | at most 5.9 ps too kind | | checks-4 |
| die area | 4,000 um2 lane, 50,000 um2 top | 3,901.5 um2 | 49,858 um2 | signoff-lane-3, signoff-timc-5 |
| skew within a domain | 100 ps lane, 80 ps top | 8.9 ps (clk_dac) | 30.5 ps (clk_dac) | checks-3 |
| clk_dac insertion delay | 595 ps lane, 350 ps top | 167.4 ps (331.2 ps from the top's port) | 344.0 ps | checks-3 |
| divided clock insertion delay | 714 ps lane, 420 ps top | 174.8 ps (320.2 ps from the top's port) | 336.1 ps | checks-3 |
| offset between the synchronous clocks at each lane's flops | planned under 40 ps | | 11.5 ps | checks-3 |
| clock slew at TT | 60 ps | 28.8 ps | 33.3 ps | signoff-lane-3, signoff-timc-5 |
| SLVT share of cells | <= 28 % | 3.65 % | 4.17 % (3.86 % of the whole design) | checks-3 |
| muted standard-cell power | <= 15 % of full load | 0.6 % | 17.9 % of its own (4.0 % of the whole design) | checks-3 |
| power at full load (TT, sustained window) | | 6.78 mW | 68.9 mW with lanes and SRAMs | signoff-lane-3, signoff-timc-5 |
| static IR drop at full load | 0.5 % lane, 2.5 % top | 0.132 % | 1.46 % | signoff-lane-3, signoff-timc-5 |
| DRC | no violation beyond the rules that stock blocks break | 0 on 36 of 45 windows, 13,843 markers in 7 stock rules | 0 on 106 of 528 windows, 107,166 markers in 15 stock rules | signoff-lane-3, signoff-timc-5, release-review-1 |
| LVS as sign-off runs it: GDS against the database, shorts and opens, with no device extraction | clean | clean | clean | signoff-lane-3, signoff-timc-5 |
| global route overflow for detailed routing | 0 | 2 edges over the adjusted capacity (free tracks) | 1 edge | signoff-lane-3, signoff-timc-5 |
| lane utilization | 58 % | 57.7 % placed, 58.7 % routed | | checks-3, signoff-lane-3 |
| lane aspect (height to width) | 1:2 | 44.820 x 87.048 um | | lane-placed-3 |
| channels between lanes | <= 12 um | | 11.88 um | checks-3 |
| throughput | 8 samples per cycle | | 8 | testbench, `test=workload` |
| latency, input port to DAC port | <= 11 cycles | | 10 | testbench, every run |
| scan shift through every chain | every chain | 2 chains | 12 chains | checks-3 |
| coverage, lines and branches | 90 % | 100 %, 95.5 % | 98.5 %, 98.0 % | signoff-lane-3, signoff-timc-5 |
| mutants, all and control (own bench alone) | 85 %, 70 % | 93.3 %, 80 % (100 %, 95 % with the lane's bench) | 93.3 %, 95 % | signoff-lane-3, signoff-timc-5 |

DRC was run on part of each die. The sign-off command checks a die of more than 36 windows of
about 10 um on a share of them that its seed draws. In signoff-lane-3 the lane's deck ran on 36 of
its 45 windows (80 % of its area, leaving out nine windows on its north and south edges), and in
signoff-timc-5 the top's on 106 of its 528 (20 %), which cover 32 % of the area of the top's own
cells, 4 % of the placed lanes and 8 % of the SRAMs, of which only the pins are drawn. With the
top's windows over the four lanes, 85 % of the lane's layout was checked in at least one copy. No
marker lies outside the rules that stock blocks break, and markers in those rules are not judged
(release-review-1).

The plan expected about 26,000 cells a lane (Wollongong-TIMC Specification, section 1). Synthesis
gave 10,447 cells at six taps and 11,893 at seven (run lane-taps-1), so `TAPS` is 7, the nearest
within the accepted 4 to 7, and the lane is less than half the planned size; the specification's
planned size for sign-off is 24,000 cells a lane and 30,000 for the top's own logic. The lane
synthesizes to 11,790 cells and the top's own logic to 22,647 (signoff-lane-3, signoff-timc-5).
Sign-off's count for all levels, 69,789 cells, is that of the synthesized netlists less buffers and
ties, 22,641 of the top's own and 11,787 in each of the four lanes, and holds no cell that the
layout adds. Placed, a lane holds 13,534 cells and the top 36,190 of its own, so the whole design
holds 90,326 placed cells with its clock trees and its hold and repair buffers, and 235,983 with
the fill, decap and tap cells as well, against the requirements' figure of about 119,000 placed
cells (release-review-1).

The narrowest margins are the top's clk_dac insertion at SS (344.0 ps against 350 ps), hold at FF
at the top (+10.2 ps, on a scan input of the register file) and hold inside the lanes in flat timing
(+6.8 ps at FF, from the coefficient swap, where the top brings clk_qtr to the lanes' pins 12 to 14
ps before clk_dac).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's self-test, the sign-off command's lock, design, bench, coverage and
mutant checks on both levels, the lane flow from RTL
through global placement with its checks for unconstrained endpoints, unmatched constraints, illegal
macros and open supplies, the equivalence proof of that netlist against the RTL, the floorplan and
scan checker, and the sign-off command's early checks on both levels. It ends with a line
`N passed, N failed`. `make signoff` rebuilds both levels to GDS, runs the sign-off command on the
lane and then on the top, and runs the project's own checks (`make checks`: floorplan, utilization and channel widths of
both placed levels, scan shift through every chain, four-state reset simulation, SLVT share, clock insertion and skew with the cross-ratio report,
flat timing across the hierarchy in both modes at SS and FF, the lane's timing views against flat timing, and the muted power ratio), and
then writes the cross-ratio and idle report `doc/cross_ratio.rst` (`make report RUN=name`). `RELEASE=1` runs the sign-off
with the release bars, and `RECORD=1` writes its figures into `runs/signoff.csv`. `make handoff RUN=name` then collects
the views, constraints and reports of that rebuild for chip integration into `build/handoff/`, with a manifest of
checksums (`doc/integration.rst` describes them). Other targets are `make final-lane`, `make abstract-lane`,
`make final-timc`, `make abstract-timc` and `make pictures`. `python3 model/self_test.py` runs the reference model's
self-test, and `python3 model/make_vectors.py` regenerates the test vectors in `tests/cases`.

The project needs these installed tools: the sign-off command `signoff`, which judges every level;
the synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`, with
their versions and the steps that each one runs; OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform; Verilator; and Python 3 with NumPy. Make `build/` a link to a folder with room for the
layouts before the first run.

## Contents

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL: `timc_pkg`, the lane in `rtl/lane`, the top's units in `rtl/top`, wrappers in `rtl/common` |
| `macros/` | behavioural models of the kit's SRAM macros |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model, its self-test, and the vector generator |
| `tests/cases/` | vectors generated by the model |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | floorplan, power grid, scan, clock and repair hooks by level |
| `tools/` | the make include and scripts that call the team's tools |
| `designs/`, `signoff/` | sign-off configuration of both levels, the specification's limits, open items |
| `scripts/` | the project's own checks, the floorplan checker and the power source generator |
| `doc/` | specification, interface and register map, integration notes, the generated cross-ratio and idle report, design review |
| `runs/` | run table, run records and layout pictures |
