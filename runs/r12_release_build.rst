.. ==========================================================================
.. r12_release_build.rst : slew margin at global route, release build
.. ==========================================================================

=====================================================================
R12 Slew margin at global route and the release build
=====================================================================

R12 answers R11's last sign-off miss, the slew limit on two loads of one
long net, at the stage that had let it through (commit 6e972ff), and is
the release build. It closed the slew (0 pins over at SS, against 2 at
338.5 ps on R11), kept setup (+5.3 ps after 8 flavour swaps) and hold
(+2.2 ps at FF), and left every other figure within a few tenths of a
picosecond of R11.

Cause
=====

On R11, ``net25622`` ran from a BUFx5 (``place25623``, a buffer of the
placement's repair) to six loads along the bottom row, 192 um of half
perimeter. Global route's design repair, with the tree stage's 10% slew
margin (288 ps at SS), kept the net as it was by the global-route
estimate; the extraction read 338.5 ps, 17% over that estimate
(``runs/r11_release_build.rst``). A driver of the same footprint did not
meet the limit (SLVT BUFx5: 328.1 ps), and the ECO round with new cells
does not finish on the stored routed database
(``runs/r11_drt_roundtrip.rst``).

Fix
===

``flow/grt_pre.tcl`` replaces the flow's design repair after global route
with one at its own margin, ``GRT_SLEW_MARGIN`` = 20% of the limit
(``flow/route.mk``), which leaves room for the 17% gap between the
estimate and the extraction. The tree stage keeps its 10%.

Run
===

One ``make signoff`` in the project's checkout with an empty build folder
(commit 6e972ff; ``FLOW_CORES`` 8, 12 threads for detailed routing,
``signoff run -j 8``), 175 minutes to the end of the views; the CI run of
the same commit (16.5 minutes) ran beside its synthesis and placement.
Synthesis, placement and the tree are those of R11, stage by stage (the
same cell counts, the same 9,167 hold buffers of the tree, the same
``cts_post`` lines).

.. code-block:: text

   1_2_yosys        275 s   113,387 cells (as R11)
   3_3_place_gp     368 s
   4_1_cts          492 s   cts_post: 9 leaf buffers moved to their sinks, 6 leaves split, 17 buffers added
                            [INFO RSZ-0032] Inserted 9167 hold buffers.   (as R11)
   5_1_grt         3170 s   Total  6855804  1153042  16.82%  0 / 0 / 0   (no overflow)
                            repair_design -verbose -slew_margin 20
                            [INFO RSZ-0034] Found 36 slew violations.
                            [INFO RSZ-0038] Inserted 60 buffers in 36 nets.
                            setup repair final -20.676 ps (R11: -20.676 ps)
                            [INFO RSZ-0032] Inserted 4525 hold buffers.   (R11: 4,639)
   5_2_route       1700 s   [INFO DRT-0199]   Number of violations = 0.   (12 threads, 20.5 GB)
                            antenna check: 0 pin and 0 net violations

The routed block has 129,610 standard cells (R11: 129,697); the sign-off
counts 17,475 um2 of cell area (R11: 17,476).

The long net of R11 now ends at a wire buffer of the repair: on the final
database the loads ``_190892_/A2`` and ``place25622/A`` hang on
``net38974``, which ``wire38992`` (BUFx16f, at x = 234.8 um on the bottom
row) drives to four loads.

Timing ECO
==========

.. code-block:: text

   eco: swap round 1, worst setup slack -0.5 ps on the extraction
   eco: swap round 2, worst setup slack 5.3 ps on the extraction
   eco: 8 cells swapped to another flavour, drawn alike
   eco_swap: 8 cells swapped, all 130334 routed nets kept their wires

                                      routed      swapped          eco
   worst setup slow (ps)               -16.5          5.3          5.3
   setup TNS slow (ps)                 -23.8          0.0          0.0
   setup endpoints missed                2.0          0.0          0.0
   worst hold fast (ps)                  2.2          2.2          2.2
   hold TNS fast (ps)                    0.0          0.0          0.0
   hold endpoints missed                 0.0          0.0          0.0
   slew pins over                        0.0          0.0          0.0
   capacitance pins over                 0.0          0.0          0.0

Sign-off
========

The run's own sign-off, with R11's pending list (commit 6e972ff):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   FAIL  electrical   13 of 15 items passed, 499 s
           fail pending/slew/func/SS: nothing fails under the pending row pasubio_tf:electrical:slew/func/SS: remove the row
           fail pending/slew/shift/SS: nothing fails under the pending row pasubio_tf:electrical:slew/shift/SS: remove the row
   PASS  slack        45 of 45 items passed, 503 s
   PASS  clocks       16 of 16 items passed, 1078 s
   PASS  size, placement, structure, grid, design, equiv, bench, coverage, lvs, crossings,
         parasitics, corners, power, macros, constrained, exceptions, sdc, ir, routing,
         gatesim, rtl, drc, mutants, goals
   figures: setup_slack_ns=0.005255 hold_slack_ns=0.002187 power_mw=124.45 synth_cells=1.1337e+05
            die_area_um2=57480 cell_area_um2=17475 wire_length_um=6.7451e+05 bench_latency_cycles=62
   SIGNOFF FAIL pasubio_tf (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Electrical failed only on the two pending rows that R12 had closed. The
rows were removed (commit d17b228), and the sign-off was run again on the
same build folder (below).

Sign-off on the release commit
==============================

The pending list was brought to R12 (commit d17b228), and ``make signoff``
ran again in the project's checkout on the same build folder (30 minutes
to the verdict, ``signoff run -j 8``): every flow
stage and the ECO were found up to date, and the sign-off, the own checks
and the views ran again. The sign-off's lines:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 496 s
   PASS  slack        45 of 45 items passed, 498 s
   PASS  clocks       16 of 16 items passed, 1045 s
   PASS  rtl          7 of 7 items passed, 1739 s
           note: not a full proof: 1113 of 46838 compare points rest on 20000 random cycles
   PASS  size, placement, structure, design, grid, bench, crossings, coverage, equiv, lvs,
         parasitics, corners, macros, power, constrained, exceptions, sdc, ir, routing,
         gatesim, drc, mutants, goals
   SIGNOFF PASS pasubio_tf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures are those of the first sign-off above. ``--record`` renewed
``runs/signoff.csv``. The worst slew is 288.5 ps at ``_196768_/A``
(``func`` at SS, 31.5 ps under the limit); the worst paths are in
``runs/r12_worst_paths.rst``.

Release sign-off
================

``signoff run signoff/pasubio_tf.toml --release`` on the same build folder,
with its own output folder and ``-j 4``, after the rerun:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pasubio_tf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check that passed in the rerun passed again, and ``record`` compared
the figures with ``runs/signoff.csv``.

Clean checkout of the release commit
====================================

``make signoff`` from a clean checkout of commit d17b228 (``git clone``
beside the project, an empty build folder, the same thread counts), begun
while the rerun above ran:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   [INFO DRT-0199]   Number of violations = 0.
   eco: 8 cells swapped to another flavour, drawn alike
   worst setup slow (ps)               -16.5          5.3          5.3
   slew pins over                        0.0          0.0          0.0
   SIGNOFF PASS pasubio_tf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ``runs/signoff.csv`` that it wrote equals the one that the rerun wrote,
line for line. Its own checks and views were still running when this record
was written and are not read here.

Own checks
==========

``make own-checks`` on the ECO's final database, inside the run's
``make signoff``:

.. code-block:: text

   scan_shift: pass, 1922 cycles, chain lengths 928 929 929 929 929 928 929 929 929 929 928 929 929 929 929 929 104
   four_state: pass
   vt_share: 13493 of 129610 standard cells are SLVT (10.4%), limit 35%
   ir_sections: VDD left   M7 22.1% a rail: worst 16.11 mV (2.30%) at clkbuf_leaf_228_clk_regs (4.05, 89.91)
   ir_sections: VDD fit    M7 22.1% a rail: worst 14.46 mV (2.07%) at FILLER_388_3126 (170.15, 106.11)
   ir_sections: VDD right  M7 10.8% a rail: worst 17.23 mV (2.46%) at clkbuf_leaf_487_clk_regs (372.55, 79.65)
   ir_sections: VSS left   2.27%, fit 2.11%, right 2.53% at clkbuf_leaf_487_clk_regs (372.55, 79.38)
   clock_report: clk registers 14863, insertion mean 328.7 ps, min 299.8 ps, max 350.7 ps, skew 50.8 ps
   clock_report: FAIL clk insertion 350.7 ps is over 300 ps
   clock_report: hclk registers 111, insertion mean 162.6 ps, max 173.7 ps, skew 18.9 ps; port registers within 10.2 ps
   clock_report: hit_ ports, worst setup slack 241.6 ps; res_ 246.8 ps; ahb_ 1761.2 ps
   gds_layers: PASS no shape above M7
   gds_layers: FAIL 1 layers with shapes above M7 or unknown      (the check's bad input, as intended)

The own checks end in error on the clock insertion row alone (350.7 ps
against 300 ps; project row in ``signoff/pending``), as they are meant to.

Views
=====

``make views`` inside the run's ``make signoff``: every read-back passed.
The SPEF of each corner equals the sign-off's, the netlists link (129,629
instances of 153 masters; 323,693 with the physical cells), the LEF
abstract is the die's size with 662 ports, its supply pins at 480 M7 strap
ends per rail and obstructions on M1 to M7, and each corner's Liberty model
has 660 signal pins with 459 setup, 457 hold and 180 clock-to-output arcs.
OpenSTA on the netlist with each corner's SPEF and each mode's SDC (in ps,
the sign-off's figure in brackets):

======== ========= ================== ==================
Mode     Corner    Setup (sign-off)   Hold (sign-off)
======== ========= ================== ==================
func     SS        5.26 (5.25)        24.77 (24.77)
func     TT        193.29 (193.29)    12.51 (12.51)
func     FF        292.48 (292.48)    2.19 (2.19)
shift    SS        672.04 (672.04)    19.24 (19.24)
shift    TT        747.36 (747.36)    12.51 (12.51)
shift    FF        788.44 (788.44)    2.19 (2.19)
======== ========= ================== ==================

The model's port timing against flat timing (worst port of each group, in
ps, with the largest difference of any one port):

==================== ================= ========================== ==========================
Ports                Figure            SS flat / model / largest  FF flat / model / largest
==================== ================= ========================== ==========================
hit_data (400)       setup             -115.3 / -115.3 / 0.0      -106.5 / -106.5 / 0.0
hit_data             hold              236.7 / 236.7 / 0.0        170.3 / 170.3 / 0.0
res_data (128)       clock to output,  485.0 / 491.9 / 10.6       299.4 / 301.3 / 5.2
                     late
res_data             clock to output,  402.6 / 419.3 / 27.9       255.7 / 264.7 / 15.8
                     early
ahb_hrdata (32)      clock to output,  291.0 / 291.3 / 9.3        187.9 / 188.1 / 4.7
                     late
ahb_hrdata           clock to output,  249.6 / 263.6 / 20.4       165.3 / 174.0 / 12.3
                     early
==================== ================= ========================== ==========================

As on R11, the model keeps one clock-to-output value for both ends of the
range, which is optimistic for hold at the chip's receivers by up to
27.9 ps at SS.

Not done
========

The detailed router's markers on the stored routed wires
(``runs/r11_drt_roundtrip.rst``) were not followed further: R12 needed no
ECO round with new cells, so the ECO's routing round (``ECO_ROUTE = 1``)
stays off and unproven.
