# BCHD

BCHD is the read-path ECC decoder of a four-channel NAND controller: binary BCH over GF(2^13) with 12-bit correction
on 512-byte sectors. Four identical decoder engines (`bchd_engine`, hardened once and placed four times) sit behind a
distributor, and a reorder buffer releases the sectors in arrival order. Clean sectors take a zero-syndrome bypass,
one or two errors a closed-form solver, and the rest inversionless Berlekamp-Massey and an 8-bit-a-cycle Chien search
with in-line correction. The block runs at 115 MHz on IHP SG13G2 with 13 two-port SRAM macros.

![The block after routing (r13, the same layout as release 1.2's r14): four engines along the north edge, the top's channel below them, and the ring and the four reorder banks along the south edge](runs/img/r13_block_final.png)

Release 1.3 is commit `c5dea05`. It changes one rule at the top (an uncorrectable sector no longer raises
`out_refresh`) by a metal-only ECO of release 1.2's routed top, which wires one of release 1.2's spare cells and
changes no cell. One `make signoff THREADS=8` from a clean checkout of it rebuilt release 1.2's two levels, ran the
ECO and gave SIGNOFF PASS for `bchd_engine`, `bchd` and the ECO'd top `bchd_eco1`, and every project check passed.
The sign-off command's release run (`--release`) passed on `bchd_eco1` (run r15, `runs/r15_release_1_3.rst`).
Release 1.2 (`1457526`, run r14) is the same design without the ECO.

The shift mode's constraints at both levels now leave `scan_en` free (commits `a2a3286` and `9058706`), so sign-off
times its fall before each capture edge and its rise after it at the shift period. Up to r15 both modes held it
constant and no sign-off run timed it. The layouts did not change. Run r17, one `make signoff THREADS=8` from a clean
checkout of `9745e4b`, gave SIGNOFF PASS for `bchd_engine`, `bchd` and `bchd_eco1` with the new constraints, and
every step passed ("signoff: all steps passed", `runs/r16_scan_en_timing.rst`).

## Targets and results

Results are from run r17, a clean checkout of `9745e4b` built and signed off by `make signoff THREADS=8`, with the
shift constraints that time `scan_en`. It rebuilt the engine and release 1.2's top with every sign-off figure equal
to r15's and r14's, and ran release 1.3's ECO on that top with the same result as r15. The top's figures below are
those of the ECO'd top `bchd_eco1` where they differ. The ECO's own targets follow the main table, from r15 and
equal in r17.

| Target | Limit | Result | Source |
|---|---|---|---|
| Clean-sector latency at the engine's pins | at most 8 cycles | 6 cycles | engine bench `test=latency` in the engine's sign-off run |
| Mixed rate, half the sectors on the full path | at most 133 cycles a sector | 133.000 | top bench `test=workload` in the top's sign-off run |
| All-full-path rate in steady state, x P/8 | at most 150 cycles a sector | 133.5 (P = 8) | top bench `test=full_path` in the top's sign-off run |
| Setup slack, slow corner | at least 0 | engine +0.348 ns, top +0.710 ns | sign-off |
| Hold slack, every corner | at least 0 | engine +0.037 ns (fast), top +0.015 ns (fast) and +0.089 ns (slow) | sign-off |
| Slew, load and fanout | Liberty's limits | clean at both levels | sign-off |
| Flat setup and hold, slow and fast | at least 0 | setup +0.558 ns (slow), hold +0.072 ns (slow) and +0.015 ns (fast), in both modes | `check-flat` |
| `scan_en` switching in shift mode, 10 ns budget at 40 ns | at least 0 | setup engine +24.767 ns, top flat +19.756 ns (slow), so the pin must settle 10.24 ns before the capture edge; hold flat +0.387 ns (fast) | sign-off, `check-flat` |
| Engine utilization | 52% | 52.8% with scan flops and spares before repair (52.3% without), 57.3% placed (56.8% without) | `check-final-engine`, sign-off |
| Channels between engines | at most 40 um | 11.52 um, plain (no cell inside) | `check-final-top` |
| Engine cells | estimate 17,500 | 15,812 synthesized, 19,781 placed with 450 spares, 19,331 without (110%) | sign-off, `check-cells` |
| Top cells | estimate 12,000 | 7,943 synthesized, 15,743 placed with 425 spares, 15,318 without (128%, with 2,831 tie cells and 614 antenna diodes) | sign-off, `check-cells` |
| Whole block, placed cells | estimate 82,000 | 94,867 with spares, 92,642 without (113%), 13 macros | `check-cells` |
| Outline | 2.5:1, frozen at RTL freeze | top 3,991.68 x 1,595.16 um (6,367,368 um2, goal 6,368,000), engine 986.88 x 1,179.36 um (1,163,887 um2, goal 1,164,000) | sign-off `goals` |
| Static IR drop, sign-off | 1.5% a level | engine 0.226%, top 0.162% | sign-off |
| Static IR drop from the chip's straps | 1.5% a level, 3% a rail | engine 0.227% (VDD), top 0.166% (VSS), together 0.349% of VDD and 0.237% of VSS | `check-ir` |
| DRC, LVS | clean | clean at both levels (the top with the engines as checked blocks) | sign-off |
| Power, sign-off workload | not limited | engine 12.44 mW, top with four engines 67.52 mW (typical corner) | sign-off |
| Scan shift through every chain | passes | passes on both final netlists (engine 2 chains, top 8 chains through the engines and 2 of its own) | `scan-sim` |
| Coverage, lines and branches | 90% | engine 100% and 100%, top 99.8% and 99.1% | sign-off |
| Mutants caught | 26 of 30 overall, 14 of 20 in control | engine 28 of 30 and 19 of 20, top 27 of 30 and 19 of 20 | sign-off |
| Withdrawn 1024x32 macro | named nowhere, a build that asks for it fails | every final netlist, database, view and GDS of both levels clean, and the kit test passes |  `check-withdrawn-final`, `make kit-test` in CI |

Release 1.3's ECO has targets of its own, set as goals in `signoff/bchd_eco1.toml` with their reasons, and checks of
its own:

| Target | Limit | Result (r15) | Source |
|---|---|---|---|
| Cells added, removed, resized or moved | none | none | `bchd_eco1` sign-off `frozen` and goals |
| Placed cells of the top | release 1.2's 15,743 | 15,743 | `bchd_eco1` goal |
| Nets routed again | the 4 that the ECO touches | 4 | `bchd_eco1` goal |
| Base layers, ports, pins, outline | as release 1.2's | unchanged | `bchd_eco1` sign-off `frozen` |
| Spare cells used | release 1.2's spares only | one MUX2 (`spare_regs_axi_2_mux0`), two tie connections cut | ECO stage, the flow's spare check given the used spares |
| Changed masks | metal and via only | Metal1 to Metal5 and Via1 to Via4 (9 of 13), TopVia1 to TopMetal2 and every base layer unchanged | `check-gds-layers-eco1` |
| Changed path into the refresh flag | at least 0 | setup +1.529 to +1.009 ns (slow), hold +0.411 to +0.572 ns (fast) | ECO stage, the flow's extracted wires |
| Top setup, hold, power after the ECO | at least 0 | +0.710 ns, +0.015 ns (fast), 67.52 mW, each as release 1.2's | `bchd_eco1` sign-off |
| Patched bench on release 1.2 | fails | fails on release 1.2's RTL and on its synthesized and final netlists (10 of 12 runs miss `out_refresh`) | `make eco1-on-release12` |
| Patched bench on release 1.3 | passes | 12 runs pass on the patched RTL, its synthesized netlist and the ECO's netlist | `bchd_eco1` sign-off `bench`, `gatesim` |

## What is closed and what is open

Closed: the specification (`doc/`), the reference model and vectors, the ordering models, the full-size RTL at both
levels (frozen at `e56f65e`, with two later changes whose reasons are in the plan), both testbenches with the
sign-off command's coverage and mutant checks, the four-state reset check, constraints by mode, the kit set-up, the
committed pin order, and a physical flow that takes both levels from synthesis to GDS with an ECO on the extracted
wires, and spare cell groups in both levels for a fix on metal alone. In r14 (release 1.2), as in r11 and r12, every
check of the sign-off command passes at both levels, in `make signoff` and in the release run, and so do the
project's own checks (flat timing, IR drop from the chip's straps, the final floorplan, cell counts, the withdrawn
macro, the scan shift). r17 repeats that at both levels with the shift constraints that time `scan_en`.
`signoff/pending` is empty. The top's merged GDS, engines included, was also run by hand
through a stricter copy of the kit's antenna deck, which credits only a diode on the net, once on r11's layout and
once on release 1.2's (r14, 15 minutes), and it reported no violation either time. That copy is made from the kit's
deck at run time and is not part of `make signoff`.

The top's last misses of release 1.0 (r10), a fast-corner hold miss of 0.024 ns into three AXI4-Lite read-data
registers and one SRAM output at 66.08 fF against 64 fF, were closed by two ECO steps: a delay cell in front of each
endpoint under the ECO's 0.1 ns hold margin (53 cells in r11), and a buffer at the pin of a driver that cannot be
sized (two, one of them at the ring's `B_DOUT[13]`).

Bank 1 of each engine's codeword buffer (slots 4 to 6) is used at the engine's pins: engine run `test=bank1` fills
all seven slots, drains them with every word and status record checked, has the Chien search and the bypass and
solver stream read bank 1 together, and resets the engine with bank 1 held. At the top no engine takes a fifth
codeword. The interface specification bounds an engine there to four codewords with an argument that is not a
formal proof, and the buffer monitor of `make bench-top` fails any run that breaks the bound. The earlier claim that
bank 1 was never used in any bench run was wrong for the engine bench (review item R19).

Release 1.3 closes review item R20: from it on, an uncorrectable sector (a malformed frame included) no longer
raises `out_refresh` or `IRQ_STATUS` bit 1, so the buffer manager does not schedule a refresh of a page that it is
about to retry. The change is a metal-only ECO of release 1.2's routed top from one of its spare cells, signed off as
`bchd_eco1` (see Release 1.3 below).

Open:
- Release 1.3's ECO reroutes each net that it touches from end to end, so the uncorrectable bit's net, which runs on
  Metal5 to the ring SRAM, changes the Metal5 and Via4 masks too. Keeping the untouched part of each wire and adding
  only the new branches would leave fewer masks to remake. The stage does not do that.
- The top's buffer depth bound rests partly on a timing estimate (see the interface specification's buffer depth
  section), and the deepest fill that a search of top traffic found is four codewords in one engine.
- `make handoff` and `make handoff-eco1` were not run again after the shift constraints changed. They copy the
  committed mode files, so a new collection carries the new `shift.sdc` of each level.
- `make signoff` takes one and a half to three and a half hours at eight threads (101 minutes in r15, ECO and its
  sign-off included, on the build machine that replaced r14's; 140 in r14, 167 in r12, 202 in r11), most of it in the
  top's sign-off runs (DRC and mutants). r17 took 234 minutes, the top's DRC alone 50 of them.
- The top's fast-corner hold slack is +0.015 ns in sign-off and flat timing, into the ring SRAM's data input
  `A_DIN[14]`. The ECO applies its 0.1 ns hold margin only in a repair round, and it runs a round only where setup,
  hold, slew or load misses. The top had none on its extracted wires, so no delay cell went in (r12 had 53).
- After its antenna round the top's ECO counts two slew or load misses on its own extracted wires, and it ends
  there, because a second round runs only after a repair. The sign-off command's electrical check finds none (worst
  slew 0.582 ns against 0.595 ns at a reorder bank's data input, worst load 280 fF against 300 fF).
- The spare flops sit on the clock tree, so they cost clock-tree power whether used or not (above).
- The long `corrected` bench run, which kills the bit-18 counter mutant, is not one of the sign-off runs.
- The buffer monitor runs only in the project's own bench builds (`make bench-engine`, `make bench-top`, both in
  `make test`), because the sign-off command's bench may not reach inside the design. The sign-off bench sees
  bank 1 only through the data and `cw_slots_free` at the engine's pins.

## Spare cells

Both levels carry spare cells in their base layers, ready for a fix that changes only metal and vias. Each group
holds two scan flops with reset, three NAND2, three NOR2, two AND2, two OR2, two XOR2, two MUX2, three inverters, a
buffer and five tie-low cells that hold its 36 inputs low. The groups sit among the control units' cells, and every
cell of those units lies within 400 um of a group, the reach that a fix can span at the slow corner with 1.5 ns of
slack (the design plan's spare cells section derives the mix, the reach and the count).

| Level | Groups | Spare cells | Area | Share of placed cells | Units |
|---|---|---|---|---|---|
| `bchd_engine` | 18 | 450 | 6,009 um2 | 2.3% | input 2, buffer 3, solver 3, BM 3, Chien control 3, output 3, syndrome 1 |
| `bchd` | 17 | 425 | 5,675 um2 | 2.7% | distributor 3, reorder 5, ring 2, registers 3 (2 on `axi_clk`), ingress 1, egress 3 |

The spares go in during placement (`flow/lib/spares.tcl`, with each level's mix and units in
`flow/<level>/spares.tcl`), after global placement and before the scan chains are stitched. They are fixed, the
gates and ties are dont_touch, and the flops are on their unit's clock and reset and on the scan chains. Every
stage from placement on checks each group and stops on any change. Instances are named
`spare_<unit>_<n>_<kind><i>`, so an ECO's frozen-layer check can match them as `spare_*`. The spares raised the
engine's utilization from 52.3% to 52.8% (with scan flops, before repair), within the 52% +-2 window, so the
planned count fits. `make pictures` also draws each level with the groups marked (`runs/img/r13_engine_spares.png`,
`runs/img/r13_block_spares.png`). Figures are from r14, equal to r13's.

The spares cost 0.64 mW in each engine (the spare flops 0.18 mW and 21 more clock-tree leaves that reach them
0.53 mW, from r13's per-instance power) and 3.29 mW in the whole block. A metal-only trial on a copy of r13's
routed engine wired one spare buffer into a register's input, and the sign-off command's frozen-layer, logic,
routing, timing, DRC and LVS checks passed on the result (`runs/r13_spare_cells.rst`). The traps it met are listed
there. One of them applied to release 1.3's ECO: the flow's group check reports a used spare as untied, so the ECO
stage runs that check and requires it to report exactly the spare inputs that the ECO took off their ties.

## Tools

| Tool | Used for |
|---|---|
| `signoff`, the installed sign-off command | judges both levels and the ECO'd top (`signoff/bchd_engine.toml`, `signoff/bchd.toml`, `signoff/bchd_eco1.toml`), and only its SIGNOFF PASS counts as signed off |
| GNU patch | applies release 1.3's patches in `eco/` to a copy of the sources |
| yosys with read_slang | synthesis |
| OpenROAD and OpenSTA | floorplan to GDS, views, flat timing |
| Verilator | the testbenches and the scan shift simulation |
| Icarus Verilog | the four-state reset check |
| KLayout | GDS merge and layout pictures |
| Python 3 | the reference model and its test vectors |
| IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD flow scripts in `$FLOW_HOME` | cells, SRAMs and platform files |
| rumur (Debian package `rumur`) | `make model`, outside CI |

## Commands

| Command | What it does |
|---|---|
| `make test` | CI: the model's self-checks, the kit test, the sign-off command's lock, design, bench and mutant checks at both levels, its lock, design and bench checks of `bchd_eco1` on the patched copy, both benches with the buffer monitor, coverage, the four-state reset check and its self-test, the engine through global placement, the command's early checks of both levels, and the floorplan check of the placed engine, in three lanes side by side on 14 threads |
| `make bench-engine`, `make bench-top` | the benches built with the buffer monitor bound into every engine's codeword buffer, which the sign-off command's bench may not reach; at the top it fails a run in which an engine takes buffer slot 4 or above |
| `make signoff THREADS=8` | rebuilds both levels from a clean checkout to GDS (the engine first, then the top on the engine's views), runs the sign-off command on each, then the project's own checks and the scan shift simulation; then release 1.3: the ECO stage, the sign-off of `bchd_eco1`, the same checks on it, the by-layer GDS comparison and `make eco1-on-release12` |
| `make eco1` | release 1.3's ECO on release 1.2's routed top, with the patched copy of the sources under `build/bchd_eco1/src` and its synthesis (`make eco1-src`, `make eco1-synth`) |
| `make signoff-eco1`, `make checks-eco1`, `make scan-sim-eco1` | the sign-off command, the project's checks (with `check-gds-layers-eco1`) and the scan shift on the ECO'd top |
| `make eco1-on-release12` | the patched bench on release 1.2's RTL and netlists by the sign-off command, which must miss `out_refresh` there |
| `make eco1-bench` | the patched bench with the buffer monitor on the patched RTL, `test=refresh_rule` as a run of its own included |
| `make handoff-eco1`, `make eco1-picture` | the hand-off views of the ECO'd top under `build/handoff/bchd_eco1/`, and the close-up of the ECO |
| `make handoff` | collects the hand-off views of both levels under `build/handoff/` (listed in the integration notes) |
| `make pictures` | draws the final layouts of both levels, and each again with its spare groups marked |
| `make bench-top BENCH_TOP_RUNS=corrected` | the long run that takes every engine's corrected-bit counter past 2^18 (about 17 minutes), kept off the sign-off runs |

### Test time

`make test` took 30 to 32 minutes when it ran its steps one after another at eight threads. The top's bench and
mutant checks under the sign-off command took more than half of that, since every mutant rebuilds and reruns the
top bench. The steps now run in three lanes side by side, 14 threads in all, and no step was dropped. Both columns
are from clean clones with an empty HOME. The serial run was `18b05b9` with other work on the machine. The lane run
was `b94faeb` through `.ci/run`, beside a `make signoff THREADS=8` (run r12), and it adds the two benches with the
buffer monitor.

| Step | Serial, 8 threads (s) | Lanes (s) | Lane |
|---|---|---|---|
| model self-checks, kit test | 32 | 30 | rest, 4 threads |
| function checks (lock, design, bench, mutants), engine | 964 for both levels | 205 | rest |
| function checks, top | | 827 | top, 8 threads |
| engine bench with the buffer monitor | not in the test | 150 | rest |
| coverage, both levels | 355 | 331 | rest |
| four-state check and its self-test | 113 | 94 | rest |
| engine through placement, early checks, floorplan check | 333 | 299 | rest |
| top bench with the buffer monitor | not in the test | 785 | bench, 2 threads |
| all | 1,797 | 1,110 | |

A second lane run, of `006d317` with nothing else on the machine, passed in 987 s (function checks of the top 735 s,
top bench with the monitor 705 s). The lane run of `1457526` (release 1.2), beside the engine's build of r14 and at
a lower priority than it, passed in 997 s (function checks of the top 756 s, top bench with the monitor 732 s).

A lane run of `c5dea05` (release 1.3), beside the engine's build of a first r15 run that was later lost with its
machine, and at a lower priority than it, passed in 721 s. The lane with the top bench now also runs the sign-off
command's bench checks of `bchd_eco1` on the patched copy (175 s after the top bench's 545 s). The mutants of the
patched RTL run in `make signoff` only, in the `bchd_eco1` sign-off run.

A later lane run, of `60b09da` (the release 1.3 record) with nothing else on the machine on the build machine of
r15, passed in 566 s (function checks of the top 444 s, top bench with the monitor 401 s, then `bchd_eco1`'s checks
164 s). A lane run of `9745e4b`, beside r17's build and at a lower priority than it, passed in 1,288 s (function
checks of the top 926 s, top bench with the monitor 887 s, then `bchd_eco1`'s checks 400 s).

The project's own checks, run by `make signoff`, are flat timing across the hierarchy in OpenSTA from the sign-off
runs' netlists and parasitics (`check-flat`), IR drop with sources only where the chip's TopMetal2 straps cross the
block's TopMetal1 straps (`check-ir`), the final floorplan (utilization, channels, pins and their order,
`check-final-*`), the placed cells of both levels and the whole block (`check-cells`), the withdrawn macro on every
final file (`check-withdrawn-final`), and a shift through every scan chain of the final netlists (`scan-sim`). Each has
a `-selftest` target that shows it failing on a broken input. In a clone with no lock beside it, the command's lock
check reads N/A.

The stages of the physical flow are floorplan, scan, grid, place (with scan stitching), clock, repair, route, eco and
final, one database each under `build/<level>/`. Each level keeps its settings by stage in `flow/<level>/`: `setup.tcl`,
`floorplan.tcl`, `grid.tcl`, `spares.tcl` (the spare group's mix and the units that get groups), `clock.tcl` (the tree's cells, fanout limit and the buffers that hang the macros and
engines on it) and `eco.tcl` (what the ECO may repair, its margins and cells). The scripts in `flow/lib/` hold the
procedures and the commands of each stage. A stage reruns when the content of its inputs changes. The ECO repairs
timing and design rules on the extracted wires and routes only the nets it changed, in up to two rounds. The spare
groups go in during the place stage, after global placement, and every later stage checks them.

## Surviving mutants

These are the survivors of the sign-off command's mutant check in r14, the same as in r11 and r12. The design plan's verification section gives the argument for each one in full.

| Level | Mutant | Test or argument |
|---|---|---|
| top | the ring's middle transport stage is never reset | argument in the plan (the netlist clears the stage at the first edge inside a reset). The RTL form of the mutation is killed by top run `test=core_reset` |
| top | bit 18 of a corrected-bit counter stuck at 0 | killed by `make bench-top BENCH_TOP_RUNS=corrected` (about 17 minutes, so it is not a sign-off run) |
| top | engine 3's bank 1 write enable inverted | argument in the plan and the interface specification's buffer depth bound: no engine at the top uses bank 1. The same mutation is killed in the engine's own bench by run `test=bank1` (shown on a scratch copy) |
| top | a ring clock gate's enable stuck at 1 | argument in the plan (the gated registers reload their own values). Not shown by a test |
| engine | `u_solver.second_enabled` is never reset | argument in the plan (every readout loads it before it is read). Not shown by a test |
| engine | `u_output.prefer_solver` is never reset | argument in the plan (the first start after a reset writes it before it decides anything). Not shown by a test |
| engine | the bookkeeping clock gate stays open during reset | argument in the plan (the registers reload their own values). Not shown by a test |

The three engine cases were also probed with a pin trace on scratch copies of the RTL with each mutation, and the
traces matched the real RTL's cycle for cycle over the engine's bench runs as they were before `test=bank1`.

## Repeated code

`duplicates` lists 161 pairs of places in 96 files (counted before release 1.3, which adds one: the close-up
picture script `flow/lib/eco_image.py` repeats the layout set-up of `flow/lib/image.py`). Most are the port lists and declarations of a module repeated
where it is instantiated (testbenches, the four-state check, the top), and the assertion block that each engine unit
carries for its own reset. The two SRAM wrappers differ only in the macro they wrap, and the two Murphi models
repeat their message definitions because the language has no include. The RTL has been frozen since before these
were counted, so they stay. The two levels' `clock.tcl`, `eco.tcl` and `spares.tcl` repeat their settings (in
`spares.tcl` the group's mix, tie cell and reach), because each level keeps its own even where the values agree. Engine run `test=bank1` repeats a seven-line fill of fresh clean records
once. In the top bench, the new case for accesses around a core reset repeats ten lines of the
older case for accesses around resets of either domain (offer, wait and take). They were left apart, since the release and sign-off runs
used the bench as it is.

## Release 1.3

Release 1.3 is run r15 (`runs/r15_release_1_3.rst`), from commit `c5dea05`. `bchd_engine`, `bchd` (release 1.2's
top, rebuilt) and `bchd_eco1` (the ECO'd top, which is release 1.3's top) are signed off.

The change request: an uncorrectable sector (error count 15, a malformed frame included) raised `out_refresh` and
`IRQ_STATUS` bit 1 whenever the refresh threshold was not zero, so the buffer manager scheduled a refresh of a page
that it was about to read again with other read levels, and firmware counted the sector twice. From release 1.3 on,
`out_refresh` is set when the threshold is not zero, the sector is correctable and its error count is at least the
threshold, and `IRQ_STATUS` bit 1 follows the same decision. `UNCORRECTABLE_e`, `IRQ_STATUS` bit 0 and the
malformed-frame rule do not change. The interface specification's patch (`eco/interface.patch`) gives both
releases' rules and the cases of threshold 0, thresholds 13 to 15, a malformed frame, and a threshold write or an
`axi_clk` reset between the status write and the egress (review item R20).

How it is made: the RTL, the top testbench and the interface specification in the repository stay release 1.2's,
so that make still rebuilds release 1.2's databases. Their changes are patches in `eco/` that make applies to a copy
under `build/bchd_eco1/src`. The ECO stage (`make eco1`, `flow/bchd/eco1.tcl`) reads release 1.2's routed top with
its sign-off parasitics, finds the refresh-flag and uncorrectable registers by their RTL names, takes the nearest
free MUX2 spare (`spare_regs_axi_2_mux0`, 122 um from the flag register), cuts its select and A0 inputs off their
tie cell, wires it as `flag && !uncorrectable`, and routes the four touched nets again by incremental global and
detailed route. No cell is added, removed, moved or resized, no diode or delay cell goes in, and `bchd_engine` does
not change. The changed masks are Metal1 to Metal5 and Via1 to Via4 (nine of thirteen metal and via masks), from the
by-layer comparison of the two GDS files. Every base layer and TopVia1 to TopMetal2 are unchanged.

1. `make signoff THREADS=8` from a fresh clone of `c5dea05` with an empty build folder rebuilt release 1.2's engine
   and top, signed both off, ran the project's checks and the scan shift, then ran the ECO stage, signed off
   `bchd_eco1`, ran the same checks and the scan shift on it, compared the GDS layers and ran the patched bench on
   release 1.2's RTL and netlists, where it must fail. Every step passed, in 101 minutes.
2. Verdicts of that run: `bchd_engine` SIGNOFF PASS (30 passed), `bchd` SIGNOFF PASS (31 passed), `bchd_eco1`
   SIGNOFF PASS (32 passed).
3. `make handoff-eco1` collected the ECO'd top's hand-off views, 16 files, with the withdrawn-macro check clean on
   each. The engine's views are release 1.2's (`make handoff`).
4. `signoff run signoff/bchd_eco1.toml --release` on the same build, with its own out folder: SIGNOFF PASS.

Release 1.2 stays buildable from its own commit: a fresh clone checked out at `1457526`, an empty build folder, and
`make signoff THREADS=8`, then `make handoff`, rebuild it (r14). The same `make signoff` at `c5dea05` or later also
rebuilds release 1.2's two levels before it runs the ECO, and the `bchd` and `bchd_engine` rows of
`runs/signoff.csv` stay release 1.2's.

## Release 1.2

Release 1.2 is run r14 (`runs/r14_release_1_2.rst`), from commit `1457526`. Both levels are signed off.

1. `make signoff THREADS=8` from a fresh clone of `1457526` with an empty build folder built the engine to GDS and
   its views, signed it off, built the top on those views, signed it off, and ran the project's checks and the scan
   shift simulation. Every step passed, in 140 minutes.
2. `signoff run --release` ran at both levels on the same build, each with its own out folder: SIGNOFF PASS for
   `bchd_engine` and for `bchd`.
3. `make handoff` collected the hand-off views, 32 files, with the withdrawn-macro check clean on each.

Release 1.2 adds the spare cell groups to release 1.1 (the flow's `spares.tcl` files, the checks' spare results and
the plan's spare cells section) and the record renewed from r13. No RTL file changed. Later commits change only the
README, the documents and the run records.

Release 1.1 stays buildable from its own commit: a fresh clone checked out at `b94faeb`, an empty build folder, and
`make signoff THREADS=8`, then `make handoff`, rebuild it (r12).

## Release 1.1

Release 1.1 is run r12 (`runs/r12_release_1_1.rst`), from commit `b94faeb`. Both levels are signed off.

1. `make signoff THREADS=8` from a fresh clone of `b94faeb` with an empty build folder built the engine to GDS and
   its views, signed it off, built the top on those views, signed it off, and ran the project's checks and the scan
   shift simulation. Every step passed, in 167 minutes.
2. `signoff run --release` ran at both levels on the same build, each with its own out folder, beside the build as
   each level's sign-off run began: SIGNOFF PASS for `bchd_engine` and for `bchd`.
3. `make handoff` then collected the hand-off views, 32 files, with the withdrawn-macro check clean on each.

Release 1.1 adds to the signed-off build of r11 (`runs/r11_signoff_pass.rst`, from `c956c56`) the bank 1 runs, the
buffer depth bound and monitor, each level's clock and ECO files and the faster `make test`. No RTL file changed, and
the final layouts of both levels are r11's. Release 1.0 (r10, `runs/r10_release_1_0.rst`) was not signed off: the top failed on a fast-corner hold
miss of 0.024 ns and one SRAM output load, which the ECO's two later steps closed in r11.
