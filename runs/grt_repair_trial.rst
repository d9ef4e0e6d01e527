Timing repair after global routing: trials on the designed tree
===============================================================

Why
---

Release 1.0 repaired timing after the clock tree only (``SKIP_INCREMENTAL_REPAIR = 1``) and
left the routed block's misses to two ECO rounds. Each round's route session read the block's
wires but ripped up every net in the router's first pass, as its log shows: track assignment of
657,866 vertical and 472,573 horizontal wires, and 14,619 violations after pass 0 on release
1.0's second round (``5_5_eco_route_1.log`` of runs/eco_sessions.rst). A round thus cost a whole
detailed route, 1:05 to 1:18 on 12 threads and about twice that on the 6 threads that the memory
goal allows (pass 0 took 47:55 there against 23:34, runs/route_memory.rst). With two such rounds
``make signoff`` would take about 9 hours, an estimate from those stage times. The flow now repairs setup
and hold with the global route's parasitics in ``flow/grt_finish.tcl`` (margins
``GRT_SETUP_MARGIN = 5`` and ``GRT_HOLD_MARGIN = 8`` ps in ``flow/config.mk``), routes once, and
runs an ECO round only where the routed block misses (``flow/eco.tcl``, ``ECO_SKIP_SETUP = 0``,
``ECO_SKIP_HOLD = 5`` ps).

What was run
------------

All on the designed tree's clock database of 520d326 (the flow's clock stage on the sixth pass's
placement, runs/clock_designed_trial.rst), in a scratch clone, at 8 threads.

1. The global-route stage of b0652ea (timing repair inside an incremental global route, after
   the slew repair). It stopped in ``repair_timing``::

       [INFO RSZ-0094] Found 39 endpoints with setup violations.
       [INFO RSZ-0099] Repairing 39 out of 39 (100.00%) violating endpoints...
       [ERROR EST-0104] inconsistent parasitics state

2. Two sessions of their own on that stage's input global route (5_1_grt.odb of 520d326), one
   with ``repair_timing -setup`` inside ``global_route -start_incremental`` and one in the stock
   order (``repair_timing`` outside, then ``detailed_placement`` inside an incremental route).
   Both repaired setup without EST-0104 (39 endpoints, 2 buffers); the second then repaired hold
   (278 endpoints, 16 hold buffers) to setup +7.03 ps and hold +6.99 ps. So the state that the
   slew repair's incremental route leaves behind, not the incremental route itself, set off
   EST-0104.

3. The global-route stage of 4c85428, which repairs timing first, in the stock order, and the
   slew after it. It completed in 23:21 (peak 5.2 GB)::

       grt: before the timing repair
       worst slack max -52.99
       worst slack min -7.38
       [INFO RSZ-0094] Found 54 endpoints with setup violations.
       [INFO RSZ-0040] Inserted 5 buffers.
       [INFO RSZ-0051] Resized 24 instances: 6 up, 0 up match, 0 down, 18 VT
       [INFO RSZ-0046] Found 278 endpoints with hold violations.
       [INFO RSZ-0032] Inserted 16 hold buffers.
       scan: 7 hold cells moved next to the scan inputs that they feed
       grt: slew and load violators 502 before the repair and 16 after
       grt: after the repairs
       worst slack max 11.51
       worst slack min 6.99
       tns max 0.00

   Pin access took 341 s and the global route 87 s of the stage.

4. The 16 violators left were the load pins of two nets: the Boys engine's AND4x1
   ``u_boys/u_engine/_11316_`` drove seven new load-group buffers over 36 by 29 um at 293.3 ps
   against 260, and the pair setup's AND5x1 ``u_pair_setup/u_engine/_08320_`` seven more at
   261 ps. Inside the incremental route the slew repair had judged the split nets before their
   branches had routes. 391bdc8 gives the slew repair a second pass while any violator is left.
   Run in a session of its own on the stage's output, that pass sized both drivers up and left
   no violator, with setup +11.51 ps and hold +6.99 ps unchanged::

       slew repair at the slow corner, round 1: 2 drivers over the limit, 2 upsized or buffered
       grt: slew and load violators after pass 1: 0

What was not run here
---------------------

The stage of 391bdc8 as a whole and the routes after it are part of the ``make signoff`` run of
runs/release_1_1.rst.
