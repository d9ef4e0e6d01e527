CI on the grid of the fourth pass
=================================

``.ci/run`` ran from a clean clone of commit 1a858d0 with an empty HOME, while a full
``make signoff`` ran beside it on the same machine (its synthesis and placement on 8 threads).
It passed in 1,248 seconds (20 minutes 48 seconds), against 1,088 seconds on an idle machine
for 1c478a6 (``ci_s4.rst``) and the aim of 20 minutes::

    CONSTRAINT CHECK PASS: oei_func.sdc
    CONSTRAINT CHECK PASS: oei_shift.sdc
    CONSTRAINT CHECK PASS: oei_flow.sdc
    PASS  placement    2 of 2 items passed, 13 s
    PASS  constrained  19 of 19 items passed, 90 s
    PASS  exceptions   3 of 3 items passed, 90 s
    PASS  sdc          23 of 23 items passed, 90 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  bench        16 of 16 items passed, 32 s
    PASS  coverage     9 of 9 items passed, 34 s
    PASS  mutants      2 of 2 items passed, 321 s
    CI rc=0 seconds=1248

The floorplan check on the placed database passed (``FLOORPLAN CHECK PASS``), with 16 chains
of 984 or 985 flops and an SLVT share of 23.0%.

The commit carries the new power grid and the flow SDC's slew target of 260 ps, which the
constraint check of ``oei_flow.sdc`` read. The 48 seconds over the aim were not measured on an
idle machine, so how much of them the loaded machine caused is not known.
