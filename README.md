# Chondrite-OSI

Chondrite-OSI is the OTNsec overhead inserter and tag placer of a 1.6 Tb/s
OTN transmit framer. Eight slices of 200G, each for up to 64 channels, take
one 32-byte beat per clock from the framer core, write each channel's security
overhead bytes from its template, place fragments of the channel's GCM tag,
send the GCM engine a counter-mode IV at every multiframe start, and pass the
beat to the FEC ten cycles later. The slice (`osi_slice`) is hardened once and
placed eight times under the top (`chondrite_osi`), in ASAP7 at 1.0625 GHz.

<img src="runs/images/osi_slice_final.png" alt="routed slice" width="150">
<img src="runs/images/chondrite_osi_clock.png" alt="top clock tree" width="600">

The routed slice (left): data enters at the south edge and leaves at the
north edge; the template and tag memories stand on the east edge, the state
and nonce memories on the west edge. The top's clock (right): the port on
the south edge under slice 3, the H-tree along the south band and a
buffered spine up every channel to the slice pins and the north band.

## Status

Release 1.1 (below) is the current state. The slice gives **SIGNOFF
PASS** in its recorded and release runs, the top in its recorded run, and
every own check passes on both final layouts; signoff/pending is empty.
The top's release run on this layout started after its recorded run and
had not ended at this commit: until it gives SIGNOFF PASS, the top's
release 1.1 is open.
The history of every round is in runs/ (runs/runs.rst and the numbered
records); the figures below come from runs/23 unless the table names
another run.

- Slice (`osi_slice`): the layout of runs/20, rebuilt from empty in runs/23
  to the same figures; setup +24.2 ps, hold +7.4 ps, 50.65 mW,
  IR 0.467% VDD.
- Top (`chondrite_osi`): rebuilt from synthesis on the slice's new views
  (runs/23); setup +24.0 ps at SS, hold +0.8 ps at FF (func and shift),
  port-register skew 31.5 ps, register clock-pin slew 38.2 ps at TT,
  IR 1.01% VDD and 0.96% VSS, 430.9 mW; flat timing: insertion 496.2 ps
  and skew 86.4 ps at SS, hold +3.1 ps at FF.
- Slice pins are judged at the top: the slice's views carry each input's
  transition limit and each output's load limit, and signoff's electrical
  check at the top reads them (doc/integration.rst, "Slice pins").
- Open: the top's release run (above); hold at FF is thin on the top
  (+0.8 ps in signoff); the slice clock inputs are 16.8 ps apart at SS,
  against the plan's 15 ps (skew across the hierarchy 86.4 ps, limit
  100 ps); the plan's port drive and load (BUFx2, 4 fF) are not met at
  the top for most slice pins, which the views' limits bound and flat
  timing times (runs/23, "Left open").
- CI (`.ci/run`, which calls `make ci`) passed at 03fef52 in 811 s, in a
  fresh worktree with an empty HOME, beside a flow run.

Figures and the runs that made them (runs/23: both levels rebuilt with the
flow of 03fef52; the slice's signoff runs and the top's recorded run, and
the own checks, on those final layouts; the top's figures are recorded at
d698cf5):

| target | specification | measured | run |
|---|---|---|---|
| setup, SS 0.63 V 100 C, 5% OCV, 941 ps | slack >= 0 | slice +24.2 ps; top +24.0 ps; flat +24.0 ps at SS | runs/23 |
| hold, SS, TT and FF | slack >= 0 | slice +7.4 ps (worst corner); top +0.8 ps (func and shift, FF); flat +27.2 ps at SS, +3.1 ps at FF | runs/23 |
| insertion delay across levels | at most 600 ps | 496.2, 398.6, 350.9 ps at SS, TT, FF | `make check-flat`, runs/23 |
| skew across levels | within 100 ps | 86.4, 75.8, 77.5 ps at SS, TT, FF | `make check-flat`, runs/23 |
| slice tree, pin to sinks at SS | at most 250 ps, spread 60 ps | latest 228.5 ps, spread 58.0 ps at the tree stage; the final slice's flops spread over 41.8 ps | runs/13, runs/21 |
| top trunk to the slice pins | at most 300 ps, within 15 ps | at most 290.9 ps at SS; 16.8, 11.6, 13.3 ps apart at SS, TT, FF (the plan's 15 ps missed at SS) | `make check-flat`, runs/23 |
| clock slew | 60 ps at TT | slice 46.5 ps; top 38.2 ps at the register clock pins | runs/23 |
| port-register skew | signoff's 47.05 ps of the mean | slice 14.8 ps; top 31.5, 30.5, 31.2 ps at SS, TT, FF | runs/20, runs/23 |
| slice pins at the top | within the views' limits | worst input 245.8 ps (limit 319.5), least margin 57.9 ps; worst output load 30.3 fF (limit 92.16) | `make chondrite_osi-reports`, runs/23 |
| detailed routing, DRC, LVS | clean | slice 0 violations, DRC passed on 38 sampled windows, LVS clean; top 0 router violations, DRC passed on 459 sampled windows, LVS clean | runs/23 |
| static IR drop at virus power | 0.7% slice, 1.7% top, 2.4% in all | slice 0.467% VDD, 0.416% VSS; top 1.01% VDD, 0.96% VSS; 1.48% in all | runs/23 |
| power, virus workload at TT | estimate 30 mW per slice | slice 50.65 mW; top 430.9 mW with the eight slices | runs/23 |
| insertion lanes | 16 planned, 8 to 32 accepted | 8, the bottom of the range, nearest the cell estimate (`INSERT_LANES`, reported in CAPABILITY) | runs/01 |
| throughput | one beat per cycle per slice | 1000 per mille | runs/23 |
| latency, ingress to egress | at most 12 cycles | 10 cycles | runs/23 |
| mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | runs/23 |
| line and branch coverage | 90% | slice 99.6%, 99.4%; top 99.7%, 99.6% | runs/23 |
| slice cells | about 24,000 (ceiling 48,000) | 37,390 synthesized; 42,963 placed with ties, hold and ECO cells (1,071 ECO delay cells, 150 ECO buffers) | runs/18, runs/23 |
| top cells, own logic | about 15,000 (ceiling 30,000 synthesized) | 24,817 synthesized; 45,619 at the end with 6,802 hold buffers, 880 ECO delay cells and 227 ECO buffers | runs/23 |
| slice outline | 2.5 : 1 at 54%, at most 17,300 um2 | 82.944 x 205.2 um (17,020 um2), 54.5%, aspect 2.47 | runs/18, `make check-utilization` |
| SLVT share | at most 25% | slice 7.4%, top 6.0% | `make check-slvt`, runs/23 |
| scan chains | every chain shifts | slice 4 chains, 7,850 flops; top 40 chains, 73,203 flops | `make check-scan-LEVEL`, runs/23 |
| control outputs after reset | never unknown | both levels pass | `make check-reset-LEVEL`, runs/23 |
| power virus toggle rate | | slice 0.140, top 0.147 per bit and cycle (RTL) | `make LEVEL-virus`, doc/testplan.rst |

## Release

A release is named by its commits: the commit of the flow that built each
layout, and the commit that recorded its figures in runs/signoff.csv. The
repository keeps no tags; `git checkout` of the flow commit and `make
signoff` rebuild the layout (runs/23 rebuilt both levels from an empty
build folder).

| version | layout (flow commit) | figures recorded at | osi_slice | chondrite_osi | run record |
|---|---|---|---|---|---|
| 1.0 | slice 2acf2dd; top: routed database of 18f6e98, ECO, Vt and finishing stages of 2291e62; RTL 98fd016 | slice 380980e, top cd76abc (release noted at a60a4e7) | `--release` SIGNOFF PASS, 29 passed | `--release` SIGNOFF PASS, 30 passed | runs/20, runs/21 |
| after 1.0 | top: ECO of e70e1a4 (scan output buffers) on the routed database of 18f6e98 | a081490 | as 1.0 | `--record` SIGNOFF PASS, 29 passed; never released | runs/22 |
| 1.1 | both levels from RTL with the flow of 03fef52 (RTL 98fd016) | slice 380980e (runs/23 recorded the same figures); top d698cf5 | `--record` SIGNOFF PASS, 28 passed; `--release` SIGNOFF PASS, 29 passed | `--record` SIGNOFF PASS, 29 passed; `--release` not ended at this commit | runs/23 |

In each release run, not applicable: frozen (no ECO configuration),
antenna (the kit has no antenna rules), rebuilt, faults, and at the slice
levels. Hand-off views (`make LEVEL-handoff`) and report excerpts
(`make LEVEL-reports`, runs/reports/) come from the release's layouts.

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
    make LEVEL-handoff           # GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode
    make LEVEL-reports           # timing, electrical and IR reports of the final layout
    make LEVEL-virus             # the power-virus VCD over signoff's window, with its toggle rate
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

`make signoff` from an empty build folder takes most of a working day. In
runs/23, on 15 cores and 47 GB (THREADS 8, DROUTE_THREADS 13): the slice's
flow 60 min (clock tree 5, hold 20, detailed route 14, ECO 15 min) and its
views 2 min; the top's flow 118 min (grid 5, placement 4, detailed route
50, ECO 47 min; route and ECO ran beside the slice's signoff runs);
signoff of the slice 25 min; signoff of the top about 110 min; the own
checks 46 min (beside the top's signoff). That is about six hours in all. A top signoff
run needs about 24 GB, so two of them do not fit beside each other on this
machine.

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
