.. ==========================================================================
.. r05_time_fit_restructured.rst : placement with the restructured time fit
.. ==========================================================================

==================================================
R05 Placement with the restructured time fit
==================================================

The time fit was restructured after R04: no schedule select drives an
adder or a multiplier any more, the spread N S2 - S1^2 takes two stages
(one more cycle of latency, 62 in all), the RECIP products go through
``tf_mul``, and each fit multiplier reads its coefficients from a register
of its own.

.. code-block:: text

   global place report_wns      wns max -68.07
   detailed place report_wns    wns max -75.83
   detailed place report_tns    tns max -2312.85
   hold violation count 38      worst -8.70 ps at u_pre.u_macro (fast corner)
   Design area 28231 um^2 50% utilization.

=============== ========= =========== ==========
Unit            Endpoints Worst (ps)  TNS (ns)
=============== ========= =========== ==========
u_ingress       31        -9.6        -0.1
u_preest        3         -10.6       -0.0
u_transform     2         -1.9        -0.0
u_time_fit      45        -43.8       -1.0
u_regs          28        -75.8       -1.2
=============== ========= =========== ==========

The time fit went from -209.9 ps to -43.8 ps, and the fit array and
selector no longer fail. The worst path is now the register read of
``tf_regs``: the request address is decoded, the table-read select fans
out to the 64-way velocity multiplexer through three buffer levels, and
the read word is captured in ``response_rdata``, all in one cycle. The
request cycle now only decodes, and the multiplexers work on registered
selects one cycle later (run R06). The hold misses sit at SRAM inputs,
which need 50 ps of hold, and are left to repair after the clock tree.
