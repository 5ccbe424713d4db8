.. ==========================================================================
.. r06_registered_reads.rst : placement with registered register reads
.. ==========================================================================

==============================================
R06 Placement with registered register reads
==============================================

The register and table reads of ``tf_regs`` answer from registered selects
one cycle later than in R05. Everything else is R05's RTL.

.. code-block:: text

   global place report_wns      wns max -36.81
   detailed place report_wns    wns max -36.20
   detailed place report_tns    tns max -1101.31
   hold violation count 18
   Design area 28175 um^2 50% utilization.
   vt_share: 8062 of 111926 standard cells are SLVT (7.2%), limit 35%
   check_floorplan: utilization 49.5%, 19 macros, 10 channels, core 375.30 x 150.12 um

=============== ========= =========== ==========
Unit            Endpoints Worst (ps)  TNS (ns)
=============== ========= =========== ==========
u_ingress       34        -11.4       -0.2
u_preest        6         -5.6        -0.0
u_transform     9         -16.2       -0.1
u_time_fit      7         -8.5        -0.0
u_regs          31        -36.2       -0.8
=============== ========= =========== ==========

The placed block is within 36.2 ps of the period at the slow corner, with
the scan flip-flops, the 197 clock gates, 5% derates and 28 ps of setup
uncertainty in, and clocks still ideal. That meets the aim of -47 ps
(5% of the period) at placement. The worst paths are the register decode
of ``tf_regs`` into its registered selects and the input stage's
admission logic; the repair after the clock tree is expected to take them.
The grid's share of the tracks is unchanged from R03 (M7 22.1% per rail
over the fit section, 10.8% elsewhere, 29.5% of all M7 tracks; M6 3.6%
per rail).

The shift simulation of this database passes through all 17 chains
(``make scan-shift``: ``scan_shift: pass, 1922 cycles, chain lengths 929``
for chains 0 to 15 and 104 for chain 16, every scan flip-flop on a chain).

Not run: the clock tree, routing, the whole sign-off, IR drop.
