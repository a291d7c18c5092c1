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
levels in runs/24, from synthesis, the slice with the flow of 583b009 and
the top with the flow of d7840fa.

- Slice (`osi_slice`): **SIGNOFF PASS** in its recorded run and in its
  release run (at dd9a89b); setup +14.3 ps, hold +5.1 ps at FF, 51.6 mW,
  IR 0.50% VDD.
- Top (`chondrite_osi`): **SIGNOFF PASS** in its recorded run
  (58d2bf4); setup +41.0 ps, hold +3.3 ps at FF, 437.7 mW,
  IR 1.03% VDD. Own checks pass except flat timing, whose clock skew across
  the hierarchy at SS is 101.0 ps against 100 ps (signoff/pending).
- Open: the skew across the hierarchy (above); the top's release run; the
  counts run grew after both recorded runs (f502462), so the next release
  needs a new recorded run at each level; the items carried from runs/23
  (runs/24, "Left open").
- CI (`.ci/run`, which calls `make ci`) passed at fc71071 in 1,439 s, in a
  fresh clone with an empty HOME, beside the top's flow, over its aim of
  20 minutes.

The history of every round is in runs/ (runs/runs.rst and the numbered
records). Figures and the runs that made them: runs/24 for both levels
(the slice recorded at dc79d4e and released at dd9a89b, the top recorded
at 58d2bf4), and the own checks (`make signoff`'s scripts) on the same
final layouts.

| target | specification | measured | run |
|---|---|---|---|
| setup, SS 0.63 V 100 C, 5% OCV, 941 ps | slack >= 0 | slice +14.3 ps; top +41.0 ps; flat +29.2 ps at SS | runs/24 |
| hold, SS, TT and FF | slack >= 0 | slice +5.1 ps (FF); top +3.3 ps (FF); flat +26.1 ps at SS, +2.2 ps at FF | runs/24 |
| insertion delay across levels | at most 600 ps | 493.2, 400.2, 355.9 ps at SS, TT, FF | `make check-flat`, runs/24 |
| skew across levels | within 100 ps | **101.0** ps at SS (missed by 1.0 ps), 86.8 and 87.6 ps at TT and FF | `make check-flat`, runs/24 |
| slice tree, pin to sinks at SS | at most 250 ps, spread 60 ps | latest 241.4 ps, spread 68.6 ps at the tree stage (the flow's report); flat, the eight slices' flops arrive at 421.4 to 493.2 ps at SS, with their clock inputs at 262.5 to 280.7 ps | runs/24 |
| top trunk to the slice pins | at most 300 ps, within 15 ps | at most 280.7 ps at SS; 18.2, 10.8, 10.1 ps apart at SS, TT, FF (the plan's 15 ps missed at SS) | `make check-flat`, runs/24 |
| clock slew | 60 ps at TT | slice 49.0 ps; top 38.3 ps at the register clock pins | `make check-clock-slew`, runs/24 |
| port-register skew | signoff's 47.05 ps of the mean | slice 20.6 ps; top 44.0, 33.5, 33.1 ps at SS, TT, FF | runs/24 |
| slice pins at the top | within the views' limits | signoff's electrical check passes at the top with the views' limits; the margins of runs/23 (worst input 245.8 ps against 319.5) were not read again on this layout | runs/24, runs/23 |
| detailed routing, DRC, LVS | clean | slice 0 violations, DRC passed on 38 sampled windows, LVS clean; top 0 router violations, DRC passed on 459 sampled windows, LVS clean | runs/24 |
| static IR drop at virus power | 0.7% slice, 1.7% top, 2.4% in all | slice 0.498% VDD, 0.466% VSS; top 1.03% VDD, 1.00% VSS; 1.53% in all | runs/24 |
| power, virus workload at TT | estimate 30 mW per slice | slice 51.60 mW; top 437.7 mW with the eight slices | runs/24 |
| insertion lanes | 16 planned, 8 to 32 accepted | 8, the bottom of the range, nearest the cell estimate (`INSERT_LANES`, reported in CAPABILITY) | runs/01 |
| throughput | one beat per cycle per slice | 1000 per mille | runs/24 |
| latency, ingress to egress | at most 12 cycles | 10 cycles | runs/24 |
| mutants caught | 26 of 30, 14 of 20 in control | slice 30 of 30, 20 of 20 (release run, bench of 7f364be); top 30 of 30, 20 of 20 (recorded run, same bench); with the counts run of f502462 the top caught 30 of 30 and 20 of 20 in a run of its own, on that bench before a last change that altered no check | runs/24 |
| line and branch coverage | 90% | slice 99.6%, 99.4%; top 99.7%, 99.6% | runs/24 |
| slice cells | about 24,000 (ceiling 48,000) | 39,779 synthesized; 46,335 placed with ties, hold and ECO cells (1,046 ECO delay cells, 176 ECO buffers) | runs/24 |
| top cells, own logic | about 15,000 (ceiling 30,000 synthesized) | 24,817 synthesized; 46,307 at the end with 5,501 hold buffers, 2,908 ECO delay cells and 254 ECO buffers | runs/24 |
| slice outline | 2.5 : 1 at 54%, at most 17,300 um2 | 82.944 x 207.36 um (17,199 um2), 56.3% (the cells need more than 17,300 um2 at 54%), aspect 2.50 | runs/24, `make check-utilization` |
| SLVT share | at most 25% | slice 10.8%; top 5.6% | `make check-slvt`, runs/24 |
| scan chains | every chain shifts | slice 4 chains, 7,978 flops; top 40 chains, 74,227 flops | `make check-scan-LEVEL`, runs/24 |
| control outputs after reset | never unknown | both levels pass | `make check-reset-LEVEL`, runs/24 |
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
