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

The RTL of aca8e4e (owed and stale tag counts to 15) is laid out at both
levels: the slice in runs/24 (flow of 583b009), the top from synthesis in
runs/24 (flow of d7840fa) and through its ECO, Vt and finishing stages
again in runs/25, with the clock balance window of 9e19b6d and the Vt
stage's slew pass of 0281563.

- Slice (`osi_slice`): **SIGNOFF PASS** in its recorded run (figures of
  dc79d4e, written again unchanged at 9e19b6d) and in its release run (at
  9e19b6d); setup +14.3 ps, hold +5.1 ps at FF, 51.6 mW, IR 0.50% VDD.
- Top (`chondrite_osi`): **SIGNOFF PASS** in its recorded run (dc82007)
  and in its release run (at dc82007, 30 passed); setup +45.1 ps, hold
  +4.8 ps at FF, 437.6 mW, IR 1.03% VDD.
- Own checks (`make signoff`'s scripts) on both final layouts: all pass,
  flat timing across the hierarchy included (skew 89.3 ps at SS against
  100 ps). signoff/pending is empty.
- Open: the slice clock inputs 18.1 ps apart at SS against the plan's
  15 ps; the slice's sinks spread 68.6 ps at its tree stage against the
  plan's 60 ps; hold at FF thin (+4.8 ps in signoff, +2.5 ps flat); the other
  items of runs/25, "Left open".
- CI (`.ci/run`, which calls `make ci`) passed at 0281563 in 762 s, in a
  fresh clone with an empty HOME.

The history of every round is in runs/ (runs/runs.rst and the numbered
records). Figures and the runs that made them: runs/24 for the slice's
layout (recorded at dc79d4e, released at 9e19b6d), runs/25 for the top
(recorded at dc82007 and released at the same commit), and runs/25 for
flat timing and the own checks (`make signoff`'s scripts) on the same
final layouts.

| target | specification | measured | run |
|---|---|---|---|
| setup, SS 0.63 V 100 C, 5% OCV, 941 ps | slack >= 0 | slice +14.3 ps; top +45.1 ps; flat +29.7 ps at SS | runs/24, runs/25 |
| hold, SS, TT and FF | slack >= 0 | slice +5.1 ps (FF); top +4.8 ps (FF); flat +26.2 ps at SS, +2.5 ps at FF | runs/24, runs/25 |
| insertion delay across levels | at most 600 ps | 492.6, 399.8, 353.3 ps at SS, TT, FF | `make check-flat`, runs/25 |
| skew across levels | within 100 ps | 89.3, 79.8, 79.7 ps at SS, TT, FF | `make check-flat`, runs/25 |
| slice tree, pin to sinks at SS | at most 250 ps, spread 60 ps | latest 241.4 ps, spread 68.6 ps at the tree stage (the flow's report, runs/24; the plan's 60 ps missed, skew across the hierarchy within its 100 ps); flat, the latest slice flop at 492.6 ps at SS, with the slices' clock inputs at 262.1 to 280.2 ps (runs/25) | runs/24, runs/25 |
| top trunk to the slice pins | at most 300 ps, within 15 ps | at most 280.2 ps at SS; 18.1, 10.7, 7.3 ps apart at SS, TT, FF (the plan's 15 ps missed at SS) | `make check-flat`, runs/25 |
| clock slew | 60 ps at TT | slice 49.0 ps; top 38.2 ps at the register clock pins | `make check-clock-slew`, runs/24, runs/25 |
| port-register skew | signoff's 47.05 ps of the mean | slice 20.6 ps; top 34.0, 26.2, 26.7 ps at SS, TT, FF | runs/24, runs/25 |
| slice pins at the top | within the views' limits | none over: worst input transition 239.5 ps against 319.4 ps at SS (least margin 79.9 ps), worst output load 35.3 fF against 92.2 fF (`make chondrite_osi-reports`) | runs/25 |
| detailed routing, DRC, LVS | clean | slice 0 violations, DRC passed on 38 sampled windows, LVS clean; top 0 router violations, DRC passed on 459 sampled windows, LVS clean | runs/24, runs/25 |
| static IR drop at virus power | 0.7% slice, 1.7% top, 2.4% in all | slice 0.498% VDD, 0.466% VSS; top 1.029% VDD, 0.998% VSS; 1.53% in all | runs/24, runs/25 |
| power, virus workload at TT | estimate 30 mW per slice | slice 51.60 mW; top 437.6 mW with the eight slices | runs/24, runs/25 |
| insertion lanes | 16 planned, 8 to 32 accepted | 8, the bottom of the range, nearest the cell estimate (`INSERT_LANES`, reported in CAPABILITY) | runs/01 |
| throughput | one beat per cycle per slice | 1000 per mille | runs/25 |
| latency, ingress to egress | at most 12 cycles | 10 cycles | runs/25 |
| mutants caught | 26 of 30, 14 of 20 in control | slice 30 of 30, 20 of 20 (release run at 9e19b6d); top 30 of 30, 20 of 20 (release run at dc82007), both on the bench with the counts run of f502462 | runs/25 |
| line and branch coverage | 90% | slice 99.6%, 99.4% (release run at 9e19b6d); top 99.7%, 99.6% (release run at dc82007) | runs/25 |
| slice cells | about 24,000 (ceiling 48,000) | 39,779 synthesized; 46,335 placed with ties, hold and ECO cells (1,046 ECO delay cells, 176 ECO buffers) | runs/24 |
| top cells, own logic | about 15,000 (ceiling 30,000 synthesized) | 24,817 synthesized; 45,798 at the end with 5,501 hold buffers, 2,384 ECO delay cells and 254 ECO buffers | runs/25 |
| slice outline | 2.5 : 1 at 54%, at most 17,300 um2 | 82.944 x 207.36 um (17,199 um2), 56.3% (the cells need more than 17,300 um2 at 54%), aspect 2.50 | runs/24, `make check-utilization` |
| SLVT share | at most 25% | slice 10.8%; top 5.7% | `make check-slvt`, runs/25 |
| scan chains | every chain shifts | slice 4 chains, 7,978 flops; top 40 chains, 74,227 flops | `make check-scan-LEVEL`, runs/25 |
| control outputs after reset | never unknown | both levels pass | `make check-reset-LEVEL`, runs/25 |
| power virus toggle rate | | slice 0.136, top 0.144 per bit and cycle (RTL of aca8e4e) | `make LEVEL-virus`, runs/24 |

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
| 1.1 | both levels from RTL with the flow of 03fef52 (RTL 98fd016) | slice 380980e (runs/23 recorded the same figures); top d698cf5 | `--record` SIGNOFF PASS, 28 passed; `--release` SIGNOFF PASS, 29 passed | `--record` SIGNOFF PASS, 29 passed; `--release` started at f54b312 and its verdict was never recorded, so the top's 1.1 is not released | runs/23 |
| after 1.1 | slice from RTL with the flow of 583b009, top from RTL with the flow of d7840fa (RTL aca8e4e: owed and stale counts to 15) | slice dc79d4e; top 58d2bf4 | `--record` SIGNOFF PASS, 28 passed; `--release` SIGNOFF PASS, 29 passed (at dd9a89b) | `--record` SIGNOFF PASS, 29 passed; not released | runs/24 |
| 1.2 | both levels from RTL with the flow of 0281563 (RTL aca8e4e): the slice's stages as at 583b009, the top's up to detailed routing as at d7840fa (runs/25 took its routed database from runs/24), its ECO, Vt and finishing stages new | slice dc79d4e (written again unchanged at 9e19b6d); top dc82007 | `--record` SIGNOFF PASS, 28 passed; `--release` SIGNOFF PASS, 29 passed (at 9e19b6d) | `--record` SIGNOFF PASS, 29 passed; `--release` SIGNOFF PASS, 30 passed (at dc82007) | runs/24, runs/25 |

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
runs/24, on 15 cores and 47 GB (THREADS 8, DROUTE_THREADS 13), from an
empty build folder: the slice's flow 60 min (hold 14, detailed route 17,
ECO 17 min) and its views 2 min; the top's flow 114 min to GDS (grid 4,
detailed route 50, ECO 46 min), beside the slice's release run of 36 min;
the top's handoff views 6 min; signoff of the top 116 min; the own
checks about 60 min (beside the top's signoff). That is about five hours in all,
without the first ECO run of the top that was replaced (42 min). A top
signoff run needs about 24 GB, so two of them do not fit beside each other
on this machine.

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
