.. ==========================================================================
.. r04_booth_placement.rst : placement with Booth multipliers
.. ==========================================================================

==========================================
R04 Placement with Booth multipliers
==========================================

With Booth multipliers and the registered busy flag (R03 had only the
latter), every unit but the time fit is within 36 ps after detailed
placement.

.. code-block:: text

   detailed place report_wns
   wns max -209.90
   detailed place report_tns
   tns max -21861.17

=============== ========= =========== ==========
Unit            Endpoints Worst (ps)  TNS (ns)
=============== ========= =========== ==========
u_ingress       87        -25.5       -0.6
u_preest        61        -36.0       -1.0
u_transform     55        -35.8       -0.5
u_fit_array     22        -33.4       -0.2
u_time_fit      261       -209.9      -19.0
u_selector      2         -15.6       -0.0
u_regs          9         -26.8       -0.1
u_bridge        16        -30.5       -0.3
=============== ========= =========== ==========

The worst time-fit path starts at a schedule token, passes four levels of
select buffering (fanouts of 7 to 20, 170 ps), the variant multiplexer and
the shift-and-add of N S2, subtracts S1^2 and clamps into ``spread``:
1,100 ps against 915 ps. The last RECIP stage and the selector's clamp
and compare are the next ones. All are logic depth in one cycle, so the
fix is in the RTL: duplicated select flip-flops computed a cycle early,
and three-operand adds split over two stages.

The standard-cell count is 114,152 after synthesis with Booth trees,
against 110,077 with array multipliers.
