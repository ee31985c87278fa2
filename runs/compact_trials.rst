Compact derivative trials
=========================

The derivative ``malaita_eq_compact`` was first taken to global route with the floorplan of
``doc/compact_floorplan.rst``, in ``build/flow_compact`` at 8 threads, to judge the plan before any detailed routing.
Each trial below changed one thing for a cause read in its logs.

Global placement
----------------

Global placement (``flow/compact_global_place.tcl``) leaves ``scan_en`` untouched. Its two timing-driven iterations
inserted 434 and 83 buffers on other nets (968 and 35 in the release 1.3 build of the 900 MHz grade), and the port
kept its 7,079 loads. The tool raises the target density to the padded utilization plus a margin whenever the setting
is below it. It placed the derivative at 0.75 against a setting of 0.70 (74.4% utilization with the padding), and
the 900 MHz grade at 0.64 against its 0.60 (63.2%). The stage was run again with the 900 MHz grade's 0.60
(``make DERIVATIVE=compact repeat-gplace FLOW_PLACE_DENSITY=0.60``) and wrote the same database byte for byte (sha256
``ac551ac1...``), so the derivative keeps 0.60 and that setting no longer differs from the grade's. The build took
the second run's database, which make would have written again.

Scan enable tree
----------------

The placement stage (``flow/compact_place.tcl``) failed twice before it built a tree.

* The rebuffer alone, from a root buffer at the port, found no solution on 7,079 loads (``RSZ-2005 cannot find a
  viable buffering solution ... no solution meets design rules``). Its root lay on the die edge and could not be
  legalized.
* Electrical repair with every other net held gave 3,696 buffers in 2,925 levels. The buffer command takes its place
  in metres, and the root, given in microns, had landed far outside the die.
* With the root at the core's south edge by the port, repair and then the rebuffer gave the tree below.

.. list-table::
   :header-rows: 1
   :widths: 34 14 12 16 16

   * - Step of the placement stage
     - Buffers
     - Levels
     - Largest fanout
     - Worst slew
   * - after detailed placement
     - 0
     - 1
     - 7,079
     - 71,069 ps
   * - electrical repair, 150 ps and 32 loads
     - 782
     - 14
     - 17
     - 148.5 ps
   * - rebuffer from the root
     - 444
     - 15
     - 26
     - 93.3 ps
   * - legalized
     - 444
     - 15
     - 26
     - 93.9 ps

Clock tree
----------

The first clock tree left hold at -28.4 ps (SS) and -24.3 ps (FF) after repair, with 1,822 hold buffers. Every
failing path ran from ``scan_en`` to an SE pin on the root's own net, such as::

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_branch_metric.square_im[0][47]$_DFF_P_
       13   14.2   51.9   55.2  381.7 v scan_enable_root2517/Y (BUFx4_ASAP7_75t_R)
                               -28.4   slack (VIOLATED)

The stage had marked every net of the tree, the port's net included, as not to be touched, so hold repair could not
delay the tree at its root as it had in the released levels (4 BUFx2 there). The port's net is now left free.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Clock tree stage, after repair
     - Setup, SS
     - Hold, SS
     - Hold, FF
     - Hold buffers
   * - 900 MHz grade, release 1.3
     - +30.3 ps
     - +19.8 ps
     - -13.9 ps
     - 2,055
   * - trial 1, whole tree held
     - +22.0 ps
     - -28.4 ps
     - -24.3 ps
     - 1,822
   * - trial 2, port's net free
     - +22.0 ps
     - +16.7 ps
     - +6.2 ps
     - 1,826

Global route
------------

Trial 1 routed with no overflow. The derivative uses 18.1% of the routing resources on M2 to M7 against 16.6% in the
900 MHz grade, with M3 the busiest layer at 39.3% (31.7%), and its wire is 5% shorter (395,503 um against 416,721
um). Setup at SS was -15.7 ps before the stage's repair and +18.6 ps after it (+11.9 ps in the 900 MHz grade), on the
ACS's metric recursion, from ``final_metrics[127]`` to ``u_acs.group_metric[2][3]``.

Trial 2, with the port's net free, gave the same setup and met hold at both corners. It had no overflow and setup
within a few ps of the 900 MHz grade, so detailed routing was started from it.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Global route, after repair
     - Setup, SS
     - Hold, SS
     - Hold, FF
     - Overflow
   * - 900 MHz grade, release 1.3
     - +11.9 ps
     - +22.2 ps
     - +11.8 ps
     - 0
   * - trial 1
     - +18.6 ps
     - -30.2 ps
     - -26.8 ps
     - 0
   * - trial 2
     - +18.6 ps
     - +15.4 ps
     - +8.8 ps
     - 0

Detailed route
--------------

Detailed routing of trial 2 ended with no violation after five iterations (10,518 after the first, 11,230 in the 900
MHz grade's release 1.3 build) in 2,110 s, against 3,317 s for the grade. On the extracted routes it left setup at
+45.3 ps (SS) and hold at +16.5 ps (SS) and +7.9 ps (FF), against +49.0, +12.9 and +6.5 ps in the grade. The
derivative therefore needed no second plan, and the later stages ran from this database.

Clock slew
----------

The first sign-off of the derivative, on the layout above, failed one check: ``clocks`` read 67.749 ps of clock
slew at TT on ``bank_word[247]$_DFF_P_/CLK`` against the kit's 60 ps, with 10 of 7,001 register clock pins above it.
All 10 sat on one leaf net of survivor bank 3's capture clock. A study script (TT Liberty, placement estimate, the
clock tree database) gave the cause:

* The tree builder's H-tree for each bank's capture branch spans the bank's 64 registers, which lie west of the
  western bank column and below the lower bank row, so its branch points fall on the banks or in the 10 um channel
  between the columns, which has no row.
* Legalization then moved those leaf buffers to the nearest row. ``clkbuf_3_3__f_u_survivor.g_bank[3].capture_clk``
  ended at (124.8, 58.2), below the channel, 49.9 um from the centre of its 11 registers at (96.7, 79.9). The
  stage's legalization moved some cell by up to 29.1 um.
* The released outline has passed this check in every release (45.8 ps in release 1.0.1's record); its placement
  was not examined for this.

The derivative's clock tree stage (``flow/compact_cts.tcl``) therefore moves each leaf buffer of the tree whose loads'
centre lies more than 15 um away to that centre, with the dummy loads on its net, as soon as the tree is built, and
then runs the released stage unchanged, so the SRAM buffers, the latency balancing, repair and legalization all see
the moved buffers. Nine of 546 leaf buffers moved, eight of them on the four capture branches, by 15.9 to 46.5 um.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Clock tree stage
     - Worst register clock slew, TT (estimate)
     - Setup, SS, after repair
     - Hold buffers
   * - trial 2, released tree
     - 55.7 ps
     - +22.0 ps
     - 1,826
   * - trial 3, leaf buffers at their loads
     - 34.2 ps
     - +16.3 ps
     - 1,752

The two clock pins of the eastern bank column's SRAMs stay at 62.6 ps and 55.7 ps by the same estimate. They lie on
the channel's far side, at least 30 um from any row, so their buffers cannot come closer. Sign-off's ``clocks`` counted 7,001 clock pins, which equals the
study's 7,067 register clock pins less the 60 spare flops and the six SRAM clock pins that ``all_registers`` returns;
the SRAM pins' slew is therefore reported by ``make DERIVATIVE=compact clock-slew-report`` (58.7 and 52.3 ps on the
release run's final database) and listed in the integration notes.
