Metal-only ECO trial
====================

The metal-only ECO stage (``flow/metal_eco.tcl``, ``eco/README.rst``) was tried with the inverter pair of
``eco/trial_inverter_pair.eco`` and the bad resize of ``eco/trial_bad_resize.eco``, first on a copy of release 1.1's
final database (900 MHz grade) with one scratch cluster of spares, then on the final database of the layout with
real spare clusters (64 clusters, 1,216 cells in its manifest), copied from the final stage of release 1.2's first
trial build (commit ``966d485``, ``runs/release_1_2.rst``) as it stood.
Every run used 4 threads, and sign-off ran with ``-j 2``.

Release 1.1 with scratch spares
-------------------------------

``make scratch-spares`` put a cluster of ``TIELOx1``, two ``INVx1`` and a ``NAND2x1`` (all RVT) into the run of RVT
fill nearest to the scan link, in place of one ``DECAPx10_ASAP7_75t_R`` at (98.118, 44.280) um, refilled the rest of
the gap and routed the tie net. It took 112 s and peaked at 5.0 GB. The patch then used the two inverters in the
scan link from ``hold4837`` to ``branch_metric[109]`` (+842.8 ps of setup, +33.6 ps of hold, the worse of SS and FF
in the func mode), in the version of the patch at ``8d06185``.

The first attempt routed the tie net with the plain round of the flow's ECO. Its first pass of ``detailed_route`` took
up the whole block and was stopped 5 minutes into that pass at 10.1 GB (``memory = 9707.39 (MB)`` in the router's
own count), above the 8 GB that a run may take here. The release 1.1 ECO of the 1 GHz grade had peaked at 13.7 GB on
8 threads in the same pass. The stage now holds every untouched net as special wiring while the router runs. Three
tool stops had to be cleared on the way:

.. list-table::
   :header-rows: 1

   * - Stop
     - Cause
     - Fix
   * - ``[ERROR DRT-0218] Guide is not connected to design for net _050647_``
     - the held nets kept their guides
     - guides are set aside with the wires and put back after routing
   * - ``[ERROR DRT-0626] Guide loading failed``, with 0 guides
     - ``global_route -start_incremental`` came after the new cells, so the tie net got no guide
     - the incremental global route starts ahead of every edit
   * - ``Signal 11`` in ``drt::io::Writer::updateDbAccessPoints``
     - the released database's access points of pins that the router no longer handled
     - every access point is removed ahead of the router

The scratch cluster first named its tie net like its tie cell. The stage then ran, but sign-off's structure, equiv
and frozen checks could not read either netlist::

   ERROR structure    0 of 1 items passed, 24 s
           error run: yosys exited with 1: .../layout/final.v:263950: ERROR: Cannot add cell `\spare_c0_tie0' because
           a signal with the same name was already created at .../layout/final.v:67511.7-67511.20!

The scratch tie net is now ``spare_c0_tie0_net``, and the stage stops on any net that has the name of a cell.

Layout with real spares
-----------------------

The spare layout names its 128 tie nets like their tie cells, and 32 new nets of the scan-input delay buffers like
their cells too (``scan_in_delay_8_0`` and so on). The stage refused it::

   metal_eco: the net scan_in_delay_8_0 has the name of a cell, so the netlist can't be read

and ``signoff run signoff/malaita_eq.toml --only structure`` on that final folder, without any ECO, failed in the
same way at ``scan_in_delay_0_0``. For the trial the 160 nets were renamed with ``_net`` appended in a copy
(``build/spares_layout/renamed``), which changes no shape, and the patch was moved to cluster 44. The link from
``hold5192`` to ``held_fir_field[31]`` lies 2.3 um from its inverters, with +863.6 ps of setup and +37.7 ps of hold
slack, the worse of SS and FF in the func mode.

The first run on it (stage at ``861ab14``) routed clean by the router's count, but sign-off's routing check failed::

   FAIL  routing      5 of 6 items passed, 1257 s
           fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: _009306_ and eco_scan_link at 46.395 92.441 um

The new wire's patch on M3 came within 18 nm of a via of the held net ``_009306_``. The router keeps only default
spacing to special wiring, and ``drt::check_drc`` in the routing run missed the marker as well, while the same
call in a fresh OpenROAD run found it in 7 s. The stage now ends with a second run that runs the checker over the
routed nets' guides with every net regular, and frees the other net of each marker for the next attempt. On the
second attempt the router left ``_009306_`` as it was and lengthened its own patch (``RECT ( -9 17 9 32 )`` for
``( -9 17 9 28 )``)::

   metal_eco: Corner Spacing with eco_scan_link frees _009306_
   metal_eco: no marker on the routed nets, 0 markers between other objects in the window

Results
-------

The stage at ``76d708a`` gave these figures. On release 1.1 it wrote a final DEF equal in every cell, pin and wire to
the one that the first sign-off run read, and so did the stage at ``29da65b``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 and scratch spares
     - Real spares
   * - Spares used
     - ``spare_c0_0``, ``spare_c0_1``
     - ``spare_c44_4``, ``spare_c44_5``
   * - Nets touched (two of them new)
     - ``net4836``, ``eco_scan_link_inverted``, ``eco_scan_link``, ``spare_c0_tie0_net``
     - ``net5191``, ``eco_scan_link_inverted``, ``eco_scan_link``, ``spare_c44_tie0_net``
   * - Nets held as special wiring
     - 67,528 (1,178,182 shapes)
     - 67,492 (1,188,875 shapes) in the second attempt
   * - Router: pin access, track assignment, detailed route
     - 3 s, 12 s, 5 s, 0 violations
     - 11 s, 13 s, 10 s, 0 violations in the second attempt
   * - Attempts
     - 1
     - 2 (``_009306_`` freed)
   * - Stage time, peak memory
     - 128 s and 155 s (routing, check), 4.9 GB
     - 117 s, 13 s, 146 s and 196 s, 5.1 GB
   * - Cells, pins and supply wires changed
     - 0
     - 0
   * - Nets whose wiring changed: patched, freed, other
     - 4, 0, 0
     - 4, 0, 0
   * - SI setup slack, before and after (ps)
     - +842.8, +817.1
     - +863.6, +834.3
   * - SI hold slack, before and after (ps)
     - +33.6, +43.3
     - +37.7, +48.8
   * - Block WNS, SS setup and FF hold (ps)
     - +48.1 and +6.4, as released
     - +53.3 and +6.6, as before the ECO

The stage's comparison of the start and final DEFs printed, on the real spares::

   compare_def_wiring: 164426 cells before, 164426 after, 0 changed
   compare_def_wiring: 67512 nets before, 67514 after; wiring changed on 4 of 4 patched nets, 0 of 1 freed nets and
   0 other nets (0 of them clock nets)

Held nets can't move, so the count of other nets is 0 by construction, and it shows that they were put back as
they were. The same comparison on release 1.1's own ECO of the 1 GHz grade, plain round and two hold buffers, also
found 0 nets changed beyond the 4 that the buffers touched, so the router's moves of neighbours were not seen on
this block. That round's memory is what rules it out.

Sign-off with ``--only frozen,routing,slack,equiv,placement,structure,electrical``:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1 and scratch spares (``861ab14``)
     - Real spares (``76d708a``)
   * - placement
     - PASS, 4 of 4
     - PASS, 4 of 4
   * - structure
     - PASS, 7 of 7
     - PASS, 7 of 7
   * - frozen
     - PASS, 5 of 5, ``nets_rerouted`` 4
     - PASS, 5 of 5, ``nets_rerouted`` 4
   * - equiv
     - PASS, 6 of 6
     - PASS, 6 of 6
   * - electrical
     - PASS, 13 of 13
     - PASS, 13 of 13
   * - slack
     - PASS, 36 of 36, setup +48.1 ps, hold +6.4 ps
     - PASS, 36 of 36, setup +53.3 ps, hold +6.6 ps
   * - routing
     - PASS, 6 of 6
     - PASS, 6 of 6, 0 router violations
   * - run time
     - 1,099 s
     - 1,034 s

Bad resize
----------

Without ``ECO_FORCE=1`` the stage stopped after 4 s::

   metal_eco: line 3 is a base-layer edit (resize _102085_ INVxp67_ASAP7_75t_R), refused without ECO_FORCE=1

With it, on release 1.1, the stage swapped ``_102085_`` from ``INVx1_ASAP7_75t_R`` to ``INVxp67_ASAP7_75t_R`` in
place and rerouted its 2 nets in 317 s. The DEF comparison passed only because the flag was set, and failed without
it::

   compare_def_wiring: FAIL 1 cells changed, first _102085_

Sign-off's frozen check failed on the result (``--only frozen``, 157 s)::

   FAIL  frozen       4 of 5 items passed, 157 s
           fail base_layers: 2 changes: _102085_ (INVx1_ASAP7_75t_R gone from 98.172 44.01 MX), _102085_
           (INVxp67_ASAP7_75t_R new at 98.172 44.01 MX)

The same patch on the real spares (stage at ``76d708a``, 89 s and 159 s, no marker) failed frozen in the same way,
with the cell at its new place::

   fail base_layers: 2 changes: _102085_ (INVx1_ASAP7_75t_R gone from 99.144 46.98 R0), _102085_
   (INVxp67_ASAP7_75t_R new at 99.144 46.98 R0)

Checks seen to fail
-------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - patch syntax
     - ``connect spare_c0_0 A`` (no net)
     - ``line 1 ... is not an edit``
   * - base-layer edit
     - ``trial_bad_resize.eco``
     - refused without ``ECO_FORCE=1``
   * - manifest
     - ``spare_c0_1`` listed one site to the right
     - ``the spare spare_c0_1 ... is not in the database as listed``
   * - drivers
     - ``connect spare_c0_2 Y net4836``; ``disconnect hold4837 Y``
     - ``has 2 drivers``; ``has no driver``
   * - net and cell names
     - the first scratch cluster, and the real-spares layout
     - ``the net spare_c0_tie0 has the name of a cell``
   * - spacing to held nets
     - the real-spares patch, first attempt
     - ``Corner Spacing with eco_scan_link frees _009306_``
   * - DEF comparison
     - a copy of the release DEF with ``hold4837`` one site to the right and one point of ``net4836`` moved;
       the forced resize
     - ``FAIL 1 cells changed``, with ``net4836`` counted among the other nets

Not checked
-----------

* The router's violation stop and the retry after DRT-1231 did not trigger, since no run left a violation or a pin
  without access.
* ``drc``, ``lvs``, ``ir``, ``power`` and the bench checks were not run: the stage writes no GDS yet, and ``drc`` and
  ``ir`` take most of a sign-off run.
* The 1 GHz grade's configuration was validated but not run, and no 1 GHz ECO was tried.
* Both trials ran on copies. The real-spares trial needed its net names changed first, so the spare layout itself does
  not yet pass sign-off's netlist checks.
