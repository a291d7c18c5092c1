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
