ECO route trial on the fourth pass's routed block
=================================================

The fourth pass's ECO stage gave no routed block: its detailed route stopped with ``DRT-1231``
on the scan enable pin of a flop in the Boys unit, and a second detailed route in the same
session, after that flop had moved two sites, restarted from 58,538 violations and stayed at
about 8,002 (runs/signoff_fourth.rst). This trial ran ``make flow-eco`` with the ECO files of
commit 2b512af on that routed block (variant ``base`` of the fourth pass, flow of cc2a22e), at
12 threads, to see whether the stage now gives a routed block.

What changed in the stage (2b512af)
-----------------------------------

* The legalizer runs with every placed cell that the ECO did not add or resize locked, and the
  lock is taken off after it. Only new and resized cells move.
* The globally routed block is saved (``5_3_eco_grt.odb``) ahead of the detailed route. Should
  the router stop on a pin without access, the pin's cell is written to ``5_eco_blocked.txt``,
  and ``flow/eco_route.tcl`` starts again from the saved block in a new session, with the wires
  of every signal net of that cell taken off (and the cell moved two sites if the ECO had placed
  it), at most three times. The in-session retry and its cell nudge are gone.

What it gave
------------

The repairs were those of the fourth pass, since they start from the same block::

    eco: before, setup -101.2, hold -21.5
    [INFO RSZ-0051] Resized 13 instances: 1 up, 0 up match, 0 down, 12 VT
    slew repair at the slow corner, round 1: 128 drivers over the limit, 342 upsized or buffered
    slew repair at the slow corner: 1 drivers left over the limit
    [INFO RSZ-0032] Inserted 16 hold buffers.
    hold shift, round 1: 6 delay cells on the launch side
    hold shift, round 2: 1 delay cells on the launch side
    eco: 866 cells new, moved or resized; 2161 nets of their neighbours added
    eco: 3915 nets touched, 2160 of them unrouted

With the lock, 866 cells moved or changed against 1,023 on the fourth pass. The router still
stopped on the same pin::

    [INFO DRT-0164] Number of unique instances = 796.
    [ERROR DRT-1231] Pin u_boys/packet\[1\]\[12\]$_DFFE_PP_/SE does not have access point

That flop did not move, and the instances around it within 2 um and one row are the same cells
at the same places as before the ECO (read from both databases). The routed block of the
fourth pass had 780 unique instances and this one 796. The likely cause, inferred and not shown
in the router's data, is that the new and resized cells change how the router groups instances
for pin access, so that an untouched, routed pin loses the access point that its wire uses. On
that reading the remedy is to take that pin's wires off and route it again, which is what the
new session does.

The error came 40% into the first pass and stopped the session at the end of that pass, about
20 minutes after the router started. The new session then unrouted the flop's five nets::

    eco_route: 1 cells without pin access, 0 of them moved, 5 nets unrouted
    [INFO DRT-0199]   Number of violations = 24543.
    [INFO DRT-0199]   Number of violations = 5155.

It passed pin access and the first pass without ``DRT-1231``, and the second pass took the count
from 24,543 to 5,155 (the full route of the fourth pass went from 45,781 to 8,323 in its second
pass and on to 0). The trial was stopped in its third pass, after 50 minutes in the router at
45.5 GB, so that the clean run of this session could route; its routed block was not finished,
and its timing after routing was not read.

What it decided
---------------

The new-session route passes the pin that stopped every ECO of the fourth pass, and starts to
converge where the in-session retry stalled. The stage went into the clean run of this session
with two more changes (0596a86): the failed first session now goes on to the new-session route
(in the trial the stage stopped after the first session, because the run target passes the
error on, and the route was started by hand with ``make flow-eco-route``), and setup is repaired
with 10 ps of margin, since the repair had reached only +0.4 ps with the parasitics of the block
before the ECO.

Not done here: convergence to 0 violations, the timing and slew of the rerouted block, and
sign-off on it. The clean run's record holds those for its own block.
