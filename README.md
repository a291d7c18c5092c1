# Chondrite-OSI

Chondrite-OSI is the OTNsec overhead inserter and tag placer of a 1.6 Tb/s
OTN transmit framer. Eight slices of 200G, each for up to 64 channels, take
one 32-byte beat per clock from the framer core, write each channel's security
overhead bytes from its template, place fragments of the channel's GCM tag,
send the GCM engine a counter-mode IV at every multiframe start, and pass the
beat to the FEC ten cycles later. The slice (`osi_slice`) is hardened once and
placed eight times under the top (`chondrite_osi`), in ASAP7 at 1.0625 GHz.

<img src="runs/images/osi_slice_place_small.png" alt="placed slice" width="150">
<img src="runs/images/chondrite_osi_place.png" alt="placed top" width="600">

The placed slice: data enters at the south edge and leaves at the north edge;
the template and tag memories stand on the east edge, the state and nonce
memories on the west edge. The placed top: eight slices in a row between the
ingress spines (south) and the egress spines and register slices (north),
with the M9 power straps under the bump columns.

## Status

The design is **not signed off**. Both levels have been taken from RTL to
GDS once, with `signoff run` verdicts on each, and their layouts are dirty
on purpose: the detailed router was stopped after its second iteration and
no ECO ran. Open items stand in signoff/pending, each with its figure. A
second pass, with the flow as committed since 368e84e (buffer trees for
the test controls, clock gates split by location, the router run to
convergence with an ECO, the top built on the final slice views with a
faster trunk), has reached the slice's detailed routing and is not yet in
these figures (runs/11).

- Slice (`osi_slice`), layout of the flow of 890471e (runs/08): SIGNOFF
  FAIL, 20 checks passed; open under pending rows: routing (2,071 router
  violations), drc (55 markers), lvs (91 shorts), slack (setup -54 ps at
  SS, hold -19 ps at FF), clocks (clock slew 200 ps against 60, port skew
  73 ps), electrical (no buffer tree on `scan_en`), ir (1.50% against
  0.5%) and mutants; record failed only on its stale pending row (runs/12).
  With the bench of 019c126 the slice's own mutant draw is caught in full
  (20 of 20 in control, 30 of 30 in all).
- Top (`chondrite_osi`), layout of the flow of 76db1d2 (runs/10): SIGNOFF
  FAIL, 19 checks passed (among them equivalence, bench, coverage, 24
  gate-level runs, mutants 30 of 30, crossings, exceptions and sdc);
  failed: routing (631 violations and 30 shorts), drc (240 markers), lvs
  (28 shorts), slack (setup -116 ps on scan hops, hold -125 ps at FF into
  the slice pins), clocks (slew 314 ps, port skew 96 ps), electrical
  (`scan_en` unbuffered), macros (the top holds the slice abstract of the
  tree stage), power (the workload ran `reg_clk` at 1 ns; mended in
  14973d9 and b3696c8), ir (not run without the power) and levels
  (runs/12). Run again on their own, power passed (509.9 mW) and ir read
  2.09% on VDD and 1.95% on VSS against 1.9% (R7). Each miss stands in
  signoff/pending.
- Flat timing across the hierarchy (`make check-flat`, R8): insertion delay
  941.9 ps at SS against 600 ps, skew 375 ps against 100 ps, flat setup
  -365.4 ps and hold -84.5 ps at SS with pessimism removal, most of it on
  paths between the levels (runs/12).
  The insertion delay cannot be met without changes at both levels; the
  causes and the options are in runs/12.
- RTL freeze: the RTL is frozen at commit da9e75a (doc/spec.rst).
- CI (`.ci/run`, which calls `make ci`) passed at commit 8f2aee7 in
  993 s, in a fresh checkout with an empty HOME, on a machine shared with
  the top's power run and trunk trials.

Figures and the runs that made them:

| target | specification | measured | run |
|---|---|---|---|
| setup, SS 0.63 V 100 C, 5% OCV, 941 ps | slack >= 0 | slice -54 ps (348 endpoints, from core_rst_n into the channel registers); top -115.9 ps on scan hops timed in func | signoff runs of runs/12 |
| hold, SS, TT and FF | slack >= 0 | slice -6, -12, -19 ps; top -60, -97, -125 ps (3,343 endpoints at FF, most into the slice pins) | signoff runs of runs/12 |
| insertion delay, skew across levels | 600 ps, 100 ps | 941.9 ps, 375.4 ps at SS | `make check-flat`, runs/12 |
| slice clock arrival at SS | about 280 ps | first pass: mean 281 ps, skew 119 ps; with the gate split, 291 ps and 88 ps at the tree stage | slice signoff run; runs/11 |
| clock slew | 60 ps at TT | slice 200.5 ps (62 of 7,846 pins); top 314 ps (84 of 10,385 pins) | signoff runs of runs/12 |
| detailed routing | no violations | slice 2,071, top 1,413 after iteration 1 | runs/08, runs/10 |
| DRC, LVS | no class beyond a stock block's | slice 55 markers, 91 shorts; top 240 markers in the 459 of 2,291 windows drawn, 28 shorts | signoff runs of runs/12 |
| static IR drop | 0.5% slice, 1.9% top | slice 1.50% VDD, 1.44% VSS, at the register files' pins; top 2.09% VDD, 1.95% VSS, at the slice pins (runs/images/chondrite_osi_ir.png) | slice signoff run; top `--only power,ir` of runs/12 |
| power, virus workload at TT | estimate 30 mW per slice | slice 60.7 mW, of which 38.9 mW the SRAMs; top 509.9 mW with the eight slices | slice signoff run; top `--only power,ir` of runs/12 |
| throughput | one beat per cycle per slice | 1000 per mille | slice signoff run |
| latency, ingress to egress | at most 12 cycles | 10 cycles | slice signoff run |
| mutants caught | 26 of 30, 14 of 20 in control | top 30 of 30, 20 of 20; slice's own draw 30 of 30, 20 of 20 | top signoff run; `--only bench,coverage,mutants` on the bench of 019c126 |
| line and branch coverage | 90% | top 99.7%, 99.6%; slice 99.6%, 99.4% | signoff runs |
| slice cells | about 24,000 (ceiling 48,000) | 38,114 synthesized, 42,887 placed | slice signoff run |
| slice outline | about 2.5 : 1 at 54% | 82.944 x 207.36 um, 53.8%, aspect 2.50 | `make check-utilization` on the final slice |
| channels between slices | at most 12 um | 10.368 um | `make check-channels` on the final top |
| SLVT share | at most 25% | slice 3.6%, top 6.4% | `make check-slvt` on the final layouts |
| scan chains | every chain shifts | slice: 4 chains, all 7,846 scan flops shift on the final netlist; top: all 40 chains, 73,147 scan flops with the slices' | `make check-scan-*` |
| control outputs after reset | never unknown | both levels pass on their final netlists | `make check-reset-*` |

The signoff runs of runs/12 ran on the checkout of 6d581b8 with the pending
rows of 14973d9, and their figures are in runs/signoff.csv. The own checks
(`make check-*`) ran on the same layouts.

## Tools

The sign-off tool `signoff` (installed command) judges every level; only
SIGNOFF PASS is signed off. The flow needs Yosys with `read_slang`,
OpenROAD, Verilator, KLayout's Python module and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. `make model` needs rumur.

## Use

    make ci                      # the test command: bench, mutants, coverage, placement, checks
    make osi_slice-finish        # slice from RTL to GDS, one stage after another
    make osi_slice-views         # the final slice's abstract and Liberty views
    make chondrite_osi-finish    # the top to GDS, on the final slice views
    make LEVEL-handoff           # GDS, LEF, Liberty, netlist, SPEF and SDC of a level
    make signoff                 # both levels to GDS, signoff on each, and our own checks
    make model                   # protocol models (rumur), outside CI

Every stage is one script under flow/ that leaves a checkpoint in
build/LEVEL/, and a stage reruns only when the content of what it reads
changes. `make ci` runs `signoff run --only lock,design,bench` on both levels,
with mutants and coverage at the top, synthesizes and places the slice,
holds it to the floorplan and scan targets (`scripts/check_floorplan.tcl`),
and runs `signoff run --early` on the placed slice and the top's netlist.
`make signoff` adds the scan shift and four-state reset simulations of both
netlists, flat timing across the hierarchy with insertion delay and skew,
the slice's utilization and aspect, the channels between slices, the SLVT
share, clock slew and the IR feed points, each with a damaged input that it
must fail on.

## Contents

| path | what |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| models/ | behavioral models of the three memory macros |
| tb/ | the top-level testbench and its reference model |
| model/ | Murphi models of the tag exchange and the channel state pipeline |
| constraints/ | SDC of each level, both modes |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| scripts/ | the project's own checks |
| signoff/ | sign-off configurations, locked limits and open items |
| doc/ | specification, interface, design review, protocol models, test plan |
| runs/ | run table, run records and layout pictures |
