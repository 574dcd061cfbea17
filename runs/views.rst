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
``LEVEL.lef``            ``flow/tcd_engine/finish.tcl``, slow session     ``flow/froe_tcd/views.tcl``, slow session
``LEVEL_CORNER.lib``     ``flow/tcd_engine/finish.tcl``, one session      ``flow/froe_tcd/views.tcl``, one session per
                         per corner                                       corner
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

The engine's timing views are written by ``flow/tcd_engine/finish.tcl``
(step ``views``), one corner per session, because with several corners
loaded every view would get the slow clock-to-output. Each session reads the
final engine layout, the corner's sign-off parasitics and
``constraints/tcd_engine/flow.sdc`` without its driving cells. The
parasitics come from a parasitics-only sign-off run of the engine's own,

::

   signoff run signoff/tcd_engine.toml --only parasitics --out build/layout/rc

which is the stage ``engine-rc`` of ``flow/layout.mk``. Its extraction is
the same as the whole sign-off run's, line for line but the date. The views
are written ahead of the top's layout, which is placed, routed and timed
against them.

The top's timing views are written by ``flow/froe_tcd/views.tcl`` from the
routed top with the engine's views of the same corner, on the corner's
hand-off parasitics, and from ``constraints/froe_tcd/flow.sdc`` without its
driving cells. At both levels the abstract is written in the slow session,
with every occupied routing layer blocked, and each signal pin must carry
antenna areas.

In the clean ``make signoff`` at commit 64a0833 (Froe-TCD: Closure of
Both Levels, section 4), the GDS of both levels and the engine's abstract
and timing views in ``build/views`` match the checksums that its sign-off
runs recorded for them. The mode files source ``/opt/signoff/sdc.tcl`` for
``at_mean_arrival``, so a reader of the SDC needs that file.

2. Make Targets
===============

The targets are defined in ``flow/views.mk``, but for ``views-engine``,
which is in ``flow/layout.mk``.

==========================  ================================================================
Target                      Work
==========================  ================================================================
``views-engine``            the engine's abstract and timing views, in ``build/layout``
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

The results of that clean run on the final layouts
(``build/views/checks/lef_LEVEL.txt``) are listed below.

==========================  ============================  ============================
Figure                      tcd_engine                    froe_tcd
==========================  ============================  ============================
outline, LEF and GDS        1320.00 x 827.82 um           3065.76 x 1753.92 um
pins (signal)               178 (176)                     135 (133)
pin shapes, GDS labels      250, 178                      153, 153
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

============================  ====================================================
Setting                       Value
============================  ====================================================
port delays                   0, against each port's clock in the view
input slew                    0.1 ns
output load                   10 fF
clock uncertainty             0
clock tree                    propagated
paths between clocks          asynchronous groups
port ``set_max_delay``        removed on the flat side
hold through block pins       removed on the flat side (``LIBCHECK_HOLD_THROUGH``)
============================  ====================================================

With port delays of zero, a port's setup or hold slack differs between the
sides exactly as the view's setup, hold or clock-to-output differs from the
layout's. Every port check must agree within 20 ps, a little over twice the
largest difference seen where the view and the flat side share their
parasitics (7.9 ps on the first trial, 9.1 ps on the final views). A check
that one side has and the other lacks fails, and so does a flat side with a
driven net that has no parasitics. The ``set_max_delay`` bounds of the
ports are removed because the view leaves them out. Views are written
without derates, which the reader applies. Paths between the two clocks of
the top are not compared.

The top's SDC drops hold ``-to`` the engines' ``core_rst_n`` and
``mbist_en`` pins. Those exceptions bind only where the engines are views,
whose pins are endpoints. On the flat side the pins are hierarchical and the
paths run on into the engines, so the same paths are dropped there with
``set_false_path -hold -through`` the pins. ``flow/views.mk`` sets the pins
in ``VIEW_HOLD_THROUGH_froe_tcd`` (``u_engine*/core_rst_n
u_engine*/mbist_en``), which reaches the check as ``LIBCHECK_HOLD_THROUGH``.
The engine's list is empty. Without it, the top's ``test_mode`` hold
differed by 151 ps at slow, 130 ps at typ and 95 ps at fast, through the
reset bypass of ``u_core_reset`` into the engines' reset pins. A pattern
that matches no pin fails the check, which was seen once.

4.2 Results
-----------

The results of the clean run at commit 64a0833 on the final layouts
(``build/views/checks/LEVEL_CORNER_view.log`` and ``.diff``) are listed
below. They equal those of the main work tree on the same layouts. The
difference is the flat slack minus the view's, so a negative difference is
a view that promises more slack than the layout has.

==========  ======  ===========  ===========================  ============================  ==========
Level       Corner  Port checks  Largest difference           Largest hold difference       Over 20 ps
==========  ======  ===========  ===========================  ============================  ==========
tcd_engine  slow    349          +4.9 ps, ``ctl_enable``      +2.0 ps, ``mbist_fail[2]``    0
tcd_engine  typ     349          +3.4 ps, ``ctl_enable``      +0.4 ps, ``mbist_fail[2]``    0
tcd_engine  fast    349          +2.7 ps, ``ctl_enable``      +0.2 ps, ``dec_data[5]``      0
froe_tcd    slow    260          -9.1 ps, ``ffe_data[30]``    +1.5 ps, ``scan_out[16]``     0
froe_tcd    typ     260          -8.3 ps, ``ffe_data[30]``    +0.7 ps, ``scan_out[5]``      0
froe_tcd    fast    260          -7.5 ps, ``ffe_data[30]``    +0.8 ps, ``scan_out[5]``      0
==========  ======  ===========  ===========================  ============================  ==========

Every level and corner passes. The largest differences are setup checks.
The engine's 349 checks are the setup and hold of 175 data ports, less the
hold of ``core_rst_n``, which its SDC drops. At the top, the ports that run
into the engines (``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``,
``core_rst_n``, ``mbist_en``) agree within 8.9 ps (``scan_in[7]`` setup at
slow), and ``test_mode`` hold within 0.1 ps at every corner.

4.3 First Pass
--------------

On the first-pass layouts the check failed at every level and corner, as
listed below.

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

The engine's views were then written from the flow's own extraction, which
is nominal at every corner and has lower via resistance than sign-off's. At
the slow corner the engine's outputs left up to 238 ps later than its view
said. At the top, every port whose paths stay in the top's own logic agreed
within 7.8 ps, and the misses were the ports into the engines, which carried
the engine views' error. The second-pass views, made the same way, failed
alike (up to 239 ps at slow). A trial on the corner's sign-off parasitics
brought both levels within 7.9 ps, which is how the engine's views are now
written (section 1).

5. Planted Faults
=================

``checks-views-faults`` plants each fault below in a copy and passes only
where the check fails on it. It was run in the main work tree on the same
layouts, because ``make signoff`` plants no faults.

============================================  ==============================================
Fault (``checks/faults.py``)                  Check result
============================================  ==============================================
``lef-drop-obs``: engine Metal3 obstruction   fail, Metal3 metal outside every obstruction
``lef-move-pin``: ``core_rst_n`` 2 um north   fail, no pin shape, metal or label under it
``lib-shift-pin``: ``ffe_valid`` 50 ps later  fail, setup +47 ps and hold +50 ps at
                                              ``ffe_valid``
============================================  ==============================================

The timing view fault is compared on the ``ffe_*`` inputs only (66 port
checks at slow), which agree within 9.1 ps without it.

6. Open and Unchecked
=====================

- The removal check from the top's reset synchronizer into the engines'
  registers is dropped at both levels' views, by the engine's SDC at its
  ``core_rst_n`` port and by the top's at the engines' pins. It is timed only
  in the flat timing check, whose worst hold or removal slack of any kind
  is +0.116 ns (func, fast).
- The hand-off netlists leave out fill, tap and decap cells. Antenna diodes
  stay.
- The check times paths within one clock only. Crossings and the ports'
  ``set_max_delay`` bounds are not in the views and are not compared.
- The abstract check reads rectangles only and stops on a LEF polygon.
- The top's sign-off parasitics give a warning that some capacitance has
  no resistor to its driver, where the flow's own extraction does not.
