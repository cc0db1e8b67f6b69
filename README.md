# TFM upstream time-frequency interference mapper

`tfm` finds interference in the eight 96 MHz OFDMA upstream channels of a
DOCSIS 4.0 receiver. It takes FFT bins on a valid/ready link, grades each of
the 240 minislots of a channel against its own statistics, keeps 64 symbols of
levels, labels 8-connected regions, classifies them as ingress, impulse or
burst noise, and sends per-minislot erase bits and class codes to the profile
manager. The block is implemented flat in ASAP7 at 1.0625 GHz (941 ps), with
24 SRAM macros, by the project's own Yosys and OpenROAD flow.

![Placed layout](runs/place-two-engines.png)

## Status

The RTL, the testbench, the reference model and the flow through placement
are complete, and the placed design meets its setup target. The design is
**not signed off**: the clock tree, routing and the full `signoff` run are
still open, and every open item stands in `signoff/pending`. The design is
flat, so the flat-timing check across a hierarchy does not apply. Figures
below come from the run named in each row, on the RTL of commit `da672c8`.

| Target                                  | Limit              | Measured                          | Run                        |
|-----------------------------------------|--------------------|-----------------------------------|----------------------------|
| Logic cells at synthesis                | about 46,000       | 44,441 (`ENGINES` = 2)            | `runs/synthesis_trial.rst` |
| Refresh cycles per symbol               | at most 22,246     | 13,439 (53,756 over 4 symbols)    | bench `workload`           |
| Testbench runs on RTL                   | all pass           | 10 of 10, 12 s together           | `make function`            |
| Gate-level runs on the synthesized netlist | all pass        | 10 of 10 from 4 starts            | `signoff --only gatesim`   |
| Line and branch coverage                | 90%, 90%           | 99.6%, 98.8%                      | `make function`            |
| Mutants caught (all, control)           | 85%, 70%           | 96.7%, 95%                        | `make function`            |
| Placed WNS at SS, `func`                | -47 ps or better   | -34.3 ps                          | `runs/place-select.rst`    |
| Region densities at placement           | at most 65%        | 40% to 48%, classifier 26%        | `runs/place-two.rst`       |
| Classifier region                       | at least 2,750 um2 | 2,878 um2                         | `runs/place-two.rst`       |
| Utilization (routed)                    | about 50%          | 39% at placement, outline not yet derived again | `runs/place-two.rst` |
| Clock insertion, skew (SS)              | 350 ps, 80 ps      | 527.7 ps, 240.7 ps (stock tree)   | `runs/cts-stock.rst`       |
| SLVT share                              | at most 35%        | 1.5% at placement                 | `runs/place-two.rst`       |
| Static IR drop per rail                 | at most 3%         | not measured yet                  |                            |
| Scan shift through every chain          | every chain        | 16 of 16 (four-engine placement)  | `make scan-shift`          |
| Control outputs known after reset       | none unknown       | pass                              | `make four-state`          |

## Layout of the repository

| Folder         | Content                                                          |
|----------------|------------------------------------------------------------------|
| `rtl/`         | SystemVerilog RTL, one module per file                           |
| `macros/`      | Behavioral models of the four ASAP7 fake SRAM macros             |
| `tb/`          | Self-checking top-level testbench                                |
| `model/`       | Reference model and the generator of the test cases              |
| `tests/cases/` | Generated command and expected-mask files of each testbench run  |
| `constraints/` | SDC of the `func` and `shift` modes                              |
| `flow/`        | Synthesis, floorplan, power grid, placement, scan, clock tree, routing, ECO and view scripts |
| `scripts/`     | The project's own checks of targets that `signoff` does not measure |
| `signoff/`     | Sign-off configuration, locked limits and the list of open items |
| `doc/`         | Specification, interface datasheet, unit interfaces, verification plan, design review |
| `runs/`        | Table of runs and a record of each run that decided something    |

## Tools

The project needs the tools of the `chip` machine image: Yosys 0.69 with
`read_slang`, OpenROAD 26Q2 with OpenSTA, Verilator 5.046, Icarus Verilog 13,
KLayout 0.30, Python 3.11, the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, and the machine's sign-off command `signoff`. Only `SIGNOFF
PASS` from `signoff run signoff/tfm.toml` counts as signed off.

## Commands

The test command is `.ci/run`, which runs `make model-test cases four-state
function place early check-floorplan check-floorplan-selftest
check-history-tiles check-history-tiles-selftest` and prints a pass and
fail count. It takes about 15 minutes.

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
| `make check-history-tiles` | each history bank wired to its own engine alone             |
| `make signoff`         | every stage to GDS, then `signoff` and the project's own scripts |

`build/` is a link to a folder outside the checkout, made by hand, so that a
clean checkout starts empty.
