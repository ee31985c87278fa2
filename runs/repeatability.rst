Layout repeatability
====================

A rebuild from committed files must give the signed-off layout, or an ECO on a
rebuilt database is not the ECO that was signed off. Two runs of the flow at
``69d0610`` had come out differently (setup +43.1 and +43.9 ps, FF hold +8.1 and
+6.7 ps, two ECO hold buffers against one), and the difference was first put
down to detailed routing.

First stage that differs
------------------------

Each stage's signature holds the SHA-256 of its scripts and input database and
every setting it reads, so two builds whose signatures agree ran a stage on the
same input. We compared the stage databases of two earlier builds of the same
scripts, the release build of ``649f7a9`` and a build of ``595e4e5``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Signatures
     - Output databases
   * - synthesis to detailed placement
     - equal
     - equal (placed database ``86ba914c...``)
   * - clock tree
     - equal
     - differ (``5a695501...`` and ``49324a78...``)
   * - global route onwards
     - differ (their inputs differ)
     - differ

The two clock-tree logs are equal line for line, timing figures included. The
DEF of the two databases differs in two lines only, the orientation of two
balance buffers that the clock-tree stage stacks at one clock gate's position::

   649f7a9:  - clkbuf_balance_23 BUFx12f_ASAP7_75t_L + PLACED ( 46008 41310 ) FS ;
             - clkbuf_balance_24 BUFx12f_ASAP7_75t_L + PLACED ( 46008 41040 ) FN ;
   595e4e5:  - clkbuf_balance_23 BUFx12f_ASAP7_75t_L + PLACED ( 46008 41310 ) S ;
             - clkbuf_balance_24 BUFx12f_ASAP7_75t_L + PLACED ( 46008 41040 ) N ;

Legalization gives a cell the orientation of its row (N or FS). Only
``optimize_mirroring`` gives S or FN, and here it flipped buffer 24 in one run
and buffer 23 in the other. The two buffers are chained, so flipping either one
gains the same wirelength and flipping the second after the first gains
nothing. Which one is flipped depends on which is visited first.
``optimize_mirroring`` (OpenROAD, detailed placement, ``OptMirror.cpp``)
collects its nets from a hash table keyed by the nets' memory addresses and
sorts them by wirelength, so nets of equal length are visited in an order that
can change from run to run. The flip moves the clock pins of one branch by a
cell width, so the tree's routes, the extracted clock arrivals and every later
stage follow it.

Fix
---

``optimize_mirroring`` is left out of the placement and clock-tree stages. It
had shortened the wirelength by 1.4% at placement and 1.6% after the tree,
with 22,105 and 23,662 cells flipped. The release run of 1.0.1 is the first run without it.

Two runs of each stage
----------------------

``make repeat-check`` runs each stage again from the input database of the
build, at the same eight threads, and compares the DEF of the two outputs by
SHA-256 (``make repeat-<stage>`` for one stage). It fails when they differ, as
it did on a build whose taps database had been swapped for the grid database::

   repeat_stage: taps FAIL, the second run differs (aab5cfb0... against 59bde505...)

Before the fix, each stage from global placement to the final stage was run a
second time from the 1.0 release build's input databases, with eight threads,
while other runs loaded the machine. Every output database was byte-equal to
the release build's, and global placement was also equal when held to four
cores (``taskset -c 0-3``). The tie above is rare: of the four clock-tree runs
on that placement that we have, one flipped the other buffer.

After the fix, ``make repeat-check`` ran with ``make -j2`` (two stages side by side, eight threads each) on the
release build of 1.0.1 (commit ``d06393a``). It ended with exit status 0 after 943 s: all 14 stages, synthesis to
the final stage, gave the same output as the release build. The synthesized netlist's SHA-256 and the written DEF's
for the stages that the later ones read:

.. list-table::
   :header-rows: 1

   * - Stage
     - Both runs
   * - synthesis (netlist)
     - ``3ea901d6...``
   * - global placement
     - ``674f86b3...``
   * - detailed placement
     - ``01708d43...``
   * - clock tree
     - ``b8143ce2...``
   * - global route
     - ``5e7cdd1a...``
   * - detailed route, ECO and final
     - ``7d98ca6a...`` (the ECO found no hold miss below its 6 ps margin and changed nothing)

A whole rebuild from a clean clone of ``555063e``, the commit before the fix, also gave the 1.0 release build's
database at every stage; there the tie above went the same way as in the release run. Repeat runs show only that
the tools repeat at eight threads on this machine; a run at another thread count is a different run.

Release 1.1 was built twice from empty build folders, at ``0552c54`` and at ``effbeef``, whose differences reach no
flow stage (``runs/release_1_1.rst``), each time with both grades side by side at eight threads each. For each grade,
every stage's database from the floorplan to the final stage was byte-equal between the two builds, and so were the
synthesized and routed netlists, the GDS, the LEF and the timing models. Two views differ in text but not in content:
each SPEF carries the time it was written (``*DATE``), and the two mode SDCs that ``write_sdc`` gives list the three
macros' derate pairs in an order that changes from run to run (the same six lines). Synthesis gave the same netlist at
1000 ps and 1111 ps, so the two grades' databases are equal up to the scan stage and part at global placement, which
is timing-driven.

Release 1.2 adds two stages, the spares ahead of global placement and the leakage swap between the ECO and the final
stage. On the 900 MHz grade's release build of ``79bb440`` every one of the 16 stages was run a second time from its
input database (``make repeat-<stage>`` for each stage of ``make repeat-check``, while the release's later stages and
sign-off ran beside it), and each gave the release build's output. The DEF digests of the stages that later ones read:

.. list-table::
   :header-rows: 1

   * - Stage
     - Both runs
   * - synthesis (netlist)
     - ``3ea901d6...``, the netlist of releases 1.0.1 and 1.1
   * - spares
     - ``258b1cb5...``
   * - global placement
     - ``d7aea2dc...``
   * - detailed placement
     - ``e6f8d1ef...``
   * - clock tree
     - ``7bac292a...``
   * - global route
     - ``93e3ac2e...``
   * - detailed route and ECO
     - ``8760e030...`` (the ECO changed nothing)
   * - leakage swap and final
     - ``ecdaaa9e...``

On the 1 GHz grade's release build the two new stages were repeated: the spare stage gave ``258b1cb5...``, the
900 MHz grade's digest, and the leakage stage ``2079b1c2...``, each equal to the release build. Its other stages were
not repeated in this release.

Release 1.3
-----------

The base of release 1.3 was built again from an empty ``build/`` in a clean clone, and every stage database from
synthesis to the final stage, the GDS and the views equal those of release 1.2 byte for byte in both grades
(``runs/release_1_3.rst``). The ECO stage ran on the same start databases twice in each grade, once as trial 3
beside the release (from the databases of release 1.2) and once in the release run, both at 4 threads:

.. list-table::
   :header-rows: 1

   * - Grade
     - Final DEF of the ECO, both runs
   * - 900 MHz
     - ``2d8c3d534f4009e7...``
   * - 1 GHz
     - ``ec13ae610c291f0d...``

``make repeat-eco1`` and ``make repeat-eco1 GRADE=1g`` then ran the ECO stage a third time in the release clone, from
the start database that the release run had copied, into ``build/flow*/repeat/metal_eco_eco1``. Both gave the
release run's DEF (``repeat-eco1: same output, sha256 2d8c3d53...`` and ``ec13ae61...``), in 636 s and 668 s.

Release 1.4
-----------

``make DERIVATIVE=compact repeat-check`` covers every stage of the compact derivative: the synthesis of ECO 1's RTL
in the patched copy (``repeat-netlist``, which runs the copy's ``repeat-synth``) and the 15 layout stages, with the
derivative's own global placement, placement and clock tree scripts. Each stage was run a second time at 8 threads
from the input database of a working build made in this release from an empty ``build/`` (the clock tree stage
while global route ran, global route to the final stage beside the release run, the rest after it), and each gave
that build's output:

.. list-table::
   :header-rows: 1

   * - Stage
     - Netlist SHA-256, or digest of the written DEF
   * - synthesis in the patched copy (``repeat-netlist``)
     - ``1636f7aa4f565ce7...``
   * - floorplan
     - ``19c1165faf24cd93...``
   * - macros
     - ``4cd35ef022285a71...``
   * - taps
     - ``69c5e6d34da42122...``
   * - pdn
     - ``ffb2877af21aea9f...``
   * - scan
     - ``5cd18134e97f75f6...``
   * - spares
     - ``88b240d0a6ce762f...``
   * - gplace
     - ``7d0a04937a2f480d...``
   * - stitch
     - ``60ddd025deb51486...``
   * - place
     - ``13c5e93ac67adc47...``
   * - cts
     - ``8ccaf55be95c7e82...``
   * - groute
     - ``f758276568b26228...``
   * - route
     - ``2d59b3982354ea6a...``
   * - eco
     - ``2d59b3982354ea6a...``
   * - vt
     - ``aefc50e268b6a2ea...``
   * - final
     - ``aefc50e268b6a2ea...``

The routed ECO and the final stage give the DEF of the stage before them, since the ECO found nothing to mend and the
final stage changes no cell or wire. The release run's own databases, built in a clean clone, equal the working
build's by SHA-256 at every stage compared: floorplan, placement, clock tree, global route, detailed route and the
final database (``d734a802...``). The 1 GHz grade's final database, rebuilt from an empty ``build/``, equals release
1.3's (``runs/release_1_4.rst``). The 900 MHz grade was not rebuilt in this release.
