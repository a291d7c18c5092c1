Chondrite-OSI specification
===========================

Chondrite-OSI is the OTNsec overhead inserter and tag placer of the transmit
framer. It sits between the framer core and the FEC and carries 1.6 Tb/s as
eight slices of 200G, each with up to 64 channels. A slice takes one 32-byte
beat per core clock, writes the security overhead bytes of the beat's channel
from that channel's template, places fragments of the channel's authentication
tag, and passes the beat on after a fixed number of cycles. At every
multiframe start it sends the neighbouring GCM engine a counter-mode IV for
the channel, and it takes the finished tag back from the engine.

The design is hardened as one slice partition (``osi_slice``), placed eight
times under the top (``chondrite_osi``), which holds the register port
bridge, the multiframe and key-switchover controller, the spine registers and
the reset synchronizers. The target is ASAP7 at 1.0625 GHz.

Port and register details are in the interface document (doc/interface.rst).
This document gives the behaviour that they implement.

The RTL is frozen at commit da9e75a. A later change to rtl/ needs a reason
from a run report, a review finding or a failing test, named in its commit.

Beats, frames and channels
--------------------------

A beat is 32 bytes (``in_data[255:0]``), with byte lane 0 in bits [7:0] and
lane 31 in bits [255:248]. Each valid beat carries a channel number
(``in_chan``, 0 to 63). A beat with ``in_sof`` high is the first beat of a
frame of its channel, and the beats of one channel's frame follow in order,
interleaved with beats of other channels and with idle cycles
(``in_valid`` low). A full ODU frame is 478 beats. A frame must be at least
five beats long.

The overhead of a frame lies in its first beats. The frame position of a byte
is 32 times its beat index within the frame plus its lane, so the SOF beat
holds positions 0 to 31. Positions 0 to 127 (the first four beats) are the
nominal overhead area. Justification moves the whole overhead by an offset of
0, 1 or 2 bytes, so overhead bytes can reach positions 128 and 129, which lie
in the frame's fifth beat. We call beats 0 to 4 of a frame its overhead beats.
The lowest position that can carry overhead is 0, and the highest is 129.

Justification
~~~~~~~~~~~~~

``in_just`` is read on every SOF beat, whether the channel runs or not, and
sets the offset for the whole frame:

====  ==========================================================
code  meaning
====  ==========================================================
0     offset 0
1     offset +1 byte
2     offset +2 bytes
3     reserved: the channel keeps its previous offset, and
      ``JUST_RESERVED`` counts one
====  ==========================================================

The offset of a channel is 0 after a core reset.

Overhead profiles
~~~~~~~~~~~~~~~~~

Each slice holds four profiles. A profile has

- an overhead mask of 128 bits (``OH_MASK``), one bit per nominal position,
  marking the bytes that come from the channel's template;
- a tag mask of 128 bits (``TAG_MASK``), marking the bytes that carry the tag
  fragment;
- an association byte setting (``AN_BYTE``): a template byte index and an
  enable bit.

A channel selects a profile in its channel register. The profile and the
offset are taken when the channel's SOF beat enters the slice and hold for
the whole frame, so a profile change takes effect at the channel's next
frame. Software must write a profile's masks before it enables a channel that
uses it, because the masks are not reset.

For a frame with offset *d*, position *p* is an inserted position when
nominal position *q = p - d* (0 to 127) is set in either mask. Its byte is
chosen as follows.

1. If *q* is set in the tag mask, the byte is a tag byte. With *k* the
   number of tag-mask bits below *q*, the byte is tag byte
   ``8*w + ((f*L + k) mod 8)``, where *f* is the frame within the
   multiframe, *L = 16/F* the fragment length for *F* frames per multiframe,
   and ``w = floor(f*L/8)`` the tag word of the frame. For *k < L* this is
   simply byte ``f*L + k``. Software should set exactly *L* tag-mask bits.
2. Otherwise the byte is template byte *j = (number of overhead-mask bits
   below q) mod 32*.
3. If the association byte is enabled and *j* equals its index, bit 0 of
   the template byte is replaced by the channel's current association
   number.

Positions that are not inserted keep their payload byte. Tag byte 0 is
``tag_data[127:120]`` and byte 15 is ``tag_data[7:0]``. When the channel has
no valid tag for the multiframe, every tag byte is 0x00.

For example, profile 0 with overhead-mask bits 8 to 15 and tag-mask bits 40
to 43, at *F* = 4 and offset 1, writes template bytes 0 to 7 at positions 9
to 16 of the SOF beat and tag bytes ``4f`` to ``4f+3`` at positions 41 to 44
of the second beat.

Insertion lanes
~~~~~~~~~~~~~~~

A beat can take at most *N* inserted bytes, where *N* is the number of
insertion lanes (``INSERT_LANES``, reported in the capability register). The
slices are built with *N* = 8. When a beat has more inserted positions than
*N*, the *N* lowest positions are inserted, the rest keep their payload, and
the lane-overflow counter counts one for the beat. Nothing stalls, so the
slice takes and gives one beat per cycle in every case. The template and tag
byte indices above count mask bits, not inserted bytes, so a dropped byte does
not move the others.

Beats that pass unchanged
~~~~~~~~~~~~~~~~~~~~~~~~~

A beat of a channel that is not running (see below), and every payload beat,
leaves the slice with its data unchanged. While ``in_valid`` is low, the
beat registers hold, so ``out_valid`` is low and ``out_sof``, ``out_chan`` and
``out_data`` keep the values of the last valid beat.

Channels and multiframes
------------------------

A channel is enabled by the enable bit of its channel register. Writing the
bit from 0 to 1 requests a start; writing 1 over 1 changes nothing. The channel starts running at its next SOF beat,
which becomes frame 0 of multiframe 0, and its state word starts at zero.
Beats of the channel before that SOF pass unchanged. Disabling a channel
(writing the bit from 1 to 0) stops it at once: beats that reach the channel
state stage after the write pass unchanged, and the start request, the keyed
flag and the exhausted flag are cleared. A register write takes effect at the
clock edge that writes it, so the beat in the channel state stage in that
cycle still sees the old flags. A disable that meets a key switchover's
application at a multiframe start wins, and the channel is left not keyed.

The multiframe has *F* frames, set by ``MF_CONFIG`` at the top for all
slices: 4, 8 or 16 (code 3 acts as 16). At each SOF of a running channel the
frame within the multiframe advances; when the frame was *F - 1* or more, it
returns to 0 and a new multiframe starts. Every overhead beat of a running
channel takes *F* afresh from the slice's ``mf_frames`` input, as sampled at
the edge at which the beat enters the channel state stage. The SOF beat uses
it for the wrap, every overhead beat for its tag fragment (*L* and *w*), and
beat 4 for the swap. The tags of a channel that runs across a change of *F*
are therefore not kept in their multiframes, and software that needs them
changes *F* while the channels are disabled.

Each channel has a 48-bit extended multiframe counter, stored with the frame
number in the channel state memory. The counter counts multiframes: it is 0
in the first multiframe after the start or after a key switchover, and adds
one at every other multiframe start.

Counter blocks
~~~~~~~~~~~~~~

At each multiframe start of a keyed, running channel, the slice sends the
engine one counter block on the IV port:

``iv_data = {nonce[63:0], counter[47:0], 16'h0000}``, ``iv_chan`` the
channel, ``iv_assoc`` the association number that the multiframe uses.

The engine steps the low 16 bits once per 16-byte block. The longest
multiframe (16 frames of 15,296 bytes) has 15,296 blocks, fewer than 2^16,
so the blocks of one multiframe never reach those of the next. Counter mode
must never repeat a counter block under one key ("Cryptographic Security
Designs and Hardware Architectures for Wireless Local Area Networks",
Section 3.2.1; the nonce and block-counter split follows its Publication 2,
Section II). Three rules keep every (nonce, counter) pair unique:

- A channel issues no IV until a key switchover has loaded its nonce (the
  keyed flag). Disabling the channel or a core reset clears the flag, so a
  re-enabled channel needs a new switchover first. A running channel that is
  not keyed still inserts its overhead, and its tag bytes are 0x00.
- A switchover starts the counter at 0 with the new nonce.
- When the counter reaches all ones, the slice issues no more IVs for the
  channel and sets its exhausted flag, until the next switchover. The counter
  stays at all ones. The last
  counter value sent is ``2^48 - 2``.

IVs wait in a four-entry queue in the slice, then in the top's two-entry
register slice. When the queue is full at a multiframe start (full at the
start of the cycle, even if its head leaves in that cycle), that IV is
dropped and the IV-dropped counter counts one. The engine then returns no
tag for that multiframe.

With an empty queue, ``iv_valid`` rises at the fifth core edge after the
edge that takes the multiframe's first beat at the top's ingress port, and
after that one IV leaves per cycle while ``iv_ready`` is high.

Tags
~~~~

The engine returns one tag for each IV, in IV order for each channel, on the
tag port. Tag *m* covers the last payload block of multiframe *m*, so it
arrives after *m* ends. Each channel has two tag buffers, one being placed and
one arriving, and a tag-arrived flag for the arriving one.

The buffers swap when the channel's fifth overhead beat (beat 4) of the last
frame of a multiframe reaches the channel state stage. By then the last
fragment of the placing tag has been read, and that beat still reads the
placing buffer. At the swap the arriving buffer becomes the placing buffer,
valid if its tag-arrived flag was set, and the flag is cleared. So the tag of
multiframe *m* is written during *m + 1* and placed in *m + 2*, and its
deadline is the swap of multiframe *m + 1*: both words must be written before
beat 4 of the last frame of *m + 1* reaches the channel state stage. The
first swap after a start expects no tag and counts nothing. Every later swap
that finds no tag counts one missing tag, also on a channel that is not keyed
or whose IV was dropped.

The tag port carries no sequence number, so the slice keeps two counts per
channel to tell which IV a tag answers: *owed*, the IVs queued for which no
tag has come back, and *stale*, the tags still to come that belong to no
multiframe any more and must be thrown away. Both count to 15 and stop
there. The engine may hold at most seven IVs of one channel, and four more
can wait in the slice's IV queue and two in the top's IV register slice, so
at most 13 are outstanding and neither count reaches its limit. A compliant
engine holds at most two. A third flag, *current IV*, records that the current
multiframe's IV was queued.

- Queuing an IV adds one to *owed*.
- A swap that finds no tag, while the expected tag is still owed
  (*owed* > *stale* + *current IV*), adds one to *stale*.
- Disabling a channel makes every owed tag stale (*stale* = *owed*), clears
  the arrived flag, the placing buffer's valid bit and *current IV*, and
  abandons a tag write in progress for the channel.
- A core reset clears both counts. The engine must be reset with the core, so
  that no tag of an IV from before the reset comes back.

===================================  ==========================================
tag taken for channel *c*            outcome
===================================  ==========================================
*owed* = 0 (no IV outstanding)       dropped unwritten; duplicate counter +1
*stale* > 0                          *owed* and *stale* each minus one; dropped
                                     unwritten; late counter +1
arrived flag already set (early)     *owed* minus one; dropped unwritten;
                                     duplicate counter +1
otherwise                            *owed* minus one; written, and the flag is
                                     set after the second word
a swap or disable of *c* in either   the tag is lost and counts late; the swap
of the two cycles after taking it    also counts it missing
(its word writes)
===================================  ==========================================

A tag is taken in the cycle in which ``tag_valid`` and ``tag_ready`` are both
high, and its two words are written in the next two cycles. A tag taken in the
cycle of its channel's swap or disable counts as arriving after it. So a tag
that misses its deadline is thrown away when it arrives, and the tags after it
land in their own multiframes. A multiframe whose tag was missing places 0x00
tag bytes. Tags of a channel's earlier run, between a disable and a new
enable, are thrown away in the same way.

A tag takes two cycles to write (two 64-bit words), so the tag port takes at
most one tag every two cycles.

A tag counts against *owed* once the multiframe's start beat has reached
the channel state stage. A tag taken at the top's tag port three or more
cycles after the start beat was taken at ingress is judged with that IV
owed. One taken earlier, with nothing else owed, is a duplicate. The
outcome of a tag in those first cycles is free (one more cycle when the
top's tag register slice already holds a tag), and a compliant engine cannot
return one there, because it has not yet had the IV.

Key switchover
--------------

Each slice has one pending key switchover at a time, held by the top's
controller: channel, association number (one bit) and 64-bit nonce. The
slice applies it at the channel's next multiframe start, or at once if the
channel is disabled. Applying it writes the nonce memory, sets the
channel's association number and keyed flag, clears its exhausted flag, and
starts its counter at 0. On a disabled channel the application leaves the
state memory alone, so ``COUNTER_LO`` and ``COUNTER_HI`` show the last run's
values until the channel starts, and the counter then starts at 0. At a
multiframe start the IV of that multiframe already carries the new nonce and
association number, and so do the frame's association bytes. Software can
cancel a pending switchover; a cancel that meets the application in the same
cycle is too late, and the status shows the switchover applied. A new request
replaces a pending one.

Template update
---------------

The template memory is single-port and has no write mask. Software writes the
256-bit staging register with eight 32-bit writes, then writes the channel
number to ``TEMPLATE_COMMIT``. The commit writes the row in the first cycle in
which

- no beat reads the template (only overhead beats read it), and
- the target channel has no overhead beat left in its current frame, so a
  frame never carries two templates.

The register port acknowledges the commit after the row is written. Under an
unbroken stream of overhead beats, or while the target channel stays inside
its overhead beats, the commit waits without bound, and so does the register
transfer. Service traffic (about 77% of beats valid, 5 of 478 beats of a
frame overhead) leaves nearly every cycle free.

Status counters
---------------

Each slice counts lane overflows, missing tags, late tags, duplicate tags,
dropped IVs and reserved justification codes, each in a 16-bit counter that
stops at 65,535. A write to a counter clears it. Per channel, the channel
register shows running, keyed, exhausted, the placing buffer, the arrived
flag and the association number.

Pipeline and latency
--------------------

A slice is a straight pipeline of eight register stages, and the top adds
one ingress and one egress spine register, so every beat leaves the top ten
core cycles after it enters (the limit is twelve). Nothing stalls, and the
latency is the same for every beat.

=====  =======================  ==============================================
stage  unit                     work
=====  =======================  ==============================================
S0     ``osi_ingress``          beat registered; justification and overhead
                                beat position; read addresses to the state,
                                nonce and template memories
S1     memory read              memory data registered as it returns
S2     ``osi_chan_state``       state read-modify-write with forwarding from
                                the two beats ahead; IV formed and queued;
                                tag buffer swap; tag read address formed
S3     ``osi_position``         masks moved by the offset; prefix counts give
                                each lane its position and source; tag read
S4     ``osi_crossbar``         gather: each insertion lane takes its byte
S5     ``osi_crossbar``         scatter and merge: each byte lane takes an
                                insertion lane or keeps its own byte
S6     ``osi_crossbar``         register stage kept for placement across the
                                slice's height; lane-overflow count
S7     egress                   beat registered at the north edge
=====  =======================  ==============================================

Overhead beats read the state, nonce and template memories, and overhead
beats of running channels also read both tag buffers; payload beats read none
of them. The state memory is read in S0
(address) and S1 (data), and written at the end of S2 for SOF beats and at a
swap. A beat in S2 must see the writes of the two beats ahead of it, one
of which is written at the edge at which it was read and one a cycle later,
so S2 forwards from both. Three beats ahead the memory already holds the
result. The per-channel flags (enable, start request, keyed, exhausted, tag
buffer select, arrived, tag valid, association number) are flip-flops, read
and written in S2, and need no forwarding.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are asynchronous, active low, and
synchronized at the top: each asserts at once and releases on the second
edge of its clock. Control state (valids, pointers, counters, flags,
requests) has a synchronous reset from the synchronized signal. Data
registers and the memories are not reset.

================  =============================================================
reset             effect alone
================  =============================================================
``core_rst_n``    every slice and the core side of the top: channels disabled,
                  flags and counters cleared, no switchover pending, *F* back to
                  4, queues and pipeline valids empty. From the third core edge
                  after it asserts until it ends, ``out_valid``, ``iv_valid``
                  and ``tag_ready`` are low and ingress beats are ignored. A
                  register transfer that meets it has one of two outcomes, and
                  which one depends on the cycle: either the access was done
                  before the reset took hold, and the reset then clears a
                  write's effect, or the access is carried out after the reset
                  ends. The transfer is acknowledged once in either case, and
                  the order is free. Software reads back after a core reset.
``reg_rst_n``     the register-port side of the bridge: ``reg_ack`` low, no
                  request taken. A transfer cut by it takes effect whole or not
                  at all (it does if the core side had copied it), and the core
                  side finishes it unseen. After the reset the port takes a new
                  request once the crossing is idle.
================  =============================================================

The synchronized core reset passes three distribution registers on its way
to the units, and each leg gets a whole cycle. The slice's register sits at
the slice's west pins, because the time that the slice's port budget leaves is too
short for one net to reach every reset flop across the slice. It is kept in
four copies, one for each region: ingress and position calculator, channel
state and IV queue, tag writer, crossbar and slice registers. The spine's
register is kept in four copies on one edge as well: one for the slice's
pin, one for the ingress register in the south band, one for the egress
register and the IV and tag register slices in the north band, and one for
the configuration, multiframe and key switchover registers beside the
slice. The table gives
the edge at which each group of flip-flops first takes its reset value,
counted from the fall of ``core_rst_n``, and the edge at which it first runs
again, counted from the rise.

==============================  ===================================  ==========  =========
register                        resets                               held from   runs from
==============================  ===================================  ==========  =========
``core_rst_dist_n`` (top)       bridge core side, controller         edge 2      edge 4
``slice_rst_n`` and copies      spine registers and register slices  edge 3      edge 5
four copies in the slice        slice units                          edge 4      edge 6
==============================  ===================================  ==========  =========

When ``core_rst_n`` rises, the beats at the first four core edges after the
rise are ignored. The first beat taken is the one at the fifth edge. The
spine's ingress register takes it at that edge, and the slice's units take it
from there at the sixth, the first edge at which they run. ``tag_ready``
returns after the fifth edge too. An asynchronous release close to an edge can move both by
one cycle. The slice's own reset register adds no cycle at the top's ports,
because the spine registers around the slice hold back everything that its
units would see in their extra edge of reset. In the same way, at assertion
the slice's units still run at the third edge while the spine registers
around them are already cleared, so the ports see no output of that edge.

Minimum lengths: ``core_rst_n`` low for at least 16 core cycles (15.1 ns),
which covers the synchronizer, the three distribution registers and the
longest handshake inside the core domain. Each group in the table above is
then held for at least 18 edges, and all of them together for at least 16,
from the fourth edge after the fall to the third edge after the rise.
``reg_rst_n`` low for at least 3 register-port cycles (24 ns). The two can
overlap in any way. The register-port master must hold ``reg_req`` low while
``reg_rst_n`` is low.

Register port crossing
----------------------

The register port is a four-phase handshake on ``reg_clk``: the master raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, the
bridge raises ``reg_ack`` (with ``reg_rdata`` for a read), the master drops
``reg_req``, and the bridge drops ``reg_ack``. The bridge holds the request
fields in ``reg_clk`` registers and passes a request level through a
two-flop synchronizer to ``core_clk``. The core side copies the held fields
when the synchronized request arrives, performs the access, and raises an
acknowledge level that returns through a synchronizer, with the read data held
in ``core_clk`` registers until the request level falls. Every held field is
stable for at least two synchronizer delays before it is sampled.

Clocks and modes
----------------

=========  =========================================================
clock      use
=========  =========================================================
core_clk   every data path, 941 ps (1.0625 GHz)
reg_clk    register port side of the bridge, 8 ns, asynchronous
=========  =========================================================

In mode ``func`` (``scan_en`` = 0, ``test_mode`` = 0) both clocks run at those
periods. In mode ``shift`` (``scan_en`` = 1, ``test_mode`` = 1) every clock
runs at 10 ns and the scan chains shift. Clock gates are transparent while
``scan_en`` is high. Every flip-flop is a scan flip-flop except the first
stage of each synchronizer and the reset synchronizers. The slice has four
chains and the top eight of its own, each inside one clock domain.

Memories
--------

==============  ====================  =====  ===================================
instance        macro                 ports  contents
==============  ====================  =====  ===================================
tag buffer A    fakeregfile_128x64    1R1W   two 64-bit words per channel
tag buffer B    fakeregfile_128x64    1R1W   two 64-bit words per channel
state           fakeregfile_64x64     1R1W   counter[47:0], frame[3:0], primed
nonce           fakeregfile_64x64     1R1W   association nonce per channel
template        fakeram7_64x256       1RW    32-byte overhead template
==============  ====================  =====  ===================================

Tag word 0 holds tag bytes 0 to 7 and word 1 bytes 8 to 15; a channel's word
*w* is at address ``2*chan + w``. A read and a write of one word at the same
edge return the old word. The macros have one typical timing view, so their
timing carries a 10% derate and figures that rest on them are estimates.

Floorplan
---------

The slice is a straight pipeline from the south edge to the north edge, so
its floorplan follows the data. The ingress pins lie on the south edge and the
egress, IV and tag pins on the north edge, with configuration, key switchover,
clock, reset and scan on the west edge. The outline is a tall rectangle about
2.5 times as high as it is wide, at 54% utilization (cells, taps and macros
over the core).

The first sizing came from the plan's estimate: about 5,200 scan flops at
0.36 um2 and 19,000 other cells at about 0.10 um2, plus 15% for the tree and
repair, give 4,300 um2 of cells. The five memories add 2,590 um2
(33.25 x 46.8 for the template, 2 x 8.36 x 33.6 for the tag buffers and
2 x 8.36 x 28.0 for state and nonce). At 54% the core is about 12,800 um2,
or roughly 72 x 180 um. The floorplan derives the outline from the
synthesized cells, within an area of at most 17,300 um2. When the cells need
more than that at 54%, the slice keeps the widest width on the placement grid
within that area and takes a higher utilization, at most 57%. The slice is
82.944 x 207.36 um and the top's die 787.968 x 285.12 um.

- The template memory stands against the east edge, its pins (all on its
  west side) facing the crossbar. Its top edge is near 108 um, so that the two
  tag buffers fit stacked above it with 2 um halos: the three need 114 um of
  the 180 um edge.
- The state and nonce memories stand against the west edge in the lower
  half, mirrored so that their pins face east toward the channel state unit.
- The configuration, key switchover, clock, reset and scan pins are on the
  west edge above and below these two memories.

The top is about 720 x 250 um. A west column about 44 um wide holds the
bridge, the controller and the reset synchronizers, with the register port,
``reg_clk``, reset and test pins on the west edge. The eight slices sit in one
row with channels of 10.368 um between them (the limit is 12 um). A south band
about 30 um high holds each slice's ingress spine right below it, with that
slice's ``in_*`` pins on the die's south edge. A north band about 40 um high
holds the egress spines and the IV and tag register slices, with their pins on
the north edge above their slice. The configuration bus runs along the south
band and climbs each channel to its slice's west edge.

The ``core_clk`` port is on the south edge under the middle of slice 3, at
the balance point of the clock tree's leaves (see Clock tree). It is an M5
pin, and slice 3's ``in_*`` pins keep 0.25 um clear of it on M3 and M5.
Every channel holds standard-cell rows 6.368 um wide, with a 2 um halo to
the slices on both sides, for the clock spines and repeaters. The floorplan
cuts these rows itself, because the tap inserter drops row pieces narrower
than 14 um.

Signal routing uses M1 to M6 in the slice and M1 to M7 at the top. M8 and M9
carry power only.

Clock tree
----------

Insertion delay from ``core_clk`` at the top port to every flip-flop and
memory clock pin is at most 600 ps, and skew across the hierarchy at most
100 ps, at every corner. Both are read from latest arrivals at SS with the 5%
late derate on every sink. We budget 300 ps from the top port to each slice's
clock pin (west edge, mid-height), with the eight pins within 15 ps of each
other, and 250 ps from the slice pin to every flip-flop and memory clock pin
inside the slice. That is 550 ps in all, so 50 ps stays in hand. Skew is the
spread of the sinks' latest arrivals over both levels: 15 ps between slice
pins and 60 ps inside the slice leave 25 ps for the top's own flip-flops.
Variation between sinks is carried by the timing slack, with clock
reconvergence pessimism removal, and not by the skew figure.

Clock gates (``osi_clock_gate``) sit on the data pipeline, the IV queue, the
template row and the register banks, with their test enable on ``scan_en``.
Inside the slice every sink is six stages from the pin: the root buffer, two
levels of the tree builder's H-tree, a cluster buffer, a leaf and the
register. The leaves are built by location before the builder runs. Each
clock gate is copied once for every group of at most 16 of its registers
within 20 um and drives that group directly, sized to it (ICGx1 up to four
registers, ICGx4 up to 16). The free registers get BUFx8 leaf buffers of the
same reach, and each memory clock pin (25 fF) a BUFx16f of its own, so the
memories join the register tree. The builder then balances the 830 leaves.
At the tree stage the latest sink is 241.4 ps after the slice pin and the
sinks spread over 68.6 ps, over the 60 ps share; skew across both levels
stays within 100 ps. Each scan enable net that the copies overload
gets a buffer for every group of at most 24 pins. The flops and clock gates
are LVT and the clock buffers SLVT. SLVT is at most 25% of the cells at
each level.

Top clock distribution
~~~~~~~~~~~~~~~~~~~~~~

The top's clock is built by our own script rather than by the tree builder,
which neither balances a hardened block's clock pin nor knows when the
block's registers are clocked.

- A root buffer stands in the south band right above the port. From it a
  balanced H-tree with three binary levels runs along the south band, 2 um
  below the slices' halo. Every branch point has one buffer for each side, so
  each leaf sees the same wire and the same stages. The leaves stand 15 um up
  the channel west of each slice (for slice 0, at the same offset in the west
  column).
- From each leaf a spine climbs the channel. At the height of the slice's
  clock pin one buffer drives the pin and a second takes the spine on to the
  north band. Each leaf also drives one band buffer for the south band and
  the west column, so that every leaf carries the same load.
- Trunk stages are BUFx12f (SLVT) and at most 95 um long. In a chain of
  buffers on M6 at SS with placement parasitics, BUFx12f took 33.8 ps over a
  93.3 um stage and left 41 ps of slew, less delay per um than BUFx10,
  BUFx16f or BUFx24. Over 186.6 um the slew reached 113 ps, past the 85 ps
  that a tree pin may see at SS, so each leg of the first level takes two
  stages, and no stage is longer than one 93.3 um leg. A slice pin is seven
  stages from the port: the root, two stages on each 186.6 um leg of the
  first level, one on the 93.3 um level, one on the 46.7 um level (which
  turns 15 um up the channel), the climb and the pin's own buffer.
- Trunk and spine nets take the ``clock_trunk`` routing rule: the layers'
  own width with twice their spacing (0.048 um on M5, 0.064 um on M6 and
  M7), as the tree builder gives its root nets. The plan's wide trunk wires
  (0.16 um on M6 and M7, 0.12 um on M5, 0.144 um apart), and the wide
  spacing alone, stop this OpenROAD's global router with GRT-0228, an edge
  usage counter that runs below zero (runs/17).

The top's own registers are balanced to the slice registers that they
exchange data with, not to the slice pins. The register bridge's copy and
collect registers stand in the channels beside the slices' configuration
pins. A clock gate whose registers' box is more than 90 um wide and high
together is therefore first cloned once for each cluster of them, as in the
slice. The registers are then grouped by band and slice column, with every
clock gate in a group of its own. Each group has a tap buffer at its
registers' centre, fed from its column's band buffer (from the spine's top in
the north band) through BUFx4f buffers at most 40 um apart and a packed line
of delay cells (HB4xp67 for about 71 ps and BUFx2 for about
17 ps at SS). The builder then makes the local trees below the taps, the
clock gates and ``reg_clk``. The delay lines are set in up to ten rounds so
that each group's mean register arrival meets its target, which is the
arrival at its slice's pin plus the latency of the slice registers behind
the slice pins that the group's registers reach through buffers. The slice's
timing view gives that latency: an input pin's registers come at its hold
arc, and an output pin's at its earliest clock-to-output less the top
registers' clock-to-Q. An arc also counts the logic between the pin and its
register (an IV output's runs through a memory read), so each value is held
between the view's shortest and longest clock paths, and the group takes the
median. A group that reaches no slice pin takes its band's median. A group
still more than 25 ps late with no delay cell is fed from the trunk buffer
within 150 um whose output comes early enough, or else from the earliest one
there.

Hold across the slice boundary is repaired at FF as well as SS by the top's
hold stage, and its buffers count among the top's cells.

Power
-----

Each rail's static drop is at most 3% at 1.25 times the power-virus power,
which is 2.4% at the virus power itself, because static drop scales with
current. The levels share it: 0.7% inside the slice, measured from its M6
pins, and 1.7% at the top, from the bumps to the slice pins. The top takes
the larger share because its M8 and M9 carry only power and can be widened
without taking signal tracks. The slice's IR
run takes its sources as points on its M6 straps where the top's M7 straps
cross them, so the drop along M6 from those crossings is counted in the
slice's share. The first estimate of the virus power is 30 mW per slice at
TT (2.3 W/mm2 over the slice). The memories count at no less than their
full-rate figures (2.5 mW for a 128x64, 2.0 mW for a 64x64 and 3.5 mW for
the 64x256). Their Liberty already carries 1.345 pJ per clock edge, about
5.7 mW for each two-clock register file and 2.9 mW for the 64x256 at the
core clock, so only the 64x256 gets 0.7 mW added in the power estimate.

- Slice: M1 and M2 rails, M5 vertical and M6 horizontal straps, with M6 as
  the slice's power pins. Each register file has a macro grid of 0.216 um
  M5 straps, a VDD and VSS pair every 1.728 um with one pair on either side
  of its middle, from its M4 pins up to M6, because it draws about ten
  times the logic's current per area through pins only 0.096 um wide. The
  64x256 takes the core's M5 straps.
- Top: M7 straps, and wide M8 and M9 straps for power only under a staggered
  bump array at 50 um per rail over the whole die. Each bump is a 16 um
  square pad. VSS bumps stand at (25 + 50i, 25 + 50j) um and VDD bumps at
  (50 + 50i, 50 + 50j) um, and only pads wholly inside the die count. The
  M9 straps are 16 um wide, as wide as a pad, with a 2 um flank strap 1 um
  to each side, and centred under the bump columns. M8 straps are 2 um wide
  at a 6 um pair pitch. IR sources are points every 4 um along the M9 strap
  under each pad.

The power virus is the testbench's workload run: every channel of every
slice keyed and active, random payload, five-beat frames, so that every beat
is an overhead beat, with *N* inserted bytes in beats 0 to 3 and the two tag
bytes (positions 128 and 129, the most that the fifth beat holds) in the
fifth, and every memory read each cycle. The test plan gives what the run
reaches.
