BCHD interface specification
============================

BCHD decodes the read path of a four-channel NAND controller. Each codeword arrives on the ingress as 133 words of
32 bits with a 12-bit sector tag, is decoded by one of four engines, and leaves on the egress as 128 corrected data
words, in arrival order, with its tag, error count and flags. The behaviour at the ports of the block (``bchd``) and
of the partition (``bchd_engine``) is given here in enough detail that either can be verified from it alone. The BCHD
design plan explains how the design meets it.

Code
----

The code is binary BCH over GF(2^13) with t = 12, shortened to 4,252 positions: 4,096 data bits followed by 156
parity bits.

=======================  ===========================================================================
Item                     Value
=======================  ===========================================================================
Field                    GF(2^13), primitive polynomial p(x) = x^13 + x^4 + x^3 + x + 1, alpha a root
Generator                g(x), the product of the minimal polynomials of alpha^1, alpha^3 ... alpha^23,
                         degree 156
Encoding                 systematic, c(x) = x^156 d(x) + (x^156 d(x) mod g(x))
Shortened-code offset    3,939: positions 4,252 to 8,190 of the length-8,191 code are absent (zero)
Stream order             stream bit k (0 to 4,251) is the coefficient of x^(4251-k)
Word order               word w, bit b (31 is the most significant) carries stream bit 32w + 31 - b
Data words               words 0 to 127, with sector byte j in word j/4, bits 31-8(j mod 4) down to 24-8(j mod 4)
Parity words             words 128 to 132, with x^27 to x^0 in bits 31:4 of word 132
Pad                      bits 3:0 of word 132 are sent as zero and ignored by the decoder
=======================  ===========================================================================

Decoding outcome
~~~~~~~~~~~~~~~~

The outcome of a sector depends only on the received word, not on which path decodes it. The syndromes are
S_j = r(alpha^j) for j = 1 to 24. If all are zero the sector is clean. Otherwise the minimal error locator
Lambda(x) of degree L is found from S_1 to S_24. If L is at most 12 and Lambda has exactly L roots alpha^-i with
i in 0 to 4,251, the bits at those positions are flipped and the error count is L. In every other case the sector is
uncorrectable, which includes a locator whose roots lie beyond the shortened code. Errors in parity positions count
and are corrected in the decoder's view, although parity bits are not delivered.

An uncorrectable sector is delivered with ``out_uncorrectable`` set and an error count of 15. Its data words are
unspecified, because the full path corrects words as it reads them out and learns that the sector is uncorrectable
only after the last position, by which time some bits may already have been flipped. A consumer must not use them.

Paths
~~~~~

The path decides only latency and rate. A clean sector takes the bypass. A sector goes to the solver when S_1 is not
zero and the closed-form locator of degree 1 (when S_3 = S_1^3) or 2 (Lambda_1 = S_1, Lambda_2 = (S_3 + S_1^3)/S_1)
satisfies Newton's identities for all of S_1 to S_24. Every other sector takes the full path of inversionless
Berlekamp-Massey and the Chien search. The reference model (``model/bch.py``) implements the outcome and the path
choice and writes the bench vectors into ``tests/cases/``. The record layout is given at the head of
``model/make_cases.py``. Some vectors carry non-zero pad bits, which the decoder must ignore.

Block ports
-----------

All ports are synchronous to ``clk`` except the AXI4-Lite ports and ``irq``, which are synchronous to ``axi_clk``,
and the two resets. ``axi_clk`` is ``clk`` divided by two outside the block, with its rising edge on every other
rising edge of ``clk``.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

=================  =====  ==================================================================================
Port               Dir    Description
=================  =====  ==================================================================================
``clk``            in     core clock, 115 MHz (8.695 ns)
``rst_n``          in     core reset, active low, asynchronous at the pin
``axi_clk``        in     AXI4-Lite clock, 57.5 MHz, synchronous to ``clk``
``axi_rst_n``      in     AXI4-Lite reset, active low, asynchronous at the pin
``scan_en``        in     scan shift enable, 0 in functional mode
``test_mode``      in     test mode, 0 in functional mode
``scan_in[9:0]``   in     scan chain inputs: [2e+1:2e] engine e, [8] top ``clk`` chain, [9] top ``axi_clk`` chain
``scan_out[9:0]``  out    scan chain outputs, numbered as ``scan_in``
=================  =====  ==================================================================================

Ingress
~~~~~~~

=================  =====  ==================================================================================
Port               Dir    Description
=================  =====  ==================================================================================
``in_valid``       in     a word is offered
``in_ready``       out    the word is accepted when ``in_valid`` and ``in_ready`` are both high at an edge
``in_data[31:0]``  in     codeword word
``in_tag[11:0]``   in     sector tag, sampled with the first word of a frame and held constant over the frame
``in_last``        in     last word of the frame
=================  =====  ==================================================================================

A frame is the sequence of accepted words up to and including one with ``in_last`` set. The first word accepted
after a reset or after a word with ``in_last`` starts a frame. A frame of exactly 133 words is a codeword. A frame of
any other length still yields exactly one sector, which is reported uncorrectable. A short frame is padded with zero
words to 133, and a long frame is cut after word 132, with its remaining words accepted and dropped up to
``in_last``. While a short frame is padded, ``in_ready`` is low for one cycle per pad word.

``in_ready`` is low while the core domain is in reset, and at the first word of a frame while no engine offers a free
slot or 16 sectors are in flight. Otherwise words are accepted at one per cycle, with no pause between frames, since
the 133-cycle rate leaves none. A sector is in flight from the acceptance of its first word until its last word is
accepted on the egress, and its reorder slot can take a new first word at most four cycles after that.

Egress
~~~~~~

=========================  =====  ==========================================================================
Port                       Dir    Description
=========================  =====  ==========================================================================
``out_valid``              out    a word is offered
``out_ready``              in     the word is taken when ``out_valid`` and ``out_ready`` are both high at an edge
``out_data[31:0]``         out    corrected data word
``out_tag[11:0]``          out    the sector's tag
``out_first``              out    word 0 of a sector
``out_last``               out    word 127 of a sector
``out_uncorrectable``      out    the sector could not be corrected, or its frame was not 133 words
``out_refresh``            out    the error count reached the refresh threshold
``out_error_count[3:0]``   out    corrected bit errors, 0 to 12, or 15 for an uncorrectable sector
=========================  =====  ==========================================================================

Sectors leave in the order of their first ingress words, each as 128 words in index order. ``out_tag``,
``out_uncorrectable``, ``out_refresh`` and ``out_error_count`` are constant over the 128 words. While ``out_valid``
is high and ``out_ready`` low, every ``out_`` output holds its value. ``out_valid`` never falls without a transfer,
except in a core reset.

``out_refresh`` is set when the refresh threshold is not zero and the error count (15 for an uncorrectable sector) is
at least the threshold. The threshold is read when the sector's status is written into the ring (see Status order
below). This one value decides both ``out_refresh`` and ``IRQ_STATUS`` bit 1, and a change of
``REFRESH_THRESHOLD``, or a reset of the ``axi_clk`` domain, applies to sectors whose status is written after it.

A buffer manager must discard any unfinished sector when it sees ``out_first``, which is the only sign at the egress
of a core reset in mid-sector. The remaining words of the unfinished sector never come, and the next sector starts
with ``out_first``.

AXI4-Lite
~~~~~~~~~

The slave has the usual AXI4-Lite ports, each prefixed ``s_axi_``, and the interrupt output ``irq``.

=========================  =====  ==========================================================================
Port                       Dir    Description
=========================  =====  ==========================================================================
``s_axi_awvalid``          in     write address valid
``s_axi_awready``          out    write address ready
``s_axi_awaddr[7:0]``      in     write address
``s_axi_awprot[2:0]``      in     ignored
``s_axi_wvalid``           in     write data valid
``s_axi_wready``           out    write data ready
``s_axi_wdata[31:0]``      in     write data
``s_axi_wstrb[3:0]``       in     write byte strobes
``s_axi_bvalid``           out    write response valid
``s_axi_bready``           in     write response ready
``s_axi_bresp[1:0]``       out    write response
``s_axi_arvalid``          in     read address valid
``s_axi_arready``          out    read address ready
``s_axi_araddr[7:0]``      in     read address
``s_axi_arprot[2:0]``      in     ignored
``s_axi_rvalid``           out    read data valid
``s_axi_rready``           in     read data ready
``s_axi_rdata[31:0]``      out    read data
``s_axi_rresp[1:0]``       out    read response
``irq``                    out    high while any enabled status bit is set
=========================  =====  ==========================================================================

Every output comes straight from an ``axi_clk`` register, except ``bresp`` and ``rresp``, which are tied to OKAY.
``irq`` is loaded at every ``axi_clk`` edge from ``IRQ_STATUS`` and ``IRQ_ENABLE`` as they are at that edge.

The ready outputs are registered, so a transfer is accepted one cycle after the slave first sees it. A write needs
``awvalid`` and ``wvalid`` together, and the master may raise them in either order. At an ``axi_clk`` edge at which
the slave is open (see Resets below), sees ``awvalid`` and ``wvalid`` both high, has ``awready`` low and has no write
response waiting, it raises ``awready`` and ``wready`` together for the next cycle. The write is accepted at the end
of that cycle, and ``bvalid`` is high from there until the response is taken. A read works the same way with
``arvalid``, ``arready`` and ``rvalid``, and ``rdata`` holds the value the register had at the acceptance edge. A
response is waiting at an edge when its valid is high and its ready is low there. A response taken at an edge
therefore lets the next transfer of its channel be seen at the same edge. Each ready is high for exactly one cycle
per transfer, and at most one write and one read are accepted every two cycles. Writes and reads are independent of
each other.

For example, if ``arvalid`` rises after ``axi_clk`` edge 0 and ``rready`` is held high, the read is seen at edge 1,
``arready`` is high from edge 1 to edge 2, the read is accepted at edge 2, ``rvalid`` is high from edge 2 to edge 3
and the response is taken at edge 3. A second read already waiting is seen at edge 3 and accepted at edge 4.

Addresses are byte addresses, and bits 1:0 are ignored. A write takes effect only in the bytes whose ``wstrb`` bit is
set. Reads of unmapped addresses return zero, and writes to them or to read-only registers have no effect.

A ready output is high only in a cycle that starts at an open edge, and no part of such a cycle lies in a reset of
either domain. A response already waiting when a reset of the core domain alone begins is still delivered. A transfer
accepted at the edge at which the ``axi_clk`` domain enters reset gets no response and has no effect. Every other
accepted transfer gets its response, also over a core reset.

Registers
~~~~~~~~~

==========  =======================  ======  ==========  ================================================================
Offset      Name                     Access  Reset       Contents
==========  =======================  ======  ==========  ================================================================
0x00        ``ID``                   RO      0x42434844  identification, "BCHD" in ASCII
0x04        ``REFRESH_THRESHOLD``    RW      8           [3:0] refresh threshold, where 0 disables ``out_refresh``
0x08        ``IRQ_ENABLE``           RW      0           [2:0] enables of the status bits below
0x0C        ``IRQ_STATUS``           W1C     0           [0] uncorrectable sector, [1] refresh sector, [2] malformed frame
0x10+16e    ``SECTORS_e``            RO      0           sectors decoded by engine e (e = 0 to 3), 32 bits, wrapping
0x14+16e    ``CORRECTED_e``          RO      0           bit errors corrected by engine e, 32 bits, wrapping
0x18+16e    ``UNCORRECTABLE_e``      RO      0           uncorrectable sectors of engine e, 32 bits, wrapping
==========  =======================  ======  ==========  ================================================================

Bits outside the fields read as zero, and writes to them are ignored.

``REFRESH_THRESHOLD`` and ``IRQ_ENABLE`` belong to the ``axi_clk`` domain and take their reset values in a reset of
that domain. ``IRQ_STATUS`` and the counters belong to the core domain and are cleared only by a core reset.

The counters of engine e and status bits 0 and 1 are updated when the engine's status record for a sector is written
into the ring, at least four cycles after its ``stat_`` transfer. ``SECTORS_e`` counts every record, ``CORRECTED_e``
adds the error count of a correctable sector and ``UNCORRECTABLE_e`` counts uncorrectable ones. Bit 0 is set by an
uncorrectable record and bit 1 by a record whose ``out_refresh`` will be set. For a frame whose length is not 133
words, bit 2 is set at the core clock edge after the one that accepts the frame's word with ``in_last``. A malformed
frame sets bit 0 as well, when its record arrives.

Writing 1 to a bit of ``IRQ_STATUS`` clears it. The clear reaches the core domain as a pulse of exactly one core
cycle. The bit is cleared at the first core clock edge after the write is accepted, so a later read returns it cleared
unless it was set again. When a bit is set and cleared in the same core cycle, the set wins. A clear has no effect
while the ``axi_clk`` domain is in reset, and a reset of that domain never clears a status bit.

Conflicts at shared resources
-----------------------------

========================================  ======================================================================
Requests that can meet                    Outcome
========================================  ======================================================================
Register read and write in one cycle,     The read returns the value from before the write.
same register
Set and clear of an ``IRQ_STATUS`` bit    The set wins, the bit stays 1.
in one core cycle
Counter update and read in one cycle      The read returns the value from before the update.
Ring write port: tag at dispatch and up   The tag write goes first. Status writes are served round-robin over
to four status records in one cycle       the engines, and a waiting engine holds ``stat_valid``.
Reorder bank write port: words of up to   Round-robin over the engines, and a waiting engine holds ``dec_valid``.
four engines for one bank                 The writes may come in any order, and every word is written once.
Engine buffer read port: Chien stream     The Chien-paced stream of the full path is served first, and the bypass
and bypass or solver stream               and solver stream takes the remaining cycles.
Egress reads of a slot and its refill     A slot is reused only after its last word has left the egress.
========================================  ======================================================================

Status order
~~~~~~~~~~~~

Data words and the status record of a sector reach the top by separate paths and in either order. A reorder slot is
complete from the clock edge at which the macros take the last of its 128 word writes and its status write. The
egress reads the ring entry of the head sector at a later edge, with no bypass of a write in progress, so a sector
never leaves with the status of an earlier sector. A status record is written to the ring entry of the sector in
flight whose reorder slot equals ``stat_slot``.

Resets
------

Each reset is asynchronous at its pin and is synchronized inside the block, in both assertion and release, to its own
clock by two flip-flops. A pulse takes effect only if a rising edge of its domain's clock samples the pin low. A
shorter pulse is ignored. Below, edge n after a pin change is the n-th rising edge of the named clock that follows the
change, for a change away from a clock edge. An event at edge n takes effect just after that edge, so edge n itself
still works normally.

The ``axi_clk`` domain enters reset at ``axi_clk`` edge 2 after ``axi_rst_n`` falls and leaves it at edge 2 after the
pin rises. The core reset runs through three more ``clk`` stages before it reaches any core register, so that the
AXI4-Lite side has closed at least one core cycle before the core enters reset, and then through two more stages to
the engines. The engines' ``rst_n`` falls with the top's core registers and rises two cycles after them. The core
domain counts as in reset from the fall of the top's core reset until the engines' ``rst_n`` has risen.

=======================================  ======================  ======================
Event, at ``clk`` edge                   after ``rst_n`` falls   after ``rst_n`` rises
=======================================  ======================  ======================
Synchronized core reset changes          2                       2
AXI4-Lite side closed (first, last)      3                       6
Top's core registers reset, released     5                       5
Engines' ``rst_n`` falls, rises          5                       7
=======================================  ======================  ======================

The AXI4-Lite slave is open at an ``axi_clk`` edge unless a domain closes it there. The core domain closes it at
every ``axi_clk`` edge from ``clk`` edge 3 after ``rst_n`` falls to ``clk`` edge 6 after ``rst_n`` rises, both
included, for any reset that the synchronizer sees, however short. The ``axi_clk`` domain closes it at every
``axi_clk`` edge from edge 2 after ``axi_rst_n`` falls to edge 2 after the pin rises, both included. When both resets
overlap, the slave is closed at every edge that either domain closes. Since a ready output rises only at an open
edge and a transfer is accepted one cycle later (see AXI4-Lite above), the following holds for both phases of ``clk``
against ``axi_clk``:

=================  ===============================================  ==============================================
Reset pin          Last possible acceptance                         First acceptance of a transfer already offered
=================  ===============================================  ==============================================
``rst_n``          ``clk`` edge 3 or 4 after the fall, whichever    ``clk`` edge 9 or 10 after the rise, whichever
                   is an ``axi_clk`` edge                           is an ``axi_clk`` edge
``axi_rst_n``      ``axi_clk`` edge 2 after the fall, with no       ``axi_clk`` edge 4 after the rise
                   response
=================  ===============================================  ==============================================

An access first offered in the ``axi_clk`` cycle that starts at the first open edge after a reset is seen at the end
of that cycle and accepted one cycle later, as at any other time. After a core reset that first open edge is ``clk``
edge 7 or 8 after the rise, whichever is an ``axi_clk`` edge, which is the edge at which the engines' ``rst_n`` rises
or the one after it. After an ``axi_clk`` reset it is ``axi_clk`` edge 3 after the rise. Both clocks must run while a
reset is asserted.

A reset of the core domain alone discards every sector in flight, clears the counters, ``IRQ_STATUS``, the sequence
number and the framing, and leaves the AXI4-Lite registers as they were. ``in_ready`` and ``out_valid`` are low while
the core domain is in reset. The first word accepted afterwards starts a frame. If the neighbour was in mid-frame, the
rest of that frame becomes a new frame with the same tag and yields one uncorrectable sector, unless the interrupted
frame was longer than 133 words and its rest happens to be exactly 133 words long. ``in_ready`` rises in the first
cycle after the core domain leaves reset, so a word offered then is accepted as word 0.

A reset of the ``axi_clk`` domain alone returns ``REFRESH_THRESHOLD`` and ``IRQ_ENABLE`` to their reset values, drops
any transfer in progress on the AXI4-Lite ports (see AXI4-Lite above), and leaves traffic, counters and
``IRQ_STATUS`` untouched. ``irq`` is low during it, since ``IRQ_ENABLE`` is zero.

Partition ports
---------------

``bchd_engine`` has one clock, ``clk``. Its ``rst_n`` is driven by a register of the top's reset pipeline, so it is
synchronous to ``clk`` at the engine's pin. Every port is on the engine's south edge.

=========================  =====  ==========================================================================
Port                       Dir    Description
=========================  =====  ==========================================================================
``clk``                    in     core clock
``rst_n``                  in     engine reset, active low
``scan_en``                in     as at the top
``test_mode``              in     as at the top
``scan_in[1:0]``           in     scan chain inputs
``scan_out[1:0]``          out    scan chain outputs
``cw_valid``               in     a codeword word is sent
``cw_data[31:0]``          in     codeword word
``cw_last``                in     word 132
``cw_malformed``           in     high with ``cw_last`` when the frame was not 133 words
``cw_slot[3:0]``           in     reorder slot of the codeword, constant over its 133 words
``cw_free``                out    the engine accepts a whole codeword
``cw_slots_free[2:0]``     out    free codeword buffer slots, 0 to 7
``cw_full_queued[1:0]``    out    full-path sectors held beyond the syndrome stage, 0 to 3
``dec_valid``              out    a corrected word is offered
``dec_ready``              in     the word is taken when both are high at an edge
``dec_data[31:0]``         out    corrected data word
``dec_slot[3:0]``          out    the word's reorder slot
``dec_index[6:0]``         out    the word's index in its sector, 0 to 127
``stat_valid``             out    a sector status record is offered
``stat_ready``             in     the record is taken when both are high at an edge
``stat_slot[3:0]``         out    the record's reorder slot
``stat_uncorrectable``     out    the sector is uncorrectable
``stat_error_count[3:0]``  out    corrected bit errors, 0 to 12, or 15 when uncorrectable
=========================  =====  ==========================================================================

The distributor starts each codeword on one of the engines that offer ``cw_free``: the one with the fewest
``cw_full_queued``, then the most ``cw_slots_free``, and among equals the first in a rotation that starts after the
engine picked last. After a core reset the rotation starts at engine 0.

The ``cw_`` interface has no ready. The top starts a codeword on an engine only in a cycle in which it samples that
engine's ``cw_free`` high, and then sends all 133 words of it, in order, with ``cw_valid`` high. Gaps between words
are allowed, and no other codeword is sent to the engine in between. ``cw_free`` is a register output. It is high
only while the engine has a free buffer slot, its syndrome stage is empty, its pipeline included, and no codeword is
being received. It is low from the first rising edge of ``clk`` that samples ``rst_n`` low until ``rst_n`` is
sampled high. It falls at the latest in the second cycle after the engine samples word 0. Because codewords are 133
words long, the top needs no other interlock. After a core reset the top may start a codeword on an engine that has
had none since the reset without sampling ``cw_free``. Its first word then reaches the engine no earlier than the
fourth rising edge after ``rst_n`` rises, and ``cw_free`` must be high by then.

``cw_data``, ``cw_last`` and ``cw_slot`` are ignored while ``cw_valid`` is low, and ``cw_malformed`` is ignored unless
``cw_valid`` and ``cw_last`` are both high.

``cw_slots_free`` and ``cw_full_queued`` are register outputs that the distributor uses only to choose among engines
that offer ``cw_free``, so their exact timing does not affect correctness. A sector is counted as using a slot from
at most 3 cycles after its word 0 until at most 4 cycles after its last ``dec_`` or ``stat_`` transfer, and as queued
on the full path from at most 40 cycles after its last word, or after BM releases the full-path sector ahead of it if
that is later, until its Chien search ends. An empty engine shows 7 free slots.

Each sector yields 128 ``dec_`` words, in index order, and one ``stat_`` record. ``dec_valid`` and ``stat_valid``
never wait for their ready, so a consumer may raise a ready only while it sees the valid. While ``dec_valid`` or
``stat_valid`` is high and the matching ready is low, the interface holds its outputs. Words of different sectors may
interleave, and the record may come before, among or after the sector's words. The paths run at once. For example, a
clean or solver sector whose last word arrives while a full-path sector is in the Chien search, with the engine's
output otherwise free, leaves before that full-path sector's last word. A malformed codeword is always reported
uncorrectable with an error count of 15.

No ``dec_`` or ``stat_`` transfer takes place while the core domain is in reset, since the engines' ``rst_n`` is low
over the whole of it. A reset of the engine discards every sector it holds. ``dec_valid`` and ``stat_valid`` are
low from the first rising edge that samples ``rst_n`` low until ``rst_n`` is sampled high.

Buffer depth
~~~~~~~~~~~~

An engine never holds more than four codewords at once, although its buffer has seven slots, so traffic at the
block's pins never allocates slots 4 to 6. The buffer monitor, which the project's own build of the top testbench
binds into every engine, fails any run in which an engine allocates one of them.

The bound follows from three properties of the block:

* An engine takes a codeword only while its syndrome stage is empty. A clean or malformed result leaves that stage at
  the zero test, and a full-path result only when BM is idle. BM holds a finished locator until the Chien search is
  free, so a full-path result waits in the syndrome stage for longer than one BM pass (184 cycles) only while the
  engine holds three more full-path codewords, in BM, in the locator register and in the Chien search.
* At most 16 sectors are in flight, and a sector counts until its last word leaves the egress.
* The distributor prefers the engine with the least full-path work. Among engines with equal work it prefers the one
  that holds the fewest codewords.

For one engine to take a fifth codeword, the other three must refuse work or lose the choice while it holds four. An
engine refuses work for longer than one BM pass only with four full-path codewords in it, and three such engines hold
12 of the 16 sectors in flight, which leaves four for the fourth engine. A solver-path result waits only until the
solver's previous sector has been read out, which the stream serves in turn with the clean queue. To lose the choice,
the other engines need more full-path work queued than the fourth engine. Full-path sectors arrive at most one per
frame (133 cycles) and a Chien pass takes about 532 cycles, so the four Chien searches end about one frame apart,
and no engine stays ahead of all three others for longer than about a frame. In that time it takes one or two clean
sectors, which drain in about 171 cycles each, since a running Chien search takes one cycle in four of the ``dec_``
port.

In a long run of full-path sectors every engine holds three or four codewords, with one at a time waiting for BM, and
the 16-sector limit holds the ingress before a second engine can refuse work. Clean sectors sent after such a run, or
after three full-path sectors on an idle block, with or without the egress held off, fill one engine to four
codewords at most. This is an argument and a set of simulated cases rather than a formal proof. Its second half
rests on a timing estimate: counting alone does not rule out one engine with two full-path sectors and three clean
ones while the others each hold three full-path sectors (14 in flight), and a drain slower than 171 cycles a sector,
for example from the crossbar's bank conflicts with other engines, is not covered by the argument.

Latency and rate
----------------

Clean-sector latency is measured at the engine's pins with the engine otherwise idle and ``dec_ready`` high. If the
edge that samples the last ``cw_`` word (``cw_valid`` and ``cw_last``) is edge 0, and the first ``dec_`` word of that
sector is taken at edge n, the latency is n cycles. It must be at most 8.

A rate is the ingress interval per sector over a window that starts after the pipeline has filled, with ``in_valid``
and ``out_ready`` held high, measured as the cycles between the first words of the first and last sectors of the
window divided by the number of sectors between them. Every cycle with ``in_ready`` low counts. The workload run has
half of its sectors on the full path, including a run of 32 full-path sectors followed by 32 clean ones, and must
reach at most 133 cycles per sector. The 133-cycle rate holds while no run of full-path sectors is longer than about
1,770, the length at which an all-full-path stream is expected to first hold the ingress (BCHD design plan, Chien
width and rates). A longer run is held to the all-full-path rate. With every sector on the full path the rate times
P/8 must be at most 150 cycles, where P is the Chien width in bits per cycle (``CHIEN_BITS``, 8). The egress interval
is reported as well but not held to a target, since it depends on where the window ends.
