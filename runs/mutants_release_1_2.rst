Mutants on release 1.2
======================

Release 1.2 gives the Boys unit a second scalar engine. ``u_engine1`` is an instance of
``oei_fp_engine`` like ``u_engine`` and issues engine 0's program word one cycle later, on the
odd charge slot. Sign-off's mutant check ran on the release 1.2 RTL with the locked top-level
testbench (out folder ``build/signoff/cov_mut``, coverage and mutants, the report's input hashes
equal to the committed RTL and bench). It passed both bars::

    all      93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent, 1 set aside)
    control  95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

The mutants check took 369 s. Coverage in the same run gave 99.681 % of lines (2,812 of 2,821)
and 99.734 % of branches (1,875 of 1,880), against release 1.1's 99.685 % (2,844 of 2,853) and
99.743 % (1,944 of 1,949). The uncovered points are the same nine lines and five branches in
``oei_fp_misc`` and ``oei_reg_core``. The figures are lower only because the regenerated program
ROMs have fewer lines and branches, and the locked bench leaves no way to reach those points, so
coverage stays below release 1.1's by 0.004 and 0.009 points. Three mutants survived:

.. list-table::
   :header-rows: 1
   :widths: 8 10 52 30

   * - Number
     - Draw
     - Change
     - Answer
   * - 8
     - all
     - ``oei_fp_engine.sv:186``, bit 2 of a constant inverted in ``stage_valid[i]``, in the
       logic of ``u_boys.u_engine1.active``
     - new unit test ``tests/scalar/tb_fp_engine.sv``
   * - 13
     - all
     - ``oei_result_out.sv:79``, bit 1 of a constant inverted in ``write_data[lane]``
     - SBY proofs of release 1.1, run again
   * - 108
     - control
     - ``oei_result_out.sv:88``, ``u_sequencer.u_lanes.u_contract.rst`` stuck at 0 in
       ``word_write[word] | rst`` (word 26)
     - SBY proofs of release 1.1, run again

The RTL was not changed for any of them.

Survivor 8: the last stage of engine 1
--------------------------------------

The engine's ``active`` is the OR of its six ``stage_valid`` bits, the operand stage and the
five FMA stages. In the mutated netlist (``mutants/mutated.v``) the term of stage 5 reads
``stage_valid[{select, 2'h1}]``, so with the mutant chosen it reads stage 1 instead. ``active``
then drops in any cycle where only the last stage holds an operation, which is the cycle of
``result_valid`` for an operation with no other issued in the five cycles after it.

Engine 1's stage k equals engine 0's stage k+1 in the same cycle, so engine 0's ``active``
covers stages 0 to 4 of engine 1 but never stage 5. The cycle in question comes once per run.
The last operation of the Boys program is at address 130, and engine 1 holds it alone in its
last stage 138 cycles after ``lk_start``. In that cycle the mutant raises ``lk_ready`` one cycle
early and removes engine 1 from ``busy``. Neither can be seen at the ports:

- The charge front end's program also ends at address 131, with an operation that sits in the
  front end's own last stage in that same cycle. The front end is therefore not idle and starts
  the next run one cycle later, exactly as with the real RTL.
- In a run with a current group, the packet of slot 5 is partly written, and ``busy`` stays
  high. In a run without one, the gated clock can stop one edge early with engine 1's last
  write-back pending. The write-back takes place unchanged at the next enabled edge, before
  engine 1 issues again, and in such a run the front end's last operation writes nothing into
  the Boys unit.

We checked this in the ``tb_charge`` scalar test with the change made in ``u_engine1`` alone and
a probe bound into ``oei_boys`` (neither committed). Engine 1 held an operation alone in its
last stage in 149 cycles, and engine 0 was active in none of them. ``lk_ready`` was high in
2,017 cycles against 1,868, yet all 151 ``lk_start`` pulses came in the same cycles and the 888
packets were the same. Unsent packets held ``busy`` in 148 of the 149 cycles. The other was in
the first run, which has no current group.

The new test takes ``oei_fp_engine`` alone with the Boys unit's parameters. The testbench keeps
its own list of operations in flight, each from the edge that issues it to its write-back six
cycles later, cleared by a reset. In every cycle it compares ``active`` with that list being
non-empty and ``result_valid`` with the retire cycle of its oldest entry, and at each write-back
the tag, slot, ``result_point`` and the FMA result (1.0 times a whole number). The stimulus has
40 isolated operations, 240 bursts of 1 to 24 operations with every gap from 0 to 9 cycles,
2,000 cycles of random issue at rates from 10 to 90 %, and 24 resets of 1 to 3 cycles in
mid-burst with issue dropped in reset and an operation in the first cycle after each.

``tests/scalar/run_tests.py --only engine`` runs it on the RTL and on a copy in
``build/scalar/engine_mutant`` whose stage 5 term reads ``stage_valid[i ^ ((i == 5) ? 4 : 0)]``.
The script stops if the term is not found exactly once. The default run includes it::

    PASS oei_fp_misc: 21450 vectors, mismatches 0, mismatches with a changed input 1
    PASS oei_fp_engine: 4101 operations in 6629 cycles, 216 cycles with only the last stage busy, 24 resets, mismatches 0, mismatches with a changed input 216
    PASS oei_pair_setup: 24 pairs in 11488 cycles, mismatches 0, mismatches with a changed input 12
    PASS oei_charge_front and oei_boys: 888 packets, 1490 table reads, mismatches 0, mismatches with a changed input 9

The 216 mismatches on the copy are exactly the 216 cycles with only the last stage busy, each
an ``active`` error. The same index change on the term of any other stage also fails (240, 116,
110, 105 and 107 mismatches for stages 0 to 4, copies not kept).

Survivors 13 and 108
--------------------

Both are release 1.1's survivors and are decided by the proofs of ``mutants_third``. Release 1.2
leaves ``oei_result_out``, ``oei_contract``, ``oei_issue``, their ROMs and the lane clock
enable as they were, and ``make_mutants.py --check`` found the mutant copies equal to the RTL of
the day. We ran the whole list again with ``make -C tests/formal prove fail-check`` (4 jobs):

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Task
     - Result
     - Release 1.2 run (release 1.1 in ``mutants_third``)
   * - ``schedule21``
     - PASS
     - 1,617 s, PDR proved at frame 305 (1,396 s, frame 319)
   * - ``schedule26``
     - PASS
     - 1,119 s, frame 240 (822 s, frame 274)
   * - ``handshake``
     - PASS
     - 158 s (117 s)
   * - ``gate``
     - PASS
     - 46 s
   * - ``result21_bit0`` to ``_bit31``
     - 32 PASS
     - 47 s to 107 s each
   * - ``result26_bit0`` to ``_bit31``
     - 32 PASS
     -

The make ended with these lines::

    PROOFS PASS: 68 tasks
    wrong_schedule35 fails as it must
    wrong_result21 fails as it must
    wrong_gate fails as it must

Each wrong task failed at the same step as in release 1.1 (383, 10 and 1). The whole call
took 28 minutes at 4 jobs on a machine shared with other runs, so the times compare only
roughly.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - ``signoff run signoff/oei.toml --only mutants``
     - release 1.1 (``mutants_third``)
     - release 1.2
   * - all (bar 26 of 30)
     - 28 caught
     - 28 caught
   * - control (bar 14 of 20)
     - 19 caught
     - 19 caught
   * - survivors
     - ``oei_result_out.sv:79``, ``oei_result_out.sv:88``, ``oei_seed_rom.sv:12``
     - ``oei_fp_engine.sv:186``, ``oei_result_out.sv:79``, ``oei_result_out.sv:88``

Not covered
-----------

- ``signoff`` still counts all three as survivors. Its testbench is locked, and the unit test
  and the proofs run outside it.
- That survivor 8 cannot be seen at the ports is argued from the two programs' last addresses
  and shown on the ``tb_charge`` workload, not proved. It may become visible if either program's
  length or engine 1's delay changes. The unit test depends on neither.
- The proofs do not run in CI. ``schedule21`` alone took 27 minutes.
- Sign-off was not run again after the new test, since the test is outside its bench.

After the packet output register
--------------------------------

The RTL change that registers the selected packet and the Boys gate's packet term (see
``runs/release_1_2_trial.rst``) moved sign-off's draw. The same call on the new RTL
(``build/signoff/cov_mut2``)::

    PASS  coverage     9 of 9 items passed, 51 s
    PASS  mutants      2 of 2 items passed, 388 s
    all      90 % (at least 85), 27 of 30 caught (2 others proved equivalent, 1 set aside)
    control  95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

Coverage is 99.683 % of lines (2,834 of 2,843) and 99.735 % of branches (1,883 of 1,888), with
the same uncovered points. Survivors 7 (engine 1's ``active``), 12 and 108 are the three above
under new numbers. Survivor 13 is new: ``!row_engine[1]`` stuck at 1 in ``oei_boys.sv:314``, so
``row0`` also takes the rows that engine 1 reads. It cannot be seen with the generated program,
whose engines read a row for every table operation (18 reads for 18 uses per engine and run):
engine 0 uses ``row0`` exactly three cycles after its own read, one cycle before engine 1's row
could land there. This is argued from the schedule and not yet answered by a test. A unit check
of the row registers against the last read of their own engine is listed as a miss.

After the far-charge fix
------------------------

The fix of ``runs/boys_far_charges.rst`` (e29b493) adds the engines' result scale and moves the
draw again. The call on the new RTL (``build/signoff/cm``, lock, design, bench, coverage and
mutants)::

    PASS  coverage     9 of 9 items passed, 45 s
    PASS  mutants      2 of 2 items passed, 434 s
    all      90 % (at least 85), 27 of 30 caught (2 others proved equivalent, 1 set aside)
    control  95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

The survivors are the same four under new line numbers (7, 12, 13 at ``oei_boys.sv:326`` and
108). Coverage was 99.618 % of lines and 99.686 % of branches, because the new overflow branch
of the scale cannot be reached by the program. With that branch excluded and its reason given
in ``signoff/oei.toml`` (``build/signoff/cov``), coverage is 99.687 % of lines (2,866 of 2,875)
and 99.738 % of branches (1,905 of 1,910), with release 1.1's nine lines and five branches
uncovered.

Survivor 13 now has a test. ``tb_charge`` checks that each engine's row register changes only
three cycles after a read of its own engine, and ``tests/scalar/run_tests.py --only charge``
runs it on the RTL and on a copy in ``build/scalar/boys_mutant`` whose engine 0 row register
loads on every read::

    PASS oei_charge_front and oei_boys: 888 packets, 1490 table reads, mismatches 0, mismatches with a changed input 9
    PASS row registers: engine 0's row register loading on engine 1's reads, mismatches 0, mismatches with a changed input 1416

``make proofs`` on e29b493, after the mutant copy of ``oei_fp_misc`` was regenerated from the
new RTL, ended with ``PROOFS PASS: 68 tasks``, the three wrong tasks failing as they must, and
``RECIP CHECK PASS``.
