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
run; the top, built and routed on the final slice's views, fails signoff on
DRC, hold at its input ports, port-register skew and slew (runs/18). The
causes are found and the fixes for all but the skew are in the flow; the
slice rebuilt with them passes signoff again, and the top has not yet been
routed with them. Open items stand in
signoff/pending, each with its figure.

- Slice (`osi_slice`), RTL of 62f6b4b: on the layout of ff14143 `signoff
  run --record` gives **SIGNOFF PASS** (28 checks passed, 6 not
  applicable), and `--release` too (29 passed; runs/18). Setup +21.0 ps and
  hold +6.5 ps, worst slew 299.3 ps against 320 ps, clock-pin slew 48.0 ps
  at TT, IR 0.467% VDD and 0.416% VSS against 0.7%, power 50.6 mW at the
  virus workload; routing, DRC, LVS, bench, gate-level runs, mutants and
  coverage pass. **Weakness found after the pass**: the top's DRC, and a
  probe of one register-file window of that slice's own GDS, find M4.W.3
  markers (an M4 width of an even number of minimum widths) on the V4 vias
  of the slice's macro grids, where pdngen lands them on the SRAMs'
  0.096 um power pins. Signoff's DRC of the slice samples 38 of its 189
  windows and passed on two draws. The slice rebuilt with the fix (one cut
  row and an M4 landing of 0.072 um, flow of c378022) gives **SIGNOFF
  PASS** with `--record` again (setup +18.7 ps, hold +7.9 ps, power
  50.6 mW), and the same deck on three macro windows of its GDS finds no
  M4.W.3 marker (runs/18). Its release run has not been made.
- Top (`chondrite_osi`), flow of cb559cf on the slice of ff14143: routed
  to 0 violations, ECO on kept guides, setup +24.5 ps and hold +4.4 ps at
  FF in its finishing stage. `signoff run --record` gives **SIGNOFF FAIL**
  (25 passed; failed: drc, slack, clocks, electrical). Causes and fixes:
  - drc: the slices' M4.W.3 markers above (2,803) and the top's 16 um M9
    straps against M9's 2 um maximum (31); M9 is now eight 2 um fingers
    per bump column (346a115).
  - slack: hold -12.6 ps at FF on 513 input paths. The SDC's port budgets
    count from a register chosen when the SDC is read, and the flow read
    it before the parasitics, signoff after them: 17 ps apart at FF. The
    flow now reads the SDC after the parasitics (346a115); read so, the
    same layout gives signoff's -12.6 ps.
  - electrical: 22 pins over 320 ps at SS, worst 685.5 ps, behind ECO
    slew buffers placed beside the drivers of long wires; the buffer now
    stands halfway along the wire (346a115).
  - clocks: port-register skew 48.9 ps against 47.05 ps at SS (136 of
    7,384 port registers, slice 7's ingress registers in the top balanced
    to the slice registers they feed, 49 ps before the mean). No fix yet:
    a tree rule tried for it was taken back out (runs/18).
- Own checks on the final layouts (runs/18): flat timing fails at SS on
  one endpoint (setup -69.5 ps into slice 1's `cfg_addr[4]`, the same
  ECO buffer cause) and passes at TT and FF, with core_clk insertion
  461.9 ps and skew 93.5 ps at the worst corner; scan shift, four-state
  reset, channels, SLVT, clock slew and IR feed points pass at both levels.
- RTL: frozen at da9e75a, changed since only by the slice's reset pipeline
  (62f6b4b), which signoff's timing report asked for.
- CI (`.ci/run`, which calls `make ci`) passed at 32a21f3 in 14 min 11 s,
  in a fresh checkout with an empty HOME, beside the top's signoff run and
  a slice build (and at cb559cf in 13 min 45 s).
- Flow changes after the recorded top layout: 346a115 (the four fixes
  above) and c378022 (the finishing stage's cell count without fill
  cells), routed and recorded on the slice, not yet on the top. Two
  rebuilds of the top with them were stopped at global route, at -57.7 ps
  with a tree rule for the port-register skew (5d53122, taken back out)
  and at -153.6 ps without it: the slice resets and configuration nets
  run through long repeater chains whose delay moves by 100 to 200 ps
  between placements (runs/18). They need re-registering in the channels
  before the top is routed again. `make` from this commit builds a top
  that differs from that of runs/18.

Figures and the runs that made them (slice: the recorded signoff run of
runs/18 on the layout of ff14143; top: the recorded signoff run of runs/18
on the layout of cb559cf; own checks of runs/18 on both final layouts):

| target | specification | measured | run |
|---|---|---|---|
| setup, SS 0.63 V 100 C, 5% OCV, 941 ps | slack >= 0 | slice +21.0 ps; top +24.5 ps; flat -69.5 ps at SS on one endpoint, met at TT and FF | runs/18 |
| hold, SS, TT and FF | slack >= 0 | slice +6.5 ps (worst corner); top -12.6 ps at FF (513 input paths), -7.6 ps at TT, -4.5 ps at SS; flat +2.1, +0.5 ps (SS, FF) | runs/18 |
| insertion delay across levels | at most 600 ps | 461.9, 377.5, 334.7 ps at SS, TT, FF | `make check-flat`, runs/18 |
| skew across levels | within 100 ps | 93.5, 87.3, 85.7 ps at SS, TT, FF | `make check-flat`, runs/18 |
| slice tree, pin to sinks at SS | at most 250 ps, spread 60 ps | latest 228.5 ps, spread 58.0 ps at the tree stage | runs/13 |
| top trunk to the slice pins | at most 300 ps, within 15 ps | 235.9 to 239.2 ps at the tree stage | runs/16 |
| clock slew | 60 ps at TT | slice 48.0 ps, top 37.5 ps at the register clock pins | runs/18, `make check-clock-slew` |
| port-register skew | signoff's 47.05 ps of the mean | slice 14.7 ps; top 48.9 ps at SS | runs/18 |
| detailed routing, DRC, LVS | clean | slice 0 violations, DRC passed on 38 sampled windows, LVS clean; top 0 router violations, LVS clean, DRC 2,803 M4.W.3 (inside the slices) and 31 M9.W.5 markers | runs/18 |
| static IR drop at virus power | 0.7% slice, 1.7% top, 2.4% in all | slice 0.467% VDD, 0.416% VSS; top 1.12% VDD, 0.95% VSS; 1.59% in all | runs/18 |
| power, virus workload at TT | estimate 30 mW per slice | slice 50.6 mW; top 430.0 mW with the eight slices | runs/18 |
| throughput | one beat per cycle per slice | 1000 per mille | runs/18 |
| latency, ingress to egress | at most 12 cycles | 10 cycles | runs/18 |
| mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | runs/18 |
| line and branch coverage | 90% | slice 99.6%, 99.4% | runs/18 |
| slice cells | about 24,000 (ceiling 48,000) | 37,390 synthesized; 42,946 placed with ties, hold and ECO cells (1,054 ECO delay cells, 150 ECO buffers) | runs/17, runs/18 |
| top cells, own logic | about 15,000 (ceiling 30,000 synthesized) | 24,781 synthesized; 43,607 placed after the hold stage (6,246 hold buffers), 1,016 ECO delay cells and 186 ECO buffers | runs/18 |
| slice outline | 2.5 : 1 at 54%, at most 17,300 um2 | 82.944 x 205.2 um (17,020 um2), 54.5%, aspect 2.47 | runs/18, `make check-utilization` |
| SLVT share | at most 25% | slice 7.4%, top 6.3% | `make check-slvt`, runs/18 |
| scan chains | every chain shifts | slice 4 chains, 7,850 flops; top 40 chains, 73,179 flops | `make check-scan-LEVEL`, runs/18 |
| control outputs after reset | never unknown | both levels pass | `make check-reset-LEVEL`, runs/18 |
| power virus toggle rate | | slice 0.140, top 0.147 per bit and cycle (RTL) | `make LEVEL-virus`, doc/testplan.rst |

## Release

Release 1.0 is not complete: the slice is released, the top is not.

- `osi_slice`, commit ff14143 (RTL of 62f6b4b): `signoff run
  signoff/osi_slice.toml --release` gives **SIGNOFF PASS** (29 checks
  passed; not applicable: frozen, antenna, rebuilt, levels, faults), on the
  layout whose recorded run is in runs/18. Its hand-off views build with
  `make osi_slice-handoff` from that commit. Its layout carries the M4.W.3
  markers at the macro grids' vias that signoff's sampled DRC did not draw
  (Status); the fix changes the slice's power grid.
- `chondrite_osi`, commit cb559cf: the recorded run gives SIGNOFF FAIL
  (drc, slack, clocks, electrical), so no release run was made. Its
  hand-off views, reports (runs/reports/chondrite_osi.txt) and IR maps
  were built from that layout with `make chondrite_osi-handoff` and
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
