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

The design is **not signed off**. The closure pass rebuilt both levels with
a new clock entry and tree, new power grids, a reset pipeline in the slice
and a router set up for convergence (runs/13 to runs/16); the second round
(runs/17) took the slice's slack and slew misses apart class by class and
routed the top. Open items stand in signoff/pending, each with its figure.

- Slice (`osi_slice`), RTL of 62f6b4b, flow of ff14143: `signoff run
  --record` gives **SIGNOFF PASS** (28 checks passed, 6 not applicable;
  runs/18). Setup +21.0 ps and hold +6.5 ps, worst slew 299.3 ps against
  320 ps, clock-pin slew 48.0 ps at TT, IR 0.467% VDD and 0.416% VSS
  against 0.7%, power 50.6 mW at the virus workload; routing, DRC, LVS,
  bench, gate-level runs, mutants and coverage pass. The last misses of
  runs/17 (two pins 3.8 ps over the slew limit) came from the ECO's fresh
  global route, which rerouted nets that it had not touched; the ECO now
  keeps every untouched net's guide.
- Top (`chondrite_osi`): routed on the views of the slice of 506883d with
  no global-route overflow and 3 router violations; setup -10.7 ps and hold
  -28.3 ps through a SPEF before its ECO. The ECO was killed twice by the
  out-of-memory killer beside slice runs, so the top has no finished layout
  and no signoff verdict of the closure flow, and none on the final slice's
  views. Its global route had stopped with GRT-0228 on the trunk's wide
  rule and overflowed over the slices; both causes are fixed (runs/17).
  The tree-stage flat figures of runs/16 stand.
- RTL: frozen at da9e75a, changed since only by the slice's reset pipeline
  (62f6b4b), which signoff's timing report asked for. The top's ports see
  the same reset timing.
- CI (`.ci/run`, which calls `make ci`) passed at fb2448f in 16 min 43 s,
  in a fresh checkout with an empty HOME, beside a slice ECO run.

Figures and the runs that made them (slice: the recorded signoff run of
runs/17 on the layout of fb2448f, unless the row names runs/15 or runs/13;
top: the tree-stage run of runs/16 on the flow of 53e14a5, and the routed
top of runs/17):

| target | specification | measured | run |
|---|---|---|---|
| setup, SS 0.63 V 100 C, 5% OCV, 941 ps | slack >= 0 | slice +9.0 ps; top -10.7 ps routed before its ECO (slice views of 506883d), +16.4 ps flat at the tree stage | runs/17; runs/16 |
| hold, SS, TT and FF | slack >= 0 | slice +4.8 ps (worst corner); top -28.3 ps routed before its ECO; flat +20.5 ps at SS, -1.0 ps at FF at the tree stage | runs/17; runs/16 |
| insertion delay across levels | at most 600 ps | 450.6, 353.6, 306.2 ps at SS, TT, FF (tree stage, estimated parasitics) | `make check-flat PHYS_DATA=placed`, runs/16 |
| skew across levels | within 100 ps | 96.5, 80.6, 86.3 ps at SS, TT, FF (tree stage) | runs/16 |
| slice tree, pin to sinks at SS | at most 250 ps, spread 60 ps | latest 228.5 ps, spread 58.0 ps at the tree stage | runs/13 |
| top trunk to the slice pins | at most 300 ps, within 15 ps | 235.9 to 239.2 ps | runs/16 |
| clock slew | 60 ps at TT | slice passes signoff's clocks check; 50.1 ps on the closure slice | runs/17; runs/15 |
| detailed routing, DRC, LVS | clean | slice 0 violations, 0 markers, no short; top 3 router violations before its ECO, DRC and LVS not run | runs/17 |
| static IR drop at virus power | 0.7% slice, 1.7% top, 2.4% in all | slice 0.47% VDD, 0.42% VSS (signoff); top 0.59 to 0.91% by a grid analysis set up as signoff's, not by signoff; about 1.4% in all | runs/17; runs/14 |
| power, virus workload at TT | estimate 30 mW per slice | slice 50.7 mW | runs/17 |
| throughput | one beat per cycle per slice | 1000 per mille | runs/15 |
| latency, ingress to egress | at most 12 cycles | 10 cycles | runs/15 |
| mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | runs/15 |
| line and branch coverage | 90% | slice 99.6%, 99.4% | runs/15 |
| slice cells | about 24,000 (ceiling 48,000) | 37,390 synthesized, 42,946 standard cells placed with ties, hold and ECO cells | runs/17, `make check-slvt` |
| top cells, own logic | about 15,000 (ceiling 30,000 synthesized) | 24,781 synthesized; on the final slice views 6,004 hold buffers after the tree | runs/16; runs/17 |
| slice outline | 2.5 : 1 at 54%, at most 17,300 um2 | 82.944 x 205.2 um (17,020 um2), 54.5%, aspect 2.47 | runs/17, `make check-utilization` |
| SLVT share | at most 25% | slice 7.4% | `make check-slvt` (slice part), runs/17 |
| scan chains | every chain shifts | slice 4 chains, 7,850 flops | `make check-scan-osi_slice`, runs/17 |
| control outputs after reset | never unknown | slice passes | `make check-reset-osi_slice`, runs/17 |
| power virus toggle rate | | slice 0.140, top 0.147 per bit and cycle (RTL) | `make LEVEL-virus`, doc/testplan.rst |

## Release

Release 1.0 is not complete: the slice is released, the top is not.

- `osi_slice`, commit ff14143 (RTL of 62f6b4b): `signoff run
  signoff/osi_slice.toml --release` gives **SIGNOFF PASS** (29 checks
  passed; not applicable: frozen, antenna, rebuilt, levels, faults), on the
  layout whose recorded run is in runs/18. Its hand-off views build with
  `make osi_slice-handoff`.
- `chondrite_osi`: no release run yet (see Status).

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
