Latency
=======

Gilthead-LDPC decodes a codeword in passes of 580 ``core_clk`` cycles. An
isolated codeword of *P* passes, which meets an idle block with the
configuration already taken and ``cd_ready`` held high, takes
580\ *P* + 1,106 cycles from the edge that transfers its last ``rd_`` beat
to the edge that transfers its first ``cd_`` beat, and 580\ *P* + 1,617
cycles to its last ``cd_`` beat. These are the figures of the original
specification.

Measured latencies
------------------

The figures below were measured by the testbench's run ``passes``
(``+test=passes``) on the RTL and bench of commit 58c1454, built with
Verilator as the sign-off command builds it. The run decodes the codewords
of 1 to 15 passes at pass limits of 1 to 15 with thresholds that flip
nothing, and it fails if any isolated codeword misses the specified
latency by a single cycle. The sign-off command's bench check on the same
RTL read ``bench_pass_cycles`` 580 and ``bench_codeword_latency_cycles``
5,097.

.. list-table:: Isolated codeword, cycles from the last ``rd_`` beat
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - passes
     - first ``cd_`` beat, specified
     - first ``cd_`` beat, measured
     - last ``cd_`` beat, specified
     - last ``cd_`` beat, measured
   * - 1
     - 1,686
     - 1,686
     - 2,197
     - 2,197
   * - 2
     - 2,266
     - 2,266
     - 2,777
     - 2,777
   * - 3
     - 2,846
     - 2,846
     - 3,357
     - 3,357
   * - 4
     - 3,426
     - 3,426
     - 3,937
     - 3,937
   * - 5
     - 4,006
     - 4,006
     - 4,517
     - 4,517
   * - 6
     - 4,586
     - 4,586
     - 5,097
     - 5,097
   * - 7
     - 5,166
     - 5,166
     - 5,677
     - 5,677
   * - 8
     - 5,746
     - 5,746
     - 6,257
     - 6,257
   * - 9
     - 6,326
     - 6,326
     - 6,837
     - 6,837
   * - 10
     - 6,906
     - 6,906
     - 7,417
     - 7,417
   * - 11
     - 7,486
     - 7,486
     - 7,997
     - 7,997
   * - 12
     - 8,066
     - 8,066
     - 8,577
     - 8,577
   * - 13
     - 8,646
     - 8,646
     - 9,157
     - 9,157
   * - 14
     - 9,226
     - 9,226
     - 9,737
     - 9,737
   * - 15
     - 9,806
     - 9,806
     - 10,317
     - 10,317

The six-pass workload codeword at the reset configuration (CONFIG 0x024C)
also takes 4,586 cycles to its first beat and 5,097 to its last. The pass
length, the difference between consecutive pass limits, is 580 cycles at
every step, against the limit of 584.

Memory change
-------------

No latency moved with the change from the 256x128 macro to banked 256x64
macros. Each former 256x128 word is a received RAM and a decision RAM of
256x64 that share their address and enables, so every access, the 5:1 bank
multiplexer and the pipeline stages around it take the same cycles as
before. The five cycles by which the first design missed the six-pass
figure (5,102 cycles) were in the collector, and were removed there.

Six-pass latency
----------------

The 5,097 cycles of the six-pass codeword are spent as follows. The edges
are listed in full in the specification, section Throughput and latency.

.. list-table:: Cycles of the six-pass codeword
   :header-rows: 1
   :widths: 70 15 15

   * - step
     - cycles
     - edge reached
   * - staging slot complete, prefetch, load bus and the engine's load buffer
     - 6
     - 6
   * - load of the codeword into the engine, 576 columns
     - 577
     - 583
   * - six passes of 580 cycles, to the end of C0 of column 575 in the last
       pass (*S*)
     - 3,476
     - 4,059
   * - stop test, first unload read, unload buffer and ``ul_`` pin registers
     - 9
     - *S* + 9
   * - collector pin registers to the last of 512 beats
     - 512
     - *S* + 521
   * - slot full, read of word 0 from the output RAM, output buffer and
       ``cd_`` registers, first ``cd_`` beat
     - 6
     - *S* + 527
   * - the other 511 ``cd_`` beats
     - 511
     - *S* + 1,038
