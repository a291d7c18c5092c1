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

Both levels are signed off. The slice passes its recorded and release
runs (runs/20); the top, whose ECO now balances its routed clock and
places its slew buffers on rows (runs/21), gives **SIGNOFF PASS** in its
recorded and its release run, and every own check passes on both final
layouts. Nothing stands in signoff/pending. That is release 1.0 (tag v1.0).

After the release, the top's ECO also buffers output ports along their
routes (runs/22, flow of e70e1a4): the scan outputs `scan_out[32]` to
`[38]`, up to 3.0 ns of slew at SS before, now carry 3 to 7 `BUFx4` each.
On that layout `signoff run --record` gives **SIGNOFF PASS** (29 passed):
setup +23.4 ps at SS, hold +5.6 ps (shift, FF), port-register skew
35.0 ps, register clock-pin slew 51.0 ps at TT, IR 1.26% VDD and 0.96% VSS,
431.2 mW; every own check passes (flat skew 80.8, 72.6 and 74.7 ps at SS,
TT and FF; insertion 475.2 ps at SS; flat setup +23.4 ps, hold +8.0 ps at
FF). This layout has **no release run yet** (one beside the recorded run
ran out of memory, and one alone could not end before the session's
stop), and its hand-off views and report excerpts were not rebuilt; the
figures below are those of release 1.0 unless marked runs/22.

- Slice (`osi_slice`), layout of the flow of 2acf2dd, RTL of 98fd016:
  `signoff run --record` gives **SIGNOFF PASS** (28 passed) and
  `--release` gives **SIGNOFF PASS** (29 passed; runs/20). Setup +24.2 ps,
  hold +7.4 ps, worst slew 291.4 ps against 320 ps, clock-pin slew 46.5 ps
  at TT, IR 0.467% VDD and 0.416% VSS against 0.7%, power 50.65 mW at the
  virus workload, lines 99.6% and branches 99.4%, mutants 30 of 30 and 20
  of 20.
- Top (`chondrite_osi`), RTL of 98fd016, on the slice above: the routed
  database of the flow of 18f6e98 (runs/20), then the ECO, Vt and
  finishing stages of the flow of 2291e62 (runs/21). The ECO put one fine
  delay cell at the foot of each of columns 4 to 7 and one on each of four
  register-group lines, 868 hold delay cells and 237 slew buffers, and
  routed to 0 violations. `signoff run --record` gives **SIGNOFF PASS**
  (29 passed; runs/21):
  - slack: setup +5.4 ps at SS (`cfg_addr[5]` to the bridge's `result`),
    hold +5.5 ps at FF in shift and +11.3 ps at FF in func;
  - clocks: register clock-pin slew 50.3 ps at TT against 60 ps,
    port-register skew 34.6, 30.4 and 30.1 ps at SS, TT and FF against
    47.05 ps (45.3 ps at SS in runs/20);
  - electrical: no pin over a limit, worst slew 311.5 ps against 320 ps
    (the pin of runs/20, 358.9 ps, came from a buffer that the ECO's
    outline test pushed 84 um along its route; buffers now snap to rows);
  - DRC on every judged rule (459 windows), LVS, routing, power
    431.2 mW, IR 1.255% VDD and 0.961% VSS against 1.7% (1.72% in all with
    the slice's 0.467%, against 2.4%), bench, gate-level runs, mutants,
    equivalence, levels.
- Own checks on the final layouts (runs/21): flat timing setup +5.4 ps and
  hold +24.2 ps at SS, hold +8.0 ps at FF; insertion 474.7, 383.7 and
  340.5 ps against 600 ps; **skew 80.1, 71.9 and 74.1 ps** at SS, TT and
  FF against 100 ps (102.5 ps at SS in runs/20); the slice clock inputs
  within 14.0, 8.3 and 10.2 ps of each other (about 30 ps before the
  column balance, against the plan's 15 ps); register clock pins 50.3 ps
  at TT on the top; scan shift (40 chains, 73,203 flops), four-state
  reset, channels, SLVT (7.4% and 5.8%), utilization, IR feed points and
  the damaged-input demonstrations pass.
- Weaknesses outside every limit that applies, found by a session with a
  320 ps limit set on the whole design (runs/21): the scan outputs
  `scan_out[32]` to `[38]` are pins on the west edge driven from the
  chains' ends in the die's eastern half, and their wires reach up to
  3.0 ns of slew at SS (`scan_out[38]`, about 700 um from its driver); a
  few of slice 7's configuration inputs reach 466 ps at SS (in runs/22 too;
  why the ECO leaves that net unbuffered was not traced). Neither Liberty nor the SDC sets a
  limit on a port or a slice pin, so signoff does not judge them. Shift
  timing, which times the scan outputs with these slews, passes (worst
  setup slack in shift 4.98 ns), and the configuration inputs pass setup
  and hold in signoff and in flat timing. The scan outputs are buffered
  along their routes in the layout of runs/22, which is recorded but not
  released.
- RTL: frozen at da9e75a, changed since by the slice's reset pipeline
  (62f6b4b) and by the spine's reset copies and the bridge's check of the
  two-cycle configuration path (cd910df, 98fd016), which the top's timing
  reports asked for.
- CI (`.ci/run`, which calls `make ci`) passed at 5e4f08f in 517 s, in a
  fresh worktree with an empty HOME.

Figures and the runs that made them (slice: the recorded and the release
signoff runs of runs/20 on the layout of 2acf2dd; top: the recorded
signoff run of runs/21 on the layout of 2291e62; own checks of runs/21 on
both final layouts):

| target | specification | measured | run |
|---|---|---|---|
| setup, SS 0.63 V 100 C, 5% OCV, 941 ps | slack >= 0 | slice +24.2 ps; top +5.4 ps; flat +5.4 ps at SS | runs/20, runs/21 |
| hold, SS, TT and FF | slack >= 0 | slice +7.4 ps (worst corner); top +5.5 ps (shift, FF), +11.3 ps (func, FF); flat +24.2 ps at SS, +8.0 ps at FF | runs/20, runs/21 |
| insertion delay across levels | at most 600 ps | 474.7, 383.7, 340.5 ps at SS, TT, FF | `make check-flat`, runs/21 |
| skew across levels | within 100 ps | 80.1, 71.9, 74.1 ps at SS, TT, FF | `make check-flat`, runs/21 |
| slice tree, pin to sinks at SS | at most 250 ps, spread 60 ps | latest 228.5 ps, spread 58.0 ps at the tree stage; the final slice's flops spread over 41.8 ps | runs/13, runs/21 |
| top trunk to the slice pins | at most 300 ps, within 15 ps | at most 273.5 ps at SS; within 14.0, 8.3, 10.2 ps at SS, TT, FF (routed, after the ECO's column balance) | `make check-flat`, runs/21 |
| clock slew | 60 ps at TT | slice 46.5 ps; top 50.3 ps at the register clock pins | runs/20, runs/21 |
| port-register skew | signoff's 47.05 ps of the mean | slice 14.8 ps; top 34.6, 30.4, 30.1 ps at SS, TT, FF | runs/20, runs/21 |
| detailed routing, DRC, LVS | clean | slice 0 violations, DRC passed on 38 sampled windows, LVS clean; top 0 router violations, DRC passed on 459 sampled windows, LVS clean | runs/20, runs/21 |
| static IR drop at virus power | 0.7% slice, 1.7% top, 2.4% in all | slice 0.467% VDD, 0.416% VSS; top 1.255% VDD, 0.961% VSS; 1.72% in all | runs/20, runs/21 |
| power, virus workload at TT | estimate 30 mW per slice | slice 50.65 mW; top 431.2 mW with the eight slices | runs/20, runs/21 |
| throughput | one beat per cycle per slice | 1000 per mille | runs/21 |
| latency, ingress to egress | at most 12 cycles | 10 cycles | runs/21 |
| mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | runs/21 |
| line and branch coverage | 90% | slice 99.6%, 99.4%; top 99.7%, 99.6% | runs/20, runs/21 |
| slice cells | about 24,000 (ceiling 48,000) | 37,390 synthesized; 42,963 placed with ties, hold and ECO cells (1,071 ECO delay cells, 150 ECO buffers) | runs/18, runs/20 |
| top cells, own logic | about 15,000 (ceiling 30,000 synthesized) | 24,817 synthesized; 45,278 placed after the hold stage (8,204 hold buffers); 46,391 at the end with 868 ECO delay cells, 237 ECO buffers and 8 clock balance cells | runs/20, runs/21 |
| slice outline | 2.5 : 1 at 54%, at most 17,300 um2 | 82.944 x 205.2 um (17,020 um2), 54.5%, aspect 2.47 | runs/18, `make check-utilization` |
| SLVT share | at most 25% | slice 7.4%, top 5.8% | `make check-slvt`, runs/21 |
| scan chains | every chain shifts | slice 4 chains, 7,850 flops; top 40 chains, 73,203 flops | `make check-scan-LEVEL`, runs/21 |
| control outputs after reset | never unknown | both levels pass | `make check-reset-LEVEL`, runs/21 |
| power virus toggle rate | | slice 0.140, top 0.147 per bit and cycle (RTL) | `make LEVEL-virus`, doc/testplan.rst |

## Release

Release 1.0: both levels are released, with the RTL of 98fd016: the slice
on the layout of the flow of 2acf2dd, the top on the layout of the flow of
2291e62 (its ECO on the routed database of 18f6e98); the recorded figures
are those of commit cd76abc (runs/signoff.csv, runs/21).

- `osi_slice`, layout of the flow of 2acf2dd, RTL of 98fd016:
  `signoff run signoff/osi_slice.toml --release` gives **SIGNOFF PASS**
  (29 checks passed; not applicable: frozen, antenna, rebuilt, levels,
  faults; runs/20). Its hand-off views build with `make osi_slice-handoff`.
- `chondrite_osi`, layout of the flow of 2291e62 on the routed database
  of 18f6e98, RTL of 98fd016: the recorded run gives **SIGNOFF PASS** (29
  passed; not applicable: frozen, antenna, rebuilt, faults, record;
  runs/21), and `signoff run signoff/chondrite_osi.toml --release` on the
  same layout gives **SIGNOFF PASS** (30 passed; not applicable: frozen,
  antenna, rebuilt, faults). Its hand-off views and reports build from
  that layout with `make chondrite_osi-handoff` and `make
  chondrite_osi-reports`.
- After release 1.0: the top of runs/22 (ECO of e70e1a4, scan output
  buffers) gives SIGNOFF PASS in its recorded run only; its release run
  and its hand-off views are open.
- Signed off: both levels in func and shift at SS, TT and FF, every
  signoff check and every own check above. Open: nothing in
  signoff/pending; the weaknesses listed under Status (scan outputs' slew)
  lie outside every limit that applies.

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
