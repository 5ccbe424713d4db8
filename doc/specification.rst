.. ==========================================================================
.. specification.rst : Pasubio-TF block specification
.. ==========================================================================

===========================================
Pasubio-TF time-of-flight track fitter
===========================================

1 Description
=============

Pasubio-TF is the time-of-flight track fitter of one azimuthal sector of a
level-1 track-trigger ASIC. It takes a 400-bit candidate from the pattern
matcher on its left edge and returns a 128-bit result to the duplicate-removal
block on its right edge. It accepts one candidate every six cycles of the
1.06 GHz main clock (176.7 million candidates per second) and answers every
accepted candidate at one fixed latency. There is no backpressure.

The fit follows the hit-transformation method of "A High-performance Track
Fitter for Use in Ultra-fast Electronics" (sections 3 and 4). A linear
pre-estimate gives the curvature and polar slope of the track. Each hit is
moved onto an ideal cylinder of radius R' with the third-order polynomial of
section 3 of that paper, and a second linear fit on the moved hits gives the
track parameters and the chi-square components. The constant sets are
selected by region, momentum bin and missing-hit pattern (section 4 of the
paper). A time fit under the pion, kaon and proton velocity hypotheses
follows, with one refit that drops the worst hit.

The block is one flat hard macro on ASAP7 with the metal stack cut to M1 to
M7. It holds about 50,000 standard cells and 19 SRAM macros. A 32-bit
AHB-Lite port on the fabric clock loads constants and the velocity table
while the fitter is stopped, and reads counters.

2 Ports
=======

The ports are listed in the table below. The ``hit_`` and ``res_`` ports are
registered at the block edge with no logic between a pin and its first or
last flip-flop. The AHB select, ready and transfer type are decoded before
their first flip-flop, so that ``ahb_hreadyout`` falls in the first cycle of
a data phase, and the AHB outputs come straight from flip-flops.

=================== ===== === ============ ====== ==========================================
Port                Width Dir Clock        Edge   Function
=================== ===== === ============ ====== ==========================================
``clk``             1     in               bottom main clock, 943 ps
``rst_n``           1     in               bottom main-domain reset, active low
``hclk``            1     in               bottom fabric clock, 4.0 ns
``hresetn``         1     in  hclk         bottom fabric-domain reset, active low
``hit_valid``       1     in  clk          left   candidate valid
``hit_data``        400   in  clk          left   candidate word (section 3.1)
``res_valid``       1     out clk          right  result valid, one cycle per result
``res_data``        128   out clk          right  result word (section 3.2)
``ahb_hsel``        1     in  hclk         bottom AHB-Lite slave select
``ahb_haddr``       16    in  hclk         bottom byte address
``ahb_htrans``      2     in  hclk         bottom transfer type
``ahb_hwrite``      1     in  hclk         bottom write
``ahb_hsize``       3     in  hclk         bottom transfer size, word only
``ahb_hready``      1     in  hclk         bottom bus ready
``ahb_hwdata``      32    in  hclk         bottom write data
``ahb_hrdata``      32    out hclk         bottom read data
``ahb_hreadyout``   1     out hclk         bottom slave ready
``ahb_hresp``       1     out hclk         bottom slave response, 1 = ERROR
``scan_en``         1     in               bottom scan shift enable
``test_mode``       1     in               bottom test mode, bypasses reset synchronizers
``scan_in``         17    in  clk or hclk  bottom scan chain inputs
``scan_out``        17    out clk or hclk  bottom scan chain outputs
=================== ===== === ============ ====== ==========================================

3 Data formats
==============

All signed fields are two's complement. The functions used in section 4 are
defined here once.

* ``sat_s(x, n)`` clamps an integer to the range -2^(n-1) to 2^(n-1)-1.
* ``min_u(x, m)`` is the smaller of x and m.
* ``asr(x, k)`` is an arithmetic shift right, the floor of x / 2^k.
* ``k6(x)`` is ``asr(x * 10923, 16)``, a division by six.

Every product and sum in section 4 is exact, and only the functions above
round or limit a value.

3.1 Candidate word
------------------

The candidate word holds a region tag in bits 3 to 0 and six hit slots of 66
bits. Slot k (k = 0 to 5, innermost layer first) starts at bit 4 + 66k. Its
fields are listed in the table below, from the low bit of the slot.

========= ====== ====== ======================= =====================
Field     Bits   Type   Unit                    Range
========= ====== ====== ======================= =====================
valid     0      flag   layer-valid bit
module    8:1    uns    module number           0 to 255
phi       24:9   signed 2^-16 rad               +-0.5 rad in the sector
z         40:25  signed 1/16 mm                 +-2048 mm
r         52:41  uns    0.5 mm                  0 to 2047.5 mm
t         65:53  signed 1/64 ns                 +-64 ns
========= ====== ====== ======================= =====================

The region tag (0 to 15) selects the constant sets. Bits of a slot whose
valid bit is 0 are ignored.

3.2 Result word
---------------

The result word is listed in the table below.

========== ======== ====== ============================================================
Field      Bits     Type   Meaning
========== ======== ====== ============================================================
qpt        15:0     signed fitted curvature q/(2 rho), 2^-24 per mm
phi0       31:16    signed fitted azimuth at the origin, 2^-16 rad
cot        47:32    signed fitted cot(theta), 2^-12
z0         63:48    signed fitted z at the origin, 1/16 mm
t0         79:64    signed fitted start time of the chosen hypothesis, 1/64 ns
chi2_rphi  90:80    uns    transverse chi-square, saturating at 2047
chi2_rz    101:91   uns    longitudinal chi-square, saturating at 2047
chi2_t     112:102  uns    time chi-square of the chosen hypothesis, saturating at 2047
hyp        114:113  uns    chosen hypothesis, 0 pion, 1 kaon, 2 proton
mask       120:115  uns    layer-valid bits of the candidate, bit k for slot k
dropped    123:121  uns    slot dropped by the time refit, 7 for none
region     127:124  uns    region tag of the candidate
========== ======== ====== ============================================================

With the curvature c in m^-1 and the field B in tesla, q/pT in GeV^-1 is
2c / (0.3 B), so the field is proportional to q/pT at a fixed field.

4 Function
==========

4.1 Admission
-------------

A candidate is the value of ``hit_data`` in a cycle in which ``hit_valid`` is
high, as captured by the port flip-flops. It is accepted when the fitter
runs, at least six cycles have passed since the last accepted candidate
(across a stop too), and at least five of its six valid bits are set. Any other candidate is dropped
and counted once, in the first counter that applies in this order: stopped,
interval, too few hits. A dropped candidate has no other effect. A candidate
with a valid bit but too few hits is counted as too few hits only when the
fitter runs and the interval is met. A candidate captured before the main
domain has left reset is dropped and may or may not be counted as stopped.

The missing-hit pattern is 0 for six hits and k + 1 when slot k is missing.

4.2 Calibration
---------------

Each valid slot k reads word ``module`` of calibration macro k (section 5.1)
and applies its offsets.

.. code-block:: text

    phi_c = sat_s(phi + dphi, 16)
    z_c   = sat_s(z + dz, 16)
    t_c   = sat_s(t + dt, 13)

The radius is not calibrated.

4.3 Missing-slot fill
---------------------

The pre-estimate constants are those of six hits, so a missing slot k gets
an azimuth and z from its two nearest valid slots a and b along the ideal
radius, with the weight ``w_k`` of the region (section 5.2). The pair is
(1, 2) for k = 0, (3, 4) for k = 5 and (k - 1, k + 1) otherwise.

.. code-block:: text

    phi_c[k] = sat_s(phi_c[a] + asr(w_k * (phi_c[b] - phi_c[a]), 13), 16)
    z_c[k]   = sat_s(z_c[a]   + asr(w_k * (z_c[b]   - z_c[a]),   13), 16)
    r[k]     = R'_k
    t_c[k]   = 0

``w_k`` is (R'_k - R'_a) / (R'_b - R'_a) with 13 fraction bits. The filled
slot stays invalid for the residuals and the time fit.

4.4 Pre-estimate
----------------

Four linear sums over the six slots give the pre-estimated parameters, with
the coefficients and offsets of the region (section 5.2).

.. code-block:: text

    c_pre    = sat_s(asr(sum_j A_c[j]*phi_c[j]                + OFF_c, 12), 16)
    phi0_pre = sat_s(asr(sum_j A_p[j]*phi_c[j]                + OFF_p, 12), 16)
    cot_pre  = sat_s(asr(sum_j A_t[j]*z_c[j] + B_t[j]*r[j]    + OFF_t, 12), 16)
    z0_pre   = sat_s(asr(sum_j A_z[j]*z_c[j] + B_z[j]*r[j]    + OFF_z, 12), 16)

The units are those of the result fields qpt, phi0, cot and z0. The momentum
bin is 1 when ``|c_pre|`` is at least the register ``PT_THRESH`` and 0
otherwise (bin 1 holds the tracks of low momentum).

4.5 Transform and residuals
---------------------------

Each slot j is moved onto its ideal radius R'_j with the polynomial of
section 3 of the reference paper, using ``c = c_pre`` and ``cot = cot_pre``.
Then its residual against the pre-estimated track is formed.

.. code-block:: text

    dR      = r[j] - R'_j
    u       = sat_s(asr(r[j] * c, 9), 16)          R c in 2^-16 rad
    sq      = asr(u * u, 16)
    cube    = asr(sq * u, 16)
    phi_t   = sat_s(phi_c[j] + asr(dR * c, 9) + k6(cube), 16)
    v       = sat_s(asr(cot * r[j], 9), 16)          R cot in 1/16 mm
    z_t     = sat_s(z_c[j] - asr(cot * dR, 9) - k6(asr(v * sq, 16)), 16)
    res_phi = sat_s(phi_t - (phi0_pre - asr(R'_j * c, 9)), 16)
    res_z   = sat_s(z_t   - (z0_pre + asr(cot * R'_j, 9)), 16)
    s[j]    = r[j] + k6(asr(r[j] * sq, 16))          path base, 0.5 mm

For an invalid slot both residuals are 0. ``s`` is R (1 + (R c)^2 / 6), the
transverse arc length to the hit.

4.6 Final fit
-------------

Column 0 (transverse) fits the six ``res_phi`` and column 1 (longitudinal)
the six ``res_z``. Row r (0 to 5) of column c uses the word of fit macro
(c, r) at address {region, bin, pattern} (section 5.3), with signed 10-bit
coefficients ``C_j`` and an unsigned 4-bit exponent ``e``.

.. code-block:: text

    out[c][r] = asr(sum_j C_j * res[c][j], e)

    qpt       = sat_s(c_pre    + out[0][0], 16)
    phi0      = sat_s(phi0_pre + out[0][1], 16)
    cot       = sat_s(cot_pre  + out[1][0], 16)
    z0        = sat_s(z0_pre   + out[1][1], 16)
    chi2_rphi = min_u(asr(sum_{r=2..5} sat_s(out[0][r], 10)^2, 6), 2047)
    chi2_rz   = min_u(asr(sum_{r=2..5} sat_s(out[1][r], 10)^2, 6), 2047)

The constant set of a missing-hit pattern gives the missing slot no weight,
and its residual is 0 in any case.

4.7 Time fit
------------

The path length of each valid hit uses the final ``cot`` through
g = sqrt(1 + cot^2), taken from a 65-point table with linear interpolation.

.. code-block:: text

    G(i)  = isqrt(2^18 * (64 + i*i))           i = 0 to 64, floor square root
    a     = min_u(|cot|, 32767)
    g     = G(a >> 9) + asr((G((a >> 9) + 1) - G(a >> 9)) * (a & 511), 9)
    L[j]  = asr(s[j] * g, 12)

The velocity bin follows the inverse of the total momentum, which is
``|qpt| / g``, with 1/g taken from the same table without interpolation.

.. code-block:: text

    H(i)  = floor(2^24 / G(i))                  i = 0 to 63
    pinv  = asr(|qpt| * H(a >> 9), 12)
    vbin  = min_u(pinv >> 9, 63)

``V_h`` is the unsigned 16-bit entry of the velocity table for that bin and
hypothesis h (0 pion, 1 kaon, 2 proton). It holds 1/(beta c) at the
momentum of the bin, in units of 2^-16 time steps per path step.
Each valid hit j gives a start-time sample per hypothesis.

.. code-block:: text

    x[h][j] = sat_s(t_c[j] - asr(L[j] * V_h, 16), 14)

For each hypothesis, N is the number of valid hits (5 or 6), S1 the sum of
the samples and S2 the sum of their squares. ``x_max`` and ``x_min`` are the
largest and smallest samples, each at the lowest slot among equal values.
Three variants are evaluated: all hits (N, S1, S2), without ``x_max``
(N - 1, S1 - x_max, S2 - x_max^2) and without ``x_min`` likewise. For each
variant:

.. code-block:: text

    RECIP(4) = 65536, RECIP(5) = 52429, RECIP(6) = 43691
    t0_v     = asr(S1_v * RECIP(N_v), 18)
    chi_v    = min_u(asr((N_v * S2_v - S1_v^2) * RECIP(N_v), 18), 65535)

With ``dp = x_max - t0_all`` and ``dm = t0_all - x_min``, the refit is taken
when the larger of the two exceeds the register ``CUT_TRES``. It drops the
slot of ``x_max`` when ``dp >= dm`` and the slot of ``x_min`` otherwise. The
hypothesis then has ``t0``, ``chi`` and ``dropped`` of the chosen variant,
with ``dropped = 7`` when no refit is taken. Every valid hit carries a time,
so a refit keeps at least four hits.

4.8 Selection and cuts
----------------------

The hypothesis with the smallest ``chi`` is chosen, and the lightest wins
equal values. Its ``t0`` (sign-extended), ``min_u(chi, 2047)`` as
``chi2_t`` and its ``dropped`` go into the result word. The candidate passes
when ``chi2_rphi <= CUT_RPHI``, ``chi2_rz <= CUT_RZ`` and
``chi2_t <= CUT_T``. A passing candidate produces one result at the fixed
latency. A failing candidate is counted and produces no result, so its
output slot stays empty.

5 Memories
==========

The 19 macros are the kit's own, each behind a wrapper (``tf_sram_256x32``,
``tf_sram_256x64``, ``tf_sram_64x256``). They are read by the pipeline only
while the fitter runs, and written or read over AHB only while it is stopped
and drained. Read data is used or registered in the cycle after its read,
because the macros drive unknown read data in any cycle without a read.
The simulation models of the three macro types are the project's own
(overwrite on write, unknown read data without a read), because the kit's
models OR a write into the old word and ``fakeram7_64x256`` ships none.

=========================== ================ ========================== ===== ============================
Instances                   Macro            Address                    Word  Content
=========================== ================ ========================== ===== ============================
``u_cal[0..5]``             fakeram7_256x32  module                     32    calibration of one layer
``u_pre``                   fakeram7_64x256  4 x region + word          256   pre-estimate constants
``u_fit[0..1].u_row[0..5]`` fakeram_256x64   {region, bin, pattern}     64    one fit row
=========================== ================ ========================== ===== ============================

5.1 Calibration word
--------------------

================ ====== ======= ================
Field            Bits   Type    Unit
================ ====== ======= ================
dphi             11:0   signed  2^-16 rad
dz               23:12  signed  1/16 mm
dt               31:24  signed  1/64 ns
================ ====== ======= ================

5.2 Pre-estimate words
----------------------

Region g uses words 4g to 4g + 3 of ``u_pre``. Words 0 to 2 hold the
coefficients of two slots each, slot 2w + i at bit 96i of word w, as listed
below. All coefficients are signed 16-bit values with 12 fraction bits in
the units of section 4.4, and offsets are signed 32-bit values.

======= ================== ==========================================
Word    Bits               Content
======= ================== ==========================================
0 to 2  96i+15 : 96i       A_c of slot 2w + i, i = 0 or 1
0 to 2  96i+31 : 96i+16    A_p of that slot
0 to 2  96i+47 : 96i+32    A_t of that slot
0 to 2  96i+63 : 96i+48    B_t of that slot
0 to 2  96i+79 : 96i+64    A_z of that slot
0 to 2  96i+95 : 96i+80    B_z of that slot
0       223 : 192          OFF_c
0       255 : 224          OFF_p
1       223 : 192          OFF_t
1       255 : 224          OFF_z
2       255 : 192          reserved, stored and read back
3       12j+11 : 12j       R'_j, unsigned, 0.5 mm, j = 0 to 5
3       87+16j : 72+16j    w_j, signed, 13 fraction bits, j = 0 to 5
3       255 : 168          reserved, stored and read back
======= ================== ==========================================

5.3 Fit words
-------------

Fit macro (c, r) holds row r of column c for every constant set. The
address is region in bits 7 to 4, the momentum bin in bit 3 and the
missing-hit pattern in bits 2 to 0, so 224 of the 256 words are used in
each macro. Bits 10j+9 to 10j hold the signed coefficient ``C_j`` of slot j
(j = 0 to 5) and bits 63 to 60 the exponent ``e``. Rows 0 and 1 are the
parameter corrections (qpt and phi0 in column 0, cot and z0 in column 1),
and rows 2 to 5 the chi-square components. The twelve macros serve any
number of fit columns.

6 Control port
==============

6.1 AHB-Lite slave
------------------

The slave runs on ``hclk`` and accepts 32-bit word accesses at a 16-bit byte
address. Everything it reaches, apart from the fabric status register, lives
in the main domain and is reached through one request and acknowledge
bridge. IDLE and BUSY transfers get a zero-wait OKAY, and ``ahb_hreadyout``
is high while idle and while ``hresetn`` is low. A NONSEQ or SEQ transfer is
held in wait states until the main domain answers, and then completes with
OKAY or with the two-cycle ERROR response. A transfer is taken when
``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high.

The slave answers ERROR without a bridge access when the size is not a word
or the address is not word-aligned, and, for any address but the fabric
status register, when the main domain is in reset or the MAIN_RESET flag is
set. The main
domain answers ERROR for an unmapped address, a write to a read-only
register, any access to a memory, the velocity table or a configuration
register unless the fitter is stopped and drained (checked when the request
arrives in the main domain), and a wide-word last part without its other
parts (section 6.3).

6.2 Register map
----------------

The register map is listed below. Addresses are byte addresses, and every
register is one 32-bit word. Unused bits read 0 and are ignored on write.

============ ============= ====== ======= ====================================================
Address      Name          Access Domain  Content
============ ============= ====== ======= ====================================================
0x0000       CTRL          RW     main    bit 0 RUN; bit 1 CLEAR, write 1 clears all counters, reads 0
0x0004       STATUS        RO     main    bit 0 RUNNING, the value of RUN; bit 1 DRAINED
0x0008       FABRIC_STATUS RW     fabric  bit 0 MAIN_RESET, sticky, write 1 clears; bit 1 MAIN_IN_RESET, live
0x0010       PT_THRESH     RW     main    bits 14:0, momentum-bin threshold on ``|c_pre|`` (config)
0x0014       CUT_RPHI      RW     main    bits 10:0, cut on chi2_rphi (config)
0x0018       CUT_RZ        RW     main    bits 10:0, cut on chi2_rz (config)
0x001C       CUT_T         RW     main    bits 10:0, cut on chi2_t (config)
0x0020       CUT_TRES      RW     main    bits 13:0, time-residual refit threshold (config)
0x0040       CNT_ACCEPTED  RO     main    accepted candidates
0x0044       CNT_STOPPED   RO     main    candidates dropped while stopped
0x0048       CNT_INTERVAL  RO     main    candidates dropped for the interval
0x004C       CNT_HITS      RO     main    candidates dropped for too few hits
0x0050       CNT_CUT       RO     main    accepted candidates that failed a cut
0x0054       CNT_RESULTS   RO     main    results sent
0x0058       CNT_REFIT     RO     main    accepted candidates whose chosen hypothesis took the refit (release 1.2)
0x1000       VEL           RW     main    0x1000 + 16 bin + 4 h, h = 0 to 2, bits 15:0 (table)
0x2000       CAL           RW     main    0x2000 + 0x400 L + 4 a, L = 0 to 5 (memory)
0x4000       PRE           RW     main    0x4000 + 32 w + 4 p, p = 0 to 7, part p holds word bits 32p+31:32p (memory)
0x8000       FIT           RW     main    0x8000 + 0x800 m + 8 a + 4 p, m = 6c + r, p = 0 to 1 (memory)
============ ============= ====== ======= ====================================================

Writing 1 to MAIN_RESET while MAIN_IN_RESET is 1 leaves it set. All other
addresses, and h = 3 in the velocity table, are unmapped. The
configuration registers, the velocity table and the memories are written
and read only while the fitter is stopped and drained. Counters are 32 bits
wide, count up and saturate at 2^32 - 1. A CLEAR in the same cycle as a
counter event clears the counter, and that event is not counted.

CNT_REFIT is added in release 1.2. It counts every accepted candidate whose
chosen hypothesis has ``dropped`` other than 7 in its result word, once per
candidate and whether or not the candidate passes the cuts. Its event comes
in the cycle in which the candidate's result would appear (section 9.3),
together with the event of CNT_CUT or CNT_RESULTS. In release 1.1 the
address 0x0058 is unmapped.

6.3 Wide words
--------------

Words of ``u_pre`` (8 parts) and of the fit macros (2 parts) are written
through one staging register, which holds the parts, the target macro and
word address, and one arrival flag per part. A write of a part other than
the last stores it. A part for another macro or word address first clears
all flags. A write of the last part (7 or 1) commits the whole word to its
macro when every other part of the same word has arrived since the last
commit, and clears the flags. Otherwise it answers ERROR, writes nothing
and clears the flags. A read of any part reads the macro word and returns
that part, and does not touch the staging register. Any other access leaves
the staging register unchanged.

6.4 Running and stopping
------------------------

Writing RUN = 1 starts admission, and RUN = 0 stops it. Candidates in
flight finish and are counted. DRAINED is 1 when no accepted candidate is
in flight.

7 Resets
========

Each reset is asserted asynchronously and released through a two-stage
synchronizer built from ``DFFASRHQNx1`` cells, which ``test_mode`` bypasses.
Two ordinary flip-flops follow each synchronizer, and all synchronous resets
of a domain are driven from the second. Assertion as well as release is
then timed to every flip-flop, so a reset that falls during an SRAM write
or a bridge request cannot reach some flip-flops of one transfer before the
others. ASAP7 scan flip-flops have no reset pin, so every other flip-flop
resets synchronously, or not at all where a valid token guards it.

A reset of the main domain alone empties the pipeline, clears the counters,
CTRL and the configuration registers, and stops the fitter. SRAM contents
and the velocity table are kept. The slave sees the main reset through a
flip-flop on ``hclk`` that ``rst_n`` clears asynchronously and whose D input
is tied high, followed by a two-stage synchronizer, so any pulse on
``rst_n`` is seen in the fabric domain. When the slave sees it, a transfer
waiting on the bridge ends with ERROR, the request drops and the MAIN_RESET
flag is set. After its own reset ends, the main side takes no request for
32 cycles. The slave sees any reset within three ``hclk`` cycles and then
drops a request that it raised for a transfer taken before the reset, also
when the reset was so short that the main side left it first, so such a
request never executes. The wait holds for an ``hclk`` period of up to
8 ns. The bridge's held read data has no reset.

A reset of the fabric domain alone leaves fitting untouched. It changes no
main-domain state, the wide-word staging register included, and clears
MAIN_RESET. ``hresetn`` is
released synchronously to ``hclk``, as AHB-Lite systems do. The slave's
address-phase and response flip-flops are reset directly by ``hresetn``,
so a transfer in the first cycle after the release is taken and held in
wait states until the synchronized fabric reset has ended.

8 Clocks, modes and scan
========================

``clk`` runs at 943 ps and ``hclk`` at 4.0 ns with no phase relation. In
``shift`` mode both run at 10 ns with ``scan_en`` and ``test_mode`` high. In
``func`` mode both are low. Clock gates are instances of ``tf_clock_gate``,
a wrapper of ``ICGx1``, enabled by a stage's load condition, with the test
enable driven by ``scan_en``.

The crossings between the domains are the bridge's request and acknowledge
(two-stage synchronizers), its address, data and read data (held stable and
qualified by those), the main reset seen by the slave (section 7) and both
resets.

Flip-flops are swapped for ``SDFH`` scan flip-flops after floorplan and
stitched by placement after global placement, in 16 chains in the main
domain balanced to within 5% of each other and one chain in the fabric
domain. No chain crosses a domain or ends on a synchronizer's first stage.
Each scan input reaches its chain head through a buffer beside its pin,
which the stitch adds where the port buffering before it found no load.

9 Micro-architecture
====================

The RTL is frozen with the micro-architecture below. A later RTL change
needs a reason from a report, a review or a failing test.

9.1 Streams
-----------

Hits move through the pipeline one slot per cycle, so a candidate occupies
six consecutive cycles of each stream and the interval follows. A stream
carries ``valid`` (high in all six cycles), ``first`` (high in the first),
``slot`` (0 to 5) and per-hit fields valid in the cycle of their slot.
Candidate fields of a stream (its sideband) are held constant in all six
cycles. Every shared resource (a multiplier lane, an SRAM, a table read) is
used by one candidate within six consecutive cycles at a fixed offset from
acceptance, so two candidates never meet on a resource at any spacing of
six cycles or more. Each unit is a fixed-schedule pipeline driven by valid
tokens, with no stalls.

9.2 Units
---------

============== ============================================================== =========
Module         Work                                                           Stream out
============== ============================================================== =========
tf_ingress     port flip-flops, admission, calibration reads, offsets,        A
               missing-slot fill, ``u_pre`` reads, hit stream
tf_preest      six multiply-accumulate lanes, pre-estimate, momentum bin,     B
               hit delay line
tf_transform   polynomial transform, residuals, path bases                    C
tf_fit_array   two tf_fit_column, fit macro reads, parameters, chi-squares    fit result
tf_time_fit    path lengths, three hypothesis lanes, variants, refit choice   time result
tf_selector    best hypothesis, cuts, result word, output flip-flops          ports
tf_ahb_slave   AHB-Lite slave, fabric status register                         bridge
tf_bridge      request and acknowledge crossing                               regs
tf_regs        registers, counters, velocity table, host access to macros
============== ============================================================== =========

The cycle offsets of each unit and the fixed latency are given in
section 9.3.

9.3 Schedule
------------

The schedule of one candidate is listed in the table below. Cycle n is the
clock period that follows the n-th rising edge after the edge at which the
port flip-flops capture the candidate. Every candidate follows the same
schedule, so the latency is fixed.

=============================================== ==============
Event                                           Cycle
=============================================== ==============
admission, calibration macro reads              0
counter event of the candidate                  1
``u_pre`` reads of words 3, 0, 1 and 2          1, 3, 4, 6
stream A (hits into the pre-estimate)           6 to 11
stream B (hits into the transform)              15 to 20
stream C (residuals and path bases)             26 to 31
fit macro reads, row r of both columns          29 + r
fitted q/pT and cot(theta) (``p_valid``)        37
fitted phi0, z0 and chi-squares (``f_valid``)   45
result on ``res_valid`` and ``res_data``        62
CNT_CUT, CNT_RESULTS and CNT_REFIT events       62
=============================================== ==============

The result flip-flops are loaded at the 62nd edge after the input
flip-flops, so the latency from input flip-flop to output flip-flop is 62
cycles, under the bound of 64. The bench measures it on every result.

10 Floorplan
============

10.1 Outline
------------

The outline is derived from the synthesized netlist. The standard-cell area
of the scan netlist and the macro area together, at 50% starting
utilization, give the core area, and the core is 2.5 times as wide as it is
tall, so its height is sqrt(area / 2.5). The floorplan script computes both,
snaps the height to whole rows (grown by rows until the top macros' pins
fall on M4 tracks) and the width to the site grid.

The outline is fixed at RTL freeze with the figures below, from the
synthesized netlist of the frozen RTL (run R06 and later).

=============================== ===============================
Quantity                        Value
=============================== ===============================
Standard-cell area (scan)       15,793.2 um2
Macro area                      12,089.7 um2
Core area at 50%                55,765.8 um2, snapped to 56,340.0 um2
Core                            375.30 x 150.12 um
Die (1.08 um margin)            377.46 x 152.28 um, 57,479.6 um2
=============================== ===============================

10.2 Macros
-----------

Data flows from left to right along the width. A macro-free strip 15 um wide
at the left edge holds the input flip-flops and admission logic. The
calibration macros follow, three along the top edge and three along the
bottom, then the pre-estimate macro on the bottom edge. The transverse fit
column's six macros line the top edge and the longitudinal column's six the
bottom edge below them, centred on the width, with the fit array and the
transform between the two rows. The right part holds no macros and carries
the time-fit engine, the selector, the control logic and the output
flip-flops.

Every macro stands flush with its long core edge. Its pins all lie on its
left edge on M4, so macros stand in mirrored pairs whose pins face one
shared channel of 10 um (14 um beside the pre-estimate macro), and the backs
of neighbouring pairs abut. A top macro stands above its bottom partner with
its pins on the same side. The orientations are R0 and MY on the top edge
and MX and R180 on the bottom edge. Each channel carries a soft placement
blockage, which keeps global placement out and leaves room for the hold
buffers of the macro inputs. The macro extents are derived from the LEF
sizes by the floorplan script.

10.3 Pins
---------

The ``hit_`` pins spread over the whole left edge on M4 and M6, and the
``res_`` pins over the right edge on M4 and M6. ``clk`` enters on the bottom
edge at the channel mouth nearest the middle of the width, so that the tree
reaches both ends in a balanced way. The other bottom-edge pins sit in the
macro-free stretch at the bottom right, where the control logic is placed.

11 Power grid
=============

The standard-cell rails are M1 and M2 followpins. M5 straps run vertically
and reach the macros' M4 supply bars, M6 straps run horizontally, and M7
straps run vertically over the whole height, macros included. The supplies
enter at the M7 strap ends on the top and bottom edges, and those ends are
the feed points for static IR analysis.

The static drop limit is 3% of the supply on each rail (21 mV at the
typical corner of 0.7 V), with the macros at 2.0, 1.2 and 3.0 mW. The drop is
shared out as 2.4% for the vertical path (M7 with M5 in parallel) and 0.6%
for M6, the vias and the rails. The load is not even: the fit macros sit
next to the feeds and the fit array and transform at mid-height, the point
farthest from both. The M7 pitch therefore follows the load map: a strap
pair every 2.56 um over the fit section and over the input and calibration
section left of it (about 21% of the M7 tracks for each rail), and every
5.12 um over the time fit and control section on the right (about 11%).
With 5.12 um over the left section as well, R08 dropped 3.47% there, at a
clock buffer among the hit registers. M6 stays light, a pair
every 10.8 um, because the hit data runs along it for the full width. The
grid's share of the M6 and M7 tracks is reported in every run record.

12 Timing budget
================

12.1 Ports
----------

The input delay of 380 ps and the output delay of 425 ps count from the
mean clock arrival at the port registers. After 28 ps of setup
uncertainty, an input path has 535 ps for the pin-to-flip-flop wire and
buffer, and an output path 490 ps for the clock-to-output time, the wire to
the pin and the 5% derate on the clock insertion delay. The tree targets an
insertion delay of at most 300 ps at the slow corner, and the registers on
port paths must receive the clock within 30 ps of the mean arrival, so the
tree is balanced across the full width.

The plan derived the 300 ps from the output path. Because both port delays
count from the mean arrival at the port registers, the insertion delay
enters a port path only through its 5% derate: 15 ps at 300 ps and 17.5 ps
at 350 ps, so each 50 ps of insertion costs a port path 2.5 ps. The port
paths had +212 ps of slack at R07 with 346 ps of mean insertion, so the
port budgets do not bind the insertion delay. What 300 ps does bound is the
latency that the chip's tree has to match, and the derate on every
register-to-register path whose ends sit on different branches. The
measured floor of this tree on this stack is about 300 ps for the
register tree alone (28 ps from the pin to the root buffer, seven to eight
levels of SLVT BUFx12 at about 31 ps each, and the leaf), and 340 to 400 ps
for the branches behind clock gates (section 12.3). The 300 ps target is
kept; the block misses it and the miss is listed as open. AHB and scan ports
have 1.8 ns each way on their 4.0 ns and 10 ns clocks.

12.2 Stages
-----------

A stage holds at most about 800 ps of logic at the slow corner after
uncertainty and derate. A 16 x 16 multiplier takes two stages, which
``tf_mul`` splits at the half of its second operand. An SRAM read takes
218 ps in the kit's typical-only view, 240 ps with its 10% derate, and its
data passes at most one adder or one multiplexer before its flip-flop. SRAM
inputs need 50 ps of hold at every corner. LVT is the main flavour, and
SLVT is limited to 35% of the cells.

12.3 Clock tree
---------------

The tree of ``clk`` is built from SLVT BUFx12 buffers, with the clock wires
modelled on M5. The SRAM clock pins are taken off the clock net while the
tree is built, so that an SRAM is clocked with the flip-flops that feed it
rather than on a macro tree of its own. After the tree, each SRAM clock pin
gets a buffer of its own (the tree's cell) beside the pin, driven in
parallel with the nearest leaf buffer of the register tree. Up to R10 the
pin was instead connected to the nearest register leaf net, up to 60 um of
leaf wire behind its buffer, which clocked the macro up to 50 ps after the
registers of that leaf and cost hold at its inputs.

The global router keeps the clock layers (M4 and up) only for the tree's
upper nets: the leaf nets, which reach registers, run on the signal layers,
mostly M2 and M3, whose resistance the M5 model leaves out. A leaf net
must therefore stay short. The tree builder clusters the sinks of a large
tree, and its leaf buffers lie within 2 um of the centre of their
registers; on ``hclk`` (117 registers) it left each leaf buffer at a branch
point, 34 to 83 um from its registers, which gave up to 89 ps of slew at
TT at R10 against the sign-off's 60 ps. After the tree, a leaf buffer more
than 10 um from the centre of its sinks moves to it, and a leaf whose sinks
span more than 50 um (half perimeter) is split with parallel buffers, so
that the long wire is the parent net's, on the clock layers.

The tree builder treats the 197 clock gates as a separate group and
balances the gated branches against the register tree with delay buffers. Timing repair after the tree reads
the SDC again, so that the port budgets count from the built tree's mean
arrival.

The gated branches set the latest arrival. Each gated branch has the gate
and its own buffer levels below the gate, on top of the levels that reach
the gate, and the tree builder pads the register tree to match. Four
different ways of shortening them were built, three on the placement of
R08 and one on that of R09, and measured with the placement estimate of
the clock wires against the tree as built on the same placement (at R08,
320.9 ps mean and 349.3 ps latest once extracted):

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12

   * - Tree
     - mean (ps)
     - latest (ps)
     - skew (ps)
     - hold buffers
   * - as built (R08)
     - 346.3
     - 369.2
     - not read
     - 8,183
   * - no insertion-delay balancing, other cluster sizes, level balancing
     - 287 to 302
     - 402 to 404
     - 150 to 158
     - not built
   * - ICGx4 gates on SLVT, gate nets skipped
     - 345.5
     - 369.2
     - not read
     - 7,731
   * - gates split to at most 32 registers, tree for registers only, gates hung above the leaves
     - 277 to 296
     - 373 to 411
     - 128 to 153
     - not built
   * - as built (R09)
     - 352.8
     - 386.2
     - 72.3
     - 5,990
   * - gates split to at most 48 registers (R09 placement, 5 gates into 31 copies)
     - 380.3
     - 420.1
     - not read
     - 6,220

Every attempt either left the latest register where it was or lowered the
mean only by giving up skew, which costs hold buffers and port-register
spread. The tree therefore stays as built, and the insertion delay is listed
as open with its measured figure in the run records.

12.4 Crossings
--------------

The bridge's request and acknowledge cross through two-stage synchronizers,
and its address, write data and read data are held stable while the
handshake that qualifies them is in flight. Each crossing path is bounded
to one main clock period with the clock latency left out, and has no hold
check, because the qualifying synchronizer absorbs any skew.

12.5 Flow constraints
---------------------

The flow reads the functional constraints with ``PASUBIO_FLOW`` set, so
that one set of constraints serves both modes through placement, the tree
and routing. Sign-off reads each mode's constraints as they stand. The
table below lists every difference between what the flow times and what
each mode's sign-off times.

=============================== ================================ ================================ ==============================================
Item                            Flow                             Sign-off, ``func``               Sign-off, ``shift``
=============================== ================================ ================================ ==============================================
``scan_en``, ``test_mode``      free, 30 ns maximum delay,       held at 0                        held at 1
                                no hold check
Clock periods                   943 ps and 4.0 ns                943 ps and 4.0 ns                10 ns for both clocks
Scan inputs and outputs         1.8 ns budgets with minimum 0,   false paths                      1.8 ns budgets with minimum 0, setup and hold
                                hold only
Shift paths (Q to SI)           setup at 943 ps, hold            not active                       setup at 10 ns, hold
Resets in shift                 as ``func``                      ``rst_n`` bounded to 943 ps,     both bounded to 10 ns, no removal check
                                                                 ``hresetn`` as an AHB input
=============================== ================================ ================================ ==============================================

The reasons are these. The test pins are left free in the flow so that
repair buffers the scan enable net and fixes hold on every shift path,
which a held pin would hide. The scan ports keep their hold check in the
flow so that hold repair reaches the paths from ``scan_in`` to the chain
heads and from the chain tails to ``scan_out``. Their setup is left to the
shift mode, because their 1.8 ns budgets assume the 10 ns shift period and
cannot be met at 943 ps. The shift paths are timed in the flow at the
functional period, which is stricter than the shift mode for setup and
the same for hold. The port budgets count from the built tree's mean
arrival in both, because the flow reads the constraints again once the
tree is built.

13 Size
=======

The first synthesis at full size replaces the plan's estimate of 52,500
cells. The count of each unit is listed below, from a synthesis of each
unit alone onto the LVT cells at the slow corner, before scan, buffering
and repair. The whole block synthesizes to 114,431 cells with 14,838 um2 of
standard cells (run R05), and the scan swap, placement and repair add
about 9% to the cell area.

=================== ================= =========================================================
Unit                Cells             Main content
=================== ================= =========================================================
tf_ingress          8,686             port flip-flops, 2 fill multipliers, offset adds
tf_preest           10,130            6 multiply-accumulate lanes, hit delay line
tf_transform        14,778            13 multipliers, hit delay line
tf_fit_array        17,770            12 coefficient multipliers, 2 squarers, adder trees
tf_time_fit         26,102            3 hypothesis lanes, path lengths, tables
tf_selector         961               best hypothesis, cuts, result word
tf_regs             11,593            velocity table (3,072 flip-flops), counters, staging
tf_ahb_slave        247               AHB-Lite slave
tf_bridge           511               request and acknowledge crossing
=================== ================= =========================================================

The count is about twice the plan's estimate. The plan counted about
1,000 cells for each multiplier lane, and the block has 46 multipliers of
10 to 17 bits, most of them at 16 x 16 bits, each split over two stages
with its partial products held in flip-flops. The planned size is
corrected rather than the function cut. ``FIT_COLUMNS`` stays at 2: one
column would halve the fit array's multipliers but gives one candidate
every twelve cycles, half the required throughput, and three columns would
add a column and a second hit lane to every streaming unit.
