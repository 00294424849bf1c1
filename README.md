# BCHD

BCHD is the read-path ECC decoder of a four-channel NAND controller: binary BCH over GF(2^13) with 12-bit correction
on 512-byte sectors, built as four identical decoder engines (`bchd_engine`, hardened once and placed four times)
behind a distributor, with a reorder buffer that releases sectors in arrival order. It runs at 115 MHz on IHP SG13G2
with 13 two-port SRAM macros. Clean sectors take a zero-syndrome bypass, one or two errors a closed-form solver, and
the rest inversionless Berlekamp-Massey and an 8-bit-a-cycle Chien search with in-line correction.

![Top level after global placement (run r02)](runs/img/r02_top_place.png)

The design is not signed off. Both levels are placed; clock trees, routing, GDS and the sign-off command's full run
are the next work.

## Targets and results

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Clean-sector latency at the engine's pins | at most 8 cycles | 6 cycles | engine bench `test=latency`, `feb1be5` |
| Mixed rate, half the sectors on the full path | at most 133 cycles a sector | 133.000 | top bench `test=workload`, `feb1be5` |
| Full-path rate x P/8 | at most 150 cycles a sector | 133.000 (P = 8) | top bench `test=full_path`, `feb1be5` |
| Setup slack at placement, slow corner, OCV | no worse than -0.43 ns | engine +0.88 ns, top -0.04 ns | r02, `7b95f1a` |
| Engine utilization | 52% | 51.9% at placement | r02, `7b95f1a` |
| Engine cells | estimate 17,500, limit 35,000 | 25,639 logic cells | r01, `feb1be5` |
| Top's own cells | estimate 12,000, limit 24,000 | 7,811 logic cells | r01, `feb1be5` |
| Withdrawn 1024x32 macro | named nowhere, a build that asks for it fails | `make kit-test` passes | CI |
| Setup and hold at sign-off, both corners | 0 ns slack | not run | |
| Static IR drop | 1.5% a level, 3% a rail | not run | |
| DRC, LVS | clean | not run | |

## What is closed and what is open

Closed: the specification (`doc/`), the reference model and vectors, the ordering models, the full-size RTL at both
levels, both testbenches with coverage and mutants from the sign-off command, constraints by mode, the kit set-up,
and placement of both levels on their floorplans within 5% of the period.

Open: folding BM to bring the engine towards its estimate, clock trees, scan stitching, routing, GDS, timing views of
the engine, flat timing, IR drop and the full sign-off run. `signoff/pending` lists what the sign-off command still
fails.

## Tools

The project needs the installed sign-off command, `signoff`, which judges every level (`signoff/bchd.toml`,
`signoff/bchd_engine.toml`); only its SIGNOFF PASS counts as signed off. The build also uses yosys (with read_slang),
OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`, with OpenROAD's flow
scripts in `$FLOW_HOME` for the platform files. `make model` needs rumur (Debian package `rumur`) and runs outside CI.

## Test

    make test

This runs the model's self-checks, the kit test, the sign-off command's lock, design, bench and mutant checks at
both levels, the engine through global placement, the sign-off command's early checks of both levels, and the
floorplan check of the placed engine.
