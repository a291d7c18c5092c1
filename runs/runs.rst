Runs
====

Each row is one run of the flow at the SS corner with 5% derates and 28 ps
setup uncertainty, with ideal clocks before the clock tree and propagated
ones after it. Hold, overflow and DRC are not measured before routing, and
routed figures come from extracted parasitics. Records of the runs that decided something are
the numbered files in this folder.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cells
     - area (um2)
   * - first synthesis (01)
     - osi_slice
     - 16 lanes
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 34,235
     - 7,420 with memories
   * - first placement (02)
     - osi_slice
     - 16 lanes
     - detailed placement
     - -3.8
     - -15.9
     - not run
     - not run
     - not run
     - 
     - 8,377 placed
   * - placement (02)
     - osi_slice
     - 8 lanes, before the tag counts
     - detailed placement
     - +19.6
     - 0
     - not run
     - not run
     - not run
     - 38,152
     - 8,514 placed, 50%
   * - placement (02)
     - chondrite_osi
     - 8 lanes, before the tag counts
     - detailed placement
     - +57.4
     - 0
     - not run
     - not run
     - not run
     - 33,906 own
     - 143,433 die incl. slices
   * - CI run (03)
     - osi_slice
     - commit 2364503
     - detailed placement
     - see 03
     - 
     - not run
     - not run
     - not run
     - 
     - 
   * - placement (02)
     - osi_slice
     - commit 86c6071, with the tag counts
     - detailed placement
     - +19.6
     - 0
     - not run
     - not run
     - not run
     - 38,152
     - 8,514 placed, 50%
   * - placement (02)
     - chondrite_osi
     - commit 86c6071
     - detailed placement
     - +25.3
     - 0
     - not run
     - not run
     - not run
     - 32,870 own
     - die 787.97 x 285.12 um
   * - first clock tree, LVT (04)
     - osi_slice
     - RTL of a67f2c2, flow under test
     - clock tree
     - -39.7 before repair
     - -3,002
     - not run
     - not run
     - not run
     - 
     - flop clock 320 to 410 ps
   * - clock tree and hold (04)
     - osi_slice
     - RTL of a67f2c2, flow of b9585f1
     - hold repair
     - +19.0
     - 0
     - +7.7
     - not run
     - not run
     - 42,996
     - 6,537 cells, 3,584 hold cells
   * - global route (04)
     - osi_slice
     - RTL of a67f2c2, flow of b9585f1
     - global route, no repair
     - -28.9
     - -625
     - not run
     - 0
     - not run
     - 42,996
     - 
   * - detailed route (06)
     - osi_slice
     - RTL of a67f2c2, flow of 4264088
     - detailed route, stopped in iteration 2
     - 
     - 
     - 
     - 0
     - 3,458 after iteration 1
     - 42,996
     - 
   * - first clock trees (05)
     - chondrite_osi
     - RTL of a67f2c2, flow of 2ce0a8e
     - clock tree, setup repair
     - 
     - 
     - 11,041 endpoints missing, worst -599
     - not run
     - not run
     - 
     - flop clock 540 to 1,540 ps
   * - CI run
     - both
     - commit 3bbe1c8
     - slice placement, early runs, bench, mutants, coverage
     - 
     - 
     - 
     - 
     - 
     - 
     - passed in 1,255 s
   * - CI run
     - both
     - commit 84fd783
     - slice placement, early runs, bench, mutants, coverage
     - 
     - 
     - 
     - 
     - 
     - 
     - passed in 875 s
   * - placement spread (08)
     - osi_slice
     - RTL of da9e75a, flow of b83b052
     - global route, no repair
     - -40.5
     - -3,210
     - not run
     - 0
     - not run
     - 42,887
     - density 0.50, one site of padding
   * - detailed route (08)
     - osi_slice
     - RTL of da9e75a, flow of 4bef00b
     - detailed route, stopped after iteration 1
     - 
     - 
     - 
     - 0
     - 2,495 after iteration 1
     - 42,887
     - 
   * - first sign-off (09)
     - osi_slice
     - RTL of da9e75a, flow of 890471e
     - signoff run, SIGNOFF FAIL
     - -54.0
     - -4,642
     - -19.2 (FF)
     - 0
     - 2,071 router, 55 DRC, 91 shorts
     - 42,887
     - 6,456 cells, 53.8%
   * - clock trunk (07)
     - chondrite_osi
     - RTL of da9e75a, flow of 890471e
     - clock tree and hold repair
     - -0.8
     - -1.1
     - +4.8
     - not run
     - not run
     - 
     - 3,440 hold cells
   * - global route (07)
     - chondrite_osi
     - RTL of da9e75a, flow of 890471e
     - global route, no repair
     - -182.0
     - -1,766
     - not run
     - 0
     - not run
     - 
     - misses on scan hops, which the flow times at the core period
   * - top route (10)
     - chondrite_osi
     - RTL of da9e75a, flow of 76db1d2
     - detailed route, iteration 1; finishing
     - -115.9
     - -1,402
     - -130.0 (FF)
     - 0
     - 1,413 after iteration 1
     - 
     - finishing stage's own timing
   * - sign-off, both levels (12)
     - osi_slice, chondrite_osi
     - RTL of da9e75a; flows of 890471e and 76db1d2
     - signoff run, SIGNOFF FAIL at both
     - slice -54.0, top -115.9
     - slice -4,642, top -359
     - slice -19.2, top -125.5 (FF)
     - 0
     - slice 2,071 router, 55 DRC, 91 shorts; top 631 router, 240 DRC, 30 shorts
     - 
     - flat insertion delay 941.9 ps at SS
   * - gate split, test trees (11)
     - osi_slice
     - RTL of da9e75a, flow of 368e84e
     - detailed route, stopped in iteration 3
     - -28.5 at global route
     - -670 at global route
     - +7.9 after hold repair
     - 0
     - 1,870 after iteration 2
     - 
     - clock skew 88 ps at the tree stage
   * - slice tree, six stages (13)
     - osi_slice
     - RTL of da9e75a, flow of ca0b204
     - clock tree and hold
     - +19.5 after the tree
     - 0
     - +7.9 after hold repair
     - not run
     - not run
     - 41,664
     - 
   * - slice closure (15)
     - osi_slice
     - RTL of 62f6b4b, flow of 9a3975f
     - signoff run, SIGNOFF OPEN (slack, electrical)
     - -45.5
     - -5,043
     - +3.4 (FF)
     - 0
     - 0 router, 0 DRC, 0 shorts
     - 41,073 placed
     - 17,020 die, 53.6%
   * - top tree on the closure slice (16)
     - chondrite_osi
     - RTL of 62f6b4b, flow of 53e14a5
     - clock tree and hold; global route stops (GRT-0228)
     - +16.4 flat at SS
     - 0 flat
     - +20.5 flat at SS, -1.0 at FF
     - not run
     - not run
     - 42,193 of the top's own
     - flat insertion 450.6 ps, skew 96.5 ps at SS
   * - slice of bc174c8, recorded (17)
     - osi_slice
     - RTL of 62f6b4b, flow of bc174c8
     - signoff, SIGNOFF FAIL (slack row left over, electrical)
     - +18.8
     - 0
     - +3.1 at FF
     - 0
     - 0
     - 51 slew pins at SS
     - 17,020 die
   * - slice of 506883d, recorded (17)
     - osi_slice
     - RTL of 62f6b4b, flow of 506883d
     - signoff, SIGNOFF FAIL (slack, electrical)
     - +36.4
     - 0
     - -0.35 fs at FF
     - 0
     - 0
     - 11 slew pins at SS
     - 17,020 die
   * - slice of d01b825, recorded (17)
     - osi_slice
     - RTL of 62f6b4b, flow of d01b825
     - signoff, SIGNOFF FAIL (electrical)
     - +7.8
     - 0
     - +3.4
     - 0
     - 0
     - 6 slew pins at SS
     - 17,020 die
   * - slice, ECO rules of fb2448f's parent, recorded (17)
     - osi_slice
     - RTL of 62f6b4b
     - signoff, SIGNOFF FAIL (electrical)
     - +20.8 (finishing stage)
     - 0
     - +7.9 at FF (finishing stage)
     - 0
     - 0
     - 3 slew pins at SS
     - 17,020 die
   * - top on the slice of 506883d (17)
     - chondrite_osi
     - RTL of 62f6b4b, flow of 506883d with the wider legalizer search of d01b825
     - detailed route (3 violations); its ECO was stopped twice by the out-of-memory killer
     - -28.6 global route, -10.7 routed
     - -105.7 global route
     - -28.3 routed, before the ECO
     - 0
     - not run
     - 9,410 hold buffers
     - 787.968 x 285.12 die
   * - slice, ECO on kept guides, recorded (18)
     - osi_slice
     - RTL of 62f6b4b, flow of ff14143
     - signoff, SIGNOFF PASS
     - +21.0
     - 0
     - +6.5
     - 0
     - 0
     - 1,054 ECO delay cells, 150 ECO buffers
     - 17,020 die
   * - top on the final slice's views, recorded (18)
     - chondrite_osi
     - RTL of 62f6b4b, flow of cb559cf
     - signoff, SIGNOFF FAIL (drc, slack, clocks, electrical)
     - +41.4 global route, +24.5 signoff
     - 0
     - -12.6 at FF (513 input paths)
     - 0
     - 2,803 M4.W.3 (in the slices), 31 M9.W.5
     - 43,607 after the hold stage, 1,016 ECO delay cells, 186 ECO buffers
     - 787.968 x 285.12 die
   * - slice with the DRC and read-order fixes, recorded (18)
     - osi_slice
     - RTL of 62f6b4b, flow of c378022
     - signoff, SIGNOFF PASS
     - +18.7
     - 0
     - +7.9
     - 0
     - 0
     - 42,963 with 1,071 ECO delay cells, 150 ECO buffers
     - 17,020 die
   * - top with the fixes and the port-window tree rule (18)
     - chondrite_osi
     - RTL of 62f6b4b, flow of 5d53122
     - global route, stopped
     - -57.7
     - -203.7
     - 
     - 0
     - 
     - 5,132 hold buffers
     - 787.968 x 285.12 die
   * - top with the fixes, without the tree rule (18)
     - chondrite_osi
     - RTL of 62f6b4b, flow of 9452186
     - global route, stopped
     - -153.6
     - -574.2
     - 
     - 0
     - 
     - 5,108 hold buffers
     - 787.968 x 285.12 die
   * - top with the spine reset copies and the two-cycle configuration path (19)
     - chondrite_osi
     - RTL of cd910df, flow of cd910df
     - global route
     - +7.7
     - 0
     - 
     - 0
     - 
     - 7,999 hold buffers, 45,068 cells
     - 787.968 x 285.12 die
   * - same, routed with ECO and threshold-voltage ECO (19)
     - chondrite_osi
     - RTL of 98fd016 (same netlist), flow of d6fac52
     - signoff, SIGNOFF FAIL
     - +13.8
     - 0
     - -6.6 (shift, FF, one endpoint)
     - 0
     - 0 markers on 459 windows
     - 45,942 with 677 ECO delay cells, 197 ECO buffers, 4 cells to SLVT
     - 7,074.3 cells
   * - slice reach at placement, left out (19)
     - chondrite_osi
     - RTL of 98fd016, scratch flow
     - global route
     - -18.9
     - -35.5
     - 
     - 0
     - 
     - 6,525 hold buffers
     - 787.968 x 285.12 die
   * - slice, ECO again with slew buffers along the route (20)
     - osi_slice
     - RTL of 98fd016, flow of 2acf2dd
     - signoff, SIGNOFF PASS, released
     - +24.2
     - 0
     - +7.4
     - 0
     - 0
     - 42,963 with 1,071 ECO delay cells, 150 ECO buffers
     - 17,020 die
   * - top with scan-port hold, split leaves and the offset floor (20)
     - chondrite_osi
     - RTL of 98fd016, flow of 2acf2dd
     - global route, stopped
     - -81.5
     - -893.5
     - 
     - 0
     - 
     - 45,278 after the hold stage
     - 787.968 x 285.12 die
   * - same, with setup repair at global route, routed with ECO (20)
     - chondrite_osi
     - RTL of 98fd016, flow of 18f6e98
     - signoff, SIGNOFF FAIL on two stale pending rows, electrical open (1 pin)
     - +6.0
     - 0
     - +7.3 (FF, finishing stage)
     - 0
     - 0 markers on 459 windows
     - 46,417 with 902 ECO delay cells, 237 ECO buffers
     - 7,697.1 cells
   * - top ECO with the register groups balanced on the routed clock (21)
     - chondrite_osi
     - RTL of 98fd016, routed top of 18f6e98, ECO of 2b50f11
     - finish; flat timing on the flow's extraction
     - +8.8
     - 0
     - +7.2 (FF, finishing stage)
     - 0
     - 
     - 46,422 at the finish
     - 
   * - same, with the columns balanced first (21)
     - chondrite_osi
     - RTL of 98fd016, routed top of 18f6e98, ECO of 2291e62
     - signoff, SIGNOFF PASS (29 passed), recorded
     - +5.4
     - 0
     - +5.5 (shift, FF, signoff)
     - 0
     - 0 judged violations on 459 windows (551,296 markers in 18 rules that signoff does not judge)
     - 46,391 with 868 ECO delay cells, 237 ECO buffers, 8 clock balance cells
     - 7,695.3 cells
   * - same, with buffers on the scan outputs' routes (22)
     - chondrite_osi
     - RTL of 98fd016, routed top of 18f6e98, ECO of e70e1a4
     - signoff, SIGNOFF PASS (29 passed), recorded
     - +23.4
     - 0
     - +5.6 (shift, FF, signoff)
     - 0
     - 0 judged violations on 459 windows (551,383 markers in 18 rules that signoff does not judge)
     - 46,421 with 868 ECO delay cells, 267 ECO buffers, 8 clock balance cells
     - 7,698.3 cells
   * - both levels rebuilt from empty, slice pin limits in the views (23)
     - osi_slice
     - RTL of 98fd016, flow of 03fef52
     - signoff, SIGNOFF PASS (28 passed), recorded; release SIGNOFF PASS (29 passed)
     - +24.2
     - 0
     - +7.4 (signoff)
     - 0
     - 0 judged violations on 38 windows
     - 42,963, the layout of runs/20 (1,071 ECO delay cells, 150 ECO buffers)
     - 6,543.3 cells
   * - same (23)
     - chondrite_osi
     - RTL of 98fd016, flow of 03fef52, from synthesis
     - signoff, SIGNOFF PASS (29 passed), recorded
     - +24.0
     - 0
     - +0.8 (func and shift, FF, signoff)
     - 0
     - 0 judged violations on 459 windows (551,051 markers in rules that signoff does not judge)
     - 45,619 with 6,802 hold buffers, 880 ECO delay cells, 227 ECO buffers
     - 7,618.7 cells
   * - owed and stale counts to 15, outline within its goal (24)
     - osi_slice
     - RTL of aca8e4e, flow of 583b009, from synthesis
     - signoff, SIGNOFF PASS (28 passed), recorded
     - +14.3
     - 0
     - +5.1 (FF, signoff)
     - 0
     - 0 judged violations on 38 windows
     - 46,335 (1,718 hold buffers, 1,046 ECO delay cells, 176 ECO buffers)
     - 6,941.0 cells
   * - same, slice released (24)
     - osi_slice
     - the same layout, rebuilt from empty to the same figures
     - signoff --release at dd9a89b, SIGNOFF PASS (29 passed)
     - +14.3
     - 0
     - +5.1 (FF, signoff)
     - 0
     - 0 judged violations on 38 windows
     - 46,335
     - 6,941.0 cells
   * - same, top, first ECO (24)
     - chondrite_osi
     - RTL of aca8e4e, flow of 583b009, from synthesis
     - finishing stage; not signed off
     - +42.0
     - 0
     - -4.7 (FF, flow)
     - 0
     - 0 router violations
     - not counted
     - not counted
   * - same, top (24)
     - chondrite_osi
     - RTL of aca8e4e, flow of d7840fa, from synthesis
     - signoff, SIGNOFF PASS (29 passed), recorded
     - +41.0
     - 0
     - +3.3 (FF, func and shift, signoff)
     - 0
     - 0 judged violations on 459 windows (550,224 markers in rules that signoff does not judge)
     - 46,307 with 5,501 hold buffers, 2,908 ECO delay cells, 254 ECO buffers
     - 7,629.8 cells
   * - skew across the hierarchy, top (25)
     - chondrite_osi
     - RTL of aca8e4e, routed database of runs/24, ECO of 9e19b6d, Vt stage of 0281563
     - signoff, SIGNOFF PASS (29 passed), recorded
     - +45.1
     - 0
     - +4.8 (FF, func and shift, signoff)
     - 0
     - 0 judged violations on 459 windows (550,283 markers in rules that signoff does not judge)
     - 45,798 with 5,501 hold buffers, 2,384 ECO delay cells, 254 ECO buffers
     - 7,593.5 cells
