.. ==========================================================================
.. r08_bounded_repair.rst : routed block with bounded setup repair
.. ==========================================================================

==============================================
R08 Routed block with bounded setup repair
==============================================

R07's clock tree (``4_cts.odb``) is taken through global route again, with
setup repair bounded at 500 iterations on the worst tenth of the failing
endpoints, then hold repair at 10 ps, detailed route, fillers, the removal
of the channel placement blockages, and GDS. Flow of commit 9e45113, RTL of
commit de1f14d.

.. code-block:: text

   0*    |  -71.455 | ... | u_regs.stage_data\[185\]$_DFFE_PP_/D
   final |  -23.363 | -3959.1 | -2455.9 | 271 | u_transform.u_dcot.partial_high\[22\]$_DFF_P_/D
   [INFO RSZ-0051] Resized 3097 instances: 120 up, 0 up match, 0 down, 2977 VT
   [INFO RSZ-0032] Inserted 936 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.
   Elapsed time: 32:58.04 (12 threads), peak memory 19.8 GB
   Design area 29372 um^2 52% utilization.
   final_pre: 10 placement blockages removed

Sign-off
========

``signoff run signoff/pasubio_tf.toml -j 3 -D results=...`` on a copy of
R08's results, and the drc check again on its own with ten jobs
(``--only drc -j 10``), which ran the deck on 122 of the die's 608 windows
in 13 minutes:

.. code-block:: text

   FAIL  drc   3 of 8 items passed, 771 s
         fail pending/rule/GCUT.AUX.1: nothing fails under the pending row ...: remove the row
         (and likewise M2.A.1, M3.A.1, M4.W.5, V1.M2.EN.2)
         note: the deck ran on 122 of the die's 608 windows; --seed draws others
         note: 39954 markers lie in 16 rules that stock blocks break too, and are not judged
   figures: drc_violations 0, drc_stock_markers 39954

The only failures were the pending rows written from R07's marker files,
which the check does not count as violations; they are removed. The full
run gave these verdicts:

.. code-block:: text

   PASS  lock, size, structure, placement, design, grid, crossings, lvs, equiv,
         parasitics, corners, macros, coverage, power, bench, routing,
         constrained, clocks, exceptions, sdc
   FAIL  electrical  slew/func/SS: 2 pins over; worst place24660/A 0.3416 ns (at most 0.32)
                     port_buffers: 11 ports meet logic with no buffer or pad between: scan_in[10], ...
   FAIL  slack       setup/func/SS: -0.012759 ns, u_ingress.capture_valid[5] to
                       u_ingress.fill_diff_phi[16]; 5 of 31518 endpoints miss, by 0.04352 ns in all
                     hold/func/FF: -0.008994 ns, u_ingress.port_data[288] to u_ingress.capture_phi[4][11];
                       72 of 31515 endpoints miss
                     hold/shift/SS: -0.048692 ns, scan_in[15] to u_selector.res_data[4]/SI; 9 endpoints
                     hold/shift/TT: -0.039935 ns, 9 endpoints; hold/shift/FF: -0.035569 ns, 81 endpoints
   FAIL  ir          drop/VDD: 3.4721 % (at most 3), 24.3 mV at clkbuf_6_5__f_clk_regs (9.72, 95.31)
                     drop/VSS: 3.4616 % (at most 3), 24.2 mV at clkbuf_6_5__f_clk_regs (9.72, 95.04)

The gate-level runs and the comparison with the RTL finished later:

.. code-block:: text

   PASS  gatesim  24 of 24 items passed, 5860 s
   FAIL  rtl      5 of 6 items passed, 5758 s
         fail registers: 581 of 15011 registers' next states differ from the RTL:
           u_ingress.late_radius[2][0], ... and 576 more
         note: 121 registers of the RTL have no partner: u_time_fit.path_line[14][11], ...
         note: 138 registers of the final netlist have no partner: u_ingress.late_radius[1][0], ...

The synthesized netlist names some registers apart from the RTL. The array
``late_radius [2:5]`` of 12-bit words comes out as ``late_radius[1]`` and
``late_radius[2]`` of 24 bits each, so the check pairs registers that are
not the same, and the difference spreads to what they feed (the counters,
the time-fit lanes). The final netlist equals the synthesized one (equiv)
and passes every bench run from random and all-ones starts (gatesim), so
no functional difference has been seen, but the check stands failed and
is listed in ``signoff/pending``.

The full run ended with this verdict (the record item asks for
``runs/signoff.csv``, which a later ``--record`` run wrote):

.. code-block:: text

   PASS  drc      3 of 3 items passed, 6924 s
   PASS  mutants  2 of 2 items passed, 6997 s
   PASS  goals    2 of 2 items passed
   ERROR record   runs/signoff.csv has no row for pasubio_tf: run once with --record, and commit it
   figures: synth_cells=1.1303e+05 die_area_um2=57480 core_area_um2=56340 cell_area_um2=17053
            wire_length_um=6.6536e+05 power_mw=123.96 period_ns=0.943
            setup_slack_ns=-0.012759 hold_slack_ns=-0.048692
   SIGNOFF FAIL pasubio_tf (not signed off): 24 passed; failed: rtl, ir, slack, electrical, record;
            not applicable: frozen, antenna, rebuilt, levels, faults

=========================== ============ ============
Figure                      R07          R08
=========================== ============ ============
Setup, func, SS (ps)        -49.9        -12.8
Setup endpoints missing     90           5
Hold, func, FF (ps)         -8.3         -9.0
Hold, shift, SS (ps)        -47.7        -48.7
Slew pins over the limit    14           2
Static drop, VDD            3.47%        3.47%
Power at TT, workload (mW)  not read     124.0
Standard cells              not read     124,159
SLVT share                  not read     11.0%
=========================== ============ ============

The bounded repair took setup from -49.9 ps to -12.8 ps at sign-off, and
the five remaining endpoints are in the input stage's fill path. The
project's own checks on R08 (``make scan-shift``, ``make clock-report``,
``make vt-share``, ``make gds-layers``, ``make grid-share-final``):

.. code-block:: text

   clock_report: clk registers 14866, insertion mean 320.9 ps, min 296.7 ps,
                 max 349.3 ps, skew 52.6 ps (extracted, SS)
   clock_report: clk port registers 530, worst 21.7 ps from the mean
   clock_report: res_ ports, worst setup slack 234.7 ps
   vt_share: 13704 of 124159 standard cells are SLVT (11.0%), limit 35%
   gds_layers: PASS no shape above M7
   scan_shift: pass, 1922 cycles, chain lengths 929 (x16) 104
   M7 fit 123.57 to 253.89 um: 22.1% a rail; left and right: 10.8%; M6 3.6%

Trial after R08
===============

Global route again with a scan-input buffer on each ``scan_in`` port, a
10% slew margin and a 20 ps hold margin. The hold repair found 11,834
endpoints under the margin and had inserted 2,573 buffers after 1,740
iterations, so the trial was stopped and not taken. A margin of 20 ps
would add about 10,000 buffers for 72 endpoints that miss by at most 9 ps.

ECO trial on R08
================

``flow/eco.tcl`` on R08's routed database (10 threads). Its own OpenRCX
extraction gives the sign-off's figures (``worst slack max -12.76``,
``worst slack min -8.99``). After the signal wires are taken off and the
block is routed globally afresh, the repair no longer sees those slacks:

.. code-block:: text

   [INFO RSZ-0094] Found 16 endpoints with setup violations.
   final | ... |   19.028 | ... | u_preest.u_lane_p.partial_low\[24\]$_DFF_P_/D
   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [INFO RSZ-0046] Found 1071 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1794 hold buffers.
   Signal 11 received
    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
    5# odb::dbInst::setLocation(int, int)
    6# dpl::Opendp::updateDbInstLocations()

The repair ran on wire-load estimates for the nets it touched, and the
following detailed placement stopped in the global router's callback. The
script is therefore not used, and its next form must keep the extracted
parasitics through the repair and give the router the changed nets only.

Open
====

The remaining misses are listed in ``signoff/pending``. The next full
run needs the scan inputs timed for hold in the flow's SDC and buffered at
the stitch, a slew margin in repair_design, a denser M7 pitch over the
input stage, and the hold and setup ECO on extracted parasitics.
