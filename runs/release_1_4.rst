Release 1.4 run
===============

Release 1.4 adds the level ``malaita_eq_compact``: the 900 MHz block with the function of release 1.3 (ECO 1's
patched RTL), laid out anew on every layer for a square slot of 150 x 150 um. The released levels ``malaita_eq``,
``malaita_eq_1g`` and their ECO levels stay as released.

The derivative was built in a clone of commit ``ff1e41a`` with an empty ``build/``, 8 flow threads, by
``make DERIVATIVE=compact signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=7``. Make made the patched copy of the
repository (``build/eco1/root``), synthesized ECO 1's RTL there with the released synthesis script, built the
derivative from that netlist to GDS and views in ``build/flow_compact``, ran sign-off in the patched copy on that
layout, recorded its figures and ran the derivative's own checks. It ended::

   SIGNOFF PASS malaita_eq_compact: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

The make target exited 0, and every own check passed on the derivative's databases: four-state power-up of the
patched RTL (``XPROP PASS``: 648 cycles, 20 LLRs, no unknown control output), scan shift of the final netlist (16 chains
of 437 or 438 flops, 7,001 flops, every chain shifts), Vt share (SLVT 0.0%), the floorplan check with the slot's
outline, the clock report, the scan-enable report within its limits, the spare report, the leakage report and the
view check. ``lock`` is not applicable in the patched copy, and ``signoff lock`` passed at the repository's root.
``frozen`` is not applicable, since the derivative is laid out anew. The list of open items (``tb/pending``) holds
the leakage row of release 1.2 and nothing else. ``record`` wrote the run's 18 figures to ``runs/signoff.csv``.

Floorplan
---------

The floorplan's design is ``doc/compact_floorplan.rst``: utilization 61.35% at the floorplan on ECO 1's scan
netlist (54.54% for the released outline on release 1.2's), the released macro plan placed from the core's corners
(tap contexts north-west, sample buffer south-west, the four survivor banks two by two at the north-east corner
with their pins facing west), a north band of 62.9 um between the tap contexts and the banks, the despreader's pins
on the west edge between the sample buffer and the tap contexts, the decoder's below the banks on the east edge, the
released power grid and spare grid. The floorplan check (``scripts/check_floorplan.py --outline compact``) holds
the die, the aspect ratio, the utilization within one point of 61.35%, the macro places and their pin facing.

.. image:: ../doc/images/malaita_eq_compact_spares.png
   :width: 45%

.. image:: ../doc/images/malaita_eq_compact_place.png
   :width: 45%

The pictures (``make DERIVATIVE=compact compact-pictures``, which also draws the final database as
``doc/images/malaita_eq_compact_final.png``) show the spare stage's database, with the macros, the
spare clusters in black and no logic yet, and the placement stage's, with the cells coloured by unit as in the
README's picture. The FIR (red) fills the west half under the tap contexts, the branch metrics (orange) and the ACS
(dark green) the middle, and the traceback (lilac) the south-east corner by the banks' lower edge and the decoder's
pins, with the egress (brown) at the east edge.

Trials
------

``runs/compact_trials.rst`` gives each trial with its figures. In short:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Trial
     - What it decided
     - Figures
   * - global placement, density 0.70 and 0.60
     - the released setting of 0.60 stays: the tool raised both to 0.75 and wrote the same database
     - 434 and 83 timing-driven buffers; ``scan_en`` left with its 7,079 loads
   * - placement stage, ``scan_en`` tree
     - the tree is built from a root buffer at the core's south edge, by electrical repair and then the rebuffer
     - 444 buffers, 15 levels, 26 loads, 93.9 ps after legalization
   * - clock tree 1 and 2
     - the port's net of ``scan_en`` stays free for hold repair
     - hold at SS -28.4 ps with the whole tree held, +16.7 ps with the port's net free
   * - global route, trial 2
     - the plan routes: detailed routing was started
     - overflow 0, 18.1% of the resources, setup +18.6 ps, hold +15.4 ps (SS) and +8.8 ps (FF)
   * - first sign-off
     - leaf buffers of the clock tree must sit by their registers
     - ``clocks`` failed at 67.7 ps of clock slew at TT against 60, 10 of 7,001 pins
   * - clock tree 3, the release build
     - nine leaf buffers move to their loads' centre
     - register clock slew at TT 34.2 ps (estimate) at the clock tree, 40.2 ps at sign-off

After placement the release build had +75.7 ps of setup at SS on estimated parasitics, and global route read -21.1 ps
before its repair. Global route and detailed route of the release build, against the 900 MHz grade's release 1.3
build (``runs/compact_trials.rst``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Compact derivative
     - 900 MHz grade, release 1.3
   * - global route: setup at SS, hold at SS and FF after repair
     - +12.1, +19.5 and +12.0 ps
     - +11.9, +22.2 and +11.8 ps
   * - global route: overflow, resources used on M2 to M7
     - 0, 18.1% (M3 39.3%, M2 37.4%)
     - 0, 16.6% (M3 31.7%)
   * - global route: wire length
     - 395,166 um
     - 416,721 um
   * - detailed route: violations, setup at SS, hold at FF
     - 0, +47.2 ps, +8.2 ps
     - 0, +49.0 ps, +6.5 ps

Scan enable tree by stage
-------------------------

The placement stage builds the tree and marks its nets below the root as not to be touched, so later stages only add
hold buffers at the root. Figures from the placement stage's log and ``make DERIVATIVE=compact scan-enable-stages``
(the clock tree and global route stages on estimated parasitics, the routed ones on their own extraction) and
``make DERIVATIVE=compact scan-enable-report`` on the final database:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Stage
     - Buffers
     - Largest fanout
     - Worst slew, SS
     - Hold, SS
     - Hold, FF
   * - placement, legalized (estimate)
     - 444
     - 26
     - 93.9 ps
     - -
     - -
   * - clock tree (estimate)
     - 448
     - 26
     - 98.4 ps
     - +79.1 ps
     - +23.6 ps
   * - global route (estimate)
     - 448
     - 26
     - 98.4 ps
     - +79.1 ps
     - +23.6 ps
   * - detailed route
     - 448
     - 26
     - 104.4 ps
     - +79.7 ps
     - +24.6 ps
   * - routed ECO
     - 448
     - 26
     - 104.4 ps
     - +79.7 ps
     - +24.6 ps
   * - leakage stage and final
     - 448
     - 26
     - 102.2 ps
     - +82.7 ps
     - +22.8 ps

The clock tree stage's hold repair adds four buffers (444 to 448), which can only stand on the port's net, since the
placement stage holds every tree net below the root; the tree's 15 levels below the root were not counted again
after placement. The final database reaches 7,079 sinks, with setup +4,632.9 ps at SS in the shift mode against the
4,000 ps input budget, within the limits of 150 ps and 32 loads.

Release 1.2's tree on the released outline, which releases 1.2 and 1.3 keep, has 307 buffers, up to 49 loads and a
worst slew of 245.0 ps.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Compact derivative, this run
     - 900 MHz grade, release 1.3 (``malaita_eq_eco1``)
   * - Die
     - 150.000 x 150.000 um, 22,500 um2 (goal at most 22,500)
     - 182.304 x 140.234 um, 25,565 um2
   * - Core
     - 145.638 x 144.720 um, 21,076.7 um2
     - 23,835.6 um2
   * - Utilization at the floorplan, after routing
     - 61.35%, 63.95%
     - 54.54%, 57.0%
   * - Standard cells placed, cell area
     - 67,520, 8,773.6 um2
     - 68,392, 8,870.1 um2
   * - Setup at SS, both modes
     - +28.0 ps
     - +28.0 ps
   * - Hold at FF and SS
     - +11.4 ps, +36.6 ps
     - +7.2 ps, +18.5 ps
   * - Least port hold in flat timing, FF and SS; ``scan_in``
     - 18.8 ps (``dout_ready``), 58.0 ps (``rst_n``); 26.5 ps (FF, ``scan_in[11]``)
     - 17.5 ps (``din_q[5]``), 51.4 ps (``rst_n``); 29.1 ps (FF)
   * - Clock skew at the registers, sign-off and ``make clock-report`` at SS
     - 38.7 ps, 38.8 ps
     - 43.0 ps, 47.8 ps
   * - Clock slew at the registers, TT
     - 40.2 ps (limit 60)
     - passed; figure not recorded in release 1.3
   * - Power on the workload, of it in the macros
     - 46.2 mW, 35.7 mW
     - 46.3 mW, 35.7 mW
   * - Leakage at TT and SS (``make leakage-report``)
     - 0.785 mW, 0.919 mW (standard cells 12.1 and 146.1 uW)
     - 0.788 mW, 0.919 mW
   * - Static IR drop
     - 2.02% (14.2 mV)
     - 2.24% (15.7 mV)
   * - Wire length (sign-off)
     - 297,942 um
     - 318,573 um
   * - SLVT share
     - 0% (LVT 3.5%, RVT 96.5%)
     - 0% (LVT 3.3%, RVT 96.7%)
   * - Spares, reach
     - 60 clusters, 1,020 spares and 120 ties, every cell within 11.56 um of a free spare
     - 64 clusters, 1,088 and 128, within 12.2 um
   * - ``scan_en`` tree
     - 448 buffers, up to 26 loads, 102.2 ps
     - 307 buffers, up to 49 loads, 245.0 ps
   * - DRC, router violations
     - none judged (13,252 stock markers), 0
     - none judged (15,690 stock markers), 0
   * - Peak and sustained rates, stop bound
     - 900.1 Msym/s, 298.2 Msym/s, 2 LLRs
     - 900.1 Msym/s, 298.2 Msym/s, 2 LLRs

The slot holds the 900 MHz grade's timing: setup is the same +28.0 ps, which the leakage stage leaves at its target in
both, hold is better at both corners, and the wire is 6.5% shorter. Utilization after routing rose by about 7 points
with the 12% smaller outline. The timing models of both modes are 0.6 to 3.5 ps more pessimistic than flat timing at
every port and corner (``make view-check``), and the abstract is 150 x 150 um with release 1.2's pin names.

Released levels
---------------

``make released-signatures`` (``scripts/check_released_signatures.sh``) expands, at the release commit and at
release 1.3's commit ``e12a3b7``, the signature recipe of every stage of both grades from synthesis to the final
stage and of ECO 1's stage, and compares them as text, then compares every input file that they name outside
``build/``. At ``ff1e41a`` it read 34 recipes and 46 input files, all equal, so make rebuilds nothing of the
released levels and a clean build gives their release 1.3 databases. The script was seen to fail on release 1.2's
commit, which has no ECO stage, and on a probe commit that added a comment to ``flow/cts.tcl``.

The 1 GHz grade was also rebuilt from an empty ``build/`` for this release, in the working checkout at the same
stage inputs (``make GRADE=1g final``): its final database has SHA-256 ``8393cf3ecb48e27f3a443bd7208c7bcef6e689a9d558c8d278bfabbc82d8e3a0``,
release 1.3's. The 900 MHz grade was not rebuilt in this release.

Repeatability
-------------

Every stage of the derivative, its synthesis in the patched copy included, ran a second time from its input database
and gave the same output, and the release run's databases equal those of a working build made from an empty
``build/`` for this release (``runs/repeatability.rst``, section Release 1.4).

Other changes
-------------

* ``make spare-report`` and ``make eco-spare-report`` measure the reach over free spares only, and flag a used
  spare flop, which joins no scan chain and loads the net on its clock pin. A trial patch that wired a spare flop
  of the derivative's spare database to ``clk`` and ``rst_n`` gave ``FLAG used spare flop spare_c0_16
  (DFFHQNx1_ASAP7_75t_R) is on no scan chain, and its clock pin CLK is on clk``.
* The 1 GHz ECO's view check names the 900 MHz grade's ``make eco-views`` when the 900 MHz ECO's abstract, which
  it compares against, is missing.
* The 1 GHz path that lost 1.2 ps in ECO 1 was read with the new ``make GRADE=1g eco-worst-path``, on the rebuilt
  base above and ECO 1's stage run on it (``make GRADE=1g metal-eco ECO_PATCH=eco/eco1_1g.eco``, setup +26.8 ps at
  SS as released). The block's worst path runs from ``u_fir.g_copy[1].copy_re[5]`` to
  ``u_fir.g_tap[2].u_tap.product_real[13]`` in both, at +28.30 ps before and +26.79 ps after. Every arc is within 0.1 ps
  but two: the MAJx2 ``_082072_`` drives the net ``_030248_``, whose wire capacitance rose from 0.850 to 1.097 fF, so
  its delay grew by 0.8 ps and the next INVx1's by 0.5 ps from the slower input. The net's wires did not change (it
  is not in the ECO stage's list of wiring changes), but its driver stands at (29, 44) um, beside spare
  cluster 19, whose NAND2, NOR2 and INVx1 ECO 1 wired into the ingress's command decode, with its pop output run 20 um
  down to ``_119443_``. The extraction lumps the
  coupling to the ECO's new wires there into the net's capacitance, which is the loss.

Run times
---------

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Step
     - Time
     - Note
   * - synthesis in the patched copy
     - 102 s
     - ECO 1's netlist, 63,938 cells
   * - floorplan to spares (6 stages)
     - 31 s
     -
   * - global placement
     - 640 s
     -
   * - scan stitch and placement with the ``scan_en`` tree
     - 336 s
     -
   * - clock tree
     - 257 s
     -
   * - global route
     - 211 s
     -
   * - detailed route
     - 1,617 s
     - 10.5 GB peak; 2,110 s in trial 2 and 1,505 s in the working build, run beside other work
   * - routed ECO, leakage stage, final stage
     - 145 s, 979 s, 193 s
     -
   * - views (11 sessions)
     - 926 s
     -
   * - sign-off
     - about 22 minutes
     - 7 jobs; ``rtl`` the longest at 1,306 s

The whole make target ran from 15:10 to 17:14 UTC, about 2 hours 4 minutes, with 8 flow threads, beside a build of the
1 GHz grade at the lowest priority and the repeat runs of the derivative's stages.

CI
--

``.ci/run`` in a clean clone of ``72081bb`` with an empty ``HOME`` passed in 19 minutes 45 seconds (real time; 56
minutes of user time), beside repeat runs of the derivative's global placement and placement stages at 8 threads.
Its compact part passed ``scripts/check_compact.py`` (21 allowed differences, none other) and, on the derivative's
floorplan database, the floorplan check with the slot's outline (61.35%), ``--only design`` and ``--early``. A second run, in a clean clone of ``9da8900`` on an
otherwise idle machine, passed in 16 minutes 20 seconds.
