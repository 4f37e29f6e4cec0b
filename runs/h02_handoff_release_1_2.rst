Hand-off views of release 1.2 against sign-off and release 1.1 (h02)
====================================================================

Record h02 compared the hand-off views of release 1.2 with sign-off's own
extraction of the same layouts, which ``make handoff-spef-compare`` had not
yet done on them, and with the views of release 1.1, whose figures in the
integration notes had come from scripts outside the repository. It read
the views that ``make handoff`` and ``make handoff HANDOFF_RELEASE=1.1``
wrote in a build of release 1.2 from a clean checkout, and the whole
sign-off runs of that build in ``build/signoff``: the engine's, which
passed, and the changed top's, which failed under ``--release`` on its
pending IR row alone, as runs e11 and t15 did.

SPEF against sign-off's extraction
----------------------------------

``make handoff-spef-compare`` took the top's sign-off files from the
release 1.1 top's run (``build/signoff/ldpc_top``) whatever
``HANDOFF_RELEASE`` said. The build holds no such run, so on the views of
1.2 it could only fail, and with one it would have compared the changed top
with the extraction of another layout.

.. code-block:: text

   spef compare: cannot read build/signoff/ldpc_top/parasitics/SS.spef: [Errno 2] No such file or directory

The target now reads the changed top's run for release 1.2
(``build/signoff/ldpc_top_eco``) and the release 1.1 top's run for 1.1, and
fails where a run's layout, its DEF without the region groups, is not the
layout that the views come from. Given the engine's run as the top's, it
stops at once, and for release 1.1 it stops on the missing run:

.. code-block:: text

   the sign-off run of build/signoff/ldpc_engine/parasitics is not of build/ldpc_top_eco/final.def
   no sign-off layout beside build/signoff/ldpc_top/parasitics

On release 1.2 the target passed, first failing the truncated SPEF as it
must. The slow and fast corners give the same figures, since each side
writes one extraction for all corners.

.. code-block:: text

   spef compare: tests/cases/spef_truncated.spef: ends inside net cd_valid
   slow    cd_data[4]                                         551.7     556.2   -0.8%        3.67      3.42   +7.2%  cd_ ports, largest C
   slow    clock_centre_out                                  2084.7    2093.2   -0.4%       21.14     23.49  -10.0%  longest other net, 154.7 um
   slow    9781 nets, all                                   5007350   5068312   -1.2%     25514.8   23781.1   +7.3%  0.69 ohms a resistor of sign-off
   slow    nets in one file only: hand-off 18, sign-off 0

.. list-table:: Top's hand-off SPEF against sign-off's, slow corner
   :header-rows: 1

   * - figure
     - release 1.1 (t11)
     - release 1.2 (h02)
   * - ``rd_data[60]``, R / C
     - −0.5% / +6.7%
     - −0.5% / +6.7%
   * - ``cd_data[4]``, R / C
     - −0.8% / +7.2%
     - −0.8% / +7.2%
   * - ``clknet_0_clock_east_tap_out``, R / C
     - −1.1% / +1.7%
     - −1.1% / +1.7%
   * - ``clock_centre_out``, R / C
     - −0.4% / −10.0%
     - −0.4% / −10.0%
   * - nets in both files
     - 9,775
     - 9,781
   * - sums over them, R / C
     - −1.2% / +7.3%
     - −1.2% / +7.3%
   * - nets in the hand-off file alone
     - 18
     - 18

The six new nets of the change join both files, and the sums round to the
same shares. The engine's comparison is the same as for release 1.1, with
16,100 nets at −1.5% and +5.6%.

Views of release 1.2 against release 1.1
----------------------------------------

``make handoff-release-compare`` (``scripts/handoff_compare.py``) reads
both releases' folders of the top and writes
``build/handoff_compare/figures.txt`` in about 1.5 minutes. It first runs on
a copy of release 1.2's views whose slow timing model is cut after 5,000
lines, which must fail:

.. code-block:: text

   HANDOFF COMPARE FAIL: build/handoff_compare/truncated/ldpc_top/ldpc_top_slow.lib: unbalanced braces
     518 arcs, 6 moved by 1.0 ps or more at a corner
     csr_ack          reg_clk  clock to output                    1129.8   1137.2   +7.3          782.7    788.0   +5.3          586.6    590.7   +4.1
     csr_rdata[7]     reg_clk  clock to output                     508.6    515.8   +7.2          356.2    360.5   +4.3          268.1    271.2   +3.1
     cells 267 and 267, only in one file 0; cell instances of ldpc_top the same (102050), via instances 238077 and 238125; cells that differ below the top: none
     M1          19/0           31991     31998           39     0.015       0      0
     layers that differ: M1, M2, V1, V2, M3, V3, M4, V4, M5
     layers held: M4 label, M4 pin, M5 label, M5 pin, V5, M6, V6, M7, V7, M8, V8, M9, 235/0

The first line is the copy's, the rest are from the run on the views.
Every figure of the notes' arc and layer tables came out as written. Three
figures of the section needed a definition that the notes did not give, and
were brought to the output: the 15 nets whose capacitance changes are those
that change by 0.1 fF or more (132 change by 0.005 fF or more), the port
nets of ``scan_out[0]`` and ``csr_wdata[8]`` are the nets at their port
buffers (``net360`` and ``net2186``, +0.31 and +0.20 fF), and V0 lies in no
shape of the top, only in the cells, which are unchanged. The scan chain's
length is not a figure of the views and stays with the scan shift of t14.

Not checked here: the release 1.1 comparison with sign-off's extraction,
which needs the release 1.1 top's run, and every corner's SPEF beside the
slow one in the release comparison, since each release writes one
extraction for all three. ``runs/runs.csv`` lists sign-off runs alone, so
this record has no row there.
