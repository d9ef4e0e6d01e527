CI on the third pass
====================

``.ci/run`` ran from a clean clone of commit 1c478a6 with an empty HOME, on an otherwise idle
machine. It passed in 1,088 seconds (18 minutes 8 seconds), against 22 minutes 50 seconds on
cb4f495 (``ci_s3.rst``) and the aim of 20 minutes::

    FLOORPLAN CHECK PASS
    PASS  placement    2 of 2 items passed, 12 s
    PASS  constrained  19 of 19 items passed, 88 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  bench        16 of 16 items passed, 30 s
    PASS  coverage     9 of 9 items passed, 32 s
    PASS  mutants      2 of 2 items passed, 309 s
    CI rc=0 seconds=1088

The flow through global placement now cuts the scan chains after the timing-driven placement,
so the placer no longer carries the scan nets, and that placement took 6 minutes (359 s of
``global_placement``) against 11 on cb4f495. This clone is also the first run of the scan stitch
with a buffer on every scan output; the floorplan check found 16 chains of 984 or 985 flops and
an SLVT share of 23.3% on the placed database.

What went unchecked: the run measured one clone on an idle machine; CI time on a loaded machine
was not measured.
