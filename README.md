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

The design is **not signed off**. The slice passes signoff and its release
run on its new layout (runs/20). The top, rebuilt and routed this round
(runs/20), passes setup and hold in both modes at every corner, DRC, LVS,
power and its clock checks in signoff; open are one slew pin at 358.9 ps
against 320 ps and, in our own flat check, skew 2.5 ps over 100 ps at SS.
Open items stand in signoff/pending, each with its figure and cause.

- Slice (`osi_slice`), layout of the flow of 2acf2dd (its ECO ran again
  with the ECO script's slew buffers along the route), RTL of 98fd016:
  `signoff run --record` gives **SIGNOFF PASS** (28 passed) and
  `--release` gives **SIGNOFF PASS** (29 passed; runs/20). Setup +24.2 ps,
  hold +7.4 ps, worst slew 291.4 ps against 320 ps, clock-pin slew 46.5 ps
  at TT, IR 0.467% VDD and 0.416% VSS against 0.7%, power 50.65 mW at the
  virus workload, lines 99.6% and branches 99.4%, mutants 30 of 30 and 20
  of 20.
- Top (`chondrite_osi`), layout of the flow of 18f6e98 with the RTL of
  98fd016, on the slice above: global route with a setup repair on its
  own parasitics (-81.5 to +28.7 ps), routed to 0 violations, ECO with
  902 delay cells and 237 slew buffers, most along their nets' routes; setup
  +6.0 ps and hold +7.3 ps at FF in its finishing stage, no cell to SLVT
  needed. `signoff run --record` gives **SIGNOFF FAIL** (26 passed):
  slack and clocks failed only on their pending rows, under which nothing
  failed any more, and electrical is open on its row (runs/20):
  - slack: setup and hold pass at every corner in func and shift (setup
    +6.0 ps at SS, hold +5.6 ps at FF in shift, +7.8 ps in func); the shift
    hold miss from `scan_in[35]` of runs/19 is gone, since the flow's
    repair sessions now time the scan ports for hold with 20 ps of margin.
  - clocks: register clock-pin slew 51.6 ps at TT against 60 ps (63.1 ps in
    runs/19; the tree stage now splits leaves that reach past 45 um),
    port-register skew 45.3 ps at SS against 47.05 ps, the tree passes.
  - electrical: 1 pin over the 320 ps slew limit at each corner (88 in
    runs/19), 358.9 ps at SS, on slice 1's read-back net `cfg_rdata_s[20]`
    (a 290 um route round slice 0): the ECO now buffers along each net's
    route, and its first buffer on this net was moved, from a point of the
    route within 1 um of slice 0's outline, to 7 um from the pin, so the
    second drives 183 um.
  - passed as well: DRC on every judged rule (459 windows), LVS, routing,
    power 431.2 mW, IR 1.24% VDD and 0.90% VSS against 1.7% (1.71% in all
    with the slice's 0.467%, against 2.4%), bench, gate-level runs,
    mutants, equivalence, levels.
  The two stale rows are removed. `signoff run --only
  slack,clocks,electrical` on the same layout with the rows as they now
  stand gives slack PASS (36 of 36 items) and electrical OPEN on its row
  (the same one pin); its clocks check had not ended when this was
  written, so the clocks figures above are those of the recorded run.
- Own checks on the final layouts (runs/20): flat timing setup +6.0 ps and
  hold +25.1 ps at SS, insertion 474.9, 386.4 and 343.2 ps, **skew
  102.5 ps at SS** against 100 ps (earliest slice 7's ingress registers in
  the top at 372.4 ps, latest the top's read-back register
  `cfg_rdata[111]` at 474.9 ps), 93.0 and 91.1 ps at TT and FF; register
  clock pins 51.6 ps at TT on the top (was 63.1 ps); scan shift (40 chains,
  73,203 flops), four-state reset, channels, SLVT (7.4% and 5.8%) and IR
  feed points pass.
- RTL: frozen at da9e75a, changed since by the slice's reset pipeline
  (62f6b4b) and by the spine's reset copies and the bridge's check of the
  two-cycle configuration path (cd910df, 98fd016), which the top's timing
  reports asked for.
- CI (`.ci/run`, which calls `make ci`) passed at b2f1385 in 14 min 12 s,
  in a fresh worktree with an empty HOME, beside the top's ECO; later
  commits change only documents and records.

Figures and the runs that made them (slice: the recorded and the release
signoff runs of runs/20 on the layout of 2acf2dd; top: the recorded
signoff run of runs/20 on the layout of 18f6e98; own checks of runs/20 on
both final layouts):

| target | specification | measured | run |
|---|---|---|---|
| setup, SS 0.63 V 100 C, 5% OCV, 941 ps | slack >= 0 | slice +24.2 ps; top +6.0 ps; flat +6.0 ps at SS | runs/20 |
| hold, SS, TT and FF | slack >= 0 | slice +7.4 ps (worst corner); top +5.6 ps (shift, FF), +7.8 ps (func, FF); flat +25.1 ps at SS, +7.8 ps at FF | runs/20 |
| insertion delay across levels | at most 600 ps | 474.9, 386.4, 343.2 ps at SS, TT, FF | `make check-flat`, runs/20 |
| skew across levels | within 100 ps | 102.5, 93.0, 91.1 ps at SS, TT, FF (miss at SS) | `make check-flat`, runs/20 |
| slice tree, pin to sinks at SS | at most 250 ps, spread 60 ps | latest 228.5 ps, spread 58.0 ps at the tree stage | runs/13 |
| top trunk to the slice pins | at most 300 ps, within 15 ps | 235.9 to 239.2 ps at the tree stage | runs/16 |
| clock slew | 60 ps at TT | slice 46.5 ps; top 51.6 ps at the register clock pins | runs/20 |
| port-register skew | signoff's 47.05 ps of the mean | slice 14.8 ps; top 45.3, 40.6, 38.5 ps at SS, TT, FF | runs/20 |
| detailed routing, DRC, LVS | clean | slice 0 violations, DRC passed on 38 sampled windows, LVS clean; top 0 router violations, DRC passed on 459 sampled windows, LVS clean | runs/20 |
| static IR drop at virus power | 0.7% slice, 1.7% top, 2.4% in all | slice 0.467% VDD, 0.416% VSS; top 1.24% VDD, 0.90% VSS; 1.71% in all | runs/20 |
| power, virus workload at TT | estimate 30 mW per slice | slice 50.65 mW; top 431.2 mW with the eight slices | runs/20 |
| throughput | one beat per cycle per slice | 1000 per mille | runs/19 |
| latency, ingress to egress | at most 12 cycles | 10 cycles | runs/19 |
| mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | runs/19 |
| line and branch coverage | 90% | slice 99.6%, 99.4%; top 99.7%, 99.6% | runs/19 |
| slice cells | about 24,000 (ceiling 48,000) | 37,390 synthesized; 42,963 placed with ties, hold and ECO cells (1,071 ECO delay cells, 150 ECO buffers) | runs/18, runs/20 |
| top cells, own logic | about 15,000 (ceiling 30,000 synthesized) | 24,817 synthesized; 45,278 placed after the hold stage (8,204 hold buffers); 46,417 at the end with 902 ECO delay cells and 237 ECO buffers | runs/20 |
| slice outline | 2.5 : 1 at 54%, at most 17,300 um2 | 82.944 x 205.2 um (17,020 um2), 54.5%, aspect 2.47 | runs/18, `make check-utilization` |
| SLVT share | at most 25% | slice 7.4%, top 5.8% | `make check-slvt`, runs/20 |
| scan chains | every chain shifts | slice 4 chains, 7,850 flops; top 40 chains, 73,203 flops | `make check-scan-LEVEL`, runs/20 |
| control outputs after reset | never unknown | both levels pass | `make check-reset-LEVEL`, runs/20 |
| power virus toggle rate | | slice 0.140, top 0.147 per bit and cycle (RTL) | `make LEVEL-virus`, doc/testplan.rst |

## Release

Release 1.0 is not complete: the slice is released, the top is not.

- `osi_slice`, layout of the flow of 2acf2dd, RTL of 98fd016:
  `signoff run signoff/osi_slice.toml --release` gives **SIGNOFF PASS**
  (29 checks passed; not applicable: frozen, antenna, rebuilt, levels,
  faults; runs/20). Its hand-off views build with `make osi_slice-handoff`.
  (The release of runs/19 was of the layout of c378022, whose ECO placed
  its slew buffers at each net's straight-line middle.)
- `chondrite_osi`, layout of the flow of 18f6e98: the recorded run gives
  SIGNOFF FAIL on two stale pending rows, with electrical open (one slew
  pin; runs/20), so no release run was made. Its hand-off views and
  reports build from that layout with `make chondrite_osi-handoff` and
  `make chondrite_osi-reports`.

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
