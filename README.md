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

![routed block of R12: M7 straps blue, M6 red, M5 green, M4 orange, M3 violet, M2 grey](runs/layout_routed.png)

The picture shows the routed layers of run R12's GDS after the timing ECO.
The M7 straps are twice as dense over the input, calibration and fit
sections (the left two thirds) as over the time fit and control section on
the right. The SRAM macros stand along the top and bottom edges: the
calibration and pre-estimate macros on the left, the twelve fit macros in
the middle. The same block by unit is in `runs/layout.png` (input
stage on the left, pre-estimate, transform and fit array between the macro
rows, time fit and control on the right).

**The block is signed off.** It is routed to GDS on M1 to M7, and every
sign-off check has run on it in both modes (`func`, `shift`) at the SS, TT
and FF corners. Run R12 ends `SIGNOFF PASS pasubio_tf: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record`. One target
of the specification stays missed and is listed in `signoff/pending` as the
project's own row: the clock insertion delay at the latest register
(350.7 ps against 300 ps), which the sign-off's `clocks` check does not
judge (section "Closed and open"). R13 rebuilt release 1.1 from a clean
checkout to the same databases and signed it off again with the new views,
and R14 rebuilt it from an empty build folder on a new machine: SIGNOFF PASS
with the same recorded figures, and the mended GDS layer check passes on
its GDS (`runs/r14_gds_layers.rst`).
Release 1.2, the refit counter by ECO, is not closed (section "Release
1.2").

## Targets and results

The RTL is frozen at commit de1f14d (latency 62 cycles). R12 was built by
one `make signoff` in the project's checkout with an empty build folder at
commit 6e972ff: the flow to GDS, the timing ECO, the sign-off command, the
project's own checks and the views. Its sign-off failed only on the two
pending rows of R11's slew miss, which R12 had closed; with those rows
removed (commit d17b228), `make signoff` ran again on the same build
folder, found every stage up to date, and gave SIGNOFF PASS. A second
`make signoff` from a clean checkout of d17b228 gave SIGNOFF PASS as well,
with the same figures (section "Release 1.1"). Figures marked (estimate) rest on the kit's typical-only
SRAM view, which gives the macros' power and the timing through a macro.

| Target | Requirement | Measured | Run | Commit |
|---|---|---|---|---|
| Main clock | 943 ps at SS, setup uncertainty 28 ps, 5% derates | +5.3 ps worst slack in `func` at SS, after 8 flavour swaps by the ECO (-16.5 ps on 2 endpoints before it) | R12 sign-off | 6e972ff |
| Hold | every corner and mode | +2.2 ps at FF in `func` and `shift` (estimate where a path ends at a macro) | R12 sign-off | 6e972ff |
| Slew, capacitance | at most 320 ps; every port buffered | passes: worst 288.5 ps at SS (R11: 338.5 ps on 2 pins of one long net); capacitance and port buffers pass | R12 sign-off | 6e972ff |
| Clock-pin slew | at most 60 ps at TT | passes | R12 sign-off | 6e972ff |
| Throughput | 176.7 million candidates per second | 176.74 per microsecond | bench `test=workload`, R12 sign-off | 6e972ff |
| Latency, input to output flip-flop | at most 64 cycles, fixed | 62 cycles, the same for every result | bench, R12 sign-off | 6e972ff |
| Gate-level simulation | every run on both netlists | all 12 runs pass on the synthesized and the final netlist from three random starts and all ones (24 of 24) | R12 sign-off | 6e972ff |
| RTL against the final netlist | every register | passes (`rtl`, 7 of 7); 1,113 of 46,838 compare points, multiplier partial products, rest on 20,000 random cycles rather than a proof | R12 sign-off | 6e972ff |
| Standard cells | about 50,000 (estimate); sign-off ceiling 150,000 after synthesis | 113,387 after synthesis (113,368 by the sign-off's count), 129,610 routed | R12 | 6e972ff |
| Utilization at start | 50% | 50% at placement, 53% routed with repair and hold buffers | R12 | 6e972ff |
| Outline | width 2.5 times the height; die 57,470 to 57,490 um2 | core 375.30 x 150.12 um, die 377.46 x 152.28 um (57,480 um2) | R12 sign-off | 6e972ff |
| Layers | M1 to M7 | no shape on any metal or via layer above M7 (`make gds-layers`: V7, M8, V8, M9, V9 and Pad refused) | R14 (release 1.1 rebuilt) | 3f252dc |
| Clock tree | insertion at most 300 ps at SS; port registers within 30 ps of the mean | insertion 328.7 ps mean, 350.7 ps at the latest register (miss; best 349.3 ps at R08), skew 50.8 ps; port registers within 10.9 ps of the mean | R12 (`make clock-report`, extracted) | 6e972ff |
| SLVT share | at most 35% of cells | 10.4% | R12 (`make vt-share`) | 6e972ff |
| M7 share of the grid | reported | 22.1% per rail over the left and fit sections, 10.8% over the right; M6 3.6% per rail | R12 (`make grid-share-final`) | 6e972ff |
| Power | reported, TT with the workload | 124.5 mW (estimate: the macros' share rests on their typical-only view) | R12 sign-off | 6e972ff |
| Static IR drop | at most 3% per rail at TT with the workload's power | 2.46% on VDD, 2.53% on VSS, worst in the right section; left section 2.30%, fit section 2.11% (estimate) | R12 sign-off, `make ir-sections` | 6e972ff |
| DRC, LVS | no error beyond a stock block's | both pass: no marker beyond the stock rules on 122 of 608 windows (41,268 in stock rules), LVS 7 of 7 | R12 sign-off | 6e972ff |
| Scan | 16 balanced main chains and one fabric chain | chains of 928 and 929 flip-flops and the fabric chain of 104; a pattern passes every chain of the final netlist | R12 (`make scan-shift`) | 6e972ff |
| Coverage, mutants | 90% of lines and branches; 26 of 30 and 14 of 20 mutants | coverage passes; 29 of 30 and 18 of 20 mutants caught | bench with coverage and mutants; R12 sign-off | 6e972ff |

Each run has a record in `runs/`, next to the run table: R12's in
`runs/r12_release_build.rst`, its worst paths in `runs/r12_worst_paths.rst`,
and its figures in `runs/signoff.csv`, written by the sign-off's `--record`.

## Closed and open

Closed by R12: the slew limit (320 ps at SS). On R11 one long net along
the bottom row reached 338.5 ps, where global route's design repair, at the
tree stage's 10% margin, had kept it within the limit by its estimate and
the extraction read 17% more. The repair after global route now works to a
margin of its own, 20% (`GRT_SLEW_MARGIN`), and split that net with a wire
buffer; the worst pin reads 288.5 ps. Closed by R11: hold (each SRAM clock
pin has a tree buffer of its own beside it) and the clock-pin slew (leaf
buffers of `hclk` at their registers, wide leaves split). Closed since R08:
the scan inputs' hold and port buffers, the static drop (2.56 um M7 pitch
over the left section), the comparison of the final netlist with the RTL
(arrays mapped to registers by element), and setup (the ECO's flavour
swaps, from -16.5 to +5.3 ps on R12).

Open:

- The clock insertion delay is 350.7 ps at the latest register against the
  300 ps target (`make clock-report`, R12), best 349.3 ps at R08. Four
  other trees did not bring it under 300 ps; the specification's
  derivation is corrected with their figures (sections 12.1 and 12.3). The
  project's row in `signoff/pending` keeps it open; `make own-checks`
  fails on it.
- The `rtl` check proves all but 1,113 of 46,838 compare points, which it
  samples over 20,000 random cycles (R12).
- Release 1.2's ECO misses setup by 221.8 ps on the new counter after
  its first routed round, and its repair crashed (R13, row
  `project:refit_eco` in `signoff/pending`).
- Release 1.1's timing ECO keeps its round with new cells and routing
  (`ECO_ROUTE = 1`) as it was, off and unfinished, since release 1.1's
  scripts stay as they are. The cause of its 451 markers is found (the
  router's checker cuts nets at its window edges, `runs/r13_drt_roundtrip.rst`),
  and release 1.2's ECO routes by a stage of its own that holds every
  other net's wires.
- The cell count is about twice the plan's estimate (specification,
  section 13), inside the sign-off ceiling.
- Three drawn mutants survive (29 of 30 and 18 of 20 caught, against bars
  of 26 and 14): an address alias of CNT_STOPPED that shows only in
  `ahb_hrdata` during a write's completion, which the specification leaves
  undefined, and the lost resets of `tf_regs`'s answer flag and of the
  pre-estimate's token delay line, which no input in functional mode makes
  visible (the reset lasts at least two cycles, and stray tokens carry no
  first-slot mark).

## Release 1.1

Release 1.1 is the commit that adds this section. Its design and flow are
those of commit 6e972ff, and its sign-off configuration and pending list
those of commit d17b228. Its run is R12:

1. `make signoff` in the project's checkout at commit 6e972ff with an
   empty build folder (175 minutes): flow to GDS, timing ECO, `signoff run
   signoff/pasubio_tf.toml --record`, the project's own checks and the
   views. Verdict: `SIGNOFF FAIL pasubio_tf (not signed off): 27 passed;
   failed: electrical`, on the two pending rows of R11's slew miss alone,
   which had nothing failing under them; the lock passed.
2. The pending list updated to R12 (commit d17b228), then `make signoff`
   on the same build folder: every stage and the ECO were found up to
   date, and the sign-off, own checks and views ran again. Verdict:
   `SIGNOFF PASS pasubio_tf: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record`.
3. `signoff run signoff/pasubio_tf.toml --release` on the same build
   folder (its own output folder, `-j 4`): `SIGNOFF PASS pasubio_tf: 29
   passed; not applicable: frozen, antenna, rebuilt, levels, faults`; its
   `record` check compared the 19 recorded figures with `runs/signoff.csv`
   and passed.
4. `make signoff` from a clean checkout of commit d17b228 (`git clone`
   beside the project, an empty build folder): the flow, ECO and sign-off
   rebuilt from nothing and gave `SIGNOFF PASS pasubio_tf: 28 passed; not
   applicable: frozen, antenna, rebuilt, levels, faults, record`, with the
   lock compared (PASS). The figures it wrote to `runs/signoff.csv` equal
   those of step 2 line for line, so the flow repeats exactly at its
   pinned thread counts. Its own checks and views had not ended when this
   section was written; those of step 2 stand for the release.

The run built every hand-off view into `build/views` (GDS, the netlist with
and without physical cells, the LEF abstract, the Liberty model at SS, TT
and FF, SPEF at each corner and the SDC of each mode at each corner), and
each read-back passed: OpenSTA on the netlist, SPEF and SDC gave the
sign-off's worst slack in both modes at every corner within 0.01 ps. The
figures are in `runs/r12_release_build.rst`.

The project's own checks pass except the clock insertion row (350.7 ps
against 300 ps at the latest register), which stays open with its
attempts:

| Item | Best figure | Cause | Attempts |
|---|---|---|---|
| `project:clock_insertion` | 349.3 ps at the latest register (R08); 350.7 ps (R12) | gated branches padded to the register tree | four other trees (R08, R09 placements) |

Release 1.0 (R11, commit dadd223) was not signed off: its verdict was
`SIGNOFF OPEN`, with the slew limit missed on one net (`runs/r11_release_build.rst`).

## Release 1.2

Release 1.2 adds the read-only counter CNT_REFIT at 0x0058 (specification,
section 6.2), by ECO on release 1.1's routed block. Release 1.1's RTL,
model, bench, constraints and flow stay as they are, so that `make` still
rebuilds its database. The RTL, model and bench changes are patches in
`eco/refit/` that `make refit-copy` applies to a copy in `build/refit`, and
the ECO's scripts are there too: synthesis of the patched RTL, the changed
registers' cones taken into the routed database (`eco_logic.py`),
placement with every base cell locked, routing of the changed nets with
every other net held (`eco_route.tcl`), extraction and repair rounds, fill,
and a before-and-after table. Its sign-off configuration,
`signoff/pasubio_tf_refit.toml`, includes the same locked limits and a
`[frozen]` table (pins, pin order, outline, placement) that starts from
release 1.1's final database.

**Release 1.2 is not closed.** The patched copy's bench, coverage and
mutants pass (`make refit-bench`: bench 16 of 16, lines 100%, branches
99.7%, mutants 29 of 30 and 18 of 20; the draw put no mutant in the new
code). The ECO's first run (R13, `runs/r13_refit_eco.rst`) added 557 cells,
swept 222 gates of the old cones, moved no base cell and routed 943 nets
to the router's 0, but the extraction reads setup at -221.8 ps on the new
counter (67 endpoints; hold +1.2 ps, no slew or capacitance pin over), and
the repair crashed in the resizer. The cause is the counter's event, which
the patch takes combinationally from the result word ahead of a ripple
increment; the next attempt registers it. No final database, GDS,
sign-off, own checks or views of release 1.2 exist yet.

![release 1.2's ECO after its first routed round: the 557 new cells in red](runs/layout_refit.png)

Release 1.1 stays the hand-off. `make signoff` rebuilds it (section
"Release 1.1"), and R13 rebuilt it from a clean checkout of commit f146206
to the same databases byte for byte, then ran its sign-off, own checks and
new views at commit 2b38ffd: `SIGNOFF PASS pasubio_tf: 28 passed`, the lock
compared, every view read back, and no arc of the Liberty models
optimistic by more than 0.5 ps.

## Views and commands

The hand-off views are the GDS (M1 to M7 only), the final Verilog netlist
with and without the physical cells, a LEF abstract, a late and an early
Liberty timing model at SS, TT and FF (read as maximum and minimum
library), SPEF for each corner and the SDC of each mode. The
integration notes in `doc/` give the pins, clocks, budgets, resets, scan,
power feed points and views for the chip.

| Command | What it does |
|---|---|
| `make bench` | the test command: `signoff run signoff/pasubio_tf.toml --only lock,design,bench`, then `make refit-bench` |
| `make refit-copy` | release 1.2's sources: a copy of `rtl/`, `tb/`, `model/` and `tests/` in `build/refit` with the patches of `eco/refit/` applied, its cases and design description |
| `make refit-bench` | `signoff run signoff/pasubio_tf_refit.toml --only design,bench,coverage,mutants` on the patched copy |
| `make refit-eco`, `make refit-signoff` | release 1.2's ECO on release 1.1's final database (`eco/refit/eco_run.sh`), and its sign-off, own checks and views |
| `make refit-image` | `runs/layout_refit.png`, the ECO's cells marked on the block |
| `make model-test` | physics checks of the reference model |
| `make cases` | rewrites `tests/cases/` from the model |
| `make lint` | Verilator lint of the RTL |
| `make four-state` | four-state Icarus simulation: no control output unknown after reset |
| `make place` | synthesis, scan swap, floorplan, power grid and placement |
| `make cts`, `make grt`, `make route`, `make final` | clock tree, global route, detailed route, final database and GDS |
| `make views` | the hand-off views into `build/views` |
| `make signoff` | every result of release 1.1 to GDS and through its timing ECO, then `signoff run` in full with `--record`, the project's own checks (`make own-checks`) and the views; release 1.2's ECO beside them, then `make refit-signoff` |
| `make own-checks` | scan shift, four-state, SLVT share, grid share, IR by section, clock report and GDS layers on the final database |
| `make eco` | timing ECO on the routed block (`flow/eco.tcl`): flavour swaps on the routed wires, timed on the extraction; `ECO_ROUTE=1` adds sizing, buffering and routing, which does not finish yet |
| `make ci-place` | the flow through global placement with its checks |
| `make early` | `signoff run --early` on the globally placed database |
| `make vt-share` | SLVT share of the placed cells |
| `make scan-shift` | shift simulation through all 17 chains of the placed or final database (about 5 minutes on four cores) |
| `make clock-report` | insertion delay, skew and port-register spread of the tree at SS |
| `make grid-share-final`, `make ir-sections` | the grid's share of the M6 and M7 tracks, and the worst static drop of each M7 section |
| `make gds-layers` | no shape on any metal or via layer above M7 in the GDS: every routing and cut layer that the kit's technology LEF lists after M7 (V7, M8, V8, M9, V9, Pad) is refused, implant, marker, boundary and text layers pass (`make gds-layers-bad`: a small GDS with allowed layers passes, and one with a shape on each of V7, M8, V8, M9 and V9 fails) |
| `make layout-image`, `make layout-routed` | the two pictures in `runs/` |
| `bash .ci/run` | everything that CI runs |

A stage of the flow is kept while the content of its inputs is unchanged
(`flow/stage_stamps.py`), so a new checkout of an unchanged design does not
rerun it.

CI runs the model's checks, the case check, the four-state simulation,
release 1.1's bench, the patched copy's bench with coverage and mutants, the flow through global placement with its
checks, `signoff run --early` on the placed database, the SLVT share and
the GDS layer check on its good and bad inputs. `make signoff` takes hours and runs
outside CI.

CI runs in three lanes on eight cores: the model checks, the benches of
both releases (four jobs), and the flow with the early sign-off beside its
placement checks. On commit a7bbe81, the first with release 1.2's bench,
it took 1,080 s (bench step 430 s, flow lane 1,078 s), beside R13's ECO
routing and release 1.1's sign-off, and on commit b056860 876 s (bench
step 412 s, flow lane 874 s). The table gives
the time of each step from a clean clone with an empty HOME, before and
after that change and the forking of each test in the testbench (which
took the compile of the bench model from 441 s to 49 s).

| Step | Before (s) | After (s) |
|---|---|---|
| model, cases, four-state | 67 | 60 |
| bench with coverage and mutants | 1,751 | 569 |
| flow to global placement with its checks | 1,039 | 917, early included |
| early sign-off | 144 | beside the placement checks |
| SLVT share, GDS check | 2 | 2 |
| whole run | 3,004 | 919 |

The same run took 1,142 s on commit 5ca1f51 (the views were being built
beside it) and 1,176 s on commit f9da347 (bench 782 s, flow lane 1,174 s),
on another machine of the same kind. Why the bench and the flow lane took
longer there than in the table has not been traced. On commit 4ab32b1 it took 1,242 s
(bench 809 s, flow lane 1,240 s), beside R11's timing ECO and sign-off on
the same machine. On commit 6e972ff it took 990 s (bench 634 s, flow
lane 988 s), beside R12's synthesis and placement, and on commit eddd39f
1,088 s (bench 745 s, flow lane 1,086 s), beside a second build of R12 and
its release sign-off.

## Tools

The project needs the installed `signoff` command (version 1.6), which is
the project's sign-off, and OpenROAD, OpenROAD-flow-scripts, Yosys with
`read_slang`, Verilator, Icarus Verilog, Python 3 with NumPy, and a Python
with the KLayout module for the GDS checks and the routed picture.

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
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and run records |
