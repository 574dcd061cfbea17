..
   ===========================================================================
   engine_eco.rst -- tcd_engine hold repair on the routed layout
   ===========================================================================

========================================
Froe-TCD Engine Layout: Routed Hold ECO
========================================

1. Cause
========

The routed engine (``build/layout/route.def``) passed every slack check of
sign-off, but hold into the sample buffer's write data had only 11 ps left
at the fast corner, against the 0.1 ns that hold into the kit's SRAMs is
given in the flow. The repair on the global routes had met that margin, and
the detailed wires took most of it back.

::

   hold/func/fast_1p32V_m40C 0.011133 ns (at least 0),
       u_control.sample_write_data[5]$_DFF_P_/Q to u_sample_ram.u_macro/A_DIN[5]

2. Fix
======

``flow/tcd_engine/eco.tcl`` repairs the routed database in place. It
extracts the routed wires, removes the fill, repairs slew, setup and hold
at the slow and fast corners with the same margins as the earlier stages
(0.05 ns setup, 0.1 ns hold), and legalizes the new cells. The wires of
every net on a new, resized or moved cell are then removed and routed again
from an incremental global route, and the fill is put back. The round added
205 hold buffers and resized 49 cells, and 449 nets were routed again:

::

   [INFO DRT-0199]   Number of violations = 117.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

3. Before and After
===================

The sign-off figures of the routed layout before and after the ECO are
listed below (``--only slack,electrical,clocks`` before, the whole run
after).

=====================================  ==============  ==============
Figure                                 route.def       eco.def
=====================================  ==============  ==============
setup slack, func, slow                +0.954 ns       +0.955 ns
setup slack, func, fast                +2.281 ns       +2.280 ns
hold slack, func, slow                 +0.198 ns       +0.450 ns
hold slack, func, fast                 +0.011 ns       +0.123 ns
hold slack, bist, fast                 +0.043 ns       +0.131 ns
clock skew                             0.081 ns        0.083 ns
router violations                      0               0
cells and macros, of the core          51.5%           51.6%
=====================================  ==============  ==============

Setup moved by 1 ps and the tree was left alone. The shift mode reads the
same hold slack as the functional mode at every corner.
