Slew of wide nets and clock leaves: estimate against routed wires
===================================================================

The fifth pass signed off OPEN on electrical (one select line of the Boys engine at 339.5 ps at
SS against 320, one driver over its capacitance at FF) and clocks (four clock pins of
``u_sequencer/u_lanes/u_contract.rw_index`` at 61.2 ps at TT against 60), runs/signoff_fifth.rst.
A second ECO round mended both and moved them to other pins (runs/eco_second_round_trial.rst).
This record reads why, on the fifth pass's own databases, and gives the change of commit 014f010.

What was read
-------------

OpenSTA at SS (the platform's SS libraries and ``constraints/oei_func.sdc``, propagated clocks) on
three databases of the fifth pass:

- the globally routed block (``5_1_grt``) with placement parasitics, which is what the slew
  repairs before routing see;
- the routed block (``base``, ``6_final``) with its extracted SPEF;
- the ECO block (``eco``, ``6_final``) with its extracted SPEF.

For every net of more than 12 loads not driven by a buffer or a tie cell (1,219 nets), the worst
slew at its loads; and for every flop and macro clock pin, its slew on the block after the clock
stage (``4_cts``, placement parasitics) and on the ECO block. No other net or corner was read.

Wide nets
---------

Routed slew over the placement estimate, by unit (nets of more than 12 loads, logic drivers):

==================  =====  ==========  ============
unit                nets   mean ratio  worst ratio
==================  =====  ==========  ============
u_boys              309    1.18        2.28
u_pair_setup        215    1.14        1.84
u_sequencer         376    1.06        1.67
u_charge_front      140    1.11        1.55
u_result_out        137    1.06        1.26
==================  =====  ==========  ============

Eighteen nets were over 320 ps on the routed block, all select lines of the Boys engine
(``u_boys/u_engine``), with 18 to 32 loads each. The worst read 158.2 ps with placement
parasitics and 360.0 ps routed (``_05287_``, AND3x4, 32 loads); ``_08811_`` read 211.5 and
409.8 ps. The ECO of the fifth pass mended 17 of them: ten were split into groups of at most 8
loads within 30 um, each behind a buffer (nine had AND3x4 drivers, which have no larger size),
and eight had their drivers moved up a size. The one left open was one of the upsized ones:

===========================  =====  ============  =============  ======================
net                          loads  placement     routed         ECO block
===========================  =====  ============  =============  ======================
``u_boys/u_engine/_08843_``  18     234.6 AND3x2  325.4 AND3x2   339.5 AND3x4 (rerouted)
``u_boys/u_engine/_07577_``  18     219.1 AND2x2  349.9 AND2x2   258.8 AND2x4
``u_boys/u_engine/_05181_``  24     234.7 AND3x2  321.3 AND3x2   269.9 AND3x4
``u_boys/u_engine/_05390_``  22     221.0 INVx2   327.6 INVx2    256.4 INVx3
===========================  =====  ============  =============  ======================

(ps at SS, worst load.) ``_07577_`` rose again to 330.2 ps when the second ECO round rerouted it.
On these nets the slew at the far loads comes from the wire: a driver twice as strong took
``_08843_`` from 325.4 to 339.5 ps, since the rerouted wire was longer.

Clock leaves
------------

The routed slew of the clock pins at SS was 0.98 to 1.14 times the estimate after the clock
stage. The four ``rw_index`` pins read 65.6 ps after the clock stage, under the 68 ps bound of
the leaf split in ``flow/cts_finish.tcl``, and 73.6 ps at SS routed (61.2 ps at TT). With the
placement estimate of the fifth pass, 20 clock pins on 5 leaf nets were over 60 ps, and 14 on 3
nets were over 61 ps.

The change (014f010)
--------------------

- ``flow/slew_repair.tcl``: a driver over the slew target whose net has more than 12 loads spread
  over more than 30 um (half perimeter) has its loads split into groups of at most 8 within
  30 um, each behind a BUFx4f, instead of being moved up a size. The repair runs after the
  placement resize, after the clock stage, around global routing and in the ECO. Capacitance
  violators at every loaded corner now join the slow-corner slew violators.
- ``flow/cts_finish.tcl``: clock pins over 60 ps at SS with placement parasitics (68 ps before)
  get a leaf buffer of their own, since the routed slew was up to 1.14 times the estimate.

Trial at the placement resize
-----------------------------

The placement resize stage alone, on the fifth pass's global placement with the flow files of
014f010: 182 drivers over the target in the first round (as on the fifth pass), 1,007 cells
upsized or buffered (203 on the fifth pass), 26 drivers in the second round (43), and 122,570
cells after legalization (121,776). Two drivers were left over the target after legalization,
as on the fifth pass.

What was not taken
------------------

A split of every wide net whose worst load read over 200 ps at SS with placement parasitics,
whether or not it broke the target, so that 1.45 times the estimate stayed under 320 ps: on the
same stage it split 240 nets with 3,537 buffers (groups of 8 within 30 um), and 232 nets with
2,466 buffers at 210 ps with groups of 12 within 40 um. Nearly all of these nets sit in the
units whose routing is already the densest, and the routed ratio of up to 2.28 would have needed
a bound far lower still. The ECO, which reads the routed wires, is where these nets are judged.
