Fourth pass: ECO and sign-off
=============================

The flow of this pass through routing is in runs/route_fourth.rst. This record covers the ECO
stage and the sign-off run on its result.

ECO stage
---------

The ECO stage repairs the routed block in a variant of its own (``flow/eco.tcl``). It ran three
times on the same routed block in the clone of runs/route_fourth.rst.

1. With ``repair_design`` after the setup repair (commit cc2a22e). Setup repair mended all 57
   endpoints (-101.2 ps to +0.4 ps, 13 cells resized). ``repair_design`` then stopped the stage::

       [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place15889/Y' and net 'net15888' ...

   ``repair_design`` was taken out; the slow-corner slew repair stays (b7585fc).
2. Without it (b7585fc). The slew repair found 128 drivers over the limit and upsized or
   buffered 342 times, the hold repair stopped with RSZ-0064 after 16 cells, and the hold shift
   put 7 delay cells on the launch side of rs_data paths (-14.4 ps the worst before). The
   detailed route of the 1,148 touched nets then stopped 7 minutes into its first pass::

       [ERROR DRT-1231] Pin u_boys/packet\[1\]\[12\]$_DFFE_PP_/SE does not have access point

   This is a flop of the Boys unit beside the cells that the slew repair had put in. A version
   that also rerouted the signal nets of every cell within 1 um of a changed one (12,780 more
   nets) and, on the error, the nets around that flop, stopped at the same pin twice (a85abca).
3. With the flop moved two sites along its row and legalized before the router runs again, and
   the neighbours' nets limited to the same row within 0.5 um (4fb70c6). The repairs took the
   same course as in run 2; 4,402 nets were touched and 2,647 unrouted. The router stopped on the
   same pin after 9 minutes, the flop moved (``it moved two sites, 4 cells moved, 17 nets
   unrouted``), and the second attempt passed that pin. It did not converge::

       [INFO DRT-0199]   Number of violations = 58538.
       [INFO DRT-0199]   Number of violations = 19254.
       [INFO DRT-0199]   Number of violations = 18100.
       [INFO DRT-0199]   Number of violations = 8705.
       [INFO DRT-0199]   Number of violations = 8101.
       [INFO DRT-0199]   Number of violations = 8012.
       ...
       [INFO DRT-0199]   Number of violations = 8002.

   The last passes left 3,265 shorts and 3,401 end-of-line keep-outs, on M2 to M6, and each pass
   changed almost nothing; the run was stopped after 17 passes, 90 minutes after the second attempt began. The ECO of the
   third pass had started from 12,432 violations and ended with one. Why the second attempt
   started from 58,538, as if much more than the 2,647 nets and the 17 around the flop had lost
   their wires, was not found: the router's state after a stopped attempt, and the incremental
   global route run between the attempts, are both candidates. Retrying the router inside one
   session is therefore not a fix, and the pin without access remains open: the next step is to
   keep the slew repair's new buffers off the rows of the flops that they feed, or to check pin
   access before the router starts.

Sign-off on the routed block without its ECO
--------------------------------------------

Since the ECO gave no routed block, the steps after the flow ran on variant ``base``: the routed
and finished block of runs/route_fourth.rst, in the same clone, with ``SIGNOFF_VARIANT=base``.
The rebuilt views were copied into the clone's ``handoff/`` between the views step and the
sign-off run, and committed from there.
