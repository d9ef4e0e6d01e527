First layout trial of release 1.2
=================================

``make signoff`` of cb654aa ran from a clean clone with the locked reference beside it, from
21:31. It stopped in the clock tree stage (``runs/cts_release_1_2.rst``), so every later step
failed for want of a database. After the clock tree fixes of 47939e8 the same clone ran
``make flow-cts``, ``make flow-route`` and ``make flow-final`` from its placed database. This
record covers placement, the clock tree, routing and the flow's final report. The ECO rounds, the
views, sign-off and the own checks on the layout were not run in this trial.

.. image:: layout_release_1_2_trial.png

Placement (cells coloured by unit, Boys engine 1 in dark blue) puts the second Boys engine in a
band across the middle of the core, from the west end of region 12 to the coefficient memory,
between the charge front end (violet, west) and the Boys memories. The result output (pink) moved
into the front-end channel between the charge memory and Boys memory 0, and the front end below
it. The north channels were sized for release 1.1's units (35%, 25% and 40% for 2,950, 1,740 and
4,240 um2), and the Boys unit now has 7,760 um2 of cells.

Stage figures, against release 1.1's ``make signoff`` (0acd6ea):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - Release 1.2 trial
   * - placement, setup worst slack at SS (ideal clocks)
     - -15.1 ps
     - +58.5 ps
   * - utilization after placement
     - 55%
     - 64%
   * - clock tree stage, sinks at SS (placement parasitics)
     - 318.4 to 367.1 ps
     - 327.1 to 384.1 ps
   * - clock tree stage time
     - 17:02
     - 22:27
   * - global route, usage of M2 to M7
     - 27.9%, no overflow (4 extra iterations)
     - 36.8%, no overflow (17 extra iterations)
   * - global route wire length
     - 1,155,428 um
     - 1,518,240 um
   * - setup worst slack before the repair after global routing
     - -53.0 ps (54 endpoints)
     - -301.9 ps (181 endpoints)
   * - hold worst slack before that repair
     - -7.4 ps (278 endpoints)
     - -130.2 ps (2,705 endpoints)
   * - after the repairs, setup and hold worst slack
     - +11.5 ps and +7.0 ps
     - -74.5 ps and -56.8 ps (setup TNS -114.7 ps)
   * - slew and load violators after the repairs
     - 0 of 16
     - 108 of 1,488
   * - global route stage time
     - 17:43
     - 44:48
   * - detailed route (12 threads): passes, router time, router peak
     - 6 passes, 22:58, 20,672 MB
     - 7 passes to 0 violations (67,845 after pass 0), 35:26, 24,026 MB
   * - final report (routed, extracted): setup worst slack and TNS
     - +15.6 ps, 0
     - -85.5 ps, -254.0 ps (10 endpoints)
   * - final report: hold violations, worst hold path
     - 1
     - 48, -20.5 ps (``u_issue/write_row[15]`` to ``u_scratch.write_row[27]``)
   * - final report: slew violations against the flow's target
     - 1,301
     - 1,977

The worst setup path before the repair ends at an enable pin of a Boys clock gate copy
(``u_boys/written[1][11]`` to ``u_boys/u_clock_gate.u_icg_copy_318``, -301.9 ps). The Boys gate's
enable now ORs the written bits of both packet buffer halves, and its net reaches 134 gate cells
spread from x = 38 to 217 um and y = 30 to 214 um (release 1.1: 65 from x = 99 to 208 um), one
for every first stage of the unit's sinks. The repair stopped with ``Unable to repair
all setup violations``. The worst hold path before the repair ends at a scratch bank
(``bank_read_row[20]`` into ``u_scratch_mem[3]``, -130.2 ps), where the macro asks for 50 ps of
hold.

Routed, the worst setup path runs from the packet buffer's slot select to the loader
(``u_boys/out_slot[0]`` to ``u_loader.packet[133]``, -85.5 ps). The select now picks one packet of
twelve, so ``out_slot`` fans out through three buffer levels to the 256 bits of a 12-way
select, about 400 ps from the flop before the data leaves the Boys unit for the loader at the
south edge. The detailed route left 24 GB of the machine free.

Release 1.2 therefore needs, before a layout can close:

- a floorplan that gives the Boys unit and the result output room near their memories and pins
  (the channel split of ``flow/macro_place.tcl``), so that the second engine does not spread
  across the core,
- an early Boys clock gate enable with little logic after its flip-flops, or a registered one
  with a wake-up term, or a gate of its own for each engine, so that the enable net of the gate
  copies has most of a cycle,
- a packet path with a register after the select, or a select decoded ahead into registered
  one-hot enables, so that the trip to the loader has its own cycle,
- the repairs after global routing brought to no negative slack and no slew violator, as in
  release 1.1.

Two floorplan trials with wider Boys channels are described in ``runs/cts_release_1_2.rst``.
Neither reached global routing.

Follow-up in the RTL
--------------------

Two changes in ``oei_boys`` answer the first and third points without changing a result: the
selected packet is registered before it leaves the unit, and the gate enable's packet term is a
flip-flop loaded with the OR of the written bits in their next state. The locked bench passes
bit for bit (16 of 16), the workload still reads ``FIGURE dd_cycles_per_charge 28.556``, the pace
check passes (0 missed body starts), ``model/pace.py`` still finds 5 to 11 cycles to spare at the
second body after idle, and the unit tests pass. The layout of the changed RTL has not been run.
