First synthesis of the full design
==================================

The full RTL was synthesized with the flow settings (slang front end, kept hierarchy, no ABC
inside ``synth``, no adder map, LVT first with RVT and SLVT allowed, worst-case corner). The
first attempt stopped in memory mapping, because the program and schedule ROMs are larger than
the flow's default limit for memories built from gates::

    2048 |   112 | 229376 | oei_contract_rom$oei.u_sequencer.u_lanes.u_issue.u_contract_rom
     512 |    33 |  16896 | oei_setup_rom$oei.u_pair_setup.u_rom

We raised ``SYNTH_MEMORY_MAX_BITS`` to 262,144 so that every ROM becomes logic, and the run
completed::

    144003 2.68E+04 cells
    Chip area for top module '\oei': 26753.030060

Outline
-------

The macros take 9,983 um2 (five 256x128, one 64x256, six 64x64 register files). The standard
cells take 16,770 um2, more than twice the planned 7,700 um2, so the core is
(16,770 + 9,983) / 0.53 = 50,480 um2. We set it to 226.80 x 222.75 um (50,520 um2, aspect 1.02)
on the site grid, with a 2.16 um margin for the pins.

==================  ===========  ===============
figure              plan         first synthesis
==================  ===========  ===============
cells               50,000       144,003
cell area (um2)     7,700        16,770
core (um)           185 x 180    226.80 x 222.75
SLVT share          at most 28%  29.7%
==================  ===========  ===============

Open points
-----------

- The cell count is near three times the plan and above the locked planned size of 100,000,
  though inside sign-off's bar of 1.5 times that in logic cells. Six FP32 FMAs
  account for about 38,000 cells, the ROMs for about 12,000, and ABC left about 15,000 buffers
  that the floorplan step partly removes.
- The SLVT share of the synthesized netlist is 29.7%, over the 28% limit. Most of the SLVT cells
  are ABC's buffers (7,462 BUFx2 in SLVT alone). The share is measured again on the placed
  design.
