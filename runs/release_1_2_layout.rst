Layout of release 1.2 (e29b493)
===============================

``make signoff`` ran from a clean clone of e29b493 with the lock copy beside it, on an otherwise
idle machine at first (the CI run and the SBY proofs shared it during synthesis and placement).
The flow reached the routed and extracted block in 3:17 and then stopped in the first ECO
round, so no sign-off step had a block to judge. Every later step of the make failed for that
reason.

Flow, variant ``base``
----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Stage
     - release 1.2 (e29b493)
     - first trial (cb654aa with the tree fixes of 47939e8)
   * - synthesis
     - 158,753 cells, 29,223 um2, 11:15
     - 159,674 cells
   * - placement
     - 64% (30,751 um2 of cells), 29:59 for global and detailed placement with resizing
     - 64%
   * - clock tree, leaves at SS
     - 322.3 to 377.2 ps, median 345.0 ps (window 345 +- 40 ps), 35:20
     - 327.1 to 384.1 ps
   * - global route, after the repairs
     - no overflow, 36.58% used; setup +10.8 ps, hold -0.5 ps, 46 slew and load violators
       (1,524 before the repair); 46:42
     - no overflow, 36.8%; setup -74.5 ps, hold -56.8 ps, 108 violators
   * - detailed route
     - 0 violations after 9 passes, 50:27, peak 24,371 MB on 12 threads
     - 0 violations after 7 passes, 35:26, peak 24,026 MB
   * - final report (routed, extracted)
     - setup +9.3 ps (0 violations), hold -2.2 ps (15 violations, the coefficient memory's
       address from ``u_reg_port.u_host.core_addr``), 1,724 slew violations against the flow's
       260 ps target, worst 492.6 ps at ``slew_buffer_143/A``; 66% with fill
     - setup -85.5 ps, hold -20.5 ps (48), 1,977 slew violations

Registering the selected packet and the Boys gate's packet term (c8fb60b) removed both worst
paths of the trial, and setup met at every stage after the tree. Placement still spreads Boys
engine 1 across the middle of the core (``layout_release_1_2_base.png``, engine 1 in dark blue).

The first ECO round
-------------------

The round read the block with its own parasitics (setup +9.3 ps, hold -1.0 ps, 1,724 slew and
capacitance violators) and stopped in its setup repair::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_boys/u_engine/place13274/Y'
    and net 'u_boys/u_engine/net13273' at grid (158745, 148485): found route to 1 pins, expected 34

The block met setup already, and the repair ran only for the round's 10 ps margin. Since 672cc65
a block that meets setup by the round's own reading gets no setup repair (``flow/eco.tcl``).
The round was then run again on the same build with ``make flow-eco``. Its repair session
passed the repairs (1,306 cells new, moved or resized, 5,472 nets touched), and its incremental
global route then took about 45 minutes on one thread in FastRoute's maze routing (release 1.1's
repair sessions took 3 to 5 minutes). Its detailed route on 6 threads went from 54,880
violations after pass 0 to 1,983 after pass 4 and 1,422 after pass 9, far slower than the base
route's last passes (680, 74, 12, 6, 6, 0), and was still running when this record was written.
Where those violations lie was not read.

Sign-off on the routed block
----------------------------

To see what the ECO rounds must mend, the sign-off command judged the routed block ``base``
itself (``signoff run signoff/oei.toml -j 8 -D variant=base``, out folder
``build/signoff/base_judge`` of the run's clone). Setup passes at every corner and mode, and so
do lock, design, bench, coverage, placement, size, structure, grid, crossings, LVS, parasitics,
corners, macros, power and equiv. It fails on three points::

    fail hold/func/FF: -0.000964 ns (at least 0), u_work_in/charge_addr[7]$_DFFE_PP_/QN to
         u_work_in/u_charge_mem/u_macro/addr_in[7]; 1 of 41738 endpoints miss
    fail slew/func/SS: 60 pins over; worst slew_buffer_143/A 0.4926 ns (at most 0.32)
    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[2]

- Hold: one macro address input misses by 1 ps, the kind of miss that the ECO rounds repair.
- Slew: ``u_boys/u_engine/_10282_`` (AND3x4) drives nine slew buffers that the global-route
  repair put in, and their inputs reach 493 ps at SS. It is a decode of Boys engine 0, spread
  with the engine. The ECO round's slew repair is the next step for it.
- Port buffer: ``flow/scan_stitch.tcl`` connects each ``scan_in`` port straight to its chain's
  first flop. A port buffer appears only where a later repair happens to put one. After
  placement, ``scan_in`` 0, 1, 2, 5 and 7 drove a flop directly, and on the routed block only
  ``scan_in[2]`` still did. The stitch should give each scan input a buffer of its own, as it
  does for each scan output. fb373e8 does so. On the placed database ``3_2_place_iop`` of this
  run each of the 16 ports then drives only its buffer, and CI from a clean clone of fb373e8
  passed with the floorplan check's 16 chains. No routed block has been built with it yet.

Not done
--------

- The ECO rounds, the hand-off views, the sign-off run and the own checks on the final block
  have not finished on release 1.2, so none of the release figures exists yet.
- The views in ``handoff/`` are still release 1.1's.
