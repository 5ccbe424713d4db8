.. ==========================================================================
.. integration.rst : notes for chip integration
.. ==========================================================================

=====================================
Pasubio-TF integration notes
=====================================

1 Block
=======

Pasubio-TF is the time-of-flight track fitter of one azimuthal sector, a
flat hard macro on ASAP7 with the metal stack cut to M1 to M7. The chip
carries eight of them. Each takes candidates from the pattern matcher that
abuts its left edge and sends results to the duplicate-removal block on its
right edge. The AHB-Lite port, the clocks, the resets and the scan pins are
on the bottom edge, and the top edge carries supply only.

The floorplan, clocking and timing budget of the specification ("Pasubio-TF
time-of-flight track fitter", sections 10 to 12) remain the plan. These
notes give what the chip has to provide and what the routed block measures.
Every figure names the run that made it. The figures are those of run
R12, the release run (RTL of commit de1f14d, routed from an empty build
folder by the flow of commit 6e972ff, with the timing ECO, and signed off
again with the pending list of commit d17b228), unless a row names another run. Figures that rest on the kit's typical-only SRAM view
(timing through a macro, macro power and the drop that follows from it)
are marked as estimates. The block is signed off (SIGNOFF PASS, R12); the
open item of the project is in section 10.

2 Outline
=========

The outline is derived from the synthesized netlist of the frozen RTL as
the specification, section 10.1, describes: standard-cell and macro area
at 50% utilization, a core 2.5 times as wide as it is tall, the height
snapped to whole rows until the top macros' pins fall on M4 tracks, and the
width snapped to the site grid. Coordinates in this document are in um from
the lower-left corner of the die, with the block in R0.

The outline is listed in the table below.

=============================== =========================================
Quantity                        Value
=============================== =========================================
Die                             377.46 x 152.28 um, 57,479.6 um2
Core                            1.08 to 376.38 um by 1.08 to 151.20 um
Core area                       375.30 x 150.12 um, 56,340.0 um2
Margin, die to core             1.08 um on every side
Layers                          M1 to M7, no shape above M7 (R14)
Utilization                     50% at placement, 53% routed (R12)
=============================== =========================================

The outline is fixed. The sign-off holds the die area between 57,470 and
57,490 um2.

3 Pins
======

3.1 Placement
-------------

The block has 660 signal pins, each 0.3 um deep at the die edge and as
wide as its layer's minimum width. The pins of the routed database of R10
are listed in the table below, from the lowest position upward on the left
and right edges and from left to right on the bottom edge. Positions are
pin centres. The top edge has no signal pin.

========= ========================= ========= ====================== ==============
Edge      Pins                      Layer     Position (um)          Pitch (um)
========= ========================= ========= ====================== ==============
left      ``hit_valid``             M4        y = 1.260
left      ``hit_data[0:399]``       M6 even,  y = 1.616 to 151.020   0.374
                                    M4 odd
right     ``res_valid``             M4        y = 1.644
right     ``res_data[0:127]``       M6 even,  y = 2.832 to 150.636   1.164
                                    M4 odd
bottom    ``clk``                   M5        x = 188.748
bottom    ``ahb_haddr[0:15]``       M5        x = 264.300 to 276.204 about 0.81
bottom    ``ahb_hrdata[0:31]``      M5        x = 277.020 to 301.644 about 0.81
bottom    ``ahb_hready``            M5        x = 302.412
bottom    ``ahb_hreadyout``         M5        x = 303.228
bottom    ``ahb_hresp``             M5        x = 303.996
bottom    ``ahb_hsel``              M5        x = 304.812
bottom    ``ahb_hsize[0:2]``        M5        x = 305.580 to 307.212 about 0.81
bottom    ``ahb_htrans[0:1]``       M5        x = 307.980 to 308.796
bottom    ``ahb_hwdata[0:31]``      M5        x = 309.564 to 334.188 about 0.81
bottom    ``ahb_hwrite``            M5        x = 335.004
bottom    ``hclk``                  M5        x = 335.772
bottom    ``hresetn``               M5        x = 336.588
bottom    ``rst_n``                 M5        x = 337.404
bottom    ``test_mode``             M5        x = 338.172
bottom    ``scan_en``               M5        x = 338.988
bottom    ``scan_in[0:16]``         M5        x = 339.756 to 352.476 about 0.81
bottom    ``scan_out[0:16]``        M5        x = 353.292 to 365.964 about 0.81
========= ========================= ========= ====================== ==============

Every bus runs from bit 0 upward in the direction of the table. The
``hit_`` and ``res_`` pins alternate between M4 and M6, so neighbouring
pins on one layer are twice the listed pitch apart.

3.2 Pin script
--------------

The floorplan script finds the ports by query and orders each group by
name, the scalar first and then the bits of each bus from 0 upward. It
spreads a group evenly along its edge, each pin in the middle of an equal
step, cycling through the group's layers, and ``place_pin`` puts each pin
on the nearest track. The groups are the following.

* ``hit_valid`` and ``hit_data`` over the core's height on the left edge,
  on M4 and M6.
* ``res_valid`` and ``res_data`` over the core's height on the right edge,
  on M4 and M6.
* The AHB ports in alphabetical order, then ``hclk``, ``hresetn``,
  ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out``, on
  M5 along the bottom edge from 10 um right of the last macro (253.89 um)
  to 10 um inside the core's right edge, under the control logic.
* ``clk`` alone on M5 at the mouth of the bottom channel nearest the middle
  of the width (183.73 to 193.73 um, between ``u_fit[1].u_row[2]`` and
  ``u_fit[1].u_row[3]``), so that the tree reaches both ends alike.

The script stops with an error when a signal port is left without a pin.

4 Clocks and port budgets
=========================

4.1 Insertion delay
-------------------

``clk`` runs at 943 ps and ``hclk`` at 4.0 ns, with no phase relation. In
the ``shift`` mode both run at 10 ns. The insertion delay of each tree
from the block's pin to its registers is listed in the table below, with
extracted parasitics.

====== ====== ========= ============= ============= ========= ===============================
Clock  Corner Mean (ps) Earliest (ps) Latest (ps)   Skew (ps) Source
====== ====== ========= ============= ============= ========= ===============================
clk    SS     328.7     299.8         350.7         50.8      R12, ``make clock-report``
clk    TT     256.6     232.0         272.1         40.0      R11, sign-off
clk    FF     216.8     194.0         230.2         36.2      R11, sign-off
hclk   SS     162.6     154.7         173.7         18.9      R12, ``make clock-report``
hclk   TT     131.2     122.1         140.4         18.3      R11, sign-off
hclk   FF     113.6     103.2         122.9         19.7      R11, sign-off
====== ====== ========= ============= ============= ========= ===============================

The port budgets count from the mean arrival at the block's port
registers. The chip's tree must therefore deliver ``clk`` to the block's
pin earlier than to the port registers of the pattern matcher and the
duplicate remover by the block's mean insertion delay, 328.7 ps at SS
(R12). The same holds for ``hclk`` against the fabric's registers, at
162.6 ps (R12). The TT and FF rows are R11's and were not measured again
on R12, whose tree stage printed the same lines as R11's (the same leaf
buffers moved and added, the same 9,167 hold buffers). The chip's tree will not scale across corners exactly as
the block's does, and the difference at FF comes out of the hold margins
of section 4.2. The latest register misses the specification's target of
300 ps, because the gated branches are balanced against the register tree
with delay buffers (specification, sections 12.1 and 12.3). The tree of
``hclk`` is 71 ps longer than in R08 (92.0 ps mean at SS): since R11 its
leaf buffers sit at their registers, so that the leaf nets are short, and
the longer wires are the upper nets' (specification, section 12.3).

The 530 port registers of ``clk`` receive the clock within 10.9 ps of the
mean and the 85 of ``hclk`` within 10.2 ps (R12), against 30 ps. The sign-off
takes each clock pin as driven by a ``BUFx4_ASAP7_75t_L``, and the chip's
driver must be at least as strong. The slew at the register clock pins
then stays within the sign-off's limit of 60 ps at TT (R12 sign-off; R10
reached 89.0 ps on the leaves of ``hclk``).

4.2 Port budgets
----------------

The budget of each port group is listed in the table below. Delays count
from the mean clock arrival at the block's port registers, every input is
taken as driven by a ``BUFx4_ASAP7_75t_L``, and the slacks are those of the
worst port path at SS with 28 ps of setup uncertainty and 5% derates (R12,
``make clock-report``).

======================== ===== ====== ================ ============ ====== ==========================
Ports                    Clock Dir    Max, min (ps)    Load (fF)    Mode   Setup slack, R12 (ps)
======================== ===== ====== ================ ============ ====== ==========================
``hit_``                 clk   in     380, 0                        both   241.6
``res_``                 clk   out    425, 0           4            both   246.8
``ahb_``                 hclk  in     1,800, 0                      both   1,761.2 (all ``ahb_``)
``ahb_``                 hclk  out    1,800, 0         10           both
``hresetn``              hclk  in     1,800, 0                      func
``scan_in[0:15]``        clk   in     1,800, 0                      shift
``scan_in[16]``          hclk  in     1,800, 0                      shift
``scan_out[0:15]``       clk   out    1,800, 0         10           shift
``scan_out[16]``         hclk  out    1,800, 0         10           shift
======================== ===== ====== ================ ============ ====== ==========================

The budgets assume the following of the neighbours.

* The pattern matcher launches ``hit_`` from registers that see the same
  mean arrival of ``clk``. Its clock-to-output time, its wire to the edge
  and any lead of its clock over the block's mean must fit in 380 ps at SS.
  Its data must not change before the mean arrival (minimum 0). The block
  keeps 535 ps from pin to register after uncertainty.
* The duplicate remover captures ``res_`` in registers that see the same
  mean arrival. Its wire from the edge and its setup time must fit in
  425 ps at SS, and its hold time, less its wire, must not exceed 0. The
  block keeps 490 ps for its clock-to-output time, its wire to the pin and
  the 5% derate on its insertion delay.
* The fabric drives the AHB inputs and ``hresetn`` within 1.8 ns of the
  ``hclk`` edge and captures the AHB outputs with 1.8 ns to spare of the
  4.0 ns period.
* ``hit_`` and ``res_`` pins are loaded by no more than 4 fF and the AHB
  and scan pins by no more than 10 fF.

In the ``func`` mode the scan ports are false paths. In the ``shift`` mode
the ``hit_``, ``res_`` and AHB ports keep their functional budgets on the
10 ns clocks.

5 Resets
========

The two resets are listed in the table below. Both are active low and
asserted asynchronously.

=========== ======= ========================================== ==========================================
Reset       Domain  Release                                    Timing
=========== ======= ========================================== ==========================================
``rst_n``   clk     at any time, through a two-stage           943 ps from the pin with the tree left
                    synchronizer                               out, no removal check
``hresetn`` hclk    synchronous to ``hclk``                    AHB input, 1.8 ns
=========== ======= ========================================== ==========================================

A low pulse on ``rst_n`` of any length resets the whole main domain (the
testbench applies pulses down to 1 ns), because the synchronizer stretches
it. The clock of a domain must run after a reset, because every
synchronous reset of the domain is driven by the second of two flip-flops
that follow its synchronizer.

At power-up both resets are held low while both clocks run, and either may
be released first. The block then behaves as follows.

1. The main domain leaves reset within five ``clk`` cycles after ``rst_n``
   rises, and MAIN_IN_RESET in FABRIC_STATUS falls within four ``hclk``
   cycles after that.
2. After ``hresetn`` rises, the slave's own reset ends four ``hclk``
   cycles later. A transfer taken before then waits for it and is then
   answered as the interface description, section 3, gives.
3. The bridge takes requests 32 ``clk`` cycles after the main domain has
   left reset.
4. Any low pulse on ``rst_n`` sets MAIN_RESET, so it may be set after
   power-up, unless the pulse ends less than three ``hclk`` cycles after
   ``hresetn`` rises (a pulse inside an ``hresetn`` pulse included). Such a
   pulse may leave MAIN_RESET and MAIN_IN_RESET clear, as at power-up, and
   a transfer taken in those cycles then executes once the main domain
   takes requests again. Until software clears MAIN_RESET (write 1 to
   FABRIC_STATUS bit 0), every access other than to FABRIC_STATUS answers
   ERROR.
5. Software loads the calibration and fit memories, the velocity table and
   the configuration registers while the fitter is stopped, and then
   writes RUN = 1 in CTRL.

A reset of one domain alone is allowed at any time. ``rst_n`` alone empties
the pipeline, stops the fitter and clears the counters and registers, and
keeps the memories and the velocity table. ``hresetn`` alone leaves fitting
untouched. The specification, section 7, and the interface description,
sections 5 and 6, give the outcome of a reset during a transfer.

6 Scan
======

The scan chains are listed in the table below, with the lengths of the
routed netlist.

=========== ======= ================ ==============================
Chains      Clock   Flip-flops each  Pins
=========== ======= ================ ==============================
0 to 15     clk     928 or 929       ``scan_in[k]``, ``scan_out[k]``
16          hclk    104              ``scan_in[16]``, ``scan_out[16]``
=========== ======= ================ ==============================

In scan shift ``scan_en`` and ``test_mode`` are high and both clocks run at
10 ns. ``scan_en`` opens every clock gate and selects the scan input of
every scan flip-flop, and ``test_mode`` bypasses both reset synchronizers.
A pattern passes every chain of the routed netlist in 1922 shift cycles
(R10, ``make scan-shift``). The constraints time two modes, ``func`` and
``shift``. A capture cycle is not timed as a mode of its own.

The test pins follow these rules.

* In functional operation ``scan_en`` and ``test_mode`` are held low. The
  sign-off holds both at 0 in the ``func`` mode.
* Both change only between test phases, with no edge of either clock
  within 30 ns (three shift periods) before or after a change. The sign-off
  takes them as constants, and the flow times them only to 30 ns from the
  pin with the tree left out and checks no hold on them.
* ``rst_n`` and ``hresetn`` are held between shift bursts, because with
  ``test_mode`` high they reach the flip-flops without their synchronizers.
  Each is bounded to one shift period from the pin, with no removal check.

7 Power
=======

7.1 Feed points
---------------

The supplies enter at the ends of the M7 straps on the top and bottom
edges, where the chip's grid joins. Each end is a VDD or VSS pin on M7,
0.544 um wide and 1.0 um deep at the die edge, and the chip's grid must
join every one of them on both edges. No supply pin lies anywhere else.

The M7 straps run vertically over the whole height, in VDD and VSS pairs.
The current power grid script builds them in three sections along the
width, whose bounds it takes from the fit macros' extents, as listed in the
table below.

=============================== ================= ========== ========== ======== ===============
Section                         x (um)            Pitch (um) Width (um) Straps   M7 tracks
                                                                        per rail per rail
=============================== ================= ========== ========== ======== ===============
Input and calibration (left)    1.08 to 123.57    2.56       0.544      47       22.1% (R10)
Fit                             123.57 to 253.89  2.56       0.544      50       22.1% (R10)
Right                           253.89 to 376.38  5.12       0.544      23       10.8% (R10)
=============================== ================= ========== ========== ======== ===============

The VDD and VSS straps of a pair are 0.544 um apart, so the grid has 120
strap ends of each rail on each edge (R10; R08 was built with a pitch of
5.12 um over the left section and had 96). The LEF abstract gives every
end.

Below M7 the grid has M6 straps 0.288 um wide every 10.8 um (3.6% of the
M6 tracks per rail, R10), M5 straps 0.12 um wide every 5.4 um (2.7 um over
the macros, where they reach the macros' M4 supply bars) and the M1 and M2
followpin rails. None of these reaches the edge.

7.2 Static drop
---------------

The sign-off feeds each rail at every strap end at the full supply and
measures the block's own static drop at TT (0.7 V) with the workload's
power, against 3%. The chip's grid up to the strap ends adds its own drop,
so the chip's share of each rail's 3% is what the block leaves. The worst
drop of each M7 section of R12 is listed in the table below (R12 sign-off
and ``make ir-sections``, estimate).

=============== ====== ================ ================ ==========================
Section         Rail   Worst drop       Place (um)       Left to the chip
=============== ====== ================ ================ ==========================
Left            VDD    16.11 mV, 2.30%  (4.05, 89.91)    0.70%
Left            VSS    15.92 mV, 2.27%  (3.08, 84.78)    0.73%
Fit             VDD    14.46 mV, 2.07%  (170.15, 106.11) 0.93%
Fit             VSS    14.77 mV, 2.11%  (170.15, 106.38) 0.89%
Right           VDD    17.23 mV, 2.46%  (372.55, 79.65)  0.54%
Right           VSS    17.71 mV, 2.53%  (372.55, 79.38)  0.47%
=============== ====== ================ ================ ==========================

The block leaves the chip at least 0.47% of each rail's 3%, least in the
right section, where the M7 pitch is 5.12 um. In R08, with the left
section at 5.12 um as well, the block took 3.47% there and left nothing.

7.3 Power
---------

The power of R10 at TT with the sustained workload is listed by group in
the table below (R10 sign-off, grouped from its per-instance power,
estimate).

=============================== ==========
Group                           Power (mW)
=============================== ==========
Macros                          90.9
Clock tree                      15.7
Sequential cells                14.6
Combinational cells             2.9
Total                           124.1
=============================== ==========

The macro figure holds each macro's power from the kit's typical-only view
and, on top of it, the specification's figure for static IR (section 8).
Leakage is 2.9 mW of the total. Each rail carries 177 mA on average at
0.7 V.

8 Macros
========

The block contains 19 SRAM macros of the kit, each behind a wrapper and
none visible at the block's pins. They are listed in the table below with
their places in R10 (the same as in R08) and their power per instance
(R08 sign-off, estimate; R10 gives the same macro total, 90.9 mW).

================ ===== ============= ====== ======================= ================= ============ =======
Macro            Count Size (um)     Edge   Instances               x (um)            Liberty (mW) IR (mW)
================ ===== ============= ====== ======================= ================= ============ =======
fakeram7_256x32  3     8.36 x 42.00  top    ``u_cal[0:2]``          16.08 to 51.16    2.98         4.18
fakeram7_256x32  3     8.36 x 42.00  bottom ``u_cal[3:5]``          16.08 to 51.16    2.98         4.18
fakeram7_64x256  1     33.25 x 46.80 bottom ``u_pre``               65.16 to 98.41    2.99         5.99
fakeram_256x64   6     16.72 x 42.00 top    ``u_fit[0].u_row[0:5]`` 123.57 to 253.89  2.98         4.98
fakeram_256x64   6     16.72 x 42.00 bottom ``u_fit[1].u_row[0:5]`` 123.57 to 253.89  2.98         4.98
================ ===== ============= ====== ======================= ================= ============ =======

The Liberty figure is each instance's power from the kit's view under the
workload (2.85 mW internal and 0.13 mW leakage). The IR figure adds the
specification's 2.0, 1.2 and 3.0 mW for the three macro types. The kit
ships the macros with a typical timing view only, which every corner uses
with a 10% derate early and late, so setup and hold through a macro are
estimates. No port path passes through a macro. Since R11 each macro's clock pin
has a tree buffer of its own beside it; R10's two hold misses at a fit
macro's address pins are closed (hold +2.2 ps at FF on R12).

9 Views
=======

The hand-off views are listed in the table below. ``make views`` builds
them into ``build/views`` from the flow's final database, and ``make
signoff`` runs it.

=============== ============================================================ ==============
View            Content                                                      Corners, modes
=============== ============================================================ ==============
GDS             final layout, layers M1 to M7 only
Verilog netlist final netlist, with and without the physical cells
LEF abstract    outline, signal pins, supply pins at the M7 strap ends,
                obstructions on M1 to M7
Liberty         late and early timing models of the block                    SS, TT, FF
SPEF            extracted parasitics of the routed block                     SS, TT, FF
SDC             constraints of each mode at each corner                      ``func``, ``shift``;
                                                                             SS, TT, FF
=============== ============================================================ ==============

The corners are SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V, 0 C).
The SDC carries the budgets of section 4.2. It is written once for each
mode and corner, because each budget counts from the mean clock arrival at
the port registers, which differs by corner. A single file for all three
corners missed hold in ``shift`` by 1.6 to 3.3 ps on R08.

Each corner has two Liberty models of the ``func`` mode,
``pasubio_tf_CORNER_late.lib`` for setup and ``pasubio_tf_CORNER_early.lib``
for hold, to be read as the maximum and the minimum library of that corner
(in OpenSTA ``read_liberty -max`` and ``read_liberty -min``). A single model
read for both ends is optimistic for hold at the chip's receivers, by up to
22.4 ps at SS on R12. Clock-to-output tables run over the clock port's slew
(0 to 160 ps) and the output load (pin capacitance plus 0 to 64 fF), and
setup and hold tables over the clock and data slews (0 to 320 ps). Every
port is written undriven, so that the chip's own drivers are not counted
twice, and the models carry no derate, which the chip applies itself.

``make views`` compares every bit of every timed port, both edges and both
ends, with flat timing of the block at two conditions (the budgets' loads
without input slew, and 35 ps of slew at three times the loads), and fails
on any arc that is optimistic by more than 0.5 ps. On R12's database
(R13's views, the same database rebuilt) the worst arc is 0.23 ps optimistic (``ahb_hwdata`` setup and ``ahb_hrdata`` at SS), within
the tolerance that linear interpolation between table points needs. The
single-value model that OpenSTA's ``write_timing_model`` writes fails the
same comparison (2,121 arcs at SS), and ``make views`` checks that it does
(R13).
Release 1.1's models had one clock-to-output value for both ends and were
up to 19.8 ps optimistic for hold at SS on ``res_data``. Each view is read
back once by ``make views``: the netlist with the SPEF and SDC in OpenSTA
gave the sign-off's slack in both modes at every corner within 0.01 ps on
R12 (``runs/r12_release_build.rst``).

10 Open items
=============

The block is signed off: R12 ends ``SIGNOFF PASS``. One target of the
specification is missed and stands as the project's own row in
``signoff/pending``; it is listed in the table below with what it means
for the chip.

=============================== ================================= ==========================================
Item                            R12                               For the chip
=============================== ================================= ==========================================
Clock insertion                 350.7 ps at the latest register,  the chip's tree balances against the
                                328.7 ps mean, against 300 ps     measured figure (section 4.1)
=============================== ================================= ==========================================

Setup is met at SS with +5.3 ps after the timing ECO, which swapped 8 cells
to their SLVT flavour on the routed wires, and hold at FF with +2.2 ps.
R11's slew miss on one long net (338.5 ps against 320 ps) is closed by a
wider slew margin in the repair after global route; the worst pin of R12
reads 288.5 ps at SS (``runs/r12_release_build.rst``).

11 Release 1.2
==============

Release 1.2 adds the read-only counter CNT_REFIT at 0x0058 in the main
domain ("Pasubio-TF interface", section 3.1, and the specification,
section 6.2). For the chip, the register is the only functional
change: the result word, the latency of 62 cycles and the interval of six
cycles stay as they are, and in release 1.1 the address answers ERROR. The
release is made by ECO on release 1.1's routed block, so the outline, the
pins and their order, the power grid and every base cell's place stay, and
the port budgets of section 4.2 do not change.

Release 1.2 is not closed. Its ECO (R13, ``runs/r13_refit_eco.rst``) ends
routed with setup missed by 221.8 ps on the new counter, so it has no
final database, views or sign-off yet, and the chip must integrate release
1.1. The views of release 1.1 were built again with the late and early
models of section 9 (R13, from a clean checkout), which changes how the
chip reads the Liberty models, not the block.

