Closure, fifth round: scan-port hold, wide clock leaves, slew along the route
=============================================================================

This round started from the layouts of runs/19: the slice of the flow of
c378022 (recorded and released, SIGNOFF PASS) and the top of the flow of
d6fac52 (SIGNOFF OPEN: electrical, clocks and slack open, and our own flat
check at 101.7 ps of skew at SS against 100 ps).

Causes and fixes
----------------

Shift-mode hold from ``scan_in[35]``
  The flow's repair sessions read the SDC in func with ``scan_en`` and
  ``test_mode`` free (``flow_repair``), but the func branch still held the
  scan inputs at 0 by case analysis, so no flow stage had a path from a scan
  input: this is why the flow's sessions of runs/19 found no hold path from
  ``scan_in[35]``. In those sessions the scan ports now take minimum delays
  only, 20 ps below signoff's (hold margin for the port budgets' reference
  register, which a session with two corners places up to 18.6 ps away from
  signoff's at FF), and no maximum delays, since the ports' 4 ns budgets
  belong to shift's 10 ns period (2acf2dd). Signoff's modes read the SDC as
  before. A first form of the change, which gave the scan ports maximum
  delays of 0 as well, read -3,957 ps at global route in a scratch run: the
  second ``set_input_delay -add_delay`` on the same port and clock merges
  with the 4 ns already there instead of replacing it, and with 0 ns the
  scan outputs across the die fail func's period (-1,075 ps at
  ``scan_out[38]``).

Clock-pin slew on one leaf
  The tree builder put all four leaf buffers of slice 2's register tap at
  the tap's centre (x 288 to 296 um), since the tap's registers stand in two
  clumps, x 227 to 254 um and x 305 to 319 um; the leaf that failed reached
  76.8 um. After the builder's local trees, a leaf whose registers reach
  more than 45 um from its buffer is split in two by location: the far clump
  gets a buffer of the same cell at its centre, fed from the same net, so
  every register keeps its number of stages (clock_trunk.tcl). On the
  placement of runs/19 five leaves were split, the widest left at 29.8 um.

Skew across the hierarchy at SS
  The earliest sink was slice 7's ingress register in the top, whose group
  the port window held at 144.4 ps after its slice pin, 101.7 ps before the
  latest flop inside slice 2. No group is now clocked earlier than 152 ps
  after its slice pin (``clock_offset_floor``).

Slew on slice 1's configuration nets
  The ECO placed one buffer at each slew net's straight-line middle. The
  nets from the west column to slice 1's west pins run round slice 0
  through the south band, about 280 to 320 um, so the middle lay over slice
  0 and the buffer was legalized in slice 1's channel, at the wire's far
  end. The ECO now reads each net's route from its global-route guides
  (joined where two touch on one layer or adjacent ones, searched by centre
  distance) and puts a buffer every 110 um of route, each at the nearest
  point of the route where a cell can stand, for a net with one load and for
  each load of a net with several that lies more than 110 um along the
  route; other nets keep the single buffer at the middle.

  On the routed top of runs/19, in a scratch run of the ECO up to its
  incremental global route (the buffers' nets then routed globally), with
  slews read on the global route's parasitics: with chains for single-load
  nets only, 17 pins over 320 ps (worst 552 ps on slice 1's ``scan_en``, a
  net with a second load in the west column); with the far loads of
  several-load nets as well, no pin over 240 ps. 183 chains went in, for
  example two buffers on each of slice 1's ``cfg_rdata_s`` nets of 304 to
  324 um.

The ECO script is shared by both levels, so the slice's ECO ran again with
it (below).

Global route of the top, and a repair there
-------------------------------------------

The top, rebuilt from placement on the new slice views (below) with these
changes, read **-81.5 ps** (TNS -893.5 ps, 24 endpoints) at global route,
where the hold stage had left +95.3 ps on placement's estimate. Every
failing path runs from the bridge's copied address (``cfg_addr[5]``, a copy
in slice 2's column) through the multiframe controller's read multiplexer
over the eight slots' nonce words into the bridge's ``result`` registers,
one cycle: an ``INVx8`` at 161 ps and an ``AOI22x1`` and ``AO21x1`` at 171
and 135 ps drive long wires. The top's horizontal nets cannot cross a slice
(M2 to M6 are blocked there and M7 runs only upright), so they run round
it through the bands, which placement's estimate does not see. The same
family read +7.7 ps at global route in runs/19 on another placement; the
top's placement changed here because the slice views did.

The global route stage of the top now repairs setup on its own parasitics
inside an incremental global route (18f6e98; ``groute_setup_repair``, the
slice has none, since there it ran over 25 minutes for -29 ps in an earlier
round). In a scratch run at a 10 ps margin it resized three gates and
swapped one pin pair in 7 s: +18.5 ps. In the flow, at 25 ps:

===============================  =========================================
stage                            result
===============================  =========================================
placement, tree, hold            as in runs/19; three clock leaves split
                                 (widest left 41.8 um); 123 clock gates
global route                     no overflow; setup -81.5 ps before the
                                 repair, **+28.7 ps** after it, hold -0.3 ps
                                 (global-route estimate); 130 s
detailed route                   2,999 s at 13 threads; 10,633 violations
                                 after the first pass, 0 at the end
ECO (extraction of the route)    before: setup +1.1 ps, hold -17.4 ps; 902
                                 delay cells for hold (the scan inputs now
                                 among the endpoints), 237 slew buffers on
                                 187 nets, 177 of them chains along the
                                 route
===============================  =========================================

Detailed routing took 27.6 ps from the global route's figure here (11.4 ps
in runs/19).

===============================  =========================================
stage                            result
===============================  =========================================
ECO, after its route             setup +6.0 ps, hold +5.6 ps (SS and FF,
                                 scan enable free)
setup ECO by threshold voltage   no path under its 5 ps margin, no cell
                                 swapped
finishing                        setup +6.0, +187.8, +248.4 ps and hold
                                 +27.4, +19.4, +7.3 ps at SS, TT and FF;
                                 46,417 standard cells before fill (taps
                                 and macros aside), 7,697.1 um2, SLVT 5.8%;
                                 8,204 hold buffers in the hold stage
===============================  =========================================

The slice
---------

The ECO script is shared, so the slice's ECO ran again on its routed
database of runs/18 (flow of 2acf2dd): the same 1,071 delay cells and 150
slew buffers as before, 106 of the buffers now at their net's route middle;
setup +23.5 ps and hold +8.1 ps after the ECO's route; 42,963 cells, SLVT
7.4%. ``signoff run signoff/osi_slice.toml --record``: **SIGNOFF PASS**, 28
passed (setup +24.2 ps, hold +7.4 ps, 50.65 mW); ``--release``: **SIGNOFF
PASS**, 29 passed (worst slew 291.4 ps, clock-pin slew 46.5 ps at TT, IR
0.467% VDD and 0.416% VSS, lines 99.6%, branches 99.4%, mutants 30 of 30
and 20 of 20). Scan shift (4 chains, 7,850 flops), four-state reset and
utilization (54.5%, aspect 2.47) pass on it.

Top signoff, recorded
---------------------

``signoff run signoff/chondrite_osi.toml --record`` on that layout (flow of
18f6e98, RTL of 98fd016), after the slice's record above:

::

  SIGNOFF FAIL chondrite_osi (not signed off): 26 passed; failed: slack, clocks;
    open: electrical; not applicable: frozen, antenna, rebuilt, faults, record
  figures: setup_slack_ns=0.006017 hold_slack_ns=0.005575 power_mw=431.23
           cell_area_um2=7135.9 wire_length_um=774520 synth_cells=24817

- slack: failed only on its pending row, under which nothing failed. Setup
  and hold pass at every corner in func and shift: setup +6.0 ps at SS
  (``cfg_addr[5]`` to ``u_bridge.result[11]``, the read-back family),
  hold +7.8 ps in func and +5.6 ps in shift at FF (a scan hop into
  ``g_slice[5].u_spine.u_iv_skid.spare_data[12]``). The shift hold miss
  from ``scan_in[35]`` of runs/19 is gone.
- clocks: failed only on its pending row. Register clock-pin slew 51.6 ps
  at TT against 60 ps (worst ``g_slice[2].mf_frames_s[1]``); port-register
  skew 45.3, 40.6 and 38.5 ps at SS, TT and FF against 47.05 ps (the
  earliest port registers are slice 7's ingress registers, as in the flat
  skew below); the tree passes.
- electrical: open on its row, now 1 pin over 320 ps in each corner
  (88 in runs/19): ``eco_slew_1123362/A``, 358.9 ps at SS, 335.6 ps at
  TT, 323.0 ps at FF. It is the second of the ECO's two buffers on slice
  1's ``cfg_rdata_s[20]``, whose route runs 290 um from slice 1's west pin
  down slice 0's east channel, west along the south band and up the west
  column. The route's points up the channel lie within 1 um of slice 0's
  outline, which the ECO counts as no place for a cell, so the first
  buffer's point was moved along the route to 7 um from the pin, and the
  second buffer, at the south-west corner, drives 183 um. A placeability
  test against the rows, or a smaller keep-out, would have kept the point
  in the channel, whose rows the legalizer uses.
- Passed: lock, size, design, structure, equiv, rtl, bench, coverage,
  gatesim, mutants, lvs, parasitics, corners, power (431.2 mW), drc (every
  judged rule on 459 windows), crossings, exceptions, constrained, sdc,
  placement, grid, macros, ir (1.24% VDD at ``clk_dly_s0g48_6``, 0.90% VSS,
  against 1.7%; 1.71% in all with the slice's 0.467%, against 2.4%),
  routing, levels, goals.

The two stale rows (slack, clocks) are removed and the electrical and
flat-timing rows carry this round's figures. ``make chondrite_osi-reports``
(one corner a session, on signoff's parasitics) writes
runs/reports/chondrite_osi.txt, and runs/images/chondrite_osi_ir.png is
drawn from this run's IR.

Own checks
----------

On this layout and the slice above (``make check-flat`` and ``make
check-clock-slew`` read signoff's parasitics of both levels):

======================  ==================================================
check                   result
======================  ==================================================
flat timing, SS         setup +6.0 ps, hold +25.1 ps; insertion 474.9 ps;
                        **skew 102.5 ps** against 100 ps (earliest 372.4 ps
                        at slice 7's ingress register ``in_data_s[95]`` in
                        the top, latest 474.9 ps at the top's read-back
                        register ``cfg_rdata[111]``): FAIL
flat timing, TT, FF     pass; hold +7.8 ps at FF; insertion 386.4 and
                        343.2 ps, skew 93.0 and 91.1 ps (latest inside
                        slice 3)
clock slew              PASS: register clock pins at TT slice 46.5 ps, top
                        51.6 ps; every tree pin within its SS figure
scan shift              PASS, 40 chains, 73,203 flops (slice: 4 chains,
                        7,850 flops)
four-state reset        PASS at both levels
SLVT share              slice 7.4%, top 5.8%: PASS
channels                PASS
power feed points       PASS
utilization             slice 54.5%, aspect 2.47: PASS
======================  ==================================================

The floor under the groups' offsets did not hold slice 7's ingress
registers later once routed: their group was placed 152 ps after the slice
pin on placement's estimate, and the earliest of them came at 372.4 ps at
SS, 1.8 ps earlier than in runs/19, while the latest sink at SS moved from
inside slice 2 (476.0 ps) to one of the top's read-back registers. The
tree stage balances the groups on placement's parasitics; routed, the
group arrivals spread by more than the floor's 7.6 ps. Skew at TT and FF
fell by 3 and 3.6 ps.

Left open
---------

- electrical: one slew pin, 358.9 ps (above); the placeability test along
  the route is the next change.
- skew across the hierarchy at SS, 102.5 ps: the group delay lines are set
  on placement's parasitics, and the routed arrivals of slice 7's ingress
  groups and of the read-back registers' groups end 14 ps early and late
  respectively. A balancing pass on the routed clock (delay cells on the
  groups' lines, with the routed extraction), or a floor set from routed
  arrivals, is the next step.
- Detailed routing took 27.6 ps from global route's setup; the repair at
  global route keeps 25 ps of margin, and the result is +6.0 ps.

With the rows as they now stand, ``signoff run
signoff/chondrite_osi.toml --only slack,clocks,electrical`` (own output
folder) on the same layout gave slack PASS (36 of 36 items) and
electrical OPEN on its row (the same one pin); its clocks check had not
ended when this record was written.
