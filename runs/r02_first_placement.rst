.. ==========================================================================
.. r02_first_placement.rst : first placement with array multipliers
.. ==========================================================================

======================================
R02 First placement
======================================

The first placement of the full design, on the derived 375.30 x 150.12 um
core at 50% utilization, missed the period by a third.

.. code-block:: text

   detailed place report_wns
   wns max -310.61
   detailed place report_tns
   tns max -70031.47

The failing endpoints by unit, from the placed database with estimated
wires, are listed below.

=============== ========= =========== ==========
Unit            Endpoints Worst (ps)  TNS (ns)
=============== ========= =========== ==========
u_ingress       110       -101.5      -3.1
u_preest        99        -121.6      -5.6
u_transform     156       -91.1       -5.4
u_fit_array     101       -81.2       -3.6
u_time_fit      395       -232.4      -42.2
u_regs          168       -89.0       -4.7
u_bridge        16        -310.6      -4.8
=============== ========= =========== ==========

Two causes were found in the paths. The worst path ran from the pipeline
tokens through the OR of every unit's busy flag, the register decode and
the velocity-table read multiplexer into the bridge's held read data and
the time fit's velocity register, in one cycle. The multiplier paths of
every unit missed by about 100 ps, and a timing run of the synthesized
netlist without wires showed the same miss (-108 to -118 ps at each
``tf_mul`` first stage), so the multiplier structure and not placement was
the cause: Yosys had mapped each product to an array of carry-propagate
adders.

Fixes for the next runs: the busy flag is registered once in ``tf_regs``,
the register answer is registered, and synthesis maps multipliers to
Booth trees (``synth -booth``), which took the first multiplier stages to
between -8 and +3 ps before wires.
