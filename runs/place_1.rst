.. ============================================================================
.. place_1.rst
.. First placement on the designed floorplan
.. ============================================================================

===================================
Run place_1: first placement
===================================

1. Floorplan
============

The core was sized from the trial synthesis at ``LOOKAHEAD = 4``
(13,096.2 um2 of cells and macros) for 53% utilization, which asks for
24,710 um2. The core starts 2.16 um (8 rows) above the die edge and is a
multiple of 8 rows high, so that a macro flush with either core edge has its
M4 pins on M4 tracks. The derived sizes are listed below.

======================= ================================================
Quantity                Value
======================= ================================================
Core height             528 rows x 0.27 um = 142.560 um
Die height              142.560 + 2 x 2.160 = 146.880 um
Die width               1.2 x 146.880 = 176.256 um
Core width              176.256 - 2 x 1.080 = 174.096 um (3,224 sites)
Core area               24,819 um2, 52.8% at synthesis
Lane channel            418 facing pins / 45.0 tracks per um + 2 x 1.0 um = 11.232 um
Atlas channel           150 facing pins / 45.0 tracks per um + 2 x 1.0 um = 5.292 um
West column             18.264 um
======================= ================================================

A channel gives every signal pin of its two facing macro edges one track of
M3, M5 or M7 at 70% use (64.2 vertical tracks per um), plus the 1.0 um
keep-out on each side. The macros block only M1 to M4, so part of the
fan-out leaves over them on M5 and M7. The rows are packed against the east
edge, lanes 0 to 3 along the north edge and 4 to 7 along the south edge, and
the atlas banks west of them. What remains at the west is the column for the
front end, the loader and the AXI port.

2. Result
=========

The flow ran from synthesis to detailed placement in 16.6 minutes on 8
threads. Setup failed at 6,329 endpoints:

.. code-block:: text

   setup at slow WNS  -1303.9 ps  TNS -2752856.7 ps  failing endpoints 6329
   hold  at fast WNS     -9.0 ps  TNS      -27.9 ps  failing endpoints 5

Every one of them but six was the SE pin of a scan flop, reached from the
``scan_en`` port through a chain of 33 buffers:

.. code-block:: text

   588.0  588.0 v input external delay
    22.4  610.4 v scan_en (in)
    52.9  663.2 v load_slew10406/Y (BUFx16f_ASAP7_75t_R)
    ...
    50.5 2388.3 v load_slew10209/Y (BUFx16f_ASAP7_75t_R)
     3.2 2391.4 v u_window.lanes[3].word[3][23]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
  -1303.9   slack (VIOLATED)

3. Diagnosis and fix
====================

The flow SDC leaves ``scan_en`` free and times it at the 588 ps port budget,
and the stitch connected all 7,131 SE pins to the port net. The resizer
repairs slew on such a net by buffering along it, which gave a chain rather
than a tree. The stitch script now builds the scan enable tree itself: groups
of 16 consecutive flops in chain order, which lie close together, each
driven by a ``BUFx6f`` at the centre of its group, three levels deep.

The six other failing endpoints lay in the arithmetic decoder, at most
14.3 ps short.

4. Checks
=========

Global routing of this placement (FastRoute with the platform's 0.25
adjustment) gave no overflow, with 37.6% use on M3 and 21.7% overall, so the
channel widths hold. Detailed routing was not run. The picture shows the
north lane channels half empty: the north lane logic sits at the channel
mouths and in the band below the row.

.. image:: place_1.png
