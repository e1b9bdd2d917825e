.. ============================================================================
.. place_2.rst
.. Placement with the scan enable tree
.. ============================================================================

=======================================
Run place_2: scan enable tree
=======================================

1. Change
=========

The same netlist and floorplan as place_1, placed again from global
placement with the scan enable tree built by the stitch script (three levels
of ``BUFx6f_ASAP7_75t_L``, 16 loads each). Global placement to detailed
placement took 9.1 minutes on 8 threads.

2. Result
=========

The scan enable paths now meet with 118.6 ps to spare:

.. code-block:: text

   588.0  588.0 v input external delay
    51.4  639.4 v scan_en (in)
    59.5  698.9 v wire10057/Y (BUFx16f_ASAP7_75t_R)
    98.5  797.4 v scan_enable_2_1/Y (BUFx6f_ASAP7_75t_L)
    83.4  880.7 v scan_enable_1_25/Y (BUFx6f_ASAP7_75t_L)
    66.3  947.1 v scan_enable_0_405/Y (BUFx6f_ASAP7_75t_L)
     1.2  948.3 v u_window.lanes[3].prob_flight[1]$_SDFF_PN0_/SE (SDFHx2_ASAP7_75t_R)
   118.6   slack (MET)

Two endpoints in the arithmetic decoder fail, by 6.4 ps at most:

.. code-block:: text

   setup at slow WNS     -6.4 ps  TNS      -12.2 ps  failing endpoints 2
   hold  at fast WNS     -8.9 ps  TNS      -24.1 ps  failing endpoints 3

   unit      slack/ps  < 0 ps  < 100 ps  depth  start -> end
   u_window      -6.4       2        79     21  u_window.lanes[4].lane_field[0]$_SDFF_PN0_/CLK -> u_window.u_arith_decoder.candidate_range[3][1]$_SDFF_PN0_/D
   u_regs        23.7       0        14     13  occ_ready -> u_regs.activity_count[3][12]$_SDFFCE_PN0P_/D
   u_atlas       46.2       0         8     18  u_atlas.fetch1_valid$_SDFF_PP0_/CLK -> u_atlas.bank[3].u_atlas_bank.u_ram/ce_in
   u_output      79.5       0         2     16  u_atlas.input_node[2]$_SDFFE_PN0P_/CLK -> u_output.claimed[2]$_SDFFE_PN0P_/D

Global routing gave no overflow (38.1% on M3, 21.9% overall).

3. Fault found
==============

The path above ends on an ``SDFHx2_ASAP7_75t_R``. Repair had moved 38 scan
flops to RVT, against the rule that flops are LVT. The flow now bars the
RVT and SLVT flops on the command line, and the floorplan check fails on any
scan flop that is not LVT, as it does on this database.

.. image:: place_2.png
