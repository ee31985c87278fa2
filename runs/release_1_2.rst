Release 1.2 run
===============

Release 1.2 is the last release that changes every layer of the block. It puts into the base layers of both grades
what a later fix in metal only needs: spare cells on a regular grid, locked and tied. With them come the other items
that need the base layers: standby leakage, hold margin at the scan inputs and the IR hot spot of the 900 MHz grade.
The shift mode gets timing models of its own. RTL, function, outline, pins, macro placement and power grid did not
change.

Both grades were built and signed off from one clean clone of commit ``79bb440`` with an empty ``build/`` and an
empty ``HOME``, 8 flow threads for each grade: ``make final gds views`` for each grade side by side, then ``make
signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=7`` for each grade once its flow and the 900 MHz grade's views were done.
They ended::

   SIGNOFF PASS malaita_eq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS malaita_eq_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and every own check passed on each grade's database, the spare report, the leakage report and the mutant proofs
included, so both make targets exited 0. ``signoff lock`` passed. The list of open items (``tb/pending``) holds one row
of the project's own, ``leakage_recovery``: the leakage cut is 3.3% and 2.9% at TT, not the 30% asked for (section
Leakage). Release 1.2 is commit ``79bb440``. The repository holds no tag for it.

Changes from 1.1
----------------

* A spare stage (``flow/spares.tcl``) runs between the scan swap and global placement. It places 64 clusters of 17
  RVT spare gates and a flop, with two tie cells each, on an 18 um grid and adds clusters wherever a row would be
  farther than 15 um from one. The spares are ``LOCKED`` and ``dont_touch``, every input is tied low and every output
  is open. The stage reads the floorplan alone, so the two grades get the same spares at the same places.
  ``make spare-report`` holds the final layout to the stage's list.
* Each chain's first flop takes its ``scan_in`` through two hold buffers (``HB4xp67``) placed beside it
  (``flow/scan_stitch.tcl``).
* The clock-tree stage spreads the SRAM and balance buffers that it inserts, so that no two of them lie within
  4 um across and 2.16 um along a column (``flow/cts.tcl``, section CLOCK BUFFER SPREAD).
* A leakage stage (``flow/vt_swap.tcl``) swaps LVT cells to their RVT twins on the routed database, by slack, between
  the routed ECO and the final stage. The ECO stage now writes its SPEF even when it changes nothing.
* The views hold max and min models of the shift mode at SS and FF, which ``make view-check`` compares with flat
  timing in the shift mode (``runs/views_check.rst``). The 1 GHz grade's func SDC view is written from its own
  constraints. In release 1.1 it carried the 900 MHz clock and budgets.
* ``make leakage-report`` gives leakage at TT and SS by flavour and cell class.
* The scan shift simulation, the CI endpoint check, flat timing and the clock report leave the spare flops out,
  since their clock pins are tied.

Trial builds
------------

The first build with spares (commit ``966d485``, both grades) routed without a violation. The 900 MHz grade reached
+53.3 ps of setup at SS and +6.6 ps of hold at FF after detailed routing, against +48.1 and +6.4 ps in release 1.1,
and the ECO found nothing to repair. Three faults came out of it.

* Sign-off could not read its netlist. The tie nets were named like their tie cells, and the delay nets like their
  buffers, and Yosys refused the netlist::

     ERROR: Cannot add cell `\scan_in_delay_0_0' because a signal with the same name was already created

  The same clash left 159 nets without parasitics in sign-off's reading of the SPEF. The nets were renamed
  (``spare_c<k>_low<t>``, ``scan_in_delayed_<chain>_<stage>``). On a copy of that final database with the nets
  renamed, sign-off's ``structure``, ``equiv``, ``crossings``, ``gatesim``, ``rtl``, ``parasitics``, ``power`` and
  ``ir`` checks passed, so the spares raised nothing else there.
* Two BUFx2 in front of each first flop did not give the hold margin. Flat timing of the views read -5.7 ps at FF and
  -3.6 ps at SS at ``scan_in[7]``, whose first flop is clocked 31 ps after the budget reference at FF, with
  ``scan_in[15]`` next at +6.2 ps. The two buffers added 33 ps at FF, so they were replaced by two HB4xp67 hold
  buffers, about 34 ps each at FF.
* The flat timing check stopped, since the spare flops have no clock arrival
  (``a insertion clock pin has no clock arrival at FF``). It and the clock report now count the registers of the
  block's clock only.

The IR drop of that copy was 2.24% (15.7 mV, VSS) at ``clkbuf_sram_3`` (133.11, 131.76), against 2.68% (18.7 mV) at
the same buffer at (133.11, 135.54) in release 1.1: the spread had moved it and its neighbours off the core's top row.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 26

   * - Target
     - 900 MHz, 1.1
     - 900 MHz, 1.2
     - 1 GHz, 1.1
     - 1 GHz, 1.2
     - What moved, and why
   * - Setup slack at SS, func mode, TNS 0
     - +48.1 ps
     - +28.0 ps
     - +35.6 ps
     - +28.0 ps
     - the leakage stage spends the slack above its 28 ps target
   * - Hold slack at FF and SS
     - +6.4, +18.6 ps
     - +7.2, +18.5 ps
     - +8.3, +10.6 ps
     - +10.2, +34.0 ps
     - RVT cells are slower at both corners, and the new layout needed no ECO hold buffer
   * - Least port hold slack in flat timing, FF and SS
     - 3.1 ps (``scan_in[9]``), 9.3 ps
     - 17.5 ps (``din_q[5]``), 51.4 ps (``rst_n``)
     - 8.3 ps, 3.7 ps (``scan_in[9]``)
     - 16.3 ps (``rst_n``), 52.8 ps (``rst_n``)
     - two hold buffers ahead of every chain's first flop; ``scan_in`` now reads 29.1 and 24.2 ps at FF
   * - ``scan_en`` from the shift mode, setup at SS and hold at FF
     - +4,149.5, +19.6 ps
     - +5,196.4, +19.7 ps
     - +4,121.7, +21.3 ps
     - +5,245.8, +22.6 ps
     - ``make scan-enable-report``
   * - Standard cells, LVT share, SLVT share
     - 67,343, 31.0%, 0%
     - 68,392, 3.3%, 0%
     - 67,235, 31.1%, 0%
     - 68,366, 7.2%, 0%
     - 1,216 spare and tie cells and 32 hold buffers added, LVT cells swapped to RVT
   * - Leakage at TT (sign-off)
     - 0.814 mW
     - 0.788 mW (-3.3%)
     - 0.814 mW
     - 0.790 mW (-2.9%)
     - 773.4 uW of it is the SRAM views' (section Leakage)
   * - Leakage at SS (``make leakage-report``)
     - 1.155 mW
     - 0.919 mW (-20.4%)
     - 1.150 mW
     - 0.946 mW (-17.7%)
     - the cells' share is ten times larger at SS
   * - Power on the workload, in the macros
     - 46.9, 35.7 mW
     - 46.3, 35.7 mW
     - 51.7, 39.7 mW
     - 51.8, 39.7 mW
     - RVT cells switch with less internal power
   * - Static IR drop, worst rail
     - 2.68% (18.7 mV) at ``clkbuf_sram_3`` (133.11, 135.54)
     - 2.24% (15.7 mV) at ``clkbuf_sram_3`` (133.11, 131.76)
     - 2.10% (14.7 mV)
     - 2.19% (15.3 mV) at ``clkbuf_sram_3`` (133.11, 131.76)
     - the SRAM and balance buffers are spread (section IR drop)
   * - Utilization after routing
     - 56.9%
     - 57.0%
     - 56.9%
     - 57.1%
     - spares and their ties add 131.6 um2
   * - Clock skew at the registers (sign-off), port register skew
     - 44.2, 24.7 ps
     - 43.0, 24.6 ps
     - 41.1, 24.6 ps
     - 41.4, 23.0 ps
     - 
   * - Peak rate, sustained rate, beats after ready falls
     - 900.1, 298.2, 2
     - 900.1, 298.2, 2
     - 1000.0, 331.3, 2
     - 1000.0, 331.3, 2
     - the RTL did not change
   * - Signal wire, vias
     - 319,311 um, 614,420
     - 318,562 um, 619,435
     - 320,348 um, 614,376
     - 318,486 um, 619,638
     - 
   * - DRC, stock markers not judged
     - 15,557
     - 15,690
     - 15,619
     - 15,759
     - the deck's 57 windows of 285, as in 1.1
   * - Models against flat timing, func and shift
     - 1.1 to 3.2 ps pessimistic (func)
     - 0.7 to 3.6 ps pessimistic
     - 1.0 to 3.2 ps pessimistic (func)
     - 0.7 to 3.6 ps pessimistic
     - shift models are new (section Shift-mode models)

Die, outline, pins, macro placement and grid are those of release 1.1, and the 1 GHz grade's LEF equals the 900 MHz
grade's byte for byte (``make view-check GRADE=1g``). Sign-off's figures come from each grade's ``report.json``, the
leakage at SS, the flat-timing port hold and the ``scan_en`` figures from the make targets named. The release 1.1
leakage at SS was read by ``make leakage-report``'s script on the release 1.1 final databases.

Spare cells
-----------

The plan takes from what a fix in this design would use: NAND2 and NOR2 (two of each), two INVx1 and an INVx2, AOI21,
OAI21, AOI22 and OAI22, XOR2 and XNOR2 for the datapaths, an AO22 that serves as a multiplexer with a spare inverter on
its select, BUFx2 and BUFx4, and a plain D flop (DFFHQNx1), all RVT, in two rows of 4.0 um a cluster
(``doc/integration.rst``, section Spare cells). Clusters sit on an 18 um grid, 10 columns by 8 rows, and a grid point
gets a cluster at the nearest free place within 4.5 um. Of the 80 points, 62 found one, and the other 18 found no free row
within that distance, most of them over a macro. A coverage pass then added two clusters at the sample buffer's east
edge (x 14.0 um), where rows were farther than 15 um from every cluster. The spare stage reads the floorplan only, and its output for the two grades is the same list
(``spare-report: the spares equal the 900 MHz grade's``). From ``make spare-report`` on the 900 MHz grade's final
database::

   cell                      count  area_um2  leak_TT_nW  leak_SS_nW
   DFFHQNx1_ASAP7_75t_R         64     18.66        7.35      100.74
   NAND2x1_ASAP7_75t_R         128     11.20        5.84       65.27
   ...
   TIELOx1_ASAP7_75t_R         128      5.60        0.11        0.11
   total                      1216    131.57       75.29     1032.88
   standard cells 68392, of them 1216 spares (1.78%)
   utilization 56.71% of the core with spares, 56.15% without
   clusters 64; largest distance from a standard cell to a spare 12.20 um (_082818_ at 15.26, 32.00)
   spare_report: all 1216 spares in place

The 1 GHz grade reads the same, with 12.29 um as the largest distance. The leakage columns are the means over the
Liberty's leakage states. The 1,088 spare gates are 1.59% of the cells. The report was seen to fail on a copy of the
trial build's final database with one spare removed, one resized and one moved::

   FAIL spare spare_c20_2 moved to [45846, 43740] R0
   FAIL spare spare_c5_4 (INVx1_ASAP7_75t_R) is missing
   FAIL spare spare_c9_14 is BUFx3_ASAP7_75t_R, planned as BUFx2_ASAP7_75t_R
   spare_report: 5 failures

No stage moved, resized or removed a spare: they are ``LOCKED`` and ``dont_touch`` from the spare stage on, the spare
flops' clock pins are tied, so the tree builder never reaches them, and the leakage stage leaves ``dont_touch`` cells
alone. Sign-off needed no entry for the spares. Its ``structure``, ``equiv``, ``rtl``, ``gatesim`` and ``crossings``
checks passed with the open outputs and tied inputs.

Leakage
-------

Sign-off's leakage at TT could not fall by 30%. Of release 1.1's 0.814 mW, the six SRAM views give 773.4 uW
(128.9 uW each, one value for every corner, from their Liberty), and the standard cells 40.8 uW. A cut of 30% would
need 244 uW, six times what all the cells leak. The leakage stage (``flow/vt_swap.tcl``) swaps LVT cells to their RVT
twins on the routed database by slack, with setup held at 28 ps at SS, so that sign-off keeps the +20 ps asked for. It
left out the clock network, since a slower tree moves every latency that the port budgets and the SRAM clocks were
balanced to, and the ``dont_touch`` spares.

.. list-table::
   :header-rows: 1

   * - Grade
     - Cells swapped (flops)
     - LVT left
     - Stage time
     - Cells at TT, 1.1 and 1.2
     - Cells at SS, 1.1 and 1.2
   * - 900 MHz
     - 18,461 (6,738)
     - 2,242, 953 of them in the clock network
     - 672 s
     - 37.4, 12.1 uW
     - 381.9, 146.1 uW
   * - 1 GHz
     - 15,902 (6,411)
     - 4,910, 1,018 in the clock network
     - 1,203 s
     - 36.8, 14.9 uW
     - 376.2, 172.7 uW

The cells' figures are from ``make leakage-report`` (OpenSTA's default state probabilities), which gives 785.5 and
788.3 uW in total at TT against sign-off's 787.5 and 790.5 uW. The three attempts, the stage, ``repair_timing
-recover_power`` and the stage with the clock network included, are compared on the release 1.1 databases in
``runs/leakage_recovery.rst``. The best of them cannot pass 3.7% at TT, which is what every LVT cell swapped would give.
The miss stands in ``tb/pending`` as ``leakage_recovery``.

Port hold
---------

The path from each ``scan_in`` pin to its chain's first flop had only the port's wire in it. Two HB4xp67 hold buffers
now stand beside each first flop (``flow/scan_stitch.tcl``), added before placement, so that repair treats them as
logic. In flat timing of the views (``make view-check``), the least ``scan_in`` hold slack rose from 3.1 ps to 29.1 ps
at FF in the 900 MHz grade and from 3.7 ps (SS) to 24.2 ps (FF) in the 1 GHz grade. The least of every port path is
now 17.5 ps at FF (``din_q[5]``) and 51.4 ps at SS (``rst_n``) at 900 MHz, and 16.3 ps and 52.8 ps (both ``rst_n``) at
1 GHz. In the shift mode, where ``scan_en`` is timed, ``scan_en`` reads 22.5 and 22.8 ps at FF. Inside the blocks FF
hold is 7.2 ps and 10.2 ps, above the 6 ps asked for.

IR drop
-------

In release 1.1 the clock-tree stage put each SRAM clock buffer 2 um from its pin and each balance buffer on the cell it
feeds. Bank 1's pin lies in the rowless channel between the banks, so its buffer was legalized at the row end beside
bank 0, and the two banks' buffers and their balance chains, five BUFx12f in all, sat within 1.5 um at the end of the
core's top row, where the drop peaked at 2.68%. The stage now spreads every buffer it inserts along its column, away
from the nearer core edge, until no other lies within 4 um across and 2.16 um up or down, with the SRAM buffers
placed first. The worst drop fell to 2.24% (15.7 mV, VSS) in the 900 MHz grade and reads 2.19% (15.3 mV) in the 1 GHz
grade. In both it is still at ``clkbuf_sram_3`` (133.11, 131.76), 4 um below its former place, and on VDD at the
sample buffer's clock pins (1.89% and 2.10%).

Shift-mode models
-----------------

Each grade's views now hold ``malaita_eq_shift_SS_max.lib`` and its min, FF max and FF min twins, measured in a session
of their own from the shift SDC. They carry 183 checks each, the func models' 180 plus those of ``scan_en``, which
functional flat timing holds at 0. The view check found the models more pessimistic than flat timing at every port, by
1.6 to 3.6 ps (setup) and 0.7 to 2.9 ps (hold) at SS and 1.0 to 2.8 ps and 1.3 to 3.0 ps at FF across the two grades,
the same ranges for func and shift. A model with an arc deleted failed the check (``runs/views_check.rst``).

Repeatability
-------------

Every stage of ``make repeat-check`` was run (``make repeat-<stage>``, the last two with ``-j2``) on the 900 MHz
grade's release build, beside the release's own later stages and sign-off runs. All 16 stages, synthesis to the final stage with the new spare and leakage stages, gave the same output as the
release build (``runs/repeatability.rst``). For the 1 GHz grade only the two new stages were repeated, the spare
stage (the 900 MHz grade's digest, ``258b1cb5...``) and the leakage stage (``2079b1c2...``), and both gave the release
build's output.

Run times
---------

Both grades ran side by side on the 15-core machine, 8 flow threads each, with the CI check of ``79bb440`` beside them
for the first 18 minutes and the 900 MHz repeat check from detailed placement on. Times from the stages' own ``.time`` files
(seconds of wall time):

.. list-table::
   :header-rows: 1

   * - Stage
     - 900 MHz
     - 1 GHz
   * - synthesis
     - 117
     - 116
   * - floorplan to detailed placement, spares 23 and 22, global placement 659 and 644
     - 731
     - 718
   * - clock tree
     - 332
     - 343
   * - global route
     - 365
     - 359
   * - detailed route
     - 2,567
     - 2,573
   * - ECO (nothing to repair in either)
     - 107
     - 113
   * - leakage stage
     - 672
     - 1,203
   * - final report
     - 175
     - 179
   * - flow to GDS and views, make target
     - 5,680
     - 6,335
   * - sign-off command and own checks, make target
     - 3,048
     - 3,054 (started when the 900 MHz flow had ended)

The whole release run took 9,389 s (2 h 36 min) from the clone to the last own check.

Not checked, and weak points
----------------------------

* The leakage cut misses its target (section Leakage).
* The leakage stage leaves setup at +28.0 ps at SS in both grades, 20 ps less in the 900 MHz grade than in 1.1. A fix
  in metal only cannot resize, so that is its margin.
* The ``scan_en`` tree now reaches a worst slew of 245 ps (900 MHz) and 251 ps (1 GHz) with fanouts up to 50, against
  94 and 82 ps in 1.1. Its paths still meet setup by over 5 ns and hold by 19.7 ps at FF, and the slew is within the
  Liberty limits that sign-off's ``electrical`` check reads.
* DRC ran on the windows that sign-off draws, not on the whole layout, in both grades.
* The 1 GHz grade's repeat check covered its two new stages only.
* The metal-only ECO stage was tried on the first trial build's layout, not on the release's (``runs/metal_eco_trial.rst``).
* The figures that touch the SRAMs are estimates in both grades, since their views are typical only.

