.. ==========================================================================
.. r14_gds_layers.rst : the GDS layer check mended, release 1.1 rebuilt
.. ==========================================================================

=====================================================================
R14: the GDS layer check mended, and release 1.1 rebuilt
=====================================================================

R14 has two parts. The GDS layer check (``make gds-layers``) passed a shape
on V9; it now refuses every metal and via layer above M7 that the kit's
technology LEF lists, and its inputs show it. Release 1.1 was then rebuilt
from an empty build folder on a new machine and its GDS checked with the
mended check.

1 The fault in the GDS layer check
==================================

The check failed only on a typed set of four GDS layer numbers,
``{75, 80, 85, 90}`` (V7, M8, V8, M9), and on layers that neither the
kit's layer properties nor the flow's stream map name. The kit's layer
properties also name layer 95 (V9 drawing, pin and blockage), so a shape
on 95/0 counted as a known layer and passed. Its bad input had one M8
shape, so this was never seen. The platform cut (``platform/make_platform.py``)
also typed its layer lists, though completely (V7, M8, V8, M9, V9, Pad).

Mend (commit 3f252dc):

* ``platform/kit_stack.py`` reads the ROUTING and CUT layers of a
  technology LEF in the order of the stack. The kit's LEF gives V0, M1 ...
  M7, then V7, M8, V8, M9, V9 and Pad.
* ``scripts/gds_layers.py`` refuses every layer that the kit's LEF lists
  after M7: a GDS layer number is refused, at every datatype, when the
  layer properties or the stream map give it one of those names. It fails
  when the LEF lists no layer above M7 (the cut platform's LEF given by
  mistake) or lacks M7. Pad has no GDS number in either file; a shape on an
  unnamed layer fails by the existing rule.
* ``platform/make_platform.py`` takes its cut list, GDS numbers and kept
  stack from the same reading of the source platform. Written to a
  scratch folder, its platform equals the one that the old script wrote
  (``diff -r``, no difference).
* ``tests/cases/gds/make_bad_gds.py`` writes ``good.gds`` (M1, V1, M2,
  SLVT, boundary and a text label) and ``bad_V7.gds``, ``bad_M8.gds``,
  ``bad_V8.gds``, ``bad_M9.gds``, ``bad_V9.gds`` (M1, M2 and one shape on
  that layer). ``make gds-layers-bad`` requires the good file to pass and
  every bad file to fail.

``make gds-layers-bad`` with the old check (called through a wrapper that
drops the new LEF argument) and with the new one:

.. code-block:: text

   old check                                      new check
   good.gds passes, as it must                    good.gds passes, as it must
   bad_M8.gds refused, as it must                 bad_M8.gds refused, as it must
   bad_M9.gds refused, as it must                 bad_M9.gds refused, as it must
   bad_V7.gds refused, as it must                 bad_V7.gds refused, as it must
   bad_V8.gds refused, as it must                 bad_V8.gds refused, as it must
   FAIL bad_V9.gds passes                         bad_V9.gds refused, as it must
   make: *** [gds-layers-bad] Error 1             gds-layers-bad: PASS

2 Release 1.1 rebuilt
=====================

The machine was new and its cache empty, so ``make eco`` ran in the
project's checkout at commit 7e5bcdf with an empty build folder (flow to
GDS and the timing ECO; 8 threads, 12 for detailed routing), 148 minutes,
with a CI run beside the first 22. The platform was written by the old
``make_platform.py``; the new one writes the same files (section 1).
Synthesis, the tree and global route gave R12's lines (113,387 cells, 9,167
hold buffers at the tree, no overflow at 16.82%, 4,525 hold buffers at
global route); detailed routing ended with 0 violations after nine
iterations (2,199 s, 20.0 GB peak). The timing ECO printed R12's lines:

.. code-block:: text

   eco: swap round 1, worst setup slack -0.5 ps on the extraction
   eco: swap round 2, worst setup slack 5.3 ps on the extraction
   eco: 8 cells swapped to another flavour, drawn alike
                                      routed      swapped          eco
   worst setup slow (ps)               -16.5          5.3          5.3
   worst hold fast (ps)                  2.2          2.2          2.2

``make gds-layers`` with the mended check on the release GDS
(``eco/6_final.gds``, top cell ``pasubio_tf`` and the 189 cells under it):

.. code-block:: text

   gds_layers: above M7: V7   GDS layer 75
   gds_layers: above M7: M8   GDS layer 80
   gds_layers: above M7: V8   GDS layer 85
   gds_layers: above M7: M9   GDS layer 90
   gds_layers: above M7: V9   GDS layer 95
   gds_layers: above M7: Pad  GDS layer none named (a shape on an unnamed layer fails)
   gds_layers:  70/0   M7 drawing                    341 shapes  ok
   ...
   gds_layers: PASS no shape above M7

40 layer and datatype pairs hold shapes, from 1/0 (well) to 70/251 (M7
pin) and 235/0 (die area); none is above M7 and none is unnamed.

3 Sign-off, own checks and views
================================

The same build folder then ran ``make signoff``'s steps for release 1.1,
one after another: ``signoff run signoff/pasubio_tf.toml --record``
(``-j 8``, 31 minutes), ``make own-checks`` (4 minutes) and ``make views``
(``-j 3``, 14 minutes):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   SIGNOFF PASS pasubio_tf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   scan_shift: pass, 1922 cycles, chain lengths 928 929 929 929 929 928 929 929 929 929 928 929 929 929 929 929 104
   four_state: pass
   vt_share: 13493 of 129610 standard cells are SLVT (10.4%), limit 35%
   clock_report: FAIL clk insertion 350.7 ps is over 300 ps
   gds_layers: PASS no shape above M7
   gds-layers-bad: PASS

The ``runs/signoff.csv`` that ``--record`` wrote equals the committed one
line for line, so the rebuilt block has R12's recorded figures. The own
checks fail on the clock insertion row alone, which stays in
``signoff/pending``; the IR drop by section is R12's (2.46% on VDD, 2.53% on
VSS, worst in the right section).

The first ``make views`` failed: its GDS read-back in ``flow/views.mk``
still called the layer check with the old argument list, and the check
stopped on the missing file (``FileNotFoundError``), which the target counts
as a failure. With the kit's LEF passed there too, ``make views`` on the
same views ran every read-back again and passed:

.. code-block:: text

   gds_layers: PASS no shape above M7
   views_spef: PASS SS equals the sign-off's .../parasitics/SS.spef    (TT, FF alike)
   views_netlist: PASS pasubio_tf.v 129629 instances of 153 masters, 0 of them fill, tap and decap
   views_lef: PASS
   views_liberty: PASS SS, no arc optimistic by more than 0.5 ps      (TT, FF alike)
   views_liberty: the single-value model of SS failed the comparison on optimistic arcs, as it must
   views_sta: PASS func SS setup slack 5.26 ps, sign-off 5.25 ps, difference 0.00 ps
   views_sta: PASS func FF hold slack 2.19 ps, sign-off 2.19 ps, difference -0.00 ps

``signoff run signoff/pasubio_tf.toml --release`` on the same build folder
(its own output folder, ``-j 4``, beside the views; 42 minutes):

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pasubio_tf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
