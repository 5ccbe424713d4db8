.. ==========================================================================
.. r07_first_route.rst : first clock tree and routing of the full block
.. ==========================================================================

==========================================
R07 First clock tree and detailed route
==========================================

R06's placed database is taken through the project's clock-tree hooks,
global and detailed routing, filler insertion and GDS. The RTL is R06's.

Clock tree
==========

``flow/cts_pre.tcl`` models clock wires on M5 and takes the 19 SRAM clock
pins off the net. The tree is built from SLVT BUFx12 only, and
``flow/cts_post.tcl`` hangs each SRAM pin on the nearest register leaf
(14 to 59 um from its driver), reads the SDC again with the tree built and
repairs setup, then hold.

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 197 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 10513 sinks.
   [INFO CTS-0036]  inserted 23 delay buffers
   [INFO RSZ-0094] Found 487 endpoints with setup violations.
   [INFO RSZ-0032] Inserted 8183 hold buffers.
   clock_report: clk registers 14866, insertion mean 346.3 ps, min 321.5 ps, max 369.2 ps, skew 47.7 ps
   clock_report: clk port registers 530, worst 17.1 ps from the mean
   clock_report: hit_ ports, worst setup slack 329.1 ps
   clock_report: res_ ports, worst setup slack 212.1 ps

The 197 "macro" sinks are the clock gates. The tree builder balances the
gated branches, whose own subtrees are up to three buffers deep behind the
input-stage gates, against the register tree with 23 delay buffers, two of
them at the root of the register tree. The register tree is seven to eight
BUFx12 stages deep at about 30 ps each. The insertion delay therefore misses
the 300 ps aim by about 70 ps at the slow corner (placement estimate). The
port registers are within 17.1 ps of the mean, inside the 30 ps limit, and
the ``res_`` paths keep 212 ps of setup slack, so the miss costs only the
derate on the extra insertion. A trial with clusters of 30 sinks within
60 um cut the register tree from 945 to 400 buffers but kept seven stages
and the same 380 ps maximum, so it was not taken.

Global route
============

Global routing has no overflow on any layer (16.5% of the M2 to M7
capacity). The stock repair after global route was stopped twice:

.. code-block:: text

   0* | ... |  -71.455 |  -9743.1 | ... | 537 | u_regs.stage_data\[185\]$_DFFE_PP_/D
   460* | ... |  -24.442 | ... | u_time_fit.g_lane\[1\].u_lane.u_sum_square.partial_high\[23\]$_DFF_P_/D
   760* | ... |  -24.442 | ... | (unchanged for over 700 iterations, 10% of the endpoints)

The routed database of R07 therefore had hold repair only after global
route (``RSZ-0032 Inserted 937 hold buffers``) and no setup repair.

Detailed route
==============

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 665126 um.
   Total number of vias = 1208995.
   Elapsed time: 33:18.21 (12 threads), peak memory 20.2 GB
   [INFO DPL-0001] Placed 187170 filler instances.
   Design area 29356 um^2 52% utilization.

The detailed router converged to no violations in 33 minutes. Parasitics
extracted by OpenRCX with the platform's rules give a worst setup slack of
-49.9 ps (131 endpoints, -1.08 ns) and a worst hold slack of -8.3 ps. The
worst setup path runs from ``u_bridge.request_address`` through the
register decode to ``u_regs.stage_data``, with 74 ps of clock skew
against it. The flow's final report put the static drop at 26% of the
slow-corner supply with its own default activity (0.406 W), which is far
above the workload's power and not the sign-off figure, but marks the grid
for a check.

An ECO script on the routed database (``flow/eco.tcl``) stopped before any
edit, once with ``RSZ-0074 Failed to build tree from global routes`` and
once in the global router's callback on the first cell swap (signal 11).

Sign-off
========

``signoff run signoff/pasubio_tf.toml -j 4`` on a copy of R07's results
(``-D results=...``). The run was stopped after 75 minutes to free cores
for R08, with drc (44 of 122 windows), mutants and rtl unfinished. Every
other check completed:

.. code-block:: text

   PASS  size, placement, design, grid, equiv, lvs, crossings, coverage,
         parasitics, corners, macros, power, bench, routing, gatesim,
         clocks, exceptions, constrained, sdc
   FAIL  structure    unread_input: ahb_htrans[0]
   FAIL  electrical   slew/func/SS: 14 pins over; worst place24660/A 0.3369 ns (at most 0.32)
                      port_buffers: 11 ports meet logic with no buffer or pad between: scan_in[10], ...
   FAIL  slack        setup/func/SS: -0.049938 ns, u_time_fit.g_lane[1].u_lane.recip[14] to
                        u_time_fit.g_lane[1].u_lane.u_recip.partial_high[25]; 90 of 31518 endpoints miss
                      hold/func/FF: -0.008281 ns, u_ingress.port_data[288] to u_ingress.capture_phi[4][11];
                        59 of 31515 endpoints miss
                      hold/shift/SS: -0.047713 ns, scan_in[15] to u_selector.res_data[4]/SI; 9 endpoints
                      hold/shift/FF: -0.035824 ns, 68 endpoints
   FAIL  ir           drop/VDD: 3.4717 % (at most 3), 24.3 mV at clkbuf_6_5__f_clk_regs (9.72, 95.31)
                      drop/VSS: 3.461 % (at most 3), 24.2 mV at clkbuf_6_5__f_clk_regs (9.72, 95.04)

The unread ``ahb_htrans[0]`` is by design (the slave answers SEQ as NONSEQ
and BUSY as IDLE) and is now listed under ``[[allow]]``. The GDS failed
the project's layer check on layer 26/0, where the stream wrote the ten
channel placement blockages; the final stage now removes them first.

The drop is worst in the left section, where the input stage sits under
the sparse M7 pitch (``scripts/ir_sections.py``):

.. code-block:: text

   VDD left     1.1 to  123.6 um, M7 10.8% a rail: worst 24.30 mV (3.47%)
   VDD fit    123.6 to  253.9 um, M7 22.1% a rail: worst 16.28 mV (2.33%)
   VDD right  253.9 to  376.4 um, M7 10.8% a rail: worst 17.43 mV (2.49%)

The marker files of the 44 DRC windows that ran list a few markers of
rules outside the stock set (GCUT.AUX.1, M2.A.1, M3.A.1, M4.W.5,
V1.M2.EN.2). The drc check did not finish on R07; on R08 it counted none of
them as a violation (R08 record).

Decision
========

R08 reruns global route with a bounded setup repair, then detailed route.
The scan inputs' buffers and hold, the slew margin and the left section's
M7 pitch are left for the next full run.
