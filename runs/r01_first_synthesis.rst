.. ==========================================================================
.. r01_first_synthesis.rst : first synthesis at full size
.. ==========================================================================

=====================================
R01 First synthesis at full size
=====================================

The whole RTL, with all 19 macros and ``FIT_COLUMNS`` = 2, was synthesized
by the flow onto the LVT and SLVT cells at the slow corner.

.. code-block:: text

   === pasubio_tf ===
      122045 2.76E+04 cells
       15235 4.44E+03   DFFHQNx1_ASAP7_75t_L
       14218 2.28E+03   XNOR2x2_ASAP7_75t_L
        7226  948.196   MAJx2_ASAP7_75t_L
   Chip area for module '\pasubio_tf': 27569.973980

The standard cells take 15,726 um2 (the chip area less 11,844 um2 of
macros), about twice the plan's 8,000 um2 and 52,500 cells. The XNOR and
majority cells are the multipliers' adder arrays, and the flip-flops are
dominated by the hit delay lines, the multiplier pipelines and the
velocity table. Per-unit counts from separate syntheses are in the
specification's size table.

Decision: the planned size is corrected rather than the function cut,
and ``FIT_COLUMNS`` stays at 2, because one column halves the throughput.
The velocity table's 3,072 flip-flops were given one clock gate per entry,
which removed their hold multiplexers (110,077 cells at the next
synthesis).
