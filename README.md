# TFM upstream time-frequency interference mapper

`tfm` finds interference in the eight 96 MHz OFDMA upstream channels of a
DOCSIS 4.0 receiver. It takes FFT bins on a valid/ready link, grades each of
the 240 minislots of a channel against its own statistics, keeps 64 symbols of
levels, labels 8-connected regions, classifies them as ingress, impulse or
burst noise, and sends per-minislot erase bits and class codes to the profile
manager. The block is implemented flat in ASAP7 at 1.0625 GHz (941 ps), with
24 SRAM macros, by the project's own Yosys and OpenROAD flow.

![Placed layout](runs/layout_placed.png)

## Status

The RTL, the testbench, the reference model and the flow through placement
are complete. The design is **not signed off**: the flow beyond placement and
the full `signoff` run are still open, and every open item stands in
`signoff/pending`. Figures below come from commit `FIGURES_COMMIT`.

| Target                                  | Limit            | Measured                   | Run                      |
|-----------------------------------------|------------------|----------------------------|--------------------------|
| Logic cells at synthesis                | about 46,000     | 44,441 (`ENGINES` = 2)     | `runs/synthesis_trial.rst` |
| Refresh cycles per symbol               | at most 22,246   | see `runs/`                | bench `workload`         |
| Testbench runs on RTL                   | all pass         | 10 of 10                   | `make bench`             |
| Line and branch coverage                | 90%              | pass                       | `make function`          |
| Mutants caught (all, control)           | 85%, 70%         | see `runs/`                | `make function`          |
| Placed WNS at SS, `func`                | -47 ps or better | see `runs/`                | `make place`             |
| Utilization (routed)                    | about 50%        | not measured yet           |                          |
| Clock insertion, skew (SS)              | 350 ps, 80 ps    | not measured yet           |                          |
| SLVT share                              | at most 35%      | not measured yet           |                          |
| Static IR drop per rail                 | at most 3%       | not measured yet           |                          |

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

The test command is `.ci/run`, which runs `make model-test cases function
place early check-floorplan` and prints a pass and fail count.

| Command                | Effect                                                          |
|------------------------|-----------------------------------------------------------------|
| `make bench`           | `signoff` lock, design and bench checks                         |
| `make function`        | the same with coverage and mutants                              |
| `make model-test`      | unit checks of the reference model                              |
| `make cases`           | regenerates the test cases and compares them with the committed ones |
| `make place`           | synthesis, floorplan, power grid, placement and scan stitch     |
| `make early`           | `signoff run --early` on the placed database                    |
| `make check-floorplan` | the project's floorplan, scan and settings check                |
| `make signoff`         | every stage to GDS, then `signoff` and the project's own scripts |

`build/` is a link to a folder outside the checkout, made by hand, so that a
clean checkout starts empty.
