Release 1.1: slice pins judged at the top, both levels rebuilt from empty
========================================================================

This round rebuilt both levels from RTL to GDS in an empty build folder
(new machine), with three changes to the flow and its reports. The slice's
layout came out as in runs/20; the top's was built afresh from synthesis on
the slice's new views.

Changes
-------

- **Slice views carry port limits** (``flow/views.tcl``). The views that
  ``write_timing_model`` writes carry no transition limit on an input pin
  and no load limit on an output pin, so the top's timing could not judge
  a slice pin: in runs/21 and runs/22 slice 7's ``cfg_wdata[24]`` reached
  466 ps at SS from an ``INVx3``, past the cells' 320 ps. Each view now
  carries, at its corner:

  - on every data input, ``max_transition``: the largest transition at the
    pin at which every load that the pin drives inside the slice stays
    within the Liberty limit that the slice's signoff judges (320 ps for
    the cells, 227 ps for the memories). What the slice's own wire adds is
    read with the plan's ``BUFx2_ASAP7_75t_R`` driver on the pin and the
    slice's parasitics, and taken off that limit; an RC wire adds less to a
    slower transition, so the limit errs on the safe side. An input that
    the slice does not read takes 320 ps;
  - on every output, ``max_capacitance``: the Liberty limit of the cell that
    drives the pin (``BUFx2_ASAP7_75t_L``, 92.16 fF) less the slice's own
    load on that net, and ``max_transition`` 320 ps. The 16 constant
    outputs (``iv_data[15:0]``, tie cells) get none.

  The views list the limits with the BUFx2 transition of each input in
  ``ports_CORNER.rpt`` beside them. On the final slice: inputs 267.5 to
  320.0 ps at SS (274.9 at TT, 274.1 at FF; the lowest are ``tag_valid``,
  ``ks_valid`` and ``ks_chan``, whose nets fan out inside the slice), and
  92.16 fF on each output at every corner.
- **The ECO finds a block's bus pins** (``flow/eco.tcl``). The ECO's slew
  list looked each violating pin up with its brackets escaped; a bus pin of
  a hardened block, such as ``g_slice[7].u_slice/cfg_wdata[24]``, matches
  nothing that way, so every slice input pin over the limit was passed over
  without a word. That is why runs/21 and runs/22 left that net
  unbuffered. A pin is now looked up by its name as the report prints it
  first; a name that is neither a pin nor a port stops the ECO, and a port
  that it does not buffer is named in its log.
- **Report excerpts** (``scripts/report_excerpts.py``). The excerpt of the
  top's worst setup path at SS showed the first path group of the report
  (``path delay``, +430.9 ps) under a summary of +5.4 ps. It now shows the
  path of least slack over every group, lists each group's worst slack,
  and fails when that path's slack is not the summary's worst slack; the
  damaged case of ``tests/cases/report_excerpts_case.py`` is seen to fail
  in ``make check-excerpts``, which CI runs. The top's reports
  (``scripts/handoff_session.tcl``) also give each slice pin's transition
  and load against the view's limits and against the plan's port drive and
  load.

Slice
-----

The slice's flow, unchanged but for the ECO's lookup, rebuilt the layout of
runs/20: the ECO placed the same 150 slew buffers on 150 nets and 1,071
delay cells, and ``signoff run signoff/osi_slice.toml --record`` gave the
figures of runs/20 to the last digit (setup +24.198 ps, hold +7.446 ps,
50.65 mW; runs/signoff.csv unchanged). **SIGNOFF PASS**, 28 passed, and
``--release``: **SIGNOFF PASS**, 29 passed (not applicable: frozen,
antenna, rebuilt, levels, faults). The report excerpts
(runs/reports/osi_slice.txt) come from this layout.

Top
---

The top was built from synthesis on the new views with the flow of
03fef52 (RTL 98fd016): placement, clock tree and hold stage, global and
detailed routing, then the ECO, the Vt stage and the finishing stage.

- **Repair before routing** now sees the slice pins' limits: at placement
  ``repair_design`` found 678 slew violations and 35 capacitance
  violations in its first pass. A session of the placed top on the
  views without limits, before this change, had read 190 slice input pins
  over the new limits at SS, up to 532.5 ps at
  ``g_slice[7].u_slice/ks_nonce[10]``.
- **Hold stage**: 6,712 endpoints missed hold before repair, and it
  inserted 6,802 hold buffers (8,204 in runs/21, on a different placement).
- **ECO**: 880 hold delay cells; 156 nets over the ECO's slew limit, among
  them 63 slice input pins (44 of slice 1's configuration inputs, up to
  980.7 ps at ``g_slice[1].u_slice/cfg_wdata[28]`` on the routed
  extraction, on routes of about 300 um round slice 0); 227 slew buffers on
  149 nets, 76 of them on 49 nets into slice pins, and the scan outputs
  ``scan_out[32]`` to ``[38]`` buffered as in runs/22 (7, 7, 5, 4, 3 and 3
  buffers). After the ECO: setup +24.0 ps, hold +6.3 ps on its
  extraction. The Vt stage swapped no cell.
- **Finishing stage** (flow's extraction): setup +24.0, +185.8 and
  +247.1 ps and hold +27.3, +18.8 and +2.6 ps at SS, TT and FF. 45,619
  cells (taps and macros aside; 46,421 in runs/22), SLVT 6.0%.

``signoff run signoff/chondrite_osi.toml --record`` on this layout:
**SIGNOFF PASS**, 29 passed (not applicable: frozen, antenna, rebuilt,
faults, record), about 110 minutes:

==============================  =====================  =====================
figure                          runs/22 (recorded)     runs/23 (recorded)
==============================  =====================  =====================
setup, func, SS                 +23.4 ps               +24.0 ps
hold, func, SS / TT / FF        +25.1 / +20.9 / +11.3  +27.2 / +19.5 / +0.8 ps
hold, shift, FF                 +5.6 ps                +0.8 ps
port-register skew, SS          35.0 ps                31.5 ps (limit 47.05)
register clock-pin slew, TT     51.0 ps                38.2 ps (limit 60)
worst slew, capacitance         not in its record      308.9 ps (FF), 7.8 fF
IR, VDD / VSS                   1.26% / 0.96%          1.01% / 0.96% (1.7%)
power, virus workload at TT     431.2 mW               430.9 mW
placed cells                    46,421                 45,619
wire length                     774,961 um             779,065 um
==============================  =====================  =====================

The worst setup path at SS is the bridge's read-back family again
(``cfg_rdata[26]`` to ``u_bridge.result[26]``, +24.0 ps); the worst hold
paths at FF end on the tag skid spare registers of slice 0's spine
(``spare_data[65]``, +0.8 ps). The electrical check reads the slice's views, which now carry the pin
limits, and finds no pin over a limit at any corner and mode. The top's
reports on the flow's extraction (``make chondrite_osi-reports``,
runs/reports/chondrite_osi.txt) give the slice pins in func:

======  ==============================================  ===========================
corner  worst input transition (limit)                  worst output load (limit)
======  ==============================================  ===========================
SS      245.8 ps, slice 0 ``ks_nonce[2]`` (319.5 ps);   30.2 fF, slice 3
        least margin 57.9 ps, slice 7 ``ks_valid``      ``cfg_rdata[18]`` (92.16 fF)
TT      228.2 ps, slice 7 ``cfg_wdata[27]`` (319.4);    30.2 fF, same pin
        least margin 87.7 ps, slice 7 ``ks_valid``
FF      225.1 ps, slice 7 ``cfg_wdata[27]`` (319.5);    30.3 fF, same pin
        least margin 94.4 ps
======  ==============================================  ===========================

4,229 of 4,232 slice inputs are slower than the plan's BUFx2 transition at
that pin (about 11 ps at SS), and 853 of 3,384 outputs see more than the
plan's 4 fF (SS); the views' limits bound what that does inside the slice,
and flat timing times it.

Own checks (``make -k`` of the checks that ``make signoff`` runs, 46 min
beside the top's recorded run), all PASS:

- flat timing: setup +24.0 ps and hold +27.2 ps at SS, hold +3.1 ps at FF
  (+8.0 ps in runs/22); ``core_clk`` insertion 496.2, 398.6 and 350.9 ps
  and skew 86.4, 75.8 and 77.5 ps at SS, TT and FF (limits 600 and
  100 ps); slice clock inputs 16.8, 11.6 and 13.3 ps apart at SS, TT and
  FF (13.6 ps at SS in runs/22; the plan's figure is 15 ps);
- clock slew on every tree pin within the SS figures, register clock pins
  at TT 38.2 ps at the top and 46.5 ps in the slice;
- scan shift (slice 4 chains, 7,850 flops; top 40 chains, 73,203 flops),
  four-state reset at both levels, utilization 54.5% and aspect 2.47,
  channels, SLVT 7.4% and 6.0%, power feed points, and the damaged-input
  cases.


Time from an empty build folder
-------------------------------

On this machine (15 cores, 47 GB; THREADS 8, DROUTE_THREADS 13), stage by
stage from the flow's logs of this rebuild:

=====================================  ============  ==========================
step                                   time          largest parts
=====================================  ============  ==========================
slice flow, synthesis to GDS           3,579 s       hold 1,172 s, ECO 879 s,
                                                     route 816 s, tree 322 s
slice views, three corners             107 s
top flow, synthesis to GDS             7,084 s       route 2,981 s, ECO
                                                     2,842 s, grid 305 s
slice signoff, recorded run            25 min
slice signoff, release run             24 min
top signoff, recorded run              about 110 min
own checks (``make -k``, all)          2,751 s
=====================================  ============  ==========================

The top's route and ECO ran beside the slice's two signoff runs, and the own
checks beside the top's recorded run, so each of them would take somewhat
less alone. ``make signoff`` runs these one after another: about six hours
from an empty build folder. A top signoff run needs about 24 GB.

Left open
---------

- The top's ``signoff run --release`` on this layout was started right
  after its recorded run; its verdict is given in the README's release
  table once it has ended.
- Hold at FF is thin on the top: +0.8 ps in signoff (func and shift, both
  at ``g_slice[0].u_spine.u_tag_skid.spare_data``, as the flow's reports
  show), +3.1 ps in flat timing; runs/22 had +5.6 ps. The ECO repairs to a
  10 ps margin on its own extraction, and its new route took the rest.
- The slice clock inputs are 16.8 ps apart at SS (13.6 ps in runs/22),
  over the plan's 15 ps; skew across the hierarchy, the limit, is 86.4 ps
  against 100 ps.
- The plan's port drive and load (BUFx2, 4 fF) are not met at the top for
  4,229 slice inputs and 853 outputs at SS. The views' limits bound what
  that does to the loads inside the slice; the input limit bounds the
  loads of the pin's own net, and the cells behind the slice's input
  buffers see a transition that depends only weakly on the pin's, which no
  limit bounds. The views' input setup and hold arcs are single values at
  an ideal transition, so the timing of a slow slice input is flat
  timing's alone.
