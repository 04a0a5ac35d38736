=============================
QR array block specification
=============================

The QR array is the marginalization engine of the odometry chip. It takes a
stacked matrix of 48 columns, up to 48 rows of the square-root prior above up
to 32 new factor rows, and triangularizes it with Givens rotations. The
marginalized states' columns come first, so once the matrix is upper
triangular, the lower-right part of R (rows and columns ``M`` to 47) is the new
square-root prior, which the block sends out on its prior port.

The rows are loaded into eight SRAM banks, streamed in passes through a chain of
``NUM_TILES`` identical tiles (``qra_tile``), written back, and finally read out.
Each tile is one folded row of the triangular systolic array. It holds one row
of R in flops and annihilates one column per pass. The top level (``qra_top``)
holds the memories, the pass sequencer, the two streaming ports and an
AHB-Lite slave on the fabric clock.

The ports and registers are listed in the interface description. This document
explains how the block works and gives every rule that verification needs.

.. contents::
   :local:
   :depth: 1

Operation
=========

Software writes the three sizes into ``SIZES`` over AHB-Lite and writes 1 to
``CONTROL.START``:

=====  ===============================  ===========
size   meaning                          legal range
=====  ===============================  ===========
P      prior rows                       0 to 48
F      factor rows                      0 to 32
M      marginalized columns             0 to 48
N      rows in all, P + F               1 to 80
=====  ===============================  ===========

A start with a size out of range (N = 0 included), a start while the block is
busy and a start while the compute domain is in reset set ``STATUS.ERROR`` and
start nothing. An accepted start clears ``STATUS.DONE`` and ``STATUS.ERROR``
and sets ``STATUS.BUSY``.

An update then runs in three phases on the compute clock ``clk``.

1. **Load.** The block accepts N rows on the factor port, prior rows first.
   Each row is 24 beats of two elements. Beat k of a row carries column 2k in
   bits 15:0 and column 2k + 1 in bits 31:16. Row r is stored in slot r.
2. **Passes.** The rows stream through the tiles in passes, as described under
   `Pass scheduling`_. Each pass annihilates ``NUM_TILES`` columns.
3. **Read-out.** Rows M to 47 of R are sent on the prior port, as described
   under `Read-out`_.

``STATUS.BUSY`` falls and ``STATUS.DONE`` rises once the last read-out beat has
been taken by the prior port. The number of ``clk`` cycles from the first SRAM
read of pass 0 to that point is kept in the ``CYCLES`` register. This is the
figure ``update_cycles``.

Arithmetic
==========

Elements are Q3.12: 16-bit two's complement with 12 fraction bits, from -8.0 to
8.0 - 2^-12. Inside the CORDICs we work in Q5.13, 19 bits with 13 fraction bits.
An element enters the datapath sign-extended and shifted left by one. The
format needs 6 integer bits with sign because a vector of two full-scale
elements times the CORDIC gain reaches 8 x 1.414 x 1.647 = 18.6. Every CORDIC
input is a 16-bit value, so no internal step can overflow.

Each rotation runs 16 micro-rotations, i = 0 to 15. Every shift ``v >> i`` is
an arithmetic shift (rounding toward minus infinity), and all updates of one
step use the values from before the step.

Vectoring (boundary cell)
  On the pair (x, y) = (stored diagonal, incoming pivot): if y >= 0 then
  d\ :sub:`i` = 1, x' = x + (y >> i), y' = y - (x >> i); otherwise
  d\ :sub:`i` = 0, x' = x - (y >> i), y' = y + (x >> i). The result is x after
  step 15 and the 16 direction bits d\ :sub:`0` to d\ :sub:`15`.

Rotation (rotation cell)
  On each pair (a, b) = (stored R[j], incoming element j), with the row's
  direction bits: if d\ :sub:`i` = 1 then a' = a + (b >> i), b' = b - (a >> i);
  otherwise a' = a - (b >> i), b' = b + (a >> i). After step 15, a is the new
  R[j] and b is the rotated element that is sent on.

Gain compensation and rounding
  Each of the three results (new diagonal, new R[j], rotated element) is
  multiplied by the fixed constant 39797, which is 1/K = 0.6072529 with 16
  fraction bits, K being the gain of 16 micro-rotations. The product has 29
  fraction bits. It is rounded to 12 fraction bits, to nearest with ties away
  from zero, as q = (\|p\| + 2^16) >> 17 with the sign of p put back, and then
  saturated to the range of Q3.12.

Loading and negation
  The first row that reaches a tile in a pass is stored as its R row. If its
  pivot is negative, the whole row is negated with saturation, so -8.0
  (0x8000) becomes 0x7FFF and the stored diagonal is never negative. Vectoring
  with x >= 0 only ever increases x, so the diagonal stays non-negative.

Two properties of this arithmetic are worth knowing. Because every shift
rounds down, a new diagonal comes out about 0.8 LSB high on average at full
scale and up to 4 LSB high for very short vectors (a pivot of -1 LSB against a
zero diagonal gives 5 LSB). Over an update of 80 rows, R'R differs from A'A by
about 0.7%. A zero diagonal met by a zero pivot sets all 16 direction bits, so
the row is turned by about 100 degrees rather than left alone. That is still
an orthogonal update, and it only happens for rank-deficient input.

The C model (``model/``) is the reference for all of this, and the RTL is
bit-exact against it. Because every tile sees the rows of a pass in slot order,
and every row has passed the earlier columns first, the result equals a plain
column-by-column sweep: for each column c, load slot c, then rotate slots c + 1
to N - 1 against it in order. The model computes it that way.

Tile
====

A tile receives a stream of elements on its west edge (``in_*``) and sends a
stream on its east edge (``out_*``), at most one element per cycle. There is no
back-pressure inside the chain. Each beat has a kind:

=======  ============  ===============================================
kind     name          meaning
=======  ============  ===============================================
0        row           a matrix row, pivot first, one element a cycle
1        marker        the unload marker that ends a pass (one beat)
2        R row         a finished R row on its way to the SRAMs
=======  ============  ===============================================

``in_first`` and ``in_last`` mark the first and last element of a row. A marker
has both set and data 0. A row that enters a tile with L elements starts at
column c = 48 - L, and its first element is the pivot for that tile. The tile
therefore needs no index of its own: its R row is stored by position in the
row, so position 0 is the diagonal.

What the tile does with each kind:

- A row when the tile holds no R row is loaded. Its L elements are written to
  R positions 0 to L - 1, negated as described above, and L is kept. Nothing is
  sent on.
- A row when the tile holds an R row is rotated. The pivot goes to the boundary
  cell, which updates the diagonal. Positions 1 to L - 1 go to the rotation
  cell, which updates R and sends the rotated elements on as a row of L - 1
  elements (first flag on position 1, last flag on position L - 1). A row of
  one element sends nothing.
- An R row from upstream is passed through the rotation cell's pipeline without
  change, with the same latency as a rotated element, so it can never overtake
  a row.
- A marker when the tile holds an R row makes the tile send its R row (kind 2,
  positions 0 to L - 1, with first and last flags) and then the marker, and
  drop the row. A tile that loaded nothing in the pass forwards the marker
  alone.

At the end of the chain a pass therefore gives, in order: the rotated rows,
then the R rows of the tiles that loaded one, tile 0 first, then the marker.

Pipeline
--------

Cycles are counted at the rising edges of ``clk``. Edge 0 is the edge at which
an element is captured in the tile's ``in_*`` flops.

=======  =======================================================================
edge     what is captured
=======  =======================================================================
0        ``in_*`` flops (no logic in front of them)
1        read stage: position count, R[position] through the 48-way read mux,
         operands in Q5.13, load writes to R
2 to 17  micro-rotations 0 to 15, one a cycle, in the boundary cell for a pivot
         and in the rotation cell for the other positions; direction bit
         d\ :sub:`i` is captured at edge 2 + i
18       gain multiply, partial products reduced
19       gain multiply, final sum
20       round and saturate into the ``out_*`` flops; R[position] or the new
         diagonal written back
=======  =======================================================================

L_ELEM, from an element entering the tile (edge 0) to its rotated value leaving
(``out_*`` captured), is therefore **20 cycles**. L_PIVOT, from the pivot
entering to the new diagonal being usable by the next row, is also **20
cycles**: the diagonal is written at edge 20, and a pivot captured at edge 20
reads it during the following cycle, for edge 21. Both are below the limit of
21.

The direction bits are passed between the two CORDICs skewed by one stage: the
rotation cell's stage i uses d\ :sub:`i` from the boundary cell's stage i, which
is captured at edge 2 + i and is next overwritten at edge S + 2 + i when the
next row's pivot arrives S cycles later. Position j of a row uses it during the
cycle ending at edge j + 2 + i, so every position of a row of L <= S elements
sees its own row's directions.

For position j of a row whose pivot enters at edge 0, R[j] is read in the cycle
ending at edge j + 1 and written at edge j + 20. The same position of the next
row, entering at edge S, reads it in the cycle ending at edge S + j + 1. The
read sees the write when S >= 20. The top therefore spaces row starts by
S = max(L, L_PIVOT, L_ELEM) = max(L, 20) cycles (see `Pass scheduling`_).

Unload
------

When a marker is captured at edge m and the tile holds an R row of L elements,
the tile feeds R positions 0 to L - 1 into its pipeline as kind 2, position 0
in the marker's own slot, so R[j] leaves at edge m + 20 + j and the marker at
edge m + 20 + L. The tile's input must be idle from edge m + 1 to edge m + L.
The sequencer leaves L + 1 idle cycles a tile (see `Pass scheduling`_), one
more than needed. The unload reads R[j] at least S cycles after the last row
entered, so it sees that row's write. Kind 3 is not defined. A tile forwards it
like kind 2, and an assertion in the RTL flags it.

Clock gating
------------

Each of the 48 R positions has its own clock gate, opened only in the cycle
that writes it. The stages of each CORDIC, the gain stages and the direction
registers have clock gates opened by their stage's valid bit. Every gate is a
``qra_clock_gate``, whose test enable is ``scan_en`` or ``test_mode``.

SRAM address map and slot rule
==============================

The matrix lives in eight banks of 256 words by 32 bits
(``RM_IHPSG13_1P_256x32_c2_bm_bist``, each behind a ``qra_sram`` wrapper that
ties ``A_DLY`` to 1 and the BIST pins inactive). Each word holds two elements,
the even column in bits 15:0.

Row r lives in bank r mod 8 at word (r div 8) x 24 + column / 2, so 80 rows
use 240 of the 256 words of each bank. For example, element (row 13, column
31) is in bank 5, word 24 + 15 = 39, bits 31:16.

A row that starts on an odd column writes its first word with the bit mask set
on bits 31:16 only. This happens for R row c whenever c is odd (at every tile
count) and for the rotated rows of every pass whose first column after the
chain is odd (only when ``NUM_TILES`` is odd). Every row ends at column 47, in
bits 31:16 of word 23, so the last word is always whole.

During the passes each row needs one word every two cycles, so the banks read
on even cycles and write on odd cycles of a free-running phase bit. A read and
a write can never meet in one bank in one cycle. The load phase only writes
and the read-out only reads, at up to one word a cycle.

Pass scheduling
===============

In pass p, with T = ``NUM_TILES``, tile k owns column c = p x T + k, and the
rows in slots p x T to N - 1 stream through the chain in slot order, each
starting at column p x T. Passes run for p = 0, 1, ... while p x T < min(N,
48). A pass with no rows is never started.

Row spacing
  Row starts are spaced by S = max(48 - p x T, 20) cycles, the row length or
  the tile latency, whichever is longer. The marker that ends the pass follows
  the last row by S cycles too, so that every tile has written the last row's
  results before it unloads.

Unload gap
  After the marker the sequencer leaves the stream idle for the sum of the
  lengths of the R rows unloaded in this pass, plus one cycle a tile. Tile k
  loads a row in pass p only if slot p x T + k exists, so the gap is the sum
  of 48 - c + 1 over c = p x T .. min(N, 48, p x T + T) - 1. The gap lets each
  tile put its R row into the stream in turn.

Read-after-write count
  The rows of pass p + 1 are exactly the rotated rows of pass p, in the same
  order. The return path counts each rotated row once its last word is written.
  The sequencer reads a row of pass p + 1 only when this count is ahead of the
  rows it has read. For long passes this costs nothing, but for short passes
  (for example N = 43 or N = 37 at six tiles) it holds reads back until the
  slot has been written.

Return path
  Rows leave the last tile, are registered at its east edge and twice more on
  the way west, packed into words and written back. Rotated rows of pass p go
  to slots p x T + T, p x T + T + 1, ... from column p x T + T. The R row of
  tile k goes to slot p x T + k from column p x T + k. When the marker comes
  back, the pass has been written completely.

Cycle budget
------------

At six tiles and N = 80, the passes stream 80 x 48 + 74 x 42 + 68 x 36 +
62 x 30 + 56 x 24 + 50 x 20 + 44 x 20 + 38 x 20 = 15,240 cycles of rows. The
marker of each pass ends the last row's period, so it adds nothing of its own.
The R rows add 1,176 + 48 = 1,224 cycles of unload gap. The last pass's marker
takes about 6 x 20 cycles through the chain plus the return path, and the
read-out of M = 0 is 48 x 24 = 1,152 beats. The total is near 17,750 cycles,
below the goal of 18,900. The RTL gives 17,762 (run ``workload``). The count
moves by up to 2 cycles with the phase of the read and write turns at the
start, so a check of it needs that tolerance. With fewer tiles the count grows
a little less than in proportion to 6 / ``NUM_TILES`` (24,470 cycles at four
tiles and 20,914 at five, measured on the RTL).

Cycle count
  The count starts with the first SRAM read of pass 0 and ends at the
  ``clk`` edge that takes the last prior beat, so it can be checked at the
  ports exactly. Number the ``clk`` edges, and let t\ :sub:`F` be the edge
  that takes the last factor beat and t\ :sub:`L` the edge that takes the
  last prior beat. The first pass read comes 3 cycles after t\ :sub:`F`, or 4
  when it waits for its read turn, whatever the gaps on the factor port, so

      ``CYCLES`` = t\ :sub:`L` - t\ :sub:`F` - 3 - r, with r = 0 or 1.

  For M = 48 nothing is read out. The update ends at the edge t\ :sub:`E` at
  which the last marker is back and busy falls, and ``STATUS.DONE`` is set
  and the count captured at the third ``hclk`` edge after it, which is 4 or
  5 ``clk`` edges later. With t\ :sub:`D` the last ``clk`` edge before that
  ``hclk`` edge,

      ``CYCLES`` = t\ :sub:`D` - t\ :sub:`F` - 7 - r, with r = 0, 1 or 2.

  For example, the ``m48`` case (N = 32) of the bench's run ``sizes`` gives
  ``CYCLES`` = 5,212 with t\ :sub:`D` - t\ :sub:`F` = 5,220 on the RTL.
  From the sizes alone, the count is the stream of `Pass scheduling`_ (rows
  S apart and the unload gaps) plus 140 to 152 cycles for the last marker's
  way through the chain and the start of the read-out, plus one cycle a
  beat and the stalls of the read-out, plus any holds of the
  read-after-write count. On the bench's cases that sum is not exact to the
  cycle, so checks use the two formulas above.

At an odd tile count the rows of every odd pass start on an odd column, so a
row of L elements touches (L + 1) / 2 words. The spacing is then rounded up to
an even number of cycles, max(48 - p x T + (p x T mod 2), 20), so that the
reads fit into the read turns. At four and six tiles nothing changes.

Read-out
========

After the last pass, rows M to 47 of R are sent on the prior port, row M
first. Each row is ceil((48 - M) / 2) beats. Beat b of row r carries column
M + 2b in bits 15:0 and column M + 2b + 1 in bits 31:16. When 48 - M is odd,
bits 31:16 of the last beat are zero. Column M is therefore always in the low
half of the first beat, whether M is even or odd.

The read-out sends zero for every column below the diagonal (j < r), since the
SRAM still holds annihilated values there, and an all-zero row for every row
r >= N, which was never written. For M = 48 nothing is sent. For example, with
M = 15 each row is 17 beats: the first holds columns 15 and 16, and the last
holds column 47 and a zero.

During the read-out a bank reads on every cycle. For odd M a beat combines the
high half of one word with the low half of the next.

The prior FIFO holds 8 beats, and the read-out issues a read only while the
FIFO has room for every read in flight. Back-pressure on ``prior_ready`` stops
the read-out without loss.

Clocks, resets and crossings
============================

The compute clock ``clk`` runs at 133 MHz (7.5 ns) and the fabric clock
``hclk`` at 66 MHz (15 ns), asynchronous to it. The AHB-Lite slave and its
registers run on ``hclk``. Everything else runs on ``clk``, and all of it
but the wake set on ``clk_run``, which is stopped between updates (`Clock
stop between updates`_).

Crossings
---------

======================  ===========  =====================================
signal                  direction    scheme
======================  ===========  =====================================
start toggle            hclk to clk  toggle through a two-flop synchronizer
busy                    clk to hclk  level through a two-flop synchronizer
sizes copy              hclk to clk  held stable, sampled under the start
cycle count             clk to hclk  held stable, sampled at busy's fall
``rst_n``               into hclk    reset synchronizer, asserts at once
``hresetn``             into clk     reset synchronizer, asserts at once
======================  ===========  =====================================

An accepted start flips the start toggle, copies ``SIZES`` for the
sequencer and sets a start-pending flag in the ``hclk`` domain in the same
cycle. ``STATUS.BUSY`` is the pending flag or the synchronized busy level,
held for one more cycle after that level falls so that ``STATUS.DONE`` is
already set when BUSY reads low. The pending flag clears when the
synchronized busy is seen high, or when the slave sees the compute domain in
reset. So from the cycle after the start write, software sees busy, with
done cleared, and a second start or a size write is refused. ``STATUS.DONE``
is set when the synchronized busy falls while the slave does not see the
compute domain in reset, and the cycle count is captured in the same cycle.

Resets at the crossings
  An asynchronous reset clears only flops whose outputs go to flops that the
  same reset clears, or to the first stage of a synchronizer in the other
  domain. The last stage of a synchronizer and its previous-sample flop
  therefore always share the reset of the flops that take their pulse. If
  they did not, a reset that reaches the two some picoseconds apart would
  make a pulse between them, and an edge of the other reset's flops inside
  that skew would take it as a real event.

  ================================================  ==========================
  flops                                             asynchronous reset
  ================================================  ==========================
  the slave's registers and pending flags, the      ``hresetn``
  ``hclk`` synchronizers of busy, the test level
  and the two BIST answers with their previous
  samples, DONE, ERROR, ``CYCLES``, the BIST
  result fields, the interrupt registers,
  ``compute_held``
  the update and BIST start toggles                 ``hresetn``, and ``rst_n``
                                                    through the ``hclk`` reset
                                                    synchronizer
  the sizes copy                                    ``rst_n``, through the
                                                    ``hclk`` reset synchronizer
  the cycle count and the BIST controller's         none; a start clears the
  results                                           count, and the end of a
                                                    test loads the results
  the ``clk`` synchronizers of the two start        the compute reset
  toggles and ``mbist_start`` with their previous
  samples, ``start_held`` and everything else on
  ``clk``
  the BIST controller's two answer toggles and its  the start reset (either
  record of an answer owed                          reset)
  ================================================  ==========================

  Each domain sees the other's reset through one register on its own clock.
  ``compute_held`` on ``hclk`` takes the ``hclk`` reset synchronizer's
  output at every edge, so it is set from the first ``hclk`` edge after
  ``rst_n`` falls until the edge after that synchronizer releases. While it
  is set, the slave takes no event from busy, the test level or the BIST
  answers, clears its two pending flags and the BIST result fields at the
  next edge, refuses STARTs, and reads ``STATUS.RESET`` as 1 and
  ``STATUS.BUSY``, ``BIST_STATUS`` and ``BIST_FAIL`` as 0. ``start_held`` in
  the wake set takes the start reset synchronizer's output at every ``clk``
  edge in the same way. While it is set, no change of the two start
  toggles becomes a request, and an update start that waits for a test is
  dropped.

  One register is enough because a reset reaches it within one edge of its
  clock, while a level or toggle that the same reset changes in the other
  domain needs two edges to pass its synchronizer and a third before a flop
  takes the change as an event. The register is therefore set first as
  long as the reset reaches it less than one period of its clock, less two
  setup windows, after it reaches the flops that it clears in the other
  domain. The constraints bound the path of ``rst_n`` to each reset
  synchronizer at 7.5 ns, half an ``hclk`` period, and the path of
  ``hresetn`` to the start reset synchronizer at 5.0 ns inside the block,
  which stays under a ``clk`` period with the synchronizer's
  reset-to-output delay added. The register samples an asynchronous edge
  and can go metastable, and it has a whole cycle to settle before any flop
  reads it, as a synchronizer's first stage does. The changes that a reset makes in the other domain all come while
  it is asserted: the levels fall, the toggles return to 0 and the
  synchronizers follow them. Both minimum lengths leave time for that, so a
  reset ends with both sides at their reset values and its release makes no
  event.

  One exception is left. The sizes copy takes ``SIZES``, which ``hresetn``
  clears, when a START is accepted, and ``hresetn`` does not clear the copy.
  A START whose data phase ends as ``hresetn`` falls can therefore leave a
  copy that is half cleared, but such a START never runs: ``hresetn`` also
  returns its toggle to 0, and ``start_held`` is set before that change, or
  the toggle's flip, can become a request.

Resets
------

Both resets are active low. ``rst_n`` asserts asynchronously and deasserts
through a two-flop synchronizer on ``clk``. ``hresetn`` is used as the fabric
delivers it, deasserted on an ``hclk`` edge, and timed for recovery and
removal, so the slave answers the first transfer after reset. Each reset is
also synchronized into the other domain, asserting at once, and seen there
through ``compute_held`` and ``start_held`` (`Crossings`_).

``rst_n`` alone
  The compute domain stops at once: the sequencer, tiles, FIFOs and counters
  return to idle, and a running update is abandoned. ``factor_ready`` and
  ``prior_valid`` are low during the reset. The AHB slave keeps running.
  From the first ``hclk`` edge after ``rst_n`` falls, ``STATUS.RESET`` reads
  1 and ``STATUS.BUSY`` 0, and a start written then is refused with
  ``STATUS.ERROR``. The update's end is not taken, so DONE is not set,
  unless the end had passed the busy synchronizer before that edge: then
  DONE and UPDATE are set with the update's ``CYCLES``, since the cycle
  count and the BIST results are not reset by ``rst_n``. The SRAM contents are lost for the update.
  ``rst_n`` must be held low for at least 60 ns, which covers the
  synchronizers of both clocks.

``hresetn`` alone
  The slave and its registers return to their reset values (sizes and
  ``CYCLES`` 0, done and error clear), and the ``hclk`` ends of the crossings
  are cleared. The start toggles return to 0, and ``start_held`` keeps that
  change from becoming a request, so no start is created. A start accepted
  just before the reset either reaches the sequencer first and runs with
  the sizes it was accepted with, which ``hresetn`` does not clear, or is
  dropped. A running update goes on: after the reset, ``STATUS.BUSY`` shows
  it through the synchronized busy level, and ``STATUS.DONE`` rises when it
  ends. An update that ends while ``hresetn`` is asserted, or before the
  first ``hclk`` edge after its release, is not seen busy again: it sets
  neither DONE nor UPDATE, loads no ``CYCLES``, and ``STATUS`` then reads
  neither BUSY nor DONE. In the first two ``hclk`` cycles after the reset the
  synchronized busy has not come back yet, so a SIZES write there is taken
  even during a running update. It cannot disturb that update, whose sizes
  were sampled at its start. ``hresetn`` must be held low for at least 2
  ``hclk`` cycles (30 ns).

Both together
  The block returns to idle. The minimum is the longer of the two, 60 ns.

After ``hresetn`` rises, the slave accepts a transfer in the first address
phase. After ``rst_n`` rises, the compute domain leaves reset within 3 ``clk``
edges. ``STATUS.RESET`` clears at the third ``hclk`` edge, or the fourth when
the reset synchronizer's release meets an edge, and a start is refused
exactly while it reads 1. In test mode the synchronizers are bypassed, and
``STATUS.RESET`` clears at the first ``hclk`` edge after ``rst_n`` rises.

``clk`` may be stopped while ``rst_n`` is asserted, as at power-up before the
clock runs. The flops clear as ``rst_n`` falls, and the compute domain still
leaves reset on the second ``clk`` edge after the clock restarts, so the
restart creates no start and the block comes up idle. The minimum length of
``rst_n`` is the same. The slave sees the reset end on its own clock,
however, three ``hclk`` edges after ``rst_n`` rises. If ``clk`` is still
stopped then, a start written after that is accepted: BUSY reads 1, and the
update starts once ``clk`` runs and the compute domain has left reset.
Software that stops ``clk`` must therefore start ``clk`` before it writes a
start.

Edge counts after a reset's fall or rise, here and in the interface
description, count from the moment the reset reaches its synchronizer in
the other domain. The constraints bound that to 7.5 ns after the pin for
``rst_n``, so on silicon a count can be one edge longer than from the
pin.

Outputs during and after reset
  ``factor_ready`` and ``prior_valid`` are low from the moment ``rst_n`` falls
  until the compute domain has left reset, and stay low until a new start
  opens the load phase and the read-out. ``prior_data`` is not reset. It
  shows the prior FIFO's first entry from the moment ``rst_n`` falls and holds
  it until the compute domain leaves reset. After that the FIFO's free entry
  takes the read-out's data path on every edge, so ``prior_data`` may change
  in any cycle in which ``prior_valid`` is low, and carries a beat only while
  ``prior_valid`` is high.

Test mode
  With ``test_mode`` = 1 the reset synchronizers are bypassed and every flop
  takes its reset straight from its port. ``rst_n`` then acts on both domains
  at once: ``STATUS.RESET`` reads 1 from the first ``hclk`` edge after
  ``rst_n`` falls until the first edge after it rises, and a start in the
  first transfer after ``rst_n`` rises is taken. ``test_mode`` also opens
  every clock gate, so each R entry of a tile loads on every ``clk`` edge and
  an update run in test mode sends no valid prior data. In a tile, beats
  leave at their functional times with their kind and flags, and R rows from
  upstream and markers pass unchanged, but the data of rotated rows and of
  the tile's own R row is undefined. The control works as
  in functional mode: an update takes and sends the same beats, and ``STATUS``
  and ``CYCLES`` behave the same. A reset with ``clk`` stopped leaves the
  block idle in test mode too, although no ``clk`` edge falls inside it, so
  nothing is offered on the prior port until a new start reaches its
  read-out.

Size
====

The tile count was set from the first synthesis at the slow corner. A tile
gives 11,695 cells (2,482 flops, 8 lockup latches and 91 clock gates) and
216,000 um2, and the top's own logic 6,463 cells (1,691 flops) beside its
eight SRAMs. With ``NUM_TILES`` from 4 to 6 the totals are about 53,000,
65,000 and 77,000 cells, so six tiles come nearest the planned 121,000. The
design is smaller than the plan's estimate mainly because the CORDIC adders
map to fewer cells than estimated. No logic was added to reach the planned
size.

The memory BIST of release 1.1 adds about 1,100 cells at synthesis, the
controller, the eight compare units and the slave's new registers, and 191
flops (153 on ``clk`` and 38 on ``hclk``). The top's own logic grows from
6,464 to about 7,550 cells, inside its limit of 13,000, and its
utilization from 52.1% to 52.4%. Both outlines stay as fixed at RTL freeze.

The interrupt adds 10 flops on ``hclk``. Release 1.2 made it as an ECO on
the routed top, which added 115 cells and removed 15 (`Release 1.2's
interrupt ECO`_), so the top's own logic grew from 6,987 to 7,047 cells
after layout, buffers aside, and its utilization from 52.4% to 52.5%. From
release 1.3 the interrupt is synthesized with the rest of the RTL, and the
top's own logic comes to 7,038 cells, buffers and ties aside (the
sign-off's count of the synthesized netlist, run 28).

The spare clusters of release 1.3 (`Spare cells`_) take 19 cells and
288.5 um2 each. With them the tile's utilization goes from 59.1% to
60.1% and the top's from 52.5% to 52.7%. Both cell limits are far off, and both outlines stay as
fixed at RTL freeze.

RTL freeze
==========

The RTL is frozen from this point. The last change before the freeze held
``STATUS.BUSY`` through the cycle in which the synchronized busy falls, asked
for by the top-level bench (``BUSY fell without DONE in n43``). The layout runs
of both levels called for no RTL change: the tile signed off on it, and the
top closed timing after its tree with +0.30 ns of setup and +0.13 ns of hold
margin. Any later RTL change needs a reason from a report, a review or a
failing test, and is recorded with it in ``runs/``. From the freeze on, CI
also holds both levels to 90% line and branch coverage.

Release 1.1 changed the RTL to add the memory BIST. Release 1.2 changed it
only through the interrupt ECO's patch, applied to a copy. Release 1.3
applies that patch to ``qra_ahb`` and ``qra_top`` in ``rtl/``, with the
interrupt ECO as its reason, and changes nothing else. The sources and
benches on main equal the copies that release 1.2 built (run 26).

The tile's outline is fixed at a core of 480.96 x 963.90 um (1,002 sites by
255 rows) and a die of 490.56 x 971.46 um. It was sized from the synthesized
area of 216,032 um2, plus 14.5 um2 for each of the 2,482 flops that become
scan flops (36,000 um2), plus 10% for the clock tree and hold cells, at 60%:
(216,032 + 36,000) x 1.1 / 0.60 = 462,000 um2, at a height of twice the
width. Up to release 1.2 the routed tile filled 59.1% of it (273,900 um2 of
cells).

The top's outline is fixed at a core of 4,055.04 x 1,625.40 um and a die of
4,074.24 x 1,640.52 um, 2.5 times as wide as tall. It holds the eight SRAMs
(8 x 416.64 x 118.78 = 395,900 um2) and the six tile outlines (6 x 490.56 x
971.46 = 2,859,400 um2) as occupied area, plus about 156,700 um2 of the
top's own cells after the scan swap with 10% for the tree and hold cells, at
52%: (156,700 x 1.1 + 395,900 + 2,859,400) / 0.52 = 6,591,000 um2. The
routed top measures 52.1%, with 10.08 um channels between the tiles.

Floorplan
=========

Tile
  The tile is about twice as tall as wide at 60% utilization. Utilization is
  cell area (buffers, clock tree and scan included, fill and taps left out)
  over the core. The stream pins sit at mid-height, ``in_*`` on the west edge
  and ``out_*`` on the east edge, on Metal3 at matching offsets, so that any
  tile fits any slot in the chain. ``scan_in`` and ``scan_out`` follow them at
  matching offsets. ``clk``, ``rst_n``, ``scan_en`` and ``test_mode`` are on
  the north edge.

Top
  The top is about 2.5 times as wide as tall at 52% utilization, where the
  SRAMs and tile outlines count as occupied. The tiles stand in one row from
  west to east, tile 0 at the west, with channels of 10 um (15 um at most).
  West of tile 0 the eight SRAMs stand in two columns of four, mirrored in
  pairs so that their pins face shared channels toward the feeder. The factor
  and prior ports are on the west edge, AHB-Lite and test ports on the south
  edge, and ``clk`` with ``rst_n`` on the north edge at the east corner.
  ``irq`` follows the last AHB-Lite pin at the pin pitch. The
  FIFOs sit at the west edge, and the AHB slave and synchronizers at the
  south edge near the west. The return path runs along the north strip in
  three register stages, each held in an exclusive placement region. The
  first stands in line with the last tile's ``out_*`` pins at the east edge,
  the last at the east edge of the SRAM field, and the middle one half-way
  between, so each wire is about 1.6 mm. Each region is eight rows tall and
  half filled by its stage's 21 scan flops. The write packer sits beside the
  last stage, above the SRAM field. With the stages in the south strip the
  placer drew the packer down into the SRAM channels, and global routing
  overflowed in the gap between the SRAM columns (run 14). The memory BIST
  controller stands at the south edge in an exclusive region whose east
  edge is the east edge of the SRAM field, between the AHB slave and the
  ``mbist_`` pins, which are on the south edge beside the test group. The
  region is 40 rows tall and half filled by the controller's flops and the
  gates that feed only them. Its bus enters each pair channel at the
  channel's open end, away from the gap between the columns, through a
  buffer per bit held at that end, and the compare results leave the same
  way. Each compare unit is held in a band one row tall along its SRAM's
  pin edge, beside the capture register that it reads.

Both outlines are fixed at RTL freeze from the measured cell areas. Every
pin of both levels stands on the layer and at the place that release 1.2's
abstracts give it, which ``scripts/compare_pins.py`` checks rectangle by
rectangle against release 1.2's LEF. From release 1.3 both levels also hold
fixed clusters of spare cells (`Spare cells`_).

Clocking
========

The clock enters at the northeast corner. A trunk runs west along the north
strip above the tiles, with taps down to each tile's ``clk`` pin on its north
edge, and ends at the SRAMs, feeder, FIFOs and sequencer in the far west.
From release 1.5 the trunk starts at the run gate in the middle of the
strip, fed from the port (`Clock stop between updates`_).
Insertion from the port to any flop or SRAM is at most 4.6 ns and skew at most
0.7 ns. The skew is shared out as follows:

- inside a tile, clock pin to flop, 1.1 to 1.5 ns, with ``in_*`` flops clocked
  no later than ``out_*`` flops,
- the tile clock pins within 0.1 ns of each other,
- every top flop and SRAM within 0.1 ns of the mean tile flop arrival.

That sums to 0.6 ns. The plan put the tile pins at about 2.0 ns and every
flop and SRAM at about 3.3 ns. The built trunk runs on Metal3 to Metal5 and
is faster: on the routed top the tile pins arrive at 1.48 to 1.49 ns, the
mean tile flop at 2.72 ns, and every top flop and SRAM within -0.03 to +0.03
ns of it, with an insertion of 3.02 ns and a skew of 0.19 ns (run 19). The
return path's stages beside the trunk made the pins 0.18 ns later than
before (1.29 to 1.32 ns), which the trunk's balancing absorbs. With the
memory BIST of release 1.1 (run 22) the tile pins arrive at 1.60 to 1.62 ns,
the mean tile flop at 2.84 ns, and every top flop and SRAM clock pin,
``A_BIST_CLK`` included, within -0.05 to +0.01 ns of it, with an insertion
of 3.16 ns and a skew of 0.20 ns. The controller's gated clock is one group
of the trunk, like the groups of the top's own flops. In release 1.3 the
spare flops are sinks like any other flop (run 28): the tile pins arrive at
1.48 to 1.50 ns, the mean tile flop at 2.82 ns, and every top flop and SRAM
within -0.05 to +0.05 ns of it, with an insertion of 3.15 ns and a skew of
0.23 ns. With the run gate of release 1.5 (run 34) the gate's clock pin is
at 0.79 ns, the tile pins at 2.14 to 2.16 ns, the mean tile flop at
3.49 ns, every top flop and SRAM within -0.06 to +0.05 ns of it and the
wake set within +0.04 ns, with an insertion of 3.86 ns and a skew of
0.24 ns. The feed passes over the tile row's middle on its way to the gate
and the trunk comes back from it, which costs about 0.65 ns at the tile
pins.

Abutted stream paths
  Tile k's ``out_*`` flops drive tile k + 1's ``in_*`` flops through one buffer
  and about 10 um of wire. A scan flop with a ``sg13g2_buf_4`` behind it takes
  0.50 ns at the slow corner and 0.22 ns at the fast one. The tile's budgets
  follow from these figures:

  ==================  ==========  ================================================
  budget              value       derivation
  ==================  ==========  ================================================
  ``out_*`` late      1.5 ns      0.52 ns with 5% late derate, up to 0.4 ns for a
                                  late ``out_*`` flop, and margin (output delay
                                  7.5 - 1.5 = 6.0 ns)
  ``in_*`` late       1.7 ns      1.5 ns, plus 0.1 ns of tile clock-pin skew and
                                  0.03 ns of OCV on 2 x 0.3 ns of top-level
                                  branches that the two pins do not share
  ``out_*`` early     0.20 ns     0.22 ns less the early derate (output delay
                                  -0.20 ns as the minimum)
  ``in_*`` early      0.08 ns     0.20 ns less the 0.1 ns pin skew and 0.02 ns
                                  of unshared OCV
  ==================  ==========  ================================================

  Hold repair inside the tile therefore pads every ``in_*`` path for the worst
  neighbour before the tile is hardened, and the top needs no delay cells in
  the 10 um channels. The ``out_*`` paths are padded too, because their
  minimum output delay of -0.20 ns and the 0.05 ns hold uncertainty ask for
  it. That costs about 0.55 ns of their setup margin at the slow corner and
  leaves 0.22 ns.

Tile clock tree
  The tile's tree is built from ``sg13g2_buf_8`` and ``sg13g2_buf_16`` with at
  most 8 pins on each leaf net. A ``sg13g2_buf_4`` at the root lifts the
  shortest latency above 1.1 ns, and one ``sg13g2_buf_8`` ahead of the clock
  pins of the 21 ``out_*`` flops clocks them after every ``in_*`` flop. On the
  routed tile the latency from the ``clk`` pin is 1.18 to 1.35 ns at the slow
  corner, ``in_*`` flops at 1.20 to 1.22 ns and ``out_*`` flops at 1.31 to
  1.35 ns (0.50 to 0.52 ns and 0.56 to 0.57 ns at the fast corner). With
  the spare flops of release 1.3 among the sinks it is 1.26 to 1.47 ns, with ``in_*`` flops at 1.27 to 1.29 ns and ``out_*`` flops at 1.38 to 1.47 ns (0.53 to 0.54 ns and 0.58 to 0.61 ns at the fast corner).

Scan ports of the tile
  The lockup latch takes 0.42 ns from its enable with derate. ``scan_in`` may
  arrive up to 0.8 ns after the falling edge, and ``scan_out`` must leave
  1.1 ns before the rising edge. ``rst_n``, ``scan_en`` and ``test_mode`` get
  2.5 ns at most and 0.2 ns at least.

Clock stop between updates
==========================

The block runs one update a keyframe, for about 134 us, and is idle for
over 99% of the time. From release 1.5 the compute clock is stopped
between updates and tests: a clock gate, the run gate, feeds every ``clk``
sink of the block but a small wake set, which keeps the ungated clock so
that it can see a request and open the gate again. Nothing changes at the
ports. Every request is accepted at the same ``clk`` edge as with a clock
that never stops, and every output holds its idle value while the clock is
stopped.

Clock structure
---------------

``clk`` enters at the northeast corner as before. An ungated feed runs
west along the north strip to the run gate ``u_run_gate`` (a
``qra_clock_gate``, kit cell ``sg13g2_slgcp_1``), which stands at the middle
of the strip, about x = 2,040 um. Its output ``clk_run`` drives the trunk
east and west from there: the six tiles, both clock pins of every SRAM, the
BIST controller's own gate, the top's compute units and the ``clk`` spare
flops. The feed also drives the wake branch, which clocks only the wake set
``u_wake`` (``qra_wake``), about 20 flops in a placement region beside the
gate.

Both branches are one clock, ``clk``, and are balanced together to the
budgets of `Clocking`_: insertion at most 4.6 ns, skew at most 0.7 ns, and
every top flop and SRAM within 0.1 ns of the mean tile flop, wake set
included. Paths from the wake set into the gated logic are therefore
ordinary single-cycle paths. The gate is not a clock source, so no
generated clock is defined. Its clock pin is early, about 0.7 ns after the
port, and its enable comes from the wake set at the common arrival, about
3.1 ns, over a short path inside the region. That leaves about 4 ns for
the gate's clock gating check, which the sign-off's timing judges. The
gate's test enable is ``scan_en`` or ``test_mode``, as for every other
clock gate, so both test modes clock every flop.

Placing the gate and the wake set in the middle keeps the request and reset
paths short. The farthest sinks are about 2.3 mm away east or west, and the
``mbist_start`` pin on the south edge (x about 1,000 um) is about 2.5 mm
from its first stage. The compute reset leaves its synchronizer there too,
so its tree starts in the middle instead of at the northeast corner.

The wake set
------------

``qra_wake`` holds these flops, all on the ungated clock and all scan flops
on the ``clk`` chains:

=============================  ======  =======================================
flops                          count   cleared by
=============================  ======  =======================================
compute reset synchronizer     2       ``rst_n``
start reset synchronizer       2       ``rst_n`` or ``hresetn``
``start_held``                 1       compute reset (set to 1)
start toggle, synchronizer     2 + 1   compute reset
and previous sample
BIST toggle, synchronizer      2 + 1   compute reset
and previous sample
``mbist_start``, synchronizer  2 + 1   compute reset (set to 1)
and previous sample
``run_enable``                 1       compute reset
tail count                     4       compute reset
=============================  ======  =======================================

Each previous-sample flop stands beside the last stage of its
synchronizer, and both are cleared by the same reset. A change of the
synchronized toggle (or a rising edge of the synchronized pin) gives a
request pulse one cycle long: the update start to the BIST controller,
which passes it on to the sequencer, and the two BIST starts to the BIST
controller. The consumers keep no copy of any crossing's state.

Wake and sleep
--------------

The gate's enable is ``run_enable`` or any request pulse. A pulse is high
in the cycle after the edge at which its synchronizer's last stage took
the new value, so the gate lets the next edge through and the consumer
samples the pulse at that edge, exactly as with a free clock. For example,
a test from the pin is still accepted at the third ``clk`` edge after
``mbist_start`` rises (`Control`_), and two requests that arrive one cycle
apart while the clock is stopped are seen one cycle apart, in their order.
A request that arrives while the gate closes is no different, since the
pulse alone opens it.

``run_enable`` is set by any request pulse and held while any unit is busy:

- the sequencer, from an accepted start to the last read-out beat taken,
  which also covers the tiles, since the sequencer waits for every marker,
- the factor and prior FIFOs while not empty,
- the feeder, the return path with its write queue, and the read-out,
- the BIST controller while a test runs.

The tail count keeps ``run_enable`` set for 16 edges after the last edge at
which a unit was busy, and then ``run_enable`` clears. So after the edge at
which the prior port takes the last beat of an update, or at which
``mbist_done`` rises, ``clk_run`` gives 16 more edges and then stays low
until the next request. The same holds after a refused BIST start, counted
from the edge that refuses it.

Only the compute reset clears ``run_enable``, the tail count and the start
synchronizers with their previous samples. ``hresetn`` returns the start
toggles to 0, and ``start_held`` masks the requests while the synchronizers
follow them (`Crossings`_), so it creates no request, and it leaves
``run_enable`` alone, so an update or test in progress goes on as `Resets`_
requires. The compute
reset asserts at once on both branches. The gate's latch has no reset, so
a gated pulse in flight ends whole.

While ``clk_run`` is stopped, every gated flop holds. ``factor_ready`` and
``prior_valid`` are low, ``mbist_done`` and ``mbist_fail`` keep their
values, and the levels and toggles that cross into ``hclk`` (busy, the test
level, the BIST answers) and the words sampled under them (``CYCLES``, the
BIST results) are still. The slave on ``hclk`` runs on and answers every
transfer.

Resets while stopped
  ``rst_n`` clears every flop at once, as before. The compute reset
  synchronizer runs on the wake branch, so the compute domain leaves reset
  on the second ``clk`` edge after ``rst_n`` rises, and the block comes up
  idle with the gate closed. ``hresetn`` clears the slave and sets
  ``start_held``, and creates no request.

Test modes
  ``scan_en`` or ``test_mode`` opens the run gate as it opens every clock
  gate, so shift and capture clock every flop, and an update or test run in
  test mode sees a free clock.

Power
-----

Power is the sign-off's power check at the typical corner on the routed
top, with the activity of a bench run on the final netlist. It counts a
tile at the figure of the tile's own power check, so each figure below
states what stood for the tiles. SRAMs are charged by their Liberty, which
counts nothing for a clock edge with ``A_MEN`` low, and glitches are left
out, so the figures are estimates.

Idle power is taken over 25 us after an update has ended and DONE has been
read, with both clocks running, no beat offered and a STATUS read once a
microsecond (``make power-idle``, the bench ``tb/qra_idle_tb.sv``). With
``clk_run`` stopped a tile sees no clock edge and no input change, so each
tile counts at its leakage. The estimate before design work was about
1 mW: the ``hclk`` domain's 120 flops and their tree about 0.3 mW, the
feed, the gate and the wake branch about 0.5 mW, and leakage under 0.1 mW.

===========================  ==============  ==============  ==============
idle, 25 us after an update  release 1.4     release 1.5     release 1.5.1
===========================  ==============  ==============  ==============
whole block                  30.53 mW        1.015 mW        1.127 mW
top's clock tree             8.20 mW         0.531 mW        0.580 mW
top's registers              10.41 mW        0.458 mW        0.522 mW
top's logic and SRAMs        0.10 mW         0.003 mW        0.003 mW
six tiles                    11.82 mW        0.021 mW        0.021 mW
===========================  ==============  ==============  ==============

Release 1.4's figure (run 33) counts each tile at 1.97 mW, its power with
its clock running and no row entering, from the idle run of the tile
bench. In release 1.5 (run 34) the clock tree that still runs is the feed
from the port to the gate, the wake branch and the ``hclk`` tree. The
slave's registers draw 0.34 mW and the wake set 0.11 mW. Release 1.5.1
(run 37) adds the slave's sizes copy and ``compute_held``, and its slave
draws 0.39 mW.

The workload, the update of the bench's run ``workload``, reads 126.0 mW
(run 34; 126.5 mW in release 1.5.1, run 37) against 126.4 mW in release
1.4, with each tile at 17.24 mW from
the tile's own workload run. The gate opens at the update's start and
closes 16 edges after its end, so inside an update the block draws what it
drew before, less the spare flops of the top, which no longer clock while
no unit is busy, and the wake branch adds about 0.1 mW.

Power states
  ==========  ===================================  ============================
  state       when                                 power, typical
  ==========  ===================================  ============================
  reset       ``rst_n`` low                        not measured; the gate is
                                                   closed as in idle
  idle        no update or test, 16 edges after    1.1 mW with both clocks
              the last one ended                   running (run 37)
  update      from START to 16 edges after the     126.5 mW in the workload
              last prior beat is taken             (run 37)
  test        from a BIST start to 16 edges after  153.0 mW in a March
              ``mbist_done`` rises                 element (run 37)
  ==========  ===================================  ============================

Power grid
==========

The tile routes signals on Metal1 to Metal4. Its grid is the Metal1 rails,
narrow vertical Metal4 straps and horizontal Metal5 straps, which are the
tile's supply pins. The top routes signals on Metal1 to Metal5 outside the
tiles. Its grid is Metal1 rails, narrow vertical Metal4 straps and horizontal
Metal5 straps over its own area, Metal5 straps across the SRAMs' vertical
Metal4 supply pins, and vertical TopMetal1 straps over the whole block,
crossing the tiles' Metal5 pins. The Metal4 straps are not in the first plan.
Without them the via stacks from the Metal1 rails up to TopMetal1 could not be
placed between the signal tracks in 126 places, so the top uses the tile's
pattern there too. The top's supply pins
are its TopMetal1 straps. TopMetal2 is left to the chip. Of the 3% static drop
allowed on each rail (36 mV at 1.2 V), the tile takes 2.0% and the top 1.0%.

Scan and test
=============

Scan is full, with mux-D flops (``sg13g2_sdfrbpq_1``) swapped in after the
floorplan and stitched by location after global placement and the spare
clusters. Each tile
has four chains from its west edge to its east edge, each with a lockup latch
(``qra_lockup``) at both ends, so the row of tiles forms four chains, on
``scan_in[3:0]`` and ``scan_out[3:0]`` of the top. The top's own flops form two
more chains, separate for the two clocks: ``scan_in[4]`` to ``scan_out[4]`` on
``clk`` and ``scan_in[5]`` to ``scan_out[5]`` on ``hclk``. ``scan_en`` is
buffered as a tree.

In the ``shift`` mode both clocks run at 25 MHz (40 ns), ``scan_en`` opens
every clock gate, and ``test_mode`` holds the resets at their ports.

The stitch shares a tile's 2,482 flops evenly among its four chains, so each
holds 620 or 621 flops. Before the stitch (RTL and synthesized netlist) a tile
chain is only its two lockup latches, and ``scan_out`` follows ``scan_in``
while ``clk`` is low. The tile's testbench flushes its chains in the same way
as the top's below (run ``test=l48,test_mode,flush``) and reads 0 in the RTL
and the synthesized netlist and 620 or 621 in the final netlist.

The top-level testbench starts one run (``test=errors,flush``) with a scan
flush, as a tester does before anything else. With ``test_mode`` and
``scan_en`` high it shifts a random pattern into every ``scan_in`` and finds
it again at ``scan_out``, and a chain's length is the number of shift cycles
in between. What it sees depends on the stage of the build:

==============================  ============================  ======================
view                            ``scan_in[3:0]`` chains       ``scan_in[5:4]`` chains
==============================  ============================  ======================
RTL, synthesized netlist        lockup latches only, 0        open, output tied low
final netlist                   lockup latches only, 0        1,767 and 138 flops
==============================  ============================  ======================

The tile chains read 0 at the top in every view because the tiles are
simulated from their RTL, where the tile's flops are not stitched yet. A chain
of latches alone must follow ``scan_in`` while ``clk`` is low and hold while it
is high, and a chain with flops must not follow ``scan_in`` at all. A tile
chain that reads constant, a pattern that comes back inverted or on another
chain, or one of the top's chains open while the other is stitched fails the
run. The flush looks for the pattern up to 2,048 cycles deep.

The stitch keeps the two flops of every synchronizer together, the second
stage right behind the first, and never starts a chain at one. It finds them
in two ways. Every ``qra_sync`` instance is found by its ``first_stage`` and
``q`` flops, whatever drives it, and any other flop that feeds only the D pin
of a second stage and samples another clock or a constant is taken as a first
stage. The first way covers the interrupt's compute-reset synchronizer, whose
input is an ``hclk`` register that ``rst_n`` sets asynchronously, so that it
looks like any other pair of ``hclk`` flops. It also moves the start of chain
4, which in releases 1.1 and 1.2 began at the first stage of the
``mbist_start`` synchronizer (``u_mbist.u_pin_sync.first_stage``). The
floorplan check finds the synchronizers by the wrapper in the same way.

Spare flops are on no chain. The scan swap, the stitch and the ``scan_en``
tree skip every ``spare_`` instance. Release 1.4's change in metal
stitched the two spare flops that it used into the ``hclk`` chain, which
grew from 117 to 119 flops (`Release 1.4: the error interrupt in
metal`_). Release 1.5.1 adds ``compute_held`` and the 18 bits of the
sizes copy that the sequencer reads to the ``hclk`` chain (138 flops),
and ``start_held`` to chain 4 (1,767).

Memory BIST
===========

Each SRAM bank has a structural test through the macro's own BIST port. The
controller ``qra_mbist`` runs a March test on all eight banks in parallel, on
one address and one data word. A compare unit per bank
(``qra_mbist_compare``, in ``u_memory.g_bank[b].u_compare``) checks the read
data in the bank's existing capture register and keeps a sticky fail bit. A
test is started by a rising edge of the ``mbist_start`` port or by a write of
START to ``BIST_CONTROL``, and it reports on ``mbist_done`` and
``mbist_fail`` and in ``BIST_STATUS`` and ``BIST_FAIL``. Everything runs on
``clk`` at 133 MHz, so the banks are tested at the speed of an update.

Access
------

While a test runs, ``qra_mbist`` holds ``A_BIST_EN`` high on every bank and
drives ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``, ``A_BIST_ADDR``,
``A_BIST_DIN`` and ``A_BIST_BM`` from one set of flops shared by the eight
banks. The macro takes address, data, mask, enables and clock from the BIST
port while ``A_BIST_EN`` is high, so the functional inputs gain no logic.
Every word that the test writes is solid, and every mask and expected word
is solid or alternates bit by bit (see `Algorithm`_). The bus therefore
carries one data bit and the mask's even and odd bits, and each bank wires
them to its 32 ``A_BIST_DIN`` and ``A_BIST_BM`` pins. The compare units get
the expected word in the same way. That keeps the bus to 15 wires and the
compare inputs to 4 where they enter the SRAM channels.
``A_BIST_CLK`` is on the same net as ``A_CLK`` inside ``qra_sram``, so the
clock select inside the macro never switches between two clocks, and the
macro's clock-to-output arc from ``A_CLK`` times BIST reads as well. A bit of
``A_BIST_BM`` at 1 writes that bit.

The kit's datasheet of the macro (section "Operation Tables") asks for one
cycle without an access before and after ``A_BIST_EN`` changes. The
controller therefore raises ``A_BIST_EN`` one cycle before the first access
and lowers it one cycle after the last, with ``A_BIST_MEN`` low in both
cycles. No update runs during a test, so ``A_MEN`` is low then too.

Algorithm
---------

The test is March C- with a solid background, March C- again with a physical
checkerboard background, and a bit-mask element. The 13 elements are numbered
as ``BIST_FAIL`` reports them. In a March element every word is visited in
the given address order, and all operations of the element are done on a word
before the next word. Each operation takes one cycle. A read expects the word
that the element's background gives, and a write writes all 32 bits.

=======  ==========  =========  ===============================================
element  background  order      operations on each word
=======  ==========  =========  ===============================================
0        solid       up         w0
1        solid       up         r0, w1
2        solid       up         r1, w0
3        solid       down       r0, w1
4        solid       down       r1, w0
5        solid       down       r0
6 to 11  checker     as 0 to 5  as 0 to 5
12       checker     up         masked write of 1 with mask K(a), read
=======  ==========  =========  ===============================================

"Up" is address 0 to 255 and "down" 255 to 0. With the solid background, 0
is the word 0x00000000 and 1 is 0xFFFFFFFF at every address. With the
checkerboard, 0 at address a is the word C(a) with all 32 bits equal to
a[1] XOR a[0], and 1 is its complement.

In element 12 each word is written with data ~C(a) under the mask
K(a) = 0x55555555 for even a and 0xAAAAAAAA for odd a, and read back at
once. Bits under a mask bit of 1 take the new value and the others must keep
the value C(a) that element 11 left, so the read expects C(a) XOR K(a). Each
data bit is masked in every other word, and each mask bit is both used and
left unused.

Checkerboard
  The kit's datasheet of the macro (sections "Introduction" and "Physical
  Layout") gives a column mux of 2, the row address as the address bits above
  the column bits, a row scrambling that only inverts the row address, and a
  column order in which the mux columns of one data bit stand side by side
  (topological column = bit x mux + column, mirrored in the left half of the
  array). The section's pin counts (6 row and 2 column address bits) are
  those of a larger macro and do not fit an 8-bit address with a column mux
  of 2, so we take only the order from it. Address bit 0 then selects the
  column and bits 7:1 the physical row. Two cells side by side in a row are
  the same bit of the two words of that row, and the next cell of the same
  word is one column further on, so a word never has two neighbours of its
  own in a row. A physical checkerboard is therefore a solid word that is
  inverted on the lowest row-address bit (a[1]) and on the column bit
  (a[0]). Vertical neighbours are the same bit of words a and a + 2, which
  hold opposite values. The mirror of the left half and the inverted row
  address only swap the two phases of the board.

Timing and cycle count
  Number the ``clk`` edges from the edge a that accepts a start. At edge a
  the controller raises ``A_BIST_EN``, and operation k (k = 0, 1, ...) is
  driven from edge a + 1 + k and done by the macro at edge a + 2 + k. Read
  data reaches the capture register at edge a + 3 + k, and the compare unit
  registers the comparison at edge a + 4 + k. With W = 256 words the test
  has 10 W operations for each March C- and 2 W for element 12:

      ops = 2 x 10 x W + 2 x W = 5,632

  The last operation is driven at edge a + 5,632. ``A_BIST_MEN`` falls at
  edge a + 5,633 and ``A_BIST_EN`` at edge a + 5,634, and the result is set at

      edge a + ops + 4 = a + 5,636,

  42.27 us at 7.5 ns. ``mbist_done`` rises at that edge. A start from the
  pin is accepted at the third ``clk`` edge after ``mbist_start`` rises (the
  fourth if the first synchronizer stage misses the edge). A start written to
  ``BIST_CONTROL`` is accepted at the third or fourth ``clk`` edge after the
  ``hclk`` edge that ends the write, which is the edge after the one at which
  the synchronized toggle is seen, as for the update's start.

Diagnosis
  A compare unit sets its fail bit on the first read whose word differs from
  the expected word in any bit, and keeps it until the next accepted start.
  The controller records the element, the word and the bank of the first
  failing read of the test. When several banks fail on the same read it
  records the lowest bank number. The fail bits of all eight banks are
  reported, and the test fails when any is set.

Faults covered
  March C- on the solid background finds every stuck-at fault, every
  transition fault, every unlinked coupling fault (inversion, idempotent and
  state) between cells of different words, and address decoder faults in
  which an address reaches no cell, another word, or several words. The
  checkerboard pass repeats that with opposite values in neighbouring cells,
  which finds coupling between physical neighbours that a solid background
  cannot provoke, and bridges between neighbouring bit lines and word lines.
  Element 12 finds a mask bit that fails to protect its bit and one that
  fails to write it. The bench injects one fault of each class into the
  kit's behavioural model and checks the element and word that this section
  predicts for it:

  ==========================  =============================================
  fault in word w             first failing read
  ==========================  =============================================
  stuck at 0                  element 2, word w
  stuck at 1                  element 1, word w
  transition 0 to 1 fails     element 2, word w
  idempotent coupling, a      element 1, word v, when a < v (the
  rise of aggressor a sets    aggressor is visited first); element 3, word
  victim v to 1               v, when a > v
  write to word x also        element 1, word w, when x < w; element 3,
  writes word w               word w, when x > w
  masked bit written          element 12, word w, when the bit's mask bit
                              in K(w) is 0
  ==========================  =============================================

Not covered
  The test has no pause, so data retention faults are not found.
  Neighbourhood pattern-sensitive faults beyond March C-, linked faults,
  read-disturb and deceptive read faults, and coupling between two bits of
  the same word other than through the two backgrounds are not covered. The
  macro's functional inputs (``A_ADDR``, ``A_DIN``, ``A_BM``, ``A_MEN``,
  ``A_WEN``, ``A_REN``) and the port select inside the macro are not used by
  the test. The logic that drives them is covered by scan, but the select
  path inside the macro is not. The test runs at the functional clock, not
  faster, and makes no statement about speed margins.

Control
-------

Starts
  ``mbist_start`` is a level from the chip's test controller, asynchronous
  to ``clk``. It passes a two-flop synchronizer whose flops and the
  following previous-sample flop reset to 1, so a level held high through a
  reset starts nothing. A rising edge is taken only after the pin has been
  seen low. It must stay low and high for at least 3 ``clk`` cycles each.
  ``hresetn`` does not reach this path. A write of 1 to ``BIST_CONTROL.START``
  flips a toggle in the ``hclk`` domain, which reaches ``clk`` through a
  two-flop synchronizer like the update's start.

Arbitration
  Both starts and the update's start meet in the ``clk`` domain, where one
  decision is made in each cycle:

  - A BIST start from either source is accepted when no test runs, no update
    runs and no update start arrives or waits in the same cycle.
  - A BIST start while an update runs, or in the cycle in which an update
    start arrives, is refused. ``mbist_done`` and ``mbist_fail`` are both set
    at the edge that would have accepted it, so a tester never reads a pass
    for a test that did not run. A refused start from ``BIST_CONTROL`` also sets ``BIST_STATUS``
    DONE, FAIL and REFUSED.
  - A BIST start while a test runs is ignored. The running test goes on,
    and both reports show its result.
  - An update start that arrives while a test runs waits in the ``clk``
    domain and is taken in the cycle after the test ends. ``STATUS.BUSY`` is
    high all that time from the slave's pending flag, and ``factor_ready``
    stays low until the update opens its load phase.

  ``factor_ready`` and ``prior_valid`` are low while a test runs, since no
  update runs then.

Pins
  ``mbist_done`` and ``mbist_fail`` come from flops. Both are cleared at an
  accepted start. At the end of the test ``mbist_done`` is set and
  ``mbist_fail`` shows whether any bank failed. Both hold until the next
  accepted or refused start or ``rst_n``.

Registers
  ``BIST_STATUS`` and ``BIST_FAIL`` are built like ``STATUS``. A START
  accepted by the slave (no BIST BUSY, compute domain out of reset) sets a
  pending flag and clears DONE, FAIL, REFUSED, the bank bits and
  ``BIST_FAIL`` in the same ``hclk`` cycle. BUSY is the pending flag or the
  synchronized test level, held one more cycle after that level falls. The
  controller answers every START that reaches it, by flipping a finish toggle
  at the end of the test that the START started or found running, or a
  refusal toggle when it refuses the START. The pending flag clears when
  either answer is seen, so a START that meets a test or an update never
  leaves BUSY set. When the synchronized level rises the result fields are
  cleared at the next ``hclk`` edge, which covers a test started from the
  pin; for such a test BUSY reads 1 one cycle before DONE and the result
  clear. When it falls, or when
  the finish toggle is seen, DONE, FAIL, the bank bits and ``BIST_FAIL`` are
  loaded from the controller's result registers. These change only at the
  end of a test and are therefore still for the whole of the next test. A
  refusal sets DONE, FAIL and REFUSED. So from the cycle after
  START a read shows BUSY with DONE clear, and in the first cycle with BUSY
  clear DONE and the whole result are already there. BUSY clears at the
  third ``hclk`` edge after the ``clk`` edge that ends the test, or the
  fourth when the first synchronizer stage misses the fall. A START while
  BUSY or while ``STATUS.RESET`` reads 1 is ignored.

Resets
  ``rst_n`` stops a test at once. ``A_BIST_EN`` falls with it, and the
  compare units, ``mbist_done`` and ``mbist_fail`` clear. The controller's
  result registers keep the last test's result, which the slave loads only
  at the end of a test.
  From the first ``hclk`` edge after ``rst_n`` falls the slave reads
  ``BIST_STATUS`` and ``BIST_FAIL`` as 0, and at the next edge it clears its
  BIST fields and pending flag (``compute_held``, `Crossings`_). ``hresetn``
  alone clears the slave's BIST fields, its pending flag, the BIST start
  toggle and the controller's two answer toggles, as it does for the
  update. A running test goes on, the synchronized level shows BUSY again
  after the reset, and the result is loaded when the test ends. A test that
  ends while ``hresetn`` is asserted, or before the first ``hclk`` edge
  after its release, loads no result: ``BIST_STATUS`` reads 0 and BIST is
  not set, while ``mbist_done`` and ``mbist_fail`` show the result. An
  update start waiting for a test is dropped by ``rst_n``. ``hresetn``
  drops it through ``start_held`` too, unless the test ends at or before
  the ``clk`` edge at which ``start_held`` is set: the update then runs,
  with the sizes of its START, and BUSY shows it again after the reset. The minimum reset
  lengths of `Resets`_ apply unchanged.

Memory contents
  The SRAM contents are undefined after a test, and after a reset that stops
  one. An update always loads its rows before it reads any, so nothing of a
  test carries over into an update, and nothing of an update into a test.

Crossings
  The BIST adds these to the table in `Crossings`_:

  ======================  ===========  =====================================
  signal                  direction    scheme
  ======================  ===========  =====================================
  ``mbist_start``         port to clk  two-flop synchronizer, reset to 1
  BIST start toggle       hclk to clk  toggle through a two-flop synchronizer
  test level              clk to hclk  level through a two-flop synchronizer
  finish toggle           clk to hclk  toggle through a two-flop synchronizer
  refusal toggle          clk to hclk  toggle through a two-flop synchronizer
  test results            clk to hclk  held stable, sampled at the level's
                                       fall or the finish toggle
  ======================  ===========  =====================================

Clocking and placement
  The controller's sequencer, address counter, bus flops, expected-data
  pipeline and result registers run on a clock behind one ``qra_clock_gate``,
  enabled while a test runs and in the cycle that accepts one, and opened by
  ``scan_en`` or ``test_mode``. The synchronizers, the edge detector, the
  arbitration, the pins' flops and the compare units run on ``clk``. Every
  flop is scanned on the top's ``clk`` chain. ``qra_mbist`` is placed south
  of the SRAM columns beside the AHB slave and the ``mbist_`` pins, held
  there by a placement region, and its bus enters each pair channel from
  the channel's open end. Each compare unit stands beside its bank's capture
  register. The ``A_BIST_CLK`` pins are sinks of the SRAM branch of the clock
  tree and count in its insertion and skew like the ``A_CLK`` pins.

Completion interrupt
====================

From release 1.2 the block raises a level interrupt, ``irq``, when an update
ends, when a memory test ends and when the compute domain enters reset, so
that firmware no longer polls ``STATUS`` and ``BIST_STATUS`` over the fabric
(about 135 us a keyframe). The interrupt lives in the AHB slave on ``hclk``.
Its registers and every case in which requests meet are given in the
interface description.

Sources
  Each source sets one bit of ``IRQ_STATUS``:

  ======  ==============================================================
  bit     set in the ``hclk`` cycle in which
  ======  ==============================================================
  UPDATE  ``STATUS.DONE`` is set, or ``STATUS.ERROR`` is set by a refused
          START
  BIST    ``BIST_STATUS.DONE`` changes from 0 to 1
  RESET   the slave sees the compute domain enter reset
  ERROR   ``STATUS.ERROR`` is set: a refused START, or a size write
          refused during an update (from release 1.4, see `Release 1.4:
          the error interrupt in metal`_)
  ======  ==============================================================

  The slave decides every refusal of an update START at the START write
  (busy, sizes out of range, N of 0, compute domain in reset), so UPDATE
  rises with ``STATUS.ERROR`` in that cycle, and firmware that waits on
  ``irq`` also hears of a start that never ran. A size write refused during
  an update sets ``STATUS.ERROR`` but not UPDATE, because the update goes
  on. BIST follows the 0-to-1 change of ``BIST_STATUS.DONE`` rather than
  each of the controller's answers, because a test started from
  ``BIST_CONTROL`` ends with both a fall of the synchronized test level and
  a finish toggle, one or two cycles apart, and must raise BIST once.

Compute reset
  The slave's copy of the compute reset (``compute_reset_n``, from the reset
  synchronizer on ``hclk``) asserts as ``rst_n`` falls, at any time, so it is
  taken as data only through registers: ``compute_held`` for the slave's
  own logic and its reads (`Crossings`_), and for the event a two-flop
  synchronizer (``qra_sync``) and a previous-sample flop. RESET is set when
  the previous sample shows the domain running and the synchronizer shows
  it in reset, three or four ``hclk`` edges after ``rst_n`` falls. These
  three flops are cleared by ``hresetn`` to the value that means "in
  reset". A reset of both domains,
  or of ``hresetn`` alone, therefore ends with no RESET, and only a compute
  reset that asserts after ``hresetn`` has ended sets it. An update or a
  test that ``rst_n`` stops sets neither DONE, so RESET is what wakes the
  firmware then. The reset synchronizer on ``hclk`` holds its copy until
  the second ``hclk`` edge after ``rst_n`` rises, so even the minimum of
  60 ns for ``rst_n`` (see `Resets`_) leaves this synchronizer at least two
  edges in which to see it.

Registers and output
  A write of 1 clears a bit of ``IRQ_STATUS``, and an event in the same
  cycle wins, so no event is lost. ``IRQ_ENABLE`` only gates the bits onto
  ``irq``. ``irq`` is the OR of ``IRQ_STATUS`` and ``IRQ_ENABLE``, bit by
  bit, registered, so it follows an event, a clear or an enable write one
  ``hclk`` cycle after the register changes. ``hresetn`` clears both
  registers and ``irq`` at once, and ``rst_n`` clears neither. Reads of the
  two registers go through the slave's read multiplexer, which therefore
  changes in ``ahb_hrdata[2:0]`` and the address decode. Addresses from
  0x028 up read as zero.

Flops and test
  The change adds exactly 10 flops, all on ``hclk`` and reset by
  ``hresetn``: ``IRQ_STATUS`` (3), ``IRQ_ENABLE`` (3), the synchronizer
  (2), the previous sample (1) and ``irq`` (1). They are scan flops on the
  top's ``hclk`` chain, which grows from 107 to 117 flops. In test mode
  ``irq`` is a scan flop's output and carries no meaning.

Crossings
  The interrupt adds one entry to the table in `Crossings`_: the slave's
  copy of the compute reset, asserted asynchronously by ``rst_n``, read as
  a level through a two-flop synchronizer on ``hclk``. The sign-off's
  crossing search sees both ends on ``hclk`` and reports no crossing there,
  nor at ``compute_held`` and ``start_held``, so these are checked by the
  bench's reset cases and by the reset crossing bench (``make
  reset-cross``), and the stitch and the floorplan check keep the
  synchronizer's two stages together by the wrapper (see `Scan and
  test`_).

Spare cells
===========

From release 1.3 both levels carry spare cells, so that a later fix can be
made in metal alone while every cell of the signed-off layout stays where it
is. The spares stand in clusters. A cluster is one block of 55 sites by 3
rows (26.4 x 11.3 um), placed as a whole and fixed, and holds these 19
cells of the kit, 288.5 um2 in all:

=========================  =====  =====  ======================================
cell                       role   count  connections
=========================  =====  =====  ======================================
``sg13g2_inv_2``           inv    2      input tied low, output open
``sg13g2_nand2_1``         nand   2      inputs tied low, output open
``sg13g2_nor2_1``          nor    2      inputs tied low, output open
``sg13g2_a21oi_1``         aoi    1      inputs tied low, output open
``sg13g2_o21ai_1``         oai    1      inputs tied low, output open
``sg13g2_mux2_1``          mux    1      inputs tied low, output open
``sg13g2_xor2_1``          xor    1      inputs tied low, output open
``sg13g2_buf_4``           buf    1      input tied low, output open
``sg13g2_dlygate4sd3_1``   delay  1      input tied low, output open
``sg13g2_sdfrbpq_1``       flop   2      ``CLK`` on a clock port's net, ``D``,
                                         ``SCD`` and ``SCE`` tied low,
                                         ``RESET_B`` tied high, ``Q`` open
``sg13g2_tielo``           tielo  4      8, 8, 8 and 5 of the 29 low inputs
``sg13g2_tiehi``           tiehi  1      both ``RESET_B`` pins
=========================  =====  =====  ======================================

The gates cover small logic changes, the ``buf_4`` a longer wire or a
larger load, and the delay cell, 0.54 to 0.71 ns, a hold fix (see `Using a
spare`_). The flops are the scan flop with reset that the flow uses
everywhere else.

Names
  The cells are named ``spare_<k>_<role><i>``, with k the cluster and i
  counting from 0 within the role, for example ``spare_7_nand1`` or
  ``spare_7_flop0``. The tie nets are ``spare_<k>_low0`` to
  ``spare_<k>_low3`` and ``spare_<k>_high0``. The flow steps and the checks
  find the spares by the prefix ``spare_``.

Connections
  Every input of a cluster sits on a tie cell of its own cluster, at most 8
  to a tie cell, so a change in metal takes a gate into use by cutting one
  tie connection for each input. The gates, the tie cells and the tie nets
  are marked not to be touched, so repair and the sweep of unloaded cells
  leave them alone. The flops are not marked, because the clock tree
  builder has to connect their clock pins.

Clocking
  A spare flop's clock pin is joined to the net of a clock port when the
  cluster is made. Every later stage, the early sign-off in CI included,
  therefore sees a clocked flop, the tree builder takes it as a sink within
  the fanout limit, and a change in metal finds it already at the tree's
  arrival. In the tile both flops are on ``clk``. At the top the first flop
  takes the clock of most of the flops within 250 um of the cluster, and
  the second takes the other clock when flops of it are within reach too,
  and otherwise the same clock. The ``hclk`` flops are those of the AHB
  slave, so only clusters near it have some within reach. In release 1.3 three clusters have one ``hclk`` flop each. The spare flops' outputs
  are open, so they start no timed path, but they count in the insertion,
  the skew and the tile latency like every other sink. From release 1.5 a
  ``clk`` spare flop of the top is joined to the run gate's output
  ``clk_run``, never to the feed, so a change in metal cannot add a flop
  to the wake set.

Scan
  Spare flops are on no chain (`Scan and test`_). A change that uses one
  and wants it scanned stitches it into a chain in metal, and that chain
  then grows by one flop.

Placement
---------

The rule is a distance: every placed standard cell has its centre within
150 um in the tile, or 250 um at the top, of the centre of a cluster,
measured in a straight line. The stage ``4_1_spare`` (``flow/spare_cells.tcl``
with ``flow/spare_sites.py``) places the clusters after global placement and
before the scan stitch. It aims 10 um inside the rule, at 140 and 240 um.

The clock tree, the repairs and the stitch later add cells where none stood
at global placement. The first top built with clusters over the placed
cells alone (22 of them) had repeaters of the chains' long wires to
``scan_out`` in the empty strip south of the tiles, up to 1,053 um from a
cluster, and clock trunk buffers above the tile row (run 27). The pass
therefore covers two kinds of points: the centres of the placed cells, and
a 20 um grid over the rows that the macros, their 10 um clearance and the
placement regions leave free.

1. Sites are blocked for clusters under macros with 10 um of clearance,
   under fixed cells, blockages and placement regions, and in the tile in a
   box 10 um around the ``in_*`` pins and the cells on their nets, and
   another around the ``out_*`` pins. A cluster there would lengthen the
   abutted paths between tiles.
2. Cells that timing repair during global placement left over a macro are
   not counted, because detailed placement moves them into the free rows,
   which the grid covers (142 at the top).
3. The pass takes the lowest uncovered point in the westmost column of
   uncovered points, the columns being as wide as the reach. It tries as a
   cluster centre the point itself, the mean of the uncovered points within
   reach, and 16 points on each of two circles around it, at 0.35 and 0.7
   of the reach. Each candidate moves to the nearest free block of 55 sites
   by 3 rows, and the one that covers the most uncovered points, while
   still reaching the first, is taken. No other cluster comes within 4
   sites or one row of it.
4. Step 3 repeats until every point is covered. Clusters whose points all
   lie within reach of other clusters are then dropped, those that reach
   the fewest first.
5. A cell that no free block reaches stops the stage with an error, and so
   does a pass that places no cluster. A grid point in a pocket too small
   for any cluster nearby is let go.

The clusters are then fixed, and detailed placement legalizes the other
cells around them. The count comes out of the pass. The plan expected 15 to
20 clusters in the tile and 20 to 25 at the top, where the north strip
alone needs one about every 450 um along its 3 mm. The tile meets that
estimate. The top needs about twice as many, because the free strips north
and south of the tile row and along the east edge are covered too, each in
two rows of clusters. Release 1.3 has these (run 28):

=====  ========  =====  ==========  =====================
level  clusters  cells  area (um2)  largest distance (um)
=====  ========  =====  ==========  =====================
tile   17        323    4,904       144.3
top    50        950    14,424      230.8
=====  ========  =====  ==========  =====================

Release 1.5's top, a new spin, has 52 clusters of 988 cells (15,001 um2),
with the largest distance 240.8 um (run 35).

Checks
------

The floorplan check holds the layout to this section: the contents of every
cluster, every spare cell fixed, the largest distance from a standard cell
to the nearest cluster against 150 and 250 um, every spare input on a tie
cell with at most 8 on each, every spare flop clocked and on no chain, and
every synchronizer kept whole by its wrapper. It runs on the tile placed
through the stitch in CI (``make check-floorplan``), and on the routed tile
and top in ``make signoff`` (``make check-floorplan-tile`` and ``make
check-floorplan-top``). Its planted faults are a deleted cluster, a spare
input left open, a spare flop put on a chain and the compute-reset
synchronizer split by another flop. The scan shift simulation holds the
chains to the lengths of release 1.2.

Using a spare
-------------

A change in metal uses a spare gate by cutting the tie connection of each
input that it needs and wiring the inputs and the open output to the logic
that it changes, in the routing layers and vias only. A spare flop is used
in the same way. Its clock is already there, its ``RESET_B`` can be moved
from the ``tiehi`` to a reset net, and it is stitched into a chain if it
must be scanned.

The design review's case for the delay cell is a bank's write enable
gated with a new term through a spare flop (clock to output 0.27 to 0.44
ns) and a ``nand2_1``. That path holds for about 0.5 ns against the SRAM's
0.85 to 1.0 ns at the slow corner, and the cluster's ``dlygate4sd3_1``
brings it to about 1.0 to 1.2 ns. The ``buf_4`` alone would add only about
0.15 ns, and hold repair would add cells.

A spare cannot fix:

- logic that needs a cell kind or a drive that the cluster does not hold,
  such as a flop with set or a driver stronger than ``buf_4``,
- a change farther than the reach from every cluster, or one that needs
  more cells than the clusters within reach hold,
- setup on a long path that needs resizing or new buffers, because every
  existing cell stays as it is placed and sized,
- a new clock domain or a new clock gate, since the cluster holds no clock
  gate and its flops are on ``clk`` or ``hclk``,
- a hold shortfall of more than one delay cell for each cluster within
  reach,
- a new port or pin, because the pins and the abstract are fixed,
- a change in one tile alone, because the six tiles are one layout.

Such a change needs a new spin of the base layers, as release 1.3 is.
Release 1.4 is the first change made with the spares (`Release 1.4: the
error interrupt in metal`_).

Release 1.4: the error interrupt in metal
=========================================

Release 1.5 folds this change into the RTL and rebuilds the top, and the
ECO's files, its level and its make targets have left main. Release 1.4 is
still built from its commit (``git checkout b35e2a7 && make signoff``).
This section records how the change in metal was made.

A refused size write sets ``STATUS.ERROR`` but no interrupt bit, so a
driver that sleeps on ``irq`` hears of it only when it next polls. Release
1.4 adds the interrupt bit ERROR, bit 3 of ``IRQ_STATUS`` and
``IRQ_ENABLE`` (interface, "IRQ_STATUS and IRQ_ENABLE fields"), as a
change in metal only on release 1.3's routed top. Every cell keeps its
master, place and orientation. The new logic is made of spare cells, cut tie
connections and new wires. The tile, the ports, the pins, the constraints
and the limits do not change.

Function
  ERROR is set in every ``hclk`` cycle in which the slave sets
  ``STATUS.ERROR``, by the term ``(start_write && !start_accept) ||
  (sizes_write && status_busy)``: each refused START, which still sets
  UPDATE too, and each size write refused during an update. An accepted
  START sets no ERROR. A write of 1 clears the bit, ``hresetn`` clears both
  new bits, and ``rst_n`` alone clears neither. A refusal needs a data phase
  at CONTROL or SIZES and a clear one at ``IRQ_STATUS``, and the slave takes
  one data phase a cycle, so ERROR's set and its clear never meet. ``irq``
  is the registered OR of the four enabled bits. Reads of 0x020 and 0x024
  return bit 3, and addresses from 0x028 up stay unmapped. In the RTL the
  change is a patch of ``qra_ahb`` alone (``eco/error_irq/rtl.patch``).

Base
  The ECO level, ``qra_top_error_irq``, starts from release 1.3's routed top
  as make rebuilds it from main, the same files as release 1.3's release
  run (run 30 compares their checksums). Release 1.3's RTL and scripts stay
  on main as they are, so make still builds its top; the ECO is a patch and
  a stage on that database (``eco/error_irq/eco.tcl``, stage
  ``9_2_spare_eco``).

Finding nets and spares
  Synthesis gave the slave's decode nets no names, so the stage finds each
  net that the change joins by its function. ``eco/error_irq/nets.py``
  simulates the base netlist on random patterns, with the address-phase
  registers biased to the addresses in question, and a net matches when it
  carries the function on every pattern: the read qualifier, the
  ``IRQ_STATUS`` and ``IRQ_ENABLE`` address decodes and write strobes,
  ``start_write``, ``sizes_write``, ``status_busy``, the inverse of
  ``start_accept`` (from the start toggle's next state) and write data bit
  3 behind its port buffer. Every one survived as a net. Three pins are
  found by the cells they reach: the ``D`` pin of the ``irq`` flop, the
  ``A`` input of the ``ahb_hrdata[3]`` port buffer and the ``RESET_B`` pin
  of ``irq_status[0]``. The two ``hclk`` spare flops nearest the slave's
  ``irq_status`` flops are taken, and each gate is the nearest free spare
  of its kind to the places of the nets that it joins.

Spare map
  The stage's table reads beside the RTL patch:

  ==============  ==============  ==========================================  ==============
  row             spare           inputs                                      RTL
  ==============  ==============  ==========================================  ==============
  refusal_n       spare_7_aoi0    status_busy, sizes_write; start_write       error_event
  accept          spare_7_inv1    start_accept_n                              error_event
  error_event     spare_7_nor0    refusal_n, accept                           error_event
  clear3_n        spare_7_nand0   irq_status_write, hwdata[3]                 write 1 to
                                                                              clear
  status3_next_n  spare_8_aoi0    irq_status[3], clear3_n; error_event        irq_status[3]
  status3_next    spare_8_inv0    status3_next_n                              irq_status[3]
  status3         spare_7_flop0   D status3_next                              irq_status[3]
  enable3_next    spare_16_mux0   irq_enable[3], hwdata[3], irq_enable_write  irq_enable[3]
  enable3         spare_16_flop1  D enable3_next                              irq_enable[3]
  irq_next_n      spare_16_aoi0   irq_status[3], irq_enable[3]; old irq next  irq
  irq_next        spare_16_inv0   irq_next_n, to the ``irq`` flop's D         irq
  read_status3_n  spare_7_nand1   IRQ_STATUS address, irq_status[3]           ahb_hrdata[3]
  read_enable3_n  spare_16_nand0  IRQ_ENABLE address, irq_enable[3]           ahb_hrdata[3]
  read_select3    spare_16_nand1  read_status3_n, read_enable3_n              ahb_hrdata[3]
  hrdata3         spare_7_mux0    A0 old bit 3, A1 read, S read_select3       ahb_hrdata[3]
  ==============  ==============  ==========================================  ==============

  Bit 3 of the read data goes through the new mux ahead of the port
  buffer, which stays the port's driver, so the buffer at the port and the
  driver that the 6.8 ns budget assumes are kept. The mux passes the read
  qualifier where ``IRQ_STATUS`` or ``IRQ_ENABLE`` is addressed and its bit
  3 is set, and the old bit 3 elsewhere, which is 0 at those two addresses.
  The new flops take ``RESET_B`` from the reset net of the slave's other
  interrupt flops. Their output nets carry the RTL's register names.

Fanout
  Every joined net is chosen by its free fanout as well as its distance,
  since the flow repairs the decode, reset and ``scan_en`` nets to
  Liberty's fanout of 8. Only the reset net of the slave's interrupt flops
  was full (8 loads). A spare ``buf_4`` (``spare_7_buf0``) took one of its
  pins, the error flop's ``RESET_B``, and drives it and the two new ones,
  so the net keeps its 8. The stage's report lists every joined net's
  fanout before and after.

Scan
  The two flops are stitched into the ``hclk`` chain in metal, after the
  chain's flop nearest them (``u_ahb.sizes[0]``), with ``SCE`` from a
  ``scan_en`` net that had room (3 loads). Chain 5 grows from 117 to 119
  flops.

Routing and hold
  The nets whose pins changed (42) lose their wires and are routed again
  incrementally on the top's signal layers, with the power grid untouched.
  An antenna violation on a new net would be fixed in routing, since a
  diode is a cell; there was none. An end of the change short of the hold
  margin would take a cluster's delay cell ahead of its pin; none was
  short (0.265 ns the least, at the first new flop's scan input). A setup
  shortfall would have to be met by the choice of spares and a ``buf_4``.
  The stage stops if routing, antennas, fanout or setup are not met.

Spares used and left
  16 of the top's 700 spare gates and flops (50 clusters) are used, from
  clusters 7, 8 and 16: 3 ``inv_2``, 4 ``nand2_1``, 1 ``nor2_1``, 3
  ``a21oi_1``, 2 ``mux2_1``, 1 ``buf_4`` and 2 ``sdfrbpq_1``. Left are 97
  ``inv_2``, 96 ``nand2_1``, 99 ``nor2_1``, 47 ``a21oi_1``, 50
  ``o21ai_1``, 48 ``mux2_1``, 50 ``xor2_1``, 49 ``buf_4``, 50
  ``dlygate4sd3_1`` and 98 flops, of which one is on ``hclk``. The tie
  cell ``spare_7_tielo0`` lost all its loads and drives nothing.

Masks
  Only routing and via layers change; the integration notes give the
  layer-by-layer comparison of the two GDS files that the mask order needs.

Sign-off
  ``qra_top_error_irq`` has the top's limits in both modes. [frozen] starts
  from release 1.3's routed top and keeps placement, base layers, pins,
  pin order, outline and clock tree; its goals are no cell added, removed,
  resized or moved, and at most 47 nets routed again (the trial's figure).
  equiv compares with the resynthesized patched RTL and rtl with the
  patched RTL. Flat timing, the model check, the clock check, utilization,
  scan shift (chain 5 at 119), the reset check with ``irq`` a control
  output, TopMetal2 spacing and the floorplan check, which counts the used
  spares apart, run on the ECO level as on the top. ``make signoff``
  builds the tile, release 1.3's top and the ECO level and judges all
  three. Release 1.4 hands over release 1.3's tile and the ECO level's top.

Checks of the used spares
  The floorplan check counts the spares in use apart from the free ones:
  a spare is in use when its output drives a load. Every input of a spare
  in use must be on logic, not on a tie net of its cluster, and every spare
  flop in use must be on chain 5; the free spares keep release 1.3's items.
  Its planted faults on the ECO level are a used spare's input put back on
  its tie, a used spare flop taken off the chain, and release 1.3's layout
  judged as the ECO level. The reset check's bench writes 0xF to
  ``IRQ_ENABLE`` after both resets, so a missing reset of any
  ``IRQ_STATUS`` bit shows at ``irq``; its planted fault is
  ``IRQ_STATUS[3]`` without a reset.

Release 1.2's interrupt ECO
===========================

Release 1.1 had been signed off and handed over when the interrupt was
asked for, so release 1.2 made it as a functional ECO on release 1.1's
routed top rather than a rebuild. Release 1.3 folds the change into the RTL
and rebuilds both levels, and the ECO's files, its level and its make
targets have left main. Release 1.2 is still built from its commit
(``git checkout e03bfe6 && make signoff``). This section records how the
ECO was made.

What changed
  The RTL and bench changes were patches in ``eco/interrupt/``, applied to
  a copy of the sources under the build folder. The ECO was a third level,
  ``qra_top_interrupt``, with its own sign-off configuration under the
  top's limits. Its script found the changed cones in the patched netlist
  (exactly 10 new registers, and ``ahb_hrdata[2:0]`` and ``irq`` changed)
  and copied them whole, down to registers and ports, into release 1.1's
  final database, with new gates and nets named ``eco_irq_``. Five buffers
  kept the new loads within Liberty's fanout limit of 8. The ``hclk`` tree's
  14 leaves already drove 7 or 8 flops each, so the new flops got two leaf
  buffers of their own, 5 flops each, one on each branch net. The flops
  were stitched at the end of the ``hclk`` chain, the gates left without
  loads were swept (the 13 gates of the replaced read-data cones and two
  tie cells that had driven nothing since release 1.0), and the ``irq`` pin
  was placed one pin pitch (1.92 um) east of the last AHB pin. Fill was
  taken out only in a window 20 um around the new cells, which the
  legalizer placed beside the slave, and only nets whose pins changed were
  routed again. The repair could change only the new cells and their nets.

What [frozen] kept
  The ECO's configuration compared the final layout with release 1.1's
  routed top and kept placement, outline, pins and the clock tree. It
  listed as exceptions, with the reason, exactly the 15 removed cells, the
  ``irq`` pin, and the 10 new flops and 2 leaf buffers of the clock tree.
  Its targets were goals on the frozen figures: no cell moved, exactly 15
  cells removed, and at most 200 added.

The trial
  The targets were set from a trial of the script on the rebuilt database
  (run 23 in ``runs/``). Two faults of the trial changed the script before
  its targets were fixed. It stitched the new flops after the repeaters
  that carry the ``hclk`` chain to ``scan_out[5]``, 3.2 mm east, so the
  last new flop drove that wire alone and broke its capacitance limit. The
  repair buffered it, and with its usual 10% margin also buffered a memory
  BIST bus net that met its limit. It also put an unrelated flop between
  the two stages of the new synchronizer, which the floorplan check failed.
  The script then stitched the new flops after the chain's last flop, ahead
  of the repeaters, kept the synchronizer's stages and the previous sample
  in a row, and repaired without margin:

  =============================  ======  ======  ============================
  figure                         trial   script  what
  =============================  ======  ======  ============================
  cells added                    117     115     10 flops, 97 cone gates, 5
                                                 fanout buffers, 1 output
                                                 buffer, 2 clock leaf buffers
                                                 (the trial: 2 more from the
                                                 repair)
  cells removed                  15      15      13 swept gates, 2 tie cells
  cells moved or resized         0       0
  fill cells replaced            1,200   1,200   in the window, and the
                                 + 37            trial's repair
  nets with new pins             201     198
  nets routed again (sign-off)   262     259     includes neighbours that the
                                                 router moved to make way
  global routing from scratch    8       6       tracks over (release 1.1's
                                                 top: 9), tightest area 113%
                                                 and 112% (release 1.1: 113%)
  =============================  ======  ======  ============================

  The plan estimated 100 to 150 new cells. The copied cones include the
  refusal condition of a START (the size checks) and the address decode,
  which the released logic also held, because the cones were copied whole
  down to registers.

  The router also moved short pieces of unchanged nets near the new cells
  to make way (60 nets with the same pins were rewired, the four ``hclk``
  leaf nets beside the slave among them). Their cells and pins were
  unchanged, and marking them as not to be touched made no difference. The
  ``hclk`` skew at the flops went from 0.005 to 0.017 ns.
