Owed and stale counts to 15: both levels laid out again
=======================================================

The owed and stale tag counts of the channel state unit were three bits per
channel and stopped at 7. The engine may hold seven IVs of a channel, and
four more can wait in the slice's IV queue and two in the top's IV register
slice, so 13 IVs of a channel can be outstanding at the top's ports. With
the counts stopped at 7, the swaps that found no tag made too few tags
stale, and once stale had run out an old late tag was written as the
current one. The counts run of the testbench now ends with that case (seven
IVs held by the engine model, four queued in the slice and two in the
register slice, the next one dropped, every tag returned late). On the
three-bit RTL it fails:

::

   backlog: TAG_LATE reads 7, expected 13
   backlog: TAG_DUPLICATE reads 5, expected 0
   backlog: multiframe 18 frame 0 tag byte 0 is 8a, expected 00

With both counts four bits wide, stopping at 15, the twelve runs pass
(39.6 s of processor time). The walk of the same run takes the counts to
their new stop, with the engine model holding 17 IVs of each channel.

Two changes of the flow came with it:

- **CI leaves the final slice views alone.** ``make ci`` copied the placed
  slice's views over build/osi_slice/views, the folder that the hand-off,
  the top's flow and the top's sign-off read, and the copies were newer
  than their key, so make never rebuilt them. The top's early run now reads
  the placed views from their own folder through the sign-off
  configuration's ``slice_views`` variable.
- **The slice outline stays within its goal.** The wider counts add 128
  flops and their logic, and synthesis gave 39,779 cells (37,390 before).
  The outline derived at 54% came out 84.672 x 207.36 um (17,557 um2), over
  the 17,300 um2 goal of the slice's limits. The floorplan now reads that
  goal and keeps the widest grid width within it:

  ::

     Outline: cells 5170 um2 + scan 582, with 15% allowance 6614; macros 2586; core 17259 um2; 84.672 x 207.360 um
     Outline within the 17300 um2 goal: 82.944 x 207.360 um, planned utilization 55.0%

Slice
-----

The slice was built from synthesis with the flow of 583b009 (RTL of
aca8e4e).

The flow ran as in runs/23, but with more to repair: after the clock tree,
583 endpoints were inside the flow's setup margin, led by the new count
logic (``u_chan_state.stale[54]``, the beat's count muxed from 64 channels
into the due compare), and the tree stage took 894 s (322 s in runs/23) and
the hold stage 2,173 s (1,172 s). The hold stage inserted 1,718 hold
buffers. Global route: no overflow, setup +1.1 ps. Detailed route
converged to 0 violations (12,592 in the first iteration). The ECO placed
1,046 delay cells for hold and 176 slew buffers on 176 nets (1,071 and 150
in runs/23), and its extraction read setup +13.0 ps and hold +7.5 ps. The
finishing stage read setup +13.9, +192.3 and +286.4 ps and hold +32.1,
+18.5 and +7.7 ps at SS, TT and FF. The 46,335 cells (42,963 before) are
close to the 48,000 ceiling, and 10.8% of them are SLVT (7.4%).

``signoff run signoff/osi_slice.toml --record``: **SIGNOFF PASS**, 28
passed (not applicable: frozen, antenna, rebuilt, levels, faults, record),
42 minutes beside the top's flow.

==============================  ==================  ==================
figure                          runs/23             runs/24
==============================  ==================  ==================
synthesized cells               37,390              39,779
outline                         82.944 x 205.2 um   82.944 x 207.36 um
utilization (own check)         54.5%               56.3%
setup, func, SS                 +24.2 ps            +14.3 ps
hold, worst corner (FF)         +7.4 ps             +5.1 ps
port-register skew, SS          14.8 ps             20.6 ps (limit 47.05)
register clock-pin slew, TT     46.5 ps             49.0 ps (limit 60)
IR drop, VDD / VSS              0.467% / 0.416%     0.498% / 0.466% (0.7%)
power, virus workload at TT     50.65 mW            51.60 mW
wire length                     384,565 um          417,681 um
placed cells                    42,963              46,335
==============================  ==================  ==================

The worst setup path at SS now runs from ``ks_chan[2]`` to
``u_chan_state.stale[54]``. The worst hold path at FF is
``cfg_wdata[5]`` to ``commit_chan[5]``. Mutants at the slice: 29 of 30
caught (bar 85%), 20 of 20 in control. The survivor, number 13, inverts
bit 0 of channel 16's stale count where it is muxed into the swap's
compare.

Top
---

The top was built from synthesis on the final slice's views, with the
flow of 583b009: synthesis (24,817 cells, as before), floorplan, grid,
placement (setup +100.9 ps with estimated wires), clock tree and hold stage
(5,501 hold buffers, 6,802 in runs/23), global route with no overflow,
setup +40.8 ps and hold -8.5 ps before the ECO. The slice's new outline is
as tall as the plan's (207.36 um) and the slice pitch stays 93.312 um, so
the top's die and floorplan keep their size.

Detailed route converged to 0 violations in 7,045 s. The ECO stage's
extraction of the routed top read setup +37.5 ps and hold -25.4 ps (FF),
and the ECO began to repair 173 slew nets and 2,113 hold endpoints. The
session ended before the ECO, the finishing stage and the views had
finished, and their results were not kept.

No signoff run and none of the own checks that read the final top have run
on this layout. Until they have, the top's signed-off figures are those of
runs/23, whose slices hold the three-bit counts.

Time
----

Stage times of this session, on 15 cores and 47 GB (THREADS 8,
DROUTE_THREADS 13). The slice's flow ran beside a CI run and several short
bench simulations, and the top's beside the slice's signoff run, its
mutant run and bench simulations, so each took longer than it would alone.

=====================================  ============  ==========================
step                                   time          largest parts
=====================================  ============  ==========================
slice flow, synthesis to GDS           8,159 s       ECO 2,408 s, hold 2,173 s,
                                                     route 1,783 s, tree 894 s
slice views, three corners             161 s
slice signoff, recorded run            42 min
top flow, synthesis to global route    1,643 s       grid 445 s, placement 344 s
top flow, detailed route               7,045 s       0 violations
=====================================  ============  ==========================

The slice's flow took more than twice the 3,579 s of runs/23. The new count
logic sets the slice's worst paths, so the tree stage's repair (583
endpoints inside its margin) and the hold stage's repair (1,031 setup
endpoints repaired around the hold buffers) ran longer, and at 56% the
first detailed-route iteration found 12,592 violations. From an empty build
folder, ``make signoff`` therefore now takes more than the six hours that
runs/23 gave.

Left open
---------

- The top on the new slice: its flow from the ECO on (or from synthesis
  where the build folder is lost), then
  ``signoff run --record`` (about 110 minutes) and the own checks. Until
  then the top's signed-off figures are those of runs/23, on the
  three-bit counts.
- Release of both levels on these layouts (``--release`` on each).
- Mutants: with the counts run's late tags, the slice's mutant run catches
  30 of 30 (``signoff run --only mutants`` at 7f364be). Inverting bit 0 of
  the owed count of an even channel in the swap's compare is still not
  caught by any run (tried by hand on channels 0, 16 and 40), and the new
  checks cover slice 0 only (doc/testplan.rst, "Stale count in the swap's
  compare").
- The slice's tree at the tree stage: latest 241.4 ps and spread 68.6 ps
  in the flow's report, against the plan's 250 and 60 ps (runs/13 read
  228.5 and 58.0 ps); the flat figures of the final slice come with the
  top's own checks.
- CI passed at 54fb0d6 in 1,412 s beside the slice's flow and at fc71071
  in 1,439 s beside the top's, over its 20-minute aim in both.
- The slice's setup margin fell from +24.2 to +14.3 ps and its hold at FF
  from +7.4 to +5.1 ps; flat timing inside the slice has read 4 to 6 ps
  worse hold than the slice alone.
- Carried from runs/23: hold at FF on the top +0.8 ps, the slice clock
  inputs 16.8 ps apart at SS (plan 15 ps), and the plan's port drive and
  load not met at most slice pins.
