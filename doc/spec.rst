===========================
Gilthead-LDPC specification
===========================

Gilthead-LDPC is the LDPC decoder in the flash path of a UFS 4.0 controller.
It receives codewords of 36,864 bits (4 KiB of data and 512 B of parity) from
the flash channel sequencer, corrects them with an adaptive-threshold
multi-bit-flipping decoder, and returns the 4 KiB of data to the buffer
manager together with the number of decoding passes and a fail flag. Four
identical decoder engines, one hardened partition placed four times, sit
around the shared top logic. The block is built in ASAP7 with a core clock
``core_clk`` of 1,067 MHz (period 937 ps) and a register clock ``reg_clk`` of
250 MHz (period 4.0 ns), which are asynchronous to each other. Release 2.0
adds a second speed grade with ``core_clk`` at 1,200 MHz (833 ps) and the
same function, ports, outlines and cycle latencies. The two are named grade
1067 and grade 1200 (see `Speed grades`_). Release 2.1 gates the clock of
every memory macro of grade 1200 with that macro's own access enable, again
with the same function, ports, outlines and cycle latencies (see `Memory
clock gating`_). Release 3.0 places two engines of release 2.1 around a new
top on a smaller die, for a controller that needs about half the block's rate
(see `Two-engine derivative`_). Release 1.3 lays out release 2.1's gated
design at grade 1067 on the outlines, pins and macro places of release 1.2,
which it supersedes (see `Release 1.3`_). The ports, stream protocols and
registers are specified in the interface specification, which also gives
the outcome of every case where two requests meet.

.. contents::
   :local:
   :depth: 1


Design
======

A codeword enters on the ``rd_`` stream, one 64-bit word a cycle. The
dispatcher checks its framing, stores it in a staging slot and then sends it
over a load bus, shared by the four engines, to engine *n* mod 4, where *n*
counts the decodable codewords. Each engine holds two codeword contexts, so it
loads one codeword while it decodes the other. An engine decodes one circulant
column a cycle and makes several passes over the codeword until its syndrome
is zero or a pass limit is reached. The collector then takes the corrected
data from the engines in the order in which the codewords arrived, stores it in
an output slot and sends it on the ``cd_`` stream with the pass count and the
fail flag. A register block on ``reg_clk`` holds the configuration, a status
register and statistics counters, and two handshake crossings carry the
configuration to the core domain and the per-codeword results back.

.. list-table:: Units
   :header-rows: 1
   :widths: 18 12 70

   * - unit
     - clock
     - function
   * - ``ldpc_engine`` (``u_engine0`` to ``u_engine3``)
     - ``core_clk``
     - two codeword contexts, ten 256x64 codeword RAMs, four 64x64 syndrome
       register files, the column pipeline, the threshold histogram, and the
       load and unload paths
   * - dispatcher
     - ``core_clk``
     - ``rd_`` input registers, framing check, staging buffer (five 256x64),
       arrival-order queue, prefetch buffer, load bus to the engines
   * - collector
     - ``core_clk``
     - unload of the engines in arrival order, output buffer (four 256x64),
       ``cd_`` output registers
   * - register block
     - ``reg_clk``
     - ``csr_`` port, configuration, status and statistics registers
   * - crossings and resets
     - both
     - reset synchronizers, reset crossings, configuration and result
       handshakes, engine idle flags

The plan estimated 25,000 instances in each engine and 12,000 in the top
logic. The engine synthesizes to 10,646 cells, 2,696 of them registers, and
the routed engine holds 14,562 instances (logic, clock-tree and hold buffers)
and 285 spare and tie cells besides its taps, fill and decap (run e09). The
routed top holds 8,706 cells and 242 spare and tie cells of its own (run
t11). The block therefore holds 68,336 placed instances and 65 SRAM macros,
and these measured figures replace the planned size.


Code
====

Structure
---------

The code is quasi-cyclic with a circulant size *L* = 64, equal to the lane
count of an engine. The lane count must divide both the codeword length of
36,864 bits and the 4,096 check rows, and 64 is the only such value in the
accepted range of 48 to 96. The parity-check matrix *H* has 576 column blocks
and 64 row blocks. Column blocks 0 to 511 carry data and 512 to 575 parity.
Bit *b* (0 to 63) of column block *c* is codeword bit 64\ *c* + *b*.

The row blocks form four layers *k* = 0 to 3 of 16 row blocks each. A column
block is written *c* = 16\ *g* + *i* with group *g* = 0 to 35 and index
*i* = 0 to 15. It meets layer *k* in exactly one circulant, at row block

   *r*\ :sub:`k`\ (*c*) = 16\ *k* + ((*i* + *k*\ *g*) mod 16),

so every column has weight 4 and every row block holds 36 circulants. Bit *b*
of column block *c* is checked in each layer by row
64\ *r*\ :sub:`k`\ (*c*) + ((*b* + *s*\ :sub:`k`\ (*c*)) mod 64), where
*s*\ :sub:`k`\ (*c*) in 0 to 63 is the shift of that circulant. Bit *j* of the
syndrome word of row block *r* is check row 64\ *r* + *j*. Aligned to the
column, the syndrome bit that checks bit *b* is bit (*b* + *s*) mod 64 of the
word, which is a right rotation of the word by *s*. The reverse rotation maps
the aligned word back.

Shifts
------

The shifts are computed from the group and the index, so the engine needs no
table. With *n*\ :sub:`k` = *i* + *k*\ *g* (at most 120), its row-block wrap
count *q*\ :sub:`k` = *n*\ :sub:`k` div 16 (0 to 7), *m* = *g* div 8 and
*u* = *g* mod 8, the shifts are

   *s*\ :sub:`0`\ (*c*) = 0,

   *s*\ :sub:`k`\ (*c*) = (*G*\ :sub:`k`\ *g* + *M*\ :sub:`k`\ *m*\ :sup:`2`
   + 61\ *q*\ :sub:`k` + *x*\ :sub:`k`) mod 64 for *k* = 1, 2, 3,

   *x*\ :sub:`k` = ((*A*\ :sub:`k`\ *u*) mod 64) XOR
   ((*B*\ :sub:`k`\ *w*\ :sub:`k`) mod 64),

where *w*\ :sub:`2` = *i* and *w*\ :sub:`1` = *w*\ :sub:`3` = *i* mod 8.

.. list-table:: Shift constants
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - layer *k*
     - *G*\ :sub:`k`
     - *M*\ :sub:`k`
     - *A*\ :sub:`k`
     - *B*\ :sub:`k`
   * - 1
     - 5
     - 60
     - 59
     - 57
   * - 2
     - 6
     - 35
     - 59
     - 23
   * - 3
     - 44
     - 6
     - 13
     - 57

Layer 0 is never rotated, so the engine has no rotator for it. No term of the
formula can be dropped without failing one of the code checks below.

- The carry term 61\ *q*\ :sub:`k` keeps the matrix free of 4-cycles and gives
  the parity columns the rank of *H*. That rank depends only on the lowest bit
  of the parity columns' shifts, and the lowest bit of a polynomial in *g* and
  *i* depends only on *g* mod 2 and *i* mod 2, which is not enough. The carry
  of *i* + *k*\ *g* brings the higher bits of *i* into that bit.
- Shifts that are affine in *g* and *i* make the moves along the four layers
  commute, which closes codewords of weight 16 shaped as 4-dimensional cubes.
  The terms *G*\ :sub:`k`\ *g*, *M*\ :sub:`k`\ *m*\ :sup:`2` and
  *x*\ :sub:`k` together break that symmetry, and removing any one of them
  brings such codewords back.
- *x*\ :sub:`k` depends only on *g* mod 8 and on *i* (layer 2) or *i* mod 8
  (layers 1 and 3). Two column blocks that share row blocks in two layers
  agree in these values, so *x*\ :sub:`k` can never close a 4-cycle.

The module ``ldpc_matrix`` computes the row blocks and the shifts from *g* and
*i* combinationally. The engine instantiates it twice. The first instance
works in C0 on the column counters and gives the register-file read addresses.
The second works in C1 on the column number registered at the end of C0 and
gives the shifts, which are registered at the end of C1, so the shift
arithmetic has a stage of its own. ``tests/matrix_check.py`` compares the
module with the reference model for all 576 column blocks.

Properties
----------

Two column blocks *c* and *c'* that share row blocks in two layers *k* and
*k'* close a 4-cycle exactly when *s*\ :sub:`k`\ (*c*) −
*s*\ :sub:`k`\ (*c'*) ≡ *s*\ :sub:`k'`\ (*c*) − *s*\ :sub:`k'`\ (*c'*)
(mod 64). The 64 bits of a column meet 64 different rows in each layer, so the
flips within one column never act on each other.

Two columns that share a row block must be far enough apart for the in-pass
feedback loop through the syndrome memory (see `Engine pipeline`_). Column
*c'* = 16(\ *g* + *d*) + *i'* with *d* ≥ 1 shares the row block of *c* in layer
*k* when *i'* ≡ *i* − *k*\ *d* (mod 16). Its distance 16\ *d* + (*i'* − *i*)
is smallest for *d* = 1 and *k* = 3, which gives 13 columns. Within a pass the
columns issue on consecutive cycles, so the reuse distance within a pass is at
least 13 cycles. Across a pass boundary, column 560 + *i* of group 35 and
column *i'* of group 0 of the next pass share a row block in layer *k* when
*i'* ≡ *i* + 3\ *k* (mod 16). The next pass issues its column 0 five cycles
after column 575, so their distance is 20 + *i'* − *i* cycles, smallest for
*k* = 1, *i* = 13 and *i'* = 0, which gives 7 cycles.

Columns 0 to 15 (group 0) meet row block *i* of every layer, so they touch each
of the 64 row blocks exactly once, before any other column. The syndrome pass
uses this to clear the syndrome of a reused context (see `Decoding`_).

``python3 model/ldpc_model.py check`` builds *H* from the formula and fails
unless every property holds. On the model of commit f6ca2fd it prints CHECK
PASS with the results below.

.. list-table:: Code checks
   :header-rows: 1
   :widths: 60 40

   * - property
     - result
   * - column blocks per row block
     - 36
   * - row blocks met by column blocks 0 to 15
     - each exactly once
   * - rows hit by the 64 bits of a column, per layer
     - 64 distinct
   * - row-block reuse within a pass
     - 13 columns
   * - row-block reuse across a pass boundary
     - 7 cycles
   * - 4-cycles
     - 0
   * - 6-cycles
     - 176,192
   * - codewords of weight 16 shaped as a 4-cube
     - none
   * - rank of the base matrix
     - 56
   * - rank of *H* and of its parity columns
     - 4,088 each
   * - free parity positions
     - 8

Rank and free parity positions
------------------------------

The 64 rows of a row block add up to the indicator of the column blocks that
the row block covers, whatever the shifts are. Every dependency among the row
blocks of the base matrix (64 row blocks by 576 column blocks) is therefore a
dependency of *H*. Each layer covers every column once, which gives three, and
the row-block mapping adds five more (the even row blocks of layers 0 and 2
cover the same columns, for instance). With a base matrix of rank 56, *H* has
at most rank 4,096 − 8 for any shifts, not 4,093.

The reference model computes both ranks by Gaussian elimination over GF(2).
Because *H* and its parity columns (column blocks 512 to 575) have the same
rank, every data word can be encoded. Of the 4,096 parity bits, 4,088 are
determined by the data and eight are free. The free positions are the parity
bits whose columns of *H* lie in the span of the lower-numbered parity columns,
found by elimination in ascending bit order.

.. list-table:: Free parity positions
   :header-rows: 1
   :widths: 40 30 30

   * - column block
     - bit
     - codeword bit
   * - 543
     - 63
     - 34,815
   * - 557
     - 63
     - 35,711
   * - 558
     - 63
     - 35,775
   * - 559
     - 63
     - 35,839
   * - 572
     - 63
     - 36,671
   * - 573
     - 63
     - 36,735
   * - 574
     - 63
     - 36,799
   * - 575
     - 63
     - 36,863

Encoder
-------

The code is systematic. The data bits fill column blocks 0 to 511, and the
parity bits of column blocks 512 to 575 solve *H*\ :sub:`p`\ *p* =
*H*\ :sub:`d`\ *d* over GF(2), where *H*\ :sub:`d` and *H*\ :sub:`p` are the
data and parity columns of *H*. The block contains no encoder. The encoder of
the reference model produces the test codewords. It reduces
*H*\ :sub:`p` once by Gaussian elimination, sets the free parity positions to
zero and solves for the others.


Decoding
========

A codeword occupies one of the two contexts of an engine. The context holds
the received bits *y*, the decisions *x* (set to *y* when the codeword is
loaded) and the 64 syndrome words. The reference model defines every rule
below bit for bit.

Passes
------

Pass 1, the syndrome pass, computes the syndrome of *x* and flips nothing. In
that pass the first touch of each row block (one of columns 0 to 15) writes the
word without reading it, so the syndrome left by a previous codeword in the
context never reaches the new one.

Every later pass *p* walks the columns 0 to 575 in order. For each bit the
metric is the number of unsatisfied checks among its four, read from the
current syndrome, plus 1 when *x* differs from *y*, so it lies between 0 and
5. The bit flips when its metric is at least the pass threshold
*T*\ :sub:`p`. A flip inverts *x* and its four syndrome bits at once, so later
columns of the same pass see it.

Thresholds
----------

During pass *p* (*p* ≥ 2) the engine counts, for *t* = 1 to 5, the bits whose
metric before the flip is at least *t*. The next threshold
*T*\ :sub:`p+1` is the highest *t* whose count reaches the flip target, or the
threshold floor when no count does. *T*\ :sub:`2` is the first threshold.
Thresholds are 3-bit values and are compared as they stand, so a threshold of
6 or 7 flips nothing and a threshold of 0 flips every bit. The flip target is
a 16-bit value and the counts cannot overflow, since a pass holds at most
36,864 bits.

Stop test and result
--------------------

After every pass the engine stops with fail = 0 if all 64 syndrome words of
the context are zero. Otherwise it stops with fail = 1 if the pass count has
reached the pass limit. The pass count includes the syndrome pass, so an
error-free codeword stops after one pass. A pass limit of 0 acts as 1. The
result is the decisions of column blocks 0 to 511, the pass count (4 bits) and
the fail flag.

The configuration (pass limit, first threshold, threshold floor and flip
target) comes from the CONFIG and FLIP_TARGET registers. An engine takes it
from its ``cfg_`` pins at the edge that ends the C0 of column 0 of a
codeword's syndrome pass and keeps it for that codeword.

Default configuration
---------------------

.. list-table:: Reset values of the configuration
   :header-rows: 1
   :widths: 30 15 25 30

   * - field
     - reset
     - register bits
     - register reset value
   * - pass limit
     - 12
     - CONFIG[3:0]
     - CONFIG 0x0000_024C
   * - first threshold
     - 4
     - CONFIG[6:4]
     -
   * - threshold floor
     - 2
     - CONFIG[10:8]
     -
   * - flip target
     - 2
     - FLIP_TARGET[15:0]
     - FLIP_TARGET 0x0000_0002

The flip target must stay small. The count for *t* = 1 includes every bit
that was flipped and every bit of an unsatisfied check, so with a target of 3
or more a pass in which fewer bits than the target reach metric 2 sets the
next threshold to 1, which flips thousands of correct bits. A target of 2
avoids this, and the floor then applies only in a pass where fewer than two
bits reach metric 1. A first threshold of 5 costs one pass a codeword without
gain, and 3 is much worse. A pass limit of 12 rather than 8 leaves about 0.5%
of codewords failing at a raw bit error rate of 3e-3, where 8 would fail 8%.

At these values codewords take about six passes at raw bit error rates of
2.5e-3 to 3e-3 (a mean of 5.45 and 6.49 passes, with no undetected error, in
``python3 model/ldpc_model.py simulate --ber RATE --count 400 --seed 11``).
They seldom finish in exactly three passes, because the threshold after the
second pass is usually 4 again and the third pass then flips little.


Engine
======

Contexts and memories
---------------------

An engine holds two contexts, numbered 0 and 1. The codewords sent to an
engine fill its contexts alternately, and it decodes them in the order they
were loaded. The received and decision bits lie in ten 256x64 single-port
RAMs, five banks of a received RAM and a decision RAM each. Column block *c*
of context *ctx* has the linear address *a* = 576\ *ctx* + *c* and lies in
bank *a* mod 5 at word *a* div 5, so each bank uses 231 of its 256 words. The
two RAMs of a bank share their address and their access slot but not their
enables. The received RAM is enabled for loads and decoding reads, and the
decision RAM also for decoding writes and unload reads. A decoding write is
made only for a column in which a bit flipped, but its slot stays reserved in
every C4, so the bank schedule never depends on the data.

The syndromes lie in four 64x64 register files with one read and one write
port, one file for each layer. The syndrome word of row block *r* of layer *k*
lies in file *k* at word 16\ *ctx* + (*r* mod 16), so each file uses 32 of its
64 words. Syndrome words are written in every column of the syndrome pass and,
in later passes, only for a column in which a bit flipped.

Bank schedule
-------------

In every cycle in which a column issues, decoding reads the bank of that column
and reserves the bank of the column issued four cycles earlier for its
decision write. Since 4 is not a multiple of 5, the write goes to the bank
after the one being read (mod 5), and a read and a write never meet in one
bank. The load of the next codeword and the unload of the previous result use
the three banks left over. Decoding goes first, then the unload, then the load,
and a load never overtakes the unload in the same context. The bank of a load
or unload word is fixed by its address, so it can wait for up to three cycles,
and again after every context switch, because 576 mod 5 is 1 and the phase of
the decoding banks moves. The load buffer takes each beat from the ``ld_``
pins into one of six words, where it waits one cycle at full rate and longer
for a bank. ``ld_ready`` is high while at most three words will be held after
the edge. Once it falls, the top's registered ready and ``ld_valid`` bring at
most two more beats, which fill the six words, and the three words held last
until the beats come back, so the load writes a word in every cycle that its
bank is free. The unload path holds two words behind the bank read and the
pin registers, enough for its waits.

Engine pipeline
---------------

Cycle numbers count from the issue of a column (C0). A stage ends at the
rising edge of ``core_clk`` at which its results are registered or sampled by
a macro.

.. list-table:: Column pipeline
   :header-rows: 1
   :widths: 8 92

   * - stage
     - work
   * - C0
     - column counters (*g*, *i*), one-hot bank and word of the context, and
       the first ``ldpc_matrix`` for the row blocks, giving the addresses and
       enables of the codeword RAMs and the four register files, sampled by
       the macros at the end of C0
   * - C1
     - RAM and register-file read (240 ps clock to output, an estimate), 5:1
       bank multiplexers on the received and decision words, with the first
       touch of the syndrome pass read as zero, and the shifts from the second
       ``ldpc_matrix``, all registered
   * - C2
     - three forward rotations of the syndrome words of layers 1 to 3 by
       *s*\ :sub:`k`\ (*c*), mismatch *x* XOR *y*, registered
   * - C3
     - metric (unsatisfied checks plus mismatch, as three bit planes),
       compare with *T* and flip, giving the new decision word and four new
       aligned syndrome words, registered with the 3-bit metric
   * - C4
     - decision write, three reverse rotations, metric thermometer (metric ≥
       *t*, *t* = 1 to 5) and the first half of the five 64-bit population
       counts
   * - C5
     - syndrome writes to the four register files, zero flags of the written
       words and their AND, and the second half of the population counts
   * - C6
     - the five 16-bit pass counts accumulate, and after the last column the
       stop test is made
   * - C7
     - threshold selection after the last column, written to the threshold
       register at the end of C7 and used from C8, while the pass counts are
       cleared at the same edge

A syndrome word written at the end of C5 is read correctly by a column whose
C0 ends at least one cycle later, so two columns that share a row block must
issue at least 6 cycles apart. The reuse distances of the code (13 cycles
within a pass, 7 across a pass boundary) meet this, so the in-pass loop from a
flip to the next column of the same row block closes through the register
files without forwarding. The decision word of a column is written at the end
of C4 and read again only in the next pass, 580 cycles later.

Pass sequence
-------------

A pass issues columns 0 to 575 on consecutive cycles, leaves four cycles idle
and issues column 0 of the next pass five cycles after column 575. The
threshold chosen after column 575 is written at the end of its C7 and applies
from its C8, which is the C3 of column 0 of the next pass. The turnaround from
the read of the last column (its C0) to the new threshold taking effect is
therefore 8 cycles, within the limit of 8, and a pass takes 580 cycles, within
the limit of 584.

Stop and context switch
-----------------------

The zero flags of the decoding context are complete at the end of the C5 of
column 575, and the stop test is made in its C6. By then columns 0 and 1 of a
further pass have issued. When the engine stops, those two columns are
cancelled before their C3, so they flip nothing and write nothing. If the other
context holds a loaded codeword, its syndrome pass starts in the same cycle and
its column 0 issues in the next one, two cycles later than column 0 of a
further pass would have. A codeword therefore occupies the issue slot of an
engine for 580\ *P* + 2 cycles, where *P* is its pass count. The result (pass
count and fail flag) stays with the context until the context is unloaded.

Clock gating
------------

Clock gates sit on the pipeline groups C1 to C3 and C4 to C7, on the metric and
count registers, on the configuration registers, on the words of the load
buffer, and on the data pin registers and entries of the unload path. In the
top they sit on the staging write data, the prefetch entries, the load bus
data, the collector's write register and output buffer entries, the ``cd_``
output registers, the held configuration on both sides, CONFIG, FLIP_TARGET and
the counters. Each gate is an ICG cell behind the wrapper ``ldpc_clock_gate``,
with its test enable tied to ``scan_en`` and its enable forced on while the
reset of its domain is active, so gated registers take their reset values. An
engine reports idle (``st_idle``) only when no context holds a codeword, its
load and unload paths are empty and its last column has passed C7.

Stage timing
------------

In grade 1067 every flop-to-flop path has 907 ps at the slow corner (the
937 ps period less 30 ps of setup uncertainty), and sign-off adds 5% of
on-chip variation. Grade 1200 has 803 ps (see `Speed grades`_). The
macros have typical-corner views only (218 ps clock to output and 50 ps
setup), which sign-off derates by 10% to 240 ps and 55 ps, so every figure of
a path that starts or ends at a macro is an estimate. The table gives the
worst setup slack of each stage's endpoints at the slow corner in the
engine's sign-off.

.. list-table:: Worst setup slack by stage, slow corner (run e04, grade 1067)
   :header-rows: 1
   :widths: 10 66 24

   * - stage
     - endpoints
     - slack (ps)
   * - C0
     - register-file read addresses (counters and row blocks), an estimate
     - +105.5
   * - C1
     - shifts of the second ``ldpc_matrix``
     - +75.9
   * - C1
     - received and decision words after the bank multiplexers, an estimate
       (the worst path starts at the bank select, so the macro read path has
       at least this slack)
     - +166.3
   * - C2
     - forward rotations
     - +156.1
   * - C3
     - updated aligned syndrome words
     - +117.4
   * - C4
     - first half of the population counts
     - +99.8
   * - C4
     - reverse rotations
     - +188.9
   * - C5
     - AND of the zero flags
     - +119.2
   * - C5
     - second half of the population counts
     - +185.0
   * - C6
     - pass counts
     - +168.4
   * - C7
     - threshold register
     - +101.3
   * - load and unload
     - load buffer count and context states
     - +108.3

The shift computation of C1 has been the worst path of the engine since its
first route (+62.8 ps in run e02). The least hold slack is +15.2 ps at the fast
corner (run e04).


Top level
=========

Dispatcher
----------

The ``rd_`` inputs are registered at the pins. The dispatcher counts the beats
of a codeword and writes each beat into the staging buffer. A codeword whose
``rd_last`` arrives on beat 575 is decodable. A codeword whose ``rd_last``
arrives earlier (short), or that reaches beat 575 without ``rd_last`` (long),
is a framing error. The beats of a long codeword after beat 575 are accepted
and dropped up to and including the next ``rd_last``. Every accepted
``rd_last`` ends exactly one codeword and pushes one entry (the engine of a
decodable codeword, or a framing error) into the arrival-order queue of 16
entries, which the collector reads.

The staging buffer holds two slots of 576 words in five 256x64 RAMs,
interleaved by address mod 5 (slot *s*, word *w* at linear address
576\ *s* + *w*), which uses 1,152 of the 1,280 words. Writes from ``rd_`` go
first. The load sequencer reads a complete slot in order, three cycles ahead,
into a prefetch buffer of four words, and sends each word on the load bus when
the target engine's ``ld_ready``, registered once more in the top, allows. A
framing error frees its slot without a load. ``rd_ready`` is registered and is
high only while the configuration has been taken after the last core reset, at
most 13 entries of the order queue are in use and a staging slot can take the
beats that may still arrive.

Collector
---------

The collector follows the arrival-order queue. For a decodable codeword it
waits until one of its two output slots is free, reserves that slot for the
whole codeword, and then raises ``ul_ready`` of that engine only. Each beat is
registered at the collector's pins, registered once more and written into the
slot through the bank registers, so it never waits for a RAM and the
collector holds no other unload buffer. An engine sends at most one beat for
each cycle in which it sees ``ul_ready`` high, and that beat reaches the
collector's pin registers exactly three edges after the ``ul_ready`` edge that
allowed it. The collector keeps ``ul_ready`` high only while the beats
received, the beat in the pin registers and the cycles among the last three
in which ``ul_ready`` was high stay below 512. That sum counts every beat that
can still arrive exactly once, so an engine cannot start its next codeword
before this one is complete, and the 512 beats of a codeword arrive without a
gap once the engine has them. The slot is full, with its pass count and fail
flag, at the edge after its last beat reaches the pin registers, and the
reader can start on it in the same cycle. For a framing error the collector
reserves a free slot and marks it as zero without writing it.

The output buffer holds two slots of 512 words in four 256x64 RAMs,
interleaved by address mod 4, which uses all 1,024 words. Writes go first. The
reader reads a complete slot in order into a buffer of four words, and a zero
slot reads as 512 zero words with pass count 0 and fail set. The ``cd_``
outputs come from registers that load from the buffer whenever ``cd_valid`` is
low or ``cd_ready`` is high, so ``cd_ready`` only selects between holding and
loading them.

Register block
--------------

The register block serves the ``csr_`` port on ``reg_clk``. It holds CONFIG
and FLIP_TARGET, reads STATUS, and keeps four 32-bit statistics counters that
count every delivered codeword. From release 1.2 it also holds the failure
flag, which a counted failure sets and a STATUS read clears (see
`Failure flag`_). The register map is in the interface specification.

Crossings
---------

The configuration crosses to the core domain as held data qualified by a
toggle. A write of CONFIG or FLIP_TARGET marks the configuration as needed.
When no transfer is pending, the register domain copies both registers (26
bits) into a held register and inverts its request toggle. The core domain
synchronizes the toggle, and when it differs from its acknowledge bit it loads
the held data into its configuration register, which drives the ``cfg_`` pins
of the engines, and copies the toggle into the acknowledge bit. The register
domain synchronizes the acknowledge bit, and the transfer stops being pending
when the two are equal. A write during a pending transfer is sent when that
transfer completes.

The result of every delivered codeword crosses to the register domain in the
same way, as held data, a toggle and an acknowledge. It carries the pass count
and the fail flag only, and a pass count of 0 marks a framing error. A
codeword takes at least 512 cycles to deliver, far more than a handshake, so
one held result suffices. The register domain adds each received result to
its counters.

Each domain's synchronized reset crosses to the other through a synchronizer,
and the four engine idle flags cross one bit each. The section `Resets`_ gives
the behaviour of the handshakes when either domain is reset.


Memories
========

The memory list is generated by ``scripts/memlist.py`` from the LEF and
Liberty files of the installed ASAP7 platform and committed as
``flow/memories.json``. The product's new memory release withdraws the
256x128 shape, so the script leaves it out of the list, and it marks as usable
only the shapes whose words are at most 64 bits wide. The same script checks
that a netlist or layout uses only usable shapes from the list, and it finds
none other in either level. The original plan packed the received and decision
bits of a column into one 256x128 word. Each such word is now split into a
received RAM and a decision RAM of 256x64 with a shared address, so the
banking, the 5:1 multiplexer and the pipeline stages stay as they were.

.. list-table:: Memory macros
   :header-rows: 1
   :widths: 10 30 22 8 12

   * - level
     - use
     - macro
     - count
     - words used
   * - engine
     - received bits, banks 0 to 4
     - ``fakeram_256x64`` (1RW)
     - 5
     - 231 of 256
   * - engine
     - decision bits, banks 0 to 4
     - ``fakeram_256x64`` (1RW)
     - 5
     - 231 of 256
   * - engine
     - syndromes, one file per layer
     - ``fakeregfile_64x64`` (1R1W)
     - 4
     - 32 of 64
   * - top
     - staging buffer
     - ``fakeram_256x64`` (1RW)
     - 5
     - 1,152 of 1,280
   * - top
     - output buffer
     - ``fakeram_256x64`` (1RW)
     - 4
     - 1,024 of 1,024

That is 14 macros an engine and 65 in all. Every macro sits behind a wrapper
(``ldpc_ram_256x64``, ``ldpc_rf_64x64``). The register file of the kit is
simulated with the project's own model, which has the pins of its LEF.


Throughput and latency
======================

Pass and throughput
-------------------

A pass takes 580 cycles (see `Pass sequence`_), and six passes take 3,480
cycles. With the two cycles of the context switch, an engine finishes one
six-pass codeword every 3,482 cycles while its other context is loaded and
unloaded in the background. Four engines therefore deliver a codeword every
870.5 cycles, against the limit of 876, which is 4,096 bytes every 815.8 ns or
5.02 GB/s at 1,067 MHz, and every 725.4 ns or 5.65 GB/s at 1,200 MHz. The
interval holds for any ``rd_`` input that completes the load of each engine's
next codeword before that engine's current codeword stops. The six-pass
workload does so with ``rd_valid`` high in every cycle, and with ``rd_valid``
high at random in 90% of cycles (a codeword every 640 cycles). The
load bus carries 576 beats a codeword and the ``cd_`` stream 512, so at this
rate they are busy 66% and 59% of the time.

Codeword latency
----------------

The codeword latency is counted in ``core_clk`` cycles from the rising edge at
which the last ``rd_`` beat of a codeword is transferred to the rising edge at
which the first ``cd_`` beat of the same codeword is transferred. It is given
for an isolated codeword with *P* passes, which meets an idle block (every
engine idle, both output slots free), a configuration already taken,
``cd_ready`` held high, and no ``rd_`` beat of another codeword until its load
is complete (edge 582). The table counts the edges of the design as built
from the last ``rd_`` beat (edge 0). *S* is the edge that ends the C0 of
column 575 in the last pass.

.. list-table:: Latency of an isolated codeword
   :header-rows: 1
   :widths: 70 30

   * - step
     - edge
   * - last ``rd_`` beat transferred into the input registers
     - 0
   * - staging bank registers loaded with the last beat, slot complete
     - 1
   * - staging write of the last beat, first read of the slot in the bank
       registers
     - 2
   * - first read sampled by the staging RAM
     - 3
   * - word written into the prefetch buffer
     - 4
   * - load bus registers (``ld_valid``, ``ld_data``)
     - 5
   * - engine load buffer, written from the ``ld_`` pins
     - 6
   * - codeword RAM write of column 0 (column *c* at 7 + *c*)
     - 7
   * - codeword RAM write of column 575, context loaded
     - 582
   * - syndrome pass starts
     - 583
   * - C0 of column 0 of the syndrome pass ends, configuration taken
     - 584
   * - C0 of column 575 of pass *P* ends (*S*)
     - 580\ *P* + 579
   * - stop test in C6
     - *S* + 6
   * - first unload read sampled by the codeword RAM
     - *S* + 7
   * - unload buffer
     - *S* + 8
   * - ``ul_`` pin registers
     - *S* + 9
   * - collector pin registers
     - *S* + 10
   * - collector write register
     - *S* + 11
   * - output bank registers
     - *S* + 12
   * - output RAM write of word 0 (word *w* at *S* + 13 + *w*)
     - *S* + 13
   * - last beat (word 511) in the collector pin registers
     - *S* + 521
   * - slot full
     - *S* + 522
   * - first read of the slot in the output bank registers
     - *S* + 523
   * - first read sampled by the output RAM, word 511 written
     - *S* + 524
   * - word written into the output buffer
     - *S* + 525
   * - ``cd_`` output registers loaded
     - *S* + 526
   * - first ``cd_`` beat transferred
     - *S* + 527

An isolated codeword of *P* passes therefore takes 580\ *P* + 1,106 cycles
to its first ``cd_`` beat, and the last ``cd_`` beat follows 511 cycles later,
at 580\ *P* + 1,617 cycles. These are the latencies of the original
specification, and the change from the 256x128 macro to banked 256x64 macros
moved none of them, since the received and decision RAMs of a bank share
their address and enables and every pipeline stage stayed in place.

The first version of the collector took 5 cycles more. Its ``ul_ready``
window counted the grants of the last five cycles, two of which had already
arrived as beats, so ``ul_ready`` fell two beats early at the end of every
codeword and the last two beats came 4 cycles late. A full slot also reached
the reader through a register of its own, one cycle after the last beat. The
window now covers exactly the three cycles in flight, and the slot is full at
the edge after its last beat.

Measured latencies
------------------

The testbench measures the latencies at the ports. Its run ``passes``
decodes isolated codewords with the engines otherwise idle, among them one
codeword of the ``fail`` set at pass limits of 1 to 15 with a first
threshold and floor of 7 and a flip target of 65,535. Such thresholds flip
nothing, so each of these codewords takes exactly its pass limit. Every
isolated codeword of the run is judged, and the run fails unless its first
``cd_`` beat is transferred exactly 580\ *P* + 1,106 cycles and its last
exactly 580\ *P* + 1,617 cycles after its last ``rd_`` beat. The run prints
the largest latency difference between consecutive pass limits as
``FIGURE pass_cycles`` and the six-pass latency of a workload codeword at the
reset configuration, to the last ``cd_`` beat, as
``FIGURE codeword_latency_cycles``. Its run ``workload`` prints the mean
codeword interval of the sustained six-pass workload as
``FIGURE codeword_interval_cycles`` and fails if it is over the limit.

.. list-table:: Latencies measured by the testbench (runs e07 and t08, RTL and bench of commit a37a1e0)
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure
     - specified
     - measured
     - status
   * - pass (``pass_cycles``)
     - 580 (limit 584)
     - 580
     - met
   * - isolated codeword of 1 to 15 passes, to the first and the last
       ``cd_`` beat
     - 580\ *P* + 1,106 and 580\ *P* + 1,617
     - exactly as specified
     - met, judged by the run
   * - isolated six-pass codeword, last ``rd_`` beat to last ``cd_`` beat
       (``codeword_latency_cycles``)
     - 5,097
     - 5,097
     - met
   * - codeword interval, six-pass workload (``codeword_interval_cycles``)
     - 870.5 (limit 876)
     - 870.5
     - met

The latency note gives the measured figure of every pass count.


Clocks
======

``core_clk`` (937 ps, or 833 ps in grade 1200) clocks the engines, the
dispatcher and the collector.
``reg_clk`` (4.0 ns) clocks only the register block and its side of the
crossings. The two are asynchronous, and every path between them is one of the
crossings listed below. Both clocks run at 10 ns in the scan shift mode.

``core_clk`` enters at the middle of the south edge, climbs the vertical
channel between the two southern engines to the centre of the die and
branches along the central channel to the four engine clock pins and into the
two strips. Each engine has its own tree from its clock pin, which is at the
middle of its port edge, and the top's tree is balanced against the engine's
internal insertion delay. ``reg_clk`` enters at the south-west corner beside
the register block.

.. list-table:: Clock trees at the slow corner
   :header-rows: 1
   :widths: 34 22 22 22

   * - tree
     - mean insertion delay at the port registers (ps)
     - largest port register offset from that mean (ps)
     - run
   * - engine ``core_clk``
     - 179
     - 28.3
     - e09
   * - top ``core_clk``
     - 329
     - 23.9, the larger of both clocks
     - t11
   * - top ``reg_clk``
     - 319
     - 23.9, the larger of both clocks
     - t11

Sign-off allows each port register 5% of its clock's period from the mean
(46.9 ps on ``core_clk`` in grade 1067, 41.65 ps in grade 1200). The clock
skew is 39.4 ps in the engine (run e09) and 45.9 ps in the top (run t11). The
top's ``reg_clk`` tree starts behind nine delay buffers, which bring its
registers' mean to within 30 ps of the ``core_clk`` registers' mean, because
``scan_en`` is timed against both clocks in the shift mode.

Synchronizers
-------------

Every single bit that crosses between the domains ends in a two-stage
synchronizer (``ldpc_sync``) in the receiving domain, with the two flops placed
next to each other and no logic between them. The mean time between failures
of such a synchronizer grows exponentially with the time that its first stage
has to resolve, as given by equation 3.27 of *Synchronization in Sequential
Logic* (Sincronización de Lógica Secuencial), section Synchronizers
(Sincronizadores), and one full cycle of waiting gives a safe mean time
between failures for most systems. The kit states neither τ nor
*T*\ :sub:`0` for its flops, so the margin is given as resolution time. In
the core domain the first stage has about 777 ps (the period less the
uncertainty, a clock to output and a setup), or about 673 ps in grade 1200,
and in the register domain about 3.8 ns. The events are rare (a
configuration write, a delivered codeword at most every 512 cycles, a
reset), which keeps the failure rate far lower still.

Only single bits are synchronized. Multi-bit values cross as held data that is
stable from before its toggle changes until the receiver has taken it, and the
receiver loads it only once the synchronized toggle has changed, at least two
receiving cycles later. Every crossing path, including the asynchronous reset
inputs into their own synchronizers, is bounded to one ``core_clk`` period
(937 ps, or 833 ps in grade 1200) with a maximum delay that ignores clock
latency and has no hold check. This keeps each held value settled well before
it is used, and it keeps the order in which a domain's reset and the registers
it clears reach the other domain (see `Resets`_). No scan chain ends on the
first stage of a synchronizer.

.. list-table:: Crossings
   :header-rows: 1
   :widths: 30 15 55

   * - crossing
     - direction
     - form
   * - configuration (26 bits)
     - register to core
     - held data, request toggle, acknowledge back
   * - result of a delivered codeword (pass count and fail flag, 5 bits)
     - core to register
     - held data, toggle, acknowledge back
   * - synchronized core reset
     - core to register
     - level, two-stage synchronizer, never reset
   * - synchronized register reset
     - register to core
     - level, two-stage synchronizer, never reset
   * - engine idle flags (4 bits)
     - core to register
     - four independent levels from a register of the core domain, each
       through its own synchronizer


Resets
======

Each domain has its own asynchronous, active-low reset input (``core_rst_n``,
``reg_rst_n``). Each is synchronized in its own domain by two flops
(``ldpc_reset_sync``), and every other register resets synchronously from that
synchronized reset, because the scan flops of ASAP7 have no asynchronous
reset. The clocks must therefore run during a reset. The synchronized core
reset is registered once more in the top before it reaches the engines, which
register it again at their pin, so the engines enter and leave reset two
cycles after the rest of the core domain. Every clock gate opens while its
domain's reset is active, so gated registers reset too.

A domain is in reset while its synchronized reset is high, which begins at
the second rising edge of its clock after the reset input falls and ends at
the second rising edge after it rises (one edge later in either case when the
input changes within the setup window of an edge). While a domain is in reset
its ports accept nothing. ``rd_ready``, ``cd_valid``, ``cd_last``,
``cd_passes`` and ``cd_fail`` are low in every cycle in which the
synchronized core reset is high, and ``csr_ack`` in every cycle in which the
synchronized register reset is high, because each of them is gated by the
synchronized reset of its domain after its output register.

Minimum lengths
---------------

A reset must last at least 16 ``core_clk`` cycles for the core domain and at
least 4 ``reg_clk`` cycles for the register domain, with both clocks running.

- The engine registers, gated or not, take the core reset from the third edge
  after the synchronized reset rises (top register, engine pin register), so
  each of them sees as many reset edges as the synchronized reset lasts.
- The register domain must see every core reset, because it re-sends the
  configuration when the reset ends. It sees a level that lasts two
  ``reg_clk`` periods plus the crossing bound (8.9 ns), or 12.9 ns when its
  first stage resolves late. 16 cycles of ``core_clk`` are 15.0 ns, and
  the synchronized reset lasts at least 15 of them (14.1 ns). Grade 1200
  needs 8.8 and 12.8 ns, and its core reset must last 17 cycles, so that
  the synchronized reset lasts at least 16 (13.3 ns), see `Speed grades`_.
- The core domain sees a register reset within the crossing bound and three
  ``core_clk`` cycles (3.7 ns, or 3.3 ns in grade 1200), before the register
  domain's own handshake registers change one ``reg_clk`` cycle (4.0 ns) after
  its synchronized reset rises. Four ``reg_clk`` cycles cover the
  synchronizer, the clock gates and the counters.

Handshakes during a reset
-------------------------

While its peer is in reset, each domain clears its own handshake toggles and
pending flags, and its own reset clears them too. The register domain marks
the configuration as needed while either domain is in reset, so it sends its
current configuration once when both are out of reset, without waiting for a
write. A domain changes a toggle no earlier than one of its cycles after its
synchronized reset rises, and that reset reaches the peer over a path bounded
to one ``core_clk`` period of the grade, so the peer sees the reset no later
than the toggle and never takes the cleared toggle for an event.

After a core reset the core may take the held configuration once or twice
more before the register domain's re-sent configuration arrives. The held
data does not change in between, since the register domain sends again only
after it has seen the core reset end.

Reset of the core domain alone
------------------------------

Everything in the core domain returns to its reset state: the staging and
output slots, the order queue, both contexts of every engine and the core's
configuration register, which takes the reset values of CONFIG and
FLIP_TARGET until the re-sent configuration arrives. Codewords held in the
core are lost without a ``cd_`` delivery. A codeword being delivered on
``cd_`` is cut short without ``cd_last``. After the reset the dispatcher
starts a fresh codeword, so the rest of a codeword cut by the reset, up to
its ``rd_last``, is framed as a codeword of its own. It is a framing error
unless it is 576 beats with ``rd_last`` on the last. ``rd_ready`` stays low until the core has taken a configuration
sent after the reset, which takes at most 32 ``core_clk`` cycles from the end
of the reset while the register domain is out of reset. The register domain
keeps running. Its registers keep their values and STATUS shows the core
reset. The result of a codeword delivered in the last few cycles before the
reset may be missing from the counters, within the window that the interface
specification gives.

Reset of the register domain alone
----------------------------------

CONFIG and FLIP_TARGET return to their reset values and the counters to zero.
The core domain keeps decoding and delivering with its current configuration.
It drops the results of codewords delivered while it sees the register domain
in reset, so they are not counted. When the register reset ends, the register
domain sends the reset configuration once, and each engine applies it from
its next codeword on.

.. list-table:: Registers while the other domain is in reset
   :header-rows: 1
   :widths: 25 75

   * - register
     - reads, while the core domain is in reset
   * - ID
     - its constant
   * - CONFIG, FLIP_TARGET
     - their values, and writes are taken and sent after the core reset
       ends
   * - STATUS
     - 0x0000_0003 (core in reset, a transfer waiting, no engine idle),
       and from release 1.2 bit 2 from the failure flag, which the core
       reset leaves as it is
   * - CODEWORDS to PASSES
     - their values, unchanged

While the register domain is in reset no access is possible, and the core
domain's ports run as usual.


Port timing
===========

Each port of the top is registered next to its pin, so the part of the period
outside the block is given by its budget and the block keeps the rest. The
budgets follow the model of *Design Constraints* (设计约束), chapter 4,
sections 4.1.2 Input delay and 4.1.3 Output delay. For an input, the period is
the sum of the outside launch and logic (the input delay) and the inside logic
and setup. For an output it is the sum of the inside clock to output and logic
and the outside logic and setup (the output delay). Sign-off counts the
budgets from the mean clock arrival at the port registers, so the insertion
delay of the clock tree is not charged to the inside share, but the skew of
each port register from that mean is. The minimum input and output delays are
zero.

The mean is taken over the registers of the clock, with the clock gates and
the memories' clock pins left out, and the constraints count each budget
from the register whose arrival lies nearest it. The layout flow counts the
same registers but times them with the router's extraction, so its mean is
earlier than sign-off's by 2.7 to 3.0 ps on the top's ``core_clk``, 8.1 to
10.1 ps on its ``reg_clk`` and at most 0.4 ps in the engine, at the slow and
fast corners of runs e07 and t08 (record h01).

The table gives the budgets of grade 1067, and `Speed grades`_ gives those
of grade 1200.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 26 14 14 12 12 22

   * - ports
     - clock, period (ps)
     - outside (ps)
     - uncertainty (ps)
     - inside (ps)
     - inside path
   * - ``rd_valid``, ``rd_data``, ``rd_last``
     - ``core_clk``, 937
     - 375
     - 30
     - 532
     - pin to input register
   * - ``rd_ready``
     - ``core_clk``, 937
     - 375
     - 30
     - 532
     - register and reset gate to pin
   * - ``cd_valid``, ``cd_data``, ``cd_last``, ``cd_passes``, ``cd_fail``
     - ``core_clk``, 937
     - 515
     - 30
     - 392
     - register (and reset gate) to pin
   * - ``cd_ready``
     - ``core_clk``, 937
     - 515
     - 30
     - 392
     - pin to the gate of the output registers, the buffer read pointer and
       the result handshake
   * - ``csr_req``, ``csr_we``, ``csr_addr``, ``csr_wdata``
     - ``reg_clk``, 4,000
     - 2,000
     - 30
     - 1,970
     - pin, address decode, read multiplexer to the response registers
   * - ``csr_ack``, ``csr_rdata``
     - ``reg_clk``, 4,000
     - 2,000
     - 30
     - 1,970
     - register (and reset gate) to pin
   * - ``scan_in``, ``scan_out``, ``scan_en`` (shift)
     - either, 10,000
     - 2,000
     - 30
     - 7,970
     - pin to the first flop of a chain, last flop to pin, scan-enable tree

The worst setup path of the top runs from ``cd_ready`` to the result
handshake (+65.6 ps at the slow corner), and its worst hold path from the
dispatcher's bank address to a staging RAM (+15.0 ps at the fast corner),
both in run t11.

At the engine boundary every port except ``core_clk``, ``scan_en`` and
``ld_valid`` meets a register next to its pin on both sides, so each crossing
of the boundary is a single flop-to-flop wire. ``ld_valid`` reaches the load
buffer's word enables and count through logic, within the engine's half of the
period. Each side takes half of the period as its outside delay (468.5 ps in
grade 1067), which leaves each side 438.5 ps inside, the 30 ps of uncertainty
being counted on both sides. The longest wire is the unload bus from a western
engine to the collector, about 230 um. In the shift mode the engine's scan
ports and ``scan_en`` take half of the 10 ns period in the same way.

Flat timing
-----------

Each level is signed off on its own, the top with the engine's timing view in
each engine's place, so the paths through the engine boundary are also timed
flat. The routed netlists of both levels are linked into one, each of the four
engine copies takes the engine's parasitics, and the top's constraints of the
mode are read, while the engine's memories keep the engine's own derates. Both
modes are timed at the slow and the fast corner, for setup and hold at each,
at the periods of the top's constraints of the grade (937 ps and 4.0 ns in the
functional mode of grade 1067, 10 ns for both clocks in shift). The check
fails on a negative slack, a missing input or a report it cannot read, and it
must fail the shift constraints with ``core_clk`` at 500 ps, a bad input kept
in ``tests/cases/``.

The check also fails on any driver with a load that has no parasitics, and
on any engine port that joins cells on both sides and is missing from the
top's parasitics or from the engine's. A driver without parasitics is passed
only when it has no net, or its net, followed across the hierarchy, reaches
no cell input and no output port, and the report counts these by level.
They are the spare cells' outputs, the unused carry and sum outputs of a few
adders and the 18 unread input ports (``csr_addr[1:0]`` and
``csr_wdata[31:16]``), 1,211 drivers in release 1.2, 1,326 in release 2.1 and
688 in release 3.0, none of which has a routed wire. Copies of both levels'
parasitics with every 50th net removed must fail it.

.. list-table:: Flat timing, slack in ps (``make flat-timing`` on the layouts and sign-off runs e09 and t11)
   :header-rows: 1
   :widths: 14 8 10 12 56

   * - mode, corner
     - check
     - worst
     - worst across the boundary
     - path across the boundary
   * - functional, slow
     - setup
     - +37.7
     - +194.7
     - ``u_engine2/u_unload.ul_data[51]`` to ``scan_out[10]``
   * - functional, slow
     - hold
     - +39.7
     - +113.0
     - ``u_engine0/u_unload.ul_data[22]`` to ``u_collector.unload_data[22]``
   * - functional, fast
     - setup
     - +210.9
     - +444.1
     - ``u_engine3/u_sequencer.pass_limit[0]`` to ``scan_out[15]``
   * - functional, fast
     - hold
     - +14.2
     - +39.3
     - ``u_engine0/u_unload.ul_data[22]`` to ``u_collector.unload_data[22]``
   * - shift, slow
     - setup
     - +361.3
     - +7,349.0
     - ``scan_en`` to the scan enable of ``u_engine3/u_column.c3_decision[5]``
   * - shift, slow
     - hold
     - +39.7
     - +113.0
     - ``u_engine0/u_unload.ul_data[22]`` to ``u_collector.unload_data[22]``
   * - shift, fast
     - setup
     - +644.8
     - +7,597.7
     - ``scan_en`` to the scan enable of ``u_engine3/u_column.c4_aligned[33]``
   * - shift, fast
     - hold
     - +14.2
     - +39.3
     - ``u_engine0/u_unload.ul_data[22]`` to ``u_collector.unload_data[22]``

In the functional mode the worst setup path at the slow corner is an
engine's C1 shift computation (+37.7 ps flat, +44.8 ps in the engine's own
run e09), and the worst hold path at the fast corner lies inside an engine
(+14.2 ps, equal to the engine's own). In the shift mode the worst setup path
is the result acknowledge's crossing into the core domain, which keeps its
937 ps bound (+361.3 ps at the slow corner), and the worst hold paths are
those of the functional mode, since ``scan_en`` is not held in shift and the
functional paths stay timed there. The ``scan_en`` tree is the worst setup
path across the boundary in shift. The unload bus is the worst hold path
across the boundary in both modes. The figures of release 1.0 (layouts of
runs e07 and t08) were +70.3 and +14.2 ps in the functional mode and +282.2
and +14.2 ps in shift.


Scan
====

Scan is full. Every flop is a scan flop on a chain of one clock domain, at
most 1,000 flops long, and no chain ends on the first stage of a synchronizer.
Each engine has four chains of 674 flops, wired in the top to
``scan_in[4e+j]`` and ``scan_out[4e+j]`` for engine *e* and chain *j*. The top
has seven ``core_clk`` chains of 229 or 230 flops on bits 22 to 16 and one
``reg_clk`` chain of 239 flops on bit 23, counted on the routed top of run
t11. In release 1.2 the failure flag joins that chain, which then holds 240
flops (see `Failure flag`_). The
chains are stitched by the flow after placement, so the RTL ties the top's
scan outputs low. The spare flops (see `Spare cells`_) are added after the
stitching and are on no chain, and the scan check names each of them.

In the functional mode ``scan_en`` is held low by case analysis. In the shift
mode both clocks run at 10 ns from their ports and ``scan_en`` is a timed
input. It reaches every scan-enable pin and clock-gate test enable through
buffers only, never through a flop, so its tree is timed in that mode. The
chains' paths into and out of each engine are timed flat in both modes, and
the ``scan_en`` tree from the top's port into the engines in shift (see
`Flat timing`_).


Power
=====

The supplies are VDD and VSS. The engines route signals on M2 to M6 (M1 holds
only the cells' own pins), carry their grid on M1, M2, M5 and M6, and have
their supply pins on M6, which runs horizontally. The top routes signals on M2
to M7 and carries its main grid on M8 (horizontal) and M9 (vertical). Because
M8 runs parallel to the engines' M6 pins, the top joins each engine with
vertical M7 straps, each crossing an M6 pin of its net, at a pitch of
10.08 um for each net, within the limit of 20 um. The rest of M7 over the
engines carries vertical top wires.

The static IR-drop limit of 3% a rail is shared between the levels, since
their drops add. In releases 1.2 and 2.0 the engine has 2.0% of it and the
top 1.0%, and in releases 1.3, 2.1 and 3.0 0.65% and 2.35% (`Drop split by
release`_). The engine's own
analysis is fed at the 252 points of each net where the M7 straps cross its M6
pins, not along the whole pin, so the drop along M6 between joints is counted.
That drop is about 4.8 uV times the square of the joint pitch in um, which is
0.5 mV at 10.08 um.

.. list-table:: Static IR drop and power (estimates)
   :header-rows: 1
   :widths: 34 14 22 30

   * - figure
     - limit
     - measured
     - run
   * - engine drop, VDD / VSS
     - 2.0%
     - 0.90% / 0.86%
     - e09, whole run, no macro power added
   * - top drop, VDD / VSS, by the sign-off command, fed from bumps at a
       30 um pitch
     - 1.0%
     - 2.56% / 2.56%, at the one node of ``u_engine3`` and ``u_engine2``
     - t11, whole run by signoff 1.6d, no macro power added (t05 and t08
       read the same on the layouts of t04 and t08)
   * - top drop, VDD / VSS, the top flow's own estimate, each engine's
       current at its joints and the top's cells at their workload power
     - 1.0%
     - 0.49% / 0.67%, at the joints of ``u_engine2`` and at a clock leaf
       buffer of the east strip
     - estimate of ``make signoff`` with the power of run t11 and the
       engines' currents of run e09
   * - sum of both levels, VDD / VSS, by the sign-off command
     - 3%
     - 3.46% / 3.42%
     - e09, t11
   * - sum of both levels, VDD / VSS, with the top flow's estimate
     - 3%
     - 1.38% / 1.53%
     - e09 and the estimate
   * - 256x64 macro on the six-pass workload, typical corner
     - 3 mW
     - 3.010 mW and over
     - e09 (10 in the engine, lowest 3.018 mW), t11 (9 in the top, lowest
       3.010 mW)
   * - 64x64 macro on the six-pass workload, typical corner
     - 2 mW
     - 5.874 mW and over
     - e09
   * - engine power on the six-pass workload, typical corner
     -
     - 61.1 mW, of which 54.0 mW in the macros
     - e09
   * - block power on the six-pass workload, typical corner, each engine
       counted at its 61 mW
     -
     - 276.4 mW
     - t11

Every figure in the table rests on the typical-only macro models and is an
estimate. The sums add the two levels' unrounded worst drops on each rail. The
requirements assume 3 mW for each 256x64 macro and 2 mW for each 64x64
macro. On the workload the kit's Liberty gives a 256x64 about 2.88 mW of
internal power, 0.13 mW of leakage and up to 0.06 mW for its outputs, and a
64x64 5.87 mW, so no macro lies below the assumption. Power added to a
macro kind for the drop analysis is kept by configuration, as the
``[power] macro_mw`` setting of each configuration's own table, which the
scripts that write the feed points generate. Releases 1.2 and 2.0 take a
committed table of the project, each entry with its reason, which is empty,
since runs e09 and t11 need no addition. A configuration whose memories
draw less, such as one whose memory clocks are gated, takes its additions
from a sign-off run of its own: each macro kind gets exactly what its
lowest instance in that run lacks of the assumption, rounded up to a
microwatt. After the whole runs, a check holds the lowest instance of each
macro kind, with its addition, to the assumption, and holds the addition
to the one that the table's source gives.

The sign-off command joins each engine's whole current (87 mA a rail) to the
middles of its 18 M6 pins through one node. It therefore counts again the
drop along M6 from there to the nearest joints, 9 to 16 mV, which the
engine's own analysis already holds, and draws nearly all the current
through two joint columns of each engine. Only the four engine nodes exceed
1.0% in its map, while the top's own cells reach 0.34% on VDD and 0.55% on
VSS (run t11). The top flow's estimate solves the same grid and sources with each
joint's current from the engine's own analysis. In releases 1.2 and 2.0 the
top's IR drop stays open, listed as a fault of the command.

Drop split by release
---------------------

The split of 2.0% and 1.0% was set before the first layout, from the
engine's power at 1,067 MHz. Memory clock gating cut the engine's power
from 68.6 mW to 29.6 mW and its drop to about a quarter of its share, so
releases 2.1 and 3.0 take a split derived from the gated engine: 0.65% in
the engine and 2.35% at the top, still 3.0% in all. The engine's share
leaves it 0.14% above its measured 0.51%, and the top's 0.17% above the
command's highest reading at its engine nodes, 2.18%. Release 1.3, the
gated design at grade 1067, takes the same split. Releases 1.2 and 2.0
keep 2.0% and 1.0%, because their levels' readings by the command add up to
more than 3%.

.. list-table:: Drop split and readings by the sign-off command, VDD / VSS (estimates)
   :header-rows: 1
   :widths: 16 16 20 16 20 12

   * - release
     - engine share
     - engine reading
     - top share
     - top reading
     - sum
   * - 1.2
     - 2.0%
     - 0.90% / 0.86% (e09)
     - 1.0%
     - 2.56% / 2.56% (t14)
     - 3.46% / 3.42%
   * - 1.3
     - 0.65%
     - 0.46% / 0.44% (e34)
     - 2.35%
     - 2.07% / 2.08% (t48)
     - 2.53% / 2.51%
   * - 2.0
     - 2.0%
     - 1.01% / 0.96% (e13)
     - 1.0%
     - 2.87% / 2.88% (t17)
     - 3.88% / 3.84%
   * - 2.1
     - 0.65%
     - 0.51% / 0.49% (e35)
     - 2.35%
     - 2.18% / 2.18% (t49)
     - 2.69% / 2.67%
   * - 3.0
     - 0.65%
     - 0.51% / 0.49% (e35)
     - 2.35%
     - 2.14% / 1.91% (t50)
     - 2.65% / 2.39%

The command's top reading follows the engine's power, about 0.042% a
milliwatt in every top so far, and does not measure the top's grid at the
joints. Two checks of the project therefore stand beside it in releases
1.3, 2.1 and 3.0. The top flow's estimate (``make ir-top-grade``) is judged
on each rail against the top's share and, joint by joint with the engine's
highest drop added, against 3%. A second check fails unless the engine run
that each top's ``levels`` check reads was judged against the engine share of
the same release, and the two shares add up to at most 3.0%. The engine is
therefore signed off first and each top after it. The engine flow's own
drop estimate, taken with the timer's vectorless activity, keeps its bound
of 2.0% as a stage check in every release, since that activity overstates
the workload's (1.17% against the sign-off run's 0.51% in release 2.1).

Decoupling capacitance
----------------------

A stage before detailed routing fills the free row space of both levels with
the kit's decap cells (DECAPx10, x6, x4, x2 and x1), each gap with the
largest cells that fit, in the flavour of its neighbour. The gaps within
4 um of the busiest logic and of the RAMs' sides, where their supply pins
end, are filled first: in the engine the column datapath with its rotators
and the histogram, at the top the dispatcher and the collector. What remains
of a gap, under four sites, takes plain filler in the final stage.

The kit's Liberty files hold no decap cell, so the sign-off power counts no
decap leakage. Each cell's supply capacitance and leakage are simulated
from the kit's extracted netlists and device models by
``scripts/decap_figures.py`` into ``flow/decap_cells.tsv``, and
``make decap-summary`` adds them up for each layout. The capacitance is the
small-signal capacitance from VDD to VSS at 0.7 V and 1 MHz with the typical
models at 25 C, and the leakage is the static current returned through VSS
times the supply at each Liberty corner's supply and temperature. Both
transistors of a decap are on with no drain-source voltage, so no
subthreshold current flows, and the leakage is the gate tunnelling that the
models hold (gate to channel, source and drain, not to body): about 1.6 pW
for a DECAPx1 at the typical corner. Each cell's schematic netlist is
simulated as well, and its leakage must agree with the extracted netlist's
to 0.1%. The figures below are estimates that rest on those models.

.. list-table:: Decap cells as routed (runs e09 and t10)
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - engine
     - top, its own cells
     - chip, with four engines
   * - decap cells
     - 8,778
     - 77,636
     - 112,748
   * - area
     - 1,498 um\ :sup:`2`
     - 23,426 um\ :sup:`2`
     - 29,418 um\ :sup:`2`
   * - share of the decap area beside the busiest logic or the RAMs
     - 98%
     - 35%
     -
   * - supply capacitance
     - 23.1 pF
     - 389.4 pF
     - 481.9 pF
   * - leakage, typical / slow / fast corner
     - 72.5 / 86.6 / 85.6 nW
     - 1.21 / 1.44 / 1.42 uW
     - 1.50 / 1.79 / 1.77 uW

The leakage adds about 1.5 uW to the block's workload power at the typical
corner, under 0.001% of it. No decap cell failed a sign-off check: the
whole runs' drc and lvs checks pass with them in both levels.


Floorplan
=========

Engine outline
--------------

Engine utilization is the standard-cell area (taps, buffers and clock tree
included, fill and decap not) over the core area outside the macros and their
keep-out halos of 1 um. The floorplan script sets the outline from the cell
area of the engine's synthesis after the swap to scan flops (1,859.8 um\ :sup:`2`).
It adds 5% for placement and 11% for the clock tree and hold repair, the
growth measured in run e02, and then the port buffers and taps
(110.1 um\ :sup:`2`), so that 2,277.7 um\ :sup:`2` of cells need about
4,067 um\ :sup:`2` of placeable area at 56%. With the macros and halos this
gives the widest outline that the aspect limit of 1.5 allows, which gives the
ports the longest edge, on a core height of whole rows. The core is 140.508 by
93.690 um inside a die of 141.372 by 94.770 um (aspect 1.492), and the macros
cover 60% of the core. The routed engine reads 56.3% (2,291.5 um\ :sup:`2` of
cells over the 4,067.7 um\ :sup:`2` outside the macros and halos) and the
placed engine 51.3% (run e09). The spare and tie cells, which the outline was
not sized for, add 35.6 um\ :sup:`2` and are left out of these figures. With
them the routed engine reads 57.2% and the placed one 52.2%.

All engine ports are on the south edge in R0, with the load, configuration,
status and scan ports in the west half of the gap between the southern
corners, the unload port in the east half and the clock pin in the middle. The
five RAM pairs go in bank order round the die: one in the south-west corner,
three along the north edge and one in the south-east corner. In each pair the
received RAM (MY) and the decision RAM (R0) face a shared channel with their
pins. The channel is sized from its escapes, which leave through its open end
on 75% of the vertical M3 and M5 tracks, or from the room at 60% density for
the cells wired to its pins, a tie cell for each constant pin and five hold
buffers on each timed input, whichever is wider. For a RAM pair (268 escapes)
the escapes need 7.35 um, and the channel is 7.392 um. The channel holds the
pair's bank-local cells. The four register files sit as one group in the
middle above the ports, in two pairs with channels of 6.720 and 6.768 um, set
by their cells, below a band that carries half of their escapes on M4 and M6.
The trial placement showed no global-routing overflow and a highest local
density of 66.7% in a 10 um window against the limit of 70% (run e01).

Top outline
-----------

The top is 2:1. The four engines form a 2 by 2 array: ``u_engine0``
(north-west) and ``u_engine2`` (north-east) in R0 with their ports facing
south, ``u_engine1`` and ``u_engine3`` mirrored about the x axis (MX) with
their ports facing north, so that all four open onto the central horizontal
channel. The height is two engine heights, the central channel of 12 um and an
edge gap of 5 um above and below, rounded up to two rows, and the width is
twice the height, which gives 423.36 by 211.68 um. Three vertical channels of
12 um separate the west strip, the two engine columns and the east strip, and
the strips take the rest of the width, 52.308 um each. As placed, the channels
are 11.964 to 12.000 um wide after the engines are snapped to the routing
tracks.

The west strip holds the staging RAMs north and south of the channel's mouth,
the dispatcher beside the ``rd_`` pins, and the register block in the
south-west corner next to the ``csr_``, ``reg_clk``, ``reg_rst_n`` and scan
pins. The east strip holds the output RAMs and the collector beside the
``cd_`` pins. ``core_clk`` enters at the middle of the south edge with
``core_rst_n`` beside it. The central channel carries the load bus eastward to
the engines and the unloads eastward to the collector. Ready signals, engine
status and the configuration run in it too. At the east end it carries four
unload buses of 71 wires with their ready signals, about 66% of its 437 M4 and
M6 tracks.

The outline, utilization, channels, pin sides, macro orientation and halos,
routing layers, SLVT share (at most 32% of instances) and scan chains are
measured by the project's own scripts, because the sign-off command counts the
bounding box and the registers of one level only.

Spare cells
-----------

Both levels carry spare cells from which a metal-only change can build small
next-state and decode logic. They stand in clusters, and every cluster holds
each kind below. The kit has no multiplexer cell, so an AO22 with the
cluster's inverter on its select serves as the 2:1 multiplexer.

.. list-table:: Cells of a spare cluster
   :header-rows: 1
   :widths: 30 40 15 15

   * - kind
     - cell
     - engine
     - top
   * - inverter
     - ``INVx1_ASAP7_75t_R``
     - 2
     - 1
   * - NAND2, NOR2
     - ``NAND2x1_ASAP7_75t_R``, ``NOR2x1_ASAP7_75t_R``
     - 2 each
     - 1 each
   * - AOI21, OAI21
     - ``AOI21x1_ASAP7_75t_R``, ``OAI21x1_ASAP7_75t_R``
     - 1 each
     - 1 each
   * - AOI22, OAI22
     - ``AOI22x1_ASAP7_75t_R``, ``OAI22x1_ASAP7_75t_R``
     - 1 each
     - none
   * - XOR2, XNOR2
     - ``XOR2x1_ASAP7_75t_R``, ``XNOR2x1_ASAP7_75t_R``
     - 1 each
     - XOR2 only
   * - 2:1 multiplexer
     - ``AO22x1_ASAP7_75t_R``
     - 1
     - 1
   * - buffer
     - ``BUFx2_ASAP7_75t_R``
     - 1
     - 1
   * - scan flop, as on the chains
     - ``SDFHx1_ASAP7_75t_R``
     - 2
     - 1

The clusters are added by a stage of their own after global placement, from
the committed cluster definition ``flow/spares.json``. The stage legalizes
the placement and then sites the clusters on a 4 um grid. At the top, three
named clusters go first, each on the site that reaches most of its logic:
``dispatch`` among the dispatcher and the staging buffer, ``collect`` among
the collector, and ``registers`` among the register block and its crossing.
The collector's cells lie in two groups, its unload capture registers in the
east half of the central channel and its output side beside the output
RAMs, and ``collect`` lands in the first (run t11), while four numbered
clusters stand beside the output RAMs. Further clusters are then added one at a time, each
on the site that reaches the most logic cells not yet within 22 um of a
cluster, until every logic cell is, and a cluster whose cells the others
already reach is dropped. Logic cells are the instances of the level's
synthesized netlist, so port buffers, repair buffers and clock trees need no
spares of their own. A site is left out where the cluster's area would take a
10 um window of the placement over 68%, which keeps the placed level under
the floorplan's local density limit of 70%. Detailed placement then
legalizes each cluster beside its site.

Every input of a spare gate is tied low by a tie cell of its own cluster
(``spare_<cluster>_tie_<n>``, at most 16 inputs each), and every output is
left open. Spares and tie cells are marked dont_touch, so that repair and
the clock tree keep them. A change takes a spare's inputs off its tie net
and wires its output in metal.

The spare flops hang on the clock tree of their domain, with D, SE and SI
tied low and QN open. A flop taken into use then needs no edit of the clock
tree, which a metal-only change could not rebalance. The cost is a clock pin
on the tree for each spare flop, 30 in the engine, which raises the engine's
clock power on the workload from 1.562 to 1.582 mW (runs e07 and e09). Each
cluster's flops take the clock of most registers within 22 um of its site,
so the top's clusters in the register block's corner hold ``reg_clk`` flops
and the others ``core_clk`` flops. Spare flops are on no scan chain. A spare
flop that a change puts to use stays off the chains unless the change also
rewires a chain.

.. list-table:: Spare cells as routed (runs e09 and t10)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - engine
     - top
   * - clusters
     - 15
     - 22 (3 named)
   * - spare cells, tie cells
     - 240, 45
     - 198, 44
   * - spare cells over the other placed cells (taps, fill and decap aside)
     - 1.65%
     - 2.27%
   * - spare flops, on ``core_clk`` / ``reg_clk``
     - 30 / 0
     - 18 / 4
   * - farthest logic cell from a complete cluster (limit 25 um)
     - 22.4 um
     - 22.4 um
   * - utilization without / with spares and ties
     - 56.3% / 57.2% of the area outside the macros
     - 6.1% / 6.2% of the rows

The top's logic lies in narrow strips, the central channel among them, that
run the width of the die, so 22 clusters of the smallest complete set are
needed to bring every logic cell within 25 um, which is 2.27% of its
placed cells against the aim of about 1.5%. ``runs/spares/ldpc_engine.csv``
and ``runs/spares/ldpc_top.csv`` list every spare and tie cell with its cell,
cluster, location and orientation. They are written by
``scripts/check_spares.py list`` from the routed layouts, and
``make check-spares`` fails when a layout no longer matches its list, when a
cluster is incomplete or missing, when a spare input is not tied by its own
cluster or a spare output is used, when a spare flop's clock is not its
domain's, or when a logic cell lies more than 25 um from a complete cluster.
On the layout of a metal-only change, both this check and the scan shift
read the change's netlist patch. They accept exactly the spares that the
patch connects, each on the nets and in the chain place that the patch
names, and fail any other spare that is connected or chained.


Metal-only changes
==================

A change after the freeze can be made in the metal layers alone, from the
spare cells. The frozen design's RTL, bench, constraints, flow and sign-off
configuration then stay as they are, so that make rebuilds its routed
database, and the change is a scripted stage on that database. Each change
has a folder in ``eco/`` with its RTL and bench patches (``*.patch``, unified
diffs against the frozen sources) and its netlist patch (``netlist.eco``),
and a sign-off configuration of its own with the same limits. Release 1.2 is
such a change of the top, ``eco/failure_flag``. The engine does not change.

.. list-table:: Steps of a metal-only change of the top
   :header-rows: 1
   :widths: 25 75

   * - target or stage
     - what it does
   * - ``make eco-source``
     - copies ``rtl/`` and ``tb/`` to ``build/ldpc_top_eco/source``, applies
       the patches there, which must apply exactly, and writes a design file
       that names the copies
   * - ``make eco-synth``
     - synthesizes the patched RTL as the top's. The result is the
       reference of the equivalence proof only, and none of its cells enters
       the layout.
   * - ``eco_connect``
     - reads the rebuilt routed top of release 1.1 and applies the netlist
       patch. Each tapped net must be driven by the pin that the patch
       names, each spare input must come off its tie, each spare output must
       be open, and every net that the patch touches keeps one driver and a
       load. A net that loses a pin loses its wires. A net that only gains
       pins keeps them.
   * - ``eco_route``
     - routes the touched nets incrementally on M2 to M5. Every other net
       keeps its wiring, and the cells, fill and decap stay in place.
   * - ``final`` (``eco_finish.tcl``)
     - writes the database, DEF, netlist and parasitics, and reports the
       new paths at both corners
   * - ``make eco-layout``
     - runs the above, the GDS, the pictures and
       ``scripts/eco_changes.py``, which lists the cells, the nets and the
       masks that changed against release 1.1

The netlist patch is written by hand against the release 1.1 netlist and
names every existing net that it taps together with that net's driver, so
that a rebuilt database whose names moved stops the first stage. Copying the
cones of the patched synthesis instead would add cells, because the
synthesis draws on cells that the clusters lack. A line of the patch is one
of the following, and ``#`` starts a comment.

.. list-table:: Lines of a netlist patch
   :header-rows: 1
   :widths: 35 65

   * - line
     - meaning
   * - ``tap NET CELL/PIN``
     - an existing net, which must be driven by that pin
   * - ``net NET``
     - a new net
   * - ``connect CELL/PIN NET``
     - the pin leaves the net that it is on and joins NET

``signoff/ldpc_top_eco.toml`` signs off the changed top. It includes the
top's locked limits and power table, names the patched design file and the
patched synthesis, and has a [frozen] table whose start is the rebuilt
release 1.1 top. The frozen table keeps the base layers, the placement, the
clock tree, the ports, the pin shapes and order and the outline, and the
layers V5 to V9 and M6 to M9. Its own goals hold the cells added, removed,
moved and resized at 0. The scan shift and the spare check read the netlist
patch on the changed layout (see `Spare cells`_).

Failure flag
------------

The failure flag of release 1.2 (STATUS bit 2, see the interface
specification) is built from six spares of the ``registers`` cluster and of
cluster c16 beside it, on ``reg_clk``. The flag flop keeps the source
polarity, so its QN is the flag's complement.

.. list-table:: Spares of the failure flag
   :header-rows: 1
   :widths: 28 32 40

   * - spare
     - output
     - inputs
   * - ``spare_c16_nor2_0``
     - ``failure_event``, a codeword counted with ``cd_fail`` set
     - ``_01812_`` (``result_valid`` inverted), ``net1849``
       (``result_fail`` inverted)
   * - ``spare_registers_flop_0``
     - ``failure_seen_n``
     - D ``failure_seen_next``, SE ``net1755`` (``scan_en`` tree), SI
       ``_00008_`` (``csr_rdata[7]``'s register)
   * - ``spare_registers_inverter_0``
     - ``failure_seen``
     - ``failure_seen_n``
   * - ``spare_registers_aoi21_0``
     - ``failure_hold_n``
     - ``failure_seen`` and ``_03133_`` (no STATUS read), or
       ``failure_event``
   * - ``spare_registers_nor2_0``
     - ``failure_seen_next``
     - ``net436`` (register reset), ``failure_hold_n``
   * - ``spare_c16_mux2_0``
     - ``csr_rdata_2_term``, the term ``_03156_`` masked while a STATUS
       read sees the flag
     - ``_03156_`` with ``_03133_`` or with ``failure_seen_n``

``csr_rdata_2_term`` replaces ``_03156_`` at the NAND2 ``_06219_`` that
gives ``csr_rdata[2]``'s next value, so a STATUS read returns the flag
through the existing port register. The flag joins the ``reg_clk`` chain on
``scan_in[23]`` between ``csr_rdata[7]`` and ``csr_rdata[8]``, whose scan
input moves to ``failure_seen_n``.


Speed grades
============

The block is built in two speed grades, which differ in the period of
``core_clk`` alone. Grade 1067 (releases 1.0 to 1.3) runs ``core_clk`` at
1,067 MHz (937 ps), half the 2,133 MT/s NAND bus rate. Grade 1200 (releases
2.0, 2.1 and 3.0) runs it at 1,200 MHz (833 ps), half the 2,400 MT/s rate of
the next interface generation. Grade 1200 has the function of release 1.2,
the failure flag included, and the same ports, pin sides, outlines, memory
macros and routing layers. Every latency of this specification is counted in
``core_clk`` cycles and holds in both grades. ``reg_clk`` keeps its 4.0 ns,
and both clocks shift at 10 ns in both grades. Elsewhere in this
specification a figure that depends on the period is of grade 1067 unless
grade 1200 is named, and this section gives those of grade 1200.

Budgets
-------

The outside delays of the ports keep the requirements' figures in
picoseconds, because the wires to the sequencer and the buffer manager and
the logic at their far ends do not shrink with the period. The inside
shares therefore carry the whole reduction of 104 ps.

.. list-table:: Budgets of both grades in ps
   :header-rows: 1
   :widths: 56 22 22

   * - budget
     - grade 1067
     - grade 1200
   * - ``core_clk`` period
     - 937
     - 833
   * - flop to flop at the slow corner, after 30 ps of setup uncertainty
     - 907
     - 803
   * - ``rd_`` ports, outside / inside
     - 375 / 532
     - 375 / 428
   * - ``cd_`` ports, outside / inside
     - 515 / 392
     - 515 / 288
   * - ``csr_`` ports, outside / inside
     - 2,000 / 1,970
     - 2,000 / 1,970
   * - bound on every crossing between the clocks and from the reset
       inputs, one ``core_clk`` period, in both modes
     - 937
     - 833
   * - engine boundary, each side, outside / inside (half the period)
     - 468.5 / 438.5
     - 416.5 / 386.5
   * - the top's ``core_clk`` scan ports (bits 22 to 0) in the functional
       mode, a fifth of the period
     - 187.4
     - 166.6
   * - ``scan_in[23]`` and ``scan_out[23]`` in the functional mode, a fifth
       of the ``reg_clk`` period
     - 800
     - 800
   * - largest offset of a port register from the mean clock arrival, 5% of
       the period
     - 46.9
     - 41.65
   * - both clocks in the shift mode, and the scan ports there
     - 10,000 and 2,000
     - 10,000 and 2,000

``sdc/grade_1200.tcl`` sets the period of grade 1200 in one place.
``sdc/ldpc_engine_1200_func.sdc`` and ``sdc/ldpc_top_1200.sdc`` take from it
the clock period, the half-period budgets of the engine boundary, the scan
budgets and the crossing bound. The engine's shift mode reads
``sdc/ldpc_engine_shift.sdc`` in both grades, since shift runs at 10 ns in
both.

Figures that follow from the period
-----------------------------------

.. list-table:: Figures of both grades that follow from the period
   :header-rows: 1
   :widths: 52 24 24

   * - figure
     - grade 1067
     - grade 1200
   * - resolution time of a synchronizer's first stage in the core domain
       (the period less the uncertainty, a clock to output and a setup)
     - about 777 ps
     - about 673 ps
   * - the same in the register domain
     - about 3.8 ns
     - about 3.8 ns
   * - a register reset's start or end seen by the core domain, within the
       crossing bound and three ``core_clk`` cycles. This is before the
       register domain's handshake registers change, one ``reg_clk`` cycle
       (4.0 ns) after its reset rises, and it is the window of four
       ``core_clk`` cycles after which a codeword delivered after the reset
       is counted (interface specification, section Reset of the register
       domain alone)
     - 3.748 ns
     - 3.332 ns
   * - shortest core reset, 16 ``core_clk`` cycles in grade 1067 and
       17 in grade 1200
     - 15.0 ns
     - 14.2 ns
   * - the same after the synchronizer, one cycle less at worst
     - 14.1 ns
     - 13.3 ns
   * - core reset that the register domain needs to see, two ``reg_clk``
       periods and the crossing bound, or three periods when its first stage
       resolves late
     - 8.9 or 12.9 ns
     - 8.8 or 12.8 ns
   * - ``rd_ready`` after a core reset, at most 32 ``core_clk`` cycles
     - 30.0 ns
     - 26.7 ns
   * - six-pass codeword interval of 870.5 cycles
     - 815.8 ns, 5.02 GB/s
     - 725.4 ns, 5.65 GB/s
   * - codeword interval at the limit of 876 cycles
     - 4.99 GB/s
     - 5.61 GB/s

The crossing bound is one period of the grade rather than a fixed figure,
because two rules of this specification hold only while it is at most one
``core_clk`` period. A domain changes a handshake toggle no earlier than one
of its cycles after its synchronized reset rises, and its reset reaches the
peer within the bound, so the peer sees the reset no later than the toggle
(see `Handshakes during a reset`_). Left at 937 ps in grade 1200, the bound
would let a cleared result toggle reach the register domain up to 104 ps
before the core reset does. The held result would then be counted twice,
and a failed codeword would set the failure flag twice. The window after a
register reset ends is the bound and three ``core_clk`` cycles, which equals
the four cycles of the interface specification only under the same rule.
With a bound of 937 ps it would be 3.436 ns against 3.332 ns.

The first stage of a core-domain synchronizer has 104 ps less to resolve in
grade 1200, and still waits a full cycle less the uncertainty, a clock to
output and a setup (see `Synchronizers`_). The mean time between failures
falls both with the shorter resolution time and with the faster clock. The
kit states neither τ nor *T*\ :sub:`0` for its flops, so no failure rate is
given for either grade.

The synchronized core reset, which the register domain reads, can be one
cycle shorter than the reset input, when the input falls inside the setup
window of an edge and rises outside it. A core reset of 16 cycles then
reaches the register domain as 15 cycles. In grade 1067 that is 14.1 ns,
over the 12.9 ns that the register domain needs when its own first stage
resolves late. In grade 1200 it is 12.5 ns, under the 12.8 ns needed, so
the register domain could miss the core reset when both synchronizers
resolve late together, and would then not send the configuration again.
A core reset in grade 1200 must therefore last at least 17 ``core_clk``
cycles (14.2 ns), which reaches the register domain as 16 cycles (13.3 ns).
The other rules of `Resets`_ are counted in cycles and hold as they stand. The bench judges every window in cycles at its grade's
period.

Stage timing at 833 ps
----------------------

A path whose delays stay as they are loses exactly the change of period
from its setup slack, 104 ps, and keeps its hold slack. The table applies
this to the worst setup slacks of grade 1067 at the slow corner, so it shows
how much the layout of grade 1200 must recover, and where. Its last column
is derived from the runs named and is not a measurement at 833 ps. Figures
of paths that start or end at a memory macro rest on the macros'
typical-only views and are estimates. The measured slacks of grade 1200 are
given in the project's README, section Targets and results, and in the run
records of the grade's whole runs.

.. list-table:: Setup slack at the slow corner in ps, grade 1067 and derived for 833 ps
   :header-rows: 1
   :widths: 54 26 20

   * - path
     - at 937 ps (run)
     - at 833 ps
   * - C0, register-file read addresses, an estimate
     - +105.5 (e04)
     - +1.5
   * - C1, shifts of the second ``ldpc_matrix``
     - +75.9 (e04)
     - −28.1
   * - C1, the same path in the engine's sign-off layout
     - +44.8 (e09)
     - −59.2
   * - C1, received and decision words after the bank multiplexers, an
       estimate
     - +166.3 (e04)
     - +62.3
   * - C2, forward rotations
     - +156.1 (e04)
     - +52.1
   * - C3, updated aligned syndrome words
     - +117.4 (e04)
     - +13.4
   * - C4, first half of the population counts
     - +99.8 (e04)
     - −4.2
   * - C4, reverse rotations
     - +188.9 (e04)
     - +84.9
   * - C5, AND of the zero flags
     - +119.2 (e04)
     - +15.2
   * - C5, second half of the population counts
     - +185.0 (e04)
     - +81.0
   * - C6, pass counts
     - +168.4 (e04)
     - +64.4
   * - C7, threshold register
     - +101.3 (e04)
     - −2.7
   * - load and unload, load buffer count and context states
     - +108.3 (e04)
     - +4.3
   * - top, ``cd_ready`` to the result handshake
     - +65.6 (t11)
     - −38.4
   * - top, ``cd_`` outputs, register to pin
     - about +112 (t14 views)
     - about +8
   * - flat, functional mode, worst (an engine's C1 shifts)
     - +37.7 (e09, t11)
     - −66.3
   * - flat, functional mode, worst across the engine boundary
     - +194.7 (e09, t11)
     - +90.7
   * - flat, shift mode, the result acknowledge's crossing, bounded to one
       period
     - +361.3 (e09, t11)
     - +257.3

The ``cd_`` outputs' figure is their inside share of 392 ps less the flat
clock to output of their worst port (596.9 ps from the clock pin), counted
from the arrival of the budgets' reference flop (316.9 ps), both at the slow
corner in the integration notes, section Port timing. The flat figures are
those of ``make flat-timing`` on the layouts of runs e09 and t11 (see
`Flat timing`_).

Timing closure of grade 1200
----------------------------

Grade 1200 keeps the outlines of release 1.x. Its floorplan fixes the die and
core at release 1.x's figures (engine die 141.372 by 94.770 um, core 140.508
by 93.690 um, top 423.36 by 211.68 um) rather than deriving them from the
grade's synthesis as grade 1067 does (see `Engine outline`_), because a
fraction of a percent more cell area would add a row or a column and break the
engine's area limit of 13,398 um\ :sup:`2`. The engine's utilization of 56%
within one point then leaves about 27 um\ :sup:`2` of routed cells over
release 1.1 (57.0% of the 4,067.7 um\ :sup:`2` outside the macros and halos
against 2,291.5 um\ :sup:`2`) and about 6 um\ :sup:`2` at placement, where the
target is divided by the routing growth of 1.11 (51.45% at most against
51.3%). The grade's synthesis must therefore give no more cell area than
release 1.x's. The levers that cost no area come first, in this order, and
each is judged at placement or global routing before detailed routing:

#. Clock skew. No skew is left against a critical stage, and useful skew is
   taken where the next stage has slack, as at the C1 shift registers,
   whose next stage C2 keeps about +52 ps at 833 ps. Every register moved
   has its hold checked at the fast corner, and the registers at ports stay
   within 41.65 ps of the mean arrival.
#. Threshold voltage. The cells of failing cones move to LVT and then SLVT,
   which have the footprints of the RVT cells in this kit, within the SLVT
   limit of 32% of instances, and the leakage is recorded.
#. Placement. The C1 shift cone (column counters, second ``ldpc_matrix``,
   shift registers) is kept together.
#. Sizing and buffering, within the area left, of the engine boundary wires
   and of the ``cd_`` outputs.

The ``cd_ready`` cone (the gate of the output registers, the buffer read
pointer and the result handshake) already lies beside the ``cd_`` pins at
the east edge, so placement gains it nothing. Its inside path of 326 ps
must lose 12% (38.4 ps), by threshold voltage on the cone and by clock
offsets of its registers within the 41.65 ps allowed at ports, and the
``cd_`` outputs are judged in the same run. Hold does not depend on the
period, but useful skew and faster cells move it, so hold at the fast corner
is closed in every run.

``rtl/`` stays as frozen. A path whose cause lies in the RTL, and which three
layout attempts founded on its timing report cannot close, gets a change
that keeps every cycle as it is, as a patch of the grade's own applied to
the grade's source copy after the patches of ``eco/failure_flag``, with the
report as its reason. Release 1.2 and its metal-only change are then still
built from the same checkout, and the netlist patch of the change still
finds the nets of the release 1.1 netlist.

Dynamic power grows with the clock, by 12.5% at the same activity a cycle,
and the faster cells add leakage. The power and IR-drop figures of `Power`_
are of grade 1067. The IR analyses of grade 1200 are made at its own
workload power, the engine's against 2.0% and the top flow's estimate
against 1.0%, and the sign-off command's reading at the top stays open for
the cause given there. Release 2.1 takes the split of `Drop split by
release`_.

Sources and builds of grade 1200
--------------------------------

Grade 1200 is built from the sources of release 1.2. A copy of ``rtl/`` and
``tb/`` is made in ``build/ldpc_top_1200/source``, the RTL and bench patches
of ``eco/failure_flag`` are applied to it, and its design file gives
833 ps. The engine's design file of the grade,
``designs/ldpc_engine_1200.json``, gives 833 ps as well, so each bench runs
at its grade's clock. Release 1.2's copy in ``build/ldpc_top_eco/source`` and
its design files stay at 937 ps. The grade is judged by the bench and bench
patch that judged release 1.2.

.. list-table:: Files of the two grades
   :header-rows: 1
   :widths: 26 37 37

   * - item
     - grade 1067 (release 1.2)
     - grade 1200 (release 2.0)
   * - engine design file
     - ``designs/ldpc_engine.json``
     - ``designs/ldpc_engine_1200.json``
   * - top sources
     - ``rtl/`` for the release 1.1 top, and the patched copy
       ``build/ldpc_top_eco/source`` for the change's bench and equivalence
       reference
     - the patched copy ``build/ldpc_top_1200/source`` for the whole build
       of the top
   * - engine constraints
     - ``sdc/ldpc_engine_func.sdc``, ``sdc/ldpc_engine_shift.sdc``
     - ``sdc/ldpc_engine_1200_func.sdc``, ``sdc/ldpc_engine_shift.sdc``
   * - top constraints
     - ``sdc/ldpc_top.sdc``
     - ``sdc/ldpc_top_1200.sdc``
   * - sign-off configurations
     - ``signoff/ldpc_engine.toml``, ``signoff/ldpc_top_eco.toml``
     - ``signoff/ldpc_engine_1200.toml``, ``signoff/ldpc_top_1200.toml``
   * - locked limits
     - ``signoff/ldpc_engine.limits.toml``, ``signoff/ldpc_top.limits.toml``
     - ``signoff/ldpc_engine_1200.limits.toml``,
       ``signoff/ldpc_top_1200.limits.toml``
   * - builds
     - ``build/ldpc_engine``, ``build/ldpc_top_eco``
     - ``build/ldpc_engine_1200``, ``build/ldpc_top_1200``

Releases 1.2 and 2.0 are history and not for use, and no target signs them
off. The grade's make rules stay, since release 2.1's build on them.


Memory clock gating
===================

Release 2.1 is grade 1200 of release 2.0 with the clock of every memory
macro gated by that macro's own access enable. The kit's memory models charge
every edge of a clock pin whatever the enables say, so in release 2.0 each
RAM drew its whole clock power in every cycle, and each register file did so
on both of its clock pins. The memories drew 60.4 mW of the engine's 68.6 mW
on the workload (run e13). Release 2.1 keeps the function of release 2.0,
the failure flag included, with the same ports, pins, outlines, macro places,
routing layers and limits, and every latency in cycles. Its configurations
and build folders carry the name of the variant, ``1200_lp``. Elsewhere in
this specification a figure of grade 1200 is of release 2.0 unless release
2.1 is named. Release 1.3 takes the same gates to grade 1067, with
configurations and build folders named ``lp`` (see `Release 1.3`_).

Gates and enables
-----------------

Each macro clock pin has a clock gate of its own inside the macro's wrapper.
The gate's enable is the wrapper port that already drives the macro's access
enable, and the enables are those of release 2.0, so each macro sees exactly
the edges of its accesses. Every gate is an ICGx5, sized for the macro's
clock pin of 25 fF. The clock-tree stage chooses its flavour (R, L or SL),
since the three have the same footprint. An engine holds 18 gates and the top
9, which makes 81 in the block.

.. list-table:: Memory clock gates
   :header-rows: 1
   :widths: 8 22 7 8 15 16 24

   * - level
     - macro
     - count
     - clock pin
     - gate
     - enable (macro pin)
     - accesses
   * - engine
     - received RAM (``ldpc_ram_256x64``)
     - 5
     - ``clk``
     - ``u_clock_gate``
     - ``enable`` (``ce_in``)
     - decoding reads, load writes
   * - engine
     - decision RAM (``ldpc_ram_256x64``)
     - 5
     - ``clk``
     - ``u_clock_gate``
     - ``enable`` (``ce_in``)
     - decoding reads, decision writes of flipped columns, load writes,
       unload reads
   * - engine
     - syndrome register file (``ldpc_rf_64x64``)
     - 4
     - ``rclk``
     - ``u_read_gate``
     - ``read`` (``ren_in``)
     - decoding reads
   * - engine
     - syndrome register file (``ldpc_rf_64x64``)
     - 4
     - ``wclk``
     - ``u_write_gate``
     - ``write`` (``wen_in``)
     - syndrome writes
   * - top
     - staging RAM (``ldpc_ram_256x64``)
     - 5
     - ``clk``
     - ``u_clock_gate``
     - ``enable`` (``ce_in``)
     - ``rd_`` writes, load reads
   * - top
     - output RAM (``ldpc_ram_256x64``)
     - 4
     - ``clk``
     - ``u_clock_gate``
     - ``enable`` (``ce_in``)
     - collector writes, ``cd_`` reads

Unlike the gates of the pipeline (see `Clock gating`_), a memory gate is not
opened by reset, because no macro content is reset. Its test enable is tied
low (see `Scan shift`_).

Clock structure at the macros
-----------------------------

Behind a gate a macro clock pin is no longer on the clock net, and the tree
builder would take the gate for a register. Release 2.1 therefore has
clock-tree stages of its own for both levels, which find each macro through
its gate. The gates are left off the clock net while the register tree is
built, and each then joins that tree.

Each gate is placed beside its macro clock pin, at the pin's height just
outside the macro's halo. At the top it goes on the first row place within
2 um that no fixed cell holds, searched away from the macro, and is fixed
there, because the legalizer otherwise moves a gate that lands on a tap cell
several rows away. The floorplan and target checks hold each gate's output
within 3.228 um of its macro pin, which is the halo, 0.5 um of clearance, the
gate's width and two rows.

The gate then taps the register tree at the net that brings its macro pin
nearest its target at both corners. The target is 15 ps ahead of the mean
clock arrival of the pin's partner registers. For a read these are the
registers that capture the macro's read data (C2 for the decoding reads), and
for a write clock those that launch its write data and address. A macro pin
ahead of its partners gives the read path more time and the macro inputs,
whose hold times are long, more hold, while the macros' input setup paths
have slack to spare. The candidates are the eight tree nets nearest the gate
that the clock reaches at least 20 ps before the target, each with the three
flavours of the gate. Each micron of tap counts as 0.2 ps of offset, because
the estimate of a long tap missed its routed delay by up to 50 ps in the
first of the attempts that led to run e16.

.. list-table:: Memory clock pins of the engine as routed (run e16)
   :header-rows: 1
   :widths: 60 40

   * - figure
     - engine
   * - macro pin against its partners' mean, slow corner
     - −19.7 to +3.8 ps
   * - macro pin against its partners' mean, fast corner
     - −11.7 to +2.8 ps
   * - lead of the gate's clock pin over its macro pin
     - 45 to 85 ps
   * - farthest gate output from its macro pin (at most 3.228 um)
     - 2.901 um

The arrivals are those of ``make gates-engine-1200-lp`` on the router's
extraction of the layout of run e16. At the top, the clock-tree stage of the
layout of run t20 placed the RAM pins between −22.8 and −7.9 ps of their
partners at the slow corner and between −17.5 and −2.4 ps at the fast
corner, with the gates 44.3 to 63.5 ps ahead of their pins at the slow
corner, on the flow's estimate. The top's pins were not measured on the
routed layout, where the slack, hold and slew items of run t20 cover them.
The floorplan checks of the layouts of runs e16 and t20 find the farthest
gate output 2.901 um from its macro pin in the engine and 2.612 um at the
top.

Enable timing
-------------

A gate's latch needs its enable before the clock edge at the gate, which
leads the macro pin by the gate's delay. While the clocks are ideal the layout
cannot see that lead, so the constraints of release 2.1's layout
(``sdc/ldpc_engine_1200_lp_func.sdc``, ``sdc/ldpc_top_1200_lp.sdc``) give
every gate's clock pin a latency of −70 ps, the gate's delay into the 25 fF
pin at the slow corner, and every macro clock pin a latency of 0. Once the
tree is built it gives the lead itself. The enables are therefore timed with
the lead from placement on.

.. list-table:: Worst setup slack of the memory gate enables, engine, slow corner (run e16)
   :header-rows: 1
   :widths: 25 25 25 25

   * - placed
     - clock tree
     - global route
     - routed
   * - +32.5 ps
     - +93.6 ps
     - +70.7 ps
     - +102.6 ps

A decoding enable whose slack fell below +20 ps would have been registered one
cycle earlier, which the bank schedule allows because it does not depend on
the data. None did, at any stage, so no enable is registered early and every
enable is that of release 2.0. The load and unload enables could not be
formed a cycle early, because a load beat is granted through the column
compare in the cycle after the edge that takes it from the ``ld_`` pins, and an
unload word likewise after the pin register of ``ul_ready``. They are timed
with the lead as the others are, and no access moves by a cycle. The benches
of runs e16 and t20 measure the latencies of release 2.0: a pass of 580
cycles, an interval of 870.5 cycles and a six-pass latency of 5,097 cycles.

Scan shift
----------

The test enable of every memory gate is tied low, so in the shift mode a gate
passes the clock only in a cycle in which its enable is high. The enables come
from registers on the chains, so a shift clocks a macro only where the
shifted values happen to enable it.

Enabled share
-------------

``make gating-check`` runs the workload bench for 384 codewords on the
sources of release 2.1, with a monitor on every wrapper. It counts each
macro clock pin's edges cycle by cycle against the wrapper's enable, the
macro's accesses and the accesses that this specification gives the macro,
and fails on an access without an edge, an edge without the enable or the
access, an edge in a cycle without a specified access, a specified access
without an edge, and an unknown value. The specified accesses are worked out
in the bench from the conditions of sections Bank schedule, Engine pipeline
and Stop and context switch, and of the dispatcher and the collector, and
never from the enable that drives the wrapper. A syndrome register file,
for example, is read in a cycle that issues a column outside the first touch
of the syndrome pass (``issue_column`` of 16 and over), and written in C5 of
a column that was not cancelled and is in the syndrome pass or flipped a
bit. ``make gating-check-faults`` requires it to fail with every RAM's gate
tied open, with the received RAM's gate opened by the decoding reads alone,
and with the register files read in the first touch too, a change that the
bench cannot see. The table gives the share of
cycles with an edge over the 338,378 cycles after the reset and over the
330,790 cycles of the bench's throughput window, against the estimate that
sized the power target. In each group the share of accessed, enabled and
clocked cycles is the same.

.. list-table:: Share of cycles with a macro clock edge, six-pass workload (``make gating-check`` on commit d4762f7)
   :header-rows: 1
   :widths: 34 8 18 20 20

   * - group
     - pins
     - estimate
     - after the reset
     - throughput window
   * - engine received RAM ``clk``
     - 20
     - 0.23
     - 0.229
     - 0.230
   * - engine decision RAM ``clk``
     - 20
     - 0.27 to 0.33
     - 0.264
     - 0.265
   * - engine syndrome register file ``rclk``
     - 16
     - 0.99
     - 0.977
     - 0.983
   * - engine syndrome register file ``wclk``
     - 16
     - about 0.3
     - 0.192
     - 0.192
   * - top staging RAM ``clk``
     - 5
     - 0.26
     - 0.261
     - 0.259
   * - top output RAM ``clk``
     - 4
     - 0.33
     - 0.291
     - 0.294

The check passed with the bench delivering every codeword at an interval of
870.5 cycles, and both bad inputs failed on all 20 received RAM pins. The
decision RAMs and the register files' write clocks are enabled less than
estimated. After the syndrome pass they are written only for a column in
which a bit flipped, and the workload flips few. The output RAMs take
exactly two accesses for each delivered word, a write and a read, spread
over four banks, which is 0.294 at an interval of 870.5 cycles.

Power of release 2.1
--------------------

The figures below are the workload's at the typical corner and 833 ps, from
each run's own table of instance power (``make power-groups-grade``). That
table holds none of the memory power that the drop analyses add, which the
sign-off command's own power figure includes (51.96 mW in run e16, of which
22.36 mW are additions). All of them rest on the memories' typical-only
models and are estimates. The engine's target is at most 45 mW and the
block's at most 200 mW, against estimates of about 36 mW and 160 mW before
layout. Release 2.1 meets both, with 29.6 mW and 131.7 mW.

.. list-table:: Engine power by group on the workload, mW (estimates)
   :header-rows: 1
   :widths: 40 30 30

   * - group
     - release 2.0 (run e13)
     - release 2.1 (run e16)
   * - memories
     - 60.4
     - 21.5
   * - clock network
     - 1.8
     - 1.5
   * - registers
     - 3.4
     - 3.5
   * - other logic
     - 2.9
     - 3.0
   * - engine
     - 68.6
     - 29.6

.. list-table:: Block power by group on the workload, mW (estimates)
   :header-rows: 1
   :widths: 40 30 30

   * - group
     - release 2.0 (runs t17, e13)
     - release 2.1 (runs t20, e16)
   * - top's memories
     - 30.6
     - 8.1
   * - top's clock network
     - 1.6
     - 1.4
   * - top's registers
     - 1.9
     - 1.9
   * - top's other logic
     - 1.8
     - 1.8
   * - four engines
     - 274.6
     - 118.4
   * - block
     - 310.5
     - 131.7

The drop analyses keep the requirements' figures of at least 3 mW for each
256x64 and 2 mW for each 64x64 macro. Each level's power table of release
2.1 raises every 256x64 by what the lowest of that level lacks of 3 mW in
the level's own power run. The engine adds 2.236 mW, set by
``u_banks.g_bank[3].u_received`` at 0.765 mW (run e16), and the top adds
2.142 mW, set by ``u_dispatcher.g_staging[0].u_ram`` at 0.859 mW (run t20).
The register files draw over 2 mW (the lowest 3.317 mW in run e16) and get
nothing. ``make macro-power-grade`` holds both runs to these tables. With
these additions the engine's drop is 0.51% on VDD and 0.49% on VSS in run
e23, e16's layout signed off again, within the engine's share of 0.65%
(`Drop split by release`_). The sign-off command reads the top's drop as
2.18% on VDD and on VSS at the four engine nodes alone, for the cause given
in `Power`_, within the top's 2.35% (run t33). The top flow's own estimate
(``make ir-top-grade``), with each joint's current from the engine's run and
the top's cells at the power of the top's run with every RAM at its floor,
reads 0.36% and 0.34%, and at the worst joint 0.28% and 0.30%, or 0.79% on
each rail with the engine's highest drop. The power tables of releases 1.2
and 2.0 add nothing and stay as they were.

Files of release 2.1
--------------------

Release 2.1 is built from the sources of release 2.0. A copy of ``rtl/`` and
``tb/`` is made in ``build/ldpc_top_1200_lp/source``, and the patches of
``eco/failure_flag``, ``patches/memory_clock_gating`` and then
``patches/load_buffer_and_status`` are applied to it. The sign-off
configurations include the locked limits of grade 1200, and sign-off reads
the constraints of release 2.0, since it propagates the clocks and needs no
lead at the gates.

.. list-table:: Files of grade 1200 by release
   :header-rows: 1
   :widths: 26 37 37

   * - item
     - release 2.0
     - release 2.1
   * - RTL patches
     - ``eco/failure_flag``
     - ``eco/failure_flag``,
       ``patches/memory_clock_gating/0001-memory-clock-gates.patch``,
       ``patches/load_buffer_and_status``
   * - engine design file
     - ``designs/ldpc_engine_1200.json``
     - ``designs/ldpc_engine_1200_lp.json``
   * - top sources
     - ``build/ldpc_top_1200/source``
     - ``build/ldpc_top_1200_lp/source``
   * - layout constraints
     - ``sdc/ldpc_engine_1200_func.sdc``, ``sdc/ldpc_top_1200.sdc``
     - ``sdc/ldpc_engine_1200_lp_func.sdc``, ``sdc/ldpc_top_1200_lp.sdc``,
       each reading release 2.0's and adding the gates' lead
   * - sign-off constraints
     - ``sdc/ldpc_engine_1200_func.sdc``, ``sdc/ldpc_engine_shift.sdc``,
       ``sdc/ldpc_top_1200.sdc``
     - the same
   * - sign-off configurations
     - ``signoff/ldpc_engine_1200.toml``, ``signoff/ldpc_top_1200.toml``
     - ``signoff/ldpc_engine_1200_lp.toml``,
       ``signoff/ldpc_top_1200_lp.toml``
   * - locked limits
     - ``signoff/ldpc_engine_1200.limits.toml``,
       ``signoff/ldpc_top_1200.limits.toml``
     - the same
   * - power tables
     - ``signoff/ldpc_engine.power.toml``,
       ``signoff/ldpc_top_1200.power.toml``, adding nothing
     - ``signoff/ldpc_engine_1200_lp.power.toml``,
       ``signoff/ldpc_top_1200_lp.power.toml``, written by
       ``make power-tables`` from each level's power run
   * - flow
     - ``flow/grade_1200.mk``, ``flow/ldpc_top/top_1200.mk`` and the
       grade's stages
     - ``flow/grade_1200_lp.mk``, the clock-tree stages
       ``flow/clock_tree_lp.tcl`` and ``flow/ldpc_top/clock_tree_lp.tcl``
       with ``flow/memory_gates.tcl``, the global routing stages
       ``flow/global_route_lp.tcl`` and ``flow/ldpc_top/global_route_lp.tcl``,
       the stage wrappers ``flow/lp_stage.tcl`` and
       ``flow/ldpc_top/lp_stage.tcl`` with ``flow/port_reference.tcl``, and
       the threshold-voltage hook ``flow/ldpc_top/grade_vt_lp.tcl``
   * - builds
     - ``build/ldpc_engine_1200``, ``build/ldpc_top_1200``
     - ``build/ldpc_engine_1200_lp``, ``build/ldpc_top_1200_lp``
   * - make targets
     - ``engine-1200``, ``top-1200``, ``checks-1200``
     - ``engine-1200-lp``, ``top-1200-lp``, ``checks-1200-lp``,
       ``signoff-1200-lp``

The stage wrappers make the port budgets of every stage count from the
registers that sign-off picks under the stage's parasitics, and the hold
repair at global routing and at the engine's clock tree keeps a margin of 16
ps, which is also the floor of the top's threshold-voltage hook. ``make
signoff`` rebuilds and signs off the releases in use, 1.3, 2.1 and 3.0, from
one checkout.

Release 1.3
-----------

Release 1.3 is release 2.1's gated design at grade 1067, for the controller
of release 1.2, which it supersedes. Its source copy
``build/ldpc_top_lp/source`` takes the patches of ``eco/failure_flag``,
``patches/memory_clock_gating`` and then ``patches/load_buffer_and_status``
and holds release 2.1's RTL and bench to the byte (``make
source-1067-lp-compare``). Only its design file differs, by the period of
937 ps and the constraints. Both levels are laid out anew
at 937 ps inside release 1.2's outlines, pins, macro places and grid. The
stages are those of grade 1067's build from source, release 1.1's, with
release 2.1's memory gate placement, gated clock-tree and global-route
stages and hold margin. Release 2.1's stage wrappers are left out, as in
release 1.1. The layout's constraints add the gates' lead of 70 ps to
release 1.2's while the clocks are ideal (see `Enable timing`_), and
sign-off reads release 1.2's own. The locked limits are those of grade
1067 with the drop split of `Drop split by release`_.

.. list-table:: Files of release 1.3
   :header-rows: 1
   :widths: 30 70

   * - item
     - release 1.3
   * - engine design file
     - ``designs/ldpc_engine_lp.json``
   * - top sources
     - ``build/ldpc_top_lp/source``
   * - layout constraints
     - ``sdc/ldpc_engine_lp_func.sdc``, ``sdc/ldpc_top_lp.sdc``, each
       reading release 1.2's and adding the gates' lead
   * - sign-off constraints
     - ``sdc/ldpc_engine_func.sdc``, ``sdc/ldpc_engine_shift.sdc``,
       ``sdc/ldpc_top.sdc``
   * - sign-off configurations
     - ``signoff/ldpc_engine_lp.toml``, ``signoff/ldpc_top_lp.toml``
   * - locked limits
     - ``signoff/ldpc_engine_lp.limits.toml``,
       ``signoff/ldpc_top_lp.limits.toml``
   * - power tables
     - ``signoff/ldpc_engine_lp.power.toml``,
       ``signoff/ldpc_top_lp.power.toml``, each written from its level's
       power run
   * - flow
     - ``flow/grade_1067_lp.mk``, with release 2.1's clock-tree and global
       routing stages
   * - builds
     - ``build/ldpc_engine_lp``, ``build/ldpc_top_lp``
   * - make targets
     - ``engine-1067-lp``, ``top-1067-lp``, ``checks-1067-lp``,
       ``signoff-1067-lp``

Both levels are signed off by runs e34 and t48 on the layouts of commit
ee23e89, and the README, section Targets and results, gives their figures.
The engine's placed check is unmet on two forecasts, a utilization of 52.1%
against 50.5% within one point and a local density of 70.8% against 70% in
one 10 um window. Both stay listed misses of release 1.3, and the routed
check, which binds, passes (record e34).


Two-engine derivative
=====================

Release 3.0 is a derivative of release 2.1 for a controller whose host link
needs about half the block's rate. It places release 2.1's hardened engine
twice, unchanged in GDS, LEF and Liberty to the byte, around a new top on a
smaller die. The top keeps release 2.1's shared logic, memories and memory
clock gating, the port budgets of grade 1200 and its period of 833 ps. Its
level and sign-off configuration are named ``ldpc_top_x2`` and its build is
``build/ldpc_top_x2``. The module keeps the name ``ldpc_top``, the engines
are ``u_engine0`` and ``u_engine1``, and the clocks, modes and port prefixes
keep their names. Elsewhere in this specification a figure of the top is of
the four-engine block unless release 3.0 is named.

Function
--------

The dispatcher sends decodable codeword *n* to engine *n* mod 2, where *n*
counts the decodable codewords since the last core reset, over the load bus,
which the two engines share. The collector takes the unloads of the two
engines in dispatch order, with its pin registers, write stage and two output
slots as before, so codewords still leave in the order in which they arrived.
The staging and output buffers and their clock gates are those of release
2.1. No stage of one codeword's path changes, so every latency of an
isolated codeword is that of `Codeword latency`_.

Each engine still finishes a six-pass codeword every 3,482 cycles, so two
engines deliver one every 1,741 cycles. The derivative's limit is 1,752
cycles, twice the four-engine block's 876. At the
measured interval of 1,740.9 cycles and 1,200 MHz, a codeword takes
1,740.9 / 1.2 GHz = 1,450.8 ns, and its 4,096 bytes give
4,096 B / 1,450.8 ns = 2.82 GB/s, half the rate of release 2.1. At this
interval the load bus is busy 33% of the time and the ``cd_`` stream 29%.

.. list-table:: Latencies of release 3.0 measured by the testbench at 833 ps (run t29)
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure
     - specified
     - measured
     - status
   * - pass (``pass_cycles``)
     - 580 (limit 584)
     - 580
     - met
   * - isolated six-pass codeword, to the first and the last ``cd_`` beat
     - 580\ *P* + 1,106 and 580\ *P* + 1,617, so 4,586 and 5,097
     - 4,586 and 5,097
     - met
   * - codeword interval, six-pass workload (``codeword_interval_cycles``)
     - 1,741 (limit 1,752)
     - 1,740.9
     - met

All twelve testbench runs pass on the derivative.

Ports and registers
-------------------

The ports and registers of release 3.0 are those of release 2.1 but for the
scan width and the engine bits of STATUS. The interface specification,
section Two-engine derivative, gives them for software and test.

.. list-table:: Ports and registers that differ in release 3.0
   :header-rows: 1
   :widths: 28 36 36

   * - item
     - release 2.1
     - release 3.0
   * - ``scan_in``, ``scan_out`` width
     - 24
     - 16
   * - engine chains
     - bit 4\ *e* + *j* for chain *j* of engine *e*, bits 15 to 0
     - bit 4\ *e* + *j* for chain *j* of engine *e*, bits 7 to 0
   * - top's ``core_clk`` chains
     - bits 22 to 16
     - bits 14 to 8
   * - top's ``reg_clk`` chain
     - bit 23
     - bit 15
   * - STATUS[5:4]
     - ``st_idle`` of engines 0 and 1
     - ``st_idle`` of engines 0 and 1
   * - STATUS[7:6]
     - ``st_idle`` of engines 2 and 3
     - 1 while STATUS[0] is 0, and 0 while it is 1

STATUS keeps its four engine bits, so software that waits for all four to
read 1 runs unchanged. Bits 7 and 6 read as the bits of idle engines do, and
they enter as constants at the port of the register block, which stays as
the failure flag's patch leaves it. They follow the register domain's view
of the core reset, while bits 5 and 4 come from the engines' ``st_idle``
through their synchronizers. After a core reset, bits 7 and 6 therefore read
1 a few ``reg_clk`` cycles before bits 5 and 4 do.

Outline and floorplan
---------------------

The requirements fix the top at 2:1. With the two engines stacked in one
column the height would be 211.68 um, and a 2:1 die of that height is
89,617 um\ :sup:`2`, over the derivative's ceiling of 55,000 um\ :sup:`2`.
The engines therefore stand side by side along the north edge, both in R0
with their ports facing south onto a horizontal channel, ``u_engine0`` west
and ``u_engine1`` east, with a vertical channel between them. South of the
channel a band holds the nine RAMs upright with the top's logic between them.

The band is the RAM height of 42.0 um and a halo of 1 um above and below it,
44.0 um. The height of the die is an edge gap of 5 um, the band, the channel
of 12 um, one engine height of 94.77 um and an edge gap of 5 um, 160.77 um
in all, which is rounded up to two rows (0.54 um) to 160.92 um. The rounding
goes to the north gap. The width is twice the height, 321.84 um,
and the area 51,790 um\ :sup:`2`. The core is 1.08 um inside the die. The
engines are centred in the width with the channel of 12 um between them, and
their x positions are snapped down to the M5 track pitch of 48 nm, which
leaves strips of about 13.5 um beside them.

The engine grid's M7 straps reach 1 um beyond each engine and join every M8
strap that they cross (see `Power grid`_). The main grid's M8 straps are
1.6 um wide, one every 2.7 um from y = 3.78 um. At the nominal place the
engines stood at y = 61.0 um, and the lower edge of the engine grid fell
under the M8 strap centred at 60.48 um. There the top grid's vias from M5 to
M8 met those of the engine grid, and the first route of that layout left 82
cut spacing and cut short violations on V7 at y = 59.7 um. The floorplan
script therefore moves the engines, the channel and the band down in steps
of 5 nm until both edges of the engine grid lie at least 0.3 um clear of
every M8 strap. That takes 0.62 um, so the engines stand at y = 60.38 um,
the south edge gap is 4.42 um and the north one 5.77 um. The RAMs are placed
44 nm above their computed place, on the track grid of 48 nm, which narrows
the channel under the engines to 11.956 um.

.. list-table:: Floorplan of release 3.0 in um (layout of run t29, two-engine rules of the floorplan check)
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - nominal
     - as routed
   * - die
     - 321.84 x 160.92
     - 321.840 x 160.920
   * - engines, lower left corner
     - centred in the width, y = 61.0
     - x = 13.536 and 166.896, y = 60.38
   * - channel between the engines (at most 12)
     - 12.0
     - 11.988
   * - channel between the band and the engines (at most 12)
     - 12.0
     - 11.956
   * - band, with the halos
     - 5.0 to 49.0
     - 4.424 to 48.424
   * - north and south edge gaps (at most 12)
     - 5.15 and 5.0
     - 5.770 and 4.424
   * - strips beside the engines
     - 13.548 each
     - 13.536 and 13.572

The band's order follows the data flow. Read data enter at the west end of
the channel and are written into the staging RAMs in the band's west half,
and the dispatcher reads them beside the middle of the die, below the
channel that carries the load bus to both engines. The collector takes the
unload buses at the middle and writes the output RAMs in the east half,
which are read out toward the ``cd_`` pins at the east end of the channel.
A RAM has its pins on its west edge in R0 and on its east edge in MY. The
RAMs stand in pairs whose pin edges face each other across a logic column of
14 um, so every RAM's pin edge faces logic, and the widest columns, on either
side of the middle, hold the dispatcher, the register block and the
collector. Each RAM takes a slot of 18.72 um with its halos.

.. list-table:: Columns of the band in um
   :header-rows: 1
   :widths: 20 40 40

   * - order
     - west half, from the west edge
     - east half, from the east edge
   * - 1
     - edge column, 12
     - edge column, 12
   * - 2
     - staging RAM 0 (R0) and 1 (MY)
     - output RAM 3 (MY) and 2 (R0)
   * - 3
     - pair column, 14
     - pair column, 14
   * - 4
     - staging RAM 2 (R0) and 3 (MY)
     - output RAM 1 (MY) and 0 (R0)
   * - 5
     - pair column, 14
     - collector column, 58.96, to the middle
   * - 6
     - staging RAM 4 (R0)
     -
   * - 7
     - dispatcher column, 26.24, to the middle
     -

The result side of the core crossing takes ``delivered`` from the collector
in the cycle of the last ``cd_`` beat, whose ``cd_ready`` arrives 515 ps into
the cycle. A placement region therefore keeps it in the east edge column
beside the output RAMs, at the mouth of the channel, and its other side
crosses to the register block under the crossing's bound.

The channel carries the load bus from the dispatcher to both engines' load
ports, each engine's unload bus of 71 wires to the collector, and the ready,
configuration and status signals. Its 11.956 um hold 249 M4 and 186 M6
tracks. At the two cuts counted by layer, M4 and M6 carry 27% and 31% of
those 435 tracks, against about 66% in the four-engine block's central
channel.

.. list-table:: Wires along the channel at vertical cuts (layout of run t29)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - cut at x
     - M2
     - M4
     - M6
     - all
   * - 160.92 um (the middle)
     - 77
     - 79
     - 38
     - 194
   * - 200 um
     - 66
     - 80
     - 54
     - 200
   * - 250 um
     -
     -
     -
     - 147
   * - 300 um
     -
     -
     -
     - 120

The ``rd_`` pins sit on the west edge and the ``cd_`` pins on the east edge,
within the channel's height from 48.9 to 59.9 um. The register port, the
scan ports, ``reg_clk`` and ``reg_rst_n``, 118 pins, sit on the south edge
under the band's west half, from 2.16 um to 8 um short of the middle.
``core_clk`` and ``core_rst_n`` sit on the south edge at the middle (see
`Clock entry and tree`_). Pins and signal wires of the top stay on M7 and
below.

``scripts/check_top_floorplan.py --rules two-engine`` holds the placed and
routed layouts to these rules. It requires a 2:1 outline, ``u_engine0`` and
``u_engine1`` in R0 in one row with ``u_engine0`` west, the nine RAMs upright
in one band with the staging RAMs in the west half and the output RAMs in the
east half, at least 10 um of logic in front of every RAM's pin edge, every
channel and edge gap at most 12 um, the pin sides above, ``core_clk`` within
1 um of the mean of the engines' clock pins, the top's pins and wires on M7
and below, and every RAM clock pin behind a gate of its own. The routed
layout of run t29 passes it.

Clock entry and tree
--------------------

``core_clk`` enters on M5 on the south edge below the mean of the two
engines' clock pins. The engines stand symmetric about the middle of the die
(160.92 um) to within the track grid, and each clock pin lies 70.67 um from
its engine's west edge, so the mean is at x = 160.884 um. The pin is placed
at x = 160.86 um, and ``core_rst_n`` 1 to 4 um east of it. From there a
trunk up the middle of the band reaches both engines' clock pins and both
halves of the band over equal lengths, so neither engine nor half starts
behind the other.

The root buffer stands 2 um above the pin and drives the centre buffer in the
channel at (160.9, 53.9) um, up the middle of the band between the
dispatcher's and the collector's columns. The clock-tree stage splits a
climb of more than 60 um with further buffers, and this one of about 52 um
needs none. From
the centre buffer one run goes west and one east along the channel, each to
the column of its engine's clock pin. Each run drives its engine's clock pin
and the tap of its half of the band, which stands at the mean place of that
half's sinks, (74.4, 49.7) um in the west and (240.9, 53.6) um in the east.
The trunk buffers are BUFx12. The trees behind the register banks' clock
gates are built first, and the band trees from the two taps then count the
delay behind each gate, so that gated and free registers come out balanced.

The engines' registers are clocked the engine view's internal latency after
their clock pins. While the top's registers come earlier than the engines' at
the slow corner, the stage puts a round of delay buffers in front of both
band taps, and while they come later, in front of both engine pins. It stops
when a round no longer reduces the mismatch summed over both corners. Before
balancing, the top's registers came 20.6 ps (slow corner) and 9.3 ps (fast
corner) before the engines'. One BUFx2 in front of each tap left them 0.2 ps
and 2.1 ps after the engines'.

Each RAM's gate stands beside its macro clock pin, 1.5 um outside the macro,
as in release 2.1 (see `Clock structure at the macros`_). The band's RAMs
cut the rows into pieces, so the gate's place is sought only in the row
pieces that hold its x position. The gate taps its half's band tree at the
net that brings the RAM pin nearest its target of 15 ps ahead of its partner
registers at both corners, with each micron of tap counted as 0.2 ps of
offset. While the clocks are ideal the layout constraints
``sdc/ldpc_top_x2_gates.sdc`` give each gate's clock pin the lead of 70 ps
(see `Enable timing`_).

``reg_clk`` serves the register domain alone. In the shift mode both clocks
run at 10 ns and ``scan_en`` is timed against each, so the stage puts delay
buffers in front of the ``reg_clk`` tree until its registers' mean arrival
is within 30 ps below that of the ``core_clk`` registers at the slow corner.

.. list-table:: Clock tree of release 3.0 at the clock-tree stage of the layout of run t29 (the flow's estimate)
   :header-rows: 1
   :widths: 60 40

   * - figure
     - value
   * - top's registers against the engines' before balancing, slow / fast
     - −20.6 / −9.3 ps
   * - the same after one BUFx2 in front of each tap
     - +0.2 / +2.1 ps
   * - RAM pins from their targets
     - 3.3 to 12.7 ps
   * - ``reg_clk`` delay buffers
     - 7
   * - mean arrival of the ``reg_clk`` / ``core_clk`` registers, slow corner
     - 279.2 / 299.8 ps

Power grid
----------

The top carries release 2.1's grid unchanged on the new outline. Rails on M1
and M2 rise to vertical M5 straps every 2.7 um, and these reach the main grid
of horizontal M8 and vertical M9 straps, 1.6 um wide, with a strap of each
net every 5.4 um. Over each engine, vertical M7 straps at a pitch of
10.08 um for each net cross every M6 pin of their net and join it to the M8
straps. The points where the engine's analysis is fed lie in the engine's
own frame, so they hold in both places. The only change that the grid asks
of the floorplan is the shift of 0.62 um given in `Outline and floorplan`_.

Scan chains
-----------

.. list-table:: Scan chains of release 3.0 (placement stage of the layout of run t29)
   :header-rows: 1
   :widths: 20 50 30

   * - bits
     - chains
     - flops
   * - 7 to 0
     - the four chains of each engine, bit 4\ *e* + *j* for chain *j* of
       engine *e*
     - as in release 2.1's engine
   * - 14 to 8
     - the top's ``core_clk`` chains
     - 205 on bits 8 to 10, 204 on bits 11 to 14
   * - 15
     - the top's ``reg_clk`` chain
     - 236

The flow stitches the top's chains after placement, and the RTL ties
``scan_out[15:8]`` low. The flops of each domain are ordered by a serpentine
over columns of 20 um from west to east, and the ``core_clk`` flops are cut
into seven chains of equal length. A synchronizer's second stage follows its
first, so no chain ends on a first stage. The ``reg_clk`` chain has four
flops fewer than the 240 of release 1.2, because the synchronizers of the
two absent engines' idle flags are gone.

Sources and builds of release 3.0
---------------------------------

Release 3.0 is built from the sources of release 2.1. A copy of ``rtl/`` and
``tb/`` is made in ``build/ldpc_top_x2/source``, and the patches of
``eco/failure_flag``, ``patches/memory_clock_gating``,
``patches/load_buffer_and_status`` and then ``patches/two_engines`` are
applied to it. Its design file gives 833 ps.
``rtl/``, ``tb/``, ``eco/`` and the flows, configurations and builds of
releases 1.2, 2.0 and 2.1 stay as they are. The synthesis of the derivative's
top gives 4,529 cells, against 4,908 in release 2.1 (runs t50 and t49) and
the locked ceiling of 16,000.

``patches/two_engines/0001-two-engines.patch`` changes the RTL. It removes
``u_engine2`` and ``u_engine3``, narrows the load, unload and idle signals to
two engines, sends codeword *n* to engine *n* mod 2, narrows the scan ports
to 16 bits and ties STATUS[7:6] as above. ``0002-bench-two-engines.patch``
changes the testbench. It expects decodable codeword *n* on engine *n* mod
2, drives and reads 16 scan bits, and checks that STATUS[7:6] read 1 while
codewords are decoded and in the first cycle after a core reset. Its own
codeword interval limit becomes 1,752 cycles. A run of the bench with the
limit of 876 cycles ends "codeword interval of 1740.9 cycles exceeds the
specification's 876" and "BENCH FAIL after 1 errors" (record t29). The
configuration test now writes once every engine has started its first
codeword. With the four-engine values, codewords 2 and 3 started after the
write and took the new setting, and the bench reported four mismatches.
Vectors and every other check of the bench are as before.

.. list-table:: Files of the top by release
   :header-rows: 1
   :widths: 24 38 38

   * - item
     - release 2.1
     - release 3.0
   * - patches
     - ``eco/failure_flag``, ``patches/memory_clock_gating``,
       ``patches/load_buffer_and_status``
     - the same and ``patches/two_engines/0001-two-engines.patch`` (RTL),
       ``patches/two_engines/0002-bench-two-engines.patch`` (testbench)
   * - engine
     - ``build/ldpc_engine_1200_lp``, run e35
     - the same views and run, unchanged
   * - top sources
     - ``build/ldpc_top_1200_lp/source``
     - ``build/ldpc_top_x2/source``
   * - layout constraints
     - ``sdc/ldpc_top_1200_lp.sdc``
     - ``sdc/ldpc_top_x2_gates.sdc``, reading ``sdc/ldpc_top_x2.sdc`` and
       adding the gates' lead of 70 ps while the clocks are ideal
   * - sign-off constraints, both modes
     - ``sdc/ldpc_top_1200.sdc``
     - ``sdc/ldpc_top_x2.sdc``, the same budgets and bounds with the scan
       bits renumbered
   * - sign-off configuration
     - ``signoff/ldpc_top_1200_lp.toml``
     - ``signoff/ldpc_top_x2.toml``
   * - locked limits
     - ``signoff/ldpc_top_1200.limits.toml``
     - ``signoff/ldpc_top_x2.limits.toml``
   * - power table
     - ``signoff/ldpc_top_1200_lp.power.toml``
     - ``signoff/ldpc_top_x2.power.toml``, written from the derivative's
       power run
   * - flow
     - ``flow/grade_1200_lp.mk`` and the grade's top stages
     - ``flow/x2_layout.mk`` and ``flow/x2.mk``, the stages
       ``flow/ldpc_top/floorplan_x2.tcl``, ``flow/ldpc_top/place_x2.tcl``
       and ``flow/ldpc_top/clock_tree_x2.tcl``, and release 2.1's other top
       stages
   * - floorplan rules
     - ``scripts/check_top_floorplan.py``, four-engine rules
     - ``scripts/check_top_floorplan.py --rules two-engine``
   * - build
     - ``build/ldpc_top_1200_lp``
     - ``build/ldpc_top_x2``

.. list-table:: Make targets of release 3.0
   :header-rows: 1
   :widths: 30 70

   * - target
     - content
   * - ``top-x2``
     - the source copy and the layout of the top to the routed layout, GDS
       and picture, with the floorplan check after placement and routing
   * - ``signoff-top-x2-run``
     - the power run, the power table written from it, and then the whole
       sign-off run in ``build/signoff/ldpc_top_x2``, which needs release
       2.1's engine run
   * - ``checks-x2``
     - the project's own checks with release 2.1's engine and its run: flat
       timing with both engines, the targets, decap, macro power, power by
       group, the drop estimate, ``checks-x2-rtl``, scan shift, spares, the
       routed floorplan, ``check-floorplan-x2-fault`` and the macros' clock
       arrivals
   * - ``checks-x2-rtl``
     - the four-state reset simulation of the patched RTL of both levels
       with its bad input, and the gating check with its two bad inputs
   * - ``check-floorplan-x2-fault``
     - the two-engine rules on ``tests/cases/ldpc_top_x2_floorplan_bad.def``,
       the engines stacked in one column on a die of 252 by 211.68 um, which
       must fail on the ratio, the row, a staging RAM outside the west half,
       the channel between the engines, an ``rd_`` pin outside the channel
       and ``core_clk`` away from the engines' clock pins
   * - ``handoff HANDOFF_RELEASE=3.0``
     - the views of release 3.0 in ``build/handoff_3_0``, the derivative's
       top beside release 2.1's engine views, each of which must be release
       2.1's own to the byte, so release 2.1's hand-off (``make handoff
       HANDOFF_RELEASE=2.1``) is built first

``make signoff`` signs off releases 1.3, 2.1 and 3.0 from one checkout.
``make handoff`` builds release 1.3 by default, in ``build/handoff``, and
release 2.1's views, which release 3.0's are held to, in
``build/handoff_2_1``.

Checks of release 3.0
---------------------

.. list-table:: Checks of the derivative's patched RTL
   :header-rows: 1
   :widths: 34 44 22

   * - check
     - result
     - run
   * - coverage of lines and branches
     - 100% (640 of 640) and 100% (199 of 199)
     - run t29
   * - mutants, all / control (at least 85% / 70%)
     - 90% (27 of 30) / 100% (20 of 20)
     - run t29
   * - faults of the failure flag
     - 7 of 7 caught
     - run t29
   * - four-state reset simulation
     - 1,600 samples in the engine and 5,391 at the top, none unknown
     - ``make checks-x2-rtl`` on commit 59bc8ef
   * - reset simulation of the collector whose read pointer misses the
       core reset (``tests/cases/reset_x_pointer_unreset.patch``)
     - 957 unknown samples, fails as required
     - ``make checks-x2-rtl`` on commit 59bc8ef
   * - gating check, 384 codewords of the workload
     - passed, and both bad inputs failed on 10 of 10 received RAM pins
     - ``make checks-x2-rtl`` on commit 59bc8ef

Three mutants survive. The mutant at ``ldpc_core_crossing.sv`` line 93
inverts the reset condition of ``result_pending``. It shows only when two
deliveries fall within the result handshake of about 15 cycles, which cannot
happen, since a delivery takes at least 512 cycles. The mutants at
``ldpc_engine_column.sv`` lines 95 and 267 hold a read enable and a clock
gate enable on. They cost power only, which the testbench does not see, and
lie in the engine, which release 3.0 takes unchanged from release 2.1.

.. list-table:: Share of cycles with a macro clock edge after the reset, six-pass workload
   :header-rows: 1
   :widths: 40 12 24 24

   * - group
     - pins
     - release 2.1 (commit d4762f7)
     - release 3.0 (commit 59bc8ef)
   * - engine received RAM ``clk``
     - 10
     - 0.229
     - 0.231
   * - engine decision RAM ``clk``
     - 10
     - 0.264
     - 0.266
   * - engine syndrome register file ``rclk``
     - 8
     - 0.977
     - 0.984
   * - engine syndrome register file ``wclk``
     - 8
     - 0.192
     - 0.194
   * - top staging RAM ``clk``
     - 5
     - 0.261
     - 0.132
   * - top output RAM ``clk``
     - 4
     - 0.291
     - 0.146

The derivative's shares are counted over the 671,492 cycles after the reset,
with the bench delivering every codeword at an interval of 1,741.0 cycles.
The engines' shares are those of release 2.1, since each engine decodes at
the same rate. The top's RAMs serve half the traffic, so their shares are
half those of release 2.1.

Figures of release 3.0
----------------------

The top's whole run t50 ends SIGNOFF PASS with the engine of release 2.1
(run e35), under the drop split of `Drop split by release`_, and the
project's own checks on it pass (``make checks-x2``, record t48). The
README, section Targets and results, gives the figures of release 3.0
against their limits. Power and drop rest on the memories' typical-only
models and are estimates.


Verification
============

The bit-exact reference model (``model/ldpc_model.py``) encodes, decodes,
prints per-pass traces and checks the code's properties, and a committed
script (``tests/gen_cases.py``) writes the test vectors from it into
``tests/cases/``. The self-checking top-level testbench (``tb/ldpc_tb.sv``)
compares every delivered codeword, pass count and fail flag with those
vectors. The engine is tested where it stands, by the top's testbench, on the
RTL and on the synthesized and routed engine netlists.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 20 80

   * - run
     - content
   * - ``workload``
     - sustained six-pass workload, codeword interval and activity for power
   * - ``passes``
     - isolated codewords at pass limits of 0 to 15, each judged against
       the specified latencies to its first and last ``cd_`` beat, pass
       length, first thresholds of 0 and 7, and a core reset, a register
       reset and both together with every engine idle, each followed by a
       codeword
   * - ``reuse``
     - failing codewords followed in the same contexts by error-free ones,
       and the mixed set
   * - ``phases``
     - loads against the other context's decoding at stepped start phases of
       the bank sequence, then with random gaps, then a load into engine 0
       that ends 16 to 40 cycles before the stop test of the six-pass
       codeword in its other context, whose first ``cd_`` beat must follow
       that codeword's by 580\ *P* + 2 cycles
   * - ``backpressure``
     - random gaps on ``rd_`` and stalls on ``cd_ready``, a stall long
       enough to fill the block until ``rd_ready`` stays low, and the six-pass
       workload with ``rd_valid`` high at random in 90% of cycles, held to
       the interval limit
   * - ``framing``
     - early, late and missing ``rd_last``, nine framing errors in all
   * - ``config``
     - register map, unmapped addresses, back-to-back requests, and
       configuration writes during decoding
   * - ``core_reset``
     - core resets after one and two configuration writes, cutting a
       codeword on ``rd_`` and a delivery on ``cd_``, during a pending
       transfer, with a write during the reset, and with the register domain
       held in reset, each with an access in the first cycle after it ends,
       and STATUS read at every second ``reg_clk`` edge through core resets
       at twelve phases, 0x0000_0003 plus the failure flag in every read
       with bit 0 set
   * - ``reg_reset``
     - register resets after one and two deliveries, with deliveries inside
       the reset, cutting a request, during a pending transfer and while the
       core domain is in reset, each with an access in the first cycle after
       it ends

Release 1.2's bench is the patch ``eco/failure_flag/tb.patch`` on a copy of
the bench. It models the failure flag in every STATUS read and adds its
cases to three runs, since the sign-off command takes twelve runs at most:
``framing`` (a failed codeword and a framing error each setting the flag,
reads that return and clear it, failures between two reads, a read with no
failure, writes to STATUS, and one failure moved over ten core-clock offsets
against reads on alternate ``reg_clk`` edges, so that some are counted at
the edge of a read), ``core_reset`` (the flag set in mid-traffic and kept
through a core reset, read in its first cycle after it and twice inside
one) and ``reg_reset`` (the flag set and cleared by a register reset, with
failures delivered inside it and a read in its first possible cycle). A
read taken within 24 ns of a failed codeword's last ``cd_`` beat may return
either value of the flag.

The project's own scripts cover what the sign-off command does not.
``scripts/scan_shift.py`` shifts a pattern through every chain at the shift
period, ``scripts/reset_x.py`` runs a four-state simulation of each level
through its shortest resets and fails on any unknown control output, and
``scripts/check_floorplan.py``, ``scripts/check_top_floorplan.py`` and
``scripts/check_targets.py`` hold the layouts to the floorplan, scan and SLVT
targets. ``scripts/flat_timing.tcl`` times the two levels flat in both modes. ``scripts/check_spares.py`` holds
each level's spare clusters to their definition and committed list (see
`Spare cells`_).
``scripts/macro_power.py check`` fails when a memory macro in a level's whole
run, with the power its configuration adds, draws less than the
requirements assume (see `Power`_).


Sign-off status
===============

Releases 1.3, 2.1 and 3.0 are signed off at every level on the layouts of
commit ee23e89, under the drop split of `Drop split by release`_: release
1.3 by runs e34 and t48, release 2.1 by e35 and t49, and release 3.0 by e35
and t50. The README, section Targets and results, gives their figures, and
its section Open items the misses, among them the engines' placed
forecasts. In each release the engine is signed off first and each top
after it, with its ``levels`` check on the engine's run and the project's
check that this run was judged against the engine's share of the same
release. The project's own checks (``make checks-1067-lp``, ``make
checks-1200-lp`` and ``make checks-x2``) pass on these layouts. ``make
signoff`` repeated the five runs under the release bars from a clean
checkout of commit 48fe550, as runs e40, t56, e41, t57 and t58, with every
figure, routed DEF and hand-off view unchanged (record c10).

Releases 1.2 and 2.0 are history and not for use. Their figures below, and
their open items, are those of their last runs.

In release 2.0, grade 1200, the engine is signed off: its whole run e13 on
``signoff/ldpc_engine_1200.toml`` ended SIGNOFF PASS with 29 checks passed.
The grade's top, run t17 on ``signoff/ldpc_top_1200.toml``, passed every
check but its IR drop, with the ``levels`` check on e13 and the seven faults
of the failure flag among them. Setup slack at the slow corner is +46.1 ps
in the engine and +34.8 ps at the top, and hold slack at the fast corner
+16.2 ps and +4.5 ps. ``make checks-1200`` passed on both levels of the
grade: scan shift, the four-state reset simulation of the patched RTL, flat
timing at 833 ps in both modes at SS and FF, the floorplan and target
checks, macro power and spares.

In release 1.2, grade 1067, the engine is signed off. Its whole sign-off run e09 ended SIGNOFF PASS with
29 checks passed and five not applicable (frozen, antenna, levels, faults,
and record, since the run wrote the record). Release 1.2 keeps that engine.
The changed top's whole run t14 (``signoff/ldpc_top_eco.toml``), on the same
engine layout and run, ended SIGNOFF OPEN with 29 checks passed, frozen,
equiv and rtl among them, four not applicable (antenna, rebuilt, faults,
record) and one open item, its IR drop. The project's own checks ran on the
same layouts: scan shift through every chain with the failure flag on its
chain, the four-state reset simulation of the patched RTL, flat timing in
both modes at SS and FF, the spare clusters with the change's six spares,
the floorplan and scan targets, the SLVT share and the macro power, all
passed. Coverage of the patched RTL is 100% of lines and branches, and the
mutant scores are 90% (control 95%) in the engine and 97% (control 95%) at
the top. The top of release 1.1 ended SIGNOFF OPEN on the same item in its
run t11.

.. list-table:: Open items
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - figure
     - what is missing
   * - top IR drop, release 2.0
     - 2.87% / 2.88% by the sign-off command, which joins each engine
       through one node, and 0.54% / 0.56% by the top flow's estimate
       at the grade's workload power (run t17)
     - a sign-off analysis that draws each engine's current at its joints
   * - top IR drop, release 1.2 and release 1.1
     - 2.56% / 2.56% by the sign-off command, which joins each engine
       through one node, and 0.49% / 0.67% by the top flow's estimate
       (see `Power`_), in both releases
     - a sign-off analysis that draws each engine's current at its joints
