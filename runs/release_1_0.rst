Release 1.0 run
===============

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of ``649f7a9`` with an empty ``build/`` and an empty
``HOME``, on 8 flow threads. It rebuilt every stage from synthesis to GDS and the hand-off views, ran the whole
sign-off, and then the project's own checks, the view check included, on the same database. It ended::

   SIGNOFF PASS malaita_eq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and every own check passed, so the make target exited 0 after 2,957 s (49 min 17 s). ``signoff/pending`` was
empty. Release 1.0 is commit ``649f7a9``, and the repository holds no tag for it. Commit ``a0f470c`` adds only this
record, ``runs/signoff.csv`` from the run, and the figures of the run in the README, the run table and the integration
notes, none of which a stage reads.

Afterwards ``make signoff`` ran at ``a0f470c``, the record commit, over the release run's ``build/``. No stage ran
again, since no input of one had changed, and the sign-off compared the recorded figures::

   SIGNOFF PASS malaita_eq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks passed again, and the run took 790 s.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 24 34 30 12

   * - Target
     - Specification
     - Measured
     - Result
   * - Clock
     - 1111 ps at SS (0.63 V, 100 C), 30 ps setup uncertainty, 5% OCV
     - setup slack +43.1 ps at SS, TNS 0, both modes, extracted
     - met
   * - Hold
     - 8 ps uncertainty, at SS and FF
     - +8.1 ps (FF), +14.1 ps (SS)
     - met
   * - Despreader port
     - input delay 445 ps, ``din_ready`` output delay 445 ps
     - met within the slack above
     - met
   * - Decoder port
     - output delay 720 ps on ``dout_valid`` and ``dout_llr``, input delay 720 ps on ``dout_ready``
     - met; port register skew 19.1 ps
     - met
   * - Stop bound
     - at most 4 beats after ``dout_ready`` falls
     - 2 in every bench run
     - met
   * - Reset
     - input delay 555 ps
     - met
     - met
   * - Peak rate
     - one symbol per enabled cycle, 900 Msym/s
     - 900.1 Msym/s over 3,000 cycles of a 5,000-symbol packet
     - met
   * - Sustained rate
     - 249.6 Msym/s with ``dout_ready`` low half the time
     - 298.2 Msym/s, LLRs bit-exact
     - met
   * - Outline
     - 54% starting utilization at 1.3:1, fixed at RTL freeze
     - 182.304 x 140.234 um (25,565 um2), 54.54% at the floorplan, 56.9% routed
     - met
   * - SLVT share
     - at most 32% of cells
     - 0.0% of 67,420 cells (LVT 30.8%, RVT 69.2%)
     - met
   * - Routing layers
     - signals on M1 to M7, grid on M8 and M9
     - signals on M2 to M7 (614.9 um on M7), none on M8 or M9
     - met
   * - Static IR drop
     - at most 3% per rail, 3 mW per SRAM
     - 1.89% (13.2 mV)
     - met
   * - Scan
     - full scan, chains of at most 500 flops, shift at 100 MHz
     - 16 chains of 446 or 447, 7,139 flops, every chain shifts on the final netlist
     - met
   * - Hand-off views
     - GDS, LEF, netlist, Liberty at SS and FF, SPEF, SDC
     - all built; the view check passes, models 1.1 to 3.2 ps more pessimistic than flat timing
     - met

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Check group
     - Figures and notes
   * - design, bench, coverage, mutants, gatesim
     - pass; mutants 27 of 30 and 19 of 20 killed, survivors 3, 4, 20 and 109 as before (``runs/mutants.rst``)
   * - size, structure, equiv, rtl, crossings
     - pass; 64,417 synthesized cells, 7,139 registers
   * - placement, macros, grid
     - pass; 67,420 placed cells
   * - slack, clocks, electrical, sdc, constrained, exceptions, corners, parasitics
     - pass; clock skew 45.6 ps, port skew 19.1 ps, clock slew 53.6 ps, latency 329.5 ps at SS
   * - power, ir
     - pass; 46.7 mW, of which 35.7 mW in the macros and 0.8 mW of leakage
   * - routing, lvs
     - pass; 319,943 um of wire on M2 to M7, 612,730 vias, no router violation; every net traced
   * - drc
     - pass; no violation in the 57 windows that the deck ran, 15,491 markers in 12 rules that stock blocks break
       too, which sign-off does not judge
   * - goals, lock
     - pass; ``bench_peak_msps`` 900.1 (at least 900), ``die_area_um2`` 25,565 (at most 25,566)
   * - record
     - not compared: ``--record`` wrote the 18 figures to ``runs/signoff.csv``

.. list-table::
   :header-rows: 1

   * - Own check
     - Result
   * - ``make xprop``
     - XPROP PASS, 648 cycles, 20 LLRs, no unknown control output
   * - ``make scan-sim``
     - SCAN PASS, 16 chains, 7,139 flops, 0 flops without scan
   * - ``make vt-share``
     - PASS, SLVT 0.0% of 67,420 cells
   * - ``make floorplan-check``
     - floorplan and scan chains match the plan
   * - ``make clock-report``
     - insertion 333.0 to 383.5 ps at SS (mean 358.3), 190.4 to 229.0 ps at FF (mean 206.3); skew 50.6 and 38.6 ps
   * - ``make view-check``
     - ports agree across the views, the LEF obstructs the outline, no build path, every model links with its arcs,
       and both corners' models are nowhere more optimistic than flat timing

Run times
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis
     - 64
   * - floorplan to detailed placement
     - 288
   * - clock tree
     - 114
   * - global route
     - 120
   * - detailed route
     - 845
   * - ECO (2 hold buffers, routed clean at the first attempt)
     - 484
   * - final report
     - 57
   * - views (abstract, SS, FF, func, shift)
     - 159
   * - GDS, sign-off command and own checks together
     - 826

Before and after
----------------

The stages are the same as in the third run. Detailed routing came out slightly different, as it did in the trial
run of the third record, so the routed figures moved a little:

.. list-table::
   :header-rows: 1

   * - Figure
     - Third run (``cd0f29e``)
     - Release run (``649f7a9``)
   * - Setup WNS, SS (ps)
     - +37.6
     - +43.1
   * - Hold WNS, FF (ps)
     - +8.2
     - +8.1
   * - Clock skew, sign-off (ps)
     - 45.4
     - 45.6
   * - Clock skew, clock report at SS (ps)
     - 50.3
     - 50.6
   * - Wire length (um)
     - 319,928
     - 319,943
   * - DRC markers not judged
     - 15,518
     - 15,491
   * - Whole run (min)
     - about 60
     - 49

Not passed or not run
---------------------

* Nothing failed. The clock report's skew at SS, 50.6 ps, is 0.6 ps above the 50 ps aim that the clock balancing
  work set itself. Sign-off reads 45.6 ps and passes.
* DRC ran on 57 of the die's 285 windows, as sign-off draws them. The other windows were not run.
* The kit has no LVS deck. Sign-off traced the GDS's metal and vias to the cells' pins and extracted no device.
* The SRAMs have typical views only, so paths and power through them are estimates, and the SS and FF parasitics
  come from one set of extraction rules (``doc/integration.rst``, Known limits).
* The four mutant survivors rest on written proofs (``runs/mutants.rst``).
* The timing models were compared with flat timing at three conditions of slew and load, and read by OpenSTA only
  (``runs/views_check.rst``).
