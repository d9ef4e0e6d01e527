Fourth trial clock tree
=======================

The tree of the second full pass (``route_second``) read, one corner per session with placement
parasitics (``make flow-clock-report``)::

    clk at SS: 15688 sinks (18 macro pins)
      flop       340.2 to   469.2 ps, median   405.1 ps
      macro      358.2 to   448.1 ps, median   438.1 ps
    CLOCK SS FAIL: insertion 469.2 ps (limit 350), skew 129.0 ps (limit 80)
    CLOCK TT FAIL: insertion 392.8 ps (limit 350), skew 122.3 ps (limit 80)
    CLOCK FF FAIL: insertion 354.5 ps (limit 350), skew 119.9 ps (limit 80)

With the macro pins back on leaves the skew at SS fell from 167 to 129 ps against the first pass.
A trial with ``-balance_levels`` (variant ``ctsA``) built the same tree, since this OpenROAD
ignores the flag (``CTS-0132 -balance_levels is obsolete``).

Cause
-----

The builder puts all 41 clock gates on one tree, whose root sits among the 36 small gates of
the result unit on the north side. The four large gates are sinks of that tree, so their clock
runs 264 um north and back south, and arrives after 211 to 215 ps at SS. The latest flop::

     64.8  clk_trunk_repeater_0/A (56,86)           131 um from the input buffer
    125.3  clkbuf_0_clk/A (110,164)                 132 um
    183.3  clkbuf_leaf_9_clk/A (131,134)
    214.4  u_pair_setup/u_clock_gate.u_icg/CLK (107,125)
    319.5  third level of the gated tree
    423.3  clkbuf_leaf_89_u_pair_setup/gated_clk/A (228,146)   188.7 um of leaf wire
    469.2  u_pair_setup/cw_data[240]$_DFFE_PP_/CLK

The builder balances the mean arrival of each tree (``CTS-0036 inserted 23 delay buffers``), but
the input buffer and trunk repeater of ``flow/cts_finish.tcl`` went in after it, and took about
50 ps off the register tree and the result gates. The mean arrivals at SS then ranged from 368 ps
(register tree) to 419 ps (result unit), and the earliest flop sits behind five delay buffers.

Trials
------

Each trial was built on copies of the placed database of the second pass, without timing repair
(``OEI_TRIAL_TREE=1``), and read with ``make flow-clock-report``.

- t1: each large gate is fed from the pin by a BUFx16f and a repeater half way, both marked as
  timing buffers so that the builder passes them. The gates then took the clock at about 98 ps,
  but the builder put 52 ps of delay ahead of all four feeds to match the register tree, which
  the repeaters added after the tree had sped up.
- t2: as t1, with the input buffer and one trunk repeater placed before the builder runs, so that
  it balances against the real trunk, and each large gate at the centre of its sinks' bounding
  box, where the builder puts the branch root. The mean of the sinks lay 67 um from it on the pair
  setup branch.
- t3: t2 with ``-clustering_unbalance_ratio 0.9``, since the pair setup leaves split 87 to 13 by
  position at the first level. It came out worse, and the cause was not found.

=============================  =================  =================  =================  =================
figure (ps)                    second pass        t1                 t2                 t3
=============================  =================  =================  =================  =================
insertion / skew at SS         469.2 / 129.0      451.8 / 146.0      420.1 / 107.9      433.1 / 120.9
insertion / skew at TT         392.8 / 122.3      369.3 / 122.1      357.4 / 104.3      370.3 / 117.8
insertion / skew at FF         354.5 / 119.9      327.9 / 110.7      327.4 / 104.6      341.1 / 121.5
flops at SS (median)           340 to 469 (405)   306 to 452 (394)   312 to 414 (361)   312 to 417 (365)
tree buffers                   1,074              1,074              1,070              1,067
=============================  =================  =================  =================  =================

The flow now builds t2 (``flow/cts_setup.tcl``, ``flow/cts_finish.tcl``). A macro pin is also no
longer hung on a net that drives clock gates.

What failed or went unchecked:

- t2 still misses both targets at every corner. The latest sinks are ``u_work_in/u_pair_mem0``
  at 420.1 ps on a register leaf with 98 um of wire, and ``cw_data[240]`` with its 189 um leaf
  wire. The lanes' gated tree is five levels deep.
- The macros are later than the flops in t2 (median 395.7 ps against 361.0 at SS), which makes
  hold harder at their inputs.
- t2 has not been through timing repair, routing or sign-off. Its slew on the new feed wires of
  110 to 137 um and its hold buffer count are unknown.
- It relies on two behaviours of this OpenROAD build: the builder skips a net that holds a
  timing buffer (``CTS-0105``), and it takes the last load connected to the port net as the
  first tree.

Tree of the flow with repair
----------------------------

A clean clone of 0466448 ran ``make signoff`` through global routing, with the netlist of
b39c309 and this tree, and was stopped at the start of detailed routing so that CI could run on
the machine alone. After timing repair the tree read, one corner per session with placement
parasitics::

    clk at SS: 15669 sinks (18 macro pins)
      flop       325.7 to   408.8 ps, median   373.2 ps
      macro      353.3 to   412.2 ps, median   403.4 ps
    CLOCK SS FAIL: insertion 412.2 ps (limit 350), skew 86.5 ps (limit 80)
    CLOCK TT PASS: insertion 339.0 ps (limit 350), skew 71.8 ps (limit 80)
    CLOCK FF PASS: insertion 306.0 ps (limit 350), skew 77.2 ps (limit 80)

========================  ===============  ===============
figure                    second pass      0466448
========================  ===============  ===============
insertion at SS (ps)      469.2            412.2
skew at SS (ps)           129.0            86.5
hold buffers at the tree  2,427            2,036
setup WNS after repair    +19.6 ps         +10.0 ps
hold WNS after repair     +4.0 ps          +4.3 ps
global route overflow     0                0
========================  ===============  ===============

The latest sinks are now macro clock pins (``u_scratch_mem[3]``, ``u_pair_mem0``), so the SS
targets are missed by 62 ps of insertion and 7 ps of skew. On the second pass the routed tree
read 8 ps less insertion and 17 ps more skew at SS than with placement parasitics, so the skew
target is not yet met at SS once routed either.
