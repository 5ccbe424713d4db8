.. ==========================================================================
.. README.rst : run table of the Pasubio-TF block
.. ==========================================================================

==========
Run table
==========

Each run that decided something is listed below, in order, with a record
of its own. Slacks are at the slow corner with 28 ps of setup uncertainty
and 5% derates. Up to R06 they come from the flow's placement estimate with
the clock ideal. From R07 on they are sign-off figures, from parasitics
that the ``signoff`` command extracts from the routed block, with the clock
tree propagated. Hold is at the fast corner in the functional mode. The DRC
column counts the detailed router's markers.

.. list-table::
   :header-rows: 1
   :widths: 8 22 14 12 12 10 10 10 14

   * - Run
     - What changed
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Std-cell area (um2)
   * - R01
     - first synthesis at full size
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 15,726
   * - R02
     - first placement, array multipliers
     - detailed placement
     - -310.6
     - -70.0
     - not read
     - n/a
     - n/a
     - not read
   * - R03
     - DRAINED registered, velocity table gated
     - detailed placement
     - -168.2
     - -33.5
     - -6.4
     - n/a
     - n/a
     - 17,740 (GP)
   * - R04
     - Booth multipliers
     - detailed placement
     - -209.9
     - -21.9
     - not read
     - n/a
     - n/a
     - not read
   * - R05
     - time fit restructured, latency 62
     - detailed placement
     - -75.8
     - -2.3
     - -8.7
     - n/a
     - n/a
     - 28,231 (design area)
   * - R06
     - register reads answer from registered selects
     - detailed placement
     - -36.2
     - -1.1
     - 18 misses
     - n/a
     - n/a
     - 28,175 (design area)
   * - R07
     - clock tree, global and detailed route, GDS
     - routed, full sign-off
     - -49.9
     - -1.08
     - -8.3
     - 0
     - 0
     - 29,356 (design area)
   * - R08
     - bounded setup repair after global route
     - routed, full sign-off
     - -12.8
     - -0.04
     - -9.0
     - 0
     - 0
     - 29,372 (design area)
   * - R09
     - scan ports timed, slew margin, M7 pitch, arrays by element, hold margin 15 ps
     - routed; sign-off cut off with the machine
     - -29.4 (estimate)
     - -4.58 (estimate)
     - n/a
     - 0
     - 0
     - not read
   * - R10
     - R09's flow from an empty build folder; timing ECO of 17 flavour swaps
     - routed, ECO, full sign-off (SIGNOFF OPEN)
     - +6.0 (-24.6 before the ECO)
     - 0.00
     - -3.3
     - 0
     - 0
     - 29,817 (design area)
   * - R11
     - SRAM clock pins on buffers beside them, ``hclk`` leaf buffers at their registers; release build from a clean checkout
     - routed, ECO, full sign-off (open: slew on one net)
     - +5.8 (-15.6 before the ECO)
     - 0.00
     - +2.7
     - 0
     - 0
     - 29,796 (design area)
   * - R11 probe
     - detailed router's check (``drt::check_drc``) on the stored routed database, ``runs/r11_drt_roundtrip.rst``
     - check only, no routing
     - n/a
     - n/a
     - n/a
     - n/a
     - 451 (route stage ended with 0)
     - n/a
   * - R12
     - 20% slew margin for the design repair after global route; release build, ``runs/r12_release_build.rst``
     - routed, ECO, full sign-off: SIGNOFF PASS with the pending list of d17b228
     - +5.3 (-16.5 before the ECO)
     - 0.00
     - +2.2
     - 0
     - 0
     - 29,794 (design area)
   * - R13
     - release 1.1 rebuilt from a clean checkout with the two-model views (``runs/r13_refit_eco.rst``); refit counter ECO on its final database, routing round trip probe (``runs/r13_drt_roundtrip.rst``)
     - release 1.1: SIGNOFF PASS, databases equal to R12's; ECO: routed round 1, repair crashed
     - release 1.1 +5.3; ECO -221.8
     - ECO: not read (67 endpoints)
     - release 1.1 +2.2; ECO +1.2
     - 0
     - router 0; checker 140 before and after
     - 29,794 (release 1.1)
   * - R14
     - GDS layer check refuses every metal and via layer above M7 of the kit's LEF; release 1.1 rebuilt from an empty build folder on a new machine (``runs/r14_gds_layers.rst``)
     - routed, ECO, full sign-off: SIGNOFF PASS, recorded figures equal to R12's; --release PASS
     - +5.3 (-16.5 before the ECO)
     - 0.00
     - +2.2
     - 0
     - 0
     - 29,794 (design area)
