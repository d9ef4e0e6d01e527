Detailed router memory
======================

``make signoff`` of release 1.0 (038ff38), run from a clean clone on a machine of this project's
kind (15 cores, 48,330 MB, no swap), did not complete. The base detailed route reached
0 violations in 2:03:09 with ``Peak memory: 48733972KB``, 740 MB short of the machine, and the
first ECO round's session was killed by the kernel in pass 0 of its detailed route::

    Completing 50% with 8254 violations.
    Out of memory: Killed process ... (openroad.bin) ... anon-rss:49005208kB

The ECO stage then reported ``eco: no routed block and no new pin without access``, so the
cause was hidden behind a pin-access message. The same base route had peaked at 48,103,168 kB in
1:34:06 on this machine, which has 16 GB of swap (sixth pass, runs/route_sixth.rst).

Where the memory goes
---------------------

We ran pass 0 of the base detailed route again from the sixth pass's ``5_1_grt.odb`` (stock ORFS
``do-5_2_route`` with ``DETAILED_ROUTE_END_ITERATION=1``), reading the session's resident size
every 20 s and the router's own progress lines, and stopped each run once the trend was clear.
At 20% of pass 0 on 12 threads the process held 34.1 GB. ``malloc_stats()``, called in the
running router from gdb, gave::

    Arena 0:   system bytes =  924971008   in use bytes = 3260137104
    Arena 1:   system bytes = 2630021120   in use bytes =  250564144
    ...
    Arena 11:  system bytes = 2491015168   in use bytes =  312545456

so each of the 11 thread arenas of glibc's allocator held about 2.5 GB from the system with
0.23 to 0.31 GB in use. The memory climbs in steps that follow the router's batches. The router
keeps every work box of a batch until the batch ends (``FlexDR::optimizationFlow`` in the
OpenROAD source), and a batch here is about a quarter of the die's 3,136 boxes. The memory
that a batch frees stays in the arenas, so the total grows from batch to batch and pass to pass.
On release 1.0 it reached 44.0 GB in pass 0 and 47.0 GB in pass 1. In the ECO session the
timer with two corners of Liberty and parasitics was loaded beside it as well.

=================================  =====================  ======================  ======================  =====================
pass 0 of the base route           pin access             10% of pass 0           20%                     30%
=================================  =====================  ======================  ======================  =====================
glibc, 12 threads (as 1.0)         3:09                   16,237 MB at 1:07       28,895 MB at 2:34       (stopped)
glibc, mmap threshold 1 MB         3:21                   16,255 MB at 1:01       28,863 MB at 2:21       30,756 MB at 3:38
glibc, ``MALLOC_ARENA_MAX=2``      over 12:00, stopped
jemalloc, 12 threads               2:21                   15,252 MB at 1:03       27,209 MB at 2:23       10,943 MB at 3:42
jemalloc, no decay, 12 threads     3:49                   15,223 MB at 1:01       27,324 MB at 2:21       10,902 MB at 3:46
jemalloc, 8 threads                (not read)             14,398 MB at 1:37       26,517 MB at 3:41       10,257 MB at 5:40
=================================  =====================  ======================  ======================  =====================

The figures are the router's own ``memory =`` lines. A fixed mmap threshold changed nothing,
so the freed memory is in small blocks. Two arenas made pin access spend a quarter of its time
in the kernel and the run was stopped. With jemalloc the first batch still peaks at 32.2 GB
(``VmHWM``) on 12 threads and 31.5 GB on 8, because those work boxes are all alive at once, but
the memory falls back to about 8 GB when the batch ends. The thread count therefore does not
set the peak, and 12 threads keep the route's speed.

Fix
---

* The route sessions (``make flow-route`` and every ECO route session) preload jemalloc
  (``ROUTE_ENV`` in flow/flow.mk; Debian package ``libjemalloc2``). The stage fails if the
  library is missing.
* The ECO's repair session (flow/eco.tcl) no longer routes. It saves the block globally routed,
  and flow/eco_route.tcl routes it in a new session without parasitics or timing graph.
* A session that fails prints its exit status and the last lines of its log
  (flow/run_session.sh). A killed router now reads, for example,
  ``eco: route session 1 (flow/eco_route.tcl) failed with exit status 137 (signal 9)``.
* The ECO's route session reads the block alone, without the Liberty that it does not use.
* Thread counts are pinned at 12 for the base route (``ROUTE_THREADS``), 12 for the ECO's repair
  session (``ECO_THREADS``) and 6 for the ECO's route sessions (``ECO_ROUTE_THREADS``), whose
  batches also hold the routed block's wires: on 12 threads they peaked at 41.0 and 41.1 GB,
  on 6 at 39.7 GB in pass 0 (runs/eco_sessions.rst).

What was not run
----------------

Only pass 0 was read here. The peak and time of each complete route at the pinned count are
recorded with the runs that made them (runs/eco_sessions.rst for both ECO rounds). Whether the
allocator changes a routing result was not checked in these probes.

The global-route stage under jemalloc
-------------------------------------

Until ae3bd94 ``make flow-route`` preloaded jemalloc for the whole ORFS ``route`` target, which
also builds the global route. The first ``make signoff`` of the designed tree (391bdc8, clean
clone) died there, in the slow-corner slew repair that ``flow/grt_setup.tcl`` runs before
routing::

    slew repair at the slow corner, round 1: 32 drivers over the limit, 103 upsized or buffered
    slew repair at the slow corner, round 2: 7 drivers over the limit, 73 upsized or buffered
    Signal 11 received
    Command terminated by signal 11

The same stage on the same clock database (equal SHA-1, af238ff1...) had passed twice under
glibc on 8 threads (runs/grt_repair_trial.rst), and run again with jemalloc preloaded on 12
threads it died at the same point. A fault that shows under one allocator and not the other
points at memory used after it was freed inside OpenROAD, which glibc hides; where it lies was
not found. Since ae3bd94 only the detailed route preloads jemalloc: the global-route stage and
the fill step run under glibc on ``FLOW_THREADS`` (8), and the detailed route under jemalloc on
``ROUTE_THREADS`` (12).
