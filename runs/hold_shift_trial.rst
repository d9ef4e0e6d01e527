Hold delay off shared paths, trial on the third pass's final block
==================================================================

On the third pass sign-off read setup -3.6 ps at SS on two rs_data endpoints and hold -12.5 ps
at FF on four (runs/signoff_third.rst). Both come from one cause in the ECO's hold repair.

Cause
-----

Sign-off's worst setup path at SS runs from ``rs_ready`` through the output register's select
logic into ``u_result_out/rs_data[91]``, and passes ``u_result_out/hold15498``, an HB4xp67 of
114.6 ps, between ``_12170_`` and ``_12174_``::

     1    1.2297    0.0426    0.1146    1.2723 v u_result_out/hold15498/Y (HB4xp67_ASAP7_75t_R)
     1    0.6347    0.0246    0.0147    1.2869 ^ u_result_out/_12174_/Y (AOI21x1_ASAP7_75t_SL)
                                                 ...
                                       -0.0036   slack (VIOLATED)

``repair_timing -hold`` had put it there for the hold paths from the result words
(``g_word[*]``), whose gated clocks come about 67 ps before the rs_data leaf at FF. It sits on
the pin that both paths share, so the fix of one broke the other, and the repair then stopped
with RSZ-0064 on the last four rs_data endpoints.

Fix
---

``flow/hold_shift.tcl``, sourced in the ECO after ``repair_timing -hold``:

1. A delay cell on a path that misses setup at the slow corner goes down to HB1xp67, unless a
   path through it then misses hold at the fast corner.
2. Each endpoint still short of hold gets one delay cell on the earliest pin of its worst path
   after the launching register, the smallest of HB1xp67 to HB4xp67 that mends it while every
   path through the cell keeps 20 ps of setup slack at the slow corner. A pin with less than
   30 ps of setup slack is passed over.

Trial
-----

The script ran in a scratch variant on the final database of the third pass (ECO variant), with
its SPEF read for both corners, as the ECO reads them. It took 3 s. Its lines::

    hold shift: u_result_out/hold15498 from HB4xp67_ASAP7_75t_R to HB1xp67_ASAP7_75t_R for setup at u_result_out/rs_data[91]$_DFFE_PP_/D
    hold shift: u_result_out/hold17294 from HB4xp67_ASAP7_75t_R to HB1xp67_ASAP7_75t_R for setup at u_result_out/rs_data[84]$_DFFE_PP_/D
    hold shift: u_result_out/hold_shift_017303 (HB2xp67_ASAP7_75t_R) at u_result_out/_12173_/B2 for u_result_out/rs_data[91]$_DFFE_PP_/D, hold -12.5 ps before
    hold shift: u_result_out/hold_shift_017304 (HB1xp67_ASAP7_75t_R) at u_result_out/_13019_/C for u_result_out/rs_data[16]$_DFFE_PP_/D, hold -9.2 ps before
    hold shift: u_result_out/hold_shift_017305 (HB1xp67_ASAP7_75t_R) at u_result_out/_12206_/B1 for u_result_out/rs_data[87]$_DFFE_PP_/D, hold -9.0 ps before
    hold shift: u_result_out/hold_shift_017306 (HB1xp67_ASAP7_75t_R) at u_result_out/_12287_/A1 for u_result_out/rs_data[78]$_DFFE_PP_/D, hold -0.8 ps before
    hold shift, round 1: 4 delay cells on the launch side
    hold shift: u_result_out/hold_shift_017307 (HB1xp67_ASAP7_75t_R) at u_result_out/_12203_/C for u_result_out/rs_data[87]$_DFFE_PP_/D, hold -4.7 ps before
    hold shift, round 2: 1 delay cells on the launch side

The worst hold path at the fast corner went from -12.5 ps to +1.6 ps (into
``rs_data[87]``). The new cells were timed without wires, and the trial did not route them;
the next full pass, whose ECO runs the script, decides the figures.
