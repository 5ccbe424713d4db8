.. ==========================================================================
.. r11_release_build.rst : tree fixes, release build from a clean checkout
.. ==========================================================================

=====================================================================
R11 Tree fixes and the release build from a clean checkout
=====================================================================

R11 answers R10's two timing misses at their cause, in the tree stage's
post hook (commit 7e713b4), and is the release build: one ``make signoff``
from a clean checkout of that commit (``git clone``, an empty build folder,
``FLOW_CORES`` 8, 12 threads for detailed routing, ``signoff run -j 8``).
It closed hold (+2.7 ps at FF) and the clock-pin slew, kept setup (+5.8 ps
after 21 flavour swaps), and left one new miss: the slew limit on two pins
of one long net (338.5 ps against 320 ps at SS).

Diagnosis on R10
================

Clock-pin slew. The sign-off's 58 pins over 60 ps at TT all lie on a
handful of leaf nets. Listing every clock leaf net of R10's final database
with the spread of its sinks (half perimeter) and the distance of its
buffer from the centre of its sinks, against the worst slew of its sinks at
TT from the sign-off's timing, showed the cause:

.. code-block:: text

   leaf net                   sinks  spread (um)  buffer from centre (um)  worst slew TT (ps)
   clknet_3_7_0_hclk             21       30.5         55.1                  89.0
   clknet_3_6_0_hclk             19       66.9         52.9                  78.1
   clknet_3_1_0_hclk              9       94.0         79.4                  74.5
   clknet_3_0_0_hclk             11       96.0         83.3                  63.0
   clknet_leaf_242_clk_regs      15 + 2 SRAMs         (SRAM pins up to 61 um)  62.4
   clknet_leaf_826_clk_regs       6 + 2 SRAMs         (SRAM pins up to 25 um)  60.2
   every other register leaf of clk         within 2 um   at most 22

On ``hclk`` (117 registers) the tree builder did not cluster the sinks and
left each of its eight leaf buffers at a branch point of its tree, 34 to
83 um from its registers. The leaf nets reach registers, so the global
router keeps them on the signal layers (M2, M3), and up to 95 um of that
wire gave the slew. The two ``clk`` leaves over the limit carried SRAM
clock pins, which hung on the nearest register leaf net up to 61 um from
its buffer.

Hold. The two endpoints that missed at FF (-3.3 ps) end at the address pins
of the fit macro ``u_fit[0].u_row[0]``, whose clock pin hung on the leaf
net of ``clkbuf_leaf_268_clk_regs`` 47.5 um from the buffer, on the same
M2 and M3 wire: the macro was clocked after the registers of its leaf,
with up to 180 ps of slew at its clock pin by the global-route estimate.

Fix
===

``flow/cts_post.tcl`` after the tree:

* each SRAM clock pin gets a buffer of its own, the tree's cell (SLVT
  BUFx12), 2 um beside the pin, driven in parallel with the nearest
  register leaf buffer from that buffer's input net (19 buffers);
* a leaf buffer more than 10 um from the centre of its sinks moves to it,
  and a leaf whose sinks span more than 50 um is halved at the median of
  its longer side until each part spans less, with a parallel buffer for
  each further part (9 leaves moved, 6 split, 17 buffers added: the eight
  leaves of ``hclk`` and ``clknet_leaf_0_clk``, 4 registers over 72 um).

Probe
=====

Before the full run, the tree stage was run with the fix on R10's
placement (``do-4_1_cts`` in a scratch variant), then global route without
repair, and the clock pins were timed with the global-route estimate at SS
against R10's global-route database (same method):

.. code-block:: text

                                               R10        fix
   worst register clock-pin slew, SS (ps)      129.1      32.8
   register clock pins over 60 ps, SS          94          0
   worst SRAM clock-pin slew, SS (ps)          180.7      28.7
   SRAM clock arrival, SS (ps)                 421-472    403-423
     u_fit[0].u_row[0]                         442.0      419.6
   hclk skew with uncertainty (ps)             57.7       57.9
   setup after the tree's repair (ps)          +0.078     +0.003
   hold buffers of the tree                    5,990      9,167 (area +2.3% against +2.4%)

Release build
=============

``make signoff`` in the clean checkout took 219 minutes. Global route took
62 minutes and detailed routing 46 (R10: 37 and 30): a probe of the
detailed router on R10's database (four threads, below) ran beside global
route, and the CI run of commit 4ab32b1 (six cores) beside the ECO and the
sign-off, so these times are not the flow's own.

.. code-block:: text

   1_2_yosys        355 s   113,387 cells (as R10)
   3_3_place_gp     492 s
   4_1_cts          676 s   cts_post: 19 SRAM clock pins on their own buffers;
                            9 leaf buffers moved to their sinks, 6 leaves split, 17 buffers added
                            setup repair final +0.003 ps; [INFO RSZ-0032] Inserted 9167 hold buffers.
   5_1_grt         3697 s   Total  6855804  1153042  16.82%  0 / 0 / 0   (no overflow)
                            setup repair final -20.676 ps on 343 endpoints (R10: -29.351 on 288)
                            [INFO RSZ-0032] Inserted 4639 hold buffers.   (R10: 4,700)
   5_2_route       2762 s   [INFO DRT-0199]   Number of violations = 0.   (12 threads, 20.3 GB)
                            antenna check: 0 pin and 0 net violations

The routed block has 129,697 standard cells (R10: 130,057) and 29,796 um2
of design area with the macros (R10: 29,817).

Timing ECO
==========

.. code-block:: text

   eco: swap round 1, worst setup slack 5.8 ps on the extraction
   eco: 21 cells swapped to another flavour, drawn alike
   eco_swap: 21 cells swapped, all 130421 routed nets kept their wires

                                      routed      swapped          eco
   worst setup slow (ps)               -15.6          5.8          5.8
   setup TNS slow (ps)                 -30.1          0.0          0.0
   setup endpoints missed               10.0          0.0          0.0
   worst hold fast (ps)                  2.7          2.7          2.7
   hold TNS fast (ps)                    0.0          0.0          0.0
   hold endpoints missed                 0.0          0.0          0.0
   slew pins over                        2.0          2.0          2.0
   capacitance pins over                 0.0          0.0          0.0

Hold is met before the ECO: the macro clock buffers took the fit macros'
address pins from -3.3 ps (R10) to positive slack, and the worst hold
endpoint of the block is now at +2.7 ps. The two slew pins are a new miss
(below); the swap round does not treat slew.

Sign-off in the clean checkout
==============================

.. code-block:: text

   FAIL  electrical  slew/func/SS: 2 pins over; worst _190892_/A2 0.3385 ns (at most 0.32),
                       place25622/A 0.3351 ns; slew/shift/SS alike
   FAIL  slack       pending/hold/func/FF, pending/hold/shift/FF: nothing fails under the
                       pending row: remove the row
   FAIL  clocks      pending/slew/func/TT, pending/slew/shift/TT: nothing fails under the
                       pending row: remove the row
   N/A   lock        there is no lock beside the clean checkout, so nothing was compared
   PASS  size, placement, structure, design, grid, bench, crossings, coverage, equiv, lvs,
         parasitics, corners, macros, power, ir, gatesim, constrained, exceptions, sdc,
         routing, rtl, drc, mutants, goals
   figures: setup_slack_ns=0.005762 hold_slack_ns=0.002669 power_mw=124.46 synth_cells=1.1337e+05
            die_area_um2=57480 cell_area_um2=17476 wire_length_um=6.7447e+05 bench_latency_cycles=62
   SIGNOFF FAIL pasubio_tf (not signed off): 24 passed; failed: slack, clocks, electrical

Slack and clocks failed only on pending rows that R11 had closed. The
rows were removed and the slew rows added (commit b016cfe), and the
sign-off was run again by ``make signoff`` in the project's own checkout
on the same build folder (below).

The slew miss
=============

Both pins are loads of ``net25622``, which a BUFx5 (``place25623``, a
buffer of the placement's repair) drives to six loads along the bottom
row, from x = 264 um to x = 100 um (192 um half perimeter, 44 fF of wire).
Global route's repair, with its 10% slew margin (288 ps), left the net as
it was; the extraction reads 338.5 ps, 17% over the estimate. OpenSTA on
the ECO's database with the sign-off's parasitics, with the driver replaced
in place:

.. code-block:: text

   driver                 _190892_/A2   place25622/A
   BUFx5_ASAP7_75t_L      338.5 ps      335.1 ps    (as routed)
   BUFx5_ASAP7_75t_SL     328.1 ps      324.7 ps    (drawn alike: a swap would keep the wires)
   BUFx6f_ASAP7_75t_L     327.3 ps      323.8 ps
   BUFx10_ASAP7_75t_L     305.7 ps      302.2 ps

Only a larger cell or a new buffer meets the limit, and either needs the
ECO round with placement and routing (``ECO_ROUTE = 1``), which does not
finish (below). Left for the next run: that round, or a larger slew margin
for long nets at global route.

Detailed routing on an unchanged routed database
=================================================

The ECO round with new cells stopped in detailed routing on R10 (1,490 to
3,797 violations, DRT-1231 on untouched nets). To separate the router from
the ECO's edits, ``detailed_route`` was run on R10's routed database with
no edit at all (four threads, ``-droute_end_iter 3``, stopped after the
first pass):

.. code-block:: text

   PROBE unrouted nets before: 0
   [INFO DRT-0199]   Number of violations = 1225.
   Viol/Layer          M1     M2     M3
   Metal Spacing      582    642      1
   elapsed time = 00:12:47, memory = 19015.44 (MB)

The router finds about as many violations on the untouched database as it
did after the ECO's 46 new cells, so the ECO's edits are not their cause.
A separate probe showed that the resizer's hold repair takes the wires off
only the nets that it splits (81 of 81) and leaves every other net's wires
as they were. Where the router's view of the stored wires differs from the
one it had when it wrote them is not found yet; the round stays off.

Sign-off on the release commit
==============================

The pending list was brought to R11 (commit b016cfe), and ``make signoff``
ran again in the project's checkout on the same build folder: every flow
stage and the ECO were found up to date, and the sign-off, the own checks
and the views ran again (42 minutes, ``signoff run -j 8``). The sign-off's
lines:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   OPEN  electrical   11 of 13 items passed, 689 s
           fail slew/func/SS: 2 pins over; worst _190892_/A2 0.3385 ns (at most 0.32), place25622/A 0.3351 ns (at most 0.32) [open: ...]
           fail slew/shift/SS: 2 pins over; worst _190892_/A2 0.3385 ns (at most 0.32), place25622/A 0.3351 ns (at most 0.32) [open: ...]
   PASS  slack        45 of 45 items passed, 691 s
   PASS  clocks       16 of 16 items passed, 1313 s
   SIGNOFF OPEN pasubio_tf (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed as in the clean run. ``--record`` renewed
``runs/signoff.csv``. The own checks and the views gave the same figures
as in the clean run below; the own checks end in error on the clock
insertion row alone (351.5 ps against 300 ps), as they are meant to.

Own checks
==========

``make own-checks`` on the ECO's final database, inside the clean
checkout's ``make signoff``:

.. code-block:: text

   scan_shift: pass, 1922 cycles, chain lengths 928 929 929 929 929 928 929 929 929 929 928 929 929 929 929 929 104
   four_state: pass
   vt_share: 13437 of 129697 standard cells are SLVT (10.4%), limit 35%
   ir_sections: VDD left   M7 22.1% a rail: worst 16.12 mV (2.30%) at clkbuf_leaf_228_clk_regs (4.05, 89.91)
   ir_sections: VDD fit    M7 22.1% a rail: worst 14.47 mV (2.07%) at FILLER_388_3126 (170.15, 106.11)
   ir_sections: VDD right  M7 10.8% a rail: worst 17.22 mV (2.46%) at clkbuf_leaf_487_clk_regs (372.55, 79.65)
   ir_sections: VSS left   2.28%, fit 2.11%, right 2.53% at clkbuf_leaf_487_clk_regs (372.55, 79.38)
   clock_report: clk registers 14863, insertion mean 328.8 ps, min 300.6 ps, max 351.5 ps, skew 51.0 ps
   clock_report: FAIL clk insertion 351.5 ps is over 300 ps
   clock_report: clk port registers 530, worst 10.5 ps from the mean
   clock_report: hclk registers 111, insertion mean 165.7 ps, max 174.9 ps, skew 16.9 ps; port registers within 8.7 ps
   clock_report: hit_ ports, worst setup slack 239.4 ps; res_ 254.0 ps; ahb_ 1761.1 ps
   gds_layers: PASS no shape above M7
   gds_layers: FAIL 1 layers with shapes above M7 or unknown      (the check's bad input, as intended)

Against R10 the latest ``clk`` register is 5.4 ps earlier and the skew
5.1 ps smaller; ``hclk``'s mean insertion grew by 11.0 ps, since its leaf
buffers now sit at their registers and the longer wire is the parent
nets'.

Views
=====

``make views`` inside the clean checkout's ``make signoff``: every
read-back passed. The SPEF of each corner equals the sign-off's, the
netlists link (129,716 instances of 153 masters; 323,777 with the physical
cells), the LEF abstract is the die's size with 662 ports, its supply pins
at 480 M7 strap ends per rail and obstructions on M1 to M7, and each
corner's Liberty model has 660 signal pins with 459 setup, 457 hold and 180
clock-to-output arcs. OpenSTA on the netlist with each corner's SPEF and
each mode's SDC (in ps, the sign-off's figure in brackets):

======== ========= ================== ==================
Mode     Corner    Setup (sign-off)   Hold (sign-off)
======== ========= ================== ==================
func     SS        5.76 (5.76)        24.40 (24.40)
func     TT        190.82 (190.82)    12.54 (12.54)
func     FF        287.37 (287.37)    2.67 (2.67)
shift    SS        672.39 (672.39)    20.28 (20.28)
shift    TT        747.59 (747.59)    12.54 (12.54)
shift    FF        788.59 (788.59)    2.67 (2.67)
======== ========= ================== ==================

The model's port timing against flat timing (worst port of each group, in
ps, with the largest difference of any one port):

==================== ================= ========================== ==========================
Ports                Figure            SS flat / model / largest  FF flat / model / largest
==================== ================= ========================== ==========================
hit_data (400)       setup             -119.2 / -119.2 / 0.0      -108.8 / -108.8 / 0.0
hit_data             hold              237.9 / 237.9 / 0.0        171.4 / 171.4 / 0.0
res_data (128)       clock to output,  485.4 / 490.2 / 10.4       299.4 / 302.1 / 5.1
                     late
res_data             clock to output,  402.2 / 418.8 / 27.6       255.3 / 264.3 / 15.5
                     early
ahb_hrdata (32)      clock to output,  282.1 / 282.4 / 9.4        180.6 / 180.7 / 4.7
                     late
ahb_hrdata           clock to output,  241.6 / 255.5 / 20.3       158.3 / 166.8 / 12.2
                     early
==================== ================= ========================== ==========================

As on R10, the model keeps one clock-to-output value for both ends of the
range, which is optimistic for hold at the chip's receivers by up to
27.6 ps at SS.
