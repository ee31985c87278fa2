Release 1.1 run
===============

Release 1.1 adds the 1 GHz speed grade, ``malaita_eq_1g``, beside the 900 MHz grade, ``malaita_eq``: the same RTL,
floorplan, pins, macro placement, power grid and flow, with the 1 GHz constraints. Both grades were built and signed
off from one clean clone of commit ``effbeef`` with an empty ``build/`` and an empty ``HOME``, 8 flow threads for each
grade: ``make final gds views`` and ``make final gds views GRADE=1g`` side by side, then ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=7`` and, five minutes later, the same with ``GRADE=1g``, side by side. They ended::

   SIGNOFF PASS malaita_eq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS malaita_eq_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and every own check passed on each grade's database, the mutant proofs included, so both make targets exited 0. The
list of open items (``tb/pending``) was empty, and ``signoff lock`` passed. Release 1.1 is commit ``effbeef``. The
repository holds no tag for it.

The same two runs at ``0552c54``, the grade's first commit, had given the same verdicts and figures, and each stage's
database of either grade, from the floorplan to the final stage, is byte for byte the one of the run at ``effbeef``,
as are the synthesized netlists, the GDS, the routed netlists, the LEF and the timing models. That commit is not the release because its ``make ci`` stopped: the rule of ``make early`` stood ahead of the
flow's make files, so its placed database was read as ``/place/malaita_eq.odb``. ``effbeef`` moves the rule and adds
the endpoint class report's options. Neither change reaches a flow stage or a sign-off input.

Changes from 1.0.1
------------------

* ``GRADE=1g`` selects the grade's constraints (``constraints/malaita_eq_1g.func.sdc``), design file
  (``design_1g.json``, ``clk`` at 1.0 ns, the same 12 bench runs), sign-off configuration
  (``signoff/malaita_eq_1g.toml``, which includes the locked ``malaita_eq_1g.limits.toml``) and build folders of its
  own (``build/flow_1g`` and the own checks' folders with ``_1g``), so neither grade's run empties the other's. The
  parts the two configurations share are in ``signoff/grade.toml``.
* The 1 GHz SDC has the 900 MHz SDC's form, derates and drivers. Only the period and the port budgets differ, which
  ``scripts/check_grades.py`` requires in CI. It failed on a copy whose early derates read 0.94::

     FAIL line 15 differs beyond the period or a maximum port delay: set_timing_derate -early 0.94 -cell_delay

* ``make view-check GRADE=1g`` requires the grade's LEF to equal the 900 MHz grade's byte for byte. It failed when
  the 1 GHz LEF's ``din_i[0]`` pin was moved up one track (0.24 um)::

     build/flow/views/malaita_eq.lef build/flow_1g/views/malaita_eq.lef differ: byte 414, line 25

  The timing models carry the grade in their library names (``malaita_eq_1g_SS_max`` and so on); the cell is
  ``malaita_eq`` in both.
* ``make endpoint-classes`` sorts the setup endpoints by class, at any stage (``CLASS_STAGE``), failing ones or all
  (``CLASS_SLACK_MAX``), with the worst path of each class on request (``CLASS_PATHS=1``).
* CI checks the grade's configuration, lock, design and bench (``make grade-ci``), but runs no 1 GHz flow.
* The 900 MHz grade's layout did not change: every figure below equals release 1.0.1's.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 18 22

   * - Target
     - 900 MHz specification
     - 900 MHz measured
     - 1 GHz specification
     - 1 GHz measured
   * - Clock, func mode at SS (0.63 V, 100 C), 5% OCV, 30 ps setup uncertainty
     - 1111 ps
     - setup slack +48.1 ps, TNS 0
     - 1000 ps
     - setup slack +35.6 ps, TNS 0
   * - Hold, 8 ps uncertainty
     - SS and FF
     - +6.4 ps (FF), +18.6 ps (SS)
     - SS and FF
     - +8.3 ps (FF), +10.6 ps (SS)
   * - Despreader port, inputs and ``din_ready``
     - 445 ps
     - met
     - 400 ps
     - met
   * - Decoder port, ``dout_valid``, ``dout_llr``, ``dout_ready``
     - 720 ps
     - met, port register skew 24.7 ps
     - 650 ps
     - met, port register skew 24.6 ps
   * - Reset input
     - 555 ps
     - met
     - 500 ps
     - met
   * - Shift mode, ``scan_en`` timed
     - 100 MHz, 4,000 ps budgets
     - from ``scan_en``: setup +4,149.5 ps (SS), hold +19.6 ps (FF), 7,217 endpoints
     - 100 MHz, 4,000 ps budgets
     - from ``scan_en``: setup +4,121.7 ps (SS), hold +21.3 ps (FF), 7,217 endpoints
   * - Peak rate, ``bench_peak_msps``
     - at least 900
     - 900.1
     - at least 1000
     - 1000.0
   * - Sustained rate with ``dout_ready`` low half the time; beats after ready falls
     - 249.6 Msym/s; at most 4
     - 298.2; 2
     - 249.6 Msym/s; at most 4
     - 331.3; 2
   * - Die area
     - at most 25,566 um2
     - 25,565 um2 (182.304 x 140.234 um)
     - the same outline
     - the same outline, LEF equal byte for byte
   * - SLVT share, routed netlist
     - at most 32%
     - 0.0% of 67,343 cells (LVT 31.0%, RVT 69.0%)
     - at most 32%
     - 0.0% of 67,235 cells (LVT 31.1%, RVT 68.9%)
   * - Static IR drop per rail
     - at most 3%, 3 mW per SRAM
     - 2.68% (18.7 mV)
     - at most 3%, 3.34 mW per SRAM
     - 2.10% (14.7 mV)
   * - Signal routing
     - M1 to M7, grid on M8 and M9
     - M2 to M7, 319,311 um, 614,420 vias, no router violation
     - the same
     - M2 to M7, 320,348 um, 614,376 vias, no router violation
   * - DRC
     - no class of marker beyond a stock block's
     - none judged, 15,557 stock markers
     - the same
     - none judged, 15,619 stock markers
   * - LVS
     - clean
     - clean
     - clean
     - clean

Sign-off's figures above come from each grade's ``report.json``, the ``scan_en`` figures from its shift-mode reports
(``timing/shift/*/sta.tsv``, the rows whose startpoint is ``scan_en``), the SLVT shares from ``make vt-share``. In the
1 GHz grade the worst ``scan_en`` setup path ends at ``u_egress.fifo[0][3]`` SE and the worst hold path at
``u_reset.reset_pin`` SE, as in the 900 MHz grade. The sustained
rate scales with the clock, since the bench counts in cycles: both grades need 20,411 cycles for the workload.

SLVT share and leakage
----------------------

Neither grade uses an SLVT cell. The flow reads only the LVT and RVT libraries (``FLOW_VT`` and ``FLOW_SYNTH_VT`` in
``flow/flow.mk``), and the 1 GHz grade met its clock without SLVT, so the share is 0% in both. Sign-off's leakage at its
power corner is 0.814 mW in both grades (0.8142 and 0.8139 mW), out of 46.9 mW on the workload at 900 MHz and
51.7 mW at 1 GHz (35.7 and 39.7 mW in the SRAMs).

Trial at placement and the class record
---------------------------------------

The grade's first runs took the 900 MHz flow unchanged with the 1 GHz constraints. After detailed placement, with
scan, clock gates, OCV and uncertainty in and an ideal clock, the worst setup slack at SS was +23.2 ps with no failing
endpoint, so placement gave no class to fix. The clock tree stage then repaired to +11.7 ps on placement estimates.
The first failures came with global routes: ``make endpoint-classes GRADE=1g`` times the clock-tree database on global
routes, as the global route stage sees it before its repair (WNS -45.2 ps, TNS -4,037.3 ps, 276 failing endpoints of
22,300). The last column is the same report on the final database with its extracted SPEF
(``CLASS_STAGE=final CLASS_SLACK_MAX=1e6``). The placed timing report (``make place GRADE=1g``) and the class reports
were run on the build of ``0552c54``, whose databases are byte for byte the release build's.

.. list-table::
   :header-rows: 1
   :widths: 22 10 18 18 32

   * - Class
     - Endpoints
     - Failing at global route, worst
     - Routed, worst
     - Worst path at global route
   * - clock gate enables
     - 78
     - 1, -39.8 ps
     - +60.4 ps
     - ``u_ingress.header_read_pointer[0]`` (SDFHx1) through a BUFx6f with 45 loads and a BUFx2 with 10 (141 ps)
       to the sample buffer's output gate; the clock gate's setup is 72 ps
   * - SRAM read and write
     - 1,216
     - 1, -13.1 ps
     - +60.0 ps
     - the same pointer net, to the sample buffer's read address
   * - add-compare-select loop
     - 534
     - 36, -31.7 ps
     - +35.6 ps
     - ``final_metrics`` through an XOR2x2 with 19 loads and a BUFx2 with 7, into the group metric compare
   * - branch-metric broadcast
     - 4,378
     - 0 (worst +1.8 ps)
     - +67.2 ps
     - none failing
   * - LMS and write-back
     - 886
     - 177, -45.2 ps
     - +36.3 ps
     - ``lms_step[1]`` (SDFHx1) through a BUFx5 with 16 loads and a BUFx2 with 15 (129 ps) into the snapshot
       adder, captured on the gated snapshot clock
   * - FIR
     - 1,763
     - 15, -29.2 ps
     - +54.4 ps
     - ``copy_sum[5]`` (SDFHx1, 132 ps with its load) through a BUFx3 with 18 loads into a tap's product adder
   * - traceback and survivor
     - 2,317
     - 0 (worst +27.6 ps)
     - +70.9 ps
     - none failing
   * - ingress and sample buffer
     - 763
     - 10, -15.4 ps
     - +58.3 ps
     - the ``header_read_pointer[0]`` net above, into ``fetch_lanes``
   * - egress
     - 117
     - 36, -20.6 ps
     - +58.2 ps
     - ``u_traceback.direction[1]`` through an AND2x2 with 14 loads and an INVx1 with 8 into the egress FIFO
   * - port paths (``scan_en`` included)
     - 7,277
     - 0 (worst +63.8 ps)
     - +49.8 ps
     - none failing
   * - other
     - 2,971
     - 0 (worst +2.4 ps)
     - +48.8 ps
     - none failing

The worst paths (``CLASS_PATHS=1``) share one cause: each starts at an x1 scan flop, the only scan flop the kit has,
and crosses a broadcast net that placement buffered with BUFx2 to BUFx5 cells carrying 10 to 45 loads, at 85 to 141 ps
a stage once global routes give the nets their length. The decision for every class was therefore sizing and buffering, which the global route
stage's ``repair_timing`` makes, before any SLVT cell, useful skew or RTL change:

* SLVT cells were not needed, since no class was short by more than 45 ps and the cause is drive strength, not
  cell speed.
* Useful skew was not tried. It would have to delay the capturing branches, and the tree's gated branches already
  clock the LMS snapshot and the FIR products 76 to 80 ps (OCV derates included) before the flops that launch their
  worst paths, while FF hold had only 3.7 ps to give before the ECO.
* No RTL changed, and the RTL freeze record has no entry for this release.

The repair at global route took the block from -45.2 ps to +9.9 ps on its estimate, with no failing endpoint in any
class, and detailed routing with extracted parasitics gave +35.6 ps, which is the routed column above. The flow
gives 20 to 45 ps more slack after extraction than at global route on this kit, as it did for the 900 MHz grade
(+10.1 ps at global route, +48.1 ps routed). The routed ECO then inserted 2 hold buffers for the two FF endpoints
below its 6 ps margin (3.7 ps), which brought FF hold to +8.3 ps without moving setup.

Timing of each grade by stage, from the stages' ``timing.rpt`` (ps, at SS unless named):

.. list-table::
   :header-rows: 1

   * - Stage
     - 900 MHz setup
     - 1 GHz setup
     - 1 GHz hold at FF
   * - clock tree, before its repair
     - +13.6
     - -40.7
     - -45.3
   * - clock tree, repaired
     - +13.5
     - +11.7
     - +2.5
   * - global route, before repair
     - -35.8
     - -45.2
     - -4.2
   * - global route, repaired
     - +10.1
     - +9.9
     - +12.0
   * - detailed route, extracted
     - +48.1
     - +35.6
     - +3.7
   * - after the ECO
     - +48.1
     - +35.6
     - +8.3

Other checks of the 1 GHz grade
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Own check
     - Result
   * - ``make xprop``
     - XPROP PASS, 648 cycles, 20 LLRs, no unknown control output
   * - ``make scan-sim``
     - SCAN PASS, 16 chains, 7,139 flops
   * - ``make vt-share``
     - PASS, SLVT 0.0% of 67,235 cells
   * - ``make floorplan-check``
     - floorplan and scan chains match the plan
   * - ``make clock-report``
     - insertion 357.1 to 399.1 ps at SS (mean 377.6), 204.8 to 247.3 ps at FF (mean 218.5); skew 41.9 and 42.4 ps
   * - ``make scan-enable-report``
     - setup +4,118.6 ps (SS), hold +20.7 ps (FF) from ``scan_en``; 575 buffers, worst slew 82.1 ps, worst
       fanout 18 (the project's extraction, within 3.1 ps of sign-off's)
   * - ``make view-check``
     - views agree, every model pin has a limit within its tables, the abstract equals the 900 MHz grade's,
       models 1.0 to 3.2 ps pessimistic at SS and FF; least port hold slack in flat timing 3.7 ps (SS) and 8.3 ps
       (FF), both at ``scan_in[9]``
   * - ``make mutant-proofs``
     - 8 of 8 runs as expected, four proofs pass and four controls fail

The 900 MHz grade's own checks gave the figures of release 1.0.1 (``runs/release_1_0_1.rst``).

Run times
---------

Both grades ran side by side on the 15-core machine, 8 flow threads each, so each stage took longer than it would
alone. Times from the stages' own ``.time`` files (seconds of wall time):

.. list-table::
   :header-rows: 1

   * - Stage
     - 900 MHz
     - 1 GHz
   * - synthesis
     - 127
     - 127
   * - floorplan to detailed placement (global placement 517 and 507)
     - 575
     - 564
   * - clock tree
     - 435
     - 497
   * - global route
     - 452
     - 663
   * - detailed route
     - 2,249
     - 2,207
   * - ECO
     - 122 (no buffer needed)
     - 1,364 (2 hold buffers, incremental detailed route)
   * - final report
     - 179
     - 215
   * - views
     - 502
     - 560
   * - flow to GDS and views, make target
     - 4,675
     - 6,240
   * - sign-off command and own checks, make target
     - 3,172
     - 3,055 (started 300 s after the 900 MHz one)

The two make targets of the flow ran together, and the sign-off targets started when both had ended, so the whole
release run took 9,595 s (2 h 40 min) from the clone to the last own check.

Not checked, and weak points
----------------------------

* DRC ran on the windows that sign-off draws, not on the whole layout, in both grades.
* FF hold inside the 1 GHz block is 8.3 ps, and 6.4 ps in the 900 MHz block. A top level has read 4 to 6 ps worse
  than a block alone on this kit.
* The 1 GHz grade's clock arrives about 20 ps later at SS than the 900 MHz grade's (mean 377.6 against 358.1 ps in
  the clock report), because the two trees differ. A top that takes both grades must budget each from its own views.
* The figures that touch the SRAMs are estimates in both grades, since their views are typical only.
