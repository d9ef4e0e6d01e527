Third mutant record: the three survivors decided
=================================================

The three survivors of ``mutants_second`` were first searched for a test. None can be shown at
the ports, so each was decided by a proof or by exhaustive simulation instead. The RTL was not
changed. The mutated sources are copies of the RTL with the change made by exact text
replacement, written by ``tests/formal/make_mutants.py`` into ``tests/cases/mutants/``. The
script stops if a pattern no longer matches exactly once, and ``--check`` compares the copies
with the RTL of the day.

Lane 2 data for word 21 (oei_result_out.sv:79)
----------------------------------------------

The mutant gives word 21 the data of lane 0 when lane 2 writes the word while lanes 0 and 1 do
not. Result words are written only by contraction entries of ``oei_contract_rom.sv``, since
body entries never set the result flag. Decoded for three lanes, the ROM writes each word of a
class exactly once, and lane 2 writes only word 35, at pc 206 of (d|d). Word 21 comes from
lane 1 at pc 214. Neither the register port nor any order of work changes the schedule, so we
found no test and proved the mutant equal at the ports.

The proof has three parts, all tasks of ``tests/formal/mutants.sby``:

- ``schedule21`` takes ``oei_contract`` and ``oei_issue`` as they are, clocked through the
  lane clock gate as in ``oei_lanes`` (ICG model, ``multiclock on``), from any start state and
  with every other input free. It proves that lane 2 never writes word 21 alone, and that after
  a reset no commit of more than 21 values comes before a write of word 21.
- ``handshake`` proves on the same units, with ``rw_free`` from a model of the result port
  (cleared after a commit, set in reset and at any later edge), that result words are written
  and committed only while ``rw_free`` is high. Without this property an early result proof
  failed on a commit that came while the previous pair-block was still being sent.
- ``result21_bit0`` to ``result21_bit31`` run the result port against the mutant
  (``fmcombine``, both copies from zeros, reset at the first edge). The inputs are free but
  held to the three properties above, and every output must be equal in every step. The data
  path moves only whole 32-bit words, so each task checks the four ``rs_data`` bits of one bit
  position, which keeps the other 31 out of its cone, and the control outputs.

The result copies take each word's gate enable as a flip-flop enable on ``clk``. The ``gate``
task proves, with the ICG model and ``multiclock on``, that a word register behind
``oei_clock_gate`` equals one enabled by ``enable | test_enable`` for any inputs that change at
rising edges, so the result proofs run one step per cycle.

Reset term of word 26 (oei_result_out.sv:88)
--------------------------------------------

Without its reset term, word 26 keeps its value through a core reset, where the RTL loads the
data of lane 0. The word has no reset and goes out only in beat 6 of a (d|d) result, which
lane 0 writes at pc 221 of the contraction before every commit. ``schedule26`` proves that after
a reset no commit of more than 26 values comes before a write of word 26, and
``result26_bit0`` to ``result26_bit31`` prove the outputs equal under that property and
``handshake``. No test can show the mutant either.

What the proofs assume
----------------------

- ``job_la`` and ``job_lb`` name a legal class, ``la`` at most 2 and ``lb`` at most ``la``. The
  work input passes only legal groups (``group_legal`` in ``oei_work_in.sv``), and the
  sequencer resets ``la`` and ``lb`` to 0 and loads them only from an accepted group. This is
  not proved. Without it a (p|s) job with ``la`` and ``lb`` swapped commits 36 values after
  writing three.
- Every input of the proved units changes only at a rising edge of ``clk``, since each comes
  from a flip-flop on ``clk``. The core reset is high at the first rising edge. After that
  ``rst`` and ``scan_en`` are free, and a reset may last a single cycle.
- The result port takes ``rw_*`` only from ``oei_contract``, and it shares ``core_rst`` with the
  job control and the issue. Loader activity and offered packets only open the lane clock, so
  they enter as one free input of its enable.
- The schedule tasks start from any state, the result tasks from zeros, as ``signoff`` decides
  equivalence. A trial that left the result port's inputs free before its first reset failed
  for word 21: a lane 2 write of the word before the reset, sent as beat 5 at the reset edge,
  leaves ``rs_data`` different while ``rs_valid`` is low. The internal core reset comes from two
  synchronizer flip-flops, so after power-up it can start up to two edges late. The claim
  therefore holds from the first core reset on.
- The mutants are source edits behind a select input, not the edited Yosys cell that
  ``signoff`` draws. With the select at 0 the copy is the RTL text apart from the gate enables.

Reciprocal seed slope bit 10 (oei_seed_rom.sv:12)
-------------------------------------------------

The mutant clears bit 10 of every slope of the reciprocal table in pair setup, the only unit
with that table (``MISC_OPS`` 5'b10110). Pair setup forms ``p = alpha + beta`` from descriptor
fields, so ``p`` can be any FP32 value. The seed ``y0`` feeds only ``r0`` and ``y1``, and those
feed only ``r1`` and ``ip`` (``scalar_programs.py``). ``tests/recip/`` runs the RTL
``oei_fp_misc`` with both tables side by side in Verilator, followed by the four FMA steps of
the program on ``oei_fma``, for all 2^32 bit patterns of ``p``::

    range 00000000 to 55555555: 1431655766 inputs checked, 710872576 seeds differ, 0 reciprocals differ
    range 55555556 to aaaaaaab: 1431655766 inputs checked, 698605580 seeds differ, 0 reciprocals differ
    range aaaaaaac to ffffffff: 1431655764 inputs checked, 702709236 seeds differ, 0 reciprocals differ
    RECIP CHECK PASS

The seeds differ for 2,112,187,392 values of ``p``, and ``ip`` has the same bit pattern for all
4,294,967,296, so every output of pair setup is the same. The harness gave the seed and ``ip``
of the model (``scalar.recip_seed`` and ``fp32.fma``) bit for bit on 307 random values of
``p``. The run took 44 minutes at three jobs.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Task
     - Result
     - Run
   * - ``schedule21``
     - PASS
     - 1,396 s, PDR converged at frame 319
   * - ``schedule26``
     - PASS
     - 822 s, frame 274
   * - ``handshake``
     - PASS
     - 117 s
   * - ``gate``
     - PASS
     - under a second
   * - ``result21_bit0`` to ``_bit31``
     - 32 PASS
     - with the 32 tasks below, 109 s at two jobs, under a minute each
   * - ``result26_bit0`` to ``_bit31``
     - 32 PASS
     -
   * - ``tests/recip`` check
     - PASS
     - 2^32 inputs, 0 reciprocals differ

Before the split into bit positions, the result proofs ran on the ICG copies with
``multiclock on`` and all 128 data bits in one task. PDR proved the six control outputs in
minutes but had not decided ``rs_data`` after 30 minutes, and we stopped it. 22 of the 32
``result21`` bit tasks also passed on the ICG copies before the change to gate enables.

Each check was seen to fail on a bad input (``make -C tests/formal fail-check``, 53 s):

- ``wrong_schedule35`` asks about word 35, which lane 2 does write alone. PDR gives a trace of
  383 cycles through the bodies and the (d|d) contraction to the write.
- ``wrong_result21`` drops the assumptions of the result task, and fails at step 10 on an
  ``rs_data`` bit.
- ``wrong_gate`` leaves ``test_enable`` out of the flip-flop enable, and fails at step 1.
- The reciprocal check with slope bit 16 cleared instead of bit 10 (``make_mutants.py
  --slope-bit 16``) finds 21,757 reciprocals that differ in the binade from 1 to 2 and ends
  ``RECIP FAIL``.
- ``make prove`` fails, with the task named, when any task does not end in PASS, which we saw
  with ``wrong_gate`` added to its list.

The tasks were run from ``tests/formal`` with the file as committed, the schedule tasks one
at a time and the result tasks together::

    sby -f -d BUILD/final_schedule21 mutants.sby schedule21
    sby -f --prefix BUILD/proof -j 2 mutants.sby result21_bit0 ... result26_bit31 wrong_result21
    make -C tests/formal fail-check BUILD=...
    make -C tests/recip check BUILD=... JOBS=3

``make -C tests/formal prove`` runs the same tasks in one call. We checked its verdict on a
short list of tasks but did not run the whole list through it.

Bench cases of the request meetings
-----------------------------------

``doc/interface.rst`` (section Where requests meet) now names the run that checks each
outcome. New checks, inside the twelve runs:

- ``groups`` fills all 256 pair rows with random descriptors before the case writes its own,
  and right after the last GROUP writes random descriptors over that group's rows. The results
  must not change.
- ``backpressure`` holds ``rs_ready`` low from the second result beat until the work port has
  refused a waiting beat for 2,000 cycles, and reads BEATS_OUT while results flow (518 reads
  per run). Each read must lie between the beats seen before ``rp_req`` rose and those seen at
  ``rp_ack``, and never below the read before.
- ``regport`` also writes points that the case reads, with the values they hold, while the
  Boys unit works.
- ``reset_core`` raises a table read during the long core reset, which must be answered after
  the reset, with the right data and no abort.

Each was seen to fail on a bad input in a copy of the bench: random descriptors put before the
last GROUP give wrong results from result 75 of ``groups``, a baseline off by two puts every
BEATS_OUT read outside its window, a core reset left out lets the table read be answered at
once, and rows rewritten with one bit changed give wrong results in ``regport``. Probes in that
copy (not committed) showed that the runs reach the meetings of the table: descriptor writes
wait for a group 4,153 cycles in ``groups`` and 1,312 in ``mixed``, a GROUP waits for an earlier
GROUP or BLOCK 5,030 cycles in ``groups`` and for descriptors 4,671 in ``edges``, and pair and
charge writes wait for a read in ``mixed``, ``groups`` and ``workload``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``signoff run signoff/oei.toml``
     - ``mutants_second``
     - this record
   * - ``--only lock,design,bench``
     - 16 of 16, 1,577 us in 17.4 s
     - 16 of 16, 1,576 us in 8.0 s
   * - ``--only mutants``, all (bar 26 of 30)
     - 28 caught
     - 28 caught, 1,536 s at one job
   * - ``--only mutants``, control (bar 14 of 20)
     - 19 caught
     - 19 caught

The bench wall times were taken on a machine shared with other runs, so they compare only
roughly.

Not covered
-----------

- The legality of ``job_la`` and ``job_lb`` is assumed, not proved.
- Unreset cycles after power-up, before the first core reset, are outside the result proofs,
  and in them the word 21 mutant can change ``rs_data`` while ``rs_valid`` is low.
- ``signoff`` still counts the three mutants as survivors, since it cannot decide them within
  its time.
- The proofs and the reciprocal check do not run in CI. ``schedule21`` alone takes about half
  an hour and the reciprocal check 44 minutes at three jobs.
- The hold in ``backpressure`` starts while the work port already waits for a charge half, so
  the port took no beat during the hold. A hold while the port still has room is not run.
