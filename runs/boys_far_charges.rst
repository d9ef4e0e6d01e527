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

Limits
------

The method holds for T below 2^125 (about 4.3e37). From there on ``v^2``, about ``1/(2T)``, is
itself below 2^-126 before any scale applies, and the charge gives zeros. Scaling the seed of
the reciprocal square root as well would need ``point`` ahead of the seed and three more cycles
a run, which the 140-cycle run does not leave. Values with a scale below 1e-27 remain outside
the accuracy bound, as section Accuracy of the specification states.

The charge unit test (``tests/scalar/run_tests.py --only charge``) has no charge past T = 100,
so the scaled write-back is exercised at the top level by the case far and the bench, not by
the unit test.
