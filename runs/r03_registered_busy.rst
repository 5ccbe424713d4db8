.. ==========================================================================
.. r03_registered_busy.rst : placement with the busy flag registered
.. ==========================================================================

==============================================
R03 Placement with the busy flag registered
==============================================

The busy flag was registered in ``tf_regs`` and each velocity-table entry
got its own clock gate. The array multipliers of R02 were still in.

.. code-block:: text

   detailed place report_wns
   wns max -168.15
   detailed place report_tns
   tns max -33476.53
   hold, fast corner: -6.4 ps worst, -22.6 ps total (SRAM write-data pins)

=============== ========= =========== ==========
Unit            Endpoints Worst (ps)  TNS (ns)
=============== ========= =========== ==========
u_ingress       150       -45.9       -2.0
u_preest        70        -83.4       -2.2
u_transform     105       -77.9       -2.8
u_fit_array     64        -65.3       -1.0
u_time_fit      353       -167.2      -22.2
u_regs          26        -61.5       -0.8
u_bridge        16        -168.2      -2.4
=============== ========= =========== ==========

The token path into the velocity register was gone. The worst path now
ran from the bridge's request address through the register decode and
read multiplexers into the held read data (-168 ps), which led to the
registered answer in ``tf_regs``. The time fit's ``spread`` stage was
second (-167 ps), and the multipliers still missed by 45 to 83 ps, which
led to the Booth trees of R04. The hold misses of 15 to 18 ps at the SRAM
write-data pins are left to repair after the clock tree.

The grid takes 22.1% of the M7 tracks for each rail over the fit section
and 10.8% elsewhere (29.5% of all M7 tracks), and 3.6% of the M6 tracks
for each rail (``scripts/grid_share.tcl`` on this run's floorplan).
