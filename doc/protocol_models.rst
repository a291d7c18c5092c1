Protocol models
===============

Two parts of the slice exist mainly to keep order and to avoid replay: the
exchange of counter blocks and tags with the GCM engine, and the S0 to S2
channel state pipeline that reads a channel's state and writes it two cycles
later. We model both in Murphi and check them with rumur (Debian package
``rumur``) before the channel state RTL is written. The models follow the
specification (doc/spec.rst) and the interface document (doc/interface.rst),
sections "Channels and multiframes", "Counter blocks", "Tags", "Key
switchover", "Template update", "Pipeline and latency" and "Requests that
meet".

``make model`` runs them outside CI. For each run it generates C with rumur,
compiles it with ``cc -O2 -mcx16`` and runs the verifier with two threads and
a limit of 300 s. Idle fields (an empty queue entry, the data of a payload
beat, the key of a channel that is not keyed) are left undefined, which keeps
the state count down and makes any use of them an error. A run fails on a
failed assertion, a liveness property that does not hold, a cover that is
never reached, a read of an undefined field, a state with no successor, or
the time limit. Logs and traces are written to
``build/model/``.

Tag exchange model
------------------

``model/tag_exchange.m`` follows one channel through its whole life: enable
and disable, key switchover request, cancel and application, multiframe
starts and tag buffer swaps, and the path of its counter blocks through the IV
queue and the engine back to the tag port and the tag writer. A second channel
is present only as competition. Its counter blocks take places in the queue
and the engine, its tags occupy the tag port and the writer, and its
switchovers take the one pending slot. Its own tags are not checked, because
the logic of every channel is the same.

The beats of a multiframe are reduced to the two events that matter here, the
multiframe start (the SOF of frame 0 in S2) and the swap (beat 4 of the last
frame in S2). The engine takes counter blocks whenever it likes, keeps each
channel's order and returns a tag only after the multiframe that it covers has
passed its swap, with any latency. A tag that the model's engine may return
between the swap and the end of its multiframe lands in the same buffer as one
returned after the end, so the slice cannot tell them apart. The two words of
a tag are written in consecutive cycles, so at most one event of the channel
can fall between them.

The model checks the following.

- Data. The tag placed in multiframe *m + 2* is tag *m* or none. Under the
  specification's tag rule, a late tag may also be placed once, in the
  multiframe after one that placed none, as the late tag row of the tag table
  describes. A tag of an earlier run of the channel, or a tag whose two words
  come from two tags, is an error.
- Ownership. The tag writer writes only the arriving buffer, and the placer
  reads only the placing buffer.
- No counter block is sent twice under one key. Nonces are symbolic values,
  and every write of the nonce registers brings a new one. For each channel
  and association number the model keeps the nonce and the lowest counter not
  yet sent. A counter block below that counter is an error, as is a counter
  of all ones.
- The switchover is applied at most once per request, and a cancelled request
  has not been applied.
- Progress. From every state the tag port can be emptied, and a pending
  switchover can be applied. The second holds in the ``tag-progress`` run,
  in which software neither cancels nor replaces a request, so only the slice
  can clear it.

Sizes. The IV queue holds two counter blocks (four in the specification), and
the engine and the top's register slice together hold two. The counter runs
from 0 to 2, where 2 stands for all ones. Four nonce values are enough,
because at most four can be in use at once (the registers, the pending
request and one key for each association number).

Channel state pipeline model
----------------------------

``model/chan_pipeline.m`` is the S0 to S2 pipeline of two channels, cycle by
cycle, which is the smallest size at which beats of one channel meet in the
pipeline with beats of another between them. Each cycle takes a beat of
either channel (SOF or not) or no beat, and possibly the first word of a new
tag. It holds:

- the pipeline registers of S0, S1 and S2,
- the state memory as a 1R1W macro, read address at the end of S0, data
  registered at the end of S1, write at the end of S2, where a read of a word
  at the edge at which it is written returns the old word,
- the two forwarding registers of S2, which hold the words written by the two
  beats ahead,
- the per-channel flops: overhead beat position in S0, and enable, start
  request, running, buffer select and arrived in S2,
- the template commit and the counter read, which wait for a cycle in which
  no overhead beat uses the read ports, and the commit also for the target
  channel's position flop to show no overhead beat left,
- enable, disable, switchover application and the tag writer.

The model adds no stall or bypass beyond the specification's, so beats never
stall and only commits and counter reads wait. Frames have at least five
beats and *F* is 4. The counter is one bit wide, because the check is that every
beat sees the latest word, whatever its value.

An untimed reference keeps each channel's state word (frame, counter, primed)
as the specification defines it after every beat of that channel, in order.
The model checks the following.

- Every overhead beat of a running channel sees, in S2, exactly the reference
  word, that is the state after all earlier beats of its channel.
- Every overhead beat of one frame reads the same template.
- A counter read returns the reference word as it stands when the read takes
  the port. That word contains every beat that was in S0 three or more
  cycles before and none of the last two.
- The placer reads the placing buffer (the one selected before the beat's own
  swap), and the tag writer writes only the arriving buffer.
- Every commit and counter read completes once free cycles come.

Together the four request kinds exceed five minutes, so the pipeline runs
four times, each with the same logic and one kind of request.

=======================  ==================================================
run                      requests besides beats
=======================  ==================================================
``pipeline-state``       enable and disable
``pipeline-switchover``  switchover application, channels enabled
``pipeline-ports``       template commit and counter read, channels enabled
``pipeline-tags``        tag writer, channels enabled
=======================  ==================================================

Results
-------

The models pass with the rules proposed below. Every cover is reached in each
run (for example a forward from each of the two beats ahead, a swap, a second
tag word in the swap cycle, a commit waiting for overhead, a full IV queue, an
exhausted counter and a tag past its deadline).

=======================  ===========  ========  ==========
run                      states       time      result
=======================  ===========  ========  ==========
``tag-exchange``         1,676,296    47 s      pass
``tag-progress``         1,531,056    32 s      pass
``pipeline-state``       14,715,359   139 s     pass
``pipeline-switchover``  1,577,387    14 s      pass
``pipeline-ports``       898,575      25 s      pass
``pipeline-tags``        1,359,651    20 s      pass
=======================  ===========  ========  ==========

Times are with two threads. ``pipeline-state`` is the longest run and needs
about 1.2 GB. Each finding below is kept as a run that sets the rule as the
specification states it and must stop at the named assertion. These runs use
one thread, so that each trace is a shortest one.

Findings
--------

Findings 1 to 3, 5 and 6 are faults of the rules as the specification
states them. Findings 4 and 7 come from wording that allows a wrong reading,
and finding 8 is a choice that the RTL must make in one particular way. Each
trace below is a shortest one.

1. A tag of an earlier run is placed after a restart
   (``ce-tag-of-earlier-run``, "tag of an earlier run placed", 13 steps). A
   disable clears the start request and the keyed and exhausted flags, but
   not the arrived flag or the placing tag's valid bit, and the first swap
   after a start takes the arriving buffer when its flag is set. In the
   trace the channel is enabled and keyed and starts, so counter block 0
   goes out. It is disabled and enabled again without a switchover, and
   starts at the next SOF, not keyed. The engine now returns tag 0 of the
   first run, which is written with its flag set. The first swap makes it
   placing, and multiframe 1 carries it, although a channel that is not
   keyed must place 0x00.

2. Clearing the flags is not enough (``ce-old-tag-after-first-swap``, "tag
   of an earlier run placed", 15 steps). With the flags cleared at a disable
   and no tag taken at the first swap, the same tag 0 can still come back
   after the first swap of the new run. It is then written as the new run's
   tag 0 and placed in multiframe 2, and the real tag 0, if any, is dropped
   as a duplicate. An engine that meets every deadline allows this, because
   the old tag's deadline belongs to the old run's multiframes and the new
   run can start at the next SOF.

3. Two late tags in a row shift the tags for good
   (``ce-late-tags-in-a-row``, "late tag placed after a placed tag", 20
   steps). The late tag row says that one multiframe carries the late tag
   and the order is restored after it, because the next tag finds the flag
   set. That needs a next tag in time. In the trace tags 0 and 1 both arrive
   after their deadlines, and counter block 2 is dropped at a full queue.
   Multiframe 3 carries tag 0 as the row describes, and multiframe 4 carries
   tag 1 where 0x00 belongs, with nothing counted. With an engine that is
   always a little more than a multiframe late, every multiframe carries the
   previous multiframe's tag, and only the first swap counts a missing tag.

   Proposed rule for findings 1 to 3 (``TAG_RULE`` 2). For each channel the
   slice counts the counter blocks it has queued whose tags have not come
   back (owed), and the tags it must throw away (stale). A disable makes
   every owed tag stale, clears the arrived flag and the placing tag's valid
   bit, and abandons a tag write in progress for the channel. A swap that
   finds no tag while the previous multiframe's tag is still owed makes that
   tag stale. A tag that arrives while its channel has a stale tag is
   dropped and counted late. Then every multiframe carries exactly its own
   tag or 0x00, with any engine latency, and a tag that finds the arrived
   flag set can no longer happen (the model treats it as an error). The two
   counts must be as wide as the number of one channel's counter blocks that
   can be between the slice and the tag port, so the interface must bound
   the engine's share of that number. Without this rule the specification
   must state the engine's deadline as a requirement on the engine, require
   software to wait for a disabled channel's tags before enabling it again,
   and say that the order is restored only at the first tag in time.

4. Writing the enable bit again restarts the counter
   (``ce-enable-restarts-counter``, "counter block reused", 6 steps).
   "Enabling a channel requests a start" can be read as any write of the
   enable bit as 1, for example with a profile change. In the trace the
   channel is keyed and running and has sent counter block 0. A write of
   ``CHANNEL`` with the enable bit set requests a start, the next SOF
   restarts the state word at zero, and the keyed flag is still set, so
   counter 0 goes out again with the same nonce. Proposed rule: only a write
   that changes the enable bit from 0 to 1 requests a start, and only a
   change from 1 to 0 disables.

5. A disable that meets a switchover keeps the key
   (``ce-disable-meets-switchover``, "counter block reused", 8 steps). A
   switchover is pending for a running channel, and the disable is written
   in the cycle in which the multiframe-start SOF in S2 applies it. Counter
   0 is sent with the new nonce in that cycle. If the application's setting
   of the keyed flag wins over the disable's clearing, the channel stays
   keyed, and when it is enabled again its start sends counter 0 with the
   same nonce. Proposed rule: a disable clears the keyed flag even when a
   switchover is applied in the same cycle.

6. A request that meets the application reuses the nonce
   (``ce-request-meets-application``, "counter block reused", 8 steps). The
   nonce registers ignore writes while a switchover is pending, so a request
   written in the cycle in which the slice applies the pending one carries
   the nonce just applied, and the specification makes it pending ("both
   pending and applied read 1"). In the trace a request is applied at the
   channel's start. In the same cycle software, which still sees it pending,
   writes a request that redirects it to the other channel, and then one
   back to the same channel and association number. That one is applied at
   the next multiframe start, and counter 0 goes out twice with one nonce.
   Software cannot avoid this, because it read pending. Proposed rule: the
   top takes a request only if the nonce registers have been written since
   the last application. A request that meets an application, or finds the
   registers used, is not taken, and ``KS_CONTROL`` reads pending 0 and
   applied 1.

7. The swapping beat must read the old placing buffer
   (``ce-tag-select-after-swap``, "placer reads the arriving buffer", 23
   cycles). S2 swaps the buffers and forms the tag read address from the
   updated state. If beat 4 of the last frame uses the select from after its
   own swap, it reads the buffer that was arriving until that edge, which
   the tag writer may be writing. Beat 4 carries tag bytes when the tag mask
   covers nominal position 126 or 127 and the offset is 1 or 2. In the trace
   one channel with frames of five beats reaches beat 4 of frame 3. Proposed
   rule: the tag read of the swapping beat uses the select from before the
   swap, and the swap takes effect for the next beat.

8. Forwarding must follow the writes, not the channel
   (``ce-forward-from-payload-beat``, "state word differs from the
   reference", 12 cycles). Payload beats read no memory. If S2 forwards from
   the beats ahead by channel alone, a payload beat ahead passes on a word
   it never read. In the trace channel 1 sends SOF and beats 1 to 4, channel
   0 sends two beats, and channel 1 sends one payload beat and then its next
   SOF, which takes the payload beat's word. The forwarding registers must
   hold only beats that wrote the state memory, as the specification's
   wording ("the writes of the two beats ahead") says.

Decisions where the specification is silent
--------------------------------------------

- A tag may arrive at any time after the swap of the multiframe that it
  covers. The slice treats all such times alike.
- The tag writer chooses the buffer at the first word. It writes the second
  word there only if that buffer is still arriving. After a swap it drops the
  second word and counts the tag late, so a buffer has one writer.
- Enable, disable and the switchover take effect at the edge at which they
  are written. The beat in S2 in that cycle still uses the old flags.
- A tag for a channel that is not running is written like any other. With
  the proposed rule it is a stale tag and is dropped.
- The counter stays at all ones once it gets there, and the exhausted flag
  stops the counter blocks (specification, "Counter blocks").
- The engine's key is selected by channel and association number, so the
  same nonce and counter on another channel or association is no reuse.
- Software writes a fresh nonce whenever it writes the nonce registers. The
  hardware cannot check this.
- ``ks_valid`` is low for at least one cycle after ``ks_done``, so the slice
  sees a new rise for a request that is pending again. A request that
  replaces a pending one drops ``ks_valid`` for one cycle and raises it with
  the new ``ks_chan``, ``ks_assoc`` and ``ks_nonce`` (interface, "Slice
  ports").
- The position flop resets to "no overhead beat left", so a commit after a
  reset does not wait for a frame. The model updates it as each beat enters
  S0, which gives the commit gate the same result as an update at the end of
  S0.
- A counter read shows exactly the beats that were in S0 three or more cycles
  before the cycle in which the read takes the read port, and never the last
  two. The specification leaves the last two free, which is also correct.

What the models leave out
-------------------------

The tag exchange model has one channel with full checks. The IV queue holds
two entries instead of four, and the engine two. Frames, profiles, offsets,
templates and the tag bytes themselves are not modelled. The status counters
are not checked, and neither are the core and register-port resets. A core
reset clears the flags like a disable, but whether the engine keeps tags
across it is not stated, so the proposed owed count has the same open point.

The pipeline model has *F* fixed at 4, so a change of ``MF_CONFIG`` is not
covered. We assume that both the swap and the wrap use "frame *F* - 1 or
more". The nonce memory is left out. It is written only by a switchover
application. An application at a multiframe start passes its nonce straight
to that multiframe's counter block, and the channel reads its nonce again
only a multiframe later. An application on a disabled channel comes at least
one register transfer before the enable that lets the channel start. The keyed and exhausted flags and the counter
blocks are left to the tag exchange model, because they are flops of S2 with
no memory path. Justification, masks, S3 and later stages are not modelled.
Each pipeline run covers one kind of request, so two kinds of request never
meet in one run (enable with a commit, for example).

Test cases for the bench
------------------------

Each finding becomes a bench test. The expected results are those of the
proposed rules. *F* is 4 unless stated.

.. list-table::
   :header-rows: 1
   :widths: 4 48 48

   * - case
     - stimulus
     - expected
   * - 1
     - Key channel 5 and run it for one multiframe. Hold its tag 0 in the engine. Disable and enable channel 5, let it start, and release the old tag 0 during the second run's multiframe 0. Run this once without a switchover at the restart and once with a new one applied at the start.
     - No tag of the first run is placed, and the old tag counts late. Without the switchover every tag byte of the second run is 0x00. With it, multiframes 0 and 1 carry 0x00 and multiframe 2 carries the second run's tag 0.
   * - 2
     - As case 1, but apply a new switchover at the restart, and release the old tag 0 after the second run's first swap and before the new tag 0.
     - Multiframe 2 carries the second run's tag 0, the old tag counts late, and nothing counts duplicate.
   * - 3
     - Delay tags 0 and 1 of a channel each until just after its deadline (the swaps of multiframes 1 and 2), and hold ``iv_ready`` low so that counter block 2 is dropped.
     - Multiframes 2 to 4 carry 0x00, tags 0 and 1 count late, and each swap without a tag counts missing. A second variant with an engine latency of a little over one multiframe gives 0x00 in every multiframe.
   * - 4
     - Keyed channel running. Write ``CHANNEL`` with enable 1 and a new profile in the middle of a multiframe.
     - No restart. The frame and counter carry on (``COUNTER_HI``, ``COUNTER_LO``), the profile changes at the next SOF, and no counter block repeats.
   * - 5
     - Switchover pending for a running channel. Write the disable so that it reaches the slice in the cycle in which the multiframe-start SOF is in S2 (sweep the SOF over the cycles around the write's arrival, one run per offset). Then enable the channel without a new switchover.
     - ``CHANNEL`` shows not keyed and no counter block is sent after the enable. No (nonce, counter) pair repeats in any run.
   * - 6
     - Request a switchover for channel 3, and write a second request for channel 3 with the same association number in the cycle in which the first is applied (sweep as in case 5).
     - The second request is not taken (``KS_CONTROL`` reads pending 0 and applied 1). No counter block repeats.
   * - 7
     - Profile with tag mask bits 124 to 127 and justification code 2 on every SOF, so that tag bytes 14 and 15 fall on positions 128 and 129. The engine returns every tag early in the next multiframe.
     - Beat 4 of frame 3, lanes 0 and 1, carries bytes 14 and 15 of tag *m* - 2 in every multiframe *m*, never those of tag *m* - 1.
   * - 8
     - Channel A sends frames of six beats (SOF, four overhead beats, one payload beat) with two beats of channel B between A's beat 4 and its payload beat, and A's next SOF directly after the payload beat. A second variant sends A's frames of five beats back to back.
     - Frame and multiframe advance by one at every SOF. Each multiframe start sends one counter block, with counters 0, 1, 2 and so on, and the tag fragments follow the frame index.
