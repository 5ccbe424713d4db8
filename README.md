# Pasubio-TF

Pasubio-TF is the time-of-flight track fitter of one azimuthal sector of a
level-1 track-trigger ASIC. It takes a 400-bit candidate from the pattern
matcher on its left edge every six cycles of a 1.06 GHz clock, pre-estimates
the track, moves each hit onto an ideal cylinder, fits the track parameters
and chi-square components with constants selected by region, momentum bin
and missing-hit pattern, fits the start time under pion, kaon and proton
hypotheses with one refit, and sends a 128-bit result to its right edge at a
fixed latency of 62 cycles. It is one flat block on ASAP7 with the metal
stack cut to M1 to M7, with 19 SRAM macros and a 32-bit AHB-Lite control
port.

![placed block, cells coloured by unit, macros dark grey, channel blockages pink](runs/layout.png)

The picture shows run R06 after detailed placement: input stage (orange)
on the left, pre-estimate (light blue), transform (green) and fit array
(yellow) between the macro rows, time fit (dark blue) and control (pink)
on the right. Cells whose names carry no unit are grey.

**The block is not signed off.** It has been placed, within 36.2 ps of the
period, but not yet clock-tree synthesized, routed or run through the whole
sign-off.

## Targets and results

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Main clock | 943 ps at SS, 0.63 V, 100 C, setup uncertainty 28 ps | -36.2 ps worst slack after detailed placement, clocks ideal | R06 |
| Hold | at SS and FF, 8 ps uncertainty | 18 misses at SRAM inputs after placement, before repair | R06 |
| Throughput | 176.7 million candidates per second | 176.74 per microsecond | bench `test=workload` |
| Latency, input to output flip-flop | at most 64 cycles, fixed | 62 cycles, the same for every result | bench `test=workload` |
| Standard cells | about 50,000 (estimate) | 113,045 after synthesis, 111,926 placed without taps | R06 |
| Utilization at start | 50% | 49.5% | R06 floorplan check |
| Outline | width 2.5 times the height | core 375.30 x 150.12 um | R06 |
| Layers | M1 to M7 | platform without M8 and M9; routing not run | |
| SLVT share | at most 35% of cells | 7.2% after placement | R06 |
| M7 share of the grid | reported | 22.1% per rail over the fit section, 10.8% elsewhere; M6 3.6% per rail | R06 |
| Static IR drop | at most 3% per rail | not run | |
| Scan | 16 balanced main chains and one fabric chain | 929 flip-flops in each main chain, 104 in the fabric chain; a pattern passes every chain | R06, `make scan-shift` |

Bench figures come from `signoff run signoff/pasubio_tf.toml --only
lock,design,bench` on the RTL of R06. The run table and records are in `runs/`.

## Open items

- Setup at placement: -36.2 ps in the register decode and the input
  stage, to be taken by the repair after the clock tree (runs/r06_registered_reads.rst).
- Clock tree, routing, GDS, IR drop, DRC, LVS and the whole sign-off
  have not been run.
- The cell count is about twice the plan's estimate (specification,
  section 13).
- CI takes about 47 minutes on this machine (bench with mutants about 21,
  the flow through global placement about 18, `signoff run --early` about
  3), over the 20-minute aim.
- Four drawn mutants survive, and the mutant bars pass: an address alias of
  CNT_STOPPED that shows only in `ahb_hrdata` during a write's completion,
  one bit of the pre-estimate's phi0 saturation constant, and the lost
  resets of `tf_regs`'s answer flag and of the pre-estimate's token delay
  line, whose stray tokens carry no first-slot mark and start nothing.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/files.f` lists them |
| `tb/` | self-checking top-level testbench and the project's SRAM models |
| `model/` | bit-exact reference model, constant training and case writer |
| `tests/cases/` | test cases written by the model, and bad inputs of the project's checks |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `platform/` | script that writes the M1-to-M7 platform at build time |
| `flow/` | OpenROAD-flow-scripts settings and the project's Tcl hooks |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review |
| `runs/` | run table and run records |

## Tools

The project needs the installed `signoff` command (version 1.6), which is
the project's sign-off, and OpenROAD, OpenROAD-flow-scripts, Yosys with
`read_slang`, Verilator, Icarus Verilog and Python 3 with NumPy.

## Commands

| Command | What it does |
|---|---|
| `signoff run signoff/pasubio_tf.toml --only lock,design,bench,mutants` | the test command (`make bench`) |
| `make model-test` | physics checks of the reference model |
| `make cases` | rewrites `tests/cases/` from the model |
| `make lint` | Verilator lint of the RTL |
| `make four-state` | four-state Icarus simulation: no control output unknown after reset |
| `make place` | synthesis, scan swap, floorplan, power grid and placement |
| `make ci-place` | the flow through global placement with its checks |
| `make early` | `signoff run --early` on the globally placed database |
| `make vt-share` | SLVT share of the placed cells |
| `make scan-shift` | shift simulation through all 17 chains of the placed database (about 8 minutes) |
| `bash .ci/run` | everything that CI runs |

A stage of the flow is kept while the content of its inputs is unchanged
(`flow/stage_stamps.py`), so a new checkout of an unchanged design does not
rerun it.
