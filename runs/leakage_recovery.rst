Standby leakage recovery
========================

Release 1.1 leaks 0.814 mW at its power corner (TT, sign-off's ``power`` check) in each grade. Sign-off's
``power/instances.tsv`` of that run puts 773.4 uW of it in the six SRAM macros (128.9 uW each, fixed by their
Liberty views), 36.6 uW in the 20,871 LVT cells (the 7,139 SDFH scan flops 20.3 uW, 859 clock-tree buffers 5.2 uW,
data gates the rest) and 4.2 uW in the 46,472 RVT cells. The standard cells are 5% of the total, so a 30% cut is out
of reach of any threshold-voltage method. What the cells allow is bounded by a database with every LVT cell at its
RVT twin, clock tree included, which leaks 780.9 uW at TT in the 900 MHz grade (``make leakage-report`` on a copy of
the ECO database swapped whole, timing ignored): 3.7% below the release. At SS the cells leak ten times as much while
the macros' typical view stays at 773.4 uW, so the same swap is worth 22% there.

All figures were measured on the routed ECO stage databases of the release 1.1 build at ``effbeef``
(``eco/malaita_eq.odb``, SHA-256 ``4483f073`` for the 900 MHz grade and ``c50a8b93`` for the 1 GHz grade), each timed
on the ECO's own SPEF. The rows marked release 1.2 come from that release's run at ``79bb440``. The release 1.1 rows of attempt 1 were
measured with a later revision of the stage's batch handling, with the same targets, which was not released.

Vt swap stage
-------------

The new stage ``vt`` (``flow/vt_swap.tcl``, ``make vt``) runs between the ECO and the final stage, which now reads
its database. It loads both corners and the ECO's SPEF, takes every LVT cell that has an RVT twin of the same outline,
pins and routing obstructions (all of them in ASAP7), and leaves out the clock network (every cell whose output
carries the clock: tree buffers and inverters, clock gates and the tree's dummy loads), cells with ``dont_touch`` and
the macros. Scan flops are candidates like any data cell. ``$inst swapMaster`` keeps every route, and the fill is
placed again so that it takes the implant of its neighbour, with its outline required to stay the same.

Each candidate's setup cost is read once, as the change of its arcs and setup checks at SS between all candidates in
LVT and all in RVT. A pass drops the cells whose pin slack less that cost is below the target, orders the rest by
slack, largest first (by name on ties), and swaps them in batches, 4,096 cells in the first pass, 512 and 64 in the
next two. A batch is kept if setup WNS at SS stays at ``FLOW_VT_SETUP_TARGET_PS`` (28 ps), hold WNS at both corners
at ``FLOW_ECO_HOLD_MARGIN_PS`` (6 ps), and no slew or capacitance violation is added. Otherwise the cells on the failing
paths go back to LVT, the largest cost first until the shortfall is covered, and come back in the next pass. The
first version split a failing batch in halves only, and took an hour for the first pass; the split is still used when
no path explains a failure. The stage fails if a target is broken at its end. A routed database that is already below a target keeps its
own figure as the target, so that no swap lowers it. Two runs on the 1 GHz database at 2
threads, one direct and one through ``make vt``, gave byte-equal databases.

From the 900 MHz report (``build/flow/vt/timing.rpt``)::

   pass 1 batch 4096: 19812 tried, 16486 swapped, 3326 deferred, 9 left below the target fit, 19 evaluations, ...
   pass 2 batch 512: 2847 tried, 1359 swapped, 1488 deferred, 479 left below the target fit, 22 evaluations, ...
   pass 3 batch 64: 696 tried, 282 swapped, 414 deferred, 792 left below the target fit, 32 evaluations, ...
   swapped 18127 cells to RVT: 6664 registers, 11463 other; 1694 candidates stay LVT; 73 evaluations

Attempts
--------

Leakage comes from ``make leakage-report`` (OpenSTA ``sta::instance_power`` with the platform's TT or SS Liberty and
the SRAM views, one corner a session), timing from the stage's own report on the ECO's SPEF. Run times are on 2
threads beside two 8-thread flow builds.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 12 12 18

   * - Attempt, database
     - TT total (cells)
     - SS total (cells)
     - Setup at SS
     - Hold at FF
     - LVT share, time
   * - none, release 1.1 900 MHz
     - 810.8 (37.4) uW
     - 1,155.3 (381.9) uW
     - +48.1 ps
     - +6.4 ps
     - 31.0%
   * - none, release 1.1 1 GHz
     - 810.2 (36.8) uW
     - 1,149.6 (376.2) uW
     - +35.6 ps
     - +8.3 ps
     - 31.1%
   * - 1, the stage, release 1.1 900 MHz
     - 786.4 (13.1) uW
     - 930.7 (157.3) uW
     - +28.0 ps
     - +9.8 ps
     - 4.1%, 765 s
   * - 1, the stage, release 1.1 1 GHz
     - 788.1 (14.7) uW
     - 944.8 (171.4) uW
     - +28.0 ps
     - +10.2 ps
     - 7.2%, 1,063 s
   * - 2, ``repair_timing -recover_power``, release 1.1 900 MHz
     - not finished
     - not finished
     - +24.5 ps after 14,700 moves
     - 
     - 7,469 cells resized in 35 min
   * - 3, every LVT cell at RVT, clock network included, timing ignored, release 1.1 900 MHz
     - 780.9 uW
     - 
     - 
     - 
     - 0%
   * - 1, the stage, release 1.2 900 MHz (``79bb440``)
     - 785.5 (12.1) uW
     - 919.5 (146.1) uW
     - +28.0 ps
     - +7.2 ps
     - 3.3%, 672 s
   * - 1, the stage, release 1.2 1 GHz (``79bb440``)
     - 788.3 (14.9) uW
     - 946.1 (172.7) uW
     - +28.0 ps
     - +10.2 ps
     - 7.2%, 1,203 s

The release 1.2 rows are ``make leakage-report`` on the release run's final databases. Sign-off's ``power`` check gave
787.5 and 790.5 uW there, 3.3% and 2.9% below release 1.1's 814.2 and 813.9 uW.

The stage is the one kept. ``repair_timing -recover_power`` (attempt 2) resizes cells as well as swapping their
flavour, so on a routed database its result would need legalization and new routes, which the Vt swap does not. It
had not finished when this record was written: after 35 minutes it had resized 7,469 cells and let setup fall to
+24.5 ps, below the stage's target, for a cell area 0.7% smaller. Attempt 3 is the bound on what any Vt choice can
give. It swaps the clock network too, which the stage leaves alone because a slower tree moves every latency that the
port budgets and the SRAM clock buffers were balanced to, and it gains only 5.5 uW over the stage at TT.


Of the 1,050 LVT clock network cells of the 900 MHz grade, which leak 4.1 uW at TT, the stage touches none.

What failed or went unchecked
-----------------------------

Sign-off's ``power`` check, which gave the release's 0.814 mW from the workload's activity, ran on the release 1.2
databases only, not on the trial databases of the attempts. ``make leakage-report`` reads the same cells with OpenSTA's default activity and gives 810.8 uW for the
900 MHz release database (LVT 33.5 uW, RVT 3.8 uW against sign-off's 36.6 and 4.2 uW), so its cell figures sit about
8% below sign-off's. On the release 1.2 layouts the GDS and sign-off's ``drc`` ran after the swap and passed (``runs/release_1_2.rst``).

The leakage report was seen to fail on a bad input: read without the RVT Liberty it stops with ``51 masters in use
have no Liberty cell``.
