Floorplan of the compact derivative
===================================

``malaita_eq_compact`` puts the 900 MHz block with the function of ECO 1 into a square slot of 150 x 150 um, 22,500
um2 against the 25,565.5 um2 of the released outline (182.304 x 140.234 um). The despreader sits on the west side of
the slot and the baseband's decoder on the east side, as for the released levels, so the data still enters on the
west edge and leaves on the east edge. The figures below come from the floorplan, macro and spare stages of
``make DERIVATIVE=compact`` on ECO 1's netlist.

Utilization
-----------

The core keeps the released margins and row grid. Its height is rounded down to whole multiples of eight rows
(2.16 um), which is also a multiple of the SRAM pin pitch on M4, so the core is 145.638 x 144.720 um (21,076.7 um2).
Counted as release 1.0 counted its 54.5%, with every flop at the size of the scan flop that replaces it, the cells
take 8,285.2 um2 and the macros 4,646.0 um2.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Outline
     - Core (um2)
     - Cells and macros (um2)
     - Utilization
   * - released, release 1.2 netlist
     - 23,835.6
     - 12,999.6
     - 54.54%
   * - slot, release 1.2 netlist
     - 21,076.7
     - 12,999.6
     - 61.68%
   * - slot, ECO 1 netlist
     - 21,076.7
     - 12,931.2
     - 61.35%

ECO 1's netlist is 68.4 um2 smaller than release 1.2's, so the derivative starts at 61.35%. The floorplan check holds
the derivative to that figure within one point. Global placement keeps the released setting of 0.60 for its target
density. The setting lies below the utilization with the one-site padding in both outlines, and the tool then
raises the target above that utilization, to 0.75 in the slot against 0.64 in the released outline
(``runs/compact_trials.rst``).

Macro plan
----------

The data flow sets the plan. Samples enter from the despreader into the ingress and the sample buffer, the FIR reads
them with the tap contexts, which the LMS also updates, the branch metrics feed the ACS, the ACS writes its decisions
into the survivor banks, and the traceback reads the banks and hands its LLRs to the egress by the decoder's pins.
The released plan already follows that order, and its scripts place every macro and pin region from the corners of
the core, so the derivative uses them unchanged with its own outline.

.. list-table::
   :header-rows: 1
   :widths: 30 20 34 16

   * - Macro
     - Type
     - Place (um)
     - Pins face
   * - tap contexts
     - fakeram7_64x256
     - (2.160, 100.080) to (35.410, 146.880)
     - east
   * - sample buffer
     - fakeregfile_128x64
     - (2.160, 2.160) to (10.520, 35.760)
     - east
   * - survivor bank 0
     - fakeram_256x64
     - (104.358, 104.880) to (121.078, 146.880)
     - west
   * - survivor bank 1
     - fakeram_256x64
     - (131.078, 104.880) to (147.798, 146.880)
     - west
   * - survivor bank 2
     - fakeram_256x64
     - (104.358, 60.720) to (121.078, 102.720)
     - west
   * - survivor bank 3
     - fakeram_256x64
     - (131.078, 60.720) to (147.798, 102.720)
     - west

The sample buffer sits at the south-west corner with the despreader's pins above it, and the tap contexts at the
north-west corner, facing the FIR and LMS. The survivor banks stand two by two at the north-east corner with their
pins facing west, towards the ACS and the traceback, and the decoder's pins lie on the east edge below them. Every
macro keeps a halo of 3.0 um at its sides and 1.08 um above and below. The two bank rows keep both halos between
them (2.16 um), so that the pins on a bank's bottom edge keep their M4 spacing.

We considered a row of four banks along the north edge and a group at the south-east corner. The row needs 97 um of
the north edge with three channels and leaves the tap contexts no room beside the FIR. The south-east group puts the
decoder's pins above the banks and the traceback between the banks and the ACS's far side, so the decisions cross
the block twice.

Channels and pin regions
------------------------

The north band between the tap contexts and the western bank column is 62.9 um wide between the halos (38.410 to
101.358 um), against 95.3 um in the released outline. The channel between the bank columns keeps its 10 um. Below
the lower bank row the logic has the full width of the core for 57.5 um (2.160 to 59.640 um).

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Ports
     - Edge
     - Region (um)
   * - ``din_*``
     - west
     - y from 36.84 to 99.00, between the sample buffer and the tap contexts
   * - ``dout_*``
     - east
     - y from 2.16 to 59.64, below the survivor banks
   * - all others
     - south
     - the whole edge

The 10 um channel between the bank columns holds no row, since the floorplan drops rows narrower than 14 um, so no
cell can sit there. The SRAM clock pins of the eastern column lie on the channel's far side, at least 30 um from any
row, and their tree buffers stand west of the western column. The capture registers of each bank lie west of the
banks and below them, so the clock tree builder's branch points for them fell on the banks or in the channel; the
derivative's clock tree stage moves such leaf buffers to their registers (``runs/compact_trials.rst``, section Clock
slew).

The pins keep release 1.2's names, layers (M4 on the west and east edges, M5 on the south edge) and their order
along each edge.

Power grid
----------

The grid is the released one, with M8 and M9 straps of 1.6 um at a 20 um pitch and the M5 to M7 straps between
them. Release 1.3's sign-off read a static drop of 2.24% (15.7 mV) on the released outline against a limit of 3%. The
slot draws the same power from a core 11.6% smaller, so the current density rises by about 13% and the drop would be
about 2.5% if it scaled with it. The pitch is therefore kept, and the sign-off's ``ir`` check judges the result.

Spare cells
-----------

The spare clusters keep the released grid of 18 um, which puts every row within 15 um of a cluster. The slot holds
60 clusters, 58 of them on the grid, with 1,020 spare cells and 120 tie cells, against 64
clusters, 1,088 cells and 128 ties in the released outline. Each cluster is the released list of 17 cells.
