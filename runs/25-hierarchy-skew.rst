Skew across the hierarchy: the top's clock balance moved up to the new slice tree
================================================================================

On the layouts of runs/24 the clock skew across both levels read 101.0 ps
at SS in flat timing (``make check-flat``), over the 100 ps limit: the
top's earliest register, ``g_slice[0].u_spine.out_valid``, was clocked at
392.2 ps and slice 1's latest flop at 493.2 ps. The clock balance of the
top's ECO holds the top's register groups inside a window after the slice
pins' mean arrival. That window, +130 to +220 ps, had been set from the
slices of runs/20, whose flops came 147.8 to 220.0 ps after their pins;
the slice of runs/24 has a later tree, whose flops come up to 228 ps after
its pins, and the spine groups n0r to n7r (the top's registers on each
slice's spine) stood at the window's low edge.

The slice is unchanged: the layout of runs/24 (flow of 583b009). The top
was taken again from its routed database of runs/24 (flow of d7840fa),
through the ECO, the Vt stage and the finishing stage.

Changes
-------

- **Clock balance window** (9e19b6d): +140 to +228 ps after the slice pins'
  mean, so that the top's registers stay within 88 ps of the slices' latest
  flop. The balance read the slice pins at 263.5 to 269.3 ps (mean
  265.3 ps) at SS, and gave six spine groups (n0r, n1r, n3r, n4r, n5r,
  n6r, 397.8 to 405.9 ps) one fine delay cell each (BUFx2 in SLVT,
  17.3 ps), and took one from the group s2g16 (507.1 to 507.7 ps). n2r and
  n7r (406.4 and 410.6 ps at their earliest) were already inside the window.
  The columns' fine cells were as before (one in columns 1 and 4 to 7).
- **Slew pass in the Vt stage** (0281563). The first signoff run of this
  layout failed its electrical check on one net: the readback select
  ``net11552``, a BUFx5 in LVT beside the configuration bridge driving 37
  AO22 and AO221 inputs of the nonce readback muxes, reached 320.2 ps at
  its far loads at SS and 322.1 ps at FF, against the cells' 320 ps limit
  (3 pins over at SS, 9 at FF, in func and shift). The ECO had seen that
  net over its own 240 ps slew limit before its route, and left it to its
  driver, since a BUFx4 beside a driver of more than eight loads relieves
  nothing (runs/17); its route then took the far loads to 320.2 ps. The
  flow's extraction after the ECO read the same 320.19 ps as signoff at
  SS. The Vt stage, which swaps flavours on the routed database and keeps
  every wire, now ends with a slew pass: a net with a load pin over 310 ps
  at SS or FF gets its driver's SLVT twin, a swap that puts a path under the
  hold floor goes back, and any pin still over 320 ps is named in its
  report. On this layout it swapped one driver (``place11552``, BUFx5 LVT
  to SLVT), and the far loads read 310.8 ps, with setup and hold
  unchanged.

Top
---

ECO (4,306 s, beside the slice's recorded and release runs): extraction
before it read setup +37.5 ps and hold -25.4 ps; 173 nets over its slew
limit; 2,384 delay cells for hold (2,908 in runs/24); 254 slew buffers on
167 nets; after its route, setup +45.1 ps and hold -2.4 ps. The Vt stage
read hold +2.3 ps on the same database and SDC read afresh (a gap of
4.7 ps, not traced; 4.0 ps in runs/24), took 282 cells one flavour slower
(hold +2.3 to +5.3 ps) and then swapped the one slew driver. The finishing
stage read setup +45.1, +257.0 and +298.3 ps and hold +24.4, +18.8 and
+5.9 ps at SS, TT and FF. The top has 45,798 cells (taps and macros
aside), 5.7% SLVT, 7,593.5 um2 of standard cells.

Signoff
-------

Slice, the layout of runs/24: ``signoff run signoff/osi_slice.toml
--record`` at 9e19b6d gave **SIGNOFF PASS**, 28 passed, and wrote the
figures of dc79d4e again unchanged (the bench with the counts run of
f502462 takes 46,709 cycles, as recorded); ``--release`` at 9e19b6d gave
**SIGNOFF PASS**, 29 passed (not applicable: frozen, antenna, rebuilt,
levels, faults).

Top: the first recorded run of this layout, before the slew pass, failed
its electrical check on ``net11552`` (above) and was stopped. On the
layout with the slew pass, ``signoff run signoff/chondrite_osi.toml
--record`` (recorded at dc82007) gave **SIGNOFF PASS**, 29 passed (not
applicable: frozen, antenna, rebuilt, faults, record), electrical 13 of 13.

==============================  ==================  ==================
figure                          runs/24             runs/25
==============================  ==================  ==================
setup, func, SS                 +41.0 ps            +45.1 ps
hold, worst corner (FF)         +3.3 ps             +4.8 ps
power, virus workload at TT     437.7 mW            437.6 mW
standard-cell area              7,068.3 um2         7,032.0 um2
wire length                     771,724 um          771,357 um
==============================  ==================  ==================

The worst setup path at SS is still the configuration bridge's readback,
into ``u_bridge.result[21]``; the worst hold path at FF runs from
``tag_data[589]`` to slice 4's tag skid register ``spare_data[77]``, in
both modes. Port-register skew 34.0, 26.2 and 26.7 ps at
SS, TT and FF against 47.05 ps (44.0 ps at SS in runs/24); IR drop 1.029%
VDD and 0.998% VSS against 1.7%, 1.53% in all with the slice's 0.498%;
mutants 30 of 30 and 20 of 20 in control; line and branch coverage 99.7%
and 99.6%.

``signoff run signoff/chondrite_osi.toml --release`` at dc82007:
**SIGNOFF PASS**, 30 passed (not applicable: frozen, antenna, rebuilt,
faults), with the recorded figures unchanged; the figures above (port
skew, IR, mutants, coverage) were read from this run's report. The slice's
release run at 9e19b6d read mutants 30 of 30 and 20 of 20, coverage
99.6% and 99.4%, port-register skew 20.6 ps and IR 0.498%, as in runs/24.
The top's report excerpts (runs/reports/chondrite_osi.txt) and IR
picture are of this layout; the slice's are unchanged.

Own checks
----------

``make -k`` of every own check of ``make signoff`` on both final layouts
(the IR pictures, ``make ir-maps``, were drawn afterwards from the
recorded run's IR results): all pass.

- Flat timing across both levels: setup +29.7 ps and hold +26.2 ps at SS,
  hold +2.5 ps at FF; insertion delay 492.6, 399.8 and 353.3 ps and skew
  89.3, 79.8 and 79.7 ps at SS, TT and FF (limits 600 and 100 ps). The
  earliest register at SS is now ``g_slice[2].u_spine.out_valid`` at
  403.4 ps (392.2 ps in runs/24); the latest is slice 1's
  ``u_iv_queue.entry_counter[82]`` at 492.6 ps. The slice clock inputs
  arrive at 262.1 to 280.2 ps at SS, 18.1, 10.7 and 7.3 ps apart at SS, TT
  and FF.
- Scan shift through 40 chains of 74,227 flops at the top and 4 chains of
  1995, 1995, 1995 and 1993 flops in the slice; four-state reset at both
  levels.
- Slice utilization 56.3%, aspect 2.50; slice channels 10.368 um; SLVT
  10.8% in the slice and 5.7% at the top; register clock-pin slew at TT
  49.0 ps in the slice and 38.2 ps at the top; power sources; each check's
  damaged input fails as it should (fault cases).

The skew miss of runs/24 is closed, and its row in signoff/pending is
gone.

Time
----

Stage times on 15 cores and 47 GB (THREADS 8, DROUTE_THREADS 13): the top's
ECO 4,306 s (2,789 s in runs/24, which ran beside less), Vt 50 s,
finishing 252 s, GDS 49 s, handoff views about 6 min; the slice's
recorded signoff run 32 min and its release run 32 min, both beside the
top's ECO. The top's first recorded run stopped at its electrical check after
about 56 minutes; the second took 127 minutes, with the own checks (about
60 minutes, flat timing at three corners the longest) beside it; the
top's release run took 119 minutes, beside the report sessions of both
levels (``make LEVEL-reports``; the slice's took 5 minutes).

Left open
---------

- The slice clock inputs are 18.1 ps apart at SS in flat timing, against
  the plan's 15 ps (10.7 and 7.3 ps at TT and FF); skew across the
  hierarchy, which the specification limits, is within its 100 ps.
- The slice's tree at the tree stage: latest 241.4 ps and spread 68.6 ps
  in the flow's report (runs/24), against the plan's 250 and 60 ps.
- Hold at FF stays thin: +4.8 ps in the top's signoff, +2.5 ps in flat
  timing across both levels.
- The ECO's hold reading after its route and the Vt stage's reading of
  the same database differ by 4.7 ps at FF (4.0 ps in runs/24), not
  traced.
- The ECO leaves a slew net of more than eight loads to its driver, and
  its route can then take it over the cells' limit, as with
  ``net11552``. The Vt stage's slew pass mends such a net only by its
  driver's SLVT twin; a net that is still over 320 ps after that is named
  in its report (``eco_vt.rpt``) and left, and signoff's electrical check
  would fail on it. On this layout there is none.
- Carried from runs/23: the plan's port drive and load not met at most
  slice pins, which the views' limits bound (integration notes, "Slice
  pins").
