Far charges of pairs with p below 1
===================================

A pair with p below 1 dropped a charge whose ``|P - C|^2`` passed the FP32 range while
``T = p |P - C|^2`` was still finite. The front end formed the sum of the squares unscaled and
multiplied by p last, so the sum rounded to +inf, T was +inf, and the charge added zero as a
charge whose T overflows does. With p = 0.01 at the origin and one charge at
(1.0801e19, 1.0801e19, -1.0801e19) (``|P - C|^2`` = 3.5e38, T = 3.5e36), (s|s) gave 0x00000000
for 2.976e-16. The Boys unit's far-charge change does not reach this step.

Cause and fix
-------------

The group-ahead context of the front end now holds, besides P and p, the words of a scale
``s = 2^-m``, ``m = (128 - e) >> 1`` for a biased exponent e of p from 1 to 126 and 0 otherwise
(``rtl/oei_charge_front.sv``). They are formed when the job is taken, from exponent fields
alone:

* ``s P.x``, ``s P.y`` and ``s P.z``, flushed to zero below 2^-126,
* ``p / s^2``, which lies in [1, 4),
* s itself, which takes the place of the constant 1 in the three distance operations.

The program keeps its 16 operations per charge (``model/scalar_programs.py``,
``front_ahead_program``), and only the front-end ROM changes. The sum of the scaled squares is
at most T, so it stays finite while T does. Each step is the earlier one times a power of two,
so T rounds as before unless a scaled word falls below 2^-126, and for p of 1 or more nothing
changes.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - before (RTL and model of 271dae9)
     - after (20fca8b, tests of 60ced92)
   * - ``tests/model/test_far_charges.py`` (8 tests: p = 1e-3 to 0.5 at T = 3e36 to 3.3e38, T bit
       for bit against the unscaled form for 46 values of p, two pairs end to end, case far)
     - 3 of 8 fail: T = +inf at p = 1e-3 and T = 3e36, ``0.0 against 2.976e-16``, case far 1.0
       of its scale
     - 8 of 8 pass
   * - bench run of case far (pairs 14 to 17: p = 0.01, 0.1, 1e-3, 0.5)
     - bench 15 of 16, ``far result 151: got ... 00000000, expected ... 25ab94d6``
     - bench 16 of 16, design 14 of 14, lock 3 of 3
   * - charge unit test, ``T scale for p below 1`` (15 jobs, 900 packets)
     - FAIL, 308 mismatches, exactly the charges past the range of ``|P - C|^2`` with T finite
     - PASS, 0 mismatches; the existing 906 packets unchanged
   * - five locked cases regenerated from the model
     - equal to the lock
     - equal to the lock, bit for bit
   * - ``make unit``
     - pass
     - pass, 23.16 cycles per charge, ``dd_cycles_per_charge`` 28.556, PACE PASS
   * - coverage, lines and branches (``signoff run --only coverage,mutants``)
     - 99.688 % and 99.739 %
     - 99.688 % (2,880 of 2,889) and 99.740 % (1,915 of 1,920), the same 9 lines and 5
       branches uncovered
   * - mutants, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20, the same four survivors

The two pairs end to end give (s|s) = 2.97646e-16 for p = 0.01 (0x25ab94d6) and 9.33758e-18
for p = 0.1 against one charge at T = 3.5e37. The second agrees with the double-precision
reference, which includes K_AB, at 9.338e-18. The new blocks of case far lie within 4.9e-7 of
their scale.

Weaknesses and what was not checked
-----------------------------------

* A flushed scaled word changed T in 6 of the unit test's charges (p with biased exponent 1 or
  2, T below about 1.5e-38), and every packet was still equal. A random search over 240,000
  adversarial charges found T changed by up to two units in its last place near T = 1e-30, and
  T = 5.4e-38 flushed to 0. No test builds a large T moved by a flushed square, so a fault in
  that part of the scale logic would probably pass the unit test.
* The unit test has no job with p zero or subnormal, and none with p of 1 or more against far
  charges apart from the pair of p = 1 at the origin.
* Accuracy for very small p fails for a cause older than this change. ``G_n = m2p^n / c_n`` is
  formed alone and flushes below 2^-126, so for p below about 1.6e-10 R_4 is 0 while its true
  value is a normal number, below about 1e-14 R_3 too, and at 1e-20 R_2. No test covers it,
  since it would fail. Such exponents lie far below those of any basis set.
* The gate-level runs and the layout of this RTL come from release 1.2's ``make signoff``, not
  from this record.
