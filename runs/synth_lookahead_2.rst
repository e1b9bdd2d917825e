.. ============================================================================
.. synth_lookahead_2.rst
.. Trial synthesis after the atlas word queue
.. ============================================================================

===============================================
Run synth_lookahead_2: window depth after queue
===============================================

1. Change
=========

The atlas gained the 16-word queue of the specification's section 6.4,
which moved the engine away from 50,000 cells at ``LOOKAHEAD = 4``. The RTL
was synthesized flat again with ``make synth`` at ``LOOKAHEAD`` 3 and 4
(``FLOW_VARIANT`` ``q3`` and ``q4``), with the settings of run
synth_lookahead.

2. Result
=========

The counts below are Yosys's and include the 24 macros.

=========== ======== ============
LOOKAHEAD   Cells    Area (um2)
=========== ======== ============
3           48,103   13,048.0
4           54,071   13,719.8
=========== ======== ============

``LOOKAHEAD = 3`` now comes nearest 50,000 cells (1,897 below, against
4,071 above at 4), so it is the default of ``ocd_engine`` and of the flow.
Three slots still give eight cycles per node, and the Murphi model of the
window is checked at exactly three slots. The area at 3 slots is within
0.4% of the trial synthesis that sized the core, so the outline stays.
