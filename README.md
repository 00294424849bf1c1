# BCHD

BCHD is the read-path ECC decoder of a four-channel NAND controller: binary BCH over GF(2^13) with 12-bit correction
on 512-byte sectors, built as four identical decoder engines (`bchd_engine`, hardened once and placed four times)
behind a distributor, with a reorder buffer that releases sectors in arrival order. It runs at 115 MHz on IHP SG13G2
with 13 two-port SRAM macros. Clean sectors take a zero-syndrome bypass, one or two errors a closed-form solver, and
the rest inversionless Berlekamp-Massey and an 8-bit-a-cycle Chien search with in-line correction.

![Engine after routing, with the band between its banks fenced (run r08)](runs/img/r08_engine_final.png)

The design is not signed off. Both levels are rebuilt from a clean checkout to GDS by `make signoff`, and the
sign-off command runs in full at both levels; what it still fails is listed in `signoff/pending` with its figure,
and in the list below.

## Targets and results

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Clean-sector latency at the engine's pins | at most 8 cycles | 6 cycles | engine bench `test=latency`, r08 |
| Mixed rate, half the sectors on the full path | at most 133 cycles a sector | 133.000 | top bench `test=workload`, r08 |
| Full-path rate x P/8 | at most 150 cycles a sector | 133.000 (P = 8) | top bench `test=full_path`, r08 |
| Setup slack at sign-off, slow corner | 0 ns | engine +0.231 ns; top met inside, -0.087 ns at three AXI4-Lite ready outputs | r08 (`88223f7`) |
| Hold slack at sign-off, every corner | 0 ns | engine +0.045 ns; top +0.046 ns (slow), -0.032 ns (fast) | r08 (`88223f7`) |
| Flat setup and hold, slow and fast | 0 ns | setup -0.087 ns (AXI4-Lite outputs), hold -0.032 ns (fast) | `make check-flat`, r08 (`88223f7`) |
| Engine utilization | 52% | 52.3% with scan flops | `check-final-engine`, r08 |
| Engine cells | estimate 17,500, limit 35,000 | 15,812 synthesized | r08 |
| Static IR drop, chip straps as sources | 1.5% a level, 3% a rail | engine 0.71% (VDD), top 0.16% (VSS), 0.87% together | `make check-ir`, r08 (`88223f7`) |
| Static IR drop, sign-off | 1.5% a level | pass at both levels | r08 (`88223f7`) |
| DRC, LVS | clean | clean at both levels (the top with the engines as checked blocks) | r08 |
| Power, top bench workload | not limited | engine 11.8 mW, block 63.4 mW | r08 (`88223f7`) |
| Scan shift through every chain | passes | passes on both final netlists | `make scan-sim`, r08 |
| Outline | 2.5:1, channels at most 40 um | top 3,992 x 1,595 um, engine 987 x 1,179 um, channels 11.5 um | r08, `check-final-*` |
| Coverage, lines and branches | 90% | engine 100% and 100%, top 99.8% and 98.6% | `make coverage`, `f772c45` |
| Mutants caught, top | 26 of 30 overall, 14 of 20 in control | 27 of 30, 18 of 20 | r08 (`88223f7`) |
| Mutants caught, engine | 26 of 30 overall, 14 of 20 in control | 27 of 30, 19 of 20 | r08 (`88223f7`) |
| Withdrawn 1024x32 macro | named nowhere, a build that asks for it fails | `make kit-test` passes, final files clean | CI, `check-withdrawn-final` |

## What is closed and what is open

Closed: the specification (`doc/`), the reference model and vectors, the ordering models, the full-size RTL at both
levels (frozen at `e56f65e`, with one later change whose reason is in the plan), both testbenches with the sign-off
command's coverage and mutant checks, the four-state reset check, constraints by mode, the kit set-up, and a physical
flow that takes both levels from synthesis to GDS: scan chains stitched by location with a shift simulation, clock
trees with the SRAMs and the engines hung at the registers' mean arrival and `axi_clk` balanced to `clk`, the banks'
port logic fenced into the band between them, routing with no overflow, antenna repair, fill without decap, an ECO
stage, and the engine's views for each corner written one session at a time. `make signoff` has run end to end from
clean checkouts (r07, r08), and `make handoff` has built the hand-off views of both levels (r07). At the engine the
sign-off command passes everything but two loads (that run also failed on pending rows and recorded figures, both
brought up to date since); at the top it passes DRC, LVS, routing, antennas, IR, power, clocks, crossings,
equivalence, gate simulation, coverage, the bench and mutants (r08).

Open, each with its figure in `signoff/pending` and its record:
- Two engine registers drive 316 fF and 306 fF against 300 fF on nets routed round bank 1 (r08).
- The top's timing repair after routing crashes the detailed router, and repair that keeps the routed wires stops on
  RSZ-0074, so the top's ECO repairs antennas only (r07). Its routed timing misses the AXI4-Lite ready outputs by
  0.087 ns and hold at the fast corner by 0.032 ns; three pins are just over the slew limit and five repair buffers
  over their load limit (r08). The top's `levels` check fails while the engine's run fails.
- The flow buffers the 41 unread AXI4-Lite inputs, and those buffers drive nothing (r08).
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
(`scan-sim`). Each own check has a `-selftest` target that shows it failing on a broken input. It takes about two and
a half hours at the default four threads and runs outside CI; in a clone with no lock beside it, the command's lock
check reads N/A. `make handoff` collects GDS, LEF, Liberty of three corners, netlists, SPEF of three corners and
the SDC of both levels under `build/handoff/`.

The stages of the physical flow are floorplan, scan, grid, place (with scan stitching), clock, repair, route, eco and
final, one database each under `build/<level>/`; a stage reruns when the content of its inputs changes.
