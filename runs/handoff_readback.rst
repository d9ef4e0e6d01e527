Hand-off views read back, d0bcbe7 layout
=========================================

We built the hand-off views from a copy of the routed database of d0bcbe7 in a build folder of
our own and read each of them back as the chip team would. The commands were::

    make handoff-views FLOW_WORK=$SCRATCH/flow
    make handoff-commit FLOW_WORK=$SCRATCH/flow
    make handoff-readback FLOW_WORK=$SCRATCH/flow

``make handoff-views`` wrote the eleven views in about four minutes, three OpenROAD sessions at a
time. Below their new header the models came out equal, byte for byte, to the ones that
``make signoff`` wrote on the same layout, and so did the abstract before the change below. ``scripts/handoff_readback.py`` loads the
abstract and one model at a time into OpenROAD beside the platform's technology and cell LEF, in
a top (``oei_tile``) that instantiates ``oei`` once with every pin on a port of its own name. It
times the ports there, and once more in a flat session of the database and its SPEF with the
functional SDC (``scripts/handoff_flat_ports.tcl``). Then it opens the GDS with the KLayout
Python module.

Supply slivers in the abstract
------------------------------

The first read-back failed on the supply pins::

    problem: VDD has 175 shapes, 70 of them off M9 or not POWER
    problem: VSS has 178 shapes, 70 of them off M9 or not GROUND

Besides the M9 straps, the abstract carried the pins that the flow leaves on the supply ports,
0.04 um slivers where the M8 straps meet the west and east edges and the M9 straps meet the north
and south edges. A top could take them for edge connections of the grid. ``handoff_views.tcl``
now removes those pins in memory before it turns each M9 strap into a pin shape, so VDD and VSS
are pins on M9 only, under the bumps. The abstract shrank from 98,174 to 87,309 bytes.

Port timing from the models
---------------------------

The top first timed the models with ideal clocks, and every port group read about one insertion
delay away from the flat layout (work input setup -120.0 ps and router output hold -118.5 ps at
SS, against +84.7 ps and +113.4 ps flat). With ideal clocks the timer takes the model's clock
tree path out of the clocked arcs. With the clocks propagated, output setup read within 38 ps
of the flat layout.

The register port still read up to 211 ps off, because the top put the same BUFx2 driver on the
clock pins as on the data inputs. ``reg_clk`` has 42.3 fF of pin load in the model, and the
driver delayed the clock at the pin by far more than at ``clk`` (2.6 fF). The models are written
without a driver on the clock pins, so the top now drives only the data inputs.

Every budget counts from the mean clock arrival at the registers, which a model does not carry.
``handoff_timing.tcl`` now measures it in the same session (``mean_clock_arrival``) and writes it
into the model header, and the top moves each port delay by it.

================  =========  =========  ===========
corner            SS         TT         FF
================  =========  =========  ===========
mean ``clk``      334.3 ps   274.4 ps   244.8 ps
mean ``reg_clk``  197.4 ps   166.0 ps   145.0 ps
================  =========  =========  ===========

The final read-back gives these worst slacks (ps) in mode ``func``. The last two columns are the
model less the flat slack, over the ports of the group::

    corner group             clock    budget ns ports    setup     hold  flat setup  flat hold   setup vs flat    hold vs flat
    SS     work input        clk           0.48   259    152.3     72.8        84.7       23.8      +55 to +68      +49 to +57
    SS     rs_ready          clk           0.48     1     99.2    117.0        24.8       72.9      +74 to +74      +44 to +44
    SS     router outputs    clk           0.48   147    185.1    153.7       204.4      113.4      -28 to -16     +37 to +101
    SS     register inputs   reg_clk          5    50   4430.2    118.2      4359.6       79.7      +53 to +73      +38 to +53
    SS     register outputs  reg_clk          5    33   4596.4    255.0      4612.3      207.6      -21 to -16      +47 to +55
    SS     scan inputs       clk         0.5333    16    202.3     26.8       135.4      -18.5      +53 to +67      +45 to +56
    SS     scan outputs      clk         0.5333    16    204.7    181.5       204.0      137.2       -28 to +1      +30 to +49
    TT     work input        clk           0.48   259    245.6     37.5       193.0       -0.6      +42 to +53      +38 to +43
    TT     rs_ready          clk           0.48     1    217.0     72.7       162.4       36.0      +55 to +55      +37 to +37
    TT     router outputs    clk           0.48   147    281.6     97.0       293.3       67.7      -19 to -11      +26 to +81
    TT     register inputs   reg_clk          5    50   4584.7     87.3      4546.3       57.2      +31 to +48      +30 to +42
    TT     register outputs  reg_clk          5    33   4712.6    180.6      4721.2      147.1       -13 to -9      +33 to +40
    TT     scan inputs       clk         0.5333    16    263.9     15.5       212.4      -20.5      +41 to +51      +36 to +43
    TT     scan outputs      clk         0.5333    16    286.0    125.8       284.7       93.1       -18 to +1      +25 to +37
    FF     work input        clk           0.48   259    295.1     17.4       249.0      -16.9      +37 to +46      +34 to +38
    FF     rs_ready          clk           0.48     1    280.0     48.2       235.8       13.6      +44 to +44      +35 to +35
    FF     router outputs    clk           0.48   147    309.7     63.7       318.5       43.0       -15 to -9      +19 to +71
    FF     register inputs   reg_clk          5    50   4667.0     66.8      4636.7       41.5      +23 to +38      +25 to +36
    FF     register outputs  reg_clk          5    33   4772.9    135.1      4779.3      109.7        -9 to -6      +25 to +30
    FF     scan inputs       clk         0.5333    16    298.3      6.3       254.1      -26.9      +36 to +44      +33 to +39
    FF     scan outputs      clk         0.5333    16    324.2     93.3       324.1       68.9       -14 to +0      +19 to +30
    READBACK PASS

Every port group meets its budget from the models at every corner. The models read hold 19 to
101 ps better than the flat layout and input setup 23 to 74 ps better, because
``write_timing_model`` sets the SDC's derates aside while it builds the model and keeps only the
latest arrival on each clocked output arc. So the models hide the hold misses that the flat
sessions show on the work input (-16.9 ps at FF, -0.6 ps at TT) and the scan inputs (-26.9 ps at
FF). Sign-off lists hold at FF as open on this layout. A top that times the block from its models must apply its own OCV to them and
keep about 100 ps of hold margin at the block's ports. ``rst_n`` and ``reg_rst_n`` have no
budget and are left out.

Abstract and GDS
----------------

==================================  ==================================================================
item                                read back
==================================  ==================================================================
outline                             231.12 x 227.07 um, class BLOCK, equal to the GDS bounding box
north edge                          407 signal pins on M5, 36.1 to 153.7 um
south edge                          34 signal pins on M5, 12.0 to 211.6 um
west edge                           87 signal pins on M4, 7.9 to 137.0 um
pin sides                           every port in the stretch of the specification, section Pins
supplies                            35 VDD and 36 VSS pins, all M9 straps 1.92 um wide
bumps                               each of the 16 pads covers 2 or 3 straps of its own net
obstructions                        whole outline on M1 to M9 and the six threshold-voltage layers
GDS top cell                        ``oei``, the only top cell
GDS labels                          530 of 530 pins labelled on their own layer and inside their shape
empty GDS cells                     ``fakeram_256x128``, ``fakeram7_64x256``, ``fakeregfile_64x64``
==================================  ==================================================================

The SRAM and register file cells are empty in the GDS, since the kit ships no layout for them.
The chip team must merge their layouts, or treat them as black boxes.

Committed copies
----------------

``make handoff-commit`` copied the abstract and the three models into ``handoff/``, and
``signoff/oei.toml`` names them under ``[[rebuilt]]``. On a scratch copy of the tree with these
views in ``build/flow/handoff``, ``signoff run signoff/oei.toml --only rebuilt`` passed
(``4 of 4 items passed``).

Seen to fail
------------

- The read-back on a copy of the views whose abstract has ``clk`` 1 um higher, at 8.88 um, ended
  ``READBACK FAIL: 2 problems`` with exit 1. It found ``clk`` outside the 3 to 8 um of the
  specification, and its GDS label outside the pin shape.
- ``signoff run --only rebuilt`` on a scratch copy whose committed ``oei_SS.lib`` has one clock
  tree value changed from 424.14 to 445.00 ps, and whose abstract has one pin moved, failed
  (``1 entries differ ... 445.00000 against 424.14011``, ``handoff/oei.lef: differs``).

What was not read
-----------------

- The netlists (``oei.v``, ``oei_lvs.v``, ``oei_synth.v``) and the SDC copies were not loaded.
- The SPEF was read only by the flat sessions, which is no check of its own.
- The models were timed in mode ``func`` only, since they are written from the functional SDC.
- No top was routed to the abstract, so pin access under the obstructions was not tried.
- Everything here is on the d0bcbe7 layout. The final layout, with its 223.56 x 223.29 um
  outline, must be built and read back again, and ``make handoff-commit`` run on it.

Scan input arc on the third pass
--------------------------------

On the views of the third pass the read-back failed only on the scan inputs: -865.5 ps of setup
at SS from the models against +75.8 ps on the flat layout (runs/signoff_third.rst). The path in
the read-back's report runs from ``scan_in[11]`` (input port clocked by ``clk``) into the block's
model, captured by ``reg_clk``: the chain of ``scan_in[11]`` starts on a register of the
register port. ``constraints/oei_func.sdc`` bounds every path between the two clocks by one core
period (``set_max_delay 1066.6 -ignore_clock_latency``) and drops hold across them, but a Liberty
model carries no exception, and the read-back's top had none. It timed the path between the
nearest edges of the two clocks, 79,995.0 and 80,000.0 ps::

    79995.01 79995.01   clock clk (rise edge)
     811.90 80806.91 ^ input external delay
    80000.00 80000.00   clock reg_clk (rise edge)
            -865.53   slack (VIOLATED)

``scripts/handoff_readback.tcl`` now gives the top the block's crossing rules, as a chip team's
top must (doc/integration.rst, Port timing). ``scripts/handoff_readback.py`` accepts a port side
that is untimed in the model only where the flat layout leaves the same side untimed, and lists
it as a note; any other gap still fails. Read back on the same views with
``make FLOW_VARIANT=eco handoff-readback``::

    SS     scan inputs       clk         0.5333    16    176.7     74.0        75.8       34.8     +57 to +152      +32 to +46
    TT     scan inputs       clk         0.5333    16    249.4     56.7       176.8       24.0     +43 to +114      +29 to +39
    FF     scan inputs       clk         0.5333    16    290.0     43.9       228.0       14.5      +33 to +95      +27 to +35
    note: SS scan inputs: untimed in the model and on the flat layout alike: scan_in[11] hold
    READBACK PASS

The other groups read as before. The read-back of the next full pass's views is in its record.

Fifth pass
----------

The views of the fifth pass's ECO block were built by ``make signoff-step-handoff-views`` and
read back with ``make FLOW_VARIANT=eco handoff-readback`` in the clean clone of
runs/route_fifth.rst, as above: the abstract and each model beside the platform in OpenROAD, one
corner a session, the flat layout with its SPEF, and the GDS in KLayout::

    ABSTRACT (oei.lef)
    outline    223.56 x 223.29 um, class BLOCK
    north      407 signal pins on M5, 43.212 to 149.196 um along the edge
    south       34 signal pins on M5, 12.012 to 184.812 um along the edge
    west        87 signal pins on M4, 7.884 to 133.260 um along the edge
    VDD         34 M9 pin shapes, 1.92 to 1.92 um wide
    VSS         35 M9 pin shapes, 1.92 to 1.92 um wide
    bumps      16 pads wholly on the outline, each over 2 to 3 pin shapes of its own net
    blocked    whole outline on M1, M2, M3, M4, M5, M6, M7, M8, M9, LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP

    GDS (oei.gds)
    top cell   oei, bounding box 0 0 223.56 223.29 um
    labels     530 of 530 abstract pins labelled in the GDS on their own layer and shape
    empty      3 cells without shapes: fakeram7_64x256, fakeram_256x128, fakeregfile_64x64

    PORT SLACK (ps) against the budgets, from the models in a top of one instance, and the model
    less the flat layout's slack at the same ports (worst and best port of each group)
    corner group             clock    budget ns ports    setup     hold  flat setup  flat hold   setup vs flat    hold vs flat
    SS     work input        clk           0.48   259     83.1     85.5        12.1       43.2      +49 to +71      +40 to +61
    SS     rs_ready          clk           0.48     1     84.2    136.6         9.6       98.1      +75 to +75      +38 to +38
    SS     router outputs    clk           0.48   147    257.1    119.2       276.4       84.8      -27 to -19      +34 to +76
    SS     register inputs   reg_clk          5    50   4496.4     59.2      4451.4       38.2      +28 to +45      +13 to +24
    SS     register outputs  reg_clk          5    33   4781.6    147.9      4805.3      108.9      -25 to -24      +38 to +43
    SS     scan inputs       clk         0.5333    16    261.9     78.2       111.5       32.8     +51 to +162      +36 to +49
    SS     scan outputs      clk         0.5333    16    119.1    185.1       122.5      148.8       -16 to -3      +36 to +56
    SS     mean arrival clk 272.5 ps, reg_clk 110.7 ps; not budgeted: reg_rst_n, rst_n
    TT     work input        clk           0.48   259    229.0     53.3       175.2       21.0      +36 to +54      +31 to +46
    TT     rs_ready          clk           0.48     1    219.6     89.7       165.2       58.5      +54 to +54      +31 to +31
    TT     router outputs    clk           0.48   147    322.8     77.7       333.7       53.1      -18 to -11      +25 to +61
    TT     register inputs   reg_clk          5    50   4639.2     38.5      4607.4       22.9      +19 to +32      +11 to +17
    TT     register outputs  reg_clk          5    33   4841.2    100.7      4856.6       73.2      -16 to -15      +27 to +30
    TT     scan inputs       clk         0.5333    16    324.2     54.4       203.8       16.4     +34 to +120      +32 to +38
    TT     scan outputs      clk         0.5333    16    208.1    131.3       209.5      105.0       -10 to -1      +26 to +40
    TT     mean arrival clk 222.4 ps, reg_clk 86.2 ps; not budgeted: reg_rst_n, rst_n
    FF     work input        clk           0.48   259    284.1     34.4       242.8        5.2      +32 to +43      +28 to +40
    FF     rs_ready          clk           0.48     1    287.5     64.7       245.0       35.8      +42 to +42      +29 to +29
    FF     router outputs    clk           0.48   147    349.1     53.1       357.6       35.7       -15 to -8      +17 to +51
    FF     register inputs   reg_clk          5    50   4714.7     23.6      4690.1       11.2      +14 to +25      +10 to +15
    FF     register outputs  reg_clk          5    33   4875.1     72.6      4886.2       52.2      -12 to -11      +20 to +22
    FF     scan inputs       clk         0.5333    16    350.1     39.9       249.3        4.8     +30 to +101      +30 to +35
    FF     scan outputs      clk         0.5333    16    259.4    100.4       261.1       81.3        -8 to -2      +19 to +31
    FF     mean arrival clk 197.3 ps, reg_clk 73.2 ps; not budgeted: reg_rst_n, rst_n
    note: SS scan inputs: untimed in the model and on the flat layout alike: scan_in[11] hold
    note: TT scan inputs: untimed in the model and on the flat layout alike: scan_in[11] hold
    note: FF scan inputs: untimed in the model and on the flat layout alike: scan_in[11] hold

    READBACK PASS

Every port group meets its budget from the models and on the flat layout at every corner. The
least margins on the flat layout are hold at FF, 4.8 ps on the scan inputs and 5.2 ps on the work
input. The abstract has 34 VDD and 35 VSS pins, one M9 strap each. What was not read is as listed above for the d0bcbe7 layout, except that the views
are now those of the final outline.

Sixth pass, variant ``eco2``
----------------------------

The views of the signed-off block (the second ECO round, runs/signoff_sixth.rst) were built by
the views step of ``make signoff`` and read back with ``make FLOW_VARIANT=eco2
handoff-readback`` in the same clean clone, as above. The committed abstract and models in
``handoff/`` are byte for byte those of this build. The read-back::

    ABSTRACT (oei.lef)
    outline    223.56 x 223.29 um, class BLOCK
    north      407 signal pins on M5, 43.212 to 149.196 um along the edge
    south       34 signal pins on M5, 12.012 to 184.812 um along the edge
    west        87 signal pins on M4, 7.884 to 133.260 um along the edge
    VDD         34 M9 pin shapes, 1.92 to 1.92 um wide
    VSS         35 M9 pin shapes, 1.92 to 1.92 um wide
    bumps      16 pads wholly on the outline, each over 2 to 3 pin shapes of its own net
    blocked    whole outline on M1, M2, M3, M4, M5, M6, M7, M8, M9, LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP

    GDS (oei.gds)
    top cell   oei, bounding box 0 0 223.56 223.29 um
    labels     530 of 530 abstract pins labelled in the GDS on their own layer and shape
    empty      3 cells without shapes: fakeram7_64x256, fakeram_256x128, fakeregfile_64x64

    PORT SLACK (ps) against the budgets, from the models in a top of one instance, and the model
    less the flat layout's slack at the same ports (worst and best port of each group)
    corner group             clock    budget ns ports    setup     hold  flat setup  flat hold   setup vs flat    hold vs flat
    SS     work input        clk           0.48   259     90.5     86.9        20.4       43.4      +51 to +71      +43 to +61
    SS     rs_ready          clk           0.48     1     87.3    119.2        17.0       78.6      +70 to +70      +41 to +41
    SS     router outputs    clk           0.48   147    253.9    133.0       273.1       95.3      -27 to -19      +35 to +70
    SS     register inputs   reg_clk          5    50   4497.8     67.6      4453.1       45.6      +28 to +45      +15 to +25
    SS     register outputs  reg_clk          5    33   4780.8    147.8      4804.3      108.7      -24 to -23      +39 to +43
    SS     scan inputs       clk         0.5333    16    193.3     65.9       126.1       26.8      +53 to +67      +33 to +51
    SS     scan outputs      clk         0.5333    16    113.8    191.5       117.3      153.5       -16 to -4      +38 to +57
    SS     mean arrival clk 274.5 ps, reg_clk 110.9 ps; not budgeted: reg_rst_n, rst_n
    TT     work input        clk           0.48   259    251.1     52.9       201.0       19.1      +39 to +52      +33 to +46
    TT     rs_ready          clk           0.48     1    217.3     80.4       166.5       47.6      +51 to +51      +33 to +33
    TT     router outputs    clk           0.48   147    340.9     88.2       354.7       62.0      -19 to -13      +25 to +54
    TT     register inputs   reg_clk          5    50   4641.8     42.8      4610.1       26.7      +20 to +32      +13 to +18
    TT     register outputs  reg_clk          5    33   4840.6    100.5      4856.1       72.7      -16 to -15      +27 to +30
    TT     scan inputs       clk         0.5333    16    315.8     48.4       267.9       14.0      +38 to +50      +30 to +41
    TT     scan outputs      clk         0.5333    16    205.6    138.7       207.3      110.9       -10 to -2      +28 to +41
    TT     mean arrival clk 224.1 ps, reg_clk 86.3 ps; not budgeted: reg_rst_n, rst_n
    FF     work input        clk           0.48   259    296.3     32.5       254.8        2.5      +33 to +43      +29 to +40
    FF     rs_ready          clk           0.48     1    277.8     60.3       235.3       30.7      +42 to +42      +30 to +30
    FF     router outputs    clk           0.48   147    390.0     62.2       400.4       43.4      -15 to -10      +18 to +44
    FF     register inputs   reg_clk          5    50   4717.2     26.8      4692.6       14.0      +15 to +25      +11 to +15
    FF     register outputs  reg_clk          5    33   4874.8     72.4      4885.9       51.5      -12 to -11      +20 to +22
    FF     scan inputs       clk         0.5333    16    336.3     32.9       297.9        3.6      +32 to +41      +29 to +36
    FF     scan outputs      clk         0.5333    16    259.3    108.4       260.9       87.2        -8 to -2      +19 to +31
    FF     mean arrival clk 199.0 ps, reg_clk 73.2 ps; not budgeted: reg_rst_n, rst_n

    READBACK PASS

Every port group meets its budget from the models and on the flat layout at every corner. The
least margins on the flat layout are hold at FF: 2.5 ps on the work input (``wk_data[44]``, the
same figure as sign-off's hold at FF) and 3.6 ps on the scan inputs. Unlike on the third and
fifth passes, no port side is untimed: the chain of ``scan_in[11]`` now starts on
``u_reg_port.u_core/rdata[8]``, a register of the ``clk`` domain, and its flat hold at FF is
22.1 ps. The models read hold 11 to 70 ps better than the flat layout, for the reasons given
above. The abstract has the outline,
pins and supply straps of the fifth pass's abstract.

The views step now writes the parasitics as one SPEF per corner (``oei_SS.spef``,
``oei_TT.spef``, ``oei_FF.spef``), which hold the same extraction since the kit's rules hold one
RC model, and each model and flat session reads its own corner's file. ``make FLOW_VARIANT=eco2
handoff-views`` and ``handoff-readback`` ran again in the clone with that change: the abstract
and the three models came out byte for byte as committed, ``signoff run --only rebuilt`` passed
(4 of 4 items), and the read-back printed the same report as above, READBACK PASS.

What was not read on this block: the netlists and the SDC copies, the SPEF other than by the
flat sessions, the shift mode, and pin access from a routed top, as listed for the d0bcbe7
layout.
