Closure, sixth round: clock balance on the routed top, slew buffers on rows
==========================================================================

This round started from the layouts of runs/20: the slice of the flow of
2acf2dd (recorded and released, SIGNOFF PASS) and the top of the flow of
18f6e98 (recorded SIGNOFF FAIL on two stale pending rows, electrical open on
one slew pin, and our own flat check at 102.5 ps of skew at SS against
100 ps). Both changes of this round are in the ECO stage, so the top
restarted from its routed database of runs/20 (``5_route.odb``, unchanged),
and the slice's layout is unchanged (its ECO reads no level settings file,
so the new code does not run there).

What the routed clock does
--------------------------

A scratch session read the final top of runs/20 with signoff's SS
parasitics and the slice views, and took each register group's routed
arrivals (every register below the group's ``clk_feed`` net) and every
trunk buffer's arrival.

Groups
  Against the tree stage's means on placement's parasitics, the routed
  group means moved by -13.4 to +44.8 ps: slice 7's ingress group ``s7g55``
  from 378.8 to 374.5 ps (its earliest register 372.4 ps, the flat check's
  earliest sink), slice 6's ``s6g64`` from 381.3 to 375.9 ps, and slice 2's
  clock-gate groups ``s2g87`` and ``s2g78`` from 429.1 and 435.2 ps to 473.9
  and 473.7 ps (the latest top register, 474.9 ps). The tree stage balances
  the groups within a fine cell (17 ps) of their targets on placement's
  parasitics; routed, they no longer are.

Slice pins
  The tree stage read the eight slice pins at 234.9 to 236.3 ps; routed
  they came at 237.5 to 267.6 ps (slices 6 and 7 earliest, slice 3
  latest), against the plan's 15 ps between them. Walked stage by stage:
  the H-tree's fourth-level outputs come at 173.0 to 173.9 ps on the east
  half and 180.0 to 184.7 ps on the west; the leaf wires from there to the
  columns' feet take 7 to 16 ps; the climbs up the channels to the pin
  buffers take 33 to 42 ps. A slice's own flops spread over 41.8 ps (the
  final slice alone at SS, from 197.0 ps at ``s3_data[43]`` to 238.8 ps at
  ``s2_nonce[14]`` after its port), so the pins' 30 ps came on top: flat,
  the slices' flops spread from 399.6 to 471.8 ps.

Slew pin
  On slice 1's ``cfg_rdata_s[20]`` (299.4 um of route), the ECO's first
  buffer belonged 99.8 um along the route, at (125.1, 41.9) um in slice 0's
  east channel. The route there runs within 1 um of slice 0's outline, so
  the outline test moved the buffer 84 um further along, to (125.5,
  125.9) um, and the second buffer drove the rest.

Changes
-------

All in the ECO stage (eco.tcl), with the top's settings in a file of its
own (``flow/eco_chondrite_osi.tcl``) that keys the top's ECO stage alone:

- Slew buffers stand at the nearest row point within 12 um of their place
  along the route (``eco_slew_row_reach``). On the same net a scratch
  session put them at (127.5, 42.0) and (34.5, 35.2) um, 100 and 200 um
  along the route (2b50f11).
- ``clock_balance.tcl`` runs inside the ECO's incremental global route,
  ahead of hold repair, on the routed extraction at SS:

  - columns (2291e62): each column whose slice pin is early gets fine
    cells (``BUFx2_ASAP7_75t_SL``, 17.5 ps as routed) at its foot, ahead
    of its band buffer and its climb, so that its slice pin, its spines and
    every group fed from them move together; the counts give the eight
    pins the least span that whole cells allow;
  - groups (2b50f11): each group whose registers fall outside a 90 ps
    window, 130 to 220 ps after the slice pins' mean, gets fine cells added
    to its delay line or taken from it.

  A move later needs the moved delay and 10 ps of setup slack on every path
  that the moved registers (and, for a column, its slice) launch; a move
  earlier the same on every path that they capture.

Scratch sessions on the routed top of runs/20 (its ECO's extraction of
``5_route.odb``): the groups alone (window 130 to 220 ps) added 7 cells and
took 2, and the top's registers came at 384.0 to 468.1 ps (372.4 to
474.9 ps before). With the columns, one cell went into each of columns 4 to
7 and the pins came at 255.4 to 265.0 ps (236.7 to 265.0 ps before, on
this extraction). After an insertion of two cells in a row this OpenROAD's
``report_worst_slack -max`` read -916.6 ps while ``report_checks`` found no
path below -100 ps; no stage acts on that figure.

The flow's extraction gives signoff's figures: flat timing on the final
top of runs/20 with the flow's ``6_final.spef`` read 102.5 ps of skew,
setup +6.0 ps and hold +25.1 ps at SS, as on signoff's parasitics.

ECO with the groups alone (2b50f11)
-----------------------------------

``make chondrite_osi-handoff`` from the routed top of runs/20: 7 fine cells
added and 2 taken out, 902 hold delay cells, 237 slew buffers on 187 nets;
detailed routing to 0 violations, 3,657 s for the ECO. After the ECO setup
+8.8 ps and hold +5.5 ps; the Vt stage swapped no cell; the finishing stage
read setup +8.8, +194.1 and +254.9 ps and hold +27.5, +19.2 and +7.2 ps at
SS, TT and FF.

Flat timing on this layout with the flow's extraction (a preview, not
``make check-flat``, which reads signoff's parasitics):

=========  ==========  ==========  ==========================================
corner     insertion   skew        earliest / latest sink
=========  ==========  ==========  ==========================================
SS         471.4 ps    87.7 ps     slice 6's spine ``out_valid`` in the top
                                   at 383.7 ps / slice 3's ``s2_nonce[14]``
TT         386.0 ps    81.4 ps     ``cfg_addr[9]`` at 304.7 ps
FF         342.8 ps    81.7 ps     slice 7's ``in_valid_s`` at 261.0 ps
=========  ==========  ==========  ==========================================

Flat setup +8.8 ps and hold +25.1 ps at SS, hold +7.8 ps at FF. The slice
pins were not balanced in this run.

ECO with the columns and the groups (2291e62)
---------------------------------------------

The same ECO from the same routed database, with ``clock_balance_columns``:
one fine cell at the foot of each of columns 4 to 7 (their pins read 247.7,
248.2, 236.7 and 237.7 ps against 255.9 to 265.0 ps for columns 0 to 3 on
the ECO's extraction; each move kept at least 10 ps of setup on every path
that the column launches), then one cell on each of four group lines
(``n1r``, ``s7g55``, ``w0g10``, ``w0r``), none taken out. 868 hold delay
cells, 237 slew buffers on 187 nets; detailed routing to 0 violations,
2,456 s for the ECO. After the ECO setup +5.4 ps and hold +5.5 ps; the Vt
stage swapped no cell; the finishing stage read setup +5.4, +188.3 and
+249.3 ps and hold +27.1, +20.4 and +10.5 ps at SS, TT and FF. 46,391
cells at the end (taps and macros aside), SLVT 5.8%.

A session of the top on the flow's extraction with Liberty's limits alone,
as signoff judges them, found no slew, capacitance or fanout violation at
SS, TT or FF (the pin of runs/20 was 358.9 ps at SS). With a 320 ps limit
set on the whole design it flagged the ports ``scan_out[32]`` to
``[38]`` (up to 3,048 ps) and a few slice input pins (up to 466 ps), on
this layout and on the one before alike; neither Liberty nor the SDC sets a
limit there, and signoff's report of runs/20 listed none of them.

Sign-off of the top
-------------------

``signoff run signoff/chondrite_osi.toml --record`` on this layout:
**SIGNOFF PASS**, 29 passed (not applicable: frozen, antenna, rebuilt,
faults, record), 5,737 s, with signoff/pending empty:

- slack: setup +5.4 ps at SS (``cfg_addr[5]`` to ``u_bridge.result[21]``,
  the bridge's read-back family as in runs/20), hold +24.2 ps at SS,
  +20.7 ps at TT and +11.3 ps at FF in func, and +5.5 ps at FF in shift
  (``iv_data[666]`` into slice 5's IV skid spare);
- clocks: register clock-pin slew 50.3 ps at TT against 60 ps;
  port-register skew 34.6, 30.4 and 30.1 ps at SS, TT and FF against
  47.05 ps (45.3, 40.6 and 38.5 ps in runs/20), the earliest
  ``g_slice[1].in_data_s[175]`` at SS and TT;
- electrical: no pin over a limit; worst slew 311.5 ps at SS against
  320 ps, worst capacitance 7.6 fF against 23.04 fF;
- DRC (258 rules on 459 of 2,291 windows, 0 judged violations; 551,296
  markers lie in 18 rules that stock blocks break too, which signoff does
  not judge), LVS, routing (0 violations, 0 opens, 0 shorts), placement,
  macros, grid;
- power 431.2 mW at TT on the virus workload; IR 1.255% VDD and 0.961% VSS
  against 1.7%, 1.72% in all with the slice's 0.467% against 2.4%
  (runs/images/chondrite_osi_ir.png);
- bench, coverage (lines 99.7%, branches 99.6%), mutants (30 of 30, 20 of
  20), gate-level runs, equivalence, RTL, structure, crossings, SDC,
  constrained, exceptions, corners, parasitics, levels, goals.

Own checks on both final layouts
--------------------------------

======================  ==================================================
check                   result
======================  ==================================================
flat timing, SS         setup +5.4 ps, hold +24.2 ps; insertion 474.7 ps;
                        skew 80.1 ps (earliest 394.6 ps at
                        ``g_slice[1].in_data_s[175]`` in the top, latest
                        the top's ``cfg_rdata[166]``); slice clock inputs
                        259.5 to 273.5 ps, 14.0 ps apart: PASS
flat timing, TT, FF     insertion 383.7 and 340.5 ps, skew 71.9 and
                        74.1 ps, slice clock inputs 8.3 and 10.2 ps apart;
                        hold +8.0 ps at FF: PASS
clock slew              PASS: register clock pins at TT slice 46.5 ps, top
                        50.3 ps; every tree pin within its SS figure
scan shift              PASS, 40 chains, 73,203 flops (slice: 4 chains,
                        7,850 flops)
four-state reset        PASS at both levels
SLVT share              slice 7.4%, top 5.8%: PASS
channels                PASS
utilization             slice 54.5%, aspect 2.47: PASS
power feed points       PASS, both damaged copies caught
damaged inputs          netlist and physical faults each fail their check
======================  ==================================================

Weaknesses found
----------------

A session of the final top at SS with a 320 ps slew limit set on the whole
design (stricter than signoff, which takes Liberty's and the SDC's limits)
flagged the scan outputs ``scan_out[32]`` to ``[38]`` (up to 3,048 ps at
``scan_out[38]``, whose pin is on the west edge at y = 153.0 um and whose
driver, a ``BUFx24`` from repair, stands at (671.8, 267.6) um) and a few
slice input pins (``g_slice[7].u_slice/cfg_wdata[24]`` 466 ps, ``[18]``
365 ps). No limit applies there, and shift timing (worst setup slack
4.98 ns) and flat timing pass; the scan outputs want buffers along their
route, as the ECO now gives other long nets.

Left open
---------

- Nothing of signoff. ``signoff run signoff/chondrite_osi.toml --release``
  on this layout, after the recorded run: **SIGNOFF PASS** (30 passed;
  not applicable: frozen, antenna, rebuilt, faults).
- Setup at SS keeps +5.4 ps: the bridge's read-back family, which the
  global route's repair brought from -81.5 to +28.7 ps in runs/20 and
  detailed routing took back to +6.0 ps. The ECO of the groups alone read
  +8.8 ps and this one +5.4 ps; the path's two ends lie in columns 2 and
  3 (runs/20), whose columns did not move, and the difference was not
  traced.
