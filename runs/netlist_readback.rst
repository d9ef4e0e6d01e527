Netlist and SDC read-back: first runs on release 1.0's views
============================================================

``scripts/netlist_readback.py`` (``make FLOW_VARIANT=V netlist-readback``) reads the final
netlist ``oei.v`` of the hand-off views in OpenSTA (``sta``), linked against one corner's Liberty
alone, with that corner's SPEF and one mode's SDC copy, one session for each mode and corner
(``scripts/netlist_readback.tcl``), and sets the worst slacks beside the sign-off run's figures
from its ``report.json``. It was run on the views and the sign-off report that ``make signoff``
wrote for release 1.0 (commit 038ff38, variant ``eco2``), three sessions at a time, in 3:28.

Result, first with a check that also compared shift mode (6a5b54f)::

    func   SS          6.66      6.66     24.16     24.16  unannotated 0, unconstrained 2
    func   TT        166.90    166.50     14.44     14.01  unannotated 0, unconstrained 2
    func   FF        235.97    235.34      3.19      2.54  unannotated 0, unconstrained 2
    shift  SS        222.96    222.96     36.29     24.16  unannotated 0, unconstrained 26729
    shift  TT        454.08    454.08     15.14     14.14  unannotated 0, unconstrained 26729
    shift  FF        569.60    569.60      1.00      3.49  unannotated 0, unconstrained 26729
    FAIL hold shift SS: 36.29 ps against sign-off's 24.16 ps (more than 2.0 ps apart)
    FAIL shift SS: 26729 unconstrained endpoints
    FAIL hold shift FF: 1.00 ps against sign-off's 3.49 ps (more than 2.0 ps apart)

(columns: mode, corner, setup, sign-off's setup, hold, sign-off's hold, in ps). In functional
mode the netlist and SDC copy agree with sign-off within 0.65 ps at every corner. The two
unconstrained endpoints are the D inputs of the reset synchronizers' first stages
(``u_core_reset_sync.u_sync.stage1``, ``u_reg_reset_sync.u_sync.stage1``), which are tied high.

In shift mode the SDC copy holds ``scan_en`` at 1. The kit's Liberty gives the falling ``CLK`` to
``GCLK`` arc of every ICG the condition ``(ENA) + (!ENA * SE)``, which is then true, and OpenSTA
uses that fall-only arc in place of the default one. No rising edge of ``clk`` leaves the clock
gates (ICGx*), so the 26,729 endpoints behind them are untimed. The mean clock arrival
that ``at_mean_arrival`` gives the port budgets is then taken over the other registers alone, and
the worst shift hold at FF moves to the input port path ``wk_data[44]`` into
``u_work_in/beat_data[44]/D``: +1.00 ps against sign-off's +3.49 ps.

Sign-off times the gated registers in shift mode, because it reads its own copy of the
sequential Liberty with that condition removed (``build/signoff/oei/liberty``). In release 1.1's
``make signoff`` its shift sessions at SS and FF give an arrival of ``clk`` at all 15,752 scan
flip-flops, 13,763 of them behind the 243 ICG instances, and time the scan input of every one
for setup and hold. Both worst shift hold paths are scan paths launched from a flip-flop behind a
clock gate, +27.8 ps at SS and +11.98 ps at FF. The check now prints shift mode without
comparing it, and doc/integration.rst, section Hand-off views, tells the chip team so. Result of the check as
committed (cac8880 differs only in listing the unconstrained endpoints)::

    NETLIST READBACK PASS: .../handoff/oei.v with oei_<corner>.spef and oei_<mode>.sdc, 6 sessions

Seen to fail on a bad input
---------------------------

The same views against a copy of the sign-off report whose ``setup_slack_func_SS_ns`` was raised
by 5 ps::

    FAIL setup func SS: 6.66 ps against sign-off's 11.66 ps (more than 2.0 ps apart)
    NETLIST READBACK FAIL: .../handoff/oei.v with oei_<corner>.spef and oei_<mode>.sdc, 6 sessions

with exit status 1.
