# TFM upstream time-frequency interference mapper

`tfm` finds interference in the eight 96 MHz OFDMA upstream channels of a
DOCSIS 4.0 receiver. It takes FFT bins on a valid/ready link, grades each of
the 240 minislots of a channel against its own statistics, keeps 64 symbols of
levels, labels 8-connected regions, classifies them as ingress, impulse or
burst noise, and sends per-minislot erase bits and class codes to the profile
manager. The block is implemented flat in ASAP7 at 1.0625 GHz (941 ps), with
20 SRAM macros at its two engines, by the project's own Yosys and OpenROAD
flow, in a die of 231.336 x 146.340 um fixed at RTL freeze. Two revisions
are delivered: `base`, and `predict`, which adds periodic-impulse
prediction by ECO in the same outline, pins, macros and supply straps.

![Routed layout of the base revision](runs/wide-clock-signoff.png)

## Status

RTL freeze was declared at commit `0be38c7`. One RTL change followed, in
commit `2a7627a`: each engine's readout maps got a clock gate of their
own, since run `clean-signoff` showed engine 0's gated tree spanning the
core to reach them. The figures below come from run `rebuild-signoff`
(`runs/rebuild-signoff.rst`): `make signoff SIGNOFF_ARGS=--record` in a
clean checkout of commit `389668a` with an empty build folder, so every
stage of both revisions was built from the committed files. It gave the
same figures as run `split-clock-signoff` (`runs/split-clock-signoff.rst`),
whose records are release 1.1: the same `runs/signoff.csv`, identical
netlists, DEF, Liberty and LEF views, SPEF equal apart from its date line,
and GDS equal by KLayout's layout comparison. `runs/signoff.csv` is the
file that the run wrote for both revisions.

- **Base revision: `SIGNOFF PASS`** from `signoff run signoff/tfm.toml`,
  with 28 checks passed and none open.
- **Prediction revision: `SIGNOFF PASS`** from `signoff run
  signoff/tfm_predict.toml`, with 29 checks passed, its `frozen` check
  among them, and none open.

The prediction revision now meets clock insertion on both of its
databases: 325.4 ps and 33.7 ps of skew on the clock-tree database at
the placement estimate (384.5 ps in run `clock-eco-signoff`), and
314.9 ps and 44.9 ps of skew on the final database. Its clock-tree stage
runs a patched copy of the base's script (`eco/50-clock.patch`), which
splits a clock gate with registers in both bands into one cell for each
band and starts each delay chain beside its trunk buffer. The revision's
hold buffers fell from 3,892 to 2,620.

The one project target missed is utilization, on both revisions: base
46.7% against 48% to 52%, prediction 51.0% against 52% to 56%. It stands
in `signoff/pending` with its cause. The locked outline was derived from
7,353 um2 of cells, and the base now needs 6,879 um2. No attempt was
made, because the requirements ask that every cell serve the function
and rule out logic added to reach a size, and the outline is locked.

Every other project check passes on both revisions: clock insertion and
skew on the clock-tree and final databases (base 339.7 ps and 332.2 ps,
prediction 325.4 ps and 314.9 ps), scan shift through all 16 chains,
four-state reset, SLVT share, region densities, the floorplan check, and
the pin-by-pin comparison (`runs/pin_comparison.rst`: outline and all
259 pins equal). Of the three mutants of the prediction revision that no
bench run catches, two are the base's survivors, and the third is proved
equivalent at the block (`make predict-mutant-proof`).

**Release 1.1 is commit `16d5a4b`** (tag `release-1.1`), the records of
run `split-clock-signoff`. `signoff run --release` passed there on both
configurations with nothing open (29 and 30 checks, the record check
included; `runs/split-clock-signoff.rst`, section 8). It replaces release
1.0 (commit `f94add7`, run `clock-eco-signoff`). Run `rebuild-signoff`
rebuilt the release's databases from an empty folder at commit `389668a`,
which differs from `16d5a4b` in one comment of `flow/open.tcl`, the
README and a run record; no new release was made for it. The utilization miss
stays listed. The requirements let a release go on past a target that
three attempts have missed, and this one had none, for the reason given
above, so the release rests on that reason. By the requirements'
definition **neither revision is signed off**, since the utilization
check fails on both.

## Targets

The table gives each target against the measured result of each revision
(run `rebuild-signoff`; the figures equal those of runs
`split-clock-signoff` and, for the base, `wide-clock-signoff`).

| Target                                  | Limit              | `base`                              | `predict`                          |
|-----------------------------------------|--------------------|-------------------------------------|------------------------------------|
| Logic cells at synthesis                | about 46,000 (`predict` at most 100,000) | 44,038            | 48,788                             |
| Die area, aspect ratio                  | 33,700 to 33,900 um2, 1.55 to 1.65 | 33,854 um2, 1.58   | the base's (0 pin differences)     |
| Refresh cycles per symbol               | at most 22,246     | 13,439 (bench `workload`)           | 13,439 (bench)                     |
| Testbench runs on RTL                   | all pass           | 10 of 10                            | 12 of 12                           |
| Gate-level runs (synthesized, final)    | all pass           | 10 of 10, 10 of 10                  | 12 of 12, 12 of 12                 |
| Line and branch coverage                | 90%, 90%           | 99.6%, 98.8%                        | 99.3%, 98.2%                       |
| Mutants caught (all, control)           | 85%, 70%           | 96.7%, 95% (survivors listed)       | 93.3%, 95% (survivors listed; one proved equivalent) |
| Setup WNS at SS, `func` / `shift`       | 0 ps               | +26.6 / +64.4 ps                    | +25.3 / +34.6 ps                   |
| Hold WNS at FF, `func` / `shift`        | 0 ps               | +5.7 / +5.7 ps                      | +7.7 / +7.7 ps                     |
| Clock insertion, skew (SS, own script), final database | 350 ps, 80 ps | 332.2 ps, 51.2 ps         | 314.9 ps, 44.9 ps                  |
| Clock insertion, skew, clock-tree database (estimate) | 350 ps, 80 ps | 339.7 ps, 36.5 ps          | 325.4 ps, 33.7 ps                  |
| Clock-pin slew at TT (`signoff`)        | 60 ps              | 48.0 ps                             | 39.4 ps                            |
| Slew, capacitance, fanout               | Liberty and SDC    | pass                                | pass                               |
| Utilization (ECO database)              | 48% to 52%; `predict` 52% to 56% | 46.7% (miss)          | 51.0% (miss)                       |
| Region densities                        | at most 65%        | 44.9% to 57.3%, classifier 30.4%    | 44.9% to 57.9%, classifier 53.8%   |
| Classifier region                       | at least 2,750 um2 | 2,803 um2                           | 2,803 um2                          |
| SLVT share                              | at most 35%        | 1.1%                                | 1.0%                               |
| Static IR drop per rail                 | at most 3%         | pass                                | pass                               |
| Router violations, DRC                  | none, clean        | 0, pass                             | 0, pass                            |
| LVS, equivalence, RTL proof             | clean              | pass                                | pass                               |
| Scan shift through every chain          | every chain        | 16 of 16                            | 16 of 16                           |
| Control outputs known after reset       | none unknown       | pass                                | pass (patched RTL)                 |
| Power on the workload (`signoff`)       | a figure           | 97.2 mW                             | 97.7 mW                            |

## Project checks

`signoff` judges the block. The requirements' targets that it does not
measure are judged by the project's own scripts, which `make signoff`
runs after it. Each has been seen to fail on a bad input, by the
self-test named beside it or, for the clock report, on a real miss.

| Check                                   | Script                            | Self-test                                  |
|-----------------------------------------|-----------------------------------|--------------------------------------------|
| Clock insertion and skew at SS          | `scripts/clock_report.tcl`        | fails on a real miss: the prediction tree of runs `closure-signoff`, `wide-clock-signoff` and `clock-eco-signoff` |
| Utilization band and region densities   | `scripts/check_utilization.tcl`   | `make check-utilization-selftest` (below, above, unrouted) |
| SLVT share                              | `scripts/vt_share.tcl`            | `make vt-share-selftest`                   |
| Scan shift through every chain          | `tb/tfm_scan_tb.v` (`make scan-shift`) | `make scan-shift-selftest`            |
| No control output unknown after reset (Icarus, four-state) | `tb/tfm_reset_x_tb.v` (`make four-state`) | `make four-state-selftest` |
| Floorplan, scan and settings            | `scripts/check_floorplan.tcl`     | `make check-floorplan-selftest`            |
| Each history bank on its own engine     | `scripts/check_history_tiles.tcl` | `make check-history-tiles-selftest`        |
| Prediction floorplan equal to the base  | `eco/predict_floorplan.tcl`       | `make predict-floorplan-selftest`          |
| Pin-by-pin comparison of the revisions  | `scripts/compare_pins.py` (`make compare-pins`) | a copy with one pin moved, by hand |
| Hold buffers by class (a report)        | `scripts/hold_buffers.tcl` (`make hold-buffers`) | fails when no hold buffer is found |

The SDC sets no slew limit on clock paths (no `set_max_transition
-clock_path`), so the project has no clock-pin slew script; `signoff`'s
clocks check judges clock-pin slew. The design is flat, so flat timing
across a hierarchy does not apply.

## Layout of the repository

| Folder         | Content                                                          |
|----------------|------------------------------------------------------------------|
| `rtl/`         | SystemVerilog RTL of the base revision, one module per file      |
| `macros/`      | Behavioral models of the four ASAP7 fake SRAM macros             |
| `tb/`          | Self-checking top-level testbench                                |
| `model/`       | Reference model and the generator of the test cases              |
| `tests/cases/` | Generated command and expected-mask files of each testbench run (`predict/` for the prediction revision) |
| `constraints/` | SDC of the `func` and `shift` modes                              |
| `flow/`        | Synthesis, floorplan, power grid, placement, scan, clock tree, routing, ECO and view scripts |
| `eco/`         | The prediction revision: patches, design file, floorplan stage and make rules |
| `scripts/`     | The project's own checks of targets that `signoff` does not measure |
| `signoff/`     | Sign-off configurations, locked limits and the list of open items |
| `doc/`         | Specification, interface datasheet, unit interfaces, verification plan, design review, integration notes |
| `runs/`        | Table of runs and a record of each run that decided something    |

## Tools

The project needs the tools of the `chip` machine image: Yosys 0.69 with
`read_slang`, SymbiYosys with the Yices solver, OpenROAD 26Q2 with OpenSTA, Verilator 5.046, Icarus Verilog 13,
KLayout 0.30, Python 3.11, the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, and the machine's sign-off command `signoff`. Only `SIGNOFF
PASS` from `signoff run signoff/tfm.toml` and `signoff run
signoff/tfm_predict.toml` counts as signed off.

## Commands

The test command is `.ci/run`, which runs `make model-test cases four-state
function predict-cases predict-bench predict-mutant-proof place early check-floorplan
check-floorplan-selftest check-history-tiles check-history-tiles-selftest`
and prints a pass and fail count. It takes about 15 minutes.

| Command                | Effect                                                          |
|------------------------|-----------------------------------------------------------------|
| `make bench`           | `signoff` lock, design and bench checks                         |
| `make function`        | the same with coverage and mutants                              |
| `make model-test`      | unit checks of the reference model                              |
| `make cases`           | regenerates the test cases and compares them with the committed ones |
| `make place`           | synthesis, floorplan, power grid, placement and scan stitch     |
| `make early`           | `signoff run --early` on the placed database                    |
| `make check-floorplan` | the project's floorplan, scan and settings check                |
| `make four-state`      | four-state reset check of the RTL in Icarus                     |
| `make scan-shift`      | shift simulation through every scan chain of a database         |
| `make hold-buffers`    | hold buffers by mode, endpoint kind and clock relation (`make predict-hold-buffers` for the prediction revision) |
| `make signoff-base`    | every stage of the base revision to GDS and the views, then `signoff` and the project's own scripts (about 100 minutes on 8 threads; `SIGNOFF_ARGS=--record` adds its figures to `runs/signoff.csv`) |
| `make predict-src`     | copies the frozen sources and applies the patches of `eco/`     |
| `make predict-cases`, `make predict-bench` | prediction cases and bench                  |
| `make predict-mutant-proof` | miter proof that the surviving prediction mutant (the classifier's `engine_part` reset value) gives the same outputs under the block's reset, and fails without it |
| `make predict`         | the prediction revision by ECO in the base floorplan, to GDS and views |
| `make predict-signoff` | `signoff run signoff/tfm_predict.toml` and the project's scripts on the prediction databases |
| `make signoff`         | `make signoff-base`, then `make predict-signoff`: both revisions, each to its own verdict |

`build/` is a link to a folder outside the checkout, made by hand, so that a
clean checkout starts empty.
