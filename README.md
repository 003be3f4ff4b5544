# Wollongong-TIMC

Wollongong-TIMC is the mismatch precorrector of one transmitter of a radio SoC. It sits between the
digital upconverter and an eight-way time-interleaved DAC, takes eight 14-bit samples on every
clk_dac cycle, and corrects each sample with a seven-tap periodically time-varying FIR chosen by its
sub-DAC phase. A feedback path captures blocks of the input and of the observation receiver,
correlates their residuals in the lanes, and steps the taps so that the sub-DACs match. The design is
in ASAP7 and is closed at the slow corner (SS, 0.63 V, 100 C). It has two levels: the lane
(`timc_lane`, two phases), hardened once and placed four times, and the top (`timc`), which holds the
distributor, the output stage, the capture and replay unit, the tap-update engine, the register-ring
bridge, clock and reset generation and all eight SRAMs. It comes as two products with the same RTL,
outline and pins: the 8 GS/s product runs clk_dac at 1.0 ns on release 1.1's layouts, and the 9 GS/s
grade runs it at 0.888 ns (1.125 GHz) on release 1.2's layouts after a leakage recovery, as a
drop-in replacement for it.

![Placed top, lanes in one column](runs/timc_small.png)

**Status.** Both products are signed off. Release 1.4 is commit f52319f. A clean clone of it
rebuilt every layout, recovered the grade's leakage and ran sign-off with the release bars (run
release-8, 175 minutes). It gave SIGNOFF PASS at `lane`, `timc`, `timc_eco1`, `lane_9gs` and
`timc_9gs`, every own check passed on both tops (10 and 11), both cross-ratio and idle reports
passed, and `make signoff` and `make handoff` exited 0. The record check passed on the commit's own
records.

Release 1.4 recovers the 9 GS/s grade's leakage. A scripted stage on the grade's routed lane and
top swaps cell masters from SLVT to LVT and from LVT to RVT, only where every timing guard holds,
and moves no cell or wire. The grade's standard cells now leak 0.71 mW at SS in the muted window,
against 1.85 mW in release 1.3, by sign-off's power analysis (run recovery-1). Release 1.4 also
closes release 1.3's one miss, the window comparison of release 1.1's cross-ratio and idle report.
The releases, the DRC coverage and the cell counts are given in the Wollongong-TIMC Release Notes,
and `runs/lane_9gs_vt.png` shows the grade's lane by threshold before and after the recovery.

## Targets and results

The specification's targets are compared below with the latest measured figures of each product.
Each figure names the run that gave it, and the run records are in `runs/`. The grade's columns are
those of its recovered layouts (run recovery-1, on release-7's layouts). The clean rebuild of
release 1.4 (release-8) rebuilt every layout and gave the same figures as the runs named (run record
release-8). The top's figures of
release 1.1 are those of the ECO's top, unless a 1.0 run is named. Figures of the top rest on the
lane's timing views and on typical-only SRAM views, so they are estimates.

| Target | Limit | 1.1 lane | 1.1 top | 9 GS/s lane | 9 GS/s top | Run |
|---|---|---|---|---|---|---|
| setup, func and shift, SS and FF, extracted, 5% OCV | slack >= 0 | +94.2 ps (func, SS) | +54.0 ps (func, SS) | +64.5 ps (func, SS; +95.0 ps before the recovery) | +51.1 ps (func, SS; +51.2 ps before) | signoff-lane-3, signoff-eco1-1, recovery-1 |
| hold, every mode and corner | slack >= 0 | +13.6 ps (FF) | +10.2 ps (FF) | +12.7 ps (FF) | +12.0 ps (FF) | signoff-lane-3, signoff-eco1-1, recovery-1 |
| flat timing, all four lanes with their parasitics, every endpoint | slack >= 0 |  | setup +27.5 ps (func, SS), hold +6.7 ps (FF, inside a lane) | | setup +27.3 ps (func, SS), hold +9.0 ps (FF, inside a lane) | checks-eco1-1, recovery-1 |
| lane timing views against flat timing | within the least slack at a lane pin | at most 5.9 ps too kind |  | at most 24.3 ps too kind | | checks-eco1-1, checks-9gs-3 |
| die area | 4,000 um2 lane, 50,000 um2 top | 3,901.5 um2 | 49,858 um2 | 3,901.5 um2 | 49,858 um2 | signoff-lane-3, signoff-eco1-1, signoff-lane9gs-1, signoff-timc9gs-2 |
| skew within a domain | 100 ps lane, 80 ps top | 8.9 ps (clk_dac) | 30.5 ps (clk_dac) | 5.2 ps (clk_dac) | 27.6 ps (clk_dac) | checks-3, checks-eco1-1, checks-9gs-3 |
| clk_dac insertion delay | 595 ps lane, 350 ps top (340 ps with sign-off's extraction for the 9 GS/s top) | 167.4 ps (331.0 ps from the top's port) | 344.0 ps (349.97 ps with sign-off's extraction) | 164.2 ps (320.0 ps from the top's port) | 326.1 ps (326.05 ps with sign-off's extraction) | checks-eco1-1, checks-9gs-3 |
| divided clock insertion delay | 714 ps lane, 420 ps top | 174.8 ps (320.2 ps from the top's port) | 337.3 ps (clk_qtr) | 160.6 ps (clk_qtr; 314.6 ps from the top's port, clk_half) | 324.1 ps (clk_qtr) | checks-eco1-1, checks-9gs-3 |
| offset between the synchronous clocks at each lane's flops | planned under 40 ps |  | 11.5 ps at SS, 15.0 ps at FF | | 14.1 ps at SS, 17.2 ps at FF | checks-eco1-1, checks-9gs-3 |
| clock slew at TT | 60 ps | 28.8 ps | 33.4 ps | 29.0 ps | 30.5 ps | signoff-lane-3, signoff-eco1-1, signoff-lane9gs-1, signoff-timc9gs-2 |
| SLVT share of cells | <= 28 % | 3.65 % | 4.18 % (3.86 % of the whole design) | 3.60 % (16.73 % before the recovery) | 1.69 % (2.83 % of the whole design, 13.32 % before) | checks-eco1-1, recovery-1 |
| standard-cell leakage in the muted window at TT, sign-off's power analysis |  | 0.014 mW | 0.043 mW (0.098 mW for the whole design) | 0.015 mW (0.043 mW before the recovery) | 0.029 mW (0.087 mW for the whole design, 0.261 mW before) | release-7, recovery-1 |
| standard-cell leakage in the muted window at SS, the same way (a lower bound of hot leakage) |  | not run (0.109 mW by the kit's Liberty) | not run (0.327 mW, and 0.761 mW for the whole design, by the kit's Liberty) | 0.118 mW (0.304 mW before) | 0.239 mW (0.710 mW for the whole design, 1.845 mW before) | recovery-1 |
| muted standard-cell power | <= 15 % of full load | 0.6 % | 18.1 % of its own (4.0 % of the whole design) | 0.6 % | 19.0 % of its own (4.2 % of the whole design, 4.6 % before; 6.4 % at SS, 9.5 % before) | checks-eco1-1, recovery-1 |
| power at full load (TT, sustained window) |  | 6.78 mW | 68.9 mW with lanes and SRAMs | 7.76 mW | 74.8 mW with lanes and SRAMs (standard cells of the whole design 38.7 mW) | signoff-lane-3, signoff-eco1-1, recovery-1 |
| static IR drop at full load | 0.5 % lane, 2.5 % top | 0.132 % | 1.46 % | 0.163 % | 1.54 % with the lanes' power | signoff-lane-3, signoff-eco1-1, signoff-lane9gs-1, release-6 |
| DRC | no violation beyond the rules that stock blocks break | 0 on 36 of 45 windows, 13,843 markers in 7 stock rules | 0; 107,282 markers in stock rules (107,166 on 1.0, on 106 of 528 windows) | 0, 13,724 markers in stock rules | 0, 107,702 markers in stock rules | signoff-lane-3, signoff-eco1-1, release-review-1, signoff-lane9gs-1, signoff-timc9gs-2 |
| LVS as sign-off runs it: GDS against the database, shorts and opens, with no device extraction | clean | clean | clean | clean | clean | signoff-lane-3, signoff-eco1-1, signoff-lane9gs-1, signoff-timc9gs-2 |
| global route overflow for detailed routing | 0 | 2 edges over the adjusted capacity (free tracks) | 1 edge (1.0's route; the ECO's incremental route left no violation) | 3 edges over the adjusted capacity (free tracks) | 2 edges over the adjusted capacity (free tracks) | signoff-lane-3, signoff-timc-5, timc-eco1-1, lane9gs-2, timc9gs-4 |
| lane utilization | 58 % | 57.7 % placed, 58.7 % routed |  | 58.0 % placed, 59.6 % after hold repair | | checks-3, signoff-lane-3, checks-9gs-3 |
| lane aspect (height to width) | 1:2 | 44.820 x 87.048 um |  | 44.820 x 87.048 um | | lane-placed-3, checks-9gs-3 |
| channels between lanes | <= 12 um |  | 11.88 um | | 11.88 um | checks-eco1-1, checks-9gs-3 |
| throughput | 8 samples per cycle |  | 8 | | 8 (testbench at 0.888 ns) | testbench, `test=workload` |
| latency, input port to DAC port | <= 11 cycles |  | 10 | | 10 | testbench, every run |
| scan shift through every chain | every chain | 2 chains | 12 chains (the 12 registers of the ECO on none) | 2 chains | 12 chains, every register but the 20 reset synchronizer flops on one | checks-eco1-1, checks-9gs-3 |
| coverage, lines and branches | 90 % | 100 %, 95.5 % (release 1.0's bench) | 98.5 %, 98.1 % (release 1.3's bench; 98.5 %, 98.1 % with 1.1's) | 100 %, 95.5 % | 98.5 %, 98.1 % | release-7 (1.1's bench: signoff-eco1-1) |
| mutants, all and control (own bench alone) | 85 %, 70 % | 93.3 %, 80 % (release 1.0's bench) | 93.3 %, 95 % (release 1.3's bench) | 93.3 %, 80 % (100 %, 95 % with the lane's bench) | 93.3 %, 95 % | release-7, cm3-lane_9gs (bench-phase-1) |
| ECO: cells added, removed, resized, moved; nets rerouted | at most 220, 100, 0, 0; 650 (the ECO level's goals) |  | 192, 96, 0, 0; 608 |  |  | signoff-eco1-1 |
| drop-in: outline, pin places and order, SRAM placement and supply pins equal to release 1.1's | equal | | | equal | equal | checks-9gs-3, signoff-lane9gs-1, signoff-timc9gs-2 |

## Open

The 8 GS/s product keeps release 1.1's open points below. The Wollongong-TIMC Release Notes, section
3.3, give their causes.

- The top's clk_dac insertion is 344.0 ps with the flow's extraction and 349.97 ps with sign-off's,
  against 350 ps (checks-eco1-1).
- Flat hold inside the lanes at the coefficient swap is +6.7 ps at FF (checks-eco1-1).
- Two edges of the lane's global route are over the adjusted capacity (signoff-lane-3).
- The netlist patch has 192 cells against the plan's estimate of under a hundred (timc-eco1-1).
- The 12 registers of the ECO are on no scan chain, and the stuck-at faults that only they control
  or observe are neither covered nor counted. The Wollongong-TIMC Integration Notes, section 12,
  list them.

The 9 GS/s grade keeps the points below (Release Notes, sections 4.2, 5.3 and 6.3).

- Sign-off's top figure reads the scan-out ports up to 41.7 ps kinder than flat timing, because
  the timers place the port budget's reference apart on the lanes' views. Flat timing closes them
  at +27.3 ps, and inside the lanes the levels read at most 19.9 ps (setup) and 14.9 ps (hold)
  kinder than flat (grade-levels-1).
- The lane's global route leaves 3 edges over the adjusted capacity and the top's 2, all with free
  tracks, and detailed routing ends with no violation at either level.
- The lane stands at 59.6 % after hold repair, 0.9 points over release 1.1, with 449 hold buffers
  against 426 (lane9gs-2).
- The leakage recovery's guards bind the tap update, whose paths from the lanes' `acc_data` into
  the engine keep 45 ps in flat timing. The top's third pass still left some of them under that
  guard after its tenth round, so it was given back whole and the stage stopped after three passes.
  The top keeps 626 SLVT cells: 271 on clock networks, 237 on paths held at their guard in the
  top's own timing on the lane's views, 71 on lane-pin paths, 30 in flat timing and 17 on SRAM
  paths (recovery-1).

Both products share the testbench's open points:

- The bench's twelve runs take 58 to 66 s together, against sign-off's guidance of 40 s, since the
  sweep run covers four phases (bench-phase-1).
- Mutants that the testbench's notes trace as unable to change an output survive. At the tops these
  are the `qtr_enable` reset value, the unreset first stage of a ring synchronizer and the `DECIDE`
  match for `window_offset`. At the lane, the top bench alone (which binds at a release) leaves six,
  as it did on release 1.1's lane: the clock-gate enables of the FIR and the shadow write, which
  the lane's own bench catches, and the shadow write without `coef_write`, which no port shows
  (bench-phase-1, release-7).

## Building and testing

`make ci` is the test command that CI runs through `.ci/run`. It runs the reference model's
self-test, the sign-off command's lock, design, bench, coverage and mutant checks on `lane`, `timc`
and the ECO's top `timc_eco1` (the last with release 1.3's corrected bench, whose sweep run covers
four phases), and its lock and design checks on `lane_9gs` and `timc_9gs`. It runs
the lane flow of both products through global placement with its checks for unconstrained
endpoints, unmatched constraints, illegal macros and open supplies, the equivalence proof of the
1.1 lane's netlist against the RTL, the floorplan and scan checker, and the sign-off command's early
checks on all four levels. The grade's top is checked early on a netlist synthesized against the 1.1
lane's view, since CI builds no layout of the grade's lane. The sign-off checks run in two streams
beside the flow, and the run ends with a line `N passed, N failed` (931 s in ci-10).

`make signoff THREADS=8 RELEASE=1 RUN=name` builds both products side by side, each in folders of
its own under `build/`. Release 1.1 rebuilds release 1.0 to GDS and applies the ECO to the routed
top. `make bench-src` applies the bench patches of `patches/` to release 1.1's patched bench, in
`build/bench/src`, which `timc_eco1`, `lane_9gs` and `timc_9gs` build; `lane` and `timc` keep the
bench of `tb/`. The grade builds `lane_9gs` and `timc_9gs` from release 1.1's sources with clk_dac at 888 ps,
and `make recovery` then recovers their leakage on the routed layouts into
`build/lane_9gs/recovered` and `build/timc_9gs/recovered`, which the grade's sign-off, own checks
and hand-off read.
The sign-off command then runs on `lane`, `timc`, `timc_eco1`, `lane_9gs` and `timc_9gs`, one run at
a time, with the release bars, and the own checks and the cross-ratio and idle report run on each
product's top (`make checks ECO=1`, `make checks GRADE=1`, `make report`, into `build/checks-eco1`,
`build/checks-9gs`, `doc/cross_ratio.rst` and `doc/cross_ratio_9gs.rst`). `RECORD=1` writes the
figures into `runs/signoff.csv`. `make handoff RUN=name` collects each product's views, constraints
and reports into `build/handoff/8gs` and `build/handoff/9gs`, each with a manifest of checksums, as
the Wollongong-TIMC Integration Notes, sections 2 and 13, describe.

Other targets are `make final-LEVEL` and `make abstract-LEVEL` for `lane`, `timc`, `lane_9gs` and
`timc_9gs`, `make grade-first` (release 1.1 timed at the grade's period), `make grade-levels` (each
grade level against the flat design on the same endpoints, on the built grade layouts), `make
checks`, `make report RUN=name`, `make pictures`, and for the recovery `make recovery-probe` (its
final check on the lane with three cells forced to RVT, which must fail), `make recovery-figures
RUN=name` (threshold shares, leakage and the lane's picture) and `make recovery-power` (sign-off's
power check before and after the recovery at TT and SS). `python3 model/self_test.py` runs the reference model's
self-test, and `python3 model/make_vectors.py` regenerates the test vectors in `tests/cases`.

The project needs the sign-off command `signoff`, the synthesis, place-and-route, simulation and
equivalence tools named in `tools/README.rst` with their versions and the steps that each one runs,
OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Verilator, GNU patch, flock, and Python 3
with NumPy. Make `build/` a link to a folder with room for the layouts before the first run.

## Contents

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL of release 1.0, locked: `timc_pkg`, the lane in `rtl/lane`, the top's units in `rtl/top`, wrappers in `rtl/common` |
| `eco/` | release 1.1: the patches on the RTL and the testbench, applied in name order, from which the 9 GS/s grade is built as well |
| `patches/` | release 1.3: the bench patch applied after those of `eco/`, and the deliberate test bug of the sign-off levels' fault |
| `macros/` | behavioural models of the kit's SRAM macros |
| `tb/` | the self-checking top-level testbench of release 1.0, locked |
| `model/` | the bit-exact reference model, its self-test, and the vector generator |
| `tests/cases/` | vectors generated by the model |
| `constraints/` | SDC by level and mode (`func`, `shift`), with clk_dac's period taken from `CLK_DAC_PERIOD` |
| `flow/` | floorplan, power grid, scan, clock and repair hooks by level, including the grade's `lane_9gs` and `timc_9gs`, and the ECO's layout steps in `flow/eco` |
| `tools/` | the make include and scripts that call the team's tools |
| `designs/`, `signoff/` | sign-off configuration and the specification's limits of every level, the ECO's frozen table (generated), open items |
| `scripts/` | the project's own checks, the floorplan checker, the power source generator, the ECO's netlist patch and its frozen table |
| `doc/` | specification, interface and register map, integration notes, release notes, the generated cross-ratio and idle report, design review |
| `runs/` | run table, run records and layout pictures |
