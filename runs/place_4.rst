.. ============================================================================
.. place_4.rst
.. Placement at three window slots with the atlas queue
.. ============================================================================

=======================================================
Run place_4: three window slots and the atlas queue
=======================================================

1. Change
=========

The RTL now has the atlas word queue and ``LOOKAHEAD = 3`` (run
synth_lookahead_2). The floorplan, power grid, scan and stitch scripts are
those of place_3. The flow ran from synthesis to detailed placement with
``make place FLOW_VARIANT=place4`` on 8 threads, then ``make place-report``.

2. Result
=========

Setup now meets at SS with 42.9 ps to spare. The decoder paths that failed
in place_3 lost one slot's fan-out on the staged-word selection, and their
worst slack rose from -4.4 to +71.9 ps.

.. code-block:: text

   setup at slow WNS     42.9 ps  TNS        0.0 ps  failing endpoints 0
   hold  at fast WNS     -7.7 ps  TNS       -7.7 ps  failing endpoints 1

   unit      slack/ps  < 0 ps  < 100 ps  depth  start -> end
   u_regs        42.9       0         9     11  occ_ready -> u_regs.activity_count[3][26]$_SDFFCE_PN0P_/D
   u_atlas       56.2       0       379     17  u_atlas.fetch1_valid$_SDFF_PP0_/CLK -> u_atlas.bank[2].u_atlas_bank.u_ram/ce_in
   u_window      71.9       0        21     17  u_window.lanes[7].prob_flight[2]$_SDFF_PN0_/CLK -> u_window.u_arith_decoder.candidate_range[0][4]$_SDFF_PN0_/D
   u_output      86.8       0        56      8  occ_ready -> u_output.entry_data[110]$_SDFFE_PN0P_/D

The placed design has 45,213 cells (taps aside) with 6,657.1 um2 of cell
area, 13.5% of them SLVT, and a utilization of 55.4% with taps and macros.
The worst path now starts at the ``occ_ready`` port and ends in a counter of
the AXI register block. The atlas has 379 endpoints within 100 ps, most of
them at the bank inputs that the queue's writes share with the loader.

3. Not run
==========

Global routing of this placement, clock tree synthesis, hold repair and
routing were not run. The hold figure is with ideal clocks.

.. image:: place_4.png
