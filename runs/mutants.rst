Mutant runs
===========

``signoff run signoff/malaita_eq.toml --only mutants,coverage`` draws 30 mutants
over all modules and 20 more in control logic.

RTL as Yosys reads it
---------------------

The first run stopped before any mutant::

   error run: with no mutant on, run test=workload of malaita_eq_tb does not pass on the
   RTL as Yosys reads it: BENCH FAIL LLR 632 is 3, expected 11 (test workload, cycle 2269)

Each unit was replaced in turn by its Yosys form (read_slang, proc, opt_clean)
under the bench. Only ``eq_survivor`` failed. Its segment records were written
through part-selects with a variable base (``segment_tau[4 * write_segment[1:0]
+: 4]``), which Yosys writes as signed shifts that the simulator read
differently, so the training start states were recorded wrongly. Writing one
record per bank slot under its own select removed the difference, and the bench
passes on both forms.

Scores
------

.. list-table::
   :header-rows: 1

   * - Run
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
     - Change that followed
   * - after the survivor fix
     - 24
     - 19
     - noisy run, peak-rate run, resets while streaming
   * - with the noisy and peak-rate runs
     - 25
     - 19
     - packets whose survivor paths never merge
   * - with those packets
     - 26
     - 19
     - proofs of the five survivors
   * - with the length extension and the ``long_packet`` run, on the RTL
       with the extension and the one-symbol-a-cycle back end
     - 27
     - 19
     - none

The noisy run catches a training read that is never enabled, and the packets
on a target with equal first and last taps catch a training start state with
one bit stuck, since their survivor paths form a permutation and never merge.

Survivors
---------

A second run with the same draw on the RTL and bench of the last row but one
gave the same scores and named the five survivors exactly:

.. list-table::
   :header-rows: 1
   :widths: 8 22 45 25

   * - Mutant
     - Place
     - Change
     - Outcome
   * - 3
     - ``eq_fir``, ``sum_last``
     - ``reset || context_load`` stuck at 0 as the condition of its clear
     - equivalent (proof A)
   * - 4
     - ``eq_sample_buffer``, ``hit_next``
     - ``fetch_word == read_pointer_next[9:2]`` stuck at 0
     - equivalent (proof B)
   * - 29
     - ``eq_sample_buffer``, ``hit_next``
     - ``fetch_lanes[1]`` stuck at 0 in the lane compare
     - equivalent (argument B, not drawn any more)
   * - 20
     - ``eq_traceback``, ``final_two``
     - bit 3 of ``train_next - oldest_segment`` stuck at 0
     - equivalent (proof C)
   * - 109
     - ``eq_acs``, ``search_valid``
     - ``reset || context_load`` stuck at 0 as the condition of its clear
     - equivalent (proof D)

None of them can change a port of the block, so no test at the ports can catch
them. An assertion on internal signals would, but the sign-off design check
rejects a bench that refers to anything below ``dut`` (item ``bench/inside``),
and the mutant runs use that same bench. The bench therefore stays at the
ports, and the survivors of the current draw (3, 4, 20 and 109) are answered by
formal proofs, run by ``make mutant-proofs``.

Proof setup
~~~~~~~~~~~

Each run puts the unit as written beside a copy that carries the mutant, drives
both from the same inputs and compares their ports. The copy is written at
build time from ``rtl/`` by a one-line textual change (``formal/mutants.py``),
which stops the run if its pattern does not match exactly once. The change
touches only what the mutant touches: the condition as seen by the one register
(3, 109), the one compare (4), or bit 3 of the subtraction where it enters the
``final_two`` compare (20).

* Yosys reads the RTL with ``read_slang`` and leaves the RTL's own assertions
  out. The SRAM macros are their behavioural models in ``tb/macros``, and the
  clock gates are the latch model of the ICG in ``tb/cells``.
* ``formalff -declockgate`` turns every gated clock into a clock enable on
  ``clk``. This is exact for the latch model, which is open while the clock is
  low, so a gated flop loads at an edge exactly when its enable was high in the
  cycle before. The pass must run before Yosys folds sync resets into flops,
  because it places such a reset ahead of the new enable and the flop would then
  clear while its clock is stopped. In a first setup with the other order, the
  traceback run showed exactly such a clear of ``release_read``.
* Both copies start from the same arbitrary state, since registers without reset
  keep their power-up value, and reset is asserted in the first cycle. The
  other inputs are free unless the assumptions below say otherwise. Ports are
  compared from the second cycle on, after the first reset edge.
* The proofs are k-induction in SymbiYosys (``smtbmc`` with yices). A generator
  (``formal/relate.py``) asserts every register of the copy equal to its twin in
  every cycle, except the few that the mutant may change, and those carry their
  own invariants in the wrapper (``formal/*.sv``). All of them are assertions
  of the same run, so each is proved together with the ports.
* Every proof has a control: the same wrapper and start, without the
  invariants and the register equalities, on a mutant of the same line that
  changes behaviour. The target requires that the control ends with a
  counterexample on a port assertion.

Results
~~~~~~~

``make mutant-proofs`` from an empty ``build/formal``, two runs at a time:

.. list-table::
   :header-rows: 1
   :widths: 7 27 14 6 7 7 20 12

   * - Mutant
     - Scope proved
     - Method
     - Depth
     - Time
     - Result
     - Control
     - Control result
   * - 3
     - ``eq_fir`` and ``eq_branch_metric`` connected as in the top, every
       output of the pair (``y_last`` is internal to it)
     - k-induction, smtbmc yices
     - 2
     - 149 s
     - pass
     - ``sum_last`` never loaded (its condition stuck at 1)
     - fail, ``bm_last`` in step 8 (abc pdr, 40 s)
   * - 4
     - ``eq_sample_buffer``, every output, with ``sample_i`` and ``sample_q``
       compared while ``sample_valid`` is 1
     - k-induction, smtbmc yices
     - 1
     - 1 s
     - pass
     - the word compare of ``hit_next`` stuck at 1
     - fail, ``read_next_valid`` in step 8 (abc pdr, 12 s)
   * - 20
     - ``eq_traceback``, every output
     - k-induction, smtbmc yices
     - 2
     - 15 s
     - pass
     - bit 2 instead of bit 3 stuck at 0
     - fail, ``back_go`` in step 20 (smtbmc yices, 180 s)
   * - 109
     - ``eq_acs``, every output
     - k-induction, smtbmc yices
     - 2
     - 10 s
     - pass
     - ``search_valid`` never loaded (its condition stuck at 1)
     - fail, ``word_best`` in step 5 (abc pdr, 8 s)

The four survivors are equivalent to the RTL within the scope and under the
assumptions of the table below, and the four controls fail as they must. As a
further check, outside the target, the proof runs with their invariants and
the control mutants in place of the survivors do not pass (4 and 20 end
undecided, 109 fails). The whole run took 4 minutes on four cores::

   OK       m3_control    expected FAIL got FAIL       40 s  abc pdr, port_bm_last differs in step 8
   OK       m4            expected PASS got PASS        1 s  smtbmc yices, k-induction depth 1
   OK       m4_control    expected FAIL got FAIL       12 s  abc pdr, port_read_next_valid differs in step 8
   OK       m20           expected PASS got PASS       15 s  smtbmc yices, k-induction depth 2
   OK       m3            expected PASS got PASS      149 s  smtbmc yices, k-induction depth 2
   OK       m109          expected PASS got PASS       10 s  smtbmc yices, k-induction depth 2
   OK       m109_control  expected FAIL got FAIL        8 s  abc pdr, port_word_best differs in step 5
   OK       m20_control   expected FAIL got FAIL      180 s  smtbmc yices, port_back_go differs in step 20
   mutant-proofs: 8 of 8 runs as expected

Assumptions
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Runs
     - Assumption
     - Reason
   * - all
     - reset asserted in the first cycle, the same start state in both copies
     - power-up, registers without reset
   * - 3
     - one reset and one front enable for both units
     - the top's copies of each are equal in every cycle
   * - 4, 109
     - ``scan_en`` held at 0
     - functional mode. With ``scan_en`` high every clock gate is open, and
       the RTL has no scan path, so that state has no meaning before scan
       insertion. With ``scan_en`` free neither induction closes, while 3 and
       20 are proved with it free
   * - 4
     - ``sample_write`` only while ``sample_room`` is 1
     - the ingress, and the buffer's own assertion ``write_when_full``
   * - 20
     - ``write_segment`` and ``segment_last`` are modelled: both cleared by
       reset, and a segment close raises the pointer by one and records the
       last flag in its slot, only while ``write_segment - oldest_segment`` is
       at most 3
     - the survivor memory, and its assertion ``write_behind_decode``
   * - 109
     - ``front_en`` low from a reset edge up to and including the cycle of the
       next context load, and ``step_valid`` low at every context load
     - the packet sequencer (argument D below)

The proofs of 4, 20 and 109 rest on these assumptions. For 109 they are
needed, since a front enable in the cycle after a reset edge passes the
mutant's ``search_valid`` to ``word_valid`` at once. Arguments B and C rely on
the room rules of the ingress and the survivor memory, and we did not search
for counterexamples at those units' ports without them. The next scope that
needs no assumption is the top, where the ingress, the survivor room rule and
the sequencer take part, with all three macros, and we did not attempt it. The
assumptions are checked in the bench runs by the RTL assertions named above
and, for 109, by the argument below, but no formal run proves them. Mutant 3
needs no assumption, but the FIR alone is not equal, because ``y_last`` differs
while ``y_valid`` is 0.

Arguments
~~~~~~~~~

**A. FIR last bit.** Under the mutant, an edge of the FIR control clock with
``reset`` or ``context_load`` high loads ``sum_last`` from ``product_last``
instead of clearing it. The same edge clears ``product_last`` and
``sum_valid``, so the next control edge loads 0 into ``sum_last`` in both
designs, and ``y_last`` differs for one interval beside a ``y_valid`` of 0. The
branch-metric unit takes ``y_valid & y_last``, so its outputs are equal. The
wrapper asserts exactly that: ``sum_last`` differs only with the product and sum
stages empty, and ``y_last`` only while ``y_valid`` is 0.

**B. Sample buffer read-ahead.** The mutant can only turn ``hit_next`` from 1 to
0, which makes the buffer fetch the word that it already holds. The two copies
then differ only in ``fetch_lanes``, the macro output register and the sample
register. With ``a`` and ``b`` the smaller and larger of the two counts and
``r = read_pointer[1:0]``, the wrapper asserts, from the second cycle:

* ``occupancy = write_pointer - read_pointer + write_pending``, with both
  ``occupancy`` and ``write_pointer - read_pointer`` at most 512;
* both counts at most 4;
* while ``fetch_word`` is the word of the read pointer, the lanes below ``b``
  are written, ``r < a`` or ``r >= b`` (so ``hit_current`` and ``read_taken``
  are equal), and each copy's macro output holds the stored lane for every lane
  from ``r`` up to its own count.

The run keeps one copy of the register file, read by both units, and asserts
that both write it alike (enable, address, mask and masked data) in every cycle.
From the same start contents two copies would then hold the same words, so the
shared copy is exact. With two mapped copies the run did not finish in 10
minutes.

The sample register takes the read lane through the reset term of its clock
gate, and with ``r >= b`` that lane may hold different stale data in the two
copies, which is why the sample is compared only while it is valid. That
register has no reset and falls under the rule of the specification (section
Clocking and reset) that such registers are written before they are read.
``sample_valid`` is cleared at that edge and is set again only by a read, which
reloads the sample. The later registers that may take the stale value during a
longer reset are of the same kind: the FIR copies, products and output are
reloaded at the edge that sets their own valid bit, the partial sums are
cleared by the context load that starts the next packet, and the LMS uses its
delayed FIR outputs only from the eighth step of a packet. This part of the
argument is outside the proof.

**C. Final-walk position.** The mutant clears bit 3 of ``train_position =
train_next - oldest_segment`` in the two-segment final-walk condition, so it
equals the design while ``train_position < 8``. The wrapper asserts, from the
second cycle, with positions taken from ``oldest_segment`` modulo 16:

* ``decode_position <= train_position <= write_count <= 4``;
* ``decode_position`` equals the releases still owed, the one in
  ``release_read`` and the active walk's own ``decode_release`` (1 or 2);
* a loaded training walk is never also held, its segment lies above
  ``decode_next``, at most at ``train_next`` and below ``write_segment``, and
  neither its segment nor the one before it ends a packet;
* a virtual (final) walk is a final job.

The job parameters and the decode stages have no reset, and the first reset
edge may load them from a start state in which the two copies take different
steps. They are therefore asserted equal only while in use: the parameters
while a walk is active (the start state only in a final walk, since a regular
walk leaves it as it was) and each stage while valid (its start state only for
a virtual step).

**D. Best-state search valid bit.** Under the mutant, an ACS control edge with
``reset`` or ``context_load`` high loads ``search_valid`` from ``step_valid``
instead of 0. At a context load ``step_valid`` is already 0: the sequencer
reaches LOAD only from IDLE, which it enters after a reset or when
``tail_done`` rises, after the packet's last word has left the ACS. After a
reset edge the mutant may hold a 1, but ``front_en`` stays 0 until the
sequencer has passed READ, CAPTURE and LOAD, because ``front_go`` is 0 outside
STREAM and DRAIN and the reset clears the enable copies and the state. The only
control edges before ``front_en`` rises are further reset edges and the context
load, where ``step_valid`` is 0, so ``search_valid`` is back at 0 first. These
two facts are the assumptions of run 109, and the wrapper asserts that
``step_valid`` stays 0 from a reset edge to the next context load and that
``search_valid`` differs only in that interval, with the design's at 0.

Length extension
----------------

The RTL with the length extension adds a pending-extension flag to the ingress.
A run with the old bench on an intermediate version of that RTL left one new
survivor in control logic, the enable of ``extension_valid`` inverted
(``beat_pop && head_tag != TAG_RESERVED``). With that enable the flag is never
set, so every extension is lost and a long packet opens with its low length
bits alone. No older case uses an extension. We applied the mutation by hand
to a copy of the current RTL and ran every run of the new bench there. The
nine older runs pass, and the three that carry extensions fail::

   sed -i 's/end else if (beat_pop \&\& head_tag != TAG_RESERVED) begin/end else if (!(beat_pop \&\& head_tag != TAG_RESERVED)) begin/' rtl/eq_ingress.sv
   Vmalaita_eq_tb +test=framing +period_ns=1.111
   BENCH FAIL LLR 827 is 15, expected 19 (test framing, cycle 2258)
   Vmalaita_eq_tb +test=lengths +period_ns=1.111
   BENCH FAIL LLR 1240 is 3, expected 11 (test lengths, cycle 4602)
   Vmalaita_eq_tb +test=long_packet +period_ns=1.111
   BENCH FAIL LLR 899 is -19, expected -27 (test long_packet, cycle 1290)

A lost reset of the same flag is not in the draw. The ``reset`` run now ends
with a reset while an extension is pending, and the packet after it is
followed by data that must be dropped. With the clear removed by hand from
``extension_valid`` the run fails, and it passes on the RTL as written::

   Vmalaita_eq_tb +test=reset +period_ns=1.111
   BENCH FAIL LLR 6885 is -19, expected -15 (test reset, cycle 10821)

The last row of the scores is the mutant run on the RTL with the extension and
the new bench, with every run passing before it::

   signoff run signoff/malaita_eq.toml --only design,mutants,coverage -j 3
   PASS  design       14 of 14 items passed, 5 s
   PASS  coverage     3 of 3 items passed, 36 s
   PASS  mutants      2 of 2 items passed, 235 s

That draw holds the same mutant as number 96, and ``long_packet`` catches it.
Its survivors are mutants 3, 4, 20 and 109 of the table above (20 now at line
225 of the traceback), so proofs A to D cover them. Mutant 29 is no longer
drawn.

The rate window of ``long_packet`` fails as intended on an intermediate RTL with
the extension whose back end still spent 71 cycles on 64 symbols::

   FIGURE peak_msps 811.9
   BENCH FAIL 811.9 Msym/s in the rate window, below 900.0 (test long_packet, cycle 4434)

and passes on the RTL that decides one symbol every enabled cycle, with
``FIGURE peak_msps 900.1``.
