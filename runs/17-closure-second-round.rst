Closure, second round: slice electrical and setup, top global route
=====================================================================

This round started from the follow-up slice flow of bc174c8 (60 ps setup
margin, scan enable nets split after the gate split) and the top clock
plan of runs/16, whose global route had stopped with GRT-0228.

Slice of bc174c8, recorded
--------------------------

The layout of bc174c8 (finishing stage: setup +17.5 ps at SS) went through
``signoff run signoff/osi_slice.toml --record`` (28 minutes):

::

  SIGNOFF FAIL osi_slice (not signed off): 26 passed; failed: slack; open: electrical

- slack: setup +18.8 ps at SS and hold +3.1 ps; the check failed only
  because the pending row ``osi_slice:slack`` had nothing left under it.
- electrical: 51 pins over the 320 ps slew limit at SS (1 at TT and FF), in
  three groups, each with its own cause:

  ================================  =======  ==========================================
  pins                              slew     cause
  ================================  =======  ==========================================
  ``s4_byte_lane[11]`` D            502 ps   one TIELOx1 for 13 pins and 16 ports across
                                             the slice (synthesis maps each constant to
                                             a single tie cell); the same at every corner
  ENA of 42 clock-gate copies       up to    the gate split hangs every copy on its
  (tag and overhead gates)          372 ps   original's enable net, and no repair ran
                                             after the split
  three HB4xp67 at SRAM inputs      332 ps   hold delay cells at the register files'
                                             data pins, 12 ps over once routed
  ================================  =======  ==========================================

Fixes, all in the flow: every constant load gets its own tie cell in the
placement stage (``repair_tie_fanout``, after scan stitching: 28 TIELO and
256 TIEHI), and the hold stage ends with ``repair_design`` at a 15% slew
margin (14 nets, 26 buffers on the slice).

Slice rebuilt with the fixes
----------------------------

Rebuilt from placement with the two fixes (flow of 76d516f): detailed
routing converged to 0 violations in 12 minutes at 13 threads. Setup read
+9.1 ps through the routed SPEF before the ECO and -17.7 ps after it (hold
-15.9 ps before, +0.1 ps after): the ECO's fresh global route took 27 ps
from input-port paths into the key switchover registers (``ks_chan`` into
``u_iv_queue.entry_nonce``, through a 45-pin BUFx3 and an AO21x1 at 214 ps
of slew). The tree stage had left them at +52.9 ps on placement
parasitics. The previous build gained 7 ps in its ECO; the spread of the
ECO's reroute is therefore about +-30 ps. The hold stage now repairs setup
once more, to the margin plus 30 ps, and then hold again.

Top: global route
-----------------

On the bc174c8 slice views, with the flow of runs/16:

- With the trunk's non-default rule (0.12 to 0.16 um wide, 0.144 um apart)
  global routing stops at once with GRT-0228, an edge usage of 65,278
  against a limit of 3,300: a counter below zero. The same rule at the
  layers' own width with the wide spacing stops the same way. Double
  spacing at the layers' width (0.048 um on M5, 0.064 um on M6 and M7), as
  the tree builder gives its root nets, routes. The trunk now takes that
  rule (specification, Clock tree).
- Without the rule, three congestion iterations left 209,773 of overflow
  on over 10,000 gcells of zero horizontal capacity: over the slices, where
  M2 to M6 are blocked. Global placement had put the register bridge's
  result and copy registers at mid-height in the channel beside slice 3,
  and repair chains of 180 um (``place11890`` at x 505.6 um to
  ``place11891`` at x 686.7 um, both at y 121 um) straight across slices 5
  and 6.
- The channels are now hard placement blockages over the slices' band until
  the placement stage has legalized its cells; global placement still
  leaves about 230 cells inside, and the scan enable tree and repair put
  others there, so each is moved out to the channel's nearer end before
  every legalization. The keep-outs are removed at the end of placement,
  so the tree and hold repair use the channel rows.
- With both changes, global routing has no overflow after 50 congestion
  iterations in 90 s at 4 threads. Three iterations left 7,484 of overflow
  on 49 nets over slice 0, from the west column to slice 1's west pins.
- Timing on that global route: -76.9 ps at SS (TNS -1,092 ps), against
  +28.5 ps after hold repair on placement parasitics. The worst paths run
  from the configuration registers in the west column (clocked at 418 ps
  through the bridge's gate and a six-buffer delay line) to the multiframe
  controller's gate enables in the south band (clocked at 285 ps), and from
  the bridge to its result registers. The top's repair now keeps 100 ps in
  hand before routing (the slice keeps 60).

Slice of 506883d, recorded
--------------------------

The slice rebuilt with the second setup repair (flow of 506883d) read, in
its own stages: global route +25.1 ps, +34.1 ps (hold -14.1 ps) before the
ECO and +41.9 ps (hold 0.0 ps at the ECO's 5 ps margin) after it; the
finishing stage +41.9 ps setup at SS and hold +17.2, +9.3 and +1.9 ps at
SS, TT and FF. ``signoff run --record`` (18 minutes):

::

  SIGNOFF FAIL osi_slice (not signed off): 26 passed; failed: slack, electrical

- slack: setup +36.4 ps at SS; hold -0.35 fs at FF on one endpoint,
  ``in_chan[1]`` to ``s0_chan[1]``, against the port's budget. The ECO
  judges hold with a 5 ps margin before its new route, and the new route
  moved this endpoint to 0.0 ps.
- electrical: 11 pins over 320 ps at SS (from 51): two hold delay cells
  before SRAM inputs (344 and 336 ps), the enable pins of one gate's seven
  copies (321 to 326 ps), one flop input (329 ps) and one gate output
  (321 ps). Routed slews came out up to 20% above the placement estimate
  that the hold stage's repair used with its 15% margin.
- passed: routing, DRC, LVS, clocks, IR, power (50.5 mW), bench, gate-level
  runs, mutants, coverage and the rest. The pending rows for slack and
  electrical were taken out before the run, so both count as failures.

The hold stage's slew repair now keeps a 30% margin and runs again after
the second hold round, and the ECO mends hold to 10 ps.

Slice of d01b825, recorded
--------------------------

With the hold stage's slew repair at 30% (run after each hold round) and
the ECO's hold margin at 10 ps, the slice read +29.8 ps on its global route,
+21.6 ps before the ECO and +3.7 ps after it, hold +30.6, +15.3 and +7.1 ps
at SS, TT and FF in the finishing stage. ``signoff run --record`` (the
pending rows for the slice taken out):

::

  SIGNOFF FAIL osi_slice (not signed off): 26 passed; failed: electrical

Slack passed at every corner and mode (setup +7.8 ps at SS, hold +3.4 ps). Six pins
stayed over the slew limit at SS, 321 to 331 ps: three hold delay cells
before SRAM inputs, a flop output, a scan input and one gate input.

The ECO's own timing read those nets well under the limit: a hold delay
cell at 259.8 ps that signoff read at 330.6 ps once the ECO had rerouted.
The ECO's SPEF also lost the parasitics of 356 scan enable nets named like
their buffers (STA-1652), which had made 14 ps of hold misses out of
endpoints that pass. The ECO now renames those nets before it extracts,
and gives every net over three quarters of the limit a BUFx4 beside its
driver.

ECO rounds on that layout
-------------------------

==============================================  =========  =========  ======
ECO                                             cells      setup SS   hold
==============================================  =========  =========  ======
hold margin 5 ps, HB cells (layout of d01b825)  HB cells   +3.7 ps    +7.1 ps FF
hold margin 10 ps, HB1 and up, BUFx4 on every   1,052 HB,  -42.1 ps   +1.6 ps FF
net over 240 ps                                 82 BUFx4
==============================================  =========  =========  ======

The second round's misses were its own doing: an HB1xp67 (62 ps at SS) in
front of the inputs' first flops (``in_data`` to ``s0_data``), and a BUFx4
put in front of a 74-pin net whose driver was stronger. The ECO now puts a
BUFx2 on the smallest hold misses, asks for setup slack of one and a half
times the cell's delay, and buffers only nets of at most eight loads.

Slice with the ECO's buffer and slew rules, recorded
----------------------------------------------------

With the ECO's cell choice and slew rules above (1,054 delay cells, 80
buffers), the slice read +21.6 ps before the ECO and +20.8 ps after it;
the finishing stage: setup +20.8, +178.8 and +268.5 ps and hold +27.7,
+16.3 and +7.9 ps at SS, TT and FF. ``signoff run --record``:

::

  SIGNOFF FAIL osi_slice (not signed off): failed: electrical

Slack passed at every corner and mode. Three pins stayed over the slew
limit at SS, all hold delay cells from the hold stage driving SRAM inputs:
``hold9286`` 352 ps, ``hold9306`` 346 ps, ``hold9284`` 336 ps. The ECO had
not buffered them, since its own extraction read them under 240 ps. The
ECO now buffers every delay cell's net that reaches an SRAM, whatever it
reads (70 more nets).

Top: routed on the slice of 506883d
-----------------------------------

The top was built through detailed routing on the views of the slice of
506883d (flow of 506883d with the wider legalizer search of d01b825,
``THREADS=8``, detailed routing at 13 threads):

- placement with the channel keep-outs: 312 cells moved out after global
  placement; after the tree, hold repair added 9,388 buffers and 22 in its
  second round, and the setup repair after it reached its margin;
- global route: no overflow, setup -28.6 ps at SS (TNS -105.7 ps), from
  -76.9 ps with the 20 ps margin;
- detailed route: 50 minutes, 10,833 violations after the first iteration,
  1,414, 799, 28, 3 and 3 after the next five (peak 20.7 GB);
- through a SPEF before the ECO: setup -10.7 ps (TNS -41.1 ps) and hold
  -28.3 ps at SS and FF together.

The ECO (1,404 delay cells for hold) was killed twice by the out-of-memory
killer in its detailed route (21.7 and 23.7 GB), each time beside a slice
run, so the top has no finished layout and no signoff verdict. A top built
on the final slice's views read -20.9 ps (TNS -33.6 ps) on its global route
with 6,004 hold buffers; it was stopped to free memory for the slice.

Slice of fb2448f, recorded
--------------------------

With every delay cell's net into an SRAM buffered (150 ECO buffers, 1,054
delay cells), the slice read +5.1 ps of setup after the ECO (+21.6 ps
before it) and hold +29.8, +16.0 and +7.2 ps at SS, TT and FF in its
finishing stage. ``signoff run --record`` (17 minutes, no pending row for
the slice):

::

  SIGNOFF FAIL osi_slice (not signed off): 27 passed; failed: electrical
  figures: ... cell_area_um2=6477.4 wire_length_um=3.854e+05 power_mw=50.656
  setup_slack_ns=0.008974 hold_slack_ns=0.004759

- electrical: two pins over 320 ps at SS, ``place8222/A`` at 323.8 ps and
  ``_35008_/A`` at 323.6 ps. Their nets have over eight loads (56 and 74
  pins), which the ECO leaves to their drivers.
- passed: slack at every corner and mode, routing, DRC, LVS, clocks, IR
  (0.47% VDD, 0.42% VSS against 0.7%), power 50.7 mW, bench, gate-level
  runs, mutants 30/30 and 20/20, coverage and the rest.

Own checks on this layout: utilization 54.5% and aspect 2.47 (PASS), scan
shift through 4 chains of 7,850 flops (PASS), four-state reset (PASS),
SLVT share 7.4% against 25% (PASS, the slice half of ``make check-slvt``,
run by hand since the top has no final layout).

Across the round the ECO's new route moved setup between -27 and +8 ps
from its input (+9.1 to -17.7, +21.6 to +3.7, +21.6 to +5.1 ps at SS): the
remaining misses on both levels need either a larger margin before routing
or an ECO that keeps the route of untouched nets.

A further ECO rule, not kept
----------------------------

A BUFx12f in place of leaving nets of over eight loads to their drivers
(152 ECO buffers) gave setup +1.2 ps at SS in the finishing stage, and a
``signoff run --record`` stopped once its electrical check had failed on
the same two pins, now at 331.0 and 330.8 ps. The rule was taken back out
of the flow, and the run's figures were not kept in runs/signoff.csv. The
two nets need their loads split, or their drivers sized, before routing.
