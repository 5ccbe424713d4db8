.. ==========================================================================
.. interface.rst : ports, registers and ordering rules
.. ==========================================================================

=====================================
Pasubio-TF interface
=====================================

This document gives what is seen at the ports and registers of Pasubio-TF,
and the outcome wherever two requests can meet on one address or resource.
Formats, arithmetic and the register map are those of the specification
("Pasubio-TF time-of-flight track fitter", sections 3 to 6).

1 Candidate input
=================

A candidate is presented for one cycle of ``clk`` with ``hit_valid`` high and
the candidate word on ``hit_data``. The port flip-flops capture both at the
rising edge that ends that cycle. Candidates may come in any cycle. The
admission rules of the specification (section 4.1) apply to each one, and
there is no backpressure.

The cycle numbering used below counts rising edges of ``clk``. The
candidate's edge is the edge at which the port flip-flops capture it.

2 Result output
===============

``res_valid`` is high for exactly one cycle per result, with the result
word on ``res_data`` in that cycle. It is driven straight from flip-flops.
Results leave in the order of acceptance. Every accepted candidate that
passes the cuts produces its result a fixed number of cycles after its
edge, the same for every candidate, whatever the spacing, region, pattern
or time refit. That latency is counted from the input flip-flop to the
output flip-flop, and is given in the specification at RTL freeze (at
most 64 cycles). A candidate that fails a cut leaves an empty cycle where
its result would have been. ``res_data`` is meaningless when ``res_valid``
is low.

3 AHB-Lite transfers
====================

The slave follows AHB-Lite with these properties.

=========================================================== =============================================================
Case                                                        Response
=========================================================== =============================================================
IDLE or BUSY, selected or not                               zero-wait OKAY
``ahb_hready`` low                                          no transfer is taken, whatever ``ahb_htrans`` says
``hresetn`` low                                             ``ahb_hreadyout`` high, ``ahb_hresp`` low, no transfer
size other than word, or unaligned (FABRIC_STATUS included) one wait state, then ERROR, without a bridge access
FABRIC_STATUS read or write                                 one wait state, then OKAY, served by the slave
main domain in reset, or MAIN_RESET                         one wait state, then ERROR (FABRIC_STATUS excepted)
any other transfer                                          wait states until the main domain answers, then OKAY or ERROR
=========================================================== =============================================================

Every NONSEQ or SEQ transfer takes at least one wait state, because the
slave registers the address phase before it decodes the address.

An ERROR takes two cycles: ``ahb_hresp`` high with ``ahb_hreadyout`` low,
then both high. An OKAY completes in the cycle in which ``ahb_hreadyout``
is high, and a read returns its data on ``ahb_hrdata`` in that cycle. The
write data is taken in the first cycle of the data phase, as AHB-Lite
requires the master to hold it stable until the transfer completes.
The number of wait states of a bridge access is not fixed, because the
request and acknowledge pass through synchronizers in both directions.
It is 4 to 7 cycles of ``hclk`` at the nominal clocks. A new
address phase may follow in the cycle in which the previous transfer
completes.

3.1 Release 1.2
---------------

Release 1.2 adds one read-only counter in the main domain, CNT_REFIT at
0x0058 (specification section 6.2). It counts the accepted candidates whose
chosen hypothesis took the time refit, that is whose result word has
``dropped`` other than 7, once per candidate whether or not the candidate
passes the cuts. It follows the rules of the other counters: 32 bits,
saturating at 2^32 - 1, cleared by CLEAR and by ``rst_n``, and a CLEAR in
the cycle of its event wins. A write to it answers ERROR. Its event comes in
the cycle of the candidate's result, with that of CNT_CUT or CNT_RESULTS, so
it never exceeds their sum when all three were cleared together. The result word,
the latency and the interval are those of release 1.1. In release 1.1 the
address is unmapped and answers ERROR.

4 Errors from the main domain
=============================

The main domain answers ERROR, and changes nothing, in the cases below.

* An unmapped address, including h = 3 in the velocity table, and 0x0058
  in release 1.1.
* A write to STATUS or to a counter.
* An access to a configuration register (PT_THRESH, CUT_RPHI, CUT_RZ,
  CUT_T, CUT_TRES), the velocity table or a memory while RUNNING is 1 or
  DRAINED is 0, judged when the request reaches the main domain. CTRL,
  STATUS and the counters can be read at any time, and CTRL can be
  written at any time.
* A wide-word last part without all other parts of the same word since
  the last commit (specification section 6.3).

5 Where requests meet
=====================

The outcome of two requests that meet on one address or resource is given
in the table below. Where the table says the order is free, either outcome
may be seen, and a test must accept both.

=============================================== ==========================================================================================
Requests                                        Outcome
=============================================== ==========================================================================================
AHB memory access against a candidate's read    cannot happen: the access answers ERROR unless the fitter is stopped and drained
CTRL write RUN = 0 against a candidate          candidates captured before the write reaches the main domain are admitted; the order is free
                                                for a candidate within the bridge latency of the write
CTRL CLEAR against a counter event              the counter is cleared and that event is not counted
Counter at 2^32 - 1 against an event            the counter stays at 2^32 - 1
Wide-word part for another word                 the staged parts of the first word are discarded; its last part then answers ERROR
Two reads of the same wide word part            both return the macro contents; reads never touch the staging register
``rst_n`` against a waiting transfer            the transfer ends with ERROR and MAIN_RESET is set; the access may or may not have taken
                                                effect in the main domain (order free), and it never executes after the reset (see
                                                section 6 for a pulse that ends within three hclk cycles after hresetn rises)
``rst_n`` after the transfer completed          the completed transfer stands; MAIN_RESET is set
``rst_n`` during a memory write                 the addressed word is written in full or not at all (order free); no other word changes
``rst_n`` between the parts of a wide word      the staged parts are discarded; the last part answers ERROR
``rst_n`` in mid-traffic                        results due within three clk cycles after rst_n falls may still appear; later ones are
                                                lost; counters, CTRL and configuration registers clear; memories and the velocity table
                                                keep their contents
``hresetn`` against a waiting transfer          the bus transfer is abandoned; its access may or may not take effect, and if it does,
                                                before any transfer taken after the release; fitting continues untouched
``hresetn`` in mid-traffic                      results and counters are not affected
Transfer in the first cycle after ``hresetn``   the transfer is taken and held in wait states until the fabric reset has ended inside the
rises                                           slave, then executed normally
Transfer in the first cycle after the main      ERROR while MAIN_IN_RESET is 1 or MAIN_RESET is set; once software has cleared MAIN_RESET
reset ends                                      and MAIN_IN_RESET is 0, transfers execute normally
=============================================== ==========================================================================================

6 Resets
========

``rst_n`` and ``hresetn`` are asserted asynchronously. ``hresetn`` must be
released synchronously to ``hclk``, as in any AHB-Lite system, and
``rst_n`` may be released at any time. After ``rst_n`` rises, the main
domain leaves reset within five cycles of ``clk``, and MAIN_IN_RESET in
FABRIC_STATUS falls within four cycles of ``hclk`` after that. The bridge
takes requests again 32 cycles of ``clk`` after the main domain has left
reset. Any low pulse
on ``rst_n``, however short, sets MAIN_RESET, unless it ends less than three
``hclk`` cycles after ``hresetn`` rises (a pulse inside an ``hresetn`` pulse
included). Such a pulse may leave MAIN_RESET and MAIN_IN_RESET clear, as at
power-up, and a transfer taken in those cycles then executes once the main
domain takes requests again. After ``hresetn`` rises, the slave's own reset
ends four cycles of ``hclk`` later. A transfer taken before then waits for it
and is then answered as section 3 gives.

7 Scan
======

``scan_en`` and ``test_mode`` must be low in functional operation. In scan
shift both are high, both clocks run at 10 ns, and ``scan_in[k]`` reaches
``scan_out[k]`` through chain k. Chains 0 to 15 are in the main domain and
chain 16 in the fabric domain. The chain lengths are given in the
specification at RTL freeze. In simulation of the RTL, ``scan_out`` is 0.
