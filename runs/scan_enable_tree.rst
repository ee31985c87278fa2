Scan enable tree
================

``scan_en`` enters on the south edge and drives 7,217 sinks: the SE pins of the 7,139 scan flops and the test enables
of the 78 clock gates. In release 1.1 a tree of 574 buffers (575 at 1 GHz), 37 levels deep (38), reached them, with at
most 18 loads on a net and a worst slew of 94.1 ps (82.1 ps). Release 1.2 uses 307 buffers (310) in 9 levels (7), with
up to 49 loads on a net (50) and a worst slew of 245.0 ps (250.9 ps). The figures come from
``make scan-enable-report`` on the final databases of the release builds of ``effbeef`` and ``79bb440``, here those of
the 900 MHz grade::

   release 1.1 (effbeef)   FIGURE scan_en_repeaters 574
                           FIGURE scan_en_worst_slew_ps 94.1
                           worst slew at u_lms.tap_im[2][2]$_SDFF_PP0_/SE
                           FIGURE scan_en_worst_fanout 18
   release 1.2 (79bb440)   FIGURE scan_en_repeaters 307
                           FIGURE scan_en_worst_slew_ps 245.0
                           worst slew at bank_word[223]$_DFF_P_/SE
                           FIGURE scan_en_worst_fanout 49

Both trees are inside the Liberty limit of 320 ps that sign-off's ``electrical`` check reads. The 1.2 tree is
shallower, so it meets setup in the shift mode by about 1 ns more (+5,196.4 ps against +4,149.4 ps at SS).

Cause
-----

Global placement builds the tree, and no later stage changes its shape. Each of the two timing-driven iterations of
``global_placement`` keeps its changes (``keep resizer changes at: 1`` in the log). An iteration runs
``repair_design``, which gives ``scan_en`` a tree of ``load_slew`` and ``wire`` buffers, and then OpenROAD's
``fullyRebuffer`` (``Rebuffer.cc``). The rebuffer strips and rebuilds the buffer tree below every driver that is not a
buffer, and below a buffer that is the only load on a port's net. A port itself is never taken. Its trees are built
for timing, then made smaller while the slack stays within a relaxation of the best. Their buffers are named
``place<n>``. Global placement times ``scan_en`` in the func constraints with case analysis removed. The nine-cycle
multicycle of ``flow/scan_enable_view.tcl`` is read only from the clock-tree stage on, so here the port has 1,111 ps
less its 445 ps budget.

In release 1.1 the first repair left two loads on the port's net, a ``wire`` buffer about 27 um away and the SE pin of
``u_reset.reset_pin``. No root of the tree qualified, the 534 ``load_slew`` and 36 ``wire`` buffers stayed, and the
chain of BUFx12 cells failed that budget by 971.2 ps. In release 1.2 the repair placed its first buffer, ``wire968``
(BUFx12f), about 3 um from the port as the port's only load. The rebuffer took the whole tree below it and replaced it
with 302 smaller buffers (BUFx2 to BUFx6f), up to 49 loads each. The new tree met the budget by 127.6 ps and reached
slews of about 220 ps before routing. The spares are the trigger but not part of the tree. No spare is connected to it
at any stage, but global placement's signatures in the two builds differ in its input alone: the script reads the
spare database (``bfb18783...``) in place of the scan database (``b22a58a0...``), and synthesis and the scan swap gave
the same outputs in both. The 1,216 fixed spare cells shifted the global placement (target density 0.64 against
0.63), and the repair's first buffer landed at the port.

The global placement logs show the exchange in the rebuffer's last tenth of drivers, the ones nearest the inputs. At
900 MHz the first timing-driven iteration read::

   release 1.1 (effbeef)      62000 |     -1.3% |    2563 |      738 |       472
                              final |     -1.4% |    2809 |      791 |         0
   release 1.2 (79bb440)      62000 |     -1.3% |    2560 |      739 |       473
                              final |     -2.2% |    3374 |     1044 |         0

Release 1.2 removed 565 buffers more and inserted 253 more, and at 1 GHz 565 and 257 more. We ran
``rsz::fully_rebuffer`` on ``wire972/Y`` of the release 1.1 global placement database, in the same timing view. It
gave the shape of release 1.2::

   TREE before: levels 33, repeaters 570, ..., max fanout 18, worst slew 83.2 ps ..., scan_en setup slack -971.2 ps
       final |     -0.8% |     569 |      278 |         0
   TREE after ...: levels 6, repeaters 279, ..., max fanout 52, worst slew 192.0 ps ..., scan_en setup slack 113.5 ps

The leakage stage swapped no tree buffer. Every buffer of the 1.2 tree was RVT from global placement on, so the tree
had no LVT candidate. It did swap sinks. On ``net3505``, the net with the worst slew at 900 MHz (a BUFx5 with 39
loads), 36 of 38 SDFHx1 flops went to RVT, whose SE pin is 1.023 fF against 1.053 fF, and the worst slew fell from
250.1 ps to 245.0 ps. At 1 GHz the worst pin is ``place3826/A`` on the root net ``net968`` (a BUFx12f with 12 loads
over 59 x 94 um), and it stayed at 250.9 ps. The clock-tree stage's hold repair, which sees ``scan_en`` free, added 4
and 2 BUFx2 hold buffers at the root (3 and 4 in 1.1). The detailed placement stage's ``repair_design`` found no
violation at the Liberty limit, and its ``buffer_ports`` added no buffer to ``scan_en`` in 1.2 against one BUFx4 in
1.1.

Tree by stage
-------------

The stage databases of both builds were read with ``make scan-enable-report``'s tree walk: buffers, the largest
fanout, and the worst slew at SS on any pin of the tree. The synthesized netlist has no parasitics, the scan and spare
databases are unplaced, the databases from global placement to global route were estimated from placement (global
route's own estimate is from its routes, which the database does not hold), routing and the ECO read the routed SPEF,
the leakage stage the ECO's SPEF, and the final stage its own.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Stage
     - 1.1, 900 MHz
     - 1.2, 900 MHz
     - 1.1, 1 GHz
     - 1.2, 1 GHz
   * - synthesis
     - 0, 78 clock gates
     - 0, 78 clock gates
     - 0, 78 clock gates
     - 0, 78 clock gates
   * - scan swap (and spares)
     - 0, 7,217 on the port
     - 0, 7,217 on the port
     - 0, 7,217 on the port
     - 0, 7,217 on the port
   * - global placement
     - 570, 18, 83.2 ps
     - 303, 49, 216.2 ps
     - 570, 18, 65.5 ps
     - 308, 50, 265.5 ps
   * - scan stitch
     - 570, 18, 83.2 ps
     - 303, 49, 216.2 ps
     - 570, 18, 65.5 ps
     - 308, 50, 265.5 ps
   * - detailed placement
     - 571, 18, 74.3 ps
     - 303, 49, 220.4 ps
     - 571, 18, 65.5 ps
     - 308, 50, 266.2 ps
   * - clock tree, global route
     - 574, 18, 74.3 ps
     - 307, 49, 217.2 ps
     - 575, 18, 65.5 ps
     - 310, 50, 264.9 ps
   * - detailed route, ECO
     - 574, 18, 94.1 ps
     - 307, 49, 250.1 ps
     - 575, 18, 82.1 ps
     - 310, 50, 250.9 ps
   * - leakage stage
     - -
     - 307, 49, 245.0 ps
     - -
     - 310, 50, 250.9 ps
   * - final
     - 574, 18, 94.1 ps
     - 307, 49, 245.0 ps
     - 575, 18, 82.1 ps
     - 310, 50, 250.9 ps

The final rows equal ``make scan-enable-report``. The slew grows in one step, in global placement, by 133 ps at 900
MHz and 200 ps at 1 GHz on the estimate. Routing adds 33 ps at 900 MHz and takes 14 ps off at 1 GHz. Off the tree the
routed 900 MHz design has slews up to 299.3 ps (``_000109_``, an SDFHx1 driving six loads), with 168 data nets above
200 ps, against 8 nets of the tree.

Changes for the next release
----------------------------

We tried each change on the 1.2 detailed placement databases in the flow view with ``scan_en`` free and the
multicycle. Parasitics were estimated from placement, and the new cells were neither legalized nor routed. The tree
was rebuilt from ``wire968/Y`` with ``rsz::fully_rebuffer``, with ``set_max_transition`` on the design for that call
only. The first row is release 1.1's tree on its own global placement database.

.. list-table::
   :header-rows: 1
   :widths: 34 12 10 12 14 18

   * - Tree
     - Buffers
     - Levels
     - Largest fanout
     - Worst slew
     - Buffer area
   * - 1.1 release, global placement
     - 570
     - 33
     - 18
     - 83.2 ps
     - 137.2 um2
   * - 1.2 release, detailed placement
     - 303
     - 6
     - 49
     - 220.4 ps
     - 31.7 um2
   * - rebuilt, flow view, no limit
     - 227
     - 10
     - 51
     - 193.2 ps
     - 25.5 um2
   * - rebuilt, 150 ps limit (1 GHz: 442, 26, 92.8 ps)
     - 455
     - 13
     - 26
     - 93.1 ps
     - 51.0 um2
   * - rebuilt, 100 ps limit
     - 657
     - 12
     - 18
     - 63.5 ps
     - 74.9 um2

With the 150 ps limit, setup from ``scan_en`` fell from +9,009.4 ps to +8,575.9 ps in the flow view, a margin that
stays ample. Giving global placement the flow view alone does not cut the slew. The rebuffer on the 1.1 database with
the multicycle gave 222 buffers, 52 loads and 188.5 ps. No per-net limit is to be had from the constraints. This
OpenROAD's ``set_max_transition`` takes clocks, ports and the design, and refuses pins
(``STA-0100 unsupported object type Pin``). A limit on the port covers only the port's own net. A design-wide limit of
150 ps would reach 998 other data nets of the routed 900 MHz design (11,301 pins), against 129 nets of the tree. A
metal-only fix cannot do it either, since the 129 tree nets above 150 ps outnumber the 128 spare buffers.

The next release that changes every layer should own the tree in the detailed placement stage. After ``buffer_ports``
and ``repair_design`` the port drives a single buffer in either case, since ``buffer_ports`` adds one where the port
has several loads. The stage would set ``set_max_transition 150`` on the design, rebuffer from that buffer's output,
restore the Liberty's 320 ps, and legalize as now. That gives about 450 buffers, at most 26 loads and 93 ps before
routing, 19 um2 more than now, whichever way global placement's rebuffer falls. Routing moved the worst slew by -5% to
+15% in the 1.2 builds, so about 107 ps would be expected after routing. ``make scan-enable-report`` should then fail
above a set worst slew, 150 ps for instance, and be seen to fail on the 1.2 final databases. ``rsz::fully_rebuffer``
is an internal command of the resizer, so the rebuilt tree should be read again after any OpenROAD update.

What failed or went unchecked
-----------------------------

The rebuilt trees were not legalized, routed or signed off, and their routed slew is a projection. Nor did we check
that the clock-tree, routing and ECO stages leave a rebuilt tree as it is. Global route's rows use the placement
estimate. A first attempt to strip the tree with ``remove_buffers`` on a list of instances removed 1,647 buffers of
the whole design, so its trees (classic ``repair_net`` under a design limit) and a gain buffering trial were
discarded. We did not find out which difference of the spare placement put the first buffer at the port. Noise on the
slow, static ``scan_en`` nets was not analysed, since the kit has no crosstalk analysis. All runs used at most 2
threads beside the flow builds.
