The top's first verdict and flat timing
=======================================

Both levels ran ``signoff run --record`` side by side, on the layouts of
the first pass: the slice of runs/08 (flow of 890471e) and the top of
runs/10 (flow of 76db1d2), with the sign-off configuration of 6d581b8 and
the pending rows of 14973d9. The slice's run took 62 minutes; the top's
took 3 h 40 min, most of it in the routing check (3 h 40 min, in tiles
that it splits where they fail), DRC (459 windows, 2 h 15 min) and the
audit of its exceptions (about 50 minutes a mode), side by side.

Slice
-----

::

  SIGNOFF FAIL osi_slice (not signed off): 20 passed; failed: record; open:
  mutants, routing, ir, drc, lvs, slack, clocks, electrical

Every open check failed with the figures of runs/09, now under pending rows
that match. The record check failed only because its pending row no longer
had anything under it, since this run wrote runs/signoff.csv. Gate-level
simulation passed all 24 runs with the bench's reset fix, and power stayed
at 60.65 mW.

The testbench files in the checkout changed during this run (a new walk of
the owed and stale counts, committed as 019c126). The bench, coverage and
gate-level checks had compiled the bench before the first change, but the
mutant check compiled it at 15:09, while the changes went on until 15:20,
so its figure (11 of 20 in control) may have read a partial edit. With the
walk committed, a run of ``--only bench,coverage,mutants`` caught 20 of 20
in control and 30 of 30 in all.

Top
---

::

  SIGNOFF FAIL chondrite_osi (not signed off): 19 passed; failed: macros,
  routing, power, ir, drc, lvs, slack, clocks, electrical, levels; not
  applicable: frozen, antenna, rebuilt, faults, record

Passed: lock, size, design, structure, equivalence, rtl, bench (16 runs),
coverage, gatesim (24 runs), mutants (30 of 30, 20 of 20), grid, crossings,
parasitics, corners, placement, exceptions, constrained, sdc and goals.

=============  ================================================================
check          top, what failed
=============  ================================================================
routing        631 violations and 30 shorts in signoff's own check (the
               router left 1,413 after iteration 1), mostly M2 end-of-line
               keep-outs (186), M3 spacing (108) and V4 cut spacing (103)
drc            240 markers in M4, M5, V3, V4 and V5 rules in the 459 of
               2,291 windows drawn
lvs            28 shorts
slack          setup -115.9 ps at SS on scan hops timed in func
               (``cfg_rdata[185]`` to a spine register's SI, 14 endpoints);
               hold -60.3, -97.0 and -125.5 ps at SS, TT and FF (327, 2,368
               and 3,343 endpoints), most into the slice pins
clocks         clock pin slew 314 ps at TT against 60 ps (84 of 10,385 pins,
               worst ``cfg_addr[0]``); port register skew 95.7 ps against
               47.1 ps (3,508 of 7,384 port registers at SS)
electrical     ``scan_en`` unbuffered (10,940 pins over the slew limit),
               ``scan_in`` ports at up to 181 fF against 92 fF in shift, and
               19 cell outputs over their capacitance limit (61.5 fF against
               46.1 fF)
macros         the top holds the slice abstract of the tree stage, on which
               it was placed and routed; the final slice's LEF differs from
               it in 12 places (obstructions on the implant layers and
               others)
power          the workload ran ``reg_clk`` at 1 ns, where func signs it off
               at 8 ns, so the power was not computed
ir             not run, since the power was not known
levels         the slice is not signed off
=============  ================================================================

The hold misses at the slice pins were never repaired on routed data: the
top's hold was repaired on the slice's views after its tree, with
placement parasitics, and no ECO ran on the routed top. The finishing
stage's own timing on the final views read the same hold (-130 ps at FF).
Which part of the change comes from the views and which from the routed
parasitics was not separated. The port skew is the trunk's balance: its groups met the
slices' mean arrival, while the slices' own flops spread over 170 ps.

The bench now holds ``reg_clk`` at 8 ns with ``+slow_registers=1``, which
the top's power fragment passes (14973d9); power and IR were run again
with that, on their own (below).

Power and IR at the top
-----------------------

With the bench holding ``reg_clk`` at 8 ns, ``signoff run --only power,ir``
on the same top (checkout of b3696c8) passed power and failed IR:

::

  PASS  power        4 of 4 items passed, 1070 s
          note: activity is counted from 90580 to 92462 ns of the run's 97015.3
          note: each osi_slice counts with the 60.65 mW of its own run
  FAIL  ir           0 of 2 items passed, 2703 s
          fail drop/VSS: 1.9524 % (at most 1.9), 13.7 mV at g_slice[5].u_slice (549.534, 136.35)
          fail drop/VDD: 2.0859 % (at most 1.9), 14.6 mV at g_slice[1].u_slice (176.256, 136.734)
  figures: power_mw=509.9

This is the run for review finding R7. The worst drop is at the slice pins,
and it follows the bumps: the slices under fewer VDD bump columns drop most
on VDD, and the others on VSS (runs/images/chondrite_osi_ir.png). The
eight slices draw 485 mW of the 509.9, and 311 mW of that is their SRAMs,
which count both the memories' Liberty power and the limits' macro power
(pending row sram_power_counted_twice), against the specification's
12.5 mW a slice. With the memory power counted once the drop would be
lower; by how much was not run.

Flat timing
-----------

``make check-flat`` read both levels' netlists (written from each
6_final.odb) with the extracted parasitics of these runs, eight copies of
the slice, at SS without clock reconvergence pessimism removal. This is the
run for review finding R8.

::

  core_clk sinks: 10294 top flop, 62768 slice flop, 72 slice memory
       slice flop     latest arrival   774.4 to   941.9 ps
       slice memory   latest arrival   827.0 to   890.3 ps
       top flop       latest arrival   566.5 to   860.1 ps
  FAIL core_clk insertion delay 941.9 ps at g_slice[0].u_slice/u_tag_writer.data[99]$_DFF_P_/CLK, limit 600 ps
  FAIL core_clk skew 375.4 ps across the hierarchy (earliest 566.5 ps at cfg_write$_DFF_P_/CLK), limit 100 ps
  ok   reg_clk insertion delay 153.2 ps at u_bridge.hold_addr[0]$_DFF_P_/CLK, limit 600 ps
  FAIL setup WNS -421.5 ps, TNS -267814.9 ps, 8592 endpoints failing
  FAIL hold  WNS -92.6 ps, TNS -2444364.6 ps, 65229 endpoints failing
  FAIL parasitics on every driven net (8 loaded and 3150 unloaded drivers without)

Timed again at SS with clock reconvergence pessimism removal (``make
check-flat PHYS_CORNERS=ss``, 21 minutes, 8.8 GB), the flat slack is
setup -365.4 ps (1,620 endpoints, the worst from the top's
``g_slice[1].cfg_wdata_s[28]`` into the slice's ``u_regs.wdata[28]``) and
hold -84.5 ps (2,820 endpoints), against the top's own -115.9 and -60.3 ps
on the slice's views. Both follow the skew across the levels. TT and FF
were timed without the removal only: TT setup -42.7 ps, hold -122.9 ps;
FF setup +128.5 ps, hold -146.7 ps; insertion delay 785.9 and 701.4 ps.

The insertion delay misses the specification's 600 ps by 342 ps. Up to
589 ps of it is the top's trunk to the slice pins (below). The slices'
flops arrive at 774 to 942 ps, so the slice's own share is about 190 to
350 ps, where the plan gave 280. The worst flop is on the clock gate that
runs 110 um leaves (``u_tag_writer``), which the split of runs/11 removes.
The skew across the hierarchy follows: the top's own flops were balanced to
the slices' mean arrival at placement, and came out at 566 to 860 ps here.

The eight loaded nets without parasitics are one tie net in each slice copy,
named ``scan_out[0]_tie`` by the finishing stage, whose brackets read as a
bus bit in SPEF. The finishing stage now writes them as underscores.

The routed trunk, read at SS from the top's final database with the
run's parasitics (every slice pin's path walked back to the port):

::

  clk_trunk_in      (  1.0, 138.2)   5.2 ps
  clk_trunk_s_1     ( 20.7,  41.3)  49.9      down the west column
  clk_trunk_s_2     (127.2,  30.5) 104.3      east along the south band
  clk_trunk_s_3     (245.2,  30.2) 166.0
  clk_trunk_s_4     (362.9,  30.5) 230.4
  clk_trunk_sh_1    (362.9,  30.2) 263.7      the H-tree's root, mid-band
  clk_trunk_shw_1   (269.6,  30.5) 314.0
  clk_trunk_shw_2   (176.3,  30.5) 377.3
  clk_trunk_shww_1  ( 82.9,  30.5) 439.6
  clk_trunk_shwww_1 ( 36.3,  30.5) 486.6      leaf below channel 0
  slice 0 core_clk                  588.6      108 um up the channel, 216 ps slew

The eight slice pins arrive at 566 to 589 ps (513 ps estimated at
placement). Three things make up the time. Each trunk stage, a BUFx12 and
about 117 um of wire, costs 50 to 65 ps, so the buffers rather than the
wire set the pace at SS. The H-tree sends every leaf the same distance as
the farthest, about 700 um along the band. And the last leg climbs 108 um
up a channel with no rows to the pin at mid-height, which alone costs
about 100 ps.

Reaching 600 ps needs both levels. A slice clock pin on the south edge,
at the band's leaves, would save the climb; fewer, stronger trunk stages
(the trunk's slew is held to Liberty's limit, not to the 60 ps of the
registers' clock pins) would cut the delay per um; and the slice's tree
has nine stages of about 30 ps on its longest path, where the gate split of
runs/11 already takes off 22 ps. The pin's edge is set by the plan's
floorplan, so that change is a plan change. Only the second has had a
first trial (below).

A first trial of the second point, on the top placed with the flow of
368e84e and the slice views of its tree stage, built the trunk three ways
and read the slice pins at SS with placement parasitics (TREE_ONLY runs of
the tree stage, after four rounds of delay lines):

=========================================  ==============  ===============
trunk                                      slice pins      slices' flops
=========================================  ==============  ===============
BUFx12, at most 120 um apart (as built)    512.2 ps        749.9 ps
BUFx16f, at most 200 um apart              457.0 ps        694.7 ps
BUFx24, at most 200 um apart               489.4 ps        727.1 ps
=========================================  ==============  ===============

The wider spacing with BUFx16f gains 55 ps, which is far from the 342 ps
that are missing, so the plan's budget needs the pin's move and a shorter
slice tree as well.

