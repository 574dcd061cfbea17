..
   ===========================================================================
   views.rst -- hand-off views of both levels and their checks
   ===========================================================================

==================================
Froe-TCD Hand-Off Views and Checks
==================================

1. Views
========

``make views`` collects the views of each level in ``build/views/tcd_engine``
and ``build/views/froe_tcd``. The files and their sources are listed below.

=======================  ===============================================  ===============================================
File                     tcd_engine                                       froe_tcd
=======================  ===============================================  ===============================================
``LEVEL.gds``            the engine's merged GDS                          the top's merged GDS, engines included
``LEVEL.lef``            engine abstract from its views step              ``flow/froe_tcd/views.tcl``, slow session
``LEVEL_CORNER.lib``     engine views, one session per corner             ``flow/froe_tcd/views.tcl``, one session per corner
``LEVEL.v``              final netlist of the level's sign-off run        final netlist of the level's sign-off run
``LEVEL_CORNER.spef``    parasitics of the level's sign-off run           parasitics of the level's sign-off run
``MODE.sdc``             ``constraints/tcd_engine``, func, shift, bist    ``constraints/froe_tcd``, func, shift, bist
``LEVEL.sdc``            shared file that the mode files source           shared file that the mode files source
=======================  ===============================================  ===============================================

The corners are slow, typ and fast. The netlist and parasitics are taken
from the sign-off run because the flow extracts once, with nominal RC, and
writes that extraction under every corner's name. Sign-off's extraction
scales the capacitance to 1.12 at the slow corner and 0.88 at the fast one,
and uses the via resistances of its IR analysis. ``checks/run_ready.py``
must find the run current before anything is copied, so a netlist and
parasitics never come from an older layout than the GDS.

The top's timing views are written from the routed top with the engine's
views of the same corner, on the corner's hand-off parasitics, and from
``constraints/froe_tcd/flow.sdc`` without its driving cells. The abstract
is written once, with every occupied routing layer blocked, and each signal
pin must carry antenna areas.

The mode files source ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, so a
reader of the SDC needs that file.

2. Make Targets
===============

The targets are defined in ``flow/views.mk``.

==========================  ================================================================
Target                      Work
==========================  ================================================================
``views``                   both levels' views
``checks-views``            abstract and timing view checks of both levels
``check-views-lef``         abstract against GDS
``check-views-liberty``     timing views against flat timing, every corner of both levels
``checks-views-faults``     each check on a planted fault, also run by ``checks-faults``
==========================  ================================================================

3. Abstract Check
=================

``checks/check_lef.py`` reads the LEF and the GDS with KLayout and checks
the following:

- the LEF size equals the GDS outline (189/4);
- every LEF pin shape lies on a pin shape (datatype 2) and on metal of its
  layer in the GDS, and a label of the pin's name (datatype 25) lies on one
  of its shapes;
- every pin shape and label of the GDS top cell belongs to a LEF pin;
- both a power and a ground pin are present;
- no metal of a routing layer (drawing, pin or fill) lies outside the LEF
  obstructions and pins of that layer, within the outline and a 10 um frame
  around it.

The results on the first-pass layouts are listed below.

==========================  ============================  ============================
Figure                      tcd_engine                    froe_tcd
==========================  ============================  ============================
outline                     1350.24 x 846.72 um           3132.00 x 1791.72 um
pins (signal)               179 (177)                     135 (133)
pin shapes, GDS labels      253, 179                      153, 153
blocked layers              Metal1 to TopMetal1           Metal1 to TopMetal2
metal outside obstruction   none                          none
verdict                     pass                          pass
==========================  ============================  ============================

The engine leaves TopMetal2 free for the top's grid, and its GDS has no
TopMetal2 shape.

4. Timing View Check
====================

4.1 Method
----------

``checks/check_liberty.tcl`` times the level twice per corner in the same
boundary. The flat side reads the hand-off netlists and parasitics (each
engine copy of the top on the engine's parasitics) with
``constraints/LEVEL/flow.sdc``, from which the views were written. The view
side reads the timing view alone, in a wrapper with the level's ports, with
the same clock periods and the SDC's derates on its delay arcs, as the top
applies them.

Both sides use the settings below.

============================  ==============================================
Setting                       Value
============================  ==============================================
port delays                   0, against each port's clock in the view
input slew                    0.1 ns
output load                   10 fF
clock uncertainty             0
clock tree                    propagated
paths between clocks          asynchronous groups
port ``set_max_delay``        removed on the flat side
============================  ==============================================

With port delays of zero, a port's setup or hold slack differs between the
sides exactly as the view's setup, hold or clock-to-output differs from the
layout's. Every port check must agree within 20 ps, a little over twice the
largest difference (7.9 ps) seen where the view and the flat side share
their parasitics.
A check that one side has and the other lacks fails, and so does a flat
side with a driven net that has no parasitics. The ``set_max_delay`` bounds
of the ports are removed because the view leaves them out. Views are
written without derates, which the reader applies. Paths between the two
clocks of the top are not compared.

4.2 Results
-----------

The results on the first-pass layouts are listed below. A negative
difference is a view that promises more slack than the layout has.

==========  ======  =================  ===========================  ===================
Level       Corner  Port checks        Largest difference           Checks over 20 ps
==========  ======  =================  ===========================  ===================
tcd_engine  slow    351                -238 ps, ``dec_data[2]``     261
tcd_engine  typ     351                -84 ps, ``mbist_addr[0]``    338
tcd_engine  fast    351                +79 ps, ``core_rst_n``       307
froe_tcd    slow    260                -139 ps, ``scan_out[6]``     55
froe_tcd    typ     260                -52 ps, ``scan_in[10]``      63
froe_tcd    fast    260                +81 ps, ``core_rst_n``       38
==========  ======  =================  ===========================  ===================

Every level and corner fails. The engine's views are written from the
flow's own extraction, which is nominal at every corner and has lower via
resistance than sign-off's. At the slow corner the engine's outputs leave
up to 238 ps later than its view says, and at the fast corner the view
asks up to 70 ps less hold of ``mbist_addr`` than the layout needs.

At the top, every port whose paths stay in the top's own logic agrees
within 7.8 ps (``ffe_data[0]`` at the slow corner). The misses are the
ports that run into the engines (``scan_in``, ``scan_out``, ``scan_en``,
``test_mode``, ``core_rst_n``), which carry the engine views' error.

The engine's views were written again in the same way, but on the corner's
sign-off parasitics, and the top's views from those. Both levels then pass
at every corner, as listed below.

==========  ==========================  ==========================
Corner      tcd_engine                  froe_tcd
==========  ==========================  ==========================
slow        +1.9 ps, ``mbist_fail[2]``  -7.9 ps, ``scan_in[0]``
typ         +3.0 ps, ``ctl_tail[0]``    -7.1 ps, ``ffe_data[0]``
fast        +3.1 ps, ``ctl_tail[0]``    -6.4 ps, ``ffe_data[0]``
==========  ==========================  ==========================

The engine's views step should therefore read the corner's sign-off
parasitics, as ``flow/froe_tcd/views.tcl`` does, before the views are
handed off. The top was placed and repaired against the present engine
views, so its sign-off slack will move when they change.

5. Planted Faults
=================

``checks-views-faults`` plants each fault below in a copy and passes only
where the check fails on it.

============================================  ==============================================
Fault (``checks/faults.py``)                  Check result
============================================  ==============================================
``lef-drop-obs``: engine Metal3 obstruction   fail, Metal3 metal outside every obstruction
``lef-move-pin``: ``core_rst_n`` 2 um north   fail, no pin shape, metal or label under it
``lib-shift-pin``: ``ffe_valid`` 50 ps later  fail, hold +50 ps at ``ffe_valid``
============================================  ==============================================

The timing view fault is compared on the ``ffe_*`` inputs only, which pass
at 7.8 ps without it, because the unchanged views already fail elsewhere.

6. Open and Unchecked
=====================

- The engine's timing views miss the 20 ps limit at every corner, for the
  cause of section 4.2, and so do the top's on the ports into the engines.
- The figures are from the first-pass layouts and their sign-off runs. The
  first-pass engine GDS is newer than its sign-off run.
- The hand-off netlists leave out fill, tap and decap cells. Antenna diodes
  stay.
- The check times paths within one clock only. Crossings and the ports'
  ``set_max_delay`` bounds are not in the views and are not compared.
- The abstract check reads rectangles only and stops on a LEF polygon.
- The top's sign-off parasitics give a warning that some capacitance has
  no resistor to its driver, where the flow's own extraction does not.
