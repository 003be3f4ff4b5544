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

**Release 1.1: signed off.** Release 1.1 is commit 6f161b4. A clean clone of it rebuilt release 1.0
to GDS and views, applied the release 1.1 ECO to the routed 1.0 top, ran the sign-off command with the
release bars at all three levels (`lane`, `timc` and the ECO's top, `timc_eco1`), the ten own checks
on the ECO's top and the report, and collected the hand-off (`make signoff THREADS=8 RELEASE=1
RUN=release-4` and `make handoff RUN=release-4`, run release-4): SIGNOFF PASS at every level and all
ten own checks pass. The earlier clean run of f7e50af (release-3) passed every sign-off and check
too and stopped at the report, whose fix is 6f161b4. `signoff/pending` is empty. Release 1.0 stays
buildable from its own commit, 9042445.

What changed since 1.0:

- **Coefficient swap held to a muted slot.** `MODE` bit 1, `SWAP_IN_MUTE` (reset 0), holds every
  swap until no capture, replay or update runs and then pulses it in the first clk_dac cycle after
  ten cycles of `in_valid` low, so that a TDD burst is corrected with one set throughout. While a
  swap is held, captures are ignored and counted, commits and loads wait behind it without blocking
  stores, and the swap clears the sweep as it takes effect. `STATUS` bit 3 shows a swap waiting,
  and `ID` reads 0x7C02. With the bit clear the block behaves exactly as 1.0. The Wollongong-TIMC
  Specification, section 4.6, and the Interface and Register Map, sections 7 to 10, give the rules.
- **A functional ECO, not a new layout.** The RTL and bench changes are patches in `eco/` on the
  frozen 1.0 sources. The patched top is synthesized, its changed cones are patched into the routed
  1.0 netlist, and only the new cells are placed and routed (run timc-eco1-1): 192 cells added, 96
  removed, none moved, 608 nets rerouted. The lanes, SRAMs, outline, pins, power grid and clock
  trees are 1.0's; the level `timc_eco1` checks that against the 1.0 database.
- **For integration**, the boundary is unchanged and the register map changed
  (`doc/integration.rst`, section 12).

Closed in this release: the held swap and its review findings (doc/design_review.rst, ECO-1 to
ECO-7), the release 1.0 review's points (RR-1 to RR-5: DRC coverage stated, cell counts defined,
unannotated drivers failing the clock check, the insertion rise traced, the swap group timed before
and after the ECO). Open: the top's clk_dac insertion, 344.0 ps against 350 ps with the flow's
extraction and 349.97 ps with sign-off's (timc-insertion-1 traces it to the lanes' views; recovery
needs a new layout); flat hold inside the lanes at the coefficient swap (+6.7 ps at FF); two edges
of the lane's global route over the adjusted capacity; the netlist patch's size (192 cells against
the plan's estimate of under a hundred, the read-data mux being copied rather than corrected); the
12 new registers off the scan chains, with the stuck-at faults only they control or observe not
covered and not counted.

**Release 1.0** (commit 9042445, run release-2) was signed off at both levels with the release bars
and all ten own checks, and its hand-off is described in its run record.

**RTL freeze.** The 1.0 RTL (`rtl/`, with the SRAM models in `macros/`) was frozen in run
rtl-freeze-1 and is locked; release 1.1 changes it only through the patches in `eco/`. One change
was made to it before 1.0, with a report as its reason: clock gates on the capture's control and on
the register file, which the muted-power breakdown of run timc-mute-1 found clocked in mute for no
functional reason.

## Targets and results

The specification's targets are compared below with the latest measured figures. Each figure names
the run that gave it; the run records are in `runs/`. The top's figures are those of release 1.1,
the ECO's top, unless a 1.0 run is named. Figures of the top rest on the lane's timing views and on
typical-only SRAM views, so they are estimates.

| Target | Limit | Lane | Top | Run |
|---|---|---|---|---|
| setup, func and shift, SS and FF, extracted, 5% OCV | slack >= 0 | +94.2 ps (func, SS) | +54.0 ps (func, SS) | signoff-lane-3, signoff-eco1-1 |
| hold, every mode and corner | slack >= 0 | +13.6 ps (FF) | +10.2 ps (FF) | signoff-lane-3, signoff-eco1-1 |
| flat timing, all four lanes with their parasitics, every endpoint | slack >= 0 | | setup +27.5 ps (func, SS), hold +6.7 ps (FF, inside a lane) | checks-eco1-1 |
| lane timing views against flat timing | within the least slack at a lane pin | at most 5.9 ps too kind | | checks-eco1-1 |
| die area | 4,000 um2 lane, 50,000 um2 top | 3,901.5 um2 | 49,858 um2 | signoff-lane-3, signoff-eco1-1 |
| skew within a domain | 100 ps lane, 80 ps top | 8.9 ps (clk_dac) | 30.5 ps (clk_dac) | checks-3, checks-eco1-1 |
| clk_dac insertion delay | 595 ps lane, 350 ps top | 167.4 ps (331.0 ps from the top's port) | 344.0 ps (349.97 ps with sign-off's extraction) | checks-eco1-1 |
| divided clock insertion delay | 714 ps lane, 420 ps top | 174.8 ps (320.2 ps from the top's port) | 337.3 ps (clk_qtr) | checks-eco1-1 |
| offset between the synchronous clocks at each lane's flops | planned under 40 ps | | 11.5 ps at SS, 15.0 ps at FF | checks-eco1-1 |
| clock slew at TT | 60 ps | 28.8 ps | 33.4 ps | signoff-lane-3, signoff-eco1-1 |
| SLVT share of cells | <= 28 % | 3.65 % | 4.18 % (3.86 % of the whole design) | checks-eco1-1 |
| muted standard-cell power | <= 15 % of full load | 0.6 % | 18.1 % of its own (4.0 % of the whole design) | checks-eco1-1 |
| power at full load (TT, sustained window) | | 6.78 mW | 68.9 mW with lanes and SRAMs | signoff-lane-3, signoff-eco1-1 |
| static IR drop at full load | 0.5 % lane, 2.5 % top | 0.132 % | 1.46 % | signoff-lane-3, signoff-eco1-1 |
| DRC | no violation beyond the rules that stock blocks break | 0 on 36 of 45 windows, 13,843 markers in 7 stock rules | 0; 107,282 markers in stock rules (107,166 on 1.0, on 106 of 528 windows) | signoff-lane-3, signoff-eco1-1, release-review-1 |
| LVS as sign-off runs it: GDS against the database, shorts and opens, with no device extraction | clean | clean | clean | signoff-lane-3, signoff-eco1-1 |
| global route overflow for detailed routing | 0 | 2 edges over the adjusted capacity (free tracks) | 1 edge (1.0's route; the ECO's incremental route left no violation) | signoff-lane-3, signoff-timc-5, timc-eco1-1 |
| lane utilization | 58 % | 57.7 % placed, 58.7 % routed | | checks-3, signoff-lane-3 |
| lane aspect (height to width) | 1:2 | 44.820 x 87.048 um | | lane-placed-3 |
| channels between lanes | <= 12 um | | 11.88 um | checks-eco1-1 |
| throughput | 8 samples per cycle | | 8 | testbench, `test=workload` |
| latency, input port to DAC port | <= 11 cycles | | 10 | testbench, every run |
| scan shift through every chain | every chain | 2 chains | 12 chains (the 12 registers of the ECO on none) | checks-eco1-1 |
| coverage, lines and branches | 90 % | 100 %, 95.5 % | 98.5 %, 98.1 % (patched RTL, 1.1 bench) | signoff-lane-3, signoff-eco1-1 |
| mutants, all and control (own bench alone) | 85 %, 70 % | 93.3 %, 80 % (100 %, 95 % with the lane's bench) | 93.3 %, 95 % | signoff-lane-3, signoff-eco1-1 |
| ECO: cells added, removed, resized, moved; nets rerouted | at most 220, 100, 0, 0; 650 (the ECO level's goals) | | 192, 96, 0, 0; 608 | signoff-eco1-1 |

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

The narrowest margins are the top's clk_dac insertion at SS (344.0 ps against 350 ps with the
flow's extraction, 349.97 ps with sign-off's), hold at FF at the top (+10.2 ps, on a scan input of
the register file) and hold inside the lanes in flat timing (+6.7 ps at FF, on the lanes'
shadow-to-active coefficient paths, where the top brings clk_qtr to the lanes' pins 12 to 13 ps
before clk_dac). The ECO changed none of them (checks-eco1-1).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's self-test, the sign-off command's lock, design, bench, coverage and
mutant checks on both levels and on the ECO's level (after `make eco-src` applies the patches), the lane flow from RTL
through global placement with its checks for unconstrained endpoints, unmatched constraints, illegal
macros and open supplies, the equivalence proof of that netlist against the RTL, the floorplan and
scan checker, and the sign-off command's early checks on both levels. It ends with a line
`N passed, N failed`. `make signoff` rebuilds both levels of 1.0 to GDS, runs the sign-off command on the
lane and then on the top, applies the release 1.1 ECO to the routed top (`make eco-src synth-eco eco-patch
eco-layout eco-views eco-report`: the patched sources, their synthesis, the netlist patch, the layout stage
and its views and report, all under `build/eco`), runs the sign-off command on the ECO's top
(`signoff/timc_eco1.toml`), and runs the project's own checks on the ECO's top (`make checks ECO=1`, into
`build/checks-eco1`; without `ECO=1` they take the 1.0 top: floorplan, utilization and channel widths of
both placed levels, scan shift through every chain, four-state reset simulation, SLVT share, clock insertion and skew with the cross-ratio report,
flat timing across the hierarchy in both modes at SS and FF, the lane's timing views against flat timing, and the muted power ratio), and
then writes the cross-ratio and idle report `doc/cross_ratio.rst` on the ECO's top (`make report ECO=1 RUN=name`). `RELEASE=1` runs the sign-off
with the release bars, and `RECORD=1` writes its figures into `runs/signoff.csv`. `make handoff RUN=name` then collects
the release 1.1 top's views, the 1.0 lane's views, the constraints and the reports of that rebuild for chip integration into `build/handoff/`, with a manifest of
checksums (`doc/integration.rst` describes them). Other targets are `make final-lane`, `make abstract-lane`,
`make final-timc`, `make abstract-timc` and `make pictures`. `python3 model/self_test.py` runs the reference model's
self-test, and `python3 model/make_vectors.py` regenerates the test vectors in `tests/cases`.

The project needs these installed tools: the sign-off command `signoff`, which judges every level;
the synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`, with
their versions and the steps that each one runs; OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform; Verilator; GNU patch; and Python 3 with NumPy. Make `build/` a link to a folder with room for the
layouts before the first run.

## Contents

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL of release 1.0, locked: `timc_pkg`, the lane in `rtl/lane`, the top's units in `rtl/top`, wrappers in `rtl/common` |
| `eco/` | release 1.1: the patches on the RTL and the testbench, applied in name order |
| `macros/` | behavioural models of the kit's SRAM macros |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model, its self-test, and the vector generator |
| `tests/cases/` | vectors generated by the model |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | floorplan, power grid, scan, clock and repair hooks by level; the ECO's layout steps in `flow/eco` |
| `tools/` | the make include and scripts that call the team's tools |
| `designs/`, `signoff/` | sign-off configuration of both levels and of the ECO's top, the specification's limits, the ECO's frozen table (generated), open items |
| `scripts/` | the project's own checks, the floorplan checker, the power source generator, the ECO's netlist patch and its frozen table |
| `doc/` | specification, interface and register map, integration notes, the generated cross-ratio and idle report, design review |
| `runs/` | run table, run records and layout pictures |
