.. ============================================================================
.. synth_lookahead.rst
.. Trial synthesis at each window depth
.. ============================================================================

=====================================
Run synth_lookahead: trial synthesis
=====================================

1. Setup
========

The RTL at commit ``c99e8d8`` was synthesized flat with ``make synth`` at
``LOOKAHEAD`` 3 to 6 (``FLOW_VARIANT`` ``la3``, ``la5``, ``la6`` and ``ci``),
with the corner set to WC, ``ASAP7_USE_VT = LVT RVT SLVT``, an empty
``ADDER_MAP_FILE``, ``SYNTH_ARGS = -noabc`` and ``DFFHQx4`` barred. The
parameter reaches the top through ``VERILOG_TOP_PARAMS``, so the RTL is not
edited. Each synthesis took about three minutes on one thread.

2. Results
==========

The counts below are Yosys's, and include the 24 macros (6,928.8 um2).

=========== ======== ============ ==============
LOOKAHEAD   Cells    Area (um2)   Std cells (um2)
=========== ======== ============ ==============
3           44,918   12,583.6     5,654.8
4           49,670   13,171.5     6,242.7
5           55,809   13,947.1     7,018.3
6           61,579   14,582.5     7,653.7
=========== ======== ============ ==============

``LOOKAHEAD = 4`` comes nearest 50,000 cells (330 below). Each further slot
adds about 5,800 cells and 700 um2.

An earlier synthesis, of the RTL before commit ``c99e8d8``, gave 49,484 cells and
13,096.2 um2 at ``LOOKAHEAD = 4``. That figure sized the core (section 1 of
the place_1 record), and the present RTL puts the floorplan at 53.1%.
