.. ============================================================================
.. place_3.rst
.. Placement with LVT flops only
.. ============================================================================

====================================
Run place_3: LVT flops
====================================

1. Change
=========

The RTL at commit ``5979fec``, synthesized afresh at ``LOOKAHEAD = 4``
(49,670 cells, 13,171.5 um2), on the floorplan of place_1 with the scan
enable tree of place_2. RVT and SLVT flops are barred, so repair can size a
flop but not change its threshold. Synthesis to detailed placement took
16.0 minutes on 8 threads.

2. Result
=========

One endpoint fails setup at SS, by 4.4 ps, against the target of about
-59 ps. The figures rest on the typical-only views of the SRAM macros (with
the SDC's 10% derate), so they are estimates.

.. code-block:: text

   setup at slow WNS     -4.4 ps  TNS       -4.4 ps  failing endpoints 1
   hold  at fast WNS     -7.7 ps  TNS       -7.7 ps  failing endpoints 1

   unit      slack/ps  < 0 ps  < 100 ps  depth  start -> end
   u_window      -4.4       1        76     20  u_window.lanes[7].word_held[0]$_SDFFE_PP0P_/CLK -> u_window.u_arith_decoder.candidate_range[1][4]$_SDFF_PN0_/D
   u_regs         4.3       0        10     13  occ_ready -> u_regs.activity_count[3][30]$_SDFFCE_PN0P_/D
   u_atlas       50.0       0         7     20  u_atlas.fetch1_valid$_SDFF_PP0_/CLK -> u_atlas.bank[1].u_atlas_bank.u_ram/ce_in
   u_output      82.8       0       104     10  occ_ready -> u_output.entry_data[81]$_SDFFE_PN0P_/D

All 7,131 scan flops and the 4 synchronizer flops are LVT. Of the 46,651
placed cells (taps aside), 5,618 are SLVT (12.0%). Global routing gave no
overflow (38.9% on M3, 21.8% overall).

The placement and floorplan checks pass on the global and the detailed
placement, and ``signoff run --early`` on the global placement gives
SIGNOFF PARTIAL with lock, placement, constrained, exceptions and sdc
passed.

3. Not run
==========

Clock tree synthesis, hold repair, detailed routing and the IR drop
analysis were not run. The hold figure is with ideal clocks.

.. image:: place_3.png
