Second ECO round trial on the fifth pass's ECO block
====================================================

The fifth pass's ECO block signed off OPEN on two items (runs/signoff_fifth.rst): one select line
of the Boys engine over the slew limit at SS, one driver over its capacitance at FF, and four
clock pins at 61.2 ps against 60 at TT. Commit fca16bc added a second round of the ECO stage to
``make signoff`` (variant ``eco2`` from ``eco``, with ``eco``'s own extracted parasitics), a step
that upsizes a clock leaf driver whose pins exceed 68 ps at SS, and capacitance violators at every
loaded corner in the slew repair. This trial ran that round, ``make flow-eco ECO_FROM=eco
ECO_VARIANT=eco2``, in the clean clone of the fifth pass with the flow files of fca16bc.

What the round did
------------------

::

    eco: before, setup 5.8, hold 0.1
    [INFO RSZ-0094] Found 6 endpoints with setup violations.
    [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT
    slew repair at the slow corner, round 1: 6 drivers over the limit, 22 upsized or buffered
    slew repair at the slow corner: 0 drivers left over the limit
    eco: clock driver clkbuf_leaf_42_u_sequencer\/u_lanes\/gated_clk BUFx16f_ASAP7_75t_SL to BUFx24_ASAP7_75t_SL
    eco: clock driver clkbuf_leaf_164_u_sequencer\/u_lanes\/gated_clk BUFx16f_ASAP7_75t_SL to BUFx24_ASAP7_75t_SL
    [INFO RSZ-0032] Inserted 16 hold buffers.
    eco: 74 cells new, moved or resized; 275 nets of their neighbours added
    eco: 425 nets touched, 274 of them unrouted
    [INFO DRT-0199]   Number of violations = 4217.
    [INFO DRT-0199]   Number of violations = 855.
    [INFO DRT-0199]   Number of violations = 596.
    [INFO DRT-0199]   Number of violations = 92.
    [INFO DRT-0199]   Number of violations = 21.
    [INFO DRT-0199]   Number of violations = 0.

The router converged to 0 violations, and the finish stage wrote the block as variant ``eco2``.

What it gave
------------

The block was read with STA and its flow SPEF (one corner a session; the same reading had matched
sign-off's slew and clock pin slew figures on the ECO block to 0.1 ps) and with
``scripts/clock_report.tcl``:

- Slew: the select line of the first round (``u_boys/u_engine/_08843_``) is mended, and the
  driver at FF is under its capacitance, but another select line of the same unit,
  ``u_boys/u_engine/_07577_`` (an AND2x4 driving 18 loads over 47 x 35 um), now reaches
  330.2 ps at SS on 5 pins. The round did not touch that net's driver; it was under the
  repair's 260 ps target before the round, as the round read it, and its reroute made it slower.
- Clock pin slew: the four pins of ``u_contract.rw_index`` went from 61.2 to 67.3 ps at TT
  (75.2 ps at SS, 64.0 ps at FF). The round upsized two leaf drivers of the lanes' gated clock
  and rerouted their nets; the leaf wires were not measured.
- Timing by the same STA: setup +10.0 ps at SS, hold +13.3 ps at SS and +10.7 ps at TT; hold at
  FF read -11.5 ps, the same figure that this STA gave for the first round's block, where
  sign-off read +0.09 ps.
- Clock insertion and skew unchanged: 366.1 ps and 106.3 ps at SS.

Sign-off was not run on ``eco2``, since both open items would stay open under other pins.

What it decided
---------------

A second round that repairs by the figures of the block before it, and then reroutes, moves the
marginal nets rather than closing them: the Boys engine's select lines of 18 loads across about
50 um sit near 320 ps at SS, and each reroute pushes some of them over. The cause lies before
routing: these lines get a larger driver rather than load groups, since the slew repair buffers
only a driver that has no larger size. The fix to try next is to split every net of more than
12 loads spread over more than 30 um into load groups before routing, and to give the four
``rw_index`` clock pins their own leaf buffer in the tree step. Commit fca16bc's second round is
taken out of ``make signoff`` again, so that it runs as the fifth pass ran.
