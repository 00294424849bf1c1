Ordering protocol models
========================

Four engines finish sectors in any order, and the top must still release them in arrival order, each with its own
tag and status. The words of a sector reach its reorder slot over the crossbar, its status reaches the sector ring
over a write port that it shares with the tag write at dispatch, and the egress reads both once the slot is complete.
We check this protocol with two Murphi models for rumur, kept in ``model/protocol/``. ``make model`` builds and runs
them, together with variants that must fail, and ends with an error if a real model fails or a variant passes. It is
run by hand and not in CI. It needs the ``rumur`` package and takes about five minutes on two threads.

Message model
-------------

``ordering_messages.m`` has one rule per message or step, with no clock. A step that a state does not expect (a
``dec_`` word for a slot that its engine does not own, a word out of index order, a status record for a slot that
already has one or belongs to another engine) stops the run. The actors are:

* the ingress neighbour, which can be in mid-frame, and the framing of the ingress (first word, last word, pad words
  of a short frame),
* the distributor, which takes the next sequence number and its slot, picks any engine that offers ``cw_free`` and
  requests the tag write,
* the engines, each with codeword buffers that are held from the first ``cw_`` word until the last ``dec_`` word is
  taken, a status record that is owed from the end of the codeword, and one ``stat_`` record held until the ring
  takes it,
* the ring write port, which serves a waiting tag write first and then the offered records round-robin,
* the reorder (word count and status flag of every slot, head pointer) and the egress with one prefetched and one
  current sector,
* the core reset, which clears every register of the core domain and every engine but leaves the neighbour in its
  frame and the ring contents as they were.

The tag write waits at most one cycle and a codeword takes 133, so the model lets no later word of a frame reach the
engine, and no further dispatch happen, while a tag write is still waiting.

Pipeline model
--------------

``ordering_pipeline.m`` is cycle by cycle. One rule is the core clock edge, and its inputs are a dispatch (to either
engine or none) and ``out_ready``. Between edges an engine may put a new word on ``dec_`` and a new record on
``stat_`` when the interface is free, and these hold until taken. Every decision at an edge reads the registers as
they were before it. The registers are:

===========================  ==========================================  ===========================================
Register                     Loaded at edge t                            Used at edge t+1
===========================  ==========================================  ===========================================
Tag request                  dispatch                                    ring write arbitration, before any record
Bank write (one per bank)    ``dec_`` transfer, round-robin per bank     macro write, word count of the slot + 1
Ring write                   tag request, else a ``stat_`` transfer      macro write, status flag of the slot set
                             (round-robin)
Macro output                 ring and bank read address sampled          captured by the read data register
Read data                    macro output                                moved to the egress queue
Egress queue (2 entries)     read data                                   ``out_`` transfer
Fetch                        release of the head                         read of the next word of that sector
===========================  ==========================================  ===========================================

A slot is complete when its word count is full and its status flag is set. At an edge where the head slot is
complete and the egress has room (the words in the macro output, read data and queue, less the one leaving, are fewer
than two), the egress samples word 0 and the ring entry of the head together and the head advances. The tag, status
and refresh bit go down the pipeline with every word of the sector, so the read of the next sector's ring entry
never changes the outputs of words still in the queue. In the model the ``out_`` transfer of the last word frees the
slot at that edge, and the distributor can fill it from the next cycle. In the block the egress registers the release
at the transfer edge, the head advances one cycle after it and the distributor sees the slot free two cycles after it.
The model leaves out those two register stages. Reusing a slot earlier only adds behaviour for the ordering checks,
but the model says nothing about when the ingress takes the next first word, which is at most four cycles after the
transfer (BCHD interface specification, Ingress). A read sampled at the edge that writes the same address of a
two-port macro returns undefined data, since the plan states no bypass.

Sizes and abstractions
----------------------

Both models are at the smallest size at which requests collide.

=================================  ======================  ============================
Item                               Message model           Pipeline model
=================================  ======================  ============================
Engines                            2                       2
Codeword buffers per engine        2                       1
Reorder slots, and ring entries    4                       4
Reorder banks                      (no write port)         2, slot r in bank r mod 2
``dec_`` words per sector          2                       2
Ingress words per codeword         2, frames of 1 or 2     (no ingress)
=================================  ======================  ============================

Tags and status values are not carried. Instead, every ring field records whether it was written by the sector that
owns the entry now, and every bank word whether it was written by its sector. This is the same as giving every sector
its own tag and status, so it is stronger than a model with 2-bit tags, where a stale value can match by chance.
The threshold is kept only as far as it matters: a rule marks a record in the ring write register whose threshold
changed after its ``stat_`` transfer, by a ``REFRESH_THRESHOLD`` write or by an AXI4-Lite reset.

Slot numbers and sequence numbers are used only for equality and increment, so both models turn every state so that
the oldest sector sits in slot 0 with sequence number 0 (banks turn with the slots). The buffers of an engine are
interchangeable and are kept sorted. Fields of free slots, buffers and registers are undefined.

Properties
----------

============  ================================================================================================
Property      Check
============  ================================================================================================
Ownership     A slot is held by at most one buffer, of its own engine. An owed or offered record belongs to an
              owned slot with no status yet. Egress registers hold only released slots. An unexpected ``dec_`` word,
              bank write or status record stops the run.
Data          At the first ``out_`` word of a sector, the tag and status read from the ring were written by that
              sector, not read at the edge that wrote the entry, and every word was written before it was read.
              In the pipeline model ``out_refresh`` must agree with the refresh decision that set ``IRQ_STATUS``
              bit 1 for the same record.
Order         Every sector leaves with the next sequence number in dispatch order.
Deadlock      From every state, once no further frame starts and no core reset comes, every sector in flight
              leaves (a rumur liveness property on a draining flag).
============  ================================================================================================

Results
-------

Run with rumur 2025.02.02, verifiers compiled with ``gcc -O2 -mcx16`` and run on two threads. A variant is the real
model with one constant changed.

===========================  ==================  ===========================  =========  =====
Run                          Constant            Stops on                     States     Time
===========================  ==================  ===========================  =========  =====
messages                                         (passes)                     518,944    26 s
messages-last-word           ``COMPLETION`` 1    status of an earlier sector  173        0 s
messages-record-offered      ``COMPLETION`` 2    status of an earlier sector  1,332      0 s
messages-tag-as-written      ``TAG_HELD`` false  sector without its own tag   11,608     0 s
messages-no-padding          ``PADDING`` false   deadlock (liveness)          518,944    28 s
pipeline                                         (passes)                     2,955,312  217 s
pipeline-last-word           ``COMPLETION`` 1    status of an earlier sector  3,420      0 s
pipeline-flag-at-transfer    ``STATUS_FLAG`` 1   ring read at the write edge  19,288     0 s
pipeline-threshold-at-write  ``THRESHOLD_AT`` 1  ``out_refresh`` differs      7,582      0 s
===========================  ==================  ===========================  =========  =====

The state counts of failing variants vary from run to run, since two threads search in a different order. Every
variant stops on the error that it is there to show:

* Last word alone. A sector's two words are written while its record is still owed. The slot counts as complete,
  the egress reads the ring and the sector leaves with the status left in the entry by an earlier sector.
* Record offered. The slot completes when its last word is written and its record is on ``stat_``. A dispatch on
  another engine has a tag write waiting, the port serves the tag first, and the egress reads the ring before the
  record is written. With four engines, the tag and four records can meet in one cycle and the last record waits four
  cycles.
* Flag at transfer. The status flag is set when the ring takes the record, one edge before the macro write. The
  egress releases the head in the next cycle and samples the ring entry at the edge that writes it.
* Threshold at write. A record is taken at edge t and sets ``IRQ_STATUS`` bit 1 from the threshold then. An AXI4-Lite
  write (or reset) changes the threshold before edge t+1, where the ring write samples it, and the sector leaves
  with ``out_refresh`` from the new value.
* Tag as written. A core reset comes after word 0 of a frame. The neighbour goes on with the frame, its next word is
  taken as word 0 of a new frame, and ``in_tag`` is sampled from a word on which the specification lets it be
  anything. The short frame is padded and leaves with a tag that no frame carried.
* No padding. A short frame reaches the engine without pad words, the engine waits for the rest of the codeword and
  the head never completes.

Left out
--------

The message model has no AXI4-Lite domain, because no message of the ordering protocol reads it, and the one value
that crosses (the refresh threshold) is in the pipeline model. It has no long frames, whose extra words are dropped at
the ingress without reaching an engine. It writes ``dec_`` words in one step, with no bank write port. It has no
syndrome stage or decoding paths, so an engine may send words and records of its sectors in any order, and it picks
any engine offering ``cw_free`` instead of the distributor's choice. The core reset is one step, and the two further
reset stages to the engines are left out. This holds because the top keeps ``dec_ready`` and ``stat_ready`` low while
it is in reset, so no transfer crosses in the cycles in which the engines still run.

The pipeline model has no ingress or framing, one codeword buffer per engine, and two reorder banks instead of four.
Its egress queue of two words leaves bubbles, so it says nothing about rate. Engines may answer from the cycle after
dispatch and dispatches may follow each other in consecutive cycles, which only adds behaviour compared with 133-word
codewords. The counters and ``IRQ_STATUS`` are not kept apart from the refresh decision.

In both models the ring has one entry per slot, while the real ring is addressed by the 8-bit sequence number. This is
the harder case, since an entry is reused as soon as its slot is. With two-word sectors, races that 128-word sectors
would hide are open. None of the failures above depends on that.

Decisions
---------

These are the choices that the models make and the specification has to state:

1. "Written" in the status order means the edge at which the macro takes the write. A completion flag is set at
   that edge at the earliest, and the ring read of the head is sampled at a later edge (flag at transfer).
2. The refresh threshold is sampled once per record, at the core clock edge at which the ring's write port takes
   the record, and the same value decides ``IRQ_STATUS`` bit 1 and the refresh bit written into the ring (threshold
   at write). In the model the write port takes the record at its ``stat_`` transfer. In the block that edge comes at
   least three cycles after the transfer, behind three transport stages that the model leaves out.
3. The neighbour holds ``in_tag`` over a whole frame, so the rest of a frame cut by a core reset leaves with that
   frame's tag (tag as written). As written, the specification ignores ``in_tag`` after the first word.
4. A status record names only its slot, but the ring is addressed by the sequence number. The record is written to
   the entry of the sequence number in flight whose low four bits equal ``stat_slot``, which is unique because at
   most 16 sectors are in flight. The models do not cover this mapping.
5. The slot of a sector is freed by the ``out_`` transfer of its last word. The model's distributor sees it free
   from the next cycle, and the block's two cycles after it (see Pipeline model).
6. The tag, status and refresh bit of a sector travel with its words through the egress stages.
7. The top holds ``dec_ready`` and ``stat_ready`` low while it is in reset, including the two cycles of a core reset
   in which the engines are not yet in reset.

Bench cases
-----------

The top-level testbench covers the counterexamples with these cases:

1. Status order under contention. Engines finish sectors in the same cycle while a dispatch writes its tag. From
   the pins at most three engines can be made to coincide, since path latencies are fixed and frames are at least
   133 cycles apart, so the bench uses three engines and the tag write; the model covers four.
   The head sector's last ``dec_`` word comes before its record, and its record is served last. Every sector has
   its own tag and error count, and each must leave with its own.
2. Record last. The egress is idle and waits on the head, whose ``stat_`` record is the last thing to arrive. The
   sector must leave with its own status and error count.
3. Threshold around the ring write. For a sector that the old and the new threshold decide differently, a
   ``REFRESH_THRESHOLD`` write, and in a second run an AXI4-Lite reset, takes effect at each of 15 consecutive cycles,
   a window around the edge at which the ring takes that sector's record. Both outcomes must occur in the window,
   and ``IRQ_STATUS`` bit 1 must be set exactly when that sector leaves with ``out_refresh`` set.
4. Core reset in mid-frame. The neighbour goes on with the frame and holds ``in_tag``. The rest of the frame leaves
   as one sector with that tag, ``out_uncorrectable`` set and an error count of 15, ``IRQ_STATUS`` bits 0 and 2 are
   set, and the sectors after it leave in order.
5. Short frame. A frame of fewer than 133 words among codewords must not stop any later sector from leaving.
