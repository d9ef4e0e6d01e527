Release history
===============

Release 1.0
-----------

Release 1.0 (commit 038ff38) passed the sign-off command on its final block but missed the
clock insertion delay (367.6 ps at SS) and skew (92.6 ps) targets and the lane pace check, and
``make signoff`` of it did not complete on a 48 GB machine (section Detailed router memory
below).

The block comes from the sixth pass, which ran the steps of ``make signoff`` from a clean
clone. These were the flow of commit 014f010 through routing, the first ECO round of 029eb29
and the second ECO round of 960cb18 (variant ``eco2``, 12 ps of hold margin on the first
round's own extracted parasitics), each routed to 0 violations (runs/route_sixth.rst).

The ECO rounds did not run straight through (runs/route_sixth.rst, runs/signoff_sixth.rst):

- The first round stopped at its placement check (two moved hold cells locked off the sites)
  and ran again from the same routed block after the fix of 029eb29.
- The first round's block alone signed off FAIL on one hold path at FF (-0.7 ps). We added the
  second round (960cb18), which ran from that block in the same clone.
- The second round's same-session route stopped on DRT-1231, and ``make flow-eco-route``
  finished it.

On ``eco2`` setup and hold meet at SS, TT and FF in both modes (setup +6.7 ps at SS, hold
+2.5 ps at FF on an input port path). No pin is over its slew or capacitance limit, clock pin
slew is 56.6 ps at TT against 60, and routing, DRC, LVS, rtl and the IR drop pass (1.74% on VDD
and 1.77% on VSS against 2.4%, an estimate). The flow's own reading of hold was 4 to 8 ps
lower than sign-off's on the sixth pass (runs/signoff_sixth.rst).

Release run and hand-off views
------------------------------

The release run on the same block
(``signoff run signoff/oei.toml --release -D variant=eco2``) passed with the record check
(20 of 20 figures). runs/release.rst holds it, with the worst setup and hold paths at SS and
FF.

The release run and the sign-off run ran in a clean clone at 6d3468f, whose flow and ECO stages
were continued twice, and ``make signoff`` was not repeated in one piece (runs/release.rst).
Its flow was started again from a clean checkout of a02f9f2 at the same thread counts. The
routed block and the first ECO round's block came out equal to the sixth pass's (DEF, netlist
and SPEF, runs/release.rst). The second ECO round matched up to its stop on the same pin
without access, where the repeat was stopped, and the rest of it, the sign-off run and the own
checks were not repeated.

At the release commit, the flow's files differ from those that each stage ran with only in
comments. The make files and hand-off scripts differ also in the ``make handoff`` target and
one SPEF per corner, with which the views were rebuilt and read back in the clone, unchanged.
The files that sign-off reads are unchanged apart from the wording of two own rows' reasons in
``signoff/pending``.

The hand-off views of this block were built by ``make signoff`` (GDS, LEF abstract, Liberty at
SS, TT and FF, netlists, SPEF at each corner, SDC), and the abstract and the three models are
committed in ``handoff/``. The abstract, the models and the GDS were read back beside the
platform with READBACK PASS, and the netlists and SDC copies were not read
(runs/handoff_readback.rst). The IR map at 1.25 times the workload's power reads 1.59% on VDD
and 1.62% on VSS against 3% (an estimate). The integration notes give the chip team this
block's pins, clocks, port timing, bumps, resets, register port, scan and views.

Release 1.1
-----------

``make signoff`` of commit 0acd6ea ran in one piece from a clean clone on a machine of this
project's kind (15 cores, 48,330 MB) in 3:41:19. It ran the flow, both ECO rounds, the hand-off
views, the sign-off run, every own check, both IR maps and both read-backs
(runs/release_1_1_final.rst). The RTL and the outline are release 1.0's.

Sign-off passes on the final block::

    SIGNOFF PASS oei: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The views that the run rebuilt are equal byte for byte to the committed ones. The release bars
then passed on the same block (``signoff run --release`` gives
``SIGNOFF PASS oei: 29 passed``, record 20 of 20). Every own check passes except the lane pace
check (R7, with 301 missed body starts and 16,401 lane wait cycles in the workload), which
stands in ``signoff/pending``, so ``make signoff`` ends with that one step failed.

The clock tree is built by design (Bengbu-OEI specification, section Clock tree, and findings
C1 to C14 of the Bengbu-OEI design review). It has a trunk and two H levels to taps, two-stage
local trees placed by clustering, and cloned clock gates and macro leaves, with every sink
seven cells from the pin. Routed, it meets both clock targets at every corner, with 14.0 mW of
clock power at TT. Against release 1.0:

=========================  ==============  =========================  =========================
figure                     limit           release 1.0 (038ff38)      release 1.1 (0acd6ea)
=========================  ==============  =========================  =========================
insertion, SS / TT / FF    350 ps          367.6 / 305.7 / 275.7 ps   332.9 / 271.3 / 240.4 ps
skew, SS / TT / FF         80 ps           92.6 / 93.2 / 95.3 ps      49.7 / 43.0 / 40.8 ps
setup at SS (func)         0 ps            +6.7 ps                    +13.4 ps
hold at FF (func)          0 ps            +2.5 ps                    +12.0 ps
clock pin slew at TT       60 ps           56.6 ps                    26.7 ps
IR drop at 1.25 times      3%              1.59% VDD, 1.62% VSS       1.57% VDD, 1.61% VSS
=========================  ==============  =========================  =========================

The flow repairs timing after global routing and routes once, and an ECO round runs only where
the routed block misses. Every detailed route left more than 28 GB free (peaks 20.7, 19.4 and
19.4 GB at 12, 6 and 6 threads).

The hand-off views were read back beside the platform (READBACK PASS), and the final netlist and
SDC copies in OpenSTA (NETLIST READBACK PASS, functional mode within 0.55 ps of sign-off).
Every database of the run equals that of the earlier one-piece run of ae3bd94
(runs/release_1_1.rst). The commits after 0acd6ea change only the README, doc/ and runs/ other
than runs/signoff.csv, none of which the flow, the sign-off run or the own checks read.

Detailed router memory
----------------------

``make signoff`` of release 1.0 did not complete on a machine of this project's kind (15 cores,
48,330 MB, no swap), run from a clean clone of 038ff38. The base detailed route reached 0
violations (47,604 after pass 0, as on the sixth pass) in 2:03:09 with
``Peak memory: 48733972KB``, 740 MB short of the machine.

The first ECO round's session (flow/eco.tcl, 12 threads) was then killed by the kernel for want
of memory in pass 0 of its detailed route, after ``Completing 50% with 8254 violations``. Its
memory line read 46,639.54 MB at 30% of pass 0, against 24,766 MB at 10%.
``make flow-eco-route`` stopped with ``eco: no routed block and no new pin without access``,
so the ECO blocks, the views, the sign-off run and every own check after them failed for want
of a database. The ECO stage reported the killed router as a missing pin-access case.

The ECO stage now routes in a new session with jemalloc and reroutes nets cut on their own
pins. Both ECO rounds of release 1.0's block then routed in one session each (no DRT-1231),
with peaks of 41,019 and 41,129 MB, which leave 7.2 to 7.3 GB of the machine, short of the
8 GiB goal. The router's batch sets most of the peak. On 6 threads the ECO's route session
peaked at 39.7 GB in pass 0 (8.6 GB left), so the ECO routes are now pinned to 6 threads at
twice the route time (runs/route_memory.rst, runs/eco_sessions.rst). A complete route at that
count has not been run on release 1.0's block.

The designed tree's base route then peaked at 21.2 GB on 12 threads and its first ECO route at
19.4 GB in pass 0 on 6 threads (runs/release_1_1.rst).

Clones and the lock check
-------------------------

In the clones of both releases the ``lock`` check had no reference copy of the locked limits to
compare with and was not applicable. In the working checkout ``signoff run --only lock``
passes (2 of 2 items), and CI runs it (runs/release.rst, runs/release_1_1_final.rst).
