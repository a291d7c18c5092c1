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

Detailed route converged to 0 violations in 7,045 s in the first session
of this round, and the session ended during the ECO, whose results were not
kept. The next session found an empty build folder and built both levels
again from synthesis. The slice came out identical, to the figures above
(setup +13.9 ps and hold +7.7 ps at the finishing stage), and so did the
top up to detailed routing (5,501 hold buffers, global route setup +40.8 ps,
0 violations after route).

The ECO's first result missed hold. Its extraction read setup +37.5 ps and
hold -25.4 ps, it placed 2,113 hold delay cells and 173 slew nets' buffers,
and after its route it read hold +4.0 ps. The Vt stage, which reads the
same database and parasitics, then read -4.7 ps at FF, and the finishing
stage agreed:

::

   ff setup 298.5 ps hold -4.7 ps
   0.0  250.7 v input external delay
   251.4 v tag_data[714] (in)
   308.2 v g_slice[5].u_spine.u_tag_skid.spare_data[74]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
   -4.7   slack (VIOLATED)

The port budgets count from the register at the mean clock arrival
(``at_mean_arrival``), which is chosen when the SDC is read. The ECO read
the SDC before its clock balance moved the top's register groups, so its
hold repair counted from a reference that the balanced clock no longer had.
On one database and one extraction, the ECO's reading and the Vt stage's,
which reads the SDC afresh, differed by 8.7 ps. Two changes followed
(d7840fa). The clock balance now
reads the SDC again once it has moved the groups, and the ECO then placed
2,908 hold delay cells, 254 slew buffers on 167 nets, and read hold
+4.3 ps after its route, where the Vt stage read +0.3 ps. That gap of
4.0 ps remains and was not traced. The Vt stage also takes the logic cells on paths
under its 10 ps hold margin one flavour slower (SLVT to LVT, LVT to RVT),
which keeps every wire, and takes back a swap that costs setup. On the
first ECO's result that pass took hold from -4.7 to -1.9 ps (846 cells),
and on the second from +0.3 to +3.1 ps (233 cells, mostly the BUFx2 input
buffers of the tag ports).

The finishing stage read setup +41.0, +256.2 and +300.3 ps and hold
+24.2, +18.7 and +3.1 ps at SS, TT and FF. The top has 46,307 cells (taps
and macros aside), 5.6% SLVT, 7,629.8 um2 of standard cells.

``signoff run signoff/chondrite_osi.toml --record`` at 58d2bf4: **SIGNOFF
PASS**, 29 passed (not applicable: frozen, antenna, rebuilt, faults,
record), 116 minutes. Setup +41.0 ps at SS (``cfg_addr[4]`` to
``u_bridge.result[21]``), hold +3.3 ps at FF in both modes (``tag_data[993]``
to slice 7's tag skid register ``spare_data[97]``), port-register skew 44.0,
33.5 and 33.1 ps at SS, TT and FF against 47.05 ps, IR drop 1.03% VDD and
1.00% VSS, 437.7 mW, mutants 30 of 30 and 20 of 20.

The own checks on both final layouts pass (scan shift through 40 chains of
74,227 flops at the top and 4 of 7,978 in the slice, reset, utilization
56.3%, slice channels, SLVT 10.8% and 5.6%, register clock-pin slew 49.0
and 38.3 ps at TT, power sources, fault cases) except flat timing. Across
both levels it reads setup +29.2 ps and hold +26.1 ps at SS and hold
+2.2 ps at FF, insertion delay 493.2, 400.2 and 355.9 ps, and skew 101.0,
86.8 and 87.6 ps at SS, TT and FF. The skew at SS misses its 100 ps limit
by 1.0 ps (see "Left open").

Time
----

Stage times on 15 cores and 47 GB (THREADS 8, DROUTE_THREADS 13). In the
first session, the slice's flow ran beside a CI run and short bench
simulations, and the top's beside the slice's signoff run, its mutant run
and bench simulations. In the second, both levels were built from an
empty build folder, with the slice's release run beside the top's flow and
testbench simulations on three cores throughout.

=====================================  ============  ============  ==========================
step                                   first         second        largest parts (second)
=====================================  ============  ============  ==========================
slice flow, synthesis to GDS           8,159 s       3,585 s       ECO 1,004 s, route 991 s,
                                                                   hold 826 s
slice views, three corners             161 s         92 s
slice signoff                          42 min        36 min        release run
top flow, synthesis to global route    1,643 s       799 s         grid 258 s
top flow, detailed route               7,045 s       2,999 s       0 violations
top flow, ECO                          not ended     2,494 s and   the second with the SDC read
                                                     2,789 s       again after the balance
top flow, Vt, finishing, GDS                         245 s
top handoff views                                    6 min
top signoff, recorded run                            116 min
own checks                                           about 60 min  flat timing 3 corners
=====================================  ============  ============  ==========================

The slice's flow took more than twice as long in the first session as in
the second, on the same inputs and with the same result, so the jobs beside
it, not the design, set most of that time. The second session's slice flow
took 3,585 s against the 3,579 s of runs/23.

Left open
---------

- Skew across the hierarchy at SS: 101.0 ps against 100 ps in
  ``make check-flat`` (signoff/pending). The top's earliest register,
  ``g_slice[0].u_spine.out_valid``, is clocked at 392.2 ps and the latest
  slice flop at 493.2 ps. The clock balance's window (+130 to +220 ps after
  the slice pins' mean) was set from the slices of runs/20, whose flops
  came 147.8 to 220.0 ps after their pins. The new slice's tree is later
  (latest 241.4 ps at the tree stage), so the window no longer holds the
  top's registers within 100 ps of the latest slice flop. The next step is
  a window moved up by the slice's later tree, then the ECO, the finishing
  stage and the top's signoff again (about three hours).
- Release of the top on this layout (``--release``), and new recorded runs
  at both levels first: the counts run grew at f502462, after both
  recorded runs, and the recorded figures hold the bench's length.
- The slice's tree at the tree stage: latest 241.4 ps and spread 68.6 ps
  in the flow's report, against the plan's 250 and 60 ps (runs/13 read
  228.5 and 58.0 ps).
- The slice clock inputs are 18.2 ps apart at SS in flat timing, against
  the plan's 15 ps (10.8 and 10.1 ps at TT and FF).
- The ECO's hold reading after its route and the Vt stage's reading of the
  same database still differ by 4.0 ps at FF, not traced.
- CI passed at 54fb0d6 in 1,412 s beside the slice's flow and at fc71071
  in 1,439 s beside the top's, over its 20-minute aim in both. The counts
  run of f502462 adds about 3 s to each bench check.
- The slice's setup margin fell from +24.2 to +14.3 ps and its hold at FF
  from +7.4 to +5.1 ps. Flat timing reads hold +2.2 ps at FF across both
  levels.
- Carried from runs/23: the plan's port drive and load not met at most
  slice pins, which the views' limits bound.
- The top's report excerpts (runs/reports/chondrite_osi.txt, ``make
  chondrite_osi-reports``) and the slice-pin margins in them are still those
  of runs/23; they were not made again on this layout. The top's layout and
  IR pictures (runs/images) are of this layout.
