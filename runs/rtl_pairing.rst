RTL check and array registers
=============================

The ``rtl`` check of sign-off compares the final netlist with the RTL, register by register. On
the floorplan database of the second full pass it failed::

    fail registers: 4611 of 15752 registers' next states differ from the RTL: u_result_out.write_index[0], ...
    note: 320 registers of the RTL have no partner: u_result_out.write_index[2][4], ...
    note: 228 registers of the final netlist have no partner: u_boys._17438_, u_boys._17439_, u_boys.out_slot[0], ...

Of the 4,611 points, 4,610 were unmatched, which means that they differ only through registers
without a partner. One point, ``u_result_out.write_index[0]``, was reported as differing. The
``equiv`` check against the synthesized netlist passed.

Cause
-----

The check reads the RTL with plain memory mapping, so every unpacked array becomes one register
per word, named after the word (``write_index[2][4]``). Synthesis ran the full memory pass first.
It merged the words of arrays that are written together into one wide word, padded arrays to a
power of two and copied address flops into read ports. The flops then had other names, or none:

===========================================  =====================================  =================================
RTL                                          synthesized netlist                    registers without a partner
===========================================  =====================================  =================================
``write_index``, 3 words of 6 bits           one word of 18 bits                    12 of the RTL
``rows_q1`` of each FMA, 3 words of 48 bits  one word of 142 bits                   207 on each side (lane FMAs)
``point`` of the Boys unit, 6 words          8 words                                16 of the netlist (words 6 and 7)
``out_slot`` of the Boys unit                ``out_slot`` and copies (``_17438_``)  5 of the netlist, 3 of the RTL
===========================================  =====================================  =================================

The flops ``u_boys._17438_`` to ``_17440_`` take the same D inputs as ``out_slot[0]`` to ``[2]``.
Every register that reads one of these arrays, directly or through the pipeline, was left open,
which gave the 4,610 unmatched points. The point that differed was a pairing of the widened
``write_index[0]``, not a fault. Its flops take ``rw_index[5:0]`` as the RTL does, and it is
proved equal once the names match. The other 98 registers of the RTL without a partner are
removed or merged by synthesis, such as the lane copies of ``s0_parity`` and the point stages of
the pair setup engine, which is built without the point operation. Once the arrays matched, the
check no longer listed 41 of them. The other 57 (``s1_point_fixed``, ``s2_point_magnitude`` and
``s2_point_negative`` of that engine) are still listed in ``points.txt``, but every point that
they reach is proved.

Fix
---

``flow/synth_arrays.tcl`` maps every RTL array to flops in the canonicalize step of synthesis,
before the memory pass runs (``SYNTH_CANONICALIZE_TCL``). Only the case ROMs are left as
memories, so ``SYNTH_MEMORY_MAX_BITS`` must still admit the 2048 x 112 contract ROM. The RTL is
unchanged.

Before and after
----------------

Both columns are the ``rtl`` check on the floorplan database of the same commit, before scan is
stitched.

==========================================  ================  ================
figure                                      before            after
==========================================  ================  ================
register points proved                      11,141 of 15,752  16,102 of 16,102
points unmatched                            4,610             0
points differing                            1                 0
registers of the RTL without a partner      320               57
registers of the netlist without a partner  228               0
check time                                  326 s             188 s
flops after synthesis                       15,773            15,754
cells after synthesis                       128,747           127,831
cell area after synthesis (um2)             25,420            25,446
==========================================  ================  ================

On the floorplan database ``equiv`` and ``size`` pass with the new netlist, and ``structure``
fails in the same three items as before (open scan inputs and outputs), since scan is stitched
after global placement. On the placed database with scan stitched, ``rtl`` passes as well
(16,102 of 16,102 register points proved, 315 s), and so does ``equiv``.

Not checked
-----------

With the new netlist the flow was run through global placement. Scan was stitched into 16 chains
of 984 or 985 flops, and the floorplan and constraint checks of CI and the early sign-off run
passed. The clock tree, routing and timing after placement were not run, and the ``rtl`` check
was not run on a routed database.
