Chondrite-OSI integration notes
===============================

``chondrite_osi`` is a hard macro of 787.968 x 285.12 um in ASAP7 that
carries eight slices of 200G between the framer core and the FEC, at
1.0625 GHz. It holds eight copies of the slice partition ``osi_slice``
(82.944 x 207.36 um each) in one row, with the register port bridge, the
multiframe and key-switchover controller, the reset synchronizers and the
ingress and egress spines around them. Signals are routed on M1 to M7. M8 and
M9 carry power only, and the chip feeds them from bumps over the whole macro.
The ports and registers are specified in the interface document
(doc/interface.rst). Each slice is built with eight insertion lanes
(``INSERT_LANES`` = 8, reported in ``CAPABILITY``), so a beat takes at most
eight overhead and tag bytes, and the overhead profiles must be laid out for
that (specification, "Insertion lanes").

Hand-off views
--------------

``make chondrite_osi-handoff`` and ``make osi_slice-handoff`` write the views
of the final layout of each level into build/LEVEL/handoff, with a
SHA256SUMS file.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - file
     - contents
   * - ``LEVEL.gds``
     - layout, with the kit cells and, at the top, the slices merged in
   * - ``LEVEL.lef``
     - abstract with pins and obstructions
   * - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - timing model at each corner, each written in a session of its own
   * - ``LEVEL.v``
     - final netlist
   * - ``LEVEL_ss.spef``, ``LEVEL_tt.spef``, ``LEVEL_ff.spef``
     - parasitics of the final layout
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of each mode

The kit's SRAMs (``fakeram7_64x256``, ``fakeregfile_128x64`` and
``fakeregfile_64x64``) come with LEF and Liberty only, so their cells are
empty in the GDS. The kit has one set of extraction rules, so the three SPEF
files hold the same extraction and differ only in name. The committed
constraints (constraints/LEVEL.sdc) take their mode from a variable that the
sign-off tool sets, and measure the port budgets with that tool's own helper.
The hand-off SDC is therefore written out by OpenSTA from a session on the
final layout (at SS, with its parasitics), once for each mode. It holds plain
commands only. Every port delay names the register clock pin nearest the mean
clock arrival as its ``-reference_pin``, and the reasons for the timing
exceptions stay in the committed file.

The corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C).

Outline and pins
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 20 30 32

   * - level
     - size (um)
     - layers
     - placement
   * - chondrite_osi
     - 787.968 x 285.12
     - M1 to M7 for signals, M8 and M9 for power
     - hard macro in the chip
   * - osi_slice
     - 82.944 x 207.36
     - M1 to M6
     - eight copies at x = 41.472 + 93.312 *k*, y = 34.56, orientation R0

The slices stand 93.312 um apart, which leaves a channel of 10.368 um between
neighbours. A west column of 41.472 um holds the bridge, the controller and
the reset synchronizers. A south band of 34.56 um holds the ingress spines,
and a north band of 43.2 um holds the egress spines and the IV and tag
register slices.

Every data pin of the top stands on the die edge straight below or above the
slice pin that it belongs to, on the same layer, so slice *k*'s bits of a bus
lie between x = 41.472 + 93.312 *k* and that plus 82.944 um.

.. list-table::
   :header-rows: 1
   :widths: 50 10 40

   * - top ports
     - edge
     - position
   * - ``in_valid``, ``in_sof``, ``in_chan``, ``in_just``, ``in_data`` (slice *k*'s bits)
     - south
     - below slice *k*, across its width, on M3 and M5
   * - ``core_clk``
     - south
     - x = 362.892 um (M5), under slice 3 among its ``in_*`` pins
   * - ``iv_valid``, ``iv_chan``, ``iv_assoc``, ``iv_ready``, ``iv_data``
     - north
     - above the west part of slice *k*
   * - ``out_valid``, ``out_sof``, ``out_chan``, ``out_data``
     - north
     - above the middle of slice *k*
   * - ``tag_valid``, ``tag_ready``, ``tag_chan``, ``tag_data``
     - north
     - above the east part of slice *k*
   * - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``, ``core_rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - west
     - one group centred on y = 138.24 um (the slices' mid-height), on M4 at a 0.192 um pitch

The slice's own pins follow the same plan: ``in_*`` along the whole south
edge, the IV, egress and tag groups on the north edge from west to east, and
``core_clk`` at mid-height on the west edge, with the switchover pins below
the state and nonce memories and the configuration, reset and scan pins above
them.

Clock
-----

``core_clk`` enters on the south edge under slice 3 (see "Outline and
pins"), at the balance point of the eight slices' clock pins. Its root
buffer stands in the south band at the port, and an H-tree of three binary
levels in the band, with equal wire and equal stages to every leaf, ends at
the foot of each slice's west channel. From there a buffered spine climbs
the channel. One stage drives the slice's ``core_clk`` pin (west edge, mid-
height), and the spine goes on to the north band, where it clocks the egress
spines and the register slices of that slice. ``reg_clk`` stays on the west
edge and clocks the register port side of the bridge only. It is
asynchronous to ``core_clk``.

The port budgets below count from the mean clock arrival at the macro's
registers, so the chip must clock the flops on the other side of these ports
with about the same insertion delay. The insertion budgets below are latest
arrivals with the 5% late derate, and skew is the spread of those arrivals
over every flop and SRAM clock pin of both levels.

.. list-table::
   :header-rows: 1
   :widths: 50 12 38

   * - item
     - budget
     - measured
   * - top port to each slice pin
     - 300 ps
     - at most 280.2 ps at SS, flat on the final layouts (runs/25; the
       inputs of the slices' clock root buffers)
   * - spread of the eight slice pins
     - 15 ps
     - 18.1, 10.7 and 7.3 ps at SS, TT and FF (262.1 to 280.2 ps at SS),
       flat on the final layouts (runs/25), after the ECO's fine cells at
       the feet of the columns; over the 15 ps at SS (14.0 ps in runs/21);
       routed without those cells the pins spread by about 30 ps at SS
       (runs/20, runs/21)
   * - slice pin to every flop and SRAM clock pin
     - 250 ps
     - 241.4 ps, spread 68.6 ps, at the slice's tree stage (the flow's
       report, runs/24); the plan's 60 ps missed, skew across both levels
       within its 100 ps
   * - insertion delay, top port to every sink, SS (550 ps planned)
     - 600 ps
     - 492.6 ps, flat on the final layouts of both levels (runs/25)
   * - insertion delay, TT and FF
     - 600 ps
     - 399.8 and 353.3 ps, flat on the final layouts (runs/25)
   * - skew at each corner (15 ps between slice pins, 60 ps inside a slice, 25 ps in hand)
     - 100 ps
     - 89.3, 79.8 and 79.7 ps at SS, TT and FF, flat on the final layouts
       (runs/25)
   * - register clock pin slew, TT
     - 60 ps
     - slice 49.0 ps, top 38.2 ps (runs/25)

Port budgets
------------

A budget is the part of the cycle that the outside takes. An input's data
arrives that long after the clock edge at the registers' mean arrival, and an
output's data must be valid that long before the next edge. Every input is
driven by a ``BUFx2_ASAP7_75t_R`` and every output sees 4 fF. The
uncertainty is 28 ps for setup and 8 ps for hold, with 5% on-chip variation
on cells and nets, and the minimum delay of every port is 0.

.. list-table::
   :header-rows: 1
   :widths: 44 12 14 14 16

   * - ports
     - clock
     - input (func)
     - output (func)
     - shift
   * - ``in_valid``, ``in_sof``, ``in_chan``, ``in_just``, ``in_data``
     - core_clk
     - 425 ps
     -
     - 4 ns
   * - ``out_valid``, ``out_sof``, ``out_chan``, ``out_data``
     - core_clk
     -
     - 470 ps
     - 4 ns
   * - ``iv_ready``, ``tag_valid``, ``tag_chan``, ``tag_data``
     - core_clk
     - 375 ps
     -
     - 4 ns
   * - ``iv_valid``, ``iv_chan``, ``iv_assoc``, ``iv_data``, ``tag_ready``
     - core_clk
     -
     - 375 ps
     - 4 ns
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - reg_clk
     - 4 ns
     -
     - 4 ns
   * - ``reg_ack``, ``reg_rdata``
     - reg_clk
     -
     - 4 ns
     - 4 ns
   * - ``scan_in``, ``scan_out``
     - both
     - held at 0
     - not sampled
     - 4 ns

``core_rst_n`` and ``reg_rst_n`` have no clock. Each reaches only its reset
synchronizer, and the path is bounded by one cycle of that clock (941 ps and
8 ns) with no hold check. In ``shift`` both clocks run at 10 ns.

Inside the top, the slice ports are budgeted as a share of the core cycle,
since their neighbours are the top's own spine and register-slice flops.

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - slice ports
     - func
     - shift
   * - south and north (``in_*``, ``out_*``, ``iv_*``, ``tag_*``)
     - 25% of the cycle (235 ps)
     - 2.5 ns
   * - west (``cfg_*``, ``mf_frames``, ``ks_*``, ``core_rst_n``)
     - 30% of the cycle (282 ps)
     - 3 ns
   * - ``scan_in``, ``scan_out``
     - 30% (static in func)
     - 5 ns

Slice pins
----------

The slice is signed off with every input driven by a ``BUFx2_ASAP7_75t_R``
and every output loaded with 4 fF (the plan's port drive and load). The top
cannot hold its slice pins to that: its spine and register-slice flops and
the configuration wires up the channels drive the inputs, and the outputs
see the top's wires. On the final top of runs/25, all 4,232 slice
input pins are slower than the BUFx2 transition at that pin (11 ps or so
at SS), and 2,128 of 3,384 outputs see more than 4 fF at SS. What the
slice's signoff covers at other transitions and loads is therefore
carried in its views as limits, which the top's timing judges (signoff's
electrical check at the top reads them):

- each data input's ``max_transition`` is the largest transition at the pin
  at which every load that the pin drives inside the slice stays within
  the Liberty limit that the slice's signoff judges (320 ps for the cells,
  227 ps for the memories), after what the slice's own wire adds: 267.5 to
  320 ps at SS, 274.9 to 320 ps at TT, 274.1 to 320 ps at FF;
- each output's ``max_capacitance`` is the Liberty limit of the cell that
  drives it less the slice's own load on the net: 92.16 fF at every
  corner; its ``max_transition`` is 320 ps. The constant outputs
  ``iv_data[15:0]`` come from tie cells and have none.

``flow/views.tcl`` writes these into the views, and lists them with each
input's BUFx2 transition in ``ports_CORNER.rpt`` beside the views. The
top's own views (``make chondrite_osi-views``, handed off as
``chondrite_osi_CORNER.lib``) carry limits of the same kind for the chip:
each data input 270.3 to 319.9 ps at SS (277.2 and 276.2 ps at the least
at TT and FF), each output 92.16 or 184.32 fF after its driver, and none
on the 128 constant outputs. The
views' setup and hold arcs at the inputs are single values, written at an
ideal transition, so the timing of a slice input at the top's transition
is measured flat, with both netlists and parasitics (``make check-flat``),
not by the views.

Measured on the final top of runs/25 (``make chondrite_osi-reports``, the
flow's extraction, mode func):

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - corner
     - worst input transition
     - worst output load
   * - SS
     - 239.5 ps at ``g_slice[5].u_slice/cfg_wdata[19]`` (limit 319.4 ps),
       also the least margin (79.9 ps)
     - 35.3 fF at ``g_slice[1].u_slice/scan_out[2]`` (limit 92.2 fF)
   * - TT
     - 211.6 ps at ``g_slice[7].u_slice/cfg_wdata[27]`` (limit 319.5 ps),
       also the least margin (107.9 ps)
     - 35.3 fF at ``g_slice[1].u_slice/scan_out[2]``
   * - FF
     - 208.2 ps at ``g_slice[7].u_slice/cfg_wdata[27]`` (limit 319.6 ps),
       also the least margin (111.4 ps)
     - 35.3 fF at ``g_slice[1].u_slice/scan_out[2]``

No slice pin is over its limit at any corner. Against the plan's port drive
and load, 4,232 inputs and 2,128 outputs at SS are outside what the slice's
own signoff ran at; their timing is flat timing's (above), and their
electrical effect inside the slice is what the limits bound.

Power grid and IR drop
----------------------

Each rail may drop at most 3% at 1.25 times the power-virus power, which is
2.4% at the virus power itself, since static drop scales with current. The
two levels share it, because their drops add.

.. list-table::
   :header-rows: 1
   :widths: 34 20 46

   * - share
     - at virus power
     - measured from
   * - slice (``osi_slice``)
     - 0.7%
     - the points where the top's M7 straps cross the slice's M6 pins
   * - top (``chondrite_osi``)
     - 1.7%
     - the bump pads to the slice pins
   * - both
     - 2.4%
     -
   * - both, at 1.25 times virus power
     - 3.0%
     -

The figures are static drops at TT (0.70 V) at the power of the workload run
described below. Drop ahead of the bump pads (package, bumps and the chip's
own distribution) is not part of them and must be budgeted by the chip.
Measured at the virus power: slice 0.498% VDD and 0.466% VSS (runs/24),
top 1.029% VDD and 0.998% VSS (runs/25, signoff's release run, on the
slices of runs/24), 1.53% in all against 2.4%.

The macro's grid ends in M9 as eight fingers of 2 um, 1 um apart, centred
under each bump column, with VDD and VSS columns alternating every 25 um (M9
allows 2 um at most). The chip must connect a bump (or its
redistribution) to each pad site below, for each rail, in macro coordinates.

============  ================================  =============  =====
rail          pad centres (um)                  pad            count
============  ================================  =============  =====
VDD           (50 + 50 *i*, 50 + 50 *j*)        16 um square   75
VSS           (25 + 50 *i*, 25 + 50 *j*)        16 um square   96
============  ================================  =============  =====

Only pads wholly inside the die count, which gives 15 x 5 VDD and 16 x 6 VSS
sites. The IR runs feed each rail at 24 points a pad, on the M9 fingers
within each pad's footprint (signoff/chondrite_osi.power.toml, generated by
``make power-sources``). Each VDD site then carries the macro's current
divided by 75 (for example, 500 mW at 0.70 V draws 0.71 A, or 9.5 mA a site).

====================================  ==========================================
power at the virus load (TT)          figure
====================================  ==========================================
slice (``osi_slice``)                 51.60 mW (signoff's power check, runs/24)
top, slices included                  437.6 mW (signoff's power check, runs/25)
current per VDD site                  0.625 A over 75 sites, 8.3 mA a site
====================================  ==========================================

Power virus
-----------

The power and IR figures come from the testbench's workload run, which the
sign-off power check simulates on the final netlist. ``make LEVEL-virus``
runs the same workload on the RTL and writes the window that the check counts
as a VCD (build/LEVEL/virus/virus.vcd), with its toggle rate. So the VCD
holds the activity of the RTL, not of the final netlist. The test plan
(doc/testplan.rst, section "Power virus") says how close the run comes to
the largest load, and gives its window and toggle rates.

Each window is 2,000 cycles. The top's run uses the 8 ns register clock for
every access (``+slow_registers=1``), so its window comes later. A net bit
that several scopes show is counted once, in the outermost, so the slices'
port nets count with the top's own logic.

Scan
----

Every flop is a scan flop (``SDFHx1_ASAP7_75t_L``) except the first stage of
each synchronizer and the reset synchronizers. The chains are stitched by
location and stay inside one clock domain.

.. list-table::
   :header-rows: 1
   :widths: 20 28 22 30

   * - chains
     - ports
     - clock
     - length (flops)
   * - slice *k*, chains *j* = 0 to 3
     - ``scan_in[4k+j]``, ``scan_out[4k+j]``
     - ``core_clk``
     - 1995, 1995, 1995 and 1993 on the final slice (runs/24)
   * - top, 8 chains
     - ``scan_in[39:32]``, ``scan_out[39:32]``
     - ``core_clk`` or ``reg_clk``, shared out by flop count
     - 1471 on six chains, 1465 and, on ``reg_clk``, 88, at the top's
       placement in the closure flow (runs/16)

The tester shifts in mode ``shift``: ``scan_en`` and ``test_mode`` high,
``core_rst_n`` and ``reg_rst_n`` held high, every functional input at 0, and
``core_clk`` and ``reg_clk`` pulsed together at 10 ns (100 MHz). A new
``scan_in`` bit is applied after the falling edge and taken at the rising
edge, and ``scan_out`` is read after the rising edge. Clock gates are open
while ``scan_en`` is high. The scan flop has only an inverted output, so
every flop inverts. After rising edge *t*, ``scan_out`` shows the bit that
the chain took at edge *t* - *L* + 1 (*L* the chain's length), inverted when
*L* is odd. A full load takes as many cycles as the longest chain, so at
least 1962 cycles (19.6 us).

Resets
------

Both resets are asynchronous and active low, and each is synchronized at the
top. It asserts at once and releases on the second edge of its own clock.

.. list-table::
   :header-rows: 1
   :widths: 14 20 33 33

   * - reset
     - minimum length
     - while low
     - after it rises
   * - ``core_rst_n``
     - 16 core cycles (15.1 ns)
     - from the third core edge after it falls, ``out_valid``, ``iv_valid``
       and ``tag_ready`` are low and ingress beats are ignored
     - beats at the first four core edges are ignored, the beat at the fifth
       edge is the first taken, and ``tag_ready`` returns after that edge
   * - ``reg_rst_n``
     - 3 register-port cycles (24 ns)
     - ``reg_ack`` is low and no request is taken, and the master must hold
       ``reg_req`` low
     - the port takes a new request once the crossing is idle

The two resets may overlap in any way. An asynchronous release close to a
clock edge can move the first beat taken and the return of ``tag_ready`` by
one cycle. These counts are the specification's (section "Resets"). The
slice's reset pipeline register of this release is taken up by the spine's
register leaving reset one edge earlier, so the counts at the top's ports
are those of the first release.

Estimates
---------

The SRAMs ship one typical timing view and no layout, and the slice is seen
from the top through its abstract, so these figures are estimates.

- Every path into or out of an SRAM is timed at SS and FF on the typical view
  with a 10% derate, so its slack is an estimate, and so are the SRAM clock
  pins' latencies in the skew.
- SRAM power is the typical Liberty's 1.345 pJ a clock edge, with 0.7 mW added
  to each 64x256 to reach its full-rate figure, so the virus power and the IR
  drop at the SRAM pins are estimates.
- The top times each slice through the slice's timing model, an abstract of
  the slice's final layout. Paths that cross the slice boundary are measured
  flat, with both netlists and parasitics, by our own script (``make
  check-flat``), not by the sign-off tool.
- The top's power and IR runs count each slice with the power of the slice's
  own run.
- The toggle rates above come from the RTL, without cell delays, so glitches
  are left out.

Reports
-------

``make LEVEL-reports`` times the final layout in one OpenROAD session for
each corner and mode, with the flow's parasitics, and writes into
build/LEVEL/reports/signoff: a summary table (setup and hold WNS, TNS and
failing endpoints, slew and capacitance violations), the worst endpoints and
paths of each session, the slew and capacitance violators, and the IR summary
of the level's sign-off run (ir.rpt). A missing database, parasitics file or
sign-off run fails the target.

Open items
----------

- Signoff: on the layouts of runs/25, both levels pass their recorded
  runs and their release runs (README, release table).
- Hold at FF is thin on the top: +4.8 ps in signoff, on the tag skid
  registers of slice 4's spine, and +2.5 ps in flat timing across both
  levels (runs/25).
- The eight slice clock pins spread by 18.1 ps at SS, over the plan's
  15 ps; skew across both levels is within its limit at every corner
  (runs/25).
- The slice's sinks spread by 68.6 ps at its tree stage, over the plan's
  60 ps share; skew across both levels is within its limit at every corner
  (runs/24, runs/25).
- Most slice pins see a slower transition or a larger load than the
  slice's own signoff drove them with; see "Slice pins".
- The chip's bump array: the top's drop differs by about 0.3% between
  slices under a 50 um bump pitch, and a pattern set from the slice pitch
  evens it out but leaves the 50 um pitch (runs/14).
