Closure, third round: an ECO that keeps the guides, the slice signed off
========================================================================

This round started from the slice of fb2448f (runs/17), whose recorded
signoff run failed only on two pins 3.8 ps over the 320 ps slew limit at
SS, and from a top without a finished layout.

Cause of the two slew pins
--------------------------

Both pins, ``place8222/A`` and ``_35008_/A``, are loads of one net,
``_00328_``: the inverted output of ``s1_beat[0]``, an SDFHx1 at y 36 um,
to its scan successor beside it and to a buffer and an inverter at y 104
to 107 um (the 56 and 74 loads of runs/17 hang behind those two cells, not
on this net). Read from the layouts of the slice:

==================================  ==========  ============================
database and extraction             wire cap    slew at ``place8222/A``, SS
==================================  ==========  ============================
routed, before the ECO (its SPEF)   15.3 fF     225 ps
after the ECO's reroute, signoff    22.3 fF     331 ps (BUFx12f rule layout)
==================================  ==========  ============================

The ECO judged the net under its 240 ps bar and left it alone, then took
up every signal wire and routed the whole design again from a fresh
global route; the new route gave this untouched net 46% more wire
capacitance. The same reroute explains the setup moves of -27 to +8 ps
from one ECO to the next in runs/17.

The flow's extraction gives the same figures as signoff's on signoff's own
database (331.0 and 330.8 ps, with and without the cut resistances that
signoff's extraction sets), so the gap was the reroute, not the extractor.
The flow now sets the same cut resistances before each extraction
(``flow/extraction.tcl``), which keeps the two extractions on one model.

Fix: the ECO keeps the guides
-----------------------------

The ECO now opens an incremental global route before it inserts any cell
(``global_route -start_incremental``) and closes it after legalization
(``-end_incremental``), so that only the nets that it touched get new
guides; every other net is routed again on the guide that it had. On the
slice (commit ff14143, 13 threads):

- ECO: 1,054 hold delay cells and 150 slew buffers as before; the
  incremental global route took 61 s, and detailed routing converged to 0
  violations; the stage took 13 minutes with a peak of 19 GB.
- setup +21.6 ps before the ECO and +21.0 ps after it (the fresh route had
  given -17.7, +3.7, +5.1 ps from the same or nearly the same input in
  runs/17); hold +8.2 ps on the ECO's own two-corner session.
- finishing stage: setup +21.0, +181.5 and +271.1 ps and hold +34.4, +18.1
  and +8.7 ps at SS, TT and FF.

Slice of ff14143, recorded
--------------------------

``signoff run signoff/osi_slice.toml --record``, with no pending row for the
slice:

::

  SIGNOFF PASS osi_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: ... die_area_um2=17020 cell_area_um2=6477.4 wire_length_um=3.8383e+05
           power_mw=50.635 period_ns=0.941 setup_slack_ns=0.021016 hold_slack_ns=0.0065

- slack: setup +21.0 ps at SS (``s1_profile[0]`` to
  ``u_position.s2_tag_count[10]``), output setup +47.5 ps, hold +6.5 ps.
- electrical: no pin over its limit; worst slew ``_48341_/A`` 299.3 ps at
  SS against 320 ps.
- clocks: clock-pin slew 48.0 ps at TT against 60 ps; port-register skew
  14.7 ps at SS against 47.05 ps.
- IR: 0.467% on VDD and 0.416% on VSS against 0.7% (runs/images/osi_slice_ir.png).
- power 50.6 mW at the virus workload; routing, DRC, LVS, bench, gate-level
  runs, mutants and coverage pass.

Own checks on this layout: ``make check-utilization`` (54.5%, aspect 2.47),
``make check-scan-osi_slice`` (4 chains, 7,850 flops, SCAN SHIFT PASS) and
``make check-reset-osi_slice`` (RESET X PASS).

Slice released
--------------

``signoff run signoff/osi_slice.toml --release`` on the same layout
(ff14143), in its own output folder:

::

  SIGNOFF PASS osi_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top on the final slice's views
------------------------------

With the slice's views rewritten from its final layout, the top rebuilt
from placement (its netlist, floorplan and grid were unchanged in content)
with the flow of cb559cf, ``THREADS=8`` and detailed routing at 13 threads,
alone on the machine except for the slice's signoff runs:

- placement 170 s, tree 106 s, hold stage 99 s: 6,239 hold buffers in the
  first round and 7 in the second, 416 buffers from the slew repair after
  it; 43,607 standard cells after the hold stage (24,781 synthesized).
- global route: no overflow, setup **+41.4 ps** at SS (the top of runs/17,
  on earlier slice views, read -28.6 and -20.9 ps here).
- detailed route: 48 minutes, violations 5,166, 540, 350, 5 and 0 after
  each iteration, peak 21.5 GB.
- ECO: the first attempt stopped at once on an output port among the hold
  endpoints (``tag_ready[7]``), which the ECO took for a cell pin; a port
  now takes its delay cell on its own net (cb559cf). Second attempt:
  setup +20.8 ps and hold -19.1 ps through its SPEF before, 1,016 delay
  cells for hold and 186 slew buffers, incremental global route 62 s,
  detailed route 43 minutes on the kept guides (5,515, 647, 406, 23, 6, 6
  and 0 violations, peak 23.9 GB); after it setup +24.5 ps and hold
  +4.2 ps.
- finishing stage: setup +24.5, +217.4 and +276.4 ps and hold +13.0, +8.8
  and +4.4 ps at SS, TT and FF.

Top, recorded
-------------

``signoff run signoff/chondrite_osi.toml --record`` on that layout (flow of
cb559cf, slice of ff14143), with no pending row for the top's checks:

::

  SIGNOFF FAIL chondrite_osi (not signed off): 25 passed; failed: drc, slack, clocks, electrical;
    not applicable: frozen, antenna, rebuilt, faults, record
  figures: ... synth_cells=24781 die_area_um2=2.2467e+05 cell_area_um2=6988.2 wire_length_um=7.8329e+05
           power_mw=430.01 setup_slack_ns=0.024483 hold_slack_ns=-0.012564

- passed: lock, size, design, equiv, structure, rtl, bench (16 runs),
  coverage, gate-level runs (24), mutants, grid, macros, crossings, power
  (430.0 mW with the eight slices), LVS, placement, parasitics, corners,
  routing, exceptions, constrained, sdc, levels, goals and IR (1.12% on
  VDD and 0.95% on VSS against 1.7%; runs/images/chondrite_osi_ir.png).
  The run took 1 h 52 min.
- drc: 2,803 markers of M4.W.3 (an M4 width may not be an even multiple of
  0.024 um) and 31 of M9.W.5 (M9 at most 2 um wide), in 459 of 2,291
  windows.

  - M4.W.3: every marker lies inside a slice, on the V4 vias of the
    register files' and the template's macro grids, whose M4 landings
    pdngen draws as their whole overlap with the SRAMs' 0.096 um power
    pins (0.216 x 0.096 um, four minimum widths). A probe of the slice's
    own GDS, one 13 x 15 um window over a register file through the same
    deck, found 310 of them. The slice's own signoff DRC passed on two
    draws of 38 of its 189 windows (the recorded run and ``--only drc
    --seed 2``), so the slice's SIGNOFF PASS stands with these markers in
    its layout.
  - M9.W.5: the top's 16 um M9 straps under the bump columns.

- slack: hold -4.5 ps at SS, -7.6 ps at TT and -12.6 ps at FF, on input
  paths (``in_just[6]`` into ``g_slice[3].in_just_s[0]``, ``tag_data[298]``
  into ``g_slice[2].u_spine.u_tag_skid.spare_data[42]``; 513 endpoints at
  FF, 2.27 ns in all). Setup passes. The flow's own finishing stage had read
  hold +4.4 ps at FF. The cause: the SDC's port budgets count from the
  register whose clock arrives at the mean (``at_mean_arrival``), chosen
  when the SDC is read; the flow read the SDC before the parasitics and
  chose ``g_slice[0].tag_chan_s[3]`` (270.7 ps at FF), signoff reads the
  parasitics first and chose ``g_slice[5].cfg_addr_s[1]`` (253.6 ps). The
  same layout timed in one FF session with the parasitics read first gives
  -12.6 ps, as signoff.
- clocks: port-register skew 48.9 ps at SS against 47.05 ps: 136 of
  7,384 port registers, the worst ``g_slice[7].in_data_s[178]`` at 343.3 ps
  against a mean of 392.2 ps: the top's ingress registers of slice 7,
  which the tree stage balances to the slice registers they feed rather
  than to the mean of all port registers (review row C3). Not yet fixed.
- electrical: 22 pins over the 320 ps slew limit at SS (12 at TT, 8 at
  FF), worst ``wire20811/A`` at 685.5 ps. The worst three are loads of
  nets that the ECO's slew buffers drive: a BUFx4 beside the driver of a
  long wire leaves the whole wire behind it (``eco_slew_13``: 45 fF and
  7.3 kOhm to one load). The rest are scan input and scan enable tree
  buffers, configuration read-back registers and placement buffers, 0.1
  to 197 ps over.

Own checks on the final layouts of both levels
----------------------------------------------

====================================  ==========================================================  =======
check                                 result                                                      verdict
====================================  ==========================================================  =======
``make check-flat``                   SS: setup -69.5 ps on one endpoint, hold +2.1 ps; TT and    FAIL
                                      FF pass (hold +0.5 ps at FF); core_clk insertion 461.9,
                                      377.5 and 334.7 ps and skew 93.5, 87.3 and 85.7 ps at SS,
                                      TT and FF (limits 600 and 100 ps)
``make check-channels``               eight slices in one row, channels 10.368 um                 PASS
``make check-slvt``                   slice 7.4%, top 6.3% (limit 25%)                            PASS
``make check-scan-chondrite_osi``     40 chains, 73,179 flops shift                               PASS
``make check-reset-chondrite_osi``    every control output known after reset                      PASS
``make check-power-sources``          feed points on their wires, damaged copies caught           PASS
``make check-clock-slew``             register clock pins at TT: slice 48.0 ps, top 37.5 ps (60   PASS
                                      ps); every tree pin within its SS figure, both levels,
                                      corners and modes
====================================  ==========================================================  =======

The flat setup miss runs from ``g_slice[1].cfg_addr_s[4]`` in slice 1's
channel west to an inverter that placement left in the west column
(x 37.9 um), and back east to slice 1's ``cfg_addr[4]`` pin through the
ECO's BUFx4 beside that inverter: a 51.5 fF wire into the slice, whose
first cell (a hold delay cell) then takes 551 ps. The top's own timing,
through the slice's timing model, read +24.5 ps there.

Fixes in the flow (346a115), built only through the power grid
---------------------------------------------------------------

- the SDC is read after the parasitics in the ECO, finishing and view
  stages, as signoff reads it;
- the ECO's slew buffer stands halfway from the driver to its loads'
  centre;
- the top's M9 is eight 2 um fingers, 1 um apart, per bump column (on the
  power-grid stage every M9 shape is 2.0 um wide, both supplies in one
  piece);
- the slice's macro-grid vias have one row of cuts, and their M4 landings
  are cut to 0.072 um, three minimum widths (on the power-grid stage 1,250
  vias, both supplies in one piece).

Slice rebuilt with the fixes, recorded
--------------------------------------

The slice rebuilt from its power grid with the fixes (flow of c378022, the
slice's stages unchanged since): hold stage, global route +29.8 ps,
detailed route 937 s to 0 violations, ECO (1,071 delay cells, 150 slew
buffers) +21.6 ps before and +18.7 ps after, 945 s; finishing stage setup
+18.7, +183.9 and +273.5 ps and hold +33.9, +18.1 and +8.6 ps at SS, TT
and FF; 42,963 standard cells (the report now counted before the fill).
``signoff run signoff/osi_slice.toml --record``:

::

  SIGNOFF PASS osi_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: ... cell_area_um2=6478.7 wire_length_um=3.8395e+05 power_mw=50.647
           setup_slack_ns=0.018694 hold_slack_ns=0.007949

Slack, electrical (worst slew 290.6 ps), clocks (port-register skew
14.8 ps, clock-pin slew 46.5 ps), IR (0.467% and 0.415%) and the rest
pass. The same deck on three windows of the new GDS, over a 128x64 and a
64x64 register file and the template (13 x 15, 38 x 35 and 12 x 50 um),
finds no M4.W.3 marker; the old GDS gave 310 in the first of them. Its
other markers there lie in rules that signoff does not judge (they stand
in the top's run of stock-broken rules) or on the windows' cut edges.

Top rebuilt with the fixes, stopped at global route
---------------------------------------------------

The top rebuilt on those slice views with the fixes and a further rule in
its tree stage (5d53122): each group of port registers held within 20 ps
of those registers' mean offset, against the port-register skew (17
groups, at 142.1 ps, held to 154.4 ps). Its grid stage (2 um M9 fingers)
took 244 s; placement, tree and hold stages as before (5,132 hold
buffers). Global route read setup **-57.7 ps** (TNS -203.7 ps), against
+41.4 ps in the run above, on three paths:

- ``cfg_rdata[53]`` to ``u_bridge.result[21]``: the read-back registers
  in the west column clocked at 495 ps through a seven-buffer delay line;
- ``cfg_wdata[9]`` to ``g_slice[7].cfg_wdata_s[9]``;
- ``g_slice[1].slice_rst_n`` to the gate of slice 1's egress clock.

The run was stopped there. Both the new slice views and the new tree rule
changed the clocks that these paths see, and this run does not tell them
apart, so the tree rule was taken back out (not a fix until it is judged
on its own), and the top was started again without it.

Without the rule (flow of 9452186, same placement), the tree and hold
stages ran as before (5,108 hold buffers) and global route read
**-153.6 ps** (TNS -574.2 ps), with no overflow and 872,445 um of wire: the
reset register of slice 1's spine (``g_slice[1].slice_rst_n``) into the
gate of its egress clock, out_valid and tag_ready, through a chain of
wire buffers in which one 56 fF segment (``wire19367`` to ``wire13379``)
takes 180 ps at 542 ps of slew. That run was stopped too.

So the top's slack on its long control nets (slice resets, configuration
writes and read-back) moves by 100 to 200 ps between placements that
differ only in the power grid's top layers: the recorded top's +41.4 ps
at global route was not a margin. These nets need re-registering in the
channels or a placement that keeps their repeater chains short before the
top is routed again.
