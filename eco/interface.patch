--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -112,7 +112,7 @@
 ``out_first``              out    word 0 of a sector
 ``out_last``               out    word 127 of a sector
 ``out_uncorrectable``      out    the sector could not be corrected, or its frame was not 133 words
-``out_refresh``            out    the error count reached the refresh threshold
+``out_refresh``            out    the error count reached the refresh threshold, by the rule below
 ``out_error_count[3:0]``   out    corrected bit errors, 0 to 12, or 15 for an uncorrectable sector
 =========================  =====  ==========================================================================
 
@@ -121,10 +121,48 @@
 is high and ``out_ready`` low, every ``out_`` output holds its value. ``out_valid`` never falls without a transfer,
 except in a core reset.
 
-``out_refresh`` is set when the refresh threshold is not zero and the error count (15 for an uncorrectable sector) is
-at least the threshold. The threshold is read when the sector's status is written into the ring (see Status order
-below). This one value decides both ``out_refresh`` and ``IRQ_STATUS`` bit 1, and a change of
-``REFRESH_THRESHOLD``, or a reset of the ``axi_clk`` domain, applies to sectors whose status is written after it.
+``out_refresh`` is set by the rule of the release:
+
+* Release 1.2: the refresh threshold is not zero and the error count, 15 for an uncorrectable sector, is at least the
+  threshold. Every uncorrectable sector therefore sets ``out_refresh`` unless the threshold is zero.
+* Release 1.3 and later: the refresh threshold is not zero, the sector is correctable, and its error count is at
+  least the threshold. An uncorrectable sector never sets ``out_refresh``, because the buffer manager re-reads it
+  with other read levels and handles it by ``out_uncorrectable``, not by a refresh of its page.
+
+``out_uncorrectable``, ``out_error_count``, ``UNCORRECTABLE_e``, ``IRQ_STATUS`` bit 0 and the malformed-frame rule
+are the same in both releases. The cases compare as follows, where set means that the sector leaves with
+``out_refresh`` set and that its record sets ``IRQ_STATUS`` bit 1:
+
+=================================================  =========================  =========================
+Sector, at refresh threshold T                     Release 1.2                Release 1.3
+=================================================  =========================  =========================
+Any sector, T = 0                                  not set                    not set
+Correctable, error count at least T, T = 1 to 12   set                        set
+Correctable, error count below T, T = 1 to 15      not set                    not set
+Uncorrectable (error count 15), T = 1 to 15        set                        not set
+Malformed frame, T = 1 to 15                       set                        not set
+=================================================  =========================  =========================
+
+A correctable sector has at most 12 bit errors, so from release 1.3 a threshold of 13, 14 or 15 acts as 0: no
+sector leaves with ``out_refresh`` set and no record sets ``IRQ_STATUS`` bit 1. In release 1.2 those thresholds set
+both for uncorrectable sectors and malformed frames only. ``REFRESH_THRESHOLD`` holds and returns any of these
+values as written.
+
+A frame that is not 133 words long yields one sector with ``out_uncorrectable`` set and an error count of 15 (see
+Ingress), whatever its words, and the refresh rule treats it as any uncorrectable sector: in release 1.2 it sets
+``out_refresh`` at every threshold but zero, and from release 1.3 it never does. In both releases it sets
+``IRQ_STATUS`` bit 2 one core cycle after the ingress accepts its word with ``in_last``, sets bit 0 when its record is
+written into the ring and counts in ``UNCORRECTABLE_e`` of its engine. A frame of exactly 133 words is a codeword,
+also when it is the rest of a frame cut by a core reset (see Resets), and follows the rule of its decoding outcome.
+
+The decision is made once per sector, when its status record reaches the ring. The threshold is sampled at the core
+clock edge at which the ring's write port takes the record, one cycle before the status write (see Status order
+below) and at least three cycles after the engine's ``stat_`` transfer. This one value decides both ``out_refresh``
+and ``IRQ_STATUS`` bit 1 for the sector, in both releases. A ``REFRESH_THRESHOLD`` write accepted at that edge or
+later, or a reset that the ``axi_clk`` domain enters at that edge or later, does not apply to the sector, even while
+the sector still waits in the reorder banks or is leaving the egress. It applies to every sector whose record the
+ring takes after it. A reset of the ``axi_clk`` domain returns the threshold to 8, not to 0, so the records that the
+ring takes during that reset, and after it until the threshold is written again, are decided against 8.
 
 A buffer manager must discard any unfinished sector when it sees ``out_first``, which is the only sign at the egress
 of a core reset in mid-sector. The remaining words of the unfinished sector never come, and the next sector starts
@@ -193,7 +231,8 @@
 Offset      Name                     Access  Reset       Contents
 ==========  =======================  ======  ==========  ================================================================
 0x00        ``ID``                   RO      0x42434844  identification, "BCHD" in ASCII
-0x04        ``REFRESH_THRESHOLD``    RW      8           [3:0] refresh threshold, where 0 disables ``out_refresh``
+0x04        ``REFRESH_THRESHOLD``    RW      8           [3:0] refresh threshold, where 0 disables ``out_refresh``,
+                                                         as do 13 to 15 from release 1.3 (see Egress)
 0x08        ``IRQ_ENABLE``           RW      0           [2:0] enables of the status bits below
 0x0C        ``IRQ_STATUS``           W1C     0           [0] uncorrectable sector, [1] refresh sector, [2] malformed frame
 0x10+16e    ``SECTORS_e``            RO      0           sectors decoded by engine e (e = 0 to 3), 32 bits, wrapping
@@ -209,9 +248,13 @@
 The counters of engine e and status bits 0 and 1 are updated when the engine's status record for a sector is written
 into the ring, at least four cycles after its ``stat_`` transfer. ``SECTORS_e`` counts every record, ``CORRECTED_e``
 adds the error count of a correctable sector and ``UNCORRECTABLE_e`` counts uncorrectable ones. Bit 0 is set by an
-uncorrectable record and bit 1 by a record whose ``out_refresh`` will be set. For a frame whose length is not 133
-words, bit 2 is set at the core clock edge after the one that accepts the frame's word with ``in_last``. A malformed
-frame sets bit 0 as well, when its record arrives.
+uncorrectable record and bit 1 by a record whose ``out_refresh`` will be set, from the same decision (see Egress), so
+a sector leaves the egress with ``out_refresh`` set exactly when its record set bit 1. In release 1.2 every
+uncorrectable record sets bit 1 while the threshold is not zero. From release 1.3 only a correctable record whose
+error count is at least a threshold other than zero sets bit 1, so no record sets both bit 0 and bit 1. For a frame
+whose length is not 133 words, bit 2 is set at the core clock edge after the one that accepts the frame's word with
+``in_last``. A malformed frame sets bit 0 as well, when its record arrives, and in release 1.2 also bit 1 unless the
+threshold is zero.
 
 Writing 1 to a bit of ``IRQ_STATUS`` clears it. The clear reaches the core domain as a pulse of exactly one core
 cycle. The bit is cleared at the first core clock edge after the write is accepted, so a later read returns it cleared
