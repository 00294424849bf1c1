Rebanking onto 512x32 macros
============================

The memory release of the kit withdraws the two-port 1024x32 SRAM (RM_IHPSG13_2P_1024x32_c2_bm_bist). The earlier
architecture used one per engine as the codeword buffer and two at the top as the reorder buffer. Every such buffer is
now a pair of two-port 512x32 macros (RM_IHPSG13_2P_512x32_c2_bm_bist) with the same capacity, the same one-cycle
read and the same port use: port A writes and port B reads. Nothing else in the kit changes, and the ring keeps its
256x32 macro.

Engine buffer
-------------

The engine's seven slots of 128 words stay where they were in the address space. Slots 0 to 3 lie in bank 0 and
slots 4 to 6 in bank 1, so the bank is slot bit 2 and the row address is the low two slot bits and the word index.
The last quarter of bank 1 is unused, as the upper eighth of the old macro was.

Each bank has its own read port, and the engine's read arbitration serves the Chien-paced stream first in each bank.
Each stream captures its word in a register beside the banks, behind a single 2:1 bank select. A 512x32 read takes
6.56 to 6.70 ns at the slow corner, so the select has to fit in the remaining 1.3 ns of the period.

The clean-sector latency of at most 8 cycles was set for one macro. It still holds because word 0 of a sector is
copied into an output staging register from the input register as it arrives, so the bank select is not on the
clean path. The engine bench measures 6 cycles.

The two banks stand face to face at the engine's north edge, bank 0 with its pins down and bank 1 mirrored with its
pins up, so that both ports of both banks meet in one band between them.

Reorder buffer
--------------

The 16 reorder slots of 128 words are spread over four 512x32 banks instead of two 1024x32 macros: slot r lies in bank
r mod 4 at row r div 4. Consecutive sectors therefore land in different banks, and the crossbar arbitrates each bank's
write port separately, round-robin over the engines. The egress reads one bank at a time and captures every bank's
read port in a register before a 4:1 select.

Checks
------

The kit set-up script (``flow/kit/setup_platform.sh``) builds the run-time platform with the 512x32 and 256x32 macros
and refuses the withdrawn one, which ``make kit-test`` shows. Every synthesized netlist, stage database and engine
abstract is searched for the withdrawn macro's name by ``scripts/check_withdrawn.sh``, and a build stops if it is
found.
