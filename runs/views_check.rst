View check runs
===============

``make view-check`` reads the hand-off views of ``build/flow/views`` as an integrator will, with three scripts of the
project:

* ``scripts/check_views.py`` compares the ports of the LEF, the timing models and both netlists, requires the
  supplies as M9 pins in the LEF and as pg_pins in every model, requires LEF obstructions over the whole outline on
  M1 to M9, and looks for paths of the build machine in every view.
* ``scripts/check_views_top.tcl`` links the LEF and one mode's models at a trivial top level in OpenROAD and requires
  an arc to the clock on every pin but the constant ``dout_llr[0]``.
* ``scripts/compare_views_timing.tcl`` times each corner's models at that top level and the routed block on its own
  SPEF, with the same port budgets, and fails if a model's setup or hold slack at any port is above flat timing.
  Its flat sessions of the func mode also print the clock insertion figures of the integration notes.

The sections up to Abstract obstructions cover the func models, which were the only ones until the shift models of
the last section.

All runs below are on the database of the third sign-off run (``cd0f29e``), with the views rebuilt by the commit
named and no stage run again.

Supply pins
-----------

On the first views, the first script failed::

   FAIL SS Liberty gives supply VSS as a signal pin (input), not a pg_pin
   FAIL SS Liberty gives supply VDD as a signal pin (input), not a pg_pin

``write_timing_model`` gives the supply pins as plain inputs with no voltage map. The models now give VDD and VSS as
pg_pins on the corner's voltage map (0.63 V at SS, 0.77 V at FF), and the abstract session also writes
``malaita_eq.pg.v``, the netlist with supply connections. Both scripts were seen to fail on a copy of the views whose
SS model had ``din_valid`` renamed::

   FAIL din_valid is in the LEF but not in the SS Liberty
   check_views_top: no arc to the clock in the models for din_valid

Timing models
-------------

The models of ``write_timing_model`` did not hold against flat timing. With the clock propagated at the top, their
port slacks were above flat timing at every port:

.. list-table::
   :header-rows: 1

   * - Model minus flat (ps)
     - Input setup
     - Input hold
     - Output setup
     - Output hold
   * - SS, ``write_timing_model``
     - +18.4 to +37.4
     - +6.0 to +22.6
     - +6.5 to +20.5
     - +47.0 to +70.4
   * - FF, ``write_timing_model``
     - +10.8 to +25.5
     - 0.0 to +13.7
     - +5.0 to +13.2
     - +26.5 to +36.5
   * - SS, measured arcs, no guard band
     - -0.2 to +0.2
     - -0.3 to +0.2
     - -1.2 to -0.1
     - 0.0 to +0.9
   * - FF, measured arcs, no guard band
     - -0.1 to +0.4
     - -0.4 to +0.1
     - -0.6 to +0.1
     - -0.2 to +0.6
   * - SS, released (2 ps guard band)
     - -2.2 to -1.8
     - -2.3 to -1.8
     - -3.2 to -2.1
     - -2.0 to -1.1
   * - FF, released (2 ps guard band)
     - -2.1 to -1.6
     - -2.4 to -1.9
     - -2.6 to -1.9
     - -2.2 to -1.4

Each row covers the 62 timed ports at three conditions: ideal slews with a 10 fF load, 40 ps slews with 23.04 fF
(on the models' table points), and 30 ps clock and 60 ps data slew with 60 fF (between them). There were three
causes:

* ``write_timing_model`` leaves out the OCV derates of the block's constraints. With the derates taken out of the
  flat timing as well, the old SS model matched it exactly at the inputs.
* It gives one clock-to-output delay, the late one, for both checks, so output hold was optimistic by the spread
  between the early and the late path (about 35 to 48 ps at SS before the derates).
* Its constraints are scalars, so the input and clock slews of a top level moved flat timing and not the model.

With an ideal clock at the top, OpenSTA also takes the models' clock tree path off every check, which put the first
trial of the SS model 336 ps above flat timing for hold at the despreader inputs. Flat timing with ideal clocks does
the same, so the notes ask for a propagated clock instead.

``flow/views.tcl`` now keeps ``write_timing_model`` only for the pins and the clock tree path. It times the routed
block at the corner alone, with the budgets and driving cells taken out, zero uncertainty, ``scan_en`` free and zero
delay at every port, and reads each port's slack at 28 points (4 clock slews by 7 data slews and loads).
``flow/views_model.py`` turns these into a max model with the late arcs and a min model with the early arcs. The
unguarded models were still up to 0.9 ps optimistic at output hold, where the delay bends at loads under 12 fF and
a table read between its points misses the bend, so every arc now carries a guard band of 2 ps in the pessimistic
direction. The comparison was seen to fail on the old models (360 of 360 checks at each corner) and on the unguarded
models (171 at SS, 176 at FF), and passes on the released models::

   compare_views_timing: SS setup slack of the model minus flat timing -3.2 to -1.8 ps over 180 checks
   compare_views_timing: SS hold slack of the model minus flat timing -2.3 to -1.1 ps over 180 checks
   compare_views_timing: the SS model is nowhere more optimistic than flat timing
   compare_views_timing: FF setup slack of the model minus flat timing -2.6 to -1.6 ps over 180 checks
   compare_views_timing: FF hold slack of the model minus flat timing -2.4 to -1.4 ps over 180 checks
   compare_views_timing: the FF model is nowhere more optimistic than flat timing

Each corner session takes 107 s with 8 threads, and each flat session of the check 46 to 50 s.

The release run (``649f7a9``, ``runs/release_1_0.rst``) built the views from its own database and repeated the
check with the same summary. By port budget, its tables give (model minus flat, ps, over the three conditions):

.. list-table::
   :header-rows: 1

   * - Ports
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ``din_valid``, ``din_tag``, ``din_i``, ``din_q``
     - -2.2 to -1.8
     - -2.2 to -1.8
     - -2.1 to -1.6
     - -2.4 to -1.9
   * - ``din_ready``
     - -2.7 to -2.5
     - -1.7 to -1.3
     - -2.4 to -2.2
     - -1.8 to -1.6
   * - ``dout_valid``, ``dout_llr``
     - -3.2 to -2.1
     - -2.0 to -1.1
     - -2.6 to -2.0
     - -2.0 to -1.4
   * - ``dout_ready``
     - -2.2 to -1.8
     - -2.2 to -1.8
     - -2.1 to -1.6
     - -2.4 to -1.9
   * - ``rst_n``
     - -2.2 to -1.9
     - -2.2 to -1.8
     - -2.1 to -1.6
     - -2.4 to -1.9
   * - ``scan_in``
     - -2.1 to -1.8
     - -2.3 to -1.9
     - -2.0 to -1.6
     - -2.4 to -1.9
   * - ``scan_out``
     - -3.1 to -2.1
     - -1.9 to -1.1
     - -2.6 to -1.9
     - -2.2 to -1.5

Abstract obstructions
---------------------

``write_abstract_lef -bloat_occupied_layers`` ended every obstruction at y = 136.445 um, the top of the block's
last shape, 3.8 um below the top edge. The strip above was open to a top level's router on every layer. The first
script, extended to check the obstructions, failed on that LEF::

   FAIL LEF obstruction on M1 does not cover the outline 182.304 x 140.234
   ...
   FAIL LEF obstruction on M9 does not cover the outline 182.304 x 140.234

The abstract session now widens every obstruction to the outline, and the check passes::

   check_views: LEF, Liberty and netlists agree on every port, the LEF obstructs the whole outline, and no view names a build path
   check_views_top: malaita_eq linked from its LEF and its SS and FF models, 63 pins with their arcs

Shift mode models
-----------------

A top level could time the block's scan ports only by flat timing: the views had models of the func mode alone, and
the view check compared their ``scan_en`` arcs with nothing, since flat timing of the func mode holds ``scan_en`` at 0.
``make views`` now also writes a max and a min model of the shift mode at SS and FF
(``malaita_eq_shift_SS_max.lib`` and so on). Each corner's shift models come from an OpenROAD session that holds that
corner alone and reads the SPEF of the corner's func session. It times ``constraints/malaita_eq.shift.sdc`` less its
driving cells and budgets, as the func session times the func SDC, and ``views_model.py`` names the libraries by grade,
mode, corner and bound (``malaita_eq_1g_shift_FF_min``). ``make view-check`` compares each corner's shift models with
flat timing of the shift mode, which also times ``scan_en``, so that each corner has 183 setup and 183 hold checks
there against 180 in the func mode.

The runs below are on the final databases of the release 1.1 run of both grades, with every view rebuilt by the
scripts of commit ``6c15dd6``, two threads a session, and no stage run again. The func models came out equal to the
released ones byte for byte in both grades. The shift arcs differ from the func arcs by at most 0.006 ps over the
3,472 lines of each corner's measurement (port, edge and table point). The block has no latch, no falling-edge
register and no multicycle path, so no port arc depends on the period, and the func session already frees
``scan_en``. The two sets differ in their library names and in the flat timing that the check holds them to::

   compare_views_timing: SS shift setup slack of the model minus flat timing -3.2 to -1.8 ps over 183 checks
   compare_views_timing: SS shift hold slack of the model minus flat timing -2.2 to -1.1 ps over 183 checks
   compare_views_timing: the SS shift model is nowhere more optimistic than flat timing

.. list-table::
   :header-rows: 1

   * - Model minus flat (ps)
     - 900 MHz setup
     - 900 MHz hold
     - 1 GHz setup
     - 1 GHz hold
   * - func, SS, 180 checks
     - -3.2 to -1.8
     - -2.2 to -1.1
     - -3.2 to -1.8
     - -2.2 to -1.0
   * - func, FF, 180 checks
     - -2.6 to -1.6
     - -2.4 to -1.4
     - -2.6 to -1.6
     - -2.4 to -1.4
   * - shift, SS, 183 checks
     - -3.2 to -1.8
     - -2.2 to -1.1
     - -3.2 to -1.8
     - -2.2 to -1.0
   * - shift, FF, 183 checks
     - -2.6 to -1.6
     - -2.4 to -1.4
     - -2.6 to -1.6
     - -2.4 to -1.4
   * - ``scan_en`` in the shift models, SS
     - -2.0 to -1.9
     - -2.2 to -1.8
     - -2.0 to -1.9
     - -2.2 to -1.8
   * - ``scan_en`` in the shift models, FF
     - -2.0
     - -2.4 to -1.9
     - -2.0
     - -2.4 to -1.9

Flat timing of the shift mode gives ``scan_en`` +4,150.1 to +4,165.5 ps of setup and +65.0 to +76.1 ps of hold at
SS in the 900 MHz grade, and +4,965.7 to +4,978.8 ps and +20.3 to +29.9 ps at FF, over the three conditions. The
least port hold slack stays at ``scan_in[9]``, as in the func mode.

The comparison was seen to fail on a copy of the 900 MHz views whose four shift models had lost the setup arc of
``scan_en`` (``make view-check FLOW_VIEWS=`` the copy)::

   OPTIMISTIC ideal scan_en setup: flat 4165.5 ps, no check in the model
   Error: compare_views_timing.tcl, 280 compare_views_timing: the SS shift model is more optimistic than flat timing on 3 checks
   Error: compare_views_timing.tcl, 280 compare_views_timing: the FF shift model is more optimistic than flat timing on 3 checks

With the arc gone from the max model alone, the comparison failed in the same way. With the hold arc of
``scan_in[9]`` gone from the SS min model alone, OpenSTA took it from the max model with only a warning (STA-1111),
and the comparison passed. ``check_views.py`` therefore requires the same arcs in every model of a mode, and failed on
that copy, as on a shift model given a func library name and a ``max_transition`` short of its tables::

   FAIL shift_FF_max Liberty names its library malaita_eq_FF_max, not malaita_eq_shift_FF_max
   FAIL shift_FF_max Liberty pin din_valid has max_transition 160, not the tables' last point 320
   FAIL shift_SS_min Liberty has no hold_rising arc on scan_in[9], which shift_SS_max has

``check_views_top.tcl`` failed on shift models without the clock-to-output arc of ``scan_out[3]``::

   check_views_top: no arc to the clock in the shift models for scan_out[3]

The same runs showed that release 1.1 wrote the 1 GHz grade's ``views/malaita_eq.func.sdc`` from the 900 MHz grade's
constraints: the rule took ``constraints/malaita_eq.$*.sdc`` for both grades, so that view carried the 1111 ps clock
and the 900 MHz budgets, and the 1 GHz view check timed both sides with them. Each mode's SDC view now comes from the
grade's own constraints. The rebuilt view differs from the released one in the clock and in 62 maximum budgets,
and its reference pin, the reference arrivals, the clock insertion figures and the model comparison are unchanged.

.. list-table::
   :header-rows: 1

   * - Session, two threads (s)
     - 900 MHz
     - 1 GHz
   * - func models and SPEF, SS and FF (extraction included)
     - 169 and 185
     - 193 and 200
   * - shift models, SS and FF
     - 130 and 129
     - 154 and 155
   * - flat timing of the view check, func SS and FF
     - 110 and 116
     - 128 and 126
   * - flat timing of the view check, shift SS and FF
     - 107 and 116
     - 127 and 119
   * - ``make views`` from an empty views folder
     - 775
     - 872
   * - ``make view-check`` after it
     - 462
     - 512

Not checked
-----------

* The func models carry the ``scan_en`` arcs with ``scan_en`` free, which flat timing of the func mode holds at 0, so
  those arcs of the func models are compared with nothing. The shift models carry the same arcs, and they are compared.
* The models are compared at three conditions, not at every slew and load a top level may give.
* The models were read by OpenSTA only, and a top level that reads the func and the shift models in one session was
  not tried.
* The SS and FF parasitics come from the same extraction rules, and the comparison shares that limit.
