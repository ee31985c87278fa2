Release 1.3 run
===============

Release 1.3 is a metal-only revision of release 1.2. One ECO, ``eco1``, changes the function in both grades: the LLR
leaves the decoder port in sign and magnitude, and a command beat with an unknown opcode is ignored like a reserved
beat. Every base layer stays as released. The RTL, model, cases, bench, constraints and every script that the base
build reads are those of release 1.2, so make rebuilds the base databases of 1.2, and the ECO is applied to them as a
patch of its own (``eco/README.rst``, section ECO 1).

The base of both grades was built in one clone of commit ``2834f67`` with an empty ``build/`` and an empty ``HOME``,
8 flow threads for each grade side by side (``make final gds views``, 6,042 s and 6,532 s). The clone was then moved
to the release commit ``e12a3b7``. Its base inputs are those of ``2834f67`` byte for byte, so make ran no base stage
again, and ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=5`` and the same with ``GRADE=1g`` ran side by side.
Each runs the base sign-off and the ECO chain in parallel: the ECO stage on the base just built, the ECO's GDS and
views, the synthesis of the patched RTL, the ECO's sign-off in the patched copy and the ECO's own checks. They
ended::

   SIGNOFF PASS malaita_eq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS malaita_eq_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
   SIGNOFF PASS malaita_eq_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS malaita_eq_1g_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, record

Every own check passed on the base databases (as in 1.2) and on the ECO's: spare report, view check, mask
comparison, endpoint slack, scan shift simulation, four-state power-up of the patched RTL and the base hash. Both
make targets exited 0. ``frozen`` and ``faults`` were judged and passed at both ECO levels. ``lock`` is not
applicable in the patched copy, which has no locked files beside it, and ``signoff lock`` passed at the repository's
root. The list of open items (``tb/pending``) holds the leakage row of release 1.2 and nothing else. Release 1.3 is
commit ``e12a3b7``.

Base layers
-----------

The base databases equal release 1.2's byte for byte (SHA-256 of the files that the release run at ``79bb440`` and
this run built):

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``build/flow/final/malaita_eq.odb``
     - ``cf8cf97433973093ce47526bccb6a9faeee1c4fe834123f2181aaf2a0cfae14f``
   * - ``build/flow/final/malaita_eq.gds``
     - ``c61094f1d944cecd48d1add4cae4d63470125512236c05734c17fbcd2f477247``
   * - ``build/flow_1g/final/malaita_eq.odb``
     - ``8393cf3ecb48e27f3a443bd7208c7bcef6e689a9d558c8d278bfabbc82d8e3a0``
   * - ``build/flow_1g/final/malaita_eq.gds``
     - ``0f5ea89bbeffec4e763c1edc411b31a57e16be3d224ca8499013f32f349a4998``

Every stage database from synthesis to detailed routing also compared equal to release 1.2's along the way. The
views of the base equal 1.2's, and leakage, the clock tree and the ``scan_en`` tree are those of 1.2.

Changes
-------

* ``dout_llr[5]`` is the decided bit and ``dout_llr[4:0]`` the magnitude ``4 r + 3``. Codes of a decided 0 are
  unchanged, and ``dout_llr[1]`` is now constant 1 like ``dout_llr[0]`` (``doc/interface.rst``, section Decoder
  port).
* A command beat whose opcode is neither 1 nor 2 is dropped like a reserved beat. It closes no open packet, keeps a
  pending length extension and interrupts nothing. Payload beats of a context write are payload whatever their top
  bits, and a zero-length packet-start beat is still a length extension (``doc/interface.rst``, section Framing).
* ``eco/eco1.patch`` holds the RTL (``eq_egress.sv``, ``eq_ingress.sv``), the model, its tests and the case
  generator, which adds three framing rows: an unknown command inside a packet, between a length extension and its
  start beat, and while a configuration waits. ``make eco-root`` applies it to a copy of the repository, regenerates
  the cases there and runs the model's 63 tests. The locked bench is used unchanged.
* ``eco/eco1.eco`` and ``eco/eco1_1g.eco`` are the layout patches, ``signoff/malaita_eq_eco1.toml`` and
  ``signoff/malaita_eq_1g_eco1.toml`` the ECO's configurations, with ``[frozen]`` against each grade's base, the two
  fixes reversed as faults, and goals of no cell added, removed, resized or moved and at most 23 nets rerouted.
* The spare report tells used spares from free ones against the patch, the view check takes its constant outputs
  from a list, ``make eco-masks`` compares the ECO's GDS with the base GDS layer by layer, and ``make eco-endpoints``
  times every endpoint behind the patch's nets before and after.

The patch
---------

Both grades are synthesised into one netlist, so the two patches name the same logic. They differ in the cells that
the routed flows added (hold buffers ahead of the ``dout_llr`` flops at 900 MHz, the port buffer's name) and in the
ingress cluster. Eight spare gates are used in each grade, no spare flop.

.. list-table::
   :header-rows: 1

   * - Fix
     - Spares (cluster)
     - Connections made
     - Connections broken
   * - ``dout_llr[4:2]`` = FIFO word bits 4 to 2 XOR bit 5
     - XOR2x1, INVx1, XNOR2x1, NOR2x1, AOI21x1 (17)
     - read mux outputs ``_000142_`` to ``_000145_`` to the gates, the gates' outputs to the ``dout_llr`` flops
       (``hold4871``, ``hold4935``, ``hold4835`` at 900 MHz, the flops' D pins at 1 GHz)
     - the read mux outputs of bits 2 to 4 from those pins; eight spare inputs from ``spare_c17_low*``
   * - ``dout_llr[1]`` constant 1
     - none
     - port buffer ``output3606`` (900 MHz) or ``output4066`` (1 GHz) to the tie-high net ``net`` of ``dout_llr[0]``
     - the buffer from the old bit-1 inverter, which is left driving nothing
   * - unknown command closes no packet
     - NOR2x1 (9 at 900 MHz, 19 at 1 GHz)
     - NOR2 of ``_041962_`` (``staging_collect``) and ``_041973_`` (unknown opcode) to input A1 of ``_111112_``
     - ``_111112_`` A1 from ``_000896_`` (``staging_collect`` QN)
   * - unknown command keeps the extension
     - INVx1, NAND2x1 (the same cluster)
     - ``_042746_`` (context pop) through the inverter and, with ``_041971_`` (other pops), the NAND2 to input B of
       ``_119443_``
     - ``_119443_`` B from ``_054668_`` (the beat pop)

The old bit-1 registers (``dout_llr[1]``, bit 1 of the eight FIFO words, of the LLR stage and of the 128 reversal
words) stay on their chains and drive nothing else, since synthesis of the patched RTL turns that output into a tie.

Patch points and trials
-----------------------

We read each grade's slack at SS and FF on the released databases before writing the patches. The output register's
paths had 506 to 541 ps of setup at SS (900 MHz) and 425 to 435 ps (1 GHz), and 22 to 42 ps of hold at FF, so the
XOR gates go there. The ingress is tight. The head beat's command decode ``_041955_`` and the AND3 ``_041965_``
behind it have 41 ps of setup at SS in both grades, and the AO21 ``_111112_`` that every close term reads has 109 ps.

.. list-table::
   :header-rows: 1

   * - Trial (900 MHz unless named)
     - Ingress patch point
     - Setup SS, hold FF (ps)
     - Outcome
   * - 1
     - INV and NOR2 on the AO21's command input, read from ``_041955_``; NAND2 of ``_041972_`` and ``_041965_``
     - +24.4, +7.2
     - routed clean; the load on the decode cost 17 ps at ``u_ingress.entry_length[7][5]``. The 1 GHz run was killed
       by the kernel when its checker run reached 11.8 GB beside the base flows
   * - 2
     - the same gates read from the BUFx3 copies ``net2279`` and ``net2156``, which run about 85 um north
     - +14.6, +7.2
     - three router attempts (corner spacing freed five held nets, two rerouted); the buffer and its long net
       added to the close path, and the checker run peaked at 22.6 GB
   * - 3 (released)
     - NOR2 of ``staging_collect`` and the unknown decode on the AO21's other input; the extension's pop rebuilt from
       the short net ``_042746_``
     - +28.0, +7.2; 1 GHz +26.8, +10.2
     - no load on the decode; 23 nets rerouted in each grade and none beyond the patch. At 1 GHz the first attempt
       freed three held nets after corner-spacing markers, and the second left their wiring unchanged

The trials ran on release 1.2's databases, which equal this run's base. Trial 1 is the patch of commit ``5459070``
and trial 3 that of ``63c5914``. Trial 2's patch was an edit of trial 1's that was not committed, and the table
gives its points. Trial 3 of each grade was checked in sign-off
before the release run: ``design``, ``bench``, ``structure``, ``equiv``, ``faults`` and ``frozen`` passed at 900 MHz.

Sign-off of the ECO
-------------------

Each ECO level is judged in the patched copy ``build/eco1/root`` on the ECO's final database, GDS and views, with
``files.synth`` the synthesis of the patched RTL by the unchanged script. That synthesis drops the 138 registers of
the old ``dout_llr[1]`` chain (7,001 registers against 7,139) and names 49 others differently (``eco/README.rst``).
``equiv`` (6 of 6, 1,596 s at 900 MHz) and ``rtl`` (6 of 6, 2,074 s) matched the layout to them register by
register, with the old bit-1 registers left over on their chains. ``structure`` passed with two constant outputs
listed, ``dout_llr[0]`` and ``dout_llr[1]``.

.. list-table::
   :header-rows: 1

   * - Item
     - ``malaita_eq_eco1``
     - ``malaita_eq_1g_eco1``
   * - ``frozen``: base layers, pins, pin order, outline, ports, clock tree
     - 6 of 6
     - 6 of 6
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted (goal at most 23)
     - 23
     - 23
   * - ``faults``: LLR back to two's complement, unknown command closing the packet
     - 2 of 2 caught by ``bench``
     - 2 of 2
   * - mutants, control mutants
     - 90%, 100%
     - 90%, 100%
   * - line and branch coverage
     - 99.8%, 99.4%
     - 99.8%, 99.4%

Reversing the LLR fix fails all 12 bench runs (``LLR 13 is -19, expected -13``), and reversing the framing fix fails
``framing`` alone (``LLR 525 is -9, expected -13``). The three new framing rows each catch it on their own: with
the earlier rows' unknown beats taken out, the close fault first fails in the row of an unknown command inside a
packet, and the extension fault only in the row between an extension and its start beat.

Endpoint slack
--------------

``make eco-endpoints`` times every endpoint behind a net that a connect line names or that a moved pin leaves,
before the ECO on the base database and after it on the ECO's, each on its own extraction. The worst endpoint of
each column after the ECO:

241 endpoints lie behind the patch's nets in each grade (``build/flow*/metal_eco/eco1/endpoints/endpoints.tsv``).
The endpoints that a patch touches, before and after (ps):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - 900 MHz setup SS
     - 900 MHz hold FF
     - 1 GHz setup SS
     - 1 GHz hold FF
   * - ``dout_llr[2]`` D
     - 521.6 / 439.0
     - 28.5 / 39.4
     - 434.5 / 352.4
     - 40.7 / 49.8
   * - ``dout_llr[3]`` D
     - 528.8 / 396.4
     - 21.8 / 30.3
     - 424.9 / 318.3
     - 39.3 / 48.7
   * - ``dout_llr[4]`` D
     - 541.4 / 435.2
     - 24.6 / 39.3
     - 430.2 / 341.0
     - 40.3 / 52.4
   * - ``dout_llr[5]`` D (its mux output gains four loads)
     - 506.2 / 477.2
     - 22.9 / 33.6
     - 426.0 / 396.2
     - 42.1 / 51.4
   * - ``u_ingress.packet_open`` D
     - 33.6 / 33.6
     - 63.9 / 63.9
     - 38.8 / 38.8
     - 68.1 / 68.1
   * - ``u_ingress.entry_closed[0]`` D
     - 46.5 / 46.5
     - 52.9 / 52.9
     - 34.0 / 34.0
     - 49.9 / 49.9
   * - ``u_ingress.entry_length[7][5]`` D
     - 30.6 / 30.7
     - 51.3 / 51.3
     - 38.4 / 38.2
     - 53.6 / 53.6
   * - ``u_ingress.extension_valid`` D
     - 173.9 / 309.0
     - 84.2 / 84.1
     - 116.7 / 171.4
     - 76.8 / 76.7

Over all 241, the worst after the ECO is, at 900 MHz, +30.7 ps setup at SS (``entry_length[7][5]``, +30.6 before),
+552.7 ps setup at FF, +87.7 ps hold at SS and +30.3 ps hold at FF (``dout_llr[3]``, +21.8 before). At 1 GHz it is
+31.8 ps setup at SS (``entry_length[2][8]``, +32.0 before), +493.7 ps, +89.2 ps and +37.7 ps. The largest hold loss
is 1.6 ps, at ``u_ingress.beat_count[1]`` (+79.8 ps at FF at 900 MHz). The close path now enters the AO21 on the
input that ``staging_collect`` fed, so it adds one NOR2 after the opcode decode and leaves the command decode's
41 ps path as it was. The extension's enable gets faster, since the new pop term skips the beat pop's OAI21, AND2
and inverter. Two endpoints are listed before the ECO only: the ``dout_llr[1]`` port, which no register drives
after it, and the scan input that the ``staging_collect`` flop feeds (``u_sample_buffer.read_pointer[7]`` SI at
900 MHz, ``u_ingress.staging_full`` SI at 1 GHz), which the report reaches only through the net that the AO21's
input left.

The block's worst setup path is not behind a patched net. At 900 MHz it stays at +28.0 ps. At 1 GHz it reads
+26.8 ps against +28.0 ps before, while the worst behind the patch is +31.8 ps. No other net changed its wiring, so
the loss is most likely coupling to the new wires in the extraction; we have not read that path.

Masks
-----

``make eco-masks`` compared the ECO's GDS with the base GDS of its grade, 41 layers each:

.. list-table::
   :header-rows: 1

   * - Layer
     - 900 MHz: XOR polygons, area (um2)
     - 1 GHz: XOR polygons, area (um2)
   * - 19/0 M1
     - 26, 0.0050
     - 23, 0.0045
   * - 20/0 M2
     - 144, 1.3551
     - 141, 1.1084
   * - 21/0 V1
     - 83, 0.0269
     - 86, 0.0279
   * - 25/0 V2
     - 230, 0.0745
     - 222, 0.0719
   * - 30/0 M3
     - 126, 2.0639
     - 122, 2.2635
   * - 35/0 V3
     - 47, 0.0203
     - 44, 0.0190
   * - 40/0 M4
     - 23, 0.8031
     - 22, 0.9145

M1 changes because the router's access to the spares' pins adds M1 shapes. The comparison took 238 s and 264 s.

Every layer below M1, V0 included, is equal in both grades. The changed masks are M1 to M4 and V1 to V3.

Targets against release 1.2
---------------------------

Sign-off figures of the ECO levels against the base levels of this run, which equal release 1.2's. Port hold is the
least hold slack of a port path in flat timing of the views (``make view-check`` and ``make eco-view-check``).

.. list-table::
   :header-rows: 1

   * - Figure
     - 900 MHz, 1.2
     - 900 MHz, 1.3
     - 1 GHz, 1.2
     - 1 GHz, 1.3
   * - Setup slack, SS (ps)
     - +28.0
     - +28.0
     - +28.0
     - +26.8
   * - Hold slack, FF and SS (ps)
     - +7.2, +18.5
     - +7.2, +18.5
     - +10.2, +34.0
     - +10.2, +34.0
   * - Shift-mode setup slack, SS (ps)
     - +5,195.6
     - +5,195.6
     - +5,245.9
     - +5,245.8
   * - Port hold in flat timing, FF and SS (ps)
     - 17.5 (``din_q[5]``), 51.4 (``rst_n``)
     - 17.5, 51.4
     - 16.3, 52.8 (``rst_n``)
     - 16.0, 52.7 (``rst_n``)
   * - ``scan_in`` hold in flat timing, FF (ps)
     - 29.1
     - 29.1
     - 24.2
     - 23.9
   * - Clock skew at the registers (ps)
     - 43.0
     - 43.0
     - 41.4
     - 41.4
   * - Port register skew (ps)
     - 24.6
     - 24.6
     - 23.0
     - 22.9
   * - Power on the workload (mW)
     - 46.32
     - 46.31
     - 51.83
     - 51.83
   * - Leakage, TT (mW)
     - 0.788
     - 0.788
     - 0.790
     - 0.790
   * - Static IR drop
     - 2.24%
     - 2.24%
     - 2.19%
     - 2.19%
   * - DRC, stock markers, other
     - 15,690, 0
     - 15,690, 0
     - 15,759, 0
     - 15,758, 0
   * - Cells, registers of the synthesised netlist
     - 68,392, 7,139
     - 68,392, 7,001
     - 68,366, 7,139
     - 68,366, 7,001
   * - Sustained and peak rate (Msym/s)
     - 298.2, 900.1
     - 298.2, 900.1
     - 331.3, 1000.0
     - 331.3, 1000.0

The view check found the ECO's models 0.7 to 3.6 ps more pessimistic than flat timing, and both ECO abstracts equal
their grade's released LEF byte for byte.

Spares
------

``make eco-spare-report`` found all 1,216 spares and ties in place, 8 used by the patch and 1,208 free, in both
grades. The used ones, with the nets they drive:

.. list-table::
   :header-rows: 1

   * - Cluster
     - Spare
     - Drives
     - Inputs
   * - 17
     - ``spare_c17_11`` XOR2x1
     - ``eco1_llr_2``
     - ``_000142_``, ``_000145_``
   * - 17
     - ``spare_c17_4`` INVx1
     - ``eco1_llr_sign_n``
     - ``_000145_``
   * - 17
     - ``spare_c17_12`` XNOR2x1
     - ``eco1_llr_3``
     - ``_000143_``, ``eco1_llr_sign_n``
   * - 17
     - ``spare_c17_2`` NOR2x1
     - ``eco1_llr_4_nor``
     - ``_000144_``, ``_000145_``
   * - 17
     - ``spare_c17_7`` AOI21x1
     - ``eco1_llr_4``
     - ``_000144_``, ``_000145_``, ``eco1_llr_4_nor``
   * - 9 (900 MHz), 19 (1 GHz)
     - ``spare_c*_2`` NOR2x1
     - ``eco1_idle_known``
     - ``_041962_``, ``_041973_``
   * - 9, 19
     - ``spare_c*_4`` INVx1
     - ``eco1_context_pop_n``
     - ``_042746_``
   * - 9, 19
     - ``spare_c*_1`` NAND2x1
     - ``eco1_known_pop``
     - ``eco1_context_pop_n``, ``_041971_``

Free after the ECO, in each grade: INVx1 126 of 128, NAND2x1 127 of 128, NOR2x1 126 of 128, AOI21x1, XOR2x1 and
XNOR2x1 63 of 64, every other type all 64 (128 for the ties).

Run times
---------

.. list-table::
   :header-rows: 1

   * - Step
     - 900 MHz
     - 1 GHz
   * - Base flow to GDS and views, clone at ``2834f67``, side by side
     - 6,042 s
     - 6,532 s
   * - ``make signoff`` at ``e12a3b7``, side by side
     - 4,508 s
     - 5,137 s
   * - of it, the ECO stage (two OpenROAD runs a try; the 1 GHz grade needed two tries)
     - 451 s, 11.9 GB peak
     - 752 s, 12.6 GB peak
   * - of it, the ECO's sign-off (``rtl``, the longest check)
     - about 2,100 s (2,074 s)
     - about 2,100 s (2,067 s)
   * - ``make repeat-eco1``, run by hand beside the sign-off
     - 636 s
     - 668 s

The two grades' ECO stages take turns on a lock, since one checker run alone takes 12 GB.

Not run or not covered
----------------------

* The release run moved its clone from ``2834f67``, where it built the base, to ``e12a3b7``. The base inputs of the
  two commits are equal, make ran no base stage again, and the base databases equal 1.2's, but the base and the ECO
  were not built from one commit in one go. Two earlier starts of the sign-off at ``5cfaeca`` and ``791c797``
  stopped in every check because the sign-off command, called from a sub-make, got the project's ``FLOW_HOME``.
  They were stopped after a few minutes and judged nothing.
* The repeat check covers the ECO stage of both grades (``make repeat-eco1``). The base stages were repeated for
  release 1.2, and this run's base equals that release.
* The leakage cut stays open as in 1.2 (``tb/pending``). The base layers decide it, and no layer below M1 changed.
* The spare report does not flag a used spare flop, and its reach figure counts every spare, used or free.
