Far charges in the Boys unit
============================

A charge with T of about 4e8 or more gave zeros in every order of its packet. Past the table the
Boys program formed F_4 itself from ``C' v`` and four products by ``D = 1/(2T)``, and F_4 falls
below 2^-126 at T = 3.97e8, where the number rules flush it. The downward recursion then carried
the zero into F_3 to F_0, although F_0 is about 4e-5 there and every ``R_n`` of the packet is a
normal number. The model did the same, so the locked bench could not see it. A pair with p of
1e6 loses every charge beyond about 20 bohr this way.

Cause and fix
-------------

We kept every operation of the program and moved only exponents. ``point`` now gives the scale
exponent ``a = e - 1`` of T past the table, and the Boys engines scale a result by ``2^(j a)``
with j from a new 3-bit field of the program word (``rtl/oei_fp_engine.sv``, write-back). ``D``
is scaled by ``2^a``, one new FMA forms ``M = 2^-a 2T`` for the recursion, and the packet
operation of order n takes ``2^(n a)`` off again. In the table a is 0, so nothing changes there,
and past it only exponents change, so every result that had no value out of range is the same
bit for bit. The run stays at 132 cycles with 26 registers an engine, at 34 operations per
charge in place of 33.

An earlier draft scaled the weights and the recursion with ``ldexp`` operations (ten more per
charge). Its schedule grew to 155 cycles a run, against the 132 that the throughput figures rest
on, and the front end missed the deadlines of its weights, so it was dropped.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - before (3e86f25, RTL of c8fb60b)
     - after (e29b493)
   * - ``tests/model/test_far_charges.py`` (case far within 3e-5 of its scale, the charge at
       T = 5e8, ``R_n`` for T from 1e6 to 1e30)
     - 3 of 3 fail (error 1.0 of the scale; 0 for 2.490e-9)
     - 3 of 3 pass
   * - bench run ``+test=backpressure +seed=3 +case=far`` (``tests/bench/run.sh``)
     - BENCH FAIL, ``far result 0: got ... 00000000, expected ... 312b20ad``
     - BENCH PASS
   * - model results of the five locked cases
     - equal to the lock
     - equal to the lock, bit for bit
   * - sign-off lock, design, bench (``build/signoff/cm``)
     - 
     - 3 of 3, 14 of 14, 16 of 16 items
   * - ``FIGURE dd_cycles_per_charge``
     - 28.556
     - 28.556
   * - ``make unit`` (unit tests, pace model, ``scripts/pace_check.sh``)
     - pass, PACE PASS
     - pass, PACE PASS
   * - coverage, lines and branches
     - 99.683 % and 99.735 %
     - 99.687 % and 99.738 % (with the engine's unreachable overflow branch excluded)
   * - mutants, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20

The case far (``model/make_cases.py``, tests/cases/far) has three tight pairs (p of 1e5, 1e6 and
2e4) against one charge at T = 5e8 and 24 charges from 3 to 10,000 bohr, in classes (s|s),
(p|p), (d|d) and (d|s). The model meets the bound on it, with errors of 4.3e-7 of the term scale and 6.4e-7 of the
pair-block maximum. Its
bench run takes the place of ``+test=mixed +seed=3``, since sign-off allows 12 runs and the mixed
test does not use its seed.

Charges from T = 2^125 and charges whose T overflows
----------------------------------------------------

The first change scaled D, M and the packet operations, but still formed 2T and ``v^2`` (about
``1/(2T)``) unscaled. From T = 2^125, ``v^2`` fell below 2^-126 and was flushed, so D and every
order were zero again (T = 4.3e37 at p = 1e5 gave 0 for 8.49e-24). From T = 2^127, 2T was
infinite, the seed of its reciprocal square root was 0, and the Newton step formed inf x 0. That
canonical NaN reached every order and the sum of the whole pair-block, so one charge at
(1e19, 1e19, 1e19) beside ordinary ones, or one whose T overflowed even with q = 0, turned every
value of its block into 0x7FC00000.

We now let ``point`` give, past the table, ``M = 2T / 2^a`` itself (exact, in ``[4, 16)``) with
an even scale exponent a, and the program forms the reciprocal square root, its Newton step, D
and the recursion multiplier from M. Because a is even, the seed of M is exactly ``2^(a/2)``
times that of 2T, so every value is the earlier one times a power of two, and the first Horner
step takes ``2^(a/2)`` off ``C' v``. An IF_BIG copy keeps M apart from D, which is written again
with ``2^a / (2T)``, and in the table M is 2T as before. ``point(+inf)`` gives a = 254 and
M = 8, so ``2^-127 C' v`` is about 2^-121 and the Horner chain flushes it before V_4: a charge
whose T overflows gives R_n = 0 and adds nothing. The engine's scale codes are now ``2^(-a/2)``
and ``2^(-n a)`` for n = 1 to 4. The program takes 35 operations per charge, and the run stays at
132 cycles with 25 of the 26 registers of an engine in use.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - before (RTL of e29b493)
     - after (this change)
   * - ``tests/model/test_far_charges.py`` (case far, the charge at T = 5e8, ``R_n`` for T from
       1e6 to 3.4e38, overflowing T, the block with overflowing charges)
     - 4 of 5 fail: ``R_0`` off by 1.0 at T = 1e38, ``R_0`` = 0x7FC00000 at overflowing T, NaN
       in the case far (tag 030a)
     - 5 of 5 pass
   * - bench run ``+test=backpressure +seed=3 +case=far``
     - BENCH FAIL, ``far result 91: got ... 00000000, expected ... 19244079``
     - BENCH PASS (sign-off bench 16 of 16, design 14 of 14, lock 3 of 3)
   * - model results of the five locked cases
     - equal to the lock
     - equal to the lock, bit for bit
   * - ``tests/scalar/run_tests.py`` (charge test with seven charges from T = 2^125 to 1e45)
     - not run
     - pass, 906 packets, 0 mismatches
   * - ``FIGURE dd_cycles_per_charge``
     - 28.556
     - 28.556
   * - coverage, lines and branches
     - 99.687 % and 99.738 %
     - 99.688 % and 99.739 %
   * - mutants, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20, the same four survivors

The case far now also holds the first pair against single charges at T from 2^125 to 3.3e38 in
(s|s) and (d|d), and a pair of p = 1 against a block of ordinary charges with charges at
(1e19, 1e19, 1e19), (1e20, 1e20, 1e20) with q = 0, (7e18, 7e18, 7e18) and (-1e20, 2e19, 5e19) in
(s|s), (p|s) and (d|d). The model meets the bound on it with 6.4e-7 of the pair-block maximum.
The (d|d) values of the single far charges lie near 1e-33, below the scale of 1e-27 to which
the bound applies, so the case's error over the sum of term magnitudes reads 1.0 there.

Limits
------

Values with a scale below 1e-27 remain outside the accuracy bound, as section Accuracy of the
specification states. A charge whose T overflows contributes zero, where its true (s|s) term
is ``(2 pi / p) K_AB q F_0(T)`` with F_0(T) below 5e-20.
