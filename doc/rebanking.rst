Rebanking onto 512x32 macros
============================

Every buffer of BCHD that held a 1024x32 two-port SRAM now holds a pair of 512x32 two-port macros
(RM_IHPSG13_2P_512x32_c2_bm_bist). The memory release of the kit withdraws the larger macro
(RM_IHPSG13_2P_1024x32_c2_bm_bist), which the earlier architecture used once in each engine as the codeword buffer
and twice at the top as the reorder buffer. Each pair has the same capacity, the same one-cycle read and the same
port use as the macro it replaces: port A writes and port B reads. Nothing else in the kit changes, and the ring keeps
its 256x32 macro. The block now has 13 macros, 8 in the engines and 5 at the top.

Engine buffer
-------------

The engine's seven slots of 128 words keep their addresses. Slots 0 to 3 lie in bank 0 and slots 4 to 6 in bank 1,
so the bank is slot bit 2 and the row is the low two slot bits followed by the word index. The last quarter of bank 1
is unused, as the upper eighth of the old macro was.

Each bank has its own read port, and the read arbitration of each bank serves the Chien-paced stream first. Every
stream captures its word in a register beside the banks, behind a single 2:1 bank select. A 512x32 read takes 6.56 to
6.70 ns from clock to data out at the slow corner, so the select and its wire have to fit in the 1.3 ns or so that the
derate, the uncertainty and the register's setup leave of the 8.695 ns period. The bank is known when the read is
issued, so the select costs no cycle. The banks stand face to face at the engine's north edge, bank 0 with its pins
down and bank 1 mirrored with its pins up, and the logic at their ports is fenced into the band between them. The
capture registers then sit at the banks' pins.

The engine bench uses both banks. Engine run ``test=bank1`` holds all seven slots at once, reads bank 1 from the
Chien search and from the bypass and solver stream in the same cycles, and resets the engine while bank 1 holds
sectors, and ``test=backpressure``, ``test=mixed``, ``test=parity`` and ``test=reset`` reach bank 1 as well. At the
top an engine holds at most four codewords (the interface specification's buffer depth), so there bank 1 is never
used and its three slots are headroom for an engine used on its own.

In the sign-off runs of release 1.0 (r10), of the signed-off build (r11) and of release 1.1 (r12) the engine's worst
setup slack at the slow corner is +0.189 ns, at a clock gate's enable. In release 1.2 (r14), with the spare cells in,
it is +0.348 ns at the same kind of endpoint (the Chien search's clock gate). In r10 the bank read paths, from the clock of a
bank to a capture register, have +0.618 ns (bank 0) and +0.592 ns (bank 1). These two figures come from OpenSTA on the
sign-off run's database and extracted parasitics with the functional constraints, since the command reports only the
worst path of each group.

Clean-sector latency
--------------------

The bound of 8 cycles from the last codeword word at the engine's pins to the first corrected word was set for one
macro. It still holds, because word 0 of a sector is copied into an output staging register from the input register
as it arrives. Neither a macro read nor the bank select is then on the clean path, and words 1 to 127 follow from the
banks. The engine bench measures 6 cycles (engine run ``test=latency``).

Reorder buffer
--------------

The 16 reorder slots of 128 words are spread over four 512x32 banks instead of two 1024x32 macros. Slot r lies in
bank r mod 4 at row r div 4, so consecutive sectors land in different banks. The crossbar arbitrates the write port
of each bank on its own, round-robin over the engines. The egress reads one bank at a time and captures the read port
of every bank in a register before a 4:1 select.

Checks
------

The kit set-up script (``flow/kit/setup_platform.sh``) builds the run-time platform with the 512x32 and 256x32
macros only, and stops when a build asks for the withdrawn one. ``make kit-test`` asks for it and passes only when
the set-up stops for that reason and writes no platform.

``scripts/check_withdrawn.sh`` searches files for the withdrawn macro's name and fails if any of them holds it. The
make rules run it on every synthesized netlist, on the database of every stage of both levels as it is written, on
the LEF and Liberty views and the GDS of both levels, and on every file that ``make handoff`` collects. The build
stops there, and a netlist, database, view or GDS that names the macro is deleted. ``make check-withdrawn-final``
runs it once more on the final netlists, databases and GDS of both levels and on the engine's views, as part of
``make signoff``.

In r11, in release 1.1 (r12) and in release 1.2 (r14) every final netlist, database, view and GDS of both levels
was clean, as were the 32 files that ``make handoff`` collected, and ``make kit-test`` passed in CI.
