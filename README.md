# Pasubio-TF

Pasubio-TF is the time-of-flight track fitter of one azimuthal sector of a
level-1 track-trigger ASIC. It takes a 400-bit candidate from the pattern
matcher on its left edge every six cycles of a 1.06 GHz clock, pre-estimates
the track, moves each hit onto an ideal cylinder, fits the track parameters
and chi-square components with constants selected by region, momentum bin
and missing-hit pattern, fits the start time under pion, kaon and proton
hypotheses with one refit, and sends a 128-bit result to the right edge at a
fixed latency. It is one flat block on ASAP7 with the metal stack cut to M1
to M7, with 19 SRAM macros and a 32-bit AHB-Lite control port.

![placed block](runs/layout.png)

The block is **not signed off**. The design is at its first placement, and
routing, the clock tree and sign-off are still to come.

## Targets and results

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Main clock | 943 ps at SS, 0.63 V, 100 C | see runs/ | |
| Throughput | 176.7 million candidates per second | | bench `test=workload` |
| Latency, input to output flip-flop | at most 64 cycles, fixed | | bench `test=workload` |
| Standard cells | about 50,000 (estimate) | | synthesis |
| Utilization at start | 50% | | floorplan |
| Outline | width 2.5 times the height | | floorplan |
| Layers | M1 to M7 | | |
| SLVT share | at most 35% of cells | | |
| Static IR drop | at most 3% per rail | not run yet | |

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/files.f` lists them |
| `tb/` | self-checking top-level testbench and the project's SRAM models |
| `model/` | bit-exact reference model, constant training and case writer |
| `tests/cases/` | test cases written by the model |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `platform/` | script that writes the M1-to-M7 platform at build time |
| `flow/` | OpenROAD-flow-scripts settings and the project's Tcl hooks |
| `scripts/` | the project's own checks |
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
| `signoff run signoff/pasubio_tf.toml --only lock,design,bench` | the test command: the bench on the RTL (`make bench`) |
| `make model-test` | physics checks of the reference model |
| `make cases` | rewrites `tests/cases/` from the model |
| `make lint` | Verilator lint of the RTL |
| `make place` | synthesis, floorplan, power grid, scan swap and placement |
| `make ci-place` | the flow through global placement with its checks |
| `make early` | `signoff run --early` on the placed database |
| `bash .ci/run` | everything that CI runs |
