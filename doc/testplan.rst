Chondrite-OSI test plan
=======================

The testbench ``chondrite_osi_tb`` (tb/chondrite_osi_tb.sv) drives the whole
top, ``chondrite_osi``, from its ports only. It plays the framer core on the
ingress ports, the FEC on the egress ports, the eight GCM engines on the IV
and tag ports and software on the register port, and it reads the number of
insertion lanes *N* from each slice's ``CAPABILITY`` register. Its reference
model (tb/osi_tb_pkg.sv) is written from the specification and the interface
document alone.

How the bench checks
--------------------

Each slice has its own model, which holds the state that the specification
describes: channel registers and flags, the counter and frame of each
channel, both tag buffers with the owed and stale counts, templates,
profiles, the switchover controller and the status counters. The model takes
every ingress beat in order, every tag that the slice accepted and every
register access, and from them predicts every egress beat, every IV and every
register read. The bench compares every cycle.

Some outcomes are left open by the specification, for example where a
register write lands among the beats of a channel that runs back to back, or
whether a tag that meets a swap is written before it. There the model follows
each allowed outcome as a separate candidate, and the ports decide: a
candidate that predicts something the ports do not show is dropped,
candidates that have come to the same state are merged, and the bench fails
when none is left. The model runs eight cycles behind the ports, so that a tag
and a swap or multiframe start of its channel that are that close are seen
together. Ordinary tags from the engine model are kept out of that window,
and directed ones are sent into it.

The ports are checked as follows.

================  ==============================================================
port              check
================  ==============================================================
egress            every beat against the model, at a fixed latency that must
                  be the specification's ten cycles; while ``out_valid`` is
                  low, ``out_sof``, ``out_chan`` and ``out_data`` must hold
IV                every IV's channel, association number and fields
                  ``{nonce, counter, 16'h0000}``, in order and within 40
                  cycles of its multiframe start while ``iv_ready`` is high
tag               tags are accepted only on ``tag_valid`` and ``tag_ready``;
                  their effect is seen in the placed bytes and the counters;
                  a tag offered outside a core reset must be taken within
                  four cycles
register port     every read against the model; ``reg_ack`` never rises
                  without a request, and stays low during a register-port reset
resets            from the third core edge after ``core_rst_n`` asserts,
                  ``out_valid``, ``iv_valid`` and ``tag_ready`` are low
================  ==============================================================

Template bytes that were never committed (the memory is not reset) are
learned from the first frame that carries them and checked in every frame
after. Tests that check templates commit them first.

Register accesses queue up for one register-port master in the bench, which
keeps the bench small to compile. Every run starts with both resets, checks
``TOP_ID`` and ``CAPABILITY``, and
ends by draining the pipeline and checking that nothing predicted is left
over. It prints ``BENCH PASS`` only with no error. The core clock comes from
``+period_ns``. The register clock runs at 8 ns from a start that moves with
the seed. To keep the runs short, accesses made while no slice has traffic
(configuration before traffic starts, and read-backs in the reset sweep) use
a 1 ns register clock. Every access under traffic, every access that a reset
meets and every access in the first cycle after a reset uses 8 ns.

Each check has been seen to fail. ``+corrupt=NAME`` damages one observation
after cycle 3000 (``egress``, ``hold``, ``latency``, ``iv``, ``tag``,
``register``, ``commit``, ``sweep``, ``regack``, and in the workload
``warmup`` and ``switchover``), and the run must then fail. ``+debug=K``
prints the model's events for slice *K*.

Runs
----

Each run is one entry of the bench's plusargs in design.json.

.. list-table::
   :header-rows: 1
   :widths: 24 46 18 12

   * - plusargs
     - covers
     - specification
     - review rows
   * - ``+test=workload +seed=1``
     - Power virus (see below). All 512 channels are keyed, carry a
       committed template and run five-beat frames back to back, exchanging
       IVs and tags with the engine model. Every slice holds the four lane
       sweep profiles, whose tag masks are read back before the traffic,
       and channel *c* uses profile *c* mod 4. Frames 0 to 7 of every
       channel cycle through offsets 0, 1 and 2, and later frames use
       offset 2. The run fails unless every slice's crossbar has carried a
       known byte through every pair of lanes that a beat of *N* bytes can
       use, and unless every slice applied the switchover requested in the
       window. ``iv_ready`` is high 70% of the time, and tags come back in
       bursts, one per cycle. Prints ``throughput_permille``,
       ``latency_cycles``, the measured window (``virus_start_ns``,
       ``virus_end_ns``) and each slice's inserted and tag bytes in it.
     - Insertion lanes; Overhead profiles; Pipeline and latency
     -
   * - ``+test=service +seed=2``
     - Frames of 478 beats at 77% valid. A template rewritten under traffic,
       with all 32 bytes checked in the frames after it. Switchovers on a
       running channel, on a channel with no traffic and on a disabled one,
       and cancels.
     - Template update; Key switchover
     - R5, R11
   * - ``+test=config +seed=3``
     - Profile and enable changes on a channel whose beats come back to back,
       and counter reads under that traffic. A commit under an unbroken
       stream of overhead beats, which must land in the first free cycle, and
       one that must not land in a free cycle inside the target's overhead
       beats. A counter read held by that stream and cut by a register-port
       reset, which the core side finishes unseen in the next free cycle.
     - Channels and multiframes; Template update
     - R4, R10, C3
   * - ``+test=iv +seed=4``
     - IV fields over consecutive multiframes. No IV before a switchover,
       after a disable and enable, or after a core reset. The association
       number in the IV and in the template byte from the multiframe of the
       switchover. A full IV queue with ``iv_ready`` low, where six IVs are
       kept and the rest dropped and counted.
     - Counter blocks; Key switchover
     - R1, C2, C5
   * - ``+test=tags +seed=5``
     - Engine latencies from a few cycles to almost a multiframe, with tags
       returned right after a multiframe's last beat. Missing, duplicate,
       early and late tags. A tag swept across the cycle of its swap, which
       must go from placed to late. Every fragment byte at F = 4, 8 and 16.
     - Tags
     - R2, R3, C1
   * - ``+test=errors +seed=6``
     - Lane overflow, the reserved justification code, a counter clear while
       the counter counts, switchover corner cases, and unused and read-only
       addresses.
     - Insertion lanes; Justification; Status counters
     - R11
   * - ``+test=justification +seed=7``
     - Offsets 0, 1 and 2 with mask bits at the beat edges, so that overhead
       and tag bytes reach positions 128 and 129 in the fifth beat. A payload
       beat between a channel's beat 4 and its next SOF, and five-beat frames
       back to back.
     - Justification; Overhead profiles; Pipeline and latency
     - C4
   * - ``+test=reset_traffic +seed=8``
     - Each reset alone in mid-traffic, with a beat and a register access in
       the first cycle after each.
     - Resets
     - C2
   * - ``+test=reset_min +seed=9 +verilator+rand+reset+2 +verilator+seed+9``
     - Both resets at their minimum length from a random start (random
       flip-flops and memories, every input toggling), then each alone and
       both together.
     - Resets
     -
   * - ``+test=reset_sweep +seed=10``
     - A core reset started in each core cycle of a register write, and a
       register-port reset in each register cycle of a write and of a read.
     - Resets; Register port crossing
     - R12
   * - ``+test=protocol +seed=11``
     - The protocol models' cases: a tag of an earlier run returned in the
       next run's first multiframe, and after its first swap with a new key;
       tags after their deadlines with IVs dropped; tag bytes 14 and 15 in
       the swap beat; a disable, and a second request with no new nonce,
       swept across the multiframe start that applies a pending switchover.
       Then, on every slice, a disable that lands in each cycle from the
       one before a switchover's application at a channel start to the one
       after the three in which it meets the application, with the channel
       read back not keyed after each of those three.
     - Tags; Key switchover; Channels and multiframes
     -
   * - ``+test=counts +seed=12``
     - The owed and stale counts on seven channels of every slice. The IV
       port stalled over two multiframe starts of every keyed channel, so
       that every queue fills and drops IVs, then ``iv_ready`` high 70% of
       the time. Tags back to back, a late tag followed by timely ones on two
       channels, and a channel that runs its first multiframes without a key
       before its switchover. Then, after a core reset, all 64 channels of
       slice 0 are walked through the counts: owed up to 15 and held there,
       stale to 14 by missing tags and to 15 by a disable, a stale tag
       decided in the cycle of a swap, and the held tags returned as late,
       written and duplicate. Every channel also gets back one tag that
       missed its deadline by one swap, while stale is still 1 and with no
       disable before it, and that tag must count late. To reach the stop,
       the engine model holds 17 IVs of each channel, more than the seven
       that the specification allows it. ``+corrupt=walk`` damages the
       walk's own check. Then all 512 channels are keyed and started, and
       each gets its first two tags back late, after two swaps in a row
       without a tag and with no disable in between. Both must count late
       and neither may be placed, and the later tags are placed at offsets
       0, 1 and 2. ``+corrupt=late`` damages the check of the placed tag
       bytes. Last, after another core reset, every
       channel of every slice gets two tags that answer no IV, three cycles
       apart, and each slice's duplicate counter must read 128.
       ``+corrupt=stray`` damages the check that the two tags of each
       channel were taken in cycles of opposite parity. The run then drains
       the models and brings the top up again, with both resets and new
       models, for the IV backlog: the most IVs that can be outstanding for
       one channel at the top's ports. Channel 21 of slice 2 runs five-beat
       frames back to back at *F* = 4, with its tag bytes in beat 0, so a
       multiframe starts every 20 cycles. Tags of IVs 0 to 2 come back in
       time, then the engine model keeps IVs 3 to 9, and ``iv_ready`` stays
       low over starts 10 to 16, so IVs 10 to 15 wait in the slice's queue
       and the top's register slice and IV 16 is dropped. With 13 IVs
       outstanding the port is released, and tags 3 to 15 come back as fast
       as the tag port takes them, each after its deadline. The burst
       crosses swaps, so the model follows every place in the burst that a
       swap can take. All 13 must count late, and the first timely tag (IV
       17) must land in multiframe 19. The bench checks the tag bytes of
       every multiframe against the tags taken at the port as well as the
       model, and expects 13 late tags, 14 missing, one dropped IV and no
       duplicates. A count that stops at 7 takes a late tag as current and
       places it in multiframe 18.
     - Tags; Counter blocks; Key switchover
     - R2

The counts run takes 71,053 core cycles, the most of the twelve runs, and
9.6 s of processor time in the top's latest bench check.

The protocol models (doc/protocol_models.rst, section "Test cases for the
bench") give eight cases. Cases 1, 2, 3, 5, 6 and 7 are in ``protocol``, case
4 (the enable bit written again with a new profile, with no restart) in
``config``, and case 8 (a payload beat between a channel's beat 4 and its
next SOF) in ``justification``.

Power virus
-----------

The ``workload`` run is the power virus. Signoff's power check counts its
activity between the ``virus_start_ns`` and ``virus_end_ns`` that it prints,
2,000 core cycles that begin 2,896 cycles after the bench switches the
traffic on, once every channel has reached its third multiframe.
``make osi_slice-virus`` and ``make chondrite_osi-virus`` run it on the RTL
with the plusargs that signoff/LEVEL.power.toml names, write that window as
a VCD (build/LEVEL/virus/virus.vcd) and measure its toggle rate
(build/LEVEL/virus/toggle_rate.rpt). ``VIRUS_THREADS`` sets the threads of
the Verilator build, 2 by default.

Before the traffic, every slice keys each of its 64 channels with a
switchover of its own while the channel is still disabled, so that each is
applied at once, then enables all 64 and commits one random template to
all 64 rows. While the channels warm up, the bench writes a new nonce and two
new staging words in every slice for the writes in the window. This is how
far the run goes towards the largest load, as the bench checks and prints
it and as the VCD of slice 0 shows it:

- Every channel is active and keyed. All 64 channels of every slice send
  five-beat frames back to back, with a valid beat in every cycle
  (``throughput_permille`` 1000). Channel *c* starts in beat *c* mod 5 of a
  frame, so each round of 64 beats mixes all five beat indices and the 64
  multiframe starts of a slice spread over 320 cycles instead of 64. Every
  channel sends an IV at each multiframe start and gets its tag back from
  the engine model, 2,048 IVs in the run over the eight slices.
- The payload is random. Every beat's 256 data bits come from the bench's
  random generator, and ``in_data`` toggles 0.50 times per bit and cycle.
- In the window every beat but the payload beat below carries as many
  inserted bytes as the specification allows. Frames 0 to 7 of each channel cycle through offsets 0, 1 and 2 for the
  lane sweep, and from frame 8 on every frame has offset 2. Beats 0 to 3
  then carry *N* = 8 bytes, and the two tag-mask bits (nominal positions
  126 and 127) land at positions 128 and 129, the only two that a fifth
  beat can hold. In the window every channel places the tag of its
  multiframe two before, so these are bytes of valid tags.
- The template, nonce and state memories and both tag buffers are read in
  every cycle but one, and the template memory is read or written in every
  cycle. The state memory is written for SOF beats and swaps, and a tag
  buffer for each tag that arrives, two words each.
- In the window the bench requests one switchover in every slice, on a
  running channel chosen at random, and the slice applies it at that
  channel's next multiframe start, which writes the nonce memory. Then it
  commits the new staging words in every slice, one slice after the other.
  The template memory is single-port and every beat reads it, so the bench
  gives the commit's target one payload beat after its beat 4. That is the
  one cycle without reads, and the row is written in it. The commits are
  acknowledged between cycles 799 and 1,751 of the window (802 and 1,755
  with ``+slow_registers=1``).

Slice 0 gave these counts for the window in the run of
``make osi_slice-virus``. The beats and bytes are those that the bench
prints, and the memory counts are the clock edges in the run's VCD at which
the macro's read or write enable was high.

============================================  ================
window of slice 0                             count
============================================  ================
beats                                         2,000
beats with 8 inserted bytes                   1,601
fifth beats, each with 2 tag bytes            398
payload beats                                 1
inserted bytes                                13,604
tag bytes                                     796
tag bytes of valid tags, other than 0x00      794
cycles with memory reads                      1,999
state memory writes                           464
tag buffer writes (A, B)                      128, 6
nonce and template memory writes              1, 1
============================================  ================

The toggle rates below count every bit of the RTL's named signals once, in
the outermost scope that shows it, and leave out glitches, since the RTL
runs without cell delays. The slice's rate is that of slice 0 in
``make osi_slice-virus`` and the others come from
``make chondrite_osi-virus``, whose run adds ``+slow_registers=1``. The
figures before are those of the earlier run, in which only channels 0 to 3
of each slice were keyed and committed, no valid tag was placed in the
window, and the nonce and template memories were not written there.

================================  ========  ========  ========
nets                              bits      before    now
================================  ========  ========  ========
slice 0, slice run                17,817    0.113     0.140
whole top                         164,768   0.122     0.147
the top's own logic               30,431    0.200     0.215
the eight slices in the top       134,337   0.105     0.132
================================  ========  ========  ========

The specification stops a fuller virus in these places:

- The fifth beat of a frame holds at most two inserted bytes, since the
  highest position that can carry overhead is 129. A frame of five beats
  therefore carries at most 4 *N* + 2 bytes, and one beat in five is short
  of *N*.
- Only SOF beats and swaps write the state memory, and a tag buffer is
  written only when a tag arrives, one tag for each channel and
  multiframe. Because all channels of a slice start together, they fill
  the same buffer in one multiframe, so buffer A is written in 128 cycles
  of the window and buffer B in 6.
- The nonce memory is written only when a switchover is applied. A slice
  holds one pending switchover, applied at the channel's multiframe start,
  and each request needs a newly written nonce.
- A template commit needs a cycle in which no beat reads the template
  memory and its target is between frames, so every commit costs one beat
  of reads. Under traffic the register port runs at 8 ns, and one access
  takes about 80 core cycles, or 136 for a commit that waits for its
  payload beat. That allows one switchover and one commit in each slice
  within the 2,000 cycles.

The profiles set two tag-mask bits, not the *L* = 4 that the specification
asks for at *F* = 4, because the fifth beat holds only two bytes and more
tag bits in beats 0 to 3 would only take the place of template bytes. So
frame *f* places tag bytes 4 *f* and 4 *f* + 1.

The warm-up and the keys make the run longer. It takes 46,709 core cycles
(217,248 with ``+slow_registers=1``). In the top's latest bench check it
took 6.4 s of processor time, and the twelve runs took 29.8 s, under the
40 s that the check aims at. The slice's latest bench check gave 6.3 s and
30.0 s. Earlier checks at the top gave up to 11.1 s and 39.6 s for the same
workload, so the figures move with the load on the machine. Other jobs
shared the machine during these checks.

What is not reached
-------------------

- The 48-bit counter at all ones and the exhausted flag. A switchover starts
  the counter at 0, and a run of a few tens of thousands of cycles reaches a
  few hundred multiframes, so the model implements the rule but no run
  reaches it.
- The status counters at 65,535. Saturation needs 65,535 events, more than a
  run's length.
- *N* inserted bytes in the fifth beat of a frame. With an offset of 2 the
  fifth beat holds at most two overhead positions, so the workload gives *N*
  bytes in beats 0 to 3 and two tag bytes in the fifth. The lane sweep
  profiles are laid out for *N* = 8. For any other *N* the workload falls
  back to profiles that give at most 30 bytes, keeping lanes 30 and 31 free
  so that no offset moves a byte into the next beat, and fails.

Assumptions where the specification is open
-------------------------------------------

- The specification reads the reserved justification code on every SOF
  beat, whether the channel runs or not, and the model counts it that way.
  The runs send it only on running channels after their first frame,
  though, so a reserved code on a channel that does not run is modelled but
  not exercised. The random inputs before the first reset in ``reset_min``
  are not judged.
- Every overhead beat takes *F* afresh at the channel state stage, so the
  tags of a channel that runs across a change of *F* are not kept. The runs
  change ``MF_CONFIG`` only while no channel has traffic, and the bench
  checks no change of *F* under traffic.
- A switchover that is pending for a channel that is then disabled may be
  applied at once or at the channel's next start. Both give the same IVs
  after the channel starts again, and the bench reads the channel only then.
- An IV leaves within 40 cycles of its multiframe start while ``iv_ready``
  is high. The specification now states five cycles from an empty queue,
  and the bench does not check that figure yet.
- Outside a core reset an offered tag waits at most one cycle at the top,
  as the specification now states. The bench checks only a looser bound,
  and fails a run when a tag has been offered for four cycles without being
  taken.
- The model predicts a full IV queue from the IVs seen at the port before
  the multiframe start. That is exact only while no IV leaves in the few
  cycles around it, so the runs that fill the queue release ``iv_ready``
  only while no multiframe start is near.
- Beats in the first eight cycles after ``core_rst_n`` rises may be ignored
  or passed unchanged. The specification now states that the first beat
  taken is the one at the fifth edge, within one cycle, and the bench does
  not check that edge yet.

Mutant survivors
----------------

Signoff's mutant run at the top caught 28 of 30 drawn mutants and 19 of 20
in control logic before the lane sweep profiles and the disable sweep were
added. Three survived. A later run on the same draw caught all 30, but 19 of
20 in control logic, and a fourth mutant survived.

- Insertion lane 6 of slice 3 returned zero for template byte 22 (mutant
  21, a gather select), and byte lane 23 of slice 2 returned zero when it
  took insertion lane 0 (mutant 20, a scatter select). No run put those
  bytes of a committed template through those lanes, and with fixed
  profiles a byte always takes the same lane, so a learned wrong byte
  stayed consistent.
- The spine of slice 1 without its extra cycle of ``ks_valid`` low after a
  switchover is applied (mutant 100). The slice then applies the
  switchover a second time, three cycles after the first. That shows only
  when the channel is disabled in the cycle of the application or in one
  of the two after it, where the disable must win and leave the channel
  not keyed. The protocol run's disable sweep covered slice 3 only, in
  steps of five cycles.
- Bit 2 of the owed count of channel 14 in slice 6, inverted where the next
  count is chosen (mutant 95). The register then holds the true count and
  the count with bit 2 inverted (0 and 4, 1 and 5, and so on) in alternate
  cycles. In a cycle that holds the wrong count, that changes the outcome
  of a tag decided with 0 or 4 owed, of a swap that finds no tag, and of an
  IV queued at a count of 3 or 7, and a disable copies the wrong count into
  stale. In the counts run that channel had one to three tags owed
  whenever a tag came back, which reads nonzero in both cycles, and its
  three swaps without a tag all fell in odd bench cycles. The walk, which
  takes the counts through 0 and 4 on every channel, runs on slice 0 only.

Each of the three tests below covers the whole class of its mutant, on every
slice.

Lane sweep profiles
~~~~~~~~~~~~~~~~~~~

Each of beats 0 to 3 of a lane sweep profile holds a run of eight overhead
bits from a start lane, then filler bits, then carry bits at lanes 31 and
30. The fillers are never inserted, since the beat already has eight
bytes, but they count in the template index of the later beats. At offsets
1 and 2 the carry bits move into the first insertion lanes of the next
beat, so its template bytes move up one or two insertion lanes. A beat
with no carry bits coming in keeps its template bytes, and the offset
moves its run to higher byte lanes instead. Every beat 0 to 3 keeps eight
inserted bytes at every offset, which the virus needs, and the two tag
bits (positions 126 and 127) are carried into the fifth beat.

==========  ===========  ===========  ===========  ===========
profile     beat 0       beat 1       beat 2       beat 3
==========  ===========  ===========  ===========  ===========
0           9, 2, 2      15, 2, 2     16, 1, 2     17, 0
1           6, 5, 2      18, 2, 2     19, 1, 2     20, 0
2           3, 8, 2      18, 4, 0     12, 1, 2     21, 0
3           0, 20, 1     8, 14, 2     19, 2, 0     22, 0
==========  ===========  ===========  ===========  ===========

Each entry gives the start lane, the filler bits and the carry bits (lanes
31 and 30 of beat 3 hold the tag bits). For
example, beat 1 of profile 0 begins with template byte 12 (the 8 run bits,
2 fillers and 2 carry bits of beat 0). At offset *d* its insertion lane *r*
takes template byte 12 + *r* − *d*. The lanes below *d* come from the carry
bits at byte lanes 0 and 1, and lane *r* from *d* up sits at byte lane
15 + *r*. Across the 12 beats and three offsets, template byte minus
insertion lane takes every value from 0 to 31, and byte lane minus
insertion lane every value from 0 to 24.

So every slice passes each of the 256 pairs of insertion lane and template
byte, and each of the 200 pairs of byte lane *p* and insertion lane *r*
with *p* − *r* ≤ 32 − *N*, with a byte of a committed template. Bits 7 to 1
of those template bytes are never all zero, so that a lost byte shows also
where bit 0 is the association number. The model counts the pairs from the
beats that it checked, and the workload run prints the counts and fails if
a pair is missing. The profiles are laid out for *N* = 8, and the run
fails for any other *N*.

The sweep leaves out the 28 pairs of each slice with *p* − *r* > 24, which
only a beat with fewer than eight inserted bytes can carry. Tag bytes count
only among the pairs of byte lane and insertion lane.

Disable sweep
~~~~~~~~~~~~~

The sweep uses channel 12 of every slice. Each round enables the channel,
writes a nonce and requests a switchover while no slice has traffic. Then,
slice by slice, it sends the disable and a five-beat burst of the channel,
whose first beat starts the channel and applies the switchover. The bench
knows the register clock edge at which the request level rises, so the core
edge that first samples it is known, and the burst is placed from that edge
by the delay to the landing. The first round measures that delay from the
model, which forks at every beat that the disable can land before and keeps
the outcome that the ports show. Each slice must see the disable land
before the start beat reaches the channel state stage (offset 0), in the
cycle of the application and the two after it (offsets 1 to 3), and later.
After offsets 1 to 3 the channel's ``CHANNEL`` register must read not
keyed. Five rounds cover every slice, for about 5,500 core cycles.

Stray tags
~~~~~~~~~~

After the late tags, the counts run applies a core reset, after which no
channel owes a tag. Channel by channel, the engine model of every slice
then returns two tags that answer no IV, the second three cycles after the
first. The specification counts both as duplicates, so each slice's
duplicate counter must read 128. Because the tag port takes them without a
wait, the two tags of a channel are decided in cycles of opposite parity,
and the bench checks that from the cycles in which they were taken. An owed
count that is nonzero with nothing owed, in either of two adjacent cycles,
therefore leaves the counter short, on every channel of every slice. The
channels stay disabled, since a tag is judged against the counts alone.
The sweep adds 536 core cycles to the counts run.

This covers the class of mutant 95 and of the other owed bits inverted in
the same way. Only the walk takes the owed count of every channel to four
and beyond, and it runs on slice 0 alone.

Results
~~~~~~~

With both tests the mutant run at the top catches all 30 drawn mutants and
all 20 in control logic, on the same draw (one more drawn mutant was
proved equivalent and replaced). Line and branch coverage stay at 99.7% and
99.6%. The twelve runs took 37.6 s of processor time at the top, against
38.5 s before.

With the stray tags added as well, the mutant run at the top catches all 30
drawn mutants and all 20 in control logic, again on the same draw, and
mutant 95 is caught by ``counts`` (slice 6 reads 127 duplicates, not 128).
The twelve runs on the RTL took 22.3 s of processor time in the bench
check, and the counts run took 33,741 core cycles, against 33,205 before.

======  ================================================  ========  ============
mutant  change                                            before    caught by
======  ================================================  ========  ============
20      slice 2, byte lane 23 from insertion lane 0,      survived  ``workload``
        select stuck at 0
21      slice 3, insertion lane 6 for template byte 22,   survived  ``workload``
        select stuck at 0
95      slice 6, channel 14, bit 2 of the next owed       survived  ``counts``
        count inverted
100     slice 1 spine, ``ks_valid`` held low one cycle    survived  ``protocol``
        too few after ``ks_done``
======  ================================================  ========  ============

Stale count in the swap's compare
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice's mutant run, which puts a mutant in all eight slices, later left
one survivor: bit 0 of channel 16's stale count inverted where the beat's
counts are selected for the swap's compare (mutant 13). With one tag missing
and nothing stale, the swap then sees the missing tag as not owed and leaves
stale at 0, so the late tag is taken as the next multiframe's and placed. A
wrong stale count shows only when a late tag of the channel comes back with
no disable in between, because a disable sets stale to owed. In the walk the
even channels were disabled before their held tags came back. The odd
channels, whose held tags come back with no disable, show such a mutant as
one late tag too few.

The walk sends the first tag of every even channel 32 cycles after the
channel's second swap, while that tag is the one stale tag, and the tag must
count late and must not be placed. With mutant 13, channel 16 of slice 0
places it in lane 23 of its next multiframe, and ``TAG_MISSING`` and
``TAG_LATE`` read one short. The even channels hold 16 tags, like the odd
ones, so owed still stops at 15 on every channel.

That left bit 0 of an even channel's owed count in the same select
uncaught (channels 0, 16 and 40 were tried). The inverted bit first changes
the compare at the second swap in a row without a tag, with three tags owed
and one stale, and then leaves stale one short. It shows only when two late
tags come back after that swap with no disable in between, and the walk's
even channels got one. The walk also runs on slice 0 alone, while the top's
mutant run puts its mutant in one slice.

The counts run therefore follows the walk with late tags on every channel
of every slice. Slice 0 leaves the walk keyed on profile 2, whose tag bytes
sit in lane 23 of beats 0 to 3, and the other seven slices get the same
profile and a switchover and enable for each of their 64 channels. The
four tag and IV counters are cleared, and all 512 channels run five-beat
frames at *F* = 4 from their start into their fifth multiframe, with
offsets cycling through 0, 1 and 2. The engine model keeps the first two tags of each channel until
the swap of multiframe 2 has passed and then returns them one after the
other. Both count late only if the swap of multiframe 0 (one tag owed)
leaves stale at 0 and the swaps of multiframes 1 and 2 add one each, the
second with three tags owed and one stale. Every slice must then read 128
in ``TAG_MISSING`` and ``TAG_LATE`` and 0 in ``TAG_DUPLICATE`` and
``IV_DROPPED``. The bench also records every tag taken at the tag port and
the lane 23 bytes of every frame at the egress port, at the offset that the
frame's SOF beat brought in. Multiframes 0 to 3 of every channel must carry
0x00 there, and multiframe *m* from 4 on the tag of IV *m* − 2.
``+corrupt=late`` damages that check.

Two late tags are the right number. With three, an inverted owed bit 2
makes one tag stale too many at the swap of multiframe 0 and one too few
at that of multiframe 3, so the counts agree again before the tags come
back, and owed bit 2 on channels 0 and 16 passed the counts run in that
form.

The counts run grows from 46,699 to 71,053 core cycles, most of them for
the 1,344 register writes that key the other seven slices. At the top it
took 9.6 s of processor time and the twelve runs 29.8 s, against 6.4 s and
26.1 s before, measured the same day on the same loaded machine.

Each bit of the stale and owed counts was then inverted in that select on
a copy of the RTL, in all eight slices as the slice's mutant run places a
mutant, and in one slice other than 0 as the top's does. The counts run
fails in every case.

============================  ==========================================  ==============
inverted bits                 place                                       caught in
============================  ==========================================  ==============
owed 0 to 3                   channels 0, 16 and 40 of all slices         late tags
owed 0 to 3                   channels 5 and 17 of all slices             walk
owed 0                        channel 63 of all slices                    walk
owed 1 to 3                   channel 63 of all slices                    seven channels
stale 0 to 3                  channels 0, 5, 16, 17, 40 and 63 of all     walk
                              slices
owed 0                        channel 16 of slice 5, 0 of slice 3 and     late tags
                              40 of slice 7
owed 0 to 3, stale 0 to 3     channel 16 of slice 6, 33 of slice 4 and    late tags
                              2 of slice 2
owed 0, stale 0 to 3          channel 63 of slice 1                       late tags
owed 1 to 3                   channel 63 of slice 1                       seven channels
============================  ==========================================  ==============

In the late tags the first error is the egress check at the channel's
first beat of multiframe 4, which carries bytes of the second late tag in
lane 23 instead of those of IV 2 (channel 16 of slice 5, for example, at
cycle 67,321). ``TAG_LATE`` then reads 127 and ``TAG_DUPLICATE`` 1 in that
slice, and the check of the placed bytes fails too. In the walk the stale
bits of the even channels fail at the egress check when the channel's
stale tag is placed (about cycle 16,500), and the odd channels fail at
slice 0's ``TAG_LATE`` read after the held tags, which gives 984 to 991
instead of 992. Channel 63 is one of the seven channels that open the run,
where an owed bit 1 to 3 fails the egress check at cycle 5,044.

With the late tags in, the mutant run at the top catches all 30 drawn
mutants and all 20 in control logic (one of each draw was proved
equivalent and replaced). One of the 30 is counted caught because the runs
hung. ``counts`` is the run that catches two of them.
