=====================================
Gilthead-LDPC interface specification
=====================================

This document specifies what is seen at the ports of ``ldpc_top`` and in its
registers: the ports, the two data streams, the register port, the register
map, and the outcome wherever two requests can meet on one address or
resource. It also specifies the ports of the engine partition as the top uses
them. The decoding rules, the code and the derivation of every latency are in
the specification.

Conventions
===========

A signal is high at an edge when a register clocked by that rising edge
samples it high, that is, when it is high just before the edge. A transfer on
a valid/ready stream happens at every rising edge of ``core_clk`` at which
both valid and ready are high. Bit 0 is the least significant bit of every
bus. A domain is in reset while its synchronized reset is high. That reset
rises at the second rising edge of the domain's clock after the reset input
falls and falls at the second rising edge after the input rises, or one edge
later in either case when the input changes within the setup window of an
edge. Every window and latency in this document is counted in cycles of a
clock and holds in both speed grades of the block, with ``core_clk`` at
1,067 MHz or 1,200 MHz. The specification, section Speed grades, gives the
main ones in nanoseconds for each grade.


Ports of ldpc_top
=================

.. list-table::
   :header-rows: 1
   :widths: 16 8 7 11 40 18

   * - port
     - dir
     - width
     - clock
     - function
     - in reset
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1,067 MHz, or 1,200 MHz in the speed grade of release
       2.0
     -
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core domain reset, active low
     -
   * - ``reg_clk``
     - in
     - 1
     -
     - register clock, 250 MHz, asynchronous to ``core_clk``
     -
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register domain reset, active low
     -
   * - ``rd_valid``
     - in
     - 1
     - ``core_clk``
     - read data beat present
     - ignored
   * - ``rd_ready``
     - out
     - 1
     - ``core_clk``
     - the block takes a beat at this edge if ``rd_valid`` is high
     - 0
   * - ``rd_data``
     - in
     - 64
     - ``core_clk``
     - received word of one column block
     - ignored
   * - ``rd_last``
     - in
     - 1
     - ``core_clk``
     - last beat of a codeword
     - ignored
   * - ``cd_valid``
     - out
     - 1
     - ``core_clk``
     - corrected data beat present
     - 0
   * - ``cd_ready``
     - in
     - 1
     - ``core_clk``
     - the buffer manager takes the beat
     - ignored
   * - ``cd_data``
     - out
     - 64
     - ``core_clk``
     - decisions of one data column block
     - any
   * - ``cd_last``
     - out
     - 1
     - ``core_clk``
     - last beat of a codeword
     - 0
   * - ``cd_passes``
     - out
     - 4
     - ``core_clk``
     - pass count of the codeword, 0 for a framing error
     - 0
   * - ``cd_fail``
     - out
     - 1
     - ``core_clk``
     - the codeword is not corrected
     - 0
   * - ``csr_req``
     - in
     - 1
     - ``reg_clk``
     - register request
     - ignored
   * - ``csr_we``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write, 0 for a read
     - ignored
   * - ``csr_addr``
     - in
     - 16
     - ``reg_clk``
     - byte address, bits 1 and 0 ignored
     - ignored
   * - ``csr_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data
     - ignored
   * - ``csr_ack``
     - out
     - 1
     - ``reg_clk``
     - request done, high for one cycle
     - 0
   * - ``csr_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data in the acknowledge cycle, 0 otherwise
     - 0 from the second cycle
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, low in functional operation
     -
   * - ``scan_in``
     - in
     - 24
     - both
     - chain inputs: bit 4\ *e* + *j* is chain *j* of engine *e*, bits 22
       to 16 the top's ``core_clk`` chains, bit 23 its ``reg_clk`` chain
     -
   * - ``scan_out``
     - out
     - 24
     - both
     - chain outputs, numbered as ``scan_in``
     -

The column "in reset" gives the value of each output while its domain is in
reset and the treatment of each input. ``cd_data``, ``cd_last``,
``cd_passes`` and ``cd_fail`` are meaningful only while ``cd_valid`` is high,
but ``cd_last``, ``cd_passes`` and ``cd_fail`` are never unknown after a
reset. Every port is registered next to its pin. ``rd_ready``, ``cd_valid``,
``cd_last``, ``cd_passes``, ``cd_fail`` and ``csr_ack`` are also gated by the
synchronized reset of their domain after their registers, so that no port
takes or offers a transfer in a cycle in which the logic behind it is in
reset. ``csr_rdata`` is not gated. A read taken at the edge at which the
register domain enters reset leaves its data on ``csr_rdata`` for the first
cycle in reset, while ``csr_ack`` stays low.


Read data stream
================

The flash channel sequencer sends each codeword as 576 beats on ``rd_``. Beat
*c* carries column block *c* of the received word, with bit *b* of
``rd_data`` holding codeword bit 64\ *c* + *b*, and ``rd_last`` marks beat 575.
The block takes a beat at every edge at which ``rd_valid`` and ``rd_ready``
are high. It places no rule on ``rd_valid``, ``rd_data`` or ``rd_last``
between transfers, and it never drops a beat that it has taken, except in a
core reset. ``rd_ready`` can fall at any edge, including within a codeword.

Framing
-------

Every transferred ``rd_last`` ends one codeword and yields exactly one
``cd_`` codeword, and codewords leave in the order of their ``rd_last``
transfers. A codeword is decodable when its ``rd_last`` is on beat 575.
Otherwise it is a framing error, is not decoded, and its ``cd_`` codeword is
512 zero words with ``cd_passes`` = 0 and ``cd_fail`` = 1.

.. list-table:: Framing cases
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - ``rd_last`` on beat 575
     - The codeword is decodable and goes to engine *n* mod 4, where *n*
       counts the decodable codewords since the last core reset.
   * - ``rd_last`` early, on beat *k* < 575 (beat 0 included)
     - The *k* + 1 beats are one framing error.
   * - ``rd_last`` late, on beat *k* > 575
     - Beats 0 to 575 and the dropped beats 576 to *k* are one framing
       error.
   * - ``rd_last`` missing, the next codeword sent without a break
     - The codeword and the following one, up to its ``rd_last``, are one
       framing error, and the codeword after that is framed normally.
   * - a codeword cut by a core reset
     - The beats taken before the reset are lost with no ``cd_`` codeword.
       After the reset the block starts a fresh codeword, so the rest of the
       cut codeword, up to its ``rd_last``, is framed as a codeword of its
       own. It is a framing error unless it is 576 beats with ``rd_last`` on
       the last.


Corrected data stream
=====================

Each codeword leaves as 512 beats on ``cd_``. Beat *j* carries the decisions
of column block *j*, with bit *b* of ``cd_data`` holding codeword bit
64\ *j* + *b*, and ``cd_last`` marks beat 511. ``cd_passes`` and ``cd_fail``
hold the result of the codeword on every one of its beats. For a decoded
codeword ``cd_passes`` is the pass count (1 to 15, the syndrome pass
included), and ``cd_fail`` is 1 when the syndrome was still nonzero at the
pass limit. A failed codeword still delivers its decisions.

A beat is transferred at every edge at which ``cd_valid`` and ``cd_ready`` are
high. Once ``cd_valid`` is high it stays high, and ``cd_data``, ``cd_last``,
``cd_passes`` and ``cd_fail`` stay unchanged, until the beat is transferred or
the core domain enters reset. ``cd_valid`` may be low between beats and
between codewords.

``cd_ready`` may stay low for any time. The block then holds its output,
stops taking unloads once its two output slots are full, and stops its
engines once both contexts of each hold finished codewords. It then stops
loading, fills its staging slots and finally holds ``rd_ready`` low. No data
is lost and decoding resumes when ``cd_ready`` rises.


Register port
=============

A request is taken at a rising edge of ``reg_clk`` at which ``csr_req`` is
high, ``csr_ack`` is low and the register domain is not in reset. ``csr_ack``
is high for exactly the following cycle, and ``csr_rdata`` holds the read data
in that cycle (0 for a write). ``csr_rdata`` is 0 in every other cycle, except
in the first cycle of a register reset (see the table of ports). The
requester keeps ``csr_we``, ``csr_addr`` and ``csr_wdata`` stable while
``csr_req`` is high and ``csr_ack`` is low. It may hold ``csr_req`` high
through the acknowledge cycle and change the other inputs in that cycle. A
request is taken no earlier than two edges after the previous one, so the port
serves at most one request every two cycles, and exactly that while
``csr_req`` stays high.

A request is carried out at the edge that takes it. A read returns the value
that the register held just before that edge, and a write takes effect at that
edge. ``csr_addr`` is a byte address, and its bits 1 and 0 are ignored.
Addresses outside the map read 0 and ignore writes, and they are acknowledged
like the others.


Register map
============

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 16 48

   * - address
     - name
     - access
     - reset value
     - content
   * - 0x0000
     - ID
     - RO
     - 0x4C44_5043
     - constant
   * - 0x0004
     - CONFIG
     - RW
     - 0x0000_024C
     - decoding configuration, fields below
   * - 0x0008
     - FLIP_TARGET
     - RW
     - 0x0000_0002
     - [15:0] flip target (2), [31:16] read 0
   * - 0x000C
     - STATUS
     - RO, RC
     - see below
     - fields below, bit 2 cleared by a read
   * - 0x0010
     - CODEWORDS
     - RO
     - 0
     - codewords delivered (``cd_last`` transferred), 32 bits, wraps
   * - 0x0014
     - FAILURES
     - RO
     - 0
     - of those, the ones with ``cd_fail`` = 1, framing errors included
   * - 0x0018
     - FRAMING_ERRORS
     - RO
     - 0
     - of those, the framing errors (``cd_passes`` = 0)
   * - 0x001C
     - PASSES
     - RO
     - 0
     - sum of ``cd_passes`` over those codewords, 32 bits, wraps

.. list-table:: CONFIG
   :header-rows: 1
   :widths: 12 22 12 54

   * - bits
     - field
     - reset
     - meaning
   * - [3:0]
     - pass_limit
     - 12
     - highest pass count, syndrome pass included (0 acts as 1)
   * - [6:4]
     - first_threshold
     - 4
     - threshold of pass 2
   * - [7]
     -
     - 0
     - reads 0, writes ignored
   * - [10:8]
     - threshold_floor
     - 2
     - threshold when no count reaches the flip target
   * - [31:11]
     -
     - 0
     - read 0, writes ignored

.. list-table:: STATUS
   :header-rows: 1
   :widths: 10 20 8 8 54

   * - bits
     - field
     - access
     - reset
     - meaning
   * - [0]
     - core_in_reset
     - RO
     -
     - the register domain sees the core domain in reset
   * - [1]
     - config_pending
     - RO
     - 1
     - a configuration waits to be sent or has been sent and not yet taken
       by the core domain
   * - [2]
     - failure_seen
     - RC
     - 0
     - a codeword with ``cd_fail`` = 1 has been counted since the last read
       of STATUS
   * - [3]
     -
     - RO
     - 0
     - reads 0
   * - [7:4]
     - engines_idle
     - RO
     -
     - bit 4 + *e* is ``st_idle`` of engine *e*, read through a
       synchronizer, and all four read 0 while bit 0 is 1
   * - [31:8]
     -
     - RO
     - 0
     - read 0

RC marks a bit that a read of its register clears. Bits 0 and 7 to 4 follow
the core domain and have no reset value of their own. STATUS[2] exists from
release 1.2, and releases 1.0 and 1.1 read it as 0. It is set by the codewords
that FAILURES counts, framing errors included.

The register domain sends the configuration to the core after every write of
CONFIG or FLIP_TARGET and once after either domain leaves reset. Each
transfer carries both registers. An engine samples the configuration that the
core domain holds when the syndrome pass of a codeword starts, and uses it for
the whole codeword.

The four counters change together, at one edge of ``reg_clk`` for each
delivered codeword, and only the register domain's reset clears them. They
count a codeword when its ``cd_last`` is transferred and both domains are out
of reset, within the windows given below. They change, and STATUS[2] is set,
within 5 ``reg_clk`` cycles of the ``cd_last`` transfer.


Where requests meet
===================

Configuration
-------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - CONFIG or FLIP_TARGET written while engines decode
     - Codewords already decoding keep their configuration. Every codeword
       whose syndrome pass starts after the core domain has taken the new
       values uses them. In particular, a codeword whose first ``rd_`` beat
       is transferred after STATUS[1] has been read as 0 following the write
       uses them.
   * - CONFIG written, then FLIP_TARGET
     - These are two transfers. A codeword may use the values after the
       first write and before the second, but never a mix of old and new
       fields of one register.
   * - a write while a transfer is pending
     - The write takes effect in the register at once. Its values are sent
       when the pending transfer has been taken, and a series of writes may
       be sent as one transfer with the last values.
   * - a write at the edge at which a transfer starts
     - The transfer carries the values from before the write, and a further
       transfer follows with the written values.
   * - a write while the core domain is in reset
     - The write is taken and acknowledged, and the core receives the
       current values once after its reset ends.

Statistics and status
---------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - a counter read at the edge at which the counters change
     - The read returns the value from before the change.
   * - reading the four counters one after another
     - The reads are not atomic. A codeword delivered in between shows in the
       later reads only.
   * - STATUS read just after a write of CONFIG or FLIP_TARGET
     - STATUS[1] reads 1 until the register domain has seen the core take
       the transfer, and reads 0 from 9 ``reg_clk`` cycles after the last
       write, or after either domain leaves reset, while neither domain is in
       reset.

Failure flag
------------

STATUS[2] is cleared by the read that returns it rather than by a separate
write, because a failure counted between such a read and the write would
never show.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - a codeword counted with ``cd_fail`` = 1, framing errors included
     - STATUS[2] is set at the ``reg_clk`` edge at which the counters change.
   * - a STATUS read
     - The read returns STATUS[2] as it was before the edge that takes it,
       and STATUS[2] is cleared at that edge.
   * - a failure counted at the edge at which a STATUS read is taken
     - The read returns the value from before that edge, and STATUS[2] stays
       set, so the new failure shows at the next read.
   * - a write to STATUS
     - The write is ignored, and STATUS[2] is unchanged.
   * - reset of the register domain
     - STATUS[2] is cleared.
   * - reset of the core domain alone
     - STATUS[2] keeps its value. A read during the reset returns it and
       clears it as usual.

Register access while the core domain is in reset
-------------------------------------------------

Every register can be read and written. ID, CONFIG and FLIP_TARGET read their
values, and the counters keep theirs. STATUS reads 0x0000_0003 plus bit 2 from
the failure flag (0x0000_0007 while the flag is set), because the core is in
reset, a transfer waits (the one sent when the reset ends) and no engine reads
as idle. STATUS[0] rises and falls two or three ``reg_clk`` cycles after the
core domain's synchronized reset does.

Reset of the core domain alone
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - ``rd_`` beats in mid-codeword
     - Beats transferred before the core domain is in reset are lost with
       the rest of the core's state. ``rd_ready`` is low while the core
       domain is in reset.
   * - codewords held in the block
     - They are lost, and none of them is delivered.
   * - ``cd_`` codeword being delivered
     - It is cut short without ``cd_last``. ``cd_valid`` is low while the
       core domain is in reset.
   * - first ``rd_`` transfer after the reset
     - ``rd_ready`` rises once the core has taken a configuration sent after
       the reset. That takes at most 32 ``core_clk`` cycles after the core
       domain leaves reset while the register domain is out of reset, and
       longer if the register domain is itself in reset. The first beat
       taken is beat 0 of a fresh codeword.
   * - configuration
     - The core holds the reset values of CONFIG and FLIP_TARGET until it
       takes a configuration from the register domain. The one re-sent after
       the reset arrives long before any codeword taken after the reset
       starts decoding, so every such codeword uses the current register
       values.
   * - counters
     - They keep their values. A codeword whose ``cd_last`` is transferred
       within 16 ``core_clk`` cycles before the core domain enters reset may
       or may not be counted, and no codeword is counted twice.
   * - register port
     - It runs as usual (see the previous section).

Reset of the register domain alone
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - a request pending when the reset begins
     - A request taken before the register domain is in reset is carried
       out, but its acknowledge is suppressed if it falls in a cycle in
       reset. A requester that keeps ``csr_req`` high then sees the request
       taken again after the reset, and exactly one acknowledge.
   * - first access after the reset
     - A request held from the rise of ``reg_rst_n`` is taken at the third
       rising edge of ``reg_clk`` after the rise (the fourth when the rise is
       within the setup window of the first), and ``csr_ack`` follows in the
       next cycle. CONFIG and FLIP_TARGET read their reset values and the
       counters 0. STATUS[1] reads 1 until the core has taken the reset
       configuration.
   * - decoding and the streams
     - They continue with the core's current configuration. The reset values
       apply from the first codeword whose syndrome pass starts after the
       core has taken them.
   * - statistics during the reset
     - The counters are 0 and cannot be read. Codewords delivered while the
       core domain sees the register domain in reset are not counted. A
       codeword whose ``cd_last`` is transferred before the second rising
       edge of ``reg_clk`` after ``reg_rst_n`` rises is not counted, one
       transferred more than 4 ``core_clk`` cycles after the third such edge
       is counted, and one in between may or may not be.

Both domains in reset
---------------------

When both resets overlap, each has the effect given above for its own
domain. After both have ended, the register domain sends the reset
configuration once, and ``rd_ready`` rises when the core has taken it.


Engine ports
============

The engine ``ldpc_engine`` (parameter ``LANES`` = 64) is placed four times as
``u_engine0`` to ``u_engine3``. Every port except ``core_clk``, ``scan_en``
and ``ld_valid`` is registered inside the engine next to its pin, and its
driver or receiver in the top is a register too, so each crossing of the
boundary is one flop-to-flop wire. ``ld_valid`` comes from a register in the
top and reaches the load buffer's word enables and count through logic.
Directions are those of the engine.

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 64

   * - port
     - dir
     - width
     - function
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - synchronous reset, active low, from the top's reset synchronizer
       through one top register
   * - ``ld_valid``
     - in
     - 1
     - load beat present
   * - ``ld_ready``
     - out
     - 1
     - permission to send load beats
   * - ``ld_data``
     - in
     - 64
     - received word of one column block
   * - ``ld_last``
     - in
     - 1
     - beat 575 of the codeword
   * - ``ul_valid``
     - out
     - 1
     - unload beat present
   * - ``ul_ready``
     - in
     - 1
     - permission to send unload beats
   * - ``ul_data``
     - out
     - 64
     - decisions of one data column block
   * - ``ul_last``
     - out
     - 1
     - beat 511 of the codeword
   * - ``ul_passes``
     - out
     - 4
     - pass count of the codeword, on every beat
   * - ``ul_fail``
     - out
     - 1
     - fail flag of the codeword, on every beat
   * - ``cfg_pass_limit``
     - in
     - 4
     - CONFIG.pass_limit
   * - ``cfg_flip_target``
     - in
     - 16
     - FLIP_TARGET
   * - ``cfg_first_threshold``
     - in
     - 3
     - CONFIG.first_threshold
   * - ``cfg_threshold_floor``
     - in
     - 3
     - CONFIG.threshold_floor
   * - ``st_idle``
     - out
     - 1
     - no context holds a codeword, the load and unload paths are empty and
       the last column has passed C7
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, buffered to every scan-enable pin and clock-gate
       test enable, never registered
   * - ``scan_in``
     - in
     - 4
     - chain inputs
   * - ``scan_out``
     - out
     - 4
     - chain outputs, tied low in the RTL and connected when the flow stitches
       the chains

Load
----

The top sends each decodable codeword to one engine as 576 beats in column
order, with ``ld_last`` on beat 575, and never sends a framing error. The
engine takes a beat at every edge at which ``ld_valid`` is high, whatever
``ld_ready`` does. The top drives ``ld_valid`` high after edge *m* only if
``ld_ready`` was high at edge *m* − 1, and sends at most one beat a cycle. The
engine drives ``ld_ready`` high after an edge only if its six-word load buffer
holds at most three words after that edge, which leaves room for every beat
that this permits while a load waits for its bank. Beats of successive codewords may
follow each other without a gap.

Unload
------

The engine sends each finished codeword as 512 beats in column order, with
``ul_last`` on beat 511 and ``ul_passes`` and ``ul_fail`` unchanged on every
beat. It drives ``ul_valid`` high after edge *m* only if ``ul_ready`` was high
at edge *m* − 1, and each edge at which ``ul_ready`` is high permits at most
one beat. An edge with ``ul_ready`` high at which the engine has no word ready
permits nothing later. The top takes every beat with ``ul_valid`` high. It
raises ``ul_ready`` only for the engine that holds the oldest undelivered
codeword, once it has reserved an output slot for the whole codeword, and only
while the beats received from that engine plus the edges among the last three
with ``ul_ready`` high stay below 512, so that every beat it has permitted
belongs to that codeword.

Configuration, status and reset
-------------------------------

The ``cfg_`` inputs come from the core domain's configuration register and
change only when the core takes a new configuration. The engine samples all
four at the edge that ends the issue cycle (C0) of column 0 of a codeword's
syndrome pass. ``st_idle`` is registered and reads 0 during the engine's
reset. The engine is in reset from the edge after ``core_rst_n`` is sampled
low at its pin register, and its clock gates open while it is in reset.


Two-engine derivative
=====================

Release 3.0 is a derivative of the block with two engines, ``u_engine0`` and
``u_engine1``, in grade 1200 (the specification, section Two-engine
derivative). Everything in this document holds for it except what this
section gives. Its ports have the names, clocks, budgets and reset behaviour
given above, and only ``scan_in`` and ``scan_out`` are narrower.

.. list-table:: Ports of release 3.0 that differ
   :header-rows: 1
   :widths: 16 8 7 11 58

   * - port
     - dir
     - width
     - clock
     - function
   * - ``scan_in``
     - in
     - 16
     - both
     - chain inputs: bit 4\ *e* + *j* is chain *j* of engine *e* (bits 7
       to 0), bits 14 to 8 the top's ``core_clk`` chains, bit 15 its
       ``reg_clk`` chain
   * - ``scan_out``
     - out
     - 16
     - both
     - chain outputs, numbered as ``scan_in``

.. list-table:: STATUS[7:4] in release 3.0
   :header-rows: 1
   :widths: 10 20 8 8 54

   * - bits
     - field
     - access
     - reset
     - meaning
   * - [5:4]
     - engines_idle
     - RO
     -
     - bit 4 + *e* is ``st_idle`` of engine *e*, read through a
       synchronizer, and both read 0 while bit 0 is 1
   * - [7:6]
     - engines_idle
     - RO
     -
     - read as the bits of idle engines: 1 while bit 0 is 0, and 0 while
       bit 0 is 1

STATUS[7:4] read 0xF once both engines are idle, so software that waits for
all four engine bits runs unchanged. Bits 7 and 6 also read 1 while codewords
are decoded. After a core reset they rise as bit 0 falls, a few ``reg_clk``
cycles before bits 5 and 4, which follow the engines through their
synchronizers. STATUS in a core reset reads 0x0000_0003 plus bit 2, as
above.

A decodable codeword goes to engine *n* mod 2, where *n* counts the
decodable codewords since the last core reset, and codewords leave in the
order of their ``rd_last`` transfers as before. Every latency of one
codeword is unchanged. The mean codeword interval of a sustained six-pass
workload is at most 1,752 cycles (about 1,741, since each engine finishes a
six-pass codeword every 3,482 cycles), so the block takes and delivers half
the rate of the four-engine block, 2.82 GB/s at 1,200 MHz. The register map,
the stream protocols, the cases where requests meet, the reset behaviour and
the engine ports are those of the four-engine block.
