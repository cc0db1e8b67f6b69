# TFM upstream time-frequency interference mapper

`tfm` finds interference in the eight 96 MHz OFDMA upstream channels of a
DOCSIS 4.0 receiver. It takes FFT bins on a valid/ready link, grades each of
the 240 minislots of a channel against its own statistics, keeps 64 symbols of
levels, labels 8-connected regions, classifies them as ingress, impulse or
burst noise, and sends per-minislot erase bits and class codes to the profile
manager. Two labeling engines serve four channels each, so each channel's
mask is refreshed every four symbols. The block is implemented flat in ASAP7
at 1.0625 GHz (941 ps) with 20 SRAM macros, by the project's own Yosys and
OpenROAD flow, in a die of 226.044 x 145.800 um that holds the closed base
revision's cells at 50% utilization. Two revisions are delivered: `base`, and
`predict`, which adds periodic-impulse prediction by ECO in the same outline,
pins, macros and supply straps.

![Routed layout of the base revision](runs/last-cell-signoff.png)

## 1. Targets

The table gives each target against the measured result of each revision,
from run `last-cell-signoff` (commit `6a9ba0c`, `runs/last-cell-signoff.rst`),
which built both revisions from an empty build folder. Figures marked (e)
rest on the SRAMs' typical-only timing and power views and are estimates.

| Target                                  | Limit              | `base`                              | `predict`                          |
|-----------------------------------------|--------------------|-------------------------------------|------------------------------------|
| Logic cells at synthesis (`signoff`'s count) | about 46,000 and 50,000; ceilings 92,000 and 100,000 | 43,957 | 48,712 |
| Die area, aspect ratio                  | 32,550 to 33,150 um2, 1.55 to 1.65 | 32,957 um2, 1.550  | the base's (0 pin differences)     |
| Pins on their sides, signals on M1 to M7 | as planned        | pass                                | pass                               |
| Refresh cycles per symbol               | at most 22,246     | 13,439 (bench `workload`)           | 13,439                             |
| Testbench runs on RTL                   | all pass           | 11 of 11                            | 12 of 12                           |
| Gate-level runs (synthesized, final)    | all pass           | 11 of 11, 11 of 11                  | 12 of 12, 12 of 12                 |
| Line and branch coverage                | 90%, 90%           | 99.6%, 98.8%                        | 99.3%, 98.2%                       |
| Mutants caught (all, control)           | 85%, 70%           | 96.7%, 95% (survivors listed)       | 93.3%, 95% (survivors listed; one proved equivalent) |
| Setup WNS at SS, `func` / `shift`       | 0 ps               | +30.3 / +59.7 ps (e)                | +9.9 / +9.9 ps (e)                 |
| Hold WNS at FF, `func` / `shift`        | 0 ps               | +6.4 / +6.4 ps                      | +6.2 / +6.2 ps                     |
| Port budgets and port skew (`signoff`)  | SDC, locked limits | pass (21.3 ps of 47.1 ps)           | pass (22.0 ps of 47.1 ps)          |
| Clock insertion, skew at SS, final database (own script) | 350 ps, 80 ps | 306.3 ps, 45.5 ps      | 313.8 ps, 61.2 ps                  |
| Clock insertion, skew, clock-tree database (placement estimate) | 350 ps, 80 ps | 318.4 ps, 32.5 ps | 325.7 ps, 52.6 ps             |
| Clock-pin slew at TT (`signoff`)        | 60 ps              | 37.7 ps                             | 46.4 ps                            |
| Slew and capacitance                    | Liberty and SDC    | pass (no fanout limit is set)       | pass                               |
| Utilization (ECO database)              | 48% to 52%; `predict` 52% to 56% | 49.5%                 | 54.5%                              |
| Region densities                        | at most 65%; classifier 45% at base | 46.2% to 60.6%, classifier 32.9% | 46.3% to 61.5%, classifier 58.5% |
| Classifier region                       | at least 2,450 um2 | 2,468 um2                           | 2,468 um2                          |
| SLVT share                              | at most 35%        | 1.3%                                | 1.0%                               |
| Static IR drop per rail                 | at most 3%         | 2.00% VDD, 2.26% VSS (e)            | 1.99%, 2.27% (e)                   |
| Router violations; DRC                  | none; clean        | 0; pass on the 69 of 345 windows that `signoff` draws, rules that stock blocks break not judged | 0; pass, the same way |
| LVS                                     | clean              | pass (metal and vias traced to cell pins; the kit has no device deck) | pass, the same way |
| Equivalence, RTL proof                  | clean              | pass, in `func` (`scan_en` and `test_mode` at 0) | pass, the same way |
| Scan shift through every chain          | every chain        | 16 of 16                            | 16 of 16                           |
| Control outputs known after reset       | none unknown       | pass                                | pass (patched RTL)                |
| Abstract routable at chip level         | every pin, 0 violations | 257 of 257 pins, 0             | 257 of 257 pins, 0                            |
| Power on the workload at TT (`signoff`) | a figure           | 97.3 mW (e)                         | 97.6 mW (e)                        |

## 2. Status

Both revisions give `SIGNOFF PASS` from `signoff run signoff/tfm.toml`
(28 checks) and `signoff run signoff/tfm_predict.toml` (29 checks), and
every project check passes on both, so **both revisions are signed off**
in run `last-cell-signoff`. `signoff/pending` is empty. The outline and
pins equal those of release 2.0 (0 differences against its floorplan
database, built again from its tag).

RTL freeze was declared at commit `0be38c7`. Two RTL changes followed,
each in the RTL that both revisions share. Commit `2a7627a` gave each
engine's readout maps a clock gate of their own (run `clean-signoff`).
Commit `22376c4` makes the feature-table read of a pass's last cell take
the cell's label (run `last-cell-signoff`), and testbench run `last_cell`
checks it. Both revisions were laid out again from synthesis for that
change, so no metal-change script applies to them.

Both revisions build their clock tree with one script. The tree rules
that the prediction revision had by patch (clock gates split at the band
boundary, delay chains started beside their trunk buffer) moved into the
base flow in commit `1422847`, when the base's own tree read 351.3 ps at
the placement estimate with the mended engine. The retired patch stays
in `eco/retired/50-clock.patch`, outside the build and CI. It applies at
commit `22376c4`.

**Release 2.0** is the commit that the tag `release-2.0` names, with the
figures of run `outline-signoff`, checked again in run
`release-signoff` (`runs/release-signoff.rst`). It carries the last-cell
labeling fault. No release has been made since, and the figures of run
`last-cell-signoff` are in `runs/signoff.csv`, so `signoff run
--release` compares with them. Release 1.2 (commit `ccebf5c`, tag
`release-1.2`) stays buildable from its tag, but its sign-off now fails
the lock check, since the locked die area changed.

Open items:

- The ECO's first repair round still removes every wire and routes the
  block again (37 and 39 minutes of the two ECO stages in run
  `last-cell-signoff`). Three trials of a partial reroute stopped (run
  `eco-reroute`), so a later metal-only change cannot be served by this
  flow yet.
- The run records made before run `outline-signoff` keep their small
  track usage pictures of 4.32 um tiles, since their builds are gone.

Margins to watch: the prediction revision's setup slack at SS is +9.9
ps in both modes, on the register crossing from `u_regs.held_address[1]`
to `persist_delta[5]`, and its final skew is 61.2 ps of 80 ps. The
classifier region leaves 18 um2 over its floor, so the statistics pair
channels and the ingest region cannot grow.

## 3. Project Checks

`signoff` judges the block. The requirements' targets that it does not
measure are judged by the project's own scripts, which `make signoff`
runs after it. Each self-test below feeds its check a bad input and
passes only when the check fails. The clock report has no self-test and
has failed on real misses (runs `closure-signoff`, `wide-clock-signoff`
and `clock-eco-signoff`).

| Check                                   | Script                            | Self-test                                  |
|-----------------------------------------|-----------------------------------|--------------------------------------------|
| Clock insertion and skew at SS          | `scripts/clock_report.tcl`        | none (real misses above)                   |
| Utilization band and region densities   | `scripts/check_utilization.tcl`   | `make check-utilization-selftest` (below the band, above it with the classifier region overfilled, unrouted) |
| SLVT share                              | `scripts/vt_share.tcl`            | `make vt-share-selftest`                   |
| Scan shift through every chain          | `tb/tfm_scan_tb.v` (`make scan-shift`) | `make scan-shift-selftest`            |
| No control output unknown after reset (Icarus, four-state) | `tb/tfm_reset_x_tb.v` (`make four-state`) | `make four-state-selftest` |
| Floorplan, scan and settings            | `scripts/check_floorplan.tcl`     | `make check-floorplan-selftest` (a bank turned, a pin beside a keep-out) |
| Each history bank on its own engine     | `scripts/check_history_tiles.tcl` | `make check-history-tiles-selftest`        |
| Prediction floorplan equal to the base  | `eco/predict_floorplan.tcl`       | `make predict-floorplan-selftest`          |
| Pin-by-pin comparison of the revisions  | `scripts/compare_pins.py` (`make compare-pins`) | `make compare-pins-selftest` (one pin moved) |
| Abstract LEF routable at chip level     | `scripts/check_lef_access.tcl` (`make check-lef-access`) | `make check-lef-access-selftest` (cover abstract) |
| Hold buffers by class (a report)        | `scripts/hold_buffers.tcl` (`make hold-buffers`) | none; it stops when it finds no hold buffer |
| Prediction distance counter saturates at 64 (design review, P1) | `eco/proof/p1_saturation.sby` (`make predict-p1-proof`) | the same target, on a copy whose load is truncated |

The SDC sets no slew limit on clock paths (no `set_max_transition
-clock_path`), so the project has no clock-pin slew script, and
`signoff`'s clocks check judges clock-pin slew. The design is flat, so
flat timing across a hierarchy does not apply.

## 4. Repository

The folders are listed below.

| Folder         | Content                                                          |
|----------------|------------------------------------------------------------------|
| `rtl/`         | SystemVerilog RTL of the base revision, one module per file      |
| `macros/`      | Behavioral models of the four ASAP7 fake SRAM macros             |
| `tb/`          | Self-checking top-level testbench                                |
| `model/`       | Reference model and the generator of the test cases              |
| `tests/cases/` | Generated command and expected-mask files of each testbench run (`predict/` for the prediction revision) |
| `constraints/` | SDC of the `func` and `shift` modes                              |
| `flow/`        | Synthesis, floorplan, power grid, placement, scan, clock tree, routing, ECO and view scripts |
| `eco/`         | The prediction revision: patches, design file, floorplan stage and make rules (`eco/retired/` holds a patch that make no longer applies) |
| `scripts/`     | The project's own checks of targets that `signoff` does not measure |
| `signoff/`     | Sign-off configurations, locked limits and the list of open items |
| `doc/`         | Specification, interface datasheet, unit interfaces, verification plan, design review, integration notes |
| `runs/`        | Table of runs and a record of each run that decided something    |

## 5. Tools

The project needs the tools of the `chip` machine image: Yosys 0.69 with
`read_slang`, SymbiYosys with the Yices solver, OpenROAD 26Q2 with
OpenSTA, Verilator 5.046, Icarus Verilog 13, KLayout 0.30, Python 3.11,
the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME` (the flow
stops when it is unset; `.ci/run` sets it to `/opt/orfs/flow` then), and
the machine's sign-off command `signoff`.

## 6. Commands

The test command is `.ci/run`, which runs `make model-test cases four-state
function predict-cases predict-bench predict-mutant-proof predict-p1-proof place early
check-floorplan check-floorplan-selftest check-history-tiles
check-history-tiles-selftest`, prints the time of each step and a pass and
fail count. `make place` runs beside the steps before it, which share no
file with it. It passed 14 of 14 steps in a clean clone of commit
`a1a5f83` with an empty HOME and no `FLOW_HOME`, in 747 s on this machine
with nothing else running (20-minute target). The slowest steps were
`function` (278 s, mutants) and `predict-mutant-proof` (276 s), and
placement ended 671 s after the start. Run one after the other at commit
`6a9ba0c`, the same steps took 1,208 s. A failing background placement
has not been exercised. The main make targets are listed below.

| Command                | Effect                                                          |
|------------------------|-----------------------------------------------------------------|
| `make bench`           | `signoff` lock, design and bench checks                         |
| `make function`        | the same with coverage and mutants                              |
| `make model-test`      | unit checks of the reference model                              |
| `make cases`           | regenerates the test cases and compares them with the committed ones |
| `make place`           | synthesis, floorplan, power grid, placement and scan stitch     |
| `make early`           | `signoff run --early` on the placed database                    |
| `make views`           | every stage of the base revision to GDS and the hand-off views  |
| `make signoff-base`    | `make views`, then `signoff` and the project's own scripts (`SIGNOFF_ARGS=--record` adds its figures to `runs/signoff.csv`) |
| `make predict`         | the prediction revision by ECO in the base floorplan, to GDS and views |
| `make predict-signoff` | `signoff run signoff/tfm_predict.toml` and the project's scripts on the prediction databases |
| `make signoff-base SIGNOFF_ARGS=--release` | the release run: `signoff`'s release bars, which compare every figure with `runs/signoff.csv` (`make predict-signoff` takes the same) |
| `make signoff`         | `make signoff-base`, then `make predict-signoff`, each to its own verdict (about 2.5 hours with the revisions' stages side by side in run `last-cell-signoff`) |
| `make record-figures RUN=NAME` | layout pictures, track usage maps and worst paths of both revisions into `runs/` |
| `make hold-buffers`    | hold buffers by mode, endpoint kind and clock relation (`make predict-hold-buffers` for the prediction revision) |
| `make predict-mutant-proof` | miter proof that the surviving prediction mutant (the classifier's `engine_part` reset value) is equivalent under the block's reset |
| `make predict-p1-proof` | proof that the prediction distance counter holds the distance from the last event saturated at 64 |

`build/` is a link to a folder outside the checkout, made by hand, so that a
clean checkout starts empty.
