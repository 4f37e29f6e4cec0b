Tops of releases 1.3, 2.1 and 3.0 on the mended engines (t48, t49, t50)
=========================================================================

The tops of releases 1.3, 2.1 and 3.0 are laid out again from the source
copies mended by ``patches/load_buffer_and_status`` (design of commit
ee23e89), release 1.3's around four engines of run e34, release 2.1's
around four of e35 and release 3.0's around two of e35. At the top, patch
0001 changes the register crossing, so that STATUS[1] reads 1 while the
synchronized core reset is high, and patch 0003 extends the bench. The
stages, outlines, pins, macro places and constraints are those of t41, t22
and t29. The layouts come from ``make top-1067-lp``, ``make top-1200-lp``
and ``make top-x2``, and the whole runs from ``make
signoff-top-1067-lp-run`` (t48), ``make signoff-top-1200-lp-run`` (t49) and
``make signoff-top-x2-run`` (t50), each with ``SIGNOFF_FLAGS=--record``.

Layout
------

.. list-table:: Routed tops by the flow
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 1.3
     - release 2.1
     - release 3.0
   * - setup at SS / hold at FF
     - +69.1 / +10.5 ps
     - +32.4 / +13.7 ps
     - +27.9 / +15.1 ps
   * - farthest of the 9 memory gates from its pin (limit 3.228 um)
     - 2.612 um
     - 2.612 um
     - 2.535 um
   * - spare clusters framed
     - 22
     - 22
     - 14
   * - outline and channels
     - 423.36 by 211.68 um, 11.988 to 12.000 um
     - 423.36 by 211.68 um, 11.988 to 12.000 um
     - 321.84 by 160.92 um, 11.988 and 11.956 um

The routed checks (``make check-routed-top-1200`` with each release's
variables, ``make check-routed-top-x2``) pass on all three.

Sign-off
--------

Release 1.3 (t48):

.. code-block:: text

   slack setup/func/SS   0.078178 ns, cd_ready to u_core_crossing.result_toggle
   slack hold/func/FF    0.009607 ns, csr_wdata[1] to u_registers.flip_target[1]
   slack setup/shift/SS  0.44406 ns
   clocks port_skew/func/SS/core_clk 0.011656 ns (at most 0.04685)
   ir drop/VDD 2.0729 % (at most 2.35), 14.5 mV at u_engine3
   ir drop/VSS 2.0764 % (at most 2.35), 14.5 mV at u_engine2
   levels ldpc_engine build/signoff/ldpc_engine_lp/report.json says PASS
   power total 229.9 mW on the run test=workload, mode func, corner TT
   bench 16 of 16 items passed
   faults 7 of 7 caught by the bench
   coverage lines 100 % (632 of 632), branches 100 % (201 of 201)
   mutants 96.667 % (29 of 30), control 95 % (19 of 20)
   SIGNOFF PASS ldpc_top_lp: 30 passed; not applicable: frozen, antenna, rebuilt, record

Release 2.1 (t49):

.. code-block:: text

   slack setup/func/SS   0.031609 ns, cd_ready to u_collector.u_output_gate.u_cell/ENA
   slack hold/func/FF    0.012946 ns, scan_in[16] to u_dispatcher.input_last/SI
   slack setup/shift/SS  0.32564 ns
   clocks port_skew/func/SS/core_clk 0.026702 ns (at most 0.04165)
   ir drop/VDD 2.1777 % (at most 2.35), 15.2 mV at u_engine3
   ir drop/VSS 2.1814 % (at most 2.35), 15.3 mV at u_engine2
   levels ldpc_engine build/signoff/ldpc_engine_1200_lp/report.json says PASS
   power total 240.6 mW on the run test=workload, mode func, corner TT
   bench 16 of 16 items passed
   faults 7 of 7 caught by the bench
   coverage lines 100 % (632 of 632), branches 100 % (201 of 201)
   mutants 96.667 % (29 of 30), control 95 % (19 of 20)
   SIGNOFF PASS ldpc_top_1200_lp: 30 passed; not applicable: frozen, antenna, rebuilt, record

Release 3.0 (t50):

.. code-block:: text

   slack setup/func/SS   0.030466 ns, cd_ready to u_core_crossing.result_toggle
   slack hold/func/FF    0.014081 ns, u_collector.bank_write_data[5] to u_collector.g_output[0].u_ram.u_macro/wd_in[5]
   slack setup/shift/SS  0.48407 ns
   clocks port_skew/func/SS/core_clk 0.0055299 ns (at most 0.04165)
   ir drop/VDD 2.1413 % (at most 2.35), 15 mV at u_engine0
   ir drop/VSS 1.9076 % (at most 2.35), 13.4 mV at u_engine1
   levels ldpc_engine build/signoff/ldpc_engine_1200_lp/report.json says PASS
   power total 134.7 mW on the run test=workload, mode func, corner TT
   bench 16 of 16 items passed
   faults 7 of 7 caught by the bench
   coverage lines 100 % (632 of 632), branches 100 % (201 of 201)
   mutants 90 % (27 of 30), control 100 % (20 of 20)
   SIGNOFF PASS ldpc_top_x2: 30 passed; not applicable: frozen, antenna, rebuilt, record

The power totals include the memories' additions for the drop analysis
and rest on the fake SRAMs' typical-only models, so they are estimates. The
power by group without the additions (``make power-groups-grade``) is
117.8 mW for release 1.3's block (top 11.9 mW, four engines 106.0 mW),
132.0 mW for release 2.1's (top 13.2 mW, four engines 118.8 mW) and 67.8 mW
for release 3.0's (top 8.4 mW, two engines 59.4 mW).

.. list-table:: Tops before and after the mends, by sign-off
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - figure
     - 1.3, t41
     - 1.3, t48
     - 2.1, t33
     - 2.1, t49
     - 3.0, t34
     - 3.0, t50
   * - setup at SS (ps)
     - +92.8
     - +78.2
     - +44.3
     - +31.6
     - +45.6
     - +30.5
   * - hold at FF (ps)
     - +13.8
     - +9.6
     - +12.2
     - +12.9
     - +13.6
     - +14.1
   * - drop, VDD / VSS
     - 2.07% / 2.07%
     - 2.07% / 2.08%
     - 2.18% / 2.18%
     - 2.18% / 2.18%
     - 2.14% / 1.91%
     - 2.14% / 1.91%
   * - the two levels' readings, VDD / VSS
     - 2.52% / 2.51%
     - 2.53% / 2.51%
     - 2.69% / 2.67%
     - 2.69% / 2.67%
     - 2.65% / 2.40%
     - 2.65% / 2.39%
   * - mutants, all and in control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20

The setup of the three tops falls by 13 to 15 ps against their earlier
layouts, and each worst path still starts at ``cd_ready``. Release 1.3's
worst hold is now on a register write (``csr_wdata[1]``), +9.6 ps.

The surviving mutants of t48 and t49 are number 18, the core crossing's
``result_pending`` reset condition inverted, and control mutant 106,
``c4_any_flip`` held at 1 in engine 2. Those of t50 are number 16, the same
reset condition, number 25, which also reads the syndrome register files in
the first touch, and number 28, which holds the front gate's enable on. The
last two change only power and make the same changes as the gating check's
bad inputs ``gating_first_touch_read.patch`` and
``gating_front_enable_on.patch``.

Bench before and after the mends
--------------------------------

The sign-off command's bench group ran in Verilator on each release's
source copy with the three patches and on a copy without patches 0001 and
0002, the bench of patch 0003 kept. With the mends every copy passes 16 of
16 items. Without them releases 1.3 and 2.1 pass 11 and release 3.0 passes
13, each failing its ``core_reset`` and ``phases`` runs, and releases 1.3
and 2.1 their ``backpressure`` runs too.

.. list-table:: Bench cases of the mends, without and with patches 0001 and 0002
   :header-rows: 1
   :widths: 28 24 24 24

   * - case
     - release 1.3
     - release 2.1
     - release 3.0
   * - ``core_reset``, STATUS reads with bit 0 set
     - 0x00000001 read, 10 errors in each seed; with the mends 80 and 79 reads, all 0x03 or 0x07
     - 0x00000001 read, 10 errors in each seed; with the mends 71 and 72 reads, all 0x03 or 0x07
     - 0x00000001 read, 10 errors in each seed; with the mends 72 and 72 reads, all 0x03 or 0x07
   * - ``backpressure``, six-pass interval with ``rd_valid`` high in 90% of cycles (limit 876, 3.0: 1,752)
     - 931.2 and 941.9 cycles; with the mends 870.5 and 870.5
     - 939.2 and 939.1 cycles; with the mends 870.5 and 870.5
     - 1,740.9 and 1,740.9 cycles either way
   * - ``phases``, B's first ``cd_`` beat after A's with B's load ending 16, 21, 24, 32 and 40 cycles before A's stop (must be 3,482)
     - 3,796, 3,792, 3,482, 3,482 and 3,782; with the mends 3,482 at each
     - 3,796, 3,792, 3,482, 3,482 and 3,782; with the mends 3,482 at each
     - 3,796, 3,792, 3,482, 3,482 and 3,782; with the mends 3,482 at each

Without the mends, release 2.1's bench reports:

.. code-block:: text

   error at 65881.250 ns, core cycle 79089: STATUS reads 00000001 with bit 0 set, expected 00000003 plus the failure flag (core reset of 17 cycles, offset 0)
   error at 78602.297 ns, core cycle 94361: codeword interval of 939.2 cycles with gaps on rd_valid exceeds the specification's 876
   error at 45395.585 ns, core cycle 54497: first cd_ beat of B 3796 cycles after that of A, not 580P + 2 = 3482, with the load of B ending 16 cycles before the stop of A
   FAIL  bench        11 of 16 items passed, 116 s

and with them:

.. code-block:: text

   72 STATUS reads with bit 0 set in 36 core resets
   codeword interval 870.5 cycles over the last 40 of 48 codewords, rd_valid high in 90% of cycles
   load of B ending 16 cycles before the stop of A: first cd_ beat of B 3482 cycles after that of A
   PASS  bench        16 of 16 items passed, 92 s

Release 3.0's two engines keep pace at 90% ``rd_valid`` with the slow loads
too, so its ``backpressure`` run passes without the mends. The runs
``workload``, ``passes``, ``reuse``, ``framing``, ``config`` and
``reg_reset`` pass on every copy, with 580 cycles a pass, 5,097 cycles of
six-pass latency and an interval of 870.5 cycles (1,740.9 in release 3.0)
unchanged.

Failed or not checked
---------------------

- The first attempt at the whole runs, with ``SIGNOFF_FLAGS="--release
  --record"``, was refused by the sign-off command. t48, t49 and t50 ran
  with ``--record`` alone, so the release bars were not applied in them.
- The project's checks on these layouts pass (``make checks-1067-lp``,
  ``make checks-1200-lp`` and ``make checks-x2``). Their figures, given for
  releases 1.3, 2.1 and 3.0 in turn, are:

  - flat timing in ``func``: setup +49.2, +16.6 and +29.0 ps at SS, hold
    +9.6, +12.3 and +12.3 ps at FF
  - spare cells 2.41%, 2.39% and 1.43% of each top's placed cells
  - decap 77,625, 77,710 and 47,148 cells at the top
  - macro power with 2.223, 2.143 and 2.466 mW added to each top RAM
  - power groups 117.8, 132.0 and 67.8 mW for the block
  - the per-joint drop estimate 0.33% / 0.34%, 0.33% / 0.34% and
    0.37% / 0.36%, with 0.71% / 0.70%, 0.80% / 0.79% and 0.80% / 0.75% at
    the worst joint
  - the gating shares of the staging and output RAMs 0.259 and 0.294 in
    releases 1.3 and 2.1, and 0.132 and 0.146 in release 3.0
  - scan chains 24, 24 and 16, every one shifting with 0 wrong bits

  The hand-off views are built by ``make handoff`` (``HANDOFF_RELEASE=2.1``
  and ``3.0`` for the other releases), and their manifests are in
  ``runs/handoff/1.3``, ``runs/handoff/2.1`` and ``runs/handoff/3.0``.
  ``make integration-figures`` of each release, run afterwards on these
  views, finds every arc within 1% of flat timing in releases 1.3 and 2.1
  (engine setup and hold within 0.7% and 0.2%), and in release 3.0 all but
  the top's typical ``scan_in`` setup to the register clock, -0.3 ps in the
  model against -0.4 ps flat. Their tables in the integration notes are
  still those of records h09, h06 and h07.
- The bench without the mends ran on source copies outside the flow, with
  the bench group alone. Its logs stop at the bench's tenth error, so the
  number of wrong STATUS reads there is at least 10 a seed.
