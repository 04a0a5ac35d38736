=========================
QR array interface
=========================

This page gives what is seen at the ports and registers of the QR array
(``qra_top``) and of its tile (``qra_tile``). How the block computes is in the
specification.

Top-level ports
===============

All data ports are sampled and driven on the rising edge of their clock.

Clocks and resets
-----------------

===========  ====  =====================================================
port         dir   description
===========  ====  =====================================================
clk          in    compute clock, 133 MHz
rst_n        in    compute reset, active low, asynchronous assertion
hclk         in    fabric clock, 66 MHz, asynchronous to ``clk``
hresetn      in    fabric reset, active low, deasserted on an ``hclk`` edge
===========  ====  =====================================================

From release 1.5 the block stops its compute clock inside between updates
and tests. Nothing changes at the ports: ``clk`` must still run whenever
the block is to see a request, every request is accepted at the same
``clk`` edge as before, and every output holds its idle value while the
clock inside is stopped.

Factor rows (``clk``)
---------------------

=================  ====  ==========================================================
port               dir   description
=================  ====  ==========================================================
factor_valid       in    a beat is offered
factor_data[31:0]  in    two elements: column 2k in 15:0, column 2k + 1 in 31:16
factor_ready       out   the block takes the beat in this cycle
=================  ====  ==========================================================

A beat is transferred in each cycle with ``factor_valid`` and ``factor_ready``
both high. ``factor_ready`` is high only in the load phase of an update, while
the factor FIFO has room, and is low while ``rst_n`` is asserted. The load
phase takes exactly N x 24 beats, the prior rows first, 24 beats a row. Beats
offered outside the load phase are not taken and stay on the port. The sender
may leave gaps and may change or withdraw a beat that has not been taken.

Prior rows (``clk``)
--------------------

================  ====  ==========================================================
port              dir   description
================  ====  ==========================================================
prior_valid       out   a read-out beat is offered
prior_data[31:0]  out   column M + 2b in 15:0, column M + 2b + 1 in 31:16
prior_ready       in    the receiver takes the beat in this cycle
================  ====  ==========================================================

Once ``prior_valid`` is high, it stays high and ``prior_data`` stays unchanged
until the beat is taken. The read-out sends (48 - M) rows of ceil((48 - M) / 2)
beats, row M first, with no marker between rows. ``prior_valid`` is low while
``rst_n`` is asserted. ``prior_data`` is not reset and carries no beat while
``prior_valid`` is low. It holds its value from the fall of ``rst_n`` until the
compute domain leaves reset. ``prior_ready`` may be held low for any time.

AHB-Lite (``hclk``)
-------------------

==================  ====  ========================================================
port                dir   description
==================  ====  ========================================================
ahb_hsel            in    slave select
ahb_haddr[11:0]     in    byte address, bits 1:0 ignored
ahb_htrans[1:0]     in    transfer type; NONSEQ and SEQ start a transfer
ahb_hwrite          in    write
ahb_hsize[2:0]      in    ignored: every transfer is taken as a word
ahb_hwdata[31:0]    in    write data, in the data phase
ahb_hready          in    the previous transfer is ending
ahb_hrdata[31:0]    out   read data, in the data phase
ahb_hreadyout       out   always 1: no wait states
ahb_hresp           out   always 0 (OKAY)
==================  ====  ========================================================

A transfer starts in an address phase with ``ahb_hsel``, ``ahb_htrans[1]`` and
``ahb_hready`` high. A write takes effect at the end of its data phase, so a
read in the next transfer sees it. Unmapped addresses (0x028 and above)
read as zero and ignore writes.

Interrupt (``hclk``)
--------------------

=====  ====  ================================================================
port   dir   description
=====  ====  ================================================================
irq    out   level interrupt, active high: a bit is set in both IRQ_STATUS
             and IRQ_ENABLE; from a flop on ``hclk``, low while ``hresetn``
             is asserted
=====  ====  ================================================================

``irq`` follows IRQ_STATUS and IRQ_ENABLE one ``hclk`` cycle after either
changes: it rises on the edge after an event sets an enabled bit, and falls on
the edge after the write that clears the last enabled bit or disables it. It
is timed like the AHB outputs (6.8 ns of the ``hclk`` period outside the
block). In test mode it is a scan flop's output and carries no meaning. The
port was added in release 1.2.

Test
----

===============  ====  ========================================================
port             dir   description
===============  ====  ========================================================
test_mode        in    1 in every test mode: resets come straight from the ports
scan_en          in    1 to shift the chains; opens every clock gate
scan_in[5:0]     in    chain inputs: 3:0 through the tiles, 4 top ``clk``,
                       5 top ``hclk``
scan_out[5:0]    out   chain outputs, matching ``scan_in``
===============  ====  ========================================================

In functional use ``test_mode`` and ``scan_en`` are tied low.

Memory BIST (``clk``)
---------------------

===========  ====  ==========================================================
port         dir   description
===========  ====  ==========================================================
mbist_start  in    a rising edge starts a test of all eight SRAM banks;
                   asynchronous, low and high for at least 3 ``clk`` cycles
mbist_done   out   the last start has ended: the test finished or the start
                   was refused
mbist_fail   out   with ``mbist_done``: a bank failed, or the start was
                   refused
===========  ====  ==========================================================

``mbist_done`` and ``mbist_fail`` are low from an accepted start until the
test ends, 5,636 ``clk`` cycles after the accepting edge, and hold their
value until the next accepted or refused start. Both are low while ``rst_n``
is asserted. A tester reads a pass as ``mbist_done`` high with ``mbist_fail``
low. In functional use ``mbist_start`` is tied low.

Registers
=========

All registers are 32 bits wide. Bits not listed read as zero and ignore
writes.

===========  ============  ======  =================================================
offset       name          access  fields
===========  ============  ======  =================================================
0x000        CONTROL       W       0: START, write 1 to start an update; reads as 0
0x004        STATUS        R       0: BUSY, 1: DONE, 2: ERROR, 3: RESET
0x008        SIZES         R/W     7:0 P, 15:8 F, 23:16 M
0x00C        CONFIG        R       7:0 NUM_TILES, 15:8 columns (48)
0x010        CYCLES        R       23:0 ``update_cycles`` of the last update
0x014        BIST_CONTROL  W       0: START, write 1 to start a memory test; reads
                                   as 0
0x018        BIST_STATUS   R       0: BUSY, 1: DONE, 2: FAIL, 3: REFUSED,
                                   15:8 BANK_FAIL
0x01C        BIST_FAIL     R       7:0 WORD, 10:8 BANK, 19:16 ELEMENT, 31: VALID
0x020        IRQ_STATUS    R/W1C   0: UPDATE, 1: BIST, 2: RESET, 3: ERROR; write 1
                                   to clear
0x024        IRQ_ENABLE    R/W     0: UPDATE, 1: BIST, 2: RESET, 3: ERROR
===========  ============  ======  =================================================

STATUS fields:

======  =====================================================================
field   meaning
======  =====================================================================
BUSY    an update was started and has not ended; set from the cycle after an
        accepted start
DONE    the last update ended normally; cleared by an accepted start and by
        ``hresetn``
ERROR   a start or a size write was refused; cleared by an accepted start and
        by ``hresetn``
RESET   the slave sees the compute domain in reset: from the first ``hclk``
        edge after ``rst_n`` falls to the third after it rises (the fourth
        when the reset synchronizer's release meets an edge)
======  =====================================================================

BIST_STATUS and BIST_FAIL fields:

===========  ================================================================
field        meaning
===========  ================================================================
BUSY         a test was started from this register or runs from the pin, and
             its result is not loaded yet; set from the cycle after an
             accepted START
DONE         the last test ended, or the last START was refused; cleared by
             an accepted START, by the start of a test from the pin, by
             ``hresetn``, and reads 0 while ``STATUS.RESET`` reads 1
FAIL         with DONE: a bank failed, or the START was refused
REFUSED      with DONE: the last START was refused because an update ran or
             was starting
BANK_FAIL    bit b: bank b failed
VALID        a failing read was recorded; WORD, BANK and ELEMENT are zero
             without it
WORD         word address of the first failing read
BANK         bank of the first failing read, the lowest when several fail in
             one read
ELEMENT      March element of the first failing read, 0 to 12, numbered as in
             the specification
===========  ================================================================

Every field of BIST_STATUS other than BUSY, and BIST_FAIL, change only in the
cycle in which BUSY falls, when the slave takes a START, in the cycle after
BUSY rises for a test from the pin, and at a reset. A read in the first
``hclk`` cycle with BUSY set for a test from the pin therefore still shows
the last result, DONE included. A
START while BUSY, or while ``STATUS.RESET`` is set, is ignored. ``STATUS``
and the update's registers do not see the test, except that an update
started during a test keeps ``STATUS.BUSY`` high until it has run.

IRQ_STATUS and IRQ_ENABLE fields (the same bit in each):

=======  ==================================================================
field    IRQ_STATUS bit is set in the ``hclk`` cycle in which
=======  ==================================================================
UPDATE   STATUS.DONE is set (an update ended normally), and in every cycle
         in which STATUS.ERROR is set by a refused START, whatever the
         reason for the refusal
BIST     BIST_STATUS.DONE changes from 0 to 1: a test from either source
         ended, or a START of BIST_CONTROL was refused
RESET    the compute domain enters reset, as seen by the slave through a
         synchronizer: 3 to 4 ``hclk`` edges after ``rst_n`` falls
ERROR    STATUS.ERROR is set: by a refused START, whatever the reason, and
         by a size write refused during an update; in every such cycle,
         whether STATUS.ERROR was set before or not (from release 1.4)
=======  ==================================================================

A bit of IRQ_STATUS stays set until a write of 1 to it; writing 0 leaves it
as it is. An event in the same cycle as the write that clears its bit wins,
so the bit stays set. IRQ_ENABLE only decides whether a set bit drives
``irq``; the bits of IRQ_STATUS are set whether or not they are enabled.
``hresetn`` clears both registers and ``irq`` at once, and ``rst_n`` clears
neither. A size write refused during an update sets STATUS.ERROR and
ERROR but not UPDATE, because the update goes on. A refused START sets both
UPDATE and ERROR, and an accepted START sets neither. ERROR's set and its
clear never meet: a refusal needs a write to CONTROL or SIZES and a clear a
write to IRQ_STATUS, and the slave takes one data phase a cycle. A START of BIST_CONTROL that is ignored
(while BIST_STATUS.BUSY or STATUS.RESET is set) sets nothing. RESET is set
only by a compute reset that asserts after ``hresetn`` has ended: a reset of
both domains, or of ``hresetn`` alone, sets no RESET when it ends.

SIZES holds all 8 bits of each field, so out-of-range values can be written.
They are checked when START is written. CYCLES saturates at 0xFFFFFF. It is
loaded when an update ends normally and keeps its value until the next one
ends.

Where requests meet
===================

=====================================================  ==========================================
case                                                   outcome
=====================================================  ==========================================
START while BUSY                                       ERROR set, nothing started, the running
                                                       update is not disturbed
START while RESET                                      ERROR set, nothing started
START with N = 0, P > 48, F > 32 or M > 48             ERROR set, nothing started
START and a second START in the next transfer          the second sees BUSY and sets ERROR
SIZES write while BUSY                                 ignored, ERROR set
SIZES write in the transfer right after START          ignored, ERROR set (BUSY is already set)
STATUS read in the transfer right after START          BUSY = 1, DONE = 0
``rst_n`` during an update                             update abandoned; from the first ``hclk``
                                                       edge after ``rst_n`` falls BUSY reads 0
                                                       and RESET 1; DONE stays 0
``hresetn`` during an update                           update goes on, BUSY seen again after the
                                                       reset, DONE set at its end; an update
                                                       that ends while ``hresetn`` is asserted,
                                                       or before the first ``hclk`` edge after
                                                       its release, sets neither DONE nor
                                                       UPDATE, loads no CYCLES, and STATUS then
                                                       reads neither BUSY nor DONE
START in the same cycle as ``rst_n`` asserts           refused with ERROR if RESET is already
                                                       seen, else taken and then abandoned
``rst_n`` while the end of an update crosses to        DONE and UPDATE set with the update's
``hclk``, after it has passed the busy                 CYCLES, then RESET
synchronizer
``rst_n`` while the end of a test crosses to           the result is loaded and BIST set, then
``hclk``, after it has passed the synchronizer         RESET; BIST_STATUS and BIST_FAIL read 0
                                                       from the first ``hclk`` edge after
                                                       ``rst_n`` falls, so a read may never show
                                                       that result
START after ``rst_n`` has risen with ``clk`` stopped   taken once RESET reads 0; the update
                                                       runs when ``clk`` runs
first START after ``rst_n`` rises                      the first taken is the one whose data
                                                       phase ends at the fourth ``hclk`` edge
                                                       after the rise (the second in test
                                                       mode); earlier ones are refused
START accepted just before ``hresetn`` asserts         the update either runs with the sizes of
                                                       that START, seen BUSY again after the
                                                       reset, or is dropped
bank read and write in one cycle                       cannot occur: reads and writes use
                                                       alternate cycles during passes
factor beat offered before START or after the load     not taken, ``factor_ready`` low
``prior_ready`` low                                    read-out stalls, nothing lost or repeated
gaps in ``factor_valid``                               load waits; results unchanged
BIST start on the pin and on ``BIST_CONTROL`` at       one test runs; the later start is ignored
once, or one during the other's test                   and both reports show that test's result
BIST start on either source while an update runs       refused: ``mbist_done`` and ``mbist_fail``
(load, passes or read-out)                             set, for a BIST_CONTROL start also DONE,
                                                       FAIL and REFUSED; the update goes on
BIST start on either source in the cycle in which      refused as above; the update starts
an update start reaches ``clk``
BIST start on either source after an update START      test runs; the update start waits in
was written but before it reached ``clk``              ``clk`` and runs after the test, with
                                                       ``STATUS.BUSY`` high all the time
update START during a test                             taken by the slave if ``STATUS`` is not
                                                       busy; waits in ``clk`` until the test
                                                       ends, then runs normally
BIST start during a test                               ignored; the test goes on
``rst_n`` during a test                                test stopped at once, ``mbist_done``,
                                                       ``mbist_fail``, BIST_STATUS and BIST_FAIL
                                                       cleared; no test after the reset
``hresetn`` during a test                              test goes on, BIST_STATUS shows BUSY
                                                       again after the reset and the result
                                                       when the test ends; pins unchanged; a
                                                       test that ends while ``hresetn`` is
                                                       asserted, or before the first ``hclk``
                                                       edge after its release, loads no result:
                                                       BIST_STATUS reads 0 and BIST is not set,
                                                       while ``mbist_done`` and ``mbist_fail``
                                                       show the result
``rst_n`` and ``hresetn`` during a test                as ``rst_n``
``mbist_start`` held high through ``rst_n``,           no test starts; the pin must fall and rise
``hresetn`` or both                                    again
an update start waiting for a test, and a reset        the waiting start is dropped and
                                                       ``STATUS.BUSY`` falls; with ``hresetn``
                                                       alone, a test that ends before the
                                                       ``clk`` side sees the reset lets the
                                                       update run, seen BUSY again after it
first start after ``rst_n``                            taken once the compute domain has left
                                                       reset (pin: a rising edge seen after that)
first transfer after ``hresetn``                       a BIST START in it is taken
BIST_STATUS read in each ``hclk`` cycle from START     BUSY = 1 and DONE = 0 from the cycle after
to done                                                START; in the first cycle with BUSY = 0,
                                                       DONE and the whole result are set
=====================================================  ==========================================

The interrupt:

=====================================================  ==========================================
case                                                   outcome
=====================================================  ==========================================
an event and a write of 1 to its IRQ_STATUS bit in     the bit stays set; ``irq`` stays or goes
one cycle                                              high if the bit is enabled
two sources in one cycle                               both bits set
IRQ_ENABLE written while a bit of IRQ_STATUS is set    ``irq`` follows one cycle after the write:
                                                       high if the bit is now enabled, low if
                                                       no set bit is
START while BUSY, with sizes out of range, with        STATUS.ERROR, and IRQ_STATUS bits UPDATE
N = 0, or while RESET                                  and ERROR, set at the end of the START's
                                                       data phase
SIZES written during an update                         the write is refused: STATUS.ERROR and
                                                       IRQ_STATUS.ERROR set, UPDATE not set
accepted START                                         no ERROR, whatever IRQ_ENABLE holds
START of BIST_CONTROL refused because an update runs   BIST set with BIST_STATUS.DONE, FAIL and
or is starting                                         REFUSED
START of BIST_CONTROL while BIST_STATUS.BUSY or        ignored; no bit set
STATUS.RESET is set
test from the pin ends                                 BIST set with BIST_STATUS.DONE
``rst_n`` alone during an update                       update abandoned: no DONE and no UPDATE;
                                                       RESET set
``rst_n`` alone during a test                          test stopped, BIST_STATUS cleared: no
                                                       BIST; RESET set
``rst_n`` alone while idle                             RESET set
``hresetn`` alone during an update                     IRQ_STATUS, IRQ_ENABLE and ``irq``
                                                       cleared; the update goes on, and its end
                                                       sets DONE and UPDATE (not enabled, so
                                                       ``irq`` stays low until IRQ_ENABLE is
                                                       written), unless it ends while
                                                       ``hresetn`` is asserted or before the
                                                       first ``hclk`` edge after its release:
                                                       then neither is set and no CYCLES loaded
``hresetn`` alone during a test                        as above; the test's end sets
                                                       BIST_STATUS.DONE and BIST, unless it
                                                       ends while ``hresetn`` is asserted or
                                                       before the first ``hclk`` edge after its
                                                       release: then BIST_STATUS reads 0 and
                                                       BIST is not set
``rst_n`` and ``hresetn`` together                     both registers and ``irq`` cleared; no
                                                       RESET after the resets end
``rst_n`` asserted within two ``hclk`` edges of        no RESET, since the slave's synchronizer
``hresetn``'s release                                  still holds "in reset"; an update or test
                                                       it stops sets no DONE either
first access after ``hresetn`` (alone or with          IRQ_STATUS and IRQ_ENABLE read 0, unless
``rst_n``)                                             an event came since
first access after ``rst_n`` alone                     IRQ_STATUS.RESET reads 1; IRQ_ENABLE as
                                                       before
``irq`` while ``hresetn`` is asserted                  low
``irq`` in test mode                                   a scan flop's output, no meaning
=====================================================  ==========================================

The order of events across the two clocks is free within the synchronizer
latency: the compute domain sees a start two to three ``clk`` edges after the
write, and the slave sees the end of an update two to three ``hclk`` edges
after the last beat is taken.

Tile ports
==========

=================  ====  ====  ==========================================
port               dir   edge  description
=================  ====  ====  ==========================================
clk                in    N     compute clock
rst_n              in    N     reset, active low, deasserted synchronously
scan_en            in    N     scan shift; opens the clock gates
test_mode          in    N     test mode; opens the clock gates
in_valid           in    W     beat valid
in_data[15:0]      in    W     element, Q3.12
in_first           in    W     first element of a row
in_last            in    W     last element of a row
in_kind[1:0]       in    W     0 row, 1 marker, 2 R row
out_valid          out   E     as ``in_valid``
out_data[15:0]     out   E     as ``in_data``
out_first          out   E     as ``in_first``
out_last           out   E     as ``in_last``
out_kind[1:0]      out   E     as ``in_kind``
scan_in[3:0]       in    W     chain inputs
scan_out[3:0]      out   E     chain outputs, each behind a lockup latch
=================  ====  ====  ==========================================

Every ``in_*`` pin goes straight into a flop and every ``out_*`` pin comes
straight from a flop. The tile's behaviour on each kind is given in the
specification. Its input must be idle for L + 1 cycles after a marker when it
holds an R row of L elements.
