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
250 MHz (period 4.0 ns), which are asynchronous to each other.

This document specifies the code, the decoding rules, the engine and the top
level, and derives the sizes, margins and latencies of the design. The ports,
stream protocols and registers are specified in the interface specification,
which also gives the outcome of every case where two requests meet.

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
       arrival-order queue, load bus to the engines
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

The block holds about 112,000 placed instances, estimated as 25,000 in each
engine and 12,000 in the top logic, and 65 SRAM macros.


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

The shifts are computed from the group and the index. With
*n*\ :sub:`k` = *i* + *k*\ *g* (at most 120) and its carry
*q*\ :sub:`k` = *n*\ :sub:`k` div 16 (0 to 7), the shifts are

   *s*\ :sub:`0`\ (*c*) = 0,

   *s*\ :sub:`k`\ (*c*) = (*a*\ :sub:`k`\ *g* + 61\ *q*\ :sub:`k`) mod 64
   for *k* = 1, 2, 3, with *a*\ :sub:`1` = 5, *a*\ :sub:`2` = 6 and
   *a*\ :sub:`3` = 44.

The row block within layer *k* is *n*\ :sub:`k` mod 16, so each layer needs
one 7-bit sum, its low four bits and its top three bits. Layer 0 is never
rotated, so its forward and reverse rotators reduce to wires. The factors
*a*\ :sub:`k` keep the matrix free of 4-cycles. The carry term sets the rank
of the parity columns. A shift whose lowest bit is linear in the counter bits
leaves the parity columns short of the rank of *H*, while the carry of
*i* + *k*\ *g* with an odd factor (61) in layers 1 to 3 makes the two ranks
equal.

The module ``ldpc_matrix`` computes the row blocks and the shifts from *g* and
*i* without a table. The engine keeps *g* and *i* as counters, evaluates the
module in C0 and registers its outputs at the end of C0.

Properties
----------

The matrix has no cycles of length 4. Two column blocks *c* and *c'* that share
row blocks in two layers *k* and *k'* would close a 4-cycle exactly when
*s*\ :sub:`k`\ (*c*) − *s*\ :sub:`k`\ (*c'*) ≡
*s*\ :sub:`k'`\ (*c*) − *s*\ :sub:`k'`\ (*c'*) (mod 64). The reference model
checks every such pair of columns and layers and finds none. It counts 43,008
cycles of length 6. The 64 bits of a column meet 64 different rows in each
layer, so the flips within one column never act on each other.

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
*k* = 1, *i* = 13 and *i'* = 0, which gives 7 cycles. Pairs involving earlier
groups are farther apart. The reference model asserts both distances.

Columns 0 to 15 (group 0) meet row block *i* of every layer, so they touch each
of the 64 row blocks exactly once, before any other column. The syndrome pass
uses this to clear the syndrome of a reused context (see `Decoding`_).

Rank and free parity positions
------------------------------

The 64 rows of a row block add up to the indicator of the column blocks that
the row block covers, whatever the shifts are. Every dependency among the row
blocks of the base matrix (64 row blocks by 576 column blocks) is therefore a
dependency of *H*. Each layer covers every column once, which gives three, and
the row-block mapping adds five more (the even row blocks of layers 0 and 2
cover the same columns, for instance). The base matrix has rank 56, so *H* has
at most rank 4,096 − 8 = 4,088 for any shifts, not 4,093.

The reference model computes both ranks by Gaussian elimination over GF(2).
*H* has rank 4,088, and its parity columns (column blocks 512 to 575) have
rank 4,088 too, so every data word can be encoded. Of the 4,096 parity bits,
4,088 are determined by the data and eight are free. The free positions are
the parity bits whose columns of *H* lie in the span of the lower-numbered
parity columns, found by elimination in ascending bit order.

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
target) comes from the CONFIG and FLIP_TARGET registers. An engine samples it
when the syndrome pass of a codeword starts and keeps it for that codeword.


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
two RAMs of a bank share their address and their access slot. The received RAM
is enabled for loads and decoding reads, and the decision RAM also for
decoding writes and unload reads. A decoding write that changes no bit of the
column is skipped, but its slot stays reserved, so the bank schedule never
depends on the data.

The syndromes lie in four 64x64 register files with one read and one write
port, one file for each layer. The syndrome word of row block *r* of layer *k*
lies in file *k* at word 16\ *ctx* + (*r* mod 16), so each file uses 32 of its
64 words. A syndrome write is skipped when the column flips nothing, outside
the syndrome pass.

Bank schedule
-------------

In every cycle in which a column issues, decoding reads the bank of that column
and writes the decision word of the column issued four cycles earlier. Since 4
is not a multiple of 5, the write goes to the bank after the one being read
(mod 5), and a read and a write never meet in one bank. The load of the next
codeword and the unload of the previous result use the three banks left over.
Decoding goes first, then the unload, then the load, and a load never
overtakes the unload in the same context. The bank of a load or unload word is
fixed by its address, so it can wait for up to three cycles, and again after
every context switch, because 576 mod 5 is 1 and the phase of the decoding
banks moves. The load path holds a pin register and four words, and the unload
path two words behind the bank read and the pin registers, enough for these
waits and for the registered ready signals at the engine boundary.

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
     - column counters (*g*, *i*), one-hot bank and word of the context and
       ``ldpc_matrix``, giving the addresses and enables of the codeword RAMs
       and the four register files, sampled by the macros at the end of C0
   * - C1
     - RAM and register-file read (240 ps clock to output, an estimate) and
       5:1 bank multiplexers on the received and decision words, registered,
       with the first touch of the syndrome pass read as zero
   * - C2
     - four forward rotations of the syndrome words by *s*\ :sub:`k`\ (*c*),
       mismatch *x* XOR *y*, registered
   * - C3
     - metric (unsatisfied checks plus mismatch, as three bit planes),
       compare with *T* and flip, giving the new decision word and four new
       aligned syndrome words, registered with the metric
   * - C4
     - decision write, four reverse rotations, metric thermometer (metric ≥
       *t*, *t* = 1 to 5) and the first half of the five 64-bit population
       counts
   * - C5
     - syndrome writes to the four register files, zero flags of the written
       words and the second half of the population counts
   * - C6
     - the five 16-bit pass counts accumulate, and after the last column the
       stop test is made
   * - C7
     - threshold selection after the last column, written to the threshold
       register at the end of C7 and used from C8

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

Clock gates sit on the pipeline groups C1 to C3 and C4 to C7, on the metric
and count registers, on the configuration registers and on the entries of the
load and unload paths. Each gate is an ICG cell behind the wrapper
``ldpc_clock_gate``, with its test enable tied to ``scan_en`` and its enable
forced on while the reset of its domain is active, so gated registers take
their reset values. An engine reports idle (``st_idle``) only when no context
holds a codeword, its load and unload paths are empty and its last column has
passed C7.

Stage budgets
-------------

Every flop-to-flop path has 907 ps at the slow corner (the 937 ps period less
30 ps of setup uncertainty). The table gives the estimated delay of the
longest path of each stage, with about 100 ps of clock to output and 30 ps of
setup for the kit's flops at the slow corner. The macros have typical-corner
views only (218 ps clock to output and 50 ps setup), which sign-off derates by
10% to 240 ps and 55 ps, so every figure that includes a macro is an estimate.

.. list-table:: Stage budgets at the slow corner (estimates)
   :header-rows: 1
   :widths: 10 60 15 15

   * - stage
     - longest path
     - delay (ps)
     - slack (ps)
   * - C0
     - counters, 7-bit sums and shift arithmetic of ``ldpc_matrix``, or the
       row block through the address multiplexer and the wire to the
       farthest register file, setup
     - 400
     - 507
   * - C1
     - macro clock to output, wire, 5:1 multiplexer, setup
     - 450
     - 457
   * - C2
     - shift fan-out, six levels of 2:1 multiplexers, wire across the
       64 lanes, setup
     - 600
     - 307
   * - C3
     - threshold fan-out, two full adders, compare, flip, syndrome update,
       setup
     - 520
     - 387
   * - C4
     - reverse rotation (as C2)
     - 600
     - 307
   * - C5
     - 64-bit zero detect and population-count adders, setup
     - 300
     - 607
   * - C6
     - 16-bit accumulate, or the stop test with its fan-out to the issue
       logic
     - 350
     - 557
   * - C7
     - five 16-bit compares with the flip target, priority select, setup
     - 340
     - 567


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
first. The load sequencer reads a complete slot in order, reads ahead into a
buffer of four words, and sends each word on the load bus when the target
engine's registered ``ld_ready`` allows. A framing error frees its slot
without a load. ``rd_ready`` is registered and is high only while the
configuration has been taken after the last core reset, the order queue has
room and a staging slot can take the beats that may still arrive.

Collector
---------

The collector follows the arrival-order queue. For a decodable codeword it
waits for a free output slot and then raises ``ul_ready`` of that engine only,
and only as long as every beat it has allowed belongs to the codeword. It
writes every beat into the output slot in the cycle after the beat arrives, so
an engine never waits for it once it has started. For a framing error it marks
a free slot as zero without writing it.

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
count every delivered codeword. The register map is in the interface
specification.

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

The result of every delivered codeword (pass count and fail flag) crosses to
the register domain in the same way, as held data, a toggle and an
acknowledge. A codeword takes at least 512 cycles to deliver, far more than a
handshake, so one held result suffices. The register domain adds each
received result to its counters.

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
that a netlist or layout uses only usable shapes from the list. The original
plan packed the received and decision bits of a column into one 256x128 word.
Each such word is now split into a received RAM and a decision RAM of 256x64
with a shared address, so the banking, the 5:1 multiplexer and every latency
stay as they were.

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
5.02 GB/s. The load bus carries 576 beats a codeword and the ``cd_`` stream
512, so at this rate they are busy 66% and 59% of the time.

Codeword latency
----------------

The codeword latency is counted in ``core_clk`` cycles from the rising edge at
which the last ``rd_`` beat of a codeword is transferred to the rising edge at
which the first ``cd_`` beat of the same codeword is transferred. It is
specified for an isolated codeword with *P* passes, which meets an idle block
(every engine idle, both output slots free), a configuration already taken,
and ``cd_ready`` held high. The table counts the edges from the last ``rd_``
beat (edge 0). *S* is the edge that ends the C0 of column 575 in the last
pass.

.. list-table:: Latency of an isolated codeword
   :header-rows: 1
   :widths: 70 30

   * - step
     - edge
   * - last ``rd_`` beat transferred into the input registers
     - 0
   * - staging bank registers loaded, slot complete
     - 1
   * - staging write of the last beat, first read of the slot registered
     - 2
   * - first read sampled by the staging RAM
     - 3
   * - word at the RAM output written into the read-ahead buffer
     - 4
   * - load bus registers (``ld_valid``, ``ld_data``)
     - 5
   * - engine load pin registers
     - 6
   * - codeword RAM write of column 0 (column *c* at 7 + *c*)
     - 7
   * - codeword RAM write of column 575, context loaded
     - 582
   * - syndrome pass starts
     - 583
   * - C0 of column 0 of the syndrome pass ends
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
   * - output bank registers loaded
     - *S* + 11
   * - output RAM write of word 0 (word *w* at *S* + 12 + *w*)
     - *S* + 12
   * - output RAM write of word 511, slot complete
     - *S* + 523
   * - first read sampled by the output RAM
     - *S* + 524
   * - word written into the output buffer
     - *S* + 525
   * - ``cd_`` output registers loaded
     - *S* + 526
   * - first ``cd_`` beat transferred
     - *S* + 527

The codeword latency is therefore

   *L*\ (*P*) = 580\ *P* + 1,106 cycles,

which is 1,686 cycles for an error-free codeword, 4,586 cycles (4.30 us) at
six passes and 9,806 cycles at 15 passes. The last ``cd_`` beat follows 511
cycles after the first. The difference *L*\ (*P* + 1) − *L*\ (*P*) is the pass
length of 580 cycles. The testbench measures *L*\ (*P*) at the ports for
isolated codewords of several pass counts and derives the pass length from
the differences. These figures must equal the values given here. It also
measures the mean codeword interval in a sustained six-pass workload, which
is 870.5 cycles once the engines run in step and must not exceed 876.


Clocks
======

``core_clk`` (937 ps) clocks the engines, the dispatcher and the collector.
``reg_clk`` (4.0 ns) clocks only the register block and its side of the
crossings. The two are asynchronous, and every path between them is one of the
crossings listed below. Both clocks run at 10 ns in the scan shift mode.

``core_clk`` enters at the middle of the south edge, climbs the vertical
channel between the two southern engines to the centre of the die and
branches along the central channel to the four engine clock pins and into the
two strips. Each engine has its own tree from its clock pin, which is at the
middle of its port edge. ``reg_clk`` enters at the south-west corner beside
the register block.

Synchronizers
-------------

Every single bit that crosses between the domains ends in a two-stage
synchronizer (``ldpc_sync``) in the receiving domain, with the two flops placed
next to each other and no logic between them. A first stage that samples a changing input can become
metastable. The probability that it is still unresolved falls exponentially
with the time left before the second stage samples it, and the mean time
between failures grows with exp((*T*\ :sub:`c` − *t*\ :sub:`setup`)/τ), as
described in *Synchronization of Sequential Logic* (Sincronización de Lógica
Secuencial), sections Estado Metaestable (metastable state) and
Sincronizadores (synchronizers), equation 3.27. A synchronizer that waits one full cycle gives a safe MTBF
for most systems. The
kit states neither τ nor *T*\ :sub:`0` for its flops, so the margin is given as
resolution time. In the core domain the first stage has about 777 ps (the
period less the uncertainty, a clock to output and a setup), and in the
register domain about 3.8 ns. The events are rare (a configuration write, a
delivered codeword at most every 512 cycles, a reset), which keeps the failure
rate far lower still.

Only single bits are synchronized. Multi-bit values cross as held data that is
stable from before its toggle changes until the receiver has taken it, and the
receiver loads it only once the synchronized toggle has changed, at least two
receiving cycles later. Every crossing path, including the asynchronous reset
inputs into their own synchronizers, is bounded to one ``core_clk`` period
(937 ps) with a maximum delay that ignores clock latency and has no hold check.
This keeps each held value settled well before it is used, and it keeps the
order in which a domain's reset and the registers it clears reach the other
domain (see `Resets`_). No scan chain ends on the first stage of a
synchronizer.

.. list-table:: Crossings
   :header-rows: 1
   :widths: 30 15 55

   * - crossing
     - direction
     - form
   * - configuration (26 bits)
     - register to core
     - held data, request toggle, acknowledge back
   * - result of a delivered codeword (5 bits)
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
     - four independent levels, each through its own synchronizer


Resets
======

Each domain has its own asynchronous, active-low reset input (``core_rst_n``,
``reg_rst_n``). Each is synchronized in its own domain by two flops
(``ldpc_reset_sync``), and every other register resets synchronously from that
synchronized reset, because the scan flops of ASAP7 have no asynchronous
reset. The clocks must therefore run during a reset. The synchronized core
reset is registered once more in the top before it reaches the engines, which
register it again at their pin. Every clock gate opens while its domain's
reset is active, so gated registers reset too.

A domain is in reset while its synchronized reset is high, which begins at
the second rising edge of its clock after the reset input falls and ends at
the second rising edge after it rises (one edge later in either case when the
input changes within the setup window of an edge). While a domain is in reset
its ports accept nothing. ``rd_ready`` and ``cd_valid`` are low in every cycle
in which the synchronized core reset is high, and ``csr_ack`` in every cycle
in which the synchronized register reset is high, so each of them is gated by
the synchronized reset of its domain after its output register.

Minimum lengths
---------------

A reset must last at least 16 ``core_clk`` cycles for the core domain and at
least 4 ``reg_clk`` cycles for the register domain, with both clocks running.

- The core reset reaches the engines three edges after the synchronized reset
  rises (top register, engine pin register), and their clock gates open one
  cycle later, so 16 cycles leave every engine register more than ten cycles
  of reset.
- The register domain must see every core reset, because it re-sends the
  configuration when the reset ends. It sees a level that lasts two
  ``reg_clk`` periods plus the crossing bound (8.9 ns), or 12.9 ns when its
  first stage resolves late. 16 cycles of ``core_clk`` are 15.0 ns.
- The core domain sees a register reset within the crossing bound and three
  ``core_clk`` cycles (3.7 ns), before the register domain's own handshake
  registers change one ``reg_clk`` cycle (4.0 ns) after its synchronized reset
  rises. Four ``reg_clk`` cycles cover the synchronizer, the clock gates and
  the counters.

Handshakes during a reset
-------------------------

While its peer is in reset, each domain clears its own handshake toggles and
pending flags, and its own reset clears them too. The register domain marks
the configuration as needed while either domain is in reset, so it sends its
current configuration once when both are out of reset, without waiting for a
write. A domain changes a toggle no earlier than one of its cycles after its
synchronized reset rises, and that reset reaches the peer over a path bounded
to one ``core_clk`` period, so the peer sees the reset no later than the toggle
and never takes the cleared toggle for an event.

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
starts a fresh codeword, so the rest of a codeword cut by the reset forms one
framing error. ``rd_ready`` stays low until the core has taken a configuration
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
     - 0x0000_0003 (core in reset, a transfer waiting, no engine idle)
   * - CODEWORDS to PASSES
     - their values, unchanged

While the register domain is in reset no access is possible, and the core
domain's ports run as usual.


Port timing
===========

Each port of the top is registered next to its pin, so the part of the period
outside the block is given by its budget and the block keeps the rest. The
budgets follow the model of *Design Constraints* (设计约束), chapter 4,
section 4.1.2 (input delay) and section 4.1.3 (output delay). For an input,
the period is the sum of the outside launch and logic (the input delay) and
the inside logic and setup. For an output it is the sum of the inside clock to
output and logic and the outside logic and setup (the output delay). Sign-off
counts the budgets from the mean clock arrival at the port registers, so the
insertion delay of the clock tree is not charged to the inside share, but the
skew of each port register from that mean is. The minimum input and output
delays are zero.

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
     - pin to the load enable of the output registers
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

At the engine boundary every port except ``core_clk`` and ``scan_en`` meets a
register next to its pin on both sides, so each crossing of the boundary is a
single flop-to-flop wire. Each side takes half of the period as its outside
delay (468.5 ps), which leaves each side 438.5 ps inside, the 30 ps of
uncertainty being counted on both sides. The longest wire is the unload bus
from a western engine to the collector, about 230 um. In the shift mode the
engine's scan ports and ``scan_en`` take half of the 10 ns period in the same
way.


Scan
====

Scan is full. Every flop is a scan flop on a chain of one clock domain, at
most 1,000 flops long, and no chain ends on the first stage of a synchronizer.
Each engine has four chains, wired in the top to ``scan_in[4e+j]`` and
``scan_out[4e+j]`` for engine *e* and chain *j*. The top has seven
``core_clk`` chains on bits 22 to 16 and one ``reg_clk`` chain on bit 23. The
chains are stitched by the flow after placement, so the RTL ties the top's
scan outputs low.

In the functional mode ``scan_en`` is held low by case analysis. In the shift
mode both clocks run at 10 ns from their ports and ``scan_en`` is a timed
input. It reaches every scan-enable pin and clock-gate test enable through
buffers only, never through a flop, so its tree is timed in that mode.


Power
=====

The supplies are VDD and VSS. The engines route signals on M1 to M6, carry
their grid on M1, M2, M5 and M6, and have their supply pins on M6, which runs
horizontally. The top routes signals on M1 to M7 and carries its main grid on
M8 (horizontal) and M9 (vertical). Because M8 runs parallel to the engines' M6
pins, the top joins each engine with vertical M7 straps at a pitch of at most
20 um, each crossing an M6 pin of its net. The rest of M7 over the engines
carries vertical top wires.

The static IR-drop limit of 3% a rail is shared between the levels, since
their drops add. The engine has 2.0% of it and the top 1.0%. The engine's own
analysis is fed at the points where the M7 straps cross its M6 pins, not along
the whole pin, so the drop along M6 between joints is counted. That drop is
about 4.8 uV times the square of the joint pitch in um, which is 1.9 mV, or
about 0.3% of the rail, at 20 um.

The requirements assume 3 mW for each 256x64 macro and 2 mW for each 64x64
macro. The kit's Liberty gives about 2.9 mW for a 256x64 and up to 5.7 mW for
a 64x64 with both of its clocks at 1,067 MHz, so the sign-off analysis, which
uses Liberty power, is no easier than that assumption, and no macro power is
added on top.


Floorplan
=========

Engine outline
--------------

Engine utilization is the standard-cell area (taps, buffers and clock tree
included, fill and decap not) over the core area outside the macros and their
keep-out halos of 1 um. The floorplan script sets the outline from the cell
area of the engine's synthesis so that the utilization comes to 56% at the
widest aspect that is allowed (1.5), which gives the ports the longest edge.
The height is a whole number of 2.16 um, the common pitch of the rows and of
the M4 tracks at the macros' pins.

At the estimate of 25,000 instances and about 0.125 um\ :sup:`2` an instance
(the standard-cell LEF areas, with 2,900 scan flops), the cells, taps and port
buffers take about 3,246 um\ :sup:`2`, which needs 5,797 um\ :sup:`2` of
placeable area. The 14 macros with their halos block 9,189 um\ :sup:`2`. The
outline is then about 147.6 by 101.5 um (aspect 1.45), and the macros take
about 53% of it. The outline is recomputed from each synthesis, and the first
synthesis record gives the figure that holds.

All engine ports are on the south edge in R0, with the load, configuration,
status and scan ports in the west half of the gap between the southern
corners, the unload port in the east half and the clock pin in the middle. The
five RAM pairs go in bank order round the die: one in the south-west corner,
three along the north edge and one in the south-east corner. In each pair the
received RAM (MY) and the decision RAM (R0) face a shared channel with their
pins. The channel is sized from its escapes, which leave through its open end
on half of the vertical M3 and M5 tracks, or from room for five hold buffers on
each timed macro input, whichever is wider. For a RAM pair (about 267 nets) that
is 11.0 um. The channel holds the pair's bank-local cells. The four register
files sit as one group in the middle above the ports, in two pairs with 6.0 um
channels, below a band that carries half of their escapes on M4 and M6. The
trial placement must show no global-routing overflow and no datapath region
above 70% local density, and the macros are rearranged before RTL freeze until
it does.

Top outline
-----------

The top is 2:1. The four engines form a 2 by 2 array: ``u_engine0``
(north-west) and ``u_engine2`` (north-east) in R0 with their ports facing
south, ``u_engine1`` and ``u_engine3`` mirrored about the x axis (MX) with
their ports facing north, so that all four open onto the central horizontal
channel. The height is two engine heights, the central channel of 12 um and an
edge gap of 5 um above and below, and the width is twice the height. Three
vertical channels of 12 um separate the west strip, the two engine columns and
the east strip, and the strips take the rest of the width. At the estimated
engine outline this gives about 450 by 225 um with strips of about 59 um. The
plan's figure of about 424 by 212 um assumed an engine of 142 by 95 um without
the halos, the height grid and the edge gaps.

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


Verification
============

The bit-exact reference model (``model/ldpc_model.py``) encodes, decodes,
prints per-pass traces and checks the code's properties, and a committed
script (``tests/gen_cases.py``) writes the test vectors from it into
``tests/cases/``. The self-checking top-level testbench compares
every delivered codeword, pass count and fail flag with those vectors, tests
each reset alone in mid-traffic with an access in the first cycle after it
ends, and runs a sustained six-pass workload that prints the codeword interval
and gives the activity for power. The engine is tested where it stands, by the
top's testbench. The figures that the testbench prints, and the latencies it
measures, are compared with the values of this specification.
