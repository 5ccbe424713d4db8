.. ==========================================================================
.. r11_drt_roundtrip.rst : the detailed router's own check on stored wires
.. ==========================================================================

=====================================================================
R11 probe: the detailed router's check on the stored routed database
=====================================================================

Question
========

Why does a detailed routing round in the ECO (``ECO_ROUTE = 1``) start
from hundreds of violations, even on a routed database that no edit has
touched (1,225 after the first pass in the R10 probe,
``runs/r11_release_build.rst``), and end on DRT-1231 on nets that the ECO
did not change?

Run
===

On R11's build folder, each in an OpenROAD session of its own (4 threads,
4 minutes 38 seconds each), the detailed router's checker alone over the
whole die, with no routing:

.. code-block:: text

   read_db results/asap7/pasubio_tf/base/5_2_route.odb   (after detailed routing)
   read_db results/asap7/pasubio_tf/base/5_route.odb     (after filler placement)
   drt::check_drc -output_file ...

Result
======

Both databases give the same 451 markers (the reports differ only in the
order of their entries):

.. code-block:: text

   violation type                count      layer   count
   Lef58EolKeepOut                 286      M2         90
   Metal Spacing                    72      M3        327
   Corner Spacing                   51      M4         23
   Lef58SpacingEndOfLine            42      M5         11

The route stage's own log of the same run ends its last pass with
``Number of violations = 0`` (``5_2_route.log``, R11). So the wires as the
router holds them at the end of routing are clean by its rules, and the
same wires written to the database and read back are not: the round trip
through the database changes what the router sees (end-of-line shapes on
M3, corners at M2 and M3 ends). Fillers add nothing (the two reports
agree). Sign-off's DRC deck passes on the GDS of the same wires (R11,
``drc`` 3 of 3).

Consequence
===========

A detailed routing round on the stored database starts from these markers,
repairs around them by ripping up the nets that own them (nets that the
ECO did not touch), and can then stop on DRT-1231 on those nets' pins, as
in R10's attempts. This is why the ECO's routing round has not finished,
and why the slew miss on one long net (``electrical:slew``) has no fix on
the routed database: every fix larger than a flavour swap needs new
placement and routing.

Not done
========

The markers were not followed to their cause inside the router's database
writer and reader, and no ECO round was run with the markers taken as
given (for example, a round that only routes the changed nets and stops
after its incremental passes). The next step is that round on R11's
database, judged by sign-off's DRC rather than by the router's count.
