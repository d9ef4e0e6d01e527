Second full pass to GDS
=======================

The second full pass ran ``make signoff`` from a clean clone of commit d0bcbe7, so synthesis,
floorplan, placement, the tree, routing, the final report, the GDS and the whole sign-off run all
come from committed files. Placement and the tree ran on 8 threads, routing on 12.

Changes against the first pass
------------------------------

- Global route adjustment of 0.60 on M2, 0.45 on M3 and 0.15 on M4 to M7 (``flow/grt_setup.tcl``),
  in place of the platform's 0.25 on every layer.
- Macro clock pins back on the leaf nearest to them (``flow/cts_finish.tcl``).
- M8 and M9 straps of 1.92 um every 6.4 um for each net, so that two straps of each net lie
  wholly under every pad (``flow/pdn.tcl``), and the bump feed points regenerated from them.
  ``scripts/bump_sources_check.py``, a step of ``make signoff``, compares those points with the
  final grid. Run on the new floorplan against the old points, it failed (``BUMP SOURCES FAIL:
  363 of 365 lines differ``), and it passed on the final layout of this pass.
- Detailed routing bounded to three passes (``DRT_END_ITER = 2``), with the antenna repair
  after it left out while violations remain.

Stage times
-----------

=====================  ==========  ==============================================
stage                  minutes     result
=====================  ==========  ==============================================
synthesis              5           128,747 cells, 25,420 um2
floorplan              1
placement              16          timing-driven rounds, worst slack +35 ps in the last
clock tree and repair  6           2,427 hold buffers, setup WNS +19.6 ps, hold WNS +4.0 ps
global route           11          no overflow, no antenna violation
detailed route         114         8,899 violations after three passes, 48.8 GB peak
fill, report, GDS      8           final report with extraction, GDS merged
=====================  ==========  ==============================================

Global routing
--------------

With the new adjustment the router needed its extra rounds but ended with no overflow, and the
demand on M2 fell from 466,690 to 276,027 while M4 and M5 took more::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              532710        276027           51.82%             0 /  0 /  0
    M3             1000881        503751           50.33%             0 /  0 /  0
    M4             1258792        399512           31.74%             0 /  0 /  0
    M5             1343719        346058           25.75%             0 /  0 /  0
    M6              974528        198031           20.32%             0 /  0 /  0
    M7             1047341         66547            6.35%             0 /  0 /  0
    Total          6157971       1789926           29.07%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1286802 um

Detailed routing
----------------

The first pass left 49,910 violations, against 65,941 in the first full pass. End-of-line
keep-out on M2 is still the largest class::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
    EOL                  0      0   2107      0    278      0    422      0     87
    Metal Spacing      236      0    776      0   1647      0   1754      0    772
    Recheck             23      0   7284      0   4569      0   1481      0    399
    Rect Only            0      0      0      0      0      0   1696      0    610
    Short                0      1   2161     64    436     34   1092     88    640
    eolKeepOut           0      0  15522      0    985      0   2305      0    436
    [INFO DRT-0267] cpu time = 06:43:48, elapsed time = 00:36:36, memory = 40743.61 (MB), peak = 44946.84 (MB)

=========================  ===========  ===========
figure                     first pass   second pass
=========================  ===========  ===========
violations after pass 0    65,941       49,910
violations after pass 1    stopped      9,603
violations after pass 2    not run      8,899
time of pass 0 (min)       48           37
peak memory (GB)           44.8         47.7
=========================  ===========  ===========

After the third pass the count was still falling by only 7% a pass, and the classes left are
end-of-line keep-out on M2 and M4, rect-only on M4 and M5, and spacing on M3::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    CutSpcTbl            0      0      0      0    201      0    171      0
    EOL                  0    522      0     92      0    173      0     32
    Metal Spacing       71     98      0    659      0    300      0     61
    Rect Only            0      0      0      0      0   1287      0    318
    Short                0    263      8    157      2    178      4     28
    eolKeepOut           0   2502      0    328      0    761      0    138
    [INFO DRT-0199]   Number of violations = 8899.

The whole flow took 2 hours 41 minutes from the clean clone. The router peaked at 48.8 GB of
resident memory on 12 threads and pushed about 1 GB into a 16 GB swap file in its second pass,
so nothing else can run beside it.

What failed or went unchecked:

- The layout is not clean. Its 8,899 router violations stand in sign-off as ``routing`` and
  ``drc`` misses. More passes were not run, since each took 30 to 45 minutes.
- Post-route antenna repair did not run. Global routing found no antenna violation, and the kit
  has no antenna rules in sign-off.
- The flow's own IR figure in the final report (12.5% at 263 mW) uses the flow's default supply
  points and activity, not the bumps. It is not a sign-off figure.

The layout picture ``layout_second_pass.png`` comes from ``scripts/layout_picture.py`` on the final DEF
at 1.5 pixels per um.
