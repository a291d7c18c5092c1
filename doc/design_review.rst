Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and saw only the requirements and the plan. Each row is a failing case that
they showed, the fix taken into the specification, and the test or run that
covers it. A second set of cases, found by reading the plan against the
requirements, follows in the same form. Test names refer to the runs of the
testbench (doc/testplan.rst).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With the IV ``{nonce, 16'h0, counter}`` the engine's block count runs
       into the next multiframe's counter blocks: at F = 4 a multiframe has
       3,824 blocks, so keystream repeats under one key.
     - serious
     - IV is ``{nonce[63:0], counter[47:0], 16'h0000}``; the largest
       multiframe has 15,296 blocks, below 2^16.
     - bench run ``iv``: every IV field against the model, two consecutive
       multiframes of one channel
   * - R2
     - Tag *m* cannot be placed in multiframe *m + 1*, since it exists only
       after *m* ends and *m + 1* starts about one cycle later.
     - serious
     - Multiframe *m + 2* carries tag *m*; tag *m* must arrive during
       *m + 1*.
     - bench run ``tags``: engine latencies from a few cycles to almost a
       multiframe; tag exchange model
   * - R3
     - The tag word and buffer are not known at S0, and a tag finishing in
       the swap cycle gives a fragment of the old tag with no status.
     - serious
     - The tag read address is formed in S2 from the updated state and read
       in S3. The arrived flag is set after both words; a tag finishing in or
       after the swap counts late and missing.
     - bench run ``tags``: every fragment byte at F = 4, 8, 16 and the
       swap-cycle case; pipeline model
   * - R4
     - A 65-bit state word, and configuration writes to the state word lost
       behind in-flight beats of the same channel.
     - serious
     - The state memory holds only counter, frame and the primed bit, written
       only by S2; configuration lives in per-channel flops; enabling sets a
       start request that S2 consumes.
     - bench run ``config``: profile and enable changes under back-to-back
       traffic; pipeline model
   * - R5
     - A 32-bit template write overwrites the other 28 bytes of the row,
       since the macro has no write mask.
     - serious
     - Eight writes fill a 256-bit staging register, and a commit writes the
       row.
     - bench run ``service``: template rewrite under traffic, all 32 bytes
       checked
   * - R6
     - A reset on every top flop puts the top over its 30,000-cell ceiling.
     - serious
     - Only control state is reset; data registers take none.
     - first synthesis of both levels, counts in runs/
   * - R7
     - A top IR share of 1.6% is below what a 50 um bump array gives at this
       power density.
     - serious
     - 0.5% for the slice and 1.9% for the top at virus power; bumps fed over
       their pads, wide M8 and M9.
     - first IR run of both levels: the slice read 1.50% (runs/09), the
       top 2.09% on VDD and 1.95% on VSS at 509.9 mW (runs/12), both over
       their limits, so the finding stands
   * - R8
     - 280 ps per level plus spread is 630 ps with the late derate, over the
       600 ps insertion cap.
     - minor
     - Latest arrivals of 260 ps at the top and 280 ps in the slice, 567 ps
       with the derate.
     - ``make check-flat`` (scripts/flat_timing.tcl) on the first pass's
       final layouts: insertion delay 941.9, 785.9 and 701.4 ps at SS, TT
       and FF against 600 ps, skew 375 ps against 100 ps, so the finding
       stands and the cap is missed (runs/12)
   * - R9
     - Two tag buffers do not fit above a template centred at mid-height.
     - minor
     - Template top edge near 108 um, tag buffers stacked above with 2 um
       halos.
     - floorplan script and the floorplan check in CI
   * - R10
     - The idle-cycle figure was wrong, and the template commit wait has no
       bound under overhead traffic.
     - minor
     - Only overhead beats read the template; the specification states the
       unbounded wait.
     - bench run ``config``: commit under back-to-back overhead beats lands
       in the first free cycle
   * - R11
     - A pending switchover on a channel without traffic blocks the slice's
       other 63 channels.
     - minor
     - A switchover on a disabled channel applies at once, and software can
       cancel a pending one.
     - bench runs ``service`` and ``errors``: switchover on a channel without
       traffic, and a cancel
   * - R12
     - Not shown: a register-port reset during a transfer could tear the held
       fields if the core used them late.
     - minor
     - The core copies the held fields when the synchronized request arrives.
     - bench run ``reset_sweep``: a reset of each domain in each cycle of a
       transfer

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - On a channel with about 83 cycles between its beats, tag *m* arrives
       before the slice sees the next multiframe start and overwrites tag
       *m - 1* in the arriving buffer.
     - serious
     - The buffers swap at beat 4 of the last frame of each multiframe,
       when the placing tag has been read. This sets the tag's deadline.
     - bench run ``tags``: tags returned right after a multiframe's last
       beat
   * - C2
     - Disabling and re-enabling a channel, or a core reset, restarts the
       counter under the same nonce, repeating counter blocks.
     - serious
     - A keyed flag per channel, set by a switchover and cleared by disable
       and core reset; no IV while it is clear.
     - bench run ``iv``: no IV after re-enable until a new switchover
   * - C3
     - A template commit in a free cycle between a channel's overhead beats
       gives a frame made of two templates.
     - serious
     - The commit also waits until the target channel has no overhead beat
       left in its frame.
     - bench run ``config``: commit with the target channel between overhead
       beats
   * - C4
     - Justification moves overhead bytes past lane 31 into a fifth beat that
       S0 does not treat as overhead.
     - serious
     - The four masks move as one 128-bit mask; a fifth overhead beat holds
       positions 128 and 129; offsets are 0 to 2.
     - bench run ``justification``: masks at the beat edges at each offset
   * - C5
     - The association number reaches neither the engine nor the frame at a
       switchover.
     - serious
     - ``iv_assoc`` goes with each IV, and the ``AN_BYTE`` setting places the
       channel's association number in a template byte.
     - bench run ``iv``: ``iv_assoc`` and the frame's byte from the
       multiframe of the switchover
   * - C6
     - The drop along the slice's M6 straps from where the top's M7 crosses
       them is counted at neither level.
     - serious
     - The slice's IR run takes its sources as points on the M6 pins where
       the top's M7 straps cross, with the M7 pitch fixed for both levels.
     - slice IR run with the feed points that scripts/power_sources.tcl
       writes (points checked by ``make check-power-sources``); the first
       run read 1.50% on VDD, most of it at the register files (runs/09)

Closure review
--------------

The clock and power plan was changed after the first pass's layouts and
reviewed again in the same way. These rows keep the reviewers' numbering.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - A top budget of 260 ps to the slice pins cannot be met: port to the
       tree centre 46.7 um, tree 186.6 + 93.3 + 46.7 um, climb 104 um, five
       stages of 50 ps or more, 262 ps with the derate, and 298 to 326 ps
       scaled from the first pass.
     - serious
     - Port at the leaves' balance point, double-spaced trunk wires (at the
       layers' own width: the wide rule stops this OpenROAD's global router
       with GRT-0228, runs/17), drivers and spacing from measured SS stage
       delays; 300 ps to the slice pins and 250 ps inside the slice, 550 ps
       in all.
     - slice tree stage (runs/13): 228.5 ps after the pin at the latest
       sink; top tree stage (runs/16): slice pins at 235.9 to 239.2 ps;
       ``make check-flat`` on both final layouts: 461.9, 377.5 and
       334.7 ps at SS, TT and FF (runs/18), 476.0, 390.6 and 347.4 ps
       on the top of runs/19, and 474.7, 383.7 and 340.5 ps on the top of
       runs/21, whose slice pins come at most 273.5 ps after the port and
       within 14.0 ps of each other at SS once the ECO has balanced the
       routed columns (30 ps apart before): met
   * - C2
     - 15 ps between slice pins plus the 88 ps measured inside the slice is
       103 ps before any top flop counts; mixing early and late derates
       between slices adds about 50 ps.
     - serious
     - Skew is the spread of latest arrivals, one late derate on every sink,
       at each corner, with OCV in the slack; every slice sink passes the
       same number of stages, and SRAM clock pins are balanced.
     - slice tree stage (runs/13): every sink six stages from the pin, spread
       58.0 ps; ``make check-flat`` skew on both final layouts 93.5, 87.3
       and 85.7 ps at SS, TT and FF (runs/18); on the top of runs/19
       101.7, 96.1 and 94.7 ps, the earliest sinks slice 7's ingress
       registers in the top; on the top of runs/20, with no group clocked
       earlier than 152 ps after its slice pin, 102.5, 93.0 and 91.1 ps,
       the earliest slice 7's ingress registers at 372.4 ps and the latest
       the top's read-back register ``cfg_rdata[111]`` at 474.9 ps at SS;
       on the top of runs/21, whose ECO balances the routed columns and
       register groups, 80.1, 71.9 and 74.1 ps: met
   * - C3
     - A south-band flop early in the slice's window launching into an
       ingress register late in it fails hold at FF over 3,200 exposed bits.
     - serious
     - Each band's flops are balanced to the slice registers they exchange
       data with, from the slice's timing view; hold at FF budgeted; hold
       buffers counted in the top's placed cells.
     - top tree stage (runs/16): 142 band groups within 8.4 ps of their
       targets; final layouts (runs/18): 6,246 hold buffers and 1,016 ECO
       delay cells at the top, flat hold +2.1 ps at SS and +0.5 ps at FF,
       slice signoff hold +6.5 ps; the top's signoff hold fails by 12.6 ps
       at FF on 513 input-port paths (the flow read the SDC's port
       reference before the parasitics, fixed in 346a115, not yet
       rebuilt), and the band flops of slice 7 sit 48.9 ps from the port
       registers' mean at SS against signoff's 47.05 ps. Top of runs/19:
       7,999 hold buffers and 677 ECO delay cells, flat hold +9.0 ps at
       SS, signoff's func hold and port-register skew pass at every
       corner; shift hold misses on one scan input path (-6.6 ps at FF).
       Top of runs/20: the flow's repair sessions now time the scan ports
       for hold; 902 ECO delay cells, flat hold +25.1 ps at SS and +7.8 ps
       at FF, and signoff's slack check passes every corner and mode. Top
       of runs/21, with the ECO's clock balance: 868 ECO delay cells, flat
       hold +24.2 ps at SS and +8.0 ps at FF, signoff hold +5.5 ps (shift,
       FF), port-register skew 34.6 ps at SS against 47.05 ps: met
   * - C4
     - With the SRAMs counted once the first pass's top grid reads about
       1.70% against a 1.7% share, before channel rows and hold buffers add
       load.
     - serious
     - The top's M8 and M9 are widened (power only), the slice keeps its
       straps and gets macro grids over the register files.
     - grid comparison (runs/14): slice register files 0.28 to 0.29%, top
       slice pins 0.59 to 0.91%; signoff ir on the final layouts (runs/18):
       slice 0.467% VDD and 0.416% VSS, top 1.12% VDD and 0.95% VSS, 1.59%
       in all against 2.4%: met. The top's 16 um M9 straps break M9's 2 um
       maximum width; on the fingers that replace them (346a115) signoff's
       ir reads 0.989% VDD and 0.762% VSS on the top of runs/19, and
       1.255% VDD and 0.961% VSS on the top of runs/21 (1.72% in all): met
   * - C5
     - A 60 ps clock-path slew limit in the SDC would fail every register
       clock pin at SS, and the own check reads every tree pin.
     - minor
     - 60 ps at TT stays signoff's bar at the registers; the tree meets the
       SS figure at every tree pin; the SDC sets no clock-path limit.
     - ``make check-clock-slew`` on both final layouts: register clock
       pins at TT slice 48.0 ps, top 37.5 ps, every tree pin within its SS
       figure (runs/18); the top of runs/19 has 3 register clock pins at
       63.1 ps at TT (signoff's clocks check), on one leaf that reached
       76.8 um; with leaves split at 45 um, the top of runs/20 reads
       51.6 ps at TT and signoff's clocks check passes at every corner and
       mode (runs/20); 50.3 ps at TT on the top of runs/21: met
   * - C6
     - The leaves balance at x = 373.2 um, and a port in the channel at
       x = 419.9 um adds 46.7 um, 20 to 26 ps, to every path.
     - minor
     - The port sits on the south edge at the leaves' balance point, among
       slice 3's ``in_*`` pins (x = 362.9 um on the closure outline).
     - scripts/check_floorplan.tcl, which fails on the old west position
       (runs/16)
