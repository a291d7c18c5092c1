Test-control trees and clock gate split
=======================================

Two misses of the first sign-off runs came from structures that the flow
never built. The scan enable hung on the port's own net at both levels
(7,946 pins over the slew limit on the slice, 10,940 at the top), and the
slice's pipeline clock gates drove registers across the whole slice, so the
tree builder's trees below them had leaves up to 110 um long (200 ps of
clock slew at TT on ``u_tag_writer``'s hold registers) and arrived late.

Buffer trees for the test controls
----------------------------------

flow/fanout_tree.tcl runs right after scan stitching in the placement stage.
It groups the sink pins of ``scan_en`` and ``test_mode`` by recursive
bisection (at most 24 pins within 80 um), puts a buffer at each group's
centroid on the nearest row, and repeats one level up until one group is
left, which the port drives through a buffer of its own. Pins more than
80 um from everything else get repeaters every 80 um, which is how the
top reaches the slice pins in the channels, where there are no rows. Each
``scan_in`` port gets a buffer beside its pin.

=======================  ==================================  ==================================
placement                slice                               top
=======================  ==================================  ==================================
``scan_en`` sinks        7,929                               10,479 (slices as blocks)
levels, buffers          6, 352                              27, 629
``test_mode``            no sink                             8 slice pins, 66 buffers
worst tree slew          120 ps (estimated wires, SS)        218 ps
damaged input            fanout 2,000: 7,940 pins over,      
                         2,460 fF against 184 fF
=======================  ==================================  ==================================

Repair left every tree buffer as built. The scan enable is held constant in
both modes, so the depth of the top's tree costs nothing in timing.

Clock gates split by location
-----------------------------

Before the tree is built, flow/clock_gate_split.tcl cuts the registers of
every clock gate whose registers spread over more than 60 um (width plus
height of their box) at the middle of the box, until each group fits, and
gives each group a copy of the gate beside it, on the same clock, enable and
test enable nets. On the slice, 38 of the 83 gates were split, into 70
copies. Equivalence and the gating checks see ordinary clock gates.

=======================================  ==============  ==============
slice at SS, placement parasitics        first pass      split
=======================================  ==============  ==============
flop clock arrival, mean                 306.4 ps        291.1 ps
earliest, latest flop                    219, 342 ps     232, 320 ps
skew                                     124 ps          88 ps
setup slack after the tree and hold      +0.3 ps         +19.7 ps
global route WNS, TNS                    -40.5, -3,210   -28.5, -670
global route overflow                    0               0
=======================================  ==============  ==============

The first pass column is the slice of runs/08 (flow of 890471e), the second
the flow of commit 368e84e on the same netlist and floorplan. The clock
figures are the tree stage's own reports (report_clock_skew and the flops'
mean arrival), and the hold stage of the split run inserted 740 hold
buffers.

The insertion delay is still far from the specification's. Each buffer
stage costs about 30 ps at SS, and the slice's deepest path has nine stages
from the pin: the root buffer, three levels of the builder's tree, a leaf, a
clock gate, a single-fanout buffer that the builder puts behind each gate,
and two levels below it. A trial on the split tree that removed the
single-fanout buffer behind each of 152 gates and gave the gates the
ICGx3 or ICGx5 master moved the mean arrival from 292 to 289 or 285 ps and
the latest from 320 to 316 ps, so that buffer is not where the time goes:
even the earliest flop arrives at 258 ps, after four levels of the
builder's tree above the gates. A shorter tree needs fewer levels there,
which the builder does not offer, or a trunk of our own as at the top.

Route
-----

The detailed router of this pass was run to convergence in a separate
build, with 13 threads. Its first attempt was killed by the kernel's
out-of-memory handler in iteration 1, when an unplanned rebuild of the
slice's early stages and of the top's placement ran beside it and the top's
sign-off run. The second attempt went from the same global route:

==========  ===========  ==========
iteration   violations   minutes
==========  ===========  ==========
0           14,446       37
1           2,607        34
2           1,870        20
==========  ===========  ==========

It was stopped in iteration 3, since at that rate it could not reach the
ECO, finishing and a sign-off run within the session, and it held 19 GB
while the top's sign-off run needed memory. After two iterations the split
layout stands where the first pass did (2,495 after iteration 1 there,
runs/08), so the gate split and the trees did not make routing harder. The
1,870 left after iteration 2 are mostly end-of-line keep-outs on M2 (582),
spacing on M3 (308) and spacing between M1 shapes (196). The M2 and M3
usage at global route is 48% and 58%, against 26% on M4 and 3% on M6, and
the slice's vertical traffic has only M3 and M5 (M7 is the top's power).
