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

**Status: signed off.** Both levels are routed to GDS, and each level's full sign-off run gives
SIGNOFF PASS: the lane in run signoff-lane-2 and the top, with the lanes as hard macros, in run
signoff-timc-3. The project's own checks all pass on the same layouts (run checks-2), flat timing
across the hierarchy among them. `signoff/pending` lists no open item. `make signoff` from a clean checkout reproduced both passes and
the own checks (run signoff-clean-1). Figures that rest on the
SRAMs' typical-only views are estimates.

**RTL freeze.** The RTL (`rtl/`, with the SRAM models in `macros/`) is frozen as of the commit that
adds run record `runs/rtl-freeze-1.rst`; its last change was commit 7e37e1b. From here on an RTL
change needs a reason from a report, a review or a failing test, and is recorded in `runs/`.

## Targets and results

The specification's targets are compared below with the latest measured figures. Each figure names
the run that gave it; the run records are in `runs/`. Figures of the top rest on the lane's timing
views and on typical-only SRAM views, so they are estimates.

| Target | Limit | Lane | Top | Run |
|---|---|---|---|---|
| setup, func and shift, SS and FF, extracted, 5% OCV | slack >= 0 | +79.9 ps (func, SS) | +92.1 ps (func, SS) | signoff-lane-2, signoff-timc-3 |
| hold, every mode and corner | slack >= 0 | +11.2 ps (shift, FF) | +2.4 ps (shift, FF) | signoff-lane-2, signoff-timc-3 |
| flat timing, all four lanes with their parasitics, between registers | slack >= 0 | | setup +48.2 ps (func, SS), hold +12.7 ps (FF) | flat-1 |
| clk_dac setup at SS after placement | WNS >= -50 ps | +59.9 ps | +150.7 ps | lane-placed-3, timc-cts-3 |
| skew within a domain | 100 ps lane, 80 ps top | 7.5 ps (clk_dac) | 36.4 ps (clk_dac) | checks-2 |
| clk_dac insertion delay | 595 ps lane, 350 ps top | 163.3 ps (303.3 ps from the top's port) | 307.0 ps | checks-2 |
| divided clock insertion delay | 714 ps lane, 420 ps top | 117.1 ps (298.3 ps from the top's port) | 307.0 ps | checks-2 |
| SLVT share of cells | <= 28 % | 2.4 % | 5.1 % (3.5 % of the whole design) | checks-2 |
| muted standard-cell power | <= 15 % of full load | | 4.7 % of the whole design | checks-2 |
| static IR drop | 0.5 % lane, 2.5 % top | 0.066 % | 1.44 % | signoff-lane-2, signoff-timc-3 |
| DRC, LVS | clean | clean | clean | signoff-lane-2, signoff-timc-3 |
| lane utilization | 58 % | 57.7 % placed, 59.6 % routed | | lane-placed-3, signoff-lane-2 |
| lane aspect (height to width) | 1:2 | 44.820 x 87.048 um | | lane-placed-3 |
| channels between lanes | <= 12 um | | 11.88 um | timc-cts-3 |
| throughput | 8 samples per cycle | | 8 | testbench, `test=workload` |
| latency, input port to DAC port | <= 11 cycles | | 10 | testbench, every run |
| scan shift through every chain | every chain | 2 chains | 12 chains, 12,137 flops | checks-2 |
| coverage, lines and branches | 90 % | 100 %, 95.5 % | 98.5 %, 98.3 % | signoff-lane-2, signoff-timc-3 |
| mutants, all and control | 85 %, 70 % | 93.3 %, 80 % | 93.3 %, 95 % | signoff-lane-2, signoff-timc-3 |

The plan expected about 26,000 cells a lane. Synthesis gave 10,447 cells at six taps and 11,893 at
seven (run lane-taps-1), so `TAPS` is 7, the nearest within the accepted 4 to 7, and the lane is less
than half the planned size. After the FIR was trimmed of constant registers the lane synthesizes to
11,790 cells, and the top's own logic to 23,686. All levels together hold 70,828 cells
(signoff-timc-3).

The narrowest margins are hold in shift at FF at the top (+2.4 ps, from the input port `in_data[6]`)
and the top's clock slew at TT (58.8 ps against 60 ps).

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
| `doc/` | specification, interface and register map, design review |
| `runs/` | run table, run records and layout pictures |
