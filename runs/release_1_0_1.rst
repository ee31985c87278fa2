Release 1.0.1 run
=================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of ``d06393a`` with an empty ``build/`` and an empty
``HOME``, on 8 flow threads. It rebuilt every stage from synthesis to GDS and the views, ran the whole sign-off, and
then the project's own checks on the same database. It ended::

   SIGNOFF PASS malaita_eq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and every own check passed, the mutant proofs included, so the make target exited 0 after 3,574 s (59 min 34 s). The
list of open items (``tb/pending``) was empty. A 1 GHz trial run shared the machine for most of that time, so the
stage times below are longer than on an idle machine. Release 1.0.1 is commit ``d06393a``. The repository holds no
tag for it.

Changes from 1.0
----------------

* The shift mode leaves ``scan_en`` free with the 4,000 ps input budget of the scan ports, so the shift paths, the
  stuck-at capture paths and the ``scan_en`` tree are timed at 100 MHz. Before, case analysis held ``scan_en`` at 1
  in that mode and at 0 in func mode, and no check timed its net.
* The timing models give every input a ``max_transition`` and every output a ``max_capacitance`` at the last point of
  their tables (80 ps on ``clk``, 320 ps on other inputs, 184.32 fF on outputs). ``make view-check`` requires them and
  failed on the 1.0 models with 252 missing limits, and on a model whose ``din_valid`` limit was raised to 400 ps.
* ``optimize_mirroring`` is left out of the placement and clock-tree stages, because it made the clock tree differ
  between runs from the same placed database (``runs/repeatability.rst``).
* The four mutant survivors are proved equal to the RTL by ``make mutant-proofs``, which the release run ran among
  the own checks (``runs/mutants.rst``).
* The open items move from ``signoff/pending`` to the locked ``tb/pending``, which the project keeps empty.
* Releases are named by commit in the README, since the repository holds no tags.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 22 30 24 24

   * - Target
     - Specification
     - 1.0 (``649f7a9``)
     - 1.0.1 (``d06393a``)
   * - Clock
     - 1111 ps at SS (0.63 V, 100 C), 30 ps setup uncertainty, 5% OCV
     - setup slack +43.1 ps
     - setup slack +48.1 ps
   * - Hold
     - 8 ps uncertainty, at SS and FF
     - +8.1 ps (FF), +14.1 ps (SS)
     - +6.4 ps (FF), +18.6 ps (SS)
   * - Port budgets
     - despreader 445 ps, decoder 720 ps, reset 555 ps, scan 4,000 ps at 10 ns
     - met, port register skew 19.1 ps
     - met, port register skew 24.7 ps (``scan_en`` now counted)
   * - ``scan_en``
     - timed in the shift mode
     - not timed
     - setup +4,149.5 ps (SS), hold +19.6 ps (FF)
   * - Peak and sustained rate, stop bound
     - 900 Msym/s, 249.6 Msym/s, at most 4
     - 900.1, 298.2, 2
     - 900.1, 298.2, 2
   * - Outline
     - at most 25,566 um2
     - 25,565 um2
     - 25,565 um2
   * - SLVT share
     - at most 32% of cells
     - 0.0% of 67,420
     - 0.0% of 67,343 (LVT 31.0%, RVT 69.0%)
   * - Static IR drop
     - at most 3% per rail, 3 mW per SRAM
     - 1.89% (13.2 mV)
     - 2.68% (18.7 mV, VSS)
   * - Power on the workload
     - none
     - 46.7 mW (35.7 in the SRAMs, 0.8 leakage)
     - 46.9 mW (35.7 in the SRAMs, 0.8 leakage)
   * - Wire
     - M1 to M7 for signals
     - 319,943 um, 612,730 vias
     - 319,311 um, 614,420 vias, 753 um on M7
   * - Clock skew
     - aim of 50 ps at SS in the clock report
     - 45.6 ps (sign-off), 50.6 ps (clock report, SS)
     - 44.2 ps (sign-off), 49.9 ps (clock report, SS)
   * - DRC
     - no class of marker beyond a stock block's
     - none judged, 15,491 stock markers in 12 rules
     - none judged, 15,557 stock markers in 13 rules, 57 of 285 windows
   * - Views
     - GDS, LEF, netlist, Liberty at SS and FF, SPEF, SDC
     - models 1.1 to 3.2 ps pessimistic
     - models 1.1 to 3.2 ps pessimistic, pin limits present

The layout moved because mirroring is gone. Placement, the tree and repair came out differently (67,218 cells after
the clock-tree stage against 67,287), and the routed wire came out 0.2% shorter. Setup gained 5 ps with the new
placement. FF hold lost 1.7 ps and is now 6.4 ps, met at the routed stage without any ECO buffer, since the
ECO adds buffers only below 6 ps. IR drop rose because the SRAM clock buffers of the survivor banks, with two
balance buffers, now sit together at the end of one short row beside a macro (x 133.1 um, y 135.5 um), and the worst
VSS node is there. In 1.0 a similar group sat at y 91.8 um and read 1.71% on VSS. Port skew rose because the shift
mode now times ``scan_en``, whose first register sits further from the mean.

``scan_en``
-----------

Sign-off's shift mode timed 7,217 endpoints from ``scan_en`` (every SE pin of the 7,139 scan flops and the test
enable of the 78 clock gates), by its own reports (``timing/shift/*/sta.tsv`` and ``setup.rpt``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Worst setup slack from ``scan_en``
     - Worst hold slack from ``scan_en``
   * - SS
     - +4,149.5 ps at ``u_egress.fifo[5][3]`` SE
     - +60.8 ps at ``u_reset.reset_pin`` SE
   * - FF
     - +4,971.8 ps at ``u_lms.tap_im[3][7]`` SE
     - +19.6 ps at ``u_reset.reset_pin`` SE

The worst setup path at SS is sign-off's worst shift path. It runs through 46 buffers, with a fanout of at most 17
and a slew of at most 83.9 ps, and reaches the SE pin 1.71 ns after the ``scan_en`` pin. ``make scan-enable-report``
walks the whole tree (574 buffers) and reads a worst slew of 94.1 ps at ``u_lms.tap_im[2][2]`` SE and a worst fanout
of 18, against the library's 320 ps limit. It runs ``report_checks -from [get_ports scan_en]`` in the shift mode and
stops if no path comes back, as it did when given the func constraints::

   Error: scan_enable_report.tcl, 22 scan_enable_report: no setup path from scan_en at SS

Other checks
------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Check group
     - Figures and notes
   * - design, bench, coverage, mutants, gatesim
     - pass; mutants 27 of 30 and 19 of 20, survivors 3, 4, 20 and 109, each proved equal by ``make mutant-proofs``
   * - size, structure, equiv, rtl, crossings
     - pass; 64,417 synthesized cells, 7,139 registers
   * - slack, clocks, electrical, sdc, constrained, exceptions, corners, parasitics
     - pass; 37,383 timed endpoints, clock slew 45.8 ps, latency 329.4 ps at SS
   * - routing, lvs, drc
     - pass; no router violation, every net traced
   * - record
     - not compared: ``--record`` wrote ``runs/signoff.csv``

.. list-table::
   :header-rows: 1

   * - Own check
     - Result
   * - ``make xprop``
     - XPROP PASS, 648 cycles, 20 LLRs, no unknown control output
   * - ``make scan-sim``
     - SCAN PASS, 16 chains (2, 3 and 8 of 447 flops, the others 446), 7,139 flops
   * - ``make vt-share``
     - PASS, SLVT 0.0% of 67,343 cells
   * - ``make floorplan-check``
     - floorplan and scan chains match the plan
   * - ``make clock-report``
     - insertion 330.7 to 380.6 ps at SS (mean 358.1), 189.0 to 231.9 ps at FF (mean 206.9); skew 49.9 and 42.9 ps
   * - ``make scan-enable-report``
     - figures above
   * - ``make view-check``
     - views agree, every model pin has a limit within its tables, models 1.1 to 3.2 ps pessimistic at SS and FF
   * - ``make mutant-proofs``
     - 8 of 8 runs as expected, four proofs pass and four controls fail

Run times
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis
     - 76
   * - floorplan to detailed placement
     - 419
   * - clock tree
     - 157
   * - global route
     - 151
   * - detailed route
     - 1,285
   * - ECO (no buffer needed)
     - 98
   * - final report
     - 100
   * - views
     - 235
   * - GDS, sign-off command and own checks together
     - 1,053

Not checked, and weak points
----------------------------

* DRC ran on the 57 windows of 285 that sign-off draws.
* FF hold is 6.4 ps inside the block, and in the view check's flat timing the hold slack at ``scan_in[9]`` is
  3.1 ps at FF (1.0: 10.3 ps at ``scan_in[6]``). A top level has read 4 to 6 ps worse than a block alone on this
  kit, so the top should expect to repair hold on the scan inputs.
* The IR drop hot spot sits at the SRAM clock buffers of the survivor banks, 0.32 points below the limit.
* The proofs of mutants 4, 20 and 109 assume input behaviour of their units that the bench asserts but no proof
  covers (``runs/mutants.rst``).
