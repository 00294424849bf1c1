# BCHD

BCHD is the read-path ECC decoder of a four-channel NAND controller: binary BCH over GF(2^13) with 12-bit correction
on 512-byte sectors, built as four identical decoder engines (`bchd_engine`, hardened once and placed four times)
behind a distributor, with a reorder buffer that releases sectors in arrival order. It runs at 115 MHz on IHP SG13G2
with 13 two-port SRAM macros. Clean sectors take a zero-syndrome bypass, one or two errors a closed-form solver, and
the rest inversionless Berlekamp-Massey and an 8-bit-a-cycle Chien search with in-line correction.

![Engine after routing (run r04)](runs/img/r04_engine_final.png)

The design is not signed off. Both levels are routed to GDS, and the sign-off command's full run has been made at
both levels; what it still fails is listed in `signoff/pending` with its figure, and in the list below.

## Targets and results

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Clean-sector latency at the engine's pins | at most 8 cycles | 6 cycles | engine bench `test=latency`, sign-off run r06 |
| Mixed rate, half the sectors on the full path | at most 133 cycles a sector | 133.000 | top bench `test=workload`, `e56f65e` |
| Full-path rate x P/8 | at most 150 cycles a sector | 133.000 (P = 8) | top bench `test=full_path`, `e56f65e` |
| Setup slack at sign-off, slow corner | 0 ns | engine -1.40 ns (one endpoint), top -0.048 ns at an AXI output | r06 |
| Hold slack at sign-off, every corner | 0 ns | engine +0.097 ns, top -0.16 ns | r06 |
| Flat setup and hold, slow and fast | 0 ns | setup -1.401 ns, hold -0.160 ns (func fast) | `make check-flat`, r06 |
| Engine utilization | 52% | 52.3% with scan flops, 56.3% placed | `check-final-engine`, r04 |
| Engine cells | estimate 17,500, limit 35,000 | 15,228 synthesized | r03, r06 |
| Static IR drop, chip straps as sources | 1.5% a level, 3% a rail | engine 0.80% (VSS), top 0.15%, 0.95% together | `make check-ir`, r06 |
| Static IR drop, sign-off | 5% | pass at both levels (fed over every strap) | r06 |
| DRC, LVS | clean | clean at both levels (the top with the engines as checked blocks) | r06 |
| Power, top bench workload | not limited | engine 11.6 mW, block 62.8 mW | r06 |
| Scan shift through every chain | passes | passes on both final netlists | `make scan-sim`, r06 |
| Outline | 2.5:1, channels at most 40 um | top 3,990 x 1,595 um, engine 985 x 1,176 um, channels 13 um | r03, `check-final-*` |
| Coverage, lines and branches | 90% | engine 100% and 100%, top 99.8% and 98.6% | `make coverage`, `f772c45` |
| Mutants caught, top | 26 of 30 overall, 14 of 20 in control | 27 of 30, 18 of 20 | `signoff --only mutants`, `3aab5b2` |
| Mutants caught, engine | 26 of 30 overall, 14 of 20 in control | 27 of 30, 19 of 20 | sign-off run r06 |
| Withdrawn 1024x32 macro | named nowhere, a build that asks for it fails | `make kit-test` passes, final files clean | CI, `check-withdrawn-final` |

## What is closed and what is open

Closed: the specification (`doc/`), the reference model and vectors, the ordering models, the full-size RTL at both
levels (frozen at `e56f65e`, see the plan), both testbenches with the sign-off command's coverage and mutant checks,
the four-state reset check, constraints by mode, the kit set-up, and a physical flow that takes both levels from
synthesis to GDS: scan chains stitched by location with a shift simulation that passes on both final netlists, clock
trees with the SRAMs and the engines hung at the registers' mean arrival and `axi_clk` balanced to `clk`, routing with
no overflow, antenna repair, fill without decap, an ECO stage, and the engine's views for each corner written one
session at a time. At the engine, the sign-off command passes DRC, LVS, routing, antennas, IR, power, crossings,
equivalence, gate simulation, coverage and mutants, and at the top DRC, LVS, routing, antennas, IR, power, clocks,
coverage, the bench and mutants (r06).

Open, each with its figure in `signoff/pending` and its record:
- The engine misses setup by 1.40 ns on one bank read path, routed around the other bank (r04); six bank inputs are
  slightly over their transition limit, and 66 ports have no buffer in this layout, which was placed before the flow
  buffered every port.
- The top's timing repair after routing crashed the detailed router, so the top's ECO repairs antennas only; its
  routed timing misses hold by 0.16 ns and the AXI4-Lite ready outputs by 0.048 ns, with transition and load misses
  on the unbuffered `test_mode` net and on long nets to the engines (r05).
- The top's gate simulation fails from random starts on an engine assertion that fires before the engine's reset
  arrives (r06). The top's `levels` check fails while the engine's run fails.
- The engine and top layouts of r04 and r05 were built stage by stage in the working tree. The rebuild from a clean
  checkout with `make signoff` (at `4d35aca`) finished the engine and its sign-off run and was in the top's ECO when
  these records were written (r06); `make handoff` has not been run.
- Five mutants at the top and four in the engine survive: one needs an engine to hold more than four sectors, which
  the top's pins cannot force (the engine bench does), one needs 2^18 corrected bits, and the others change only
  timing or are equivalent in practice.

## Tools

The project needs the installed sign-off command, `signoff`, which judges every level (`signoff/bchd.toml`,
`signoff/bchd_engine.toml`); only its SIGNOFF PASS counts as signed off. The build also uses yosys (with read_slang),
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`, with
OpenROAD's flow scripts in `$FLOW_HOME` for the platform files and the GDS merge. `make model` needs rumur (Debian
package `rumur`) and runs outside CI.

## Test

    make test

This runs the model's self-checks, the kit test, the sign-off command's lock, design, bench, mutant and coverage
checks at both levels, the four-state reset check in Icarus and its self-test, the engine through global placement,
the sign-off command's early checks of both levels, and the floorplan check of the placed engine.

## Sign-off and hand-off

    make signoff

This rebuilds both levels from a clean checkout to GDS (the engine first, then the top on the engine's views), runs
the sign-off command on each, and then the project's own checks: flat timing across the hierarchy in OpenSTA from the
sign-off runs' netlists and parasitics (`check-flat`), IR drop with sources only where the chip's TopMetal2 straps
cross the block's TopMetal1 straps (`check-ir`), the final floorplan (utilization, channels, pins, `check-final-*`),
the withdrawn-macro check on every final file, and a shift through every scan chain of the final netlists
(`scan-sim`). Each own check has a `-selftest` target that shows it failing on a broken input. It takes several hours
and runs outside CI. `make handoff` collects GDS, LEF, Liberty of three corners, netlists, SPEF of three corners and
the SDC of both levels under `build/handoff/`.

The stages of the physical flow are floorplan, scan, grid, place (with scan stitching), clock, repair, route, eco and
final, one database each under `build/<level>/`; a stage reruns when the content of its inputs changes.
