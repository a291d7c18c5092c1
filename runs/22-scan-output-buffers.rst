Closure, seventh round: buffers on the scan outputs' routes
===========================================================

This round started from the released layouts of runs/20 (slice) and runs/21
(top). A session with a 320 ps slew limit set on the whole top had found the
scan outputs ``scan_out[32]`` to ``[38]`` at up to 3,048 ps of slew at SS:
they are pins on the west edge, driven from the chains' ends in the die's
eastern half, and the ECO left them alone because its slew list took cell
pins only. Neither Liberty nor the SDC limits a port, so signoff did not
judge them. The change is in the ECO stage alone, so the top restarted from
its routed database of runs/20 (``5_route.odb``, unchanged), and the slice
is unchanged.

Change
------

- ``eco.tcl``: for a level that sets ``eco_slew_ports`` (the top, in
  ``eco_chondrite_osi.tcl``), an output port over the ECO's slew limit
  (240 ps on the ECO's extraction) puts its net on the slew list. Such a net
  gets a chain of ``BUFx4`` buffers along its route, one every 110 um at
  most, each at the nearest row point of the route, inserted from the port
  back to the driver with ``insert_buffer -net``, so that the port keeps its
  net. The slice's ECO does not set it, and its layout does not change.

The ECO (log of the top's ECO stage) buffered six ports:

==============  ============  =======
port            route length  buffers
==============  ============  =======
scan_out[38]    787.5 um      7
scan_out[36]    774.7 um      7
scan_out[32]    641.8 um      5
scan_out[35]    491.2 um      4
scan_out[37]    450.8 um      4
scan_out[33]    391.3 um      3
==============  ============  =======

``scan_out[34]`` stayed under the ECO's 240 ps. Everything else the ECO did
came out as in runs/21: the same column and group balance cells, 868 hold
delay cells, and slew buffers on 193 nets (267 buffers, 237 before). The
new route reached 0 violations.

Setup on the ECO's extraction came out at -0.8 ps on three paths (+5.4 ps in
runs/21): the new buffers moved neighbouring wires in the full detailed
route that the ECO runs. The threshold-voltage stage, which acts only on a
failing setup, swapped 10 cells on those paths to SLVT and reached +23.4 ps
at SS, hold +5.6 ps (the ECO's report of the Vt stage). The finished top
has 46,421 cells (30 more than runs/21), SLVT share 5.8%.

A session of the final top at SS with the 320 ps limit on the whole design
(the same test as in runs/21) flags no port now. It still flags eight slice
input pins, up to 466.3 ps at ``g_slice[7].u_slice/cfg_wdata[24]``, whose
net runs from an ``INVx3`` straight to slice 7's pin. The ECO's slew report
lists that pin (466.5 ps against 240 ps), yet the net has no buffer in the
final netlist and the ECO's log does not name it; the cause was not traced
(it was the same in runs/21). No limit applies to a slice pin,
and the path passes setup and hold in signoff and in flat timing.

Sign-off of the top
-------------------

``signoff run signoff/chondrite_osi.toml --record`` on this layout:
**SIGNOFF PASS**, 29 passed (not applicable: frozen, antenna, rebuilt,
faults, record), 6,023 s to its last check, with signoff/pending empty:

- slack: setup +23.4 ps at SS (+5.4 ps in runs/21); hold +25.1, +20.9 and
  +11.3 ps at SS, TT and FF in func, and +5.6 ps at FF in shift; setup in
  shift +4.64 ns at SS;
- clocks: register clock-pin slew 51.0 ps at TT against 60 ps; port-register
  skew 35.0 ps against 47.05 ps;
- electrical, DRC (459 of 2,291 windows, 0 judged violations), LVS,
  routing (0 router violations), placement, macros, grid: pass;
- power 431.2 mW at TT on the virus workload; IR 1.259% against 1.7%
  (VDD 8.81 mV, 1.26%; VSS 6.72 mV, 0.96%; runs/images/chondrite_osi_ir.png);
- bench, coverage, mutants, gate-level runs, equivalence, RTL, structure,
  crossings, SDC, constrained, exceptions, corners, parasitics, levels,
  goals: pass.

Own checks on the final layouts
-------------------------------

======================  ==================================================
check                   result
======================  ==================================================
flat timing, SS         setup +23.4 ps, hold +25.1 ps; insertion 475.2 ps;
                        skew 80.8 ps; slice clock inputs 13.6 ps apart: PASS
flat timing, TT, FF     insertion 384.3 and 341.1 ps, skew 72.6 and
                        74.7 ps; slice clock inputs 8.7 and 11.2 ps apart;
                        hold +8.0 ps at FF: PASS
clock slew              PASS: register clock pins at TT slice 46.5 ps, top
                        51.0 ps
scan shift              PASS, 40 chains, 73,203 flops (slice: 4 chains,
                        7,850 flops)
four-state reset        PASS at both levels
SLVT share              slice 7.4%, top 5.8%: PASS
channels, utilization   PASS
power feed points       PASS, both damaged copies caught
damaged inputs          netlist and physical faults each fail their check
======================  ==================================================

Left open
---------

- No release run of this layout. ``signoff run --release`` was started
  beside the recorded run and the machine's memory ran out (the kernel
  stopped the release run, which had passed its first 13 checks); started
  again alone, it could not have ended in the time left, and was
  stopped. Release 1.0 stays the layout of runs/21 (tag v1.0).
- The hand-off views and report excerpts under runs/reports were not
  rebuilt from this layout; ``make chondrite_osi-handoff`` and ``make
  chondrite_osi-reports`` build them.
- Slice 7's configuration inputs up to 466 ps at SS (above); no limit
  applies.
