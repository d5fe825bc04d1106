# Blustery-DET

Blustery-DET is the haze-adaptive defect threshold detector of a wafer-inspection ASIC. Sixteen
detector segments are sampled at 1 GS/s each. For every sample a lane subtracts the offset and the
stored haze of the current angular bin, and flags the sample when the residual exceeds k times
sigma, where sigma is the larger of the stored noise and a shot-noise floor. Samples away from any
crossing update the bin's haze and noise map once the bin closes. The flags are fused into defect
records, and records and the haze map leave on one 64-bit stream to the host.

The design is built in ASAP7 for 1.0 GHz at the slow corner as four copies of one hardened
partition, `collector` (four lanes and four map SRAMs each), and the top level `blustery_det`
(bin unit, fusion, record FIFO, haze buffer, stream and register port, three SRAMs).

![Collector after placement](runs/images/collector_place.png)

The specification (*Blustery-DET specification*), the ports and registers (*Blustery-DET
interface*) and the review findings with the tests that cover them (*Blustery-DET design review*)
are in `doc/`.

## Status

The design is **not signed off**. Each figure below comes from the run named beside it, whose
commit and record are in `runs/`. Both levels are synthesized at full size and placed on their
designed floorplans at 1.0 GHz, and both benches pass with coverage and mutants. The collector's
clock tree is built and its first routing reached four violations before it stopped at fill (run
C5); a routed collector, the top's clock tree and routing, GDS, hand-off views, flat
timing, power and IR drop, DRC and LVS have not been run to completion, so no full `signoff run`
has been made at either level. The late change (tail threshold) has not been started. RTL is not
frozen yet.

Open points that the runs found are listed in the review table (R19 to R24) and in
`signoff/pending`. The collector came out at 57,009 cells against the planned 24,000, so its
outline is 191.6 x 124 um and the die 805.2 x 230.9 um, not the 145 um and 620 um first planned
(runs C1 and C2).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.0 GHz at SS, 0.63 V, 100 C | collector +37.4 ps after its clock tree (hold +5.5 ps at FF); top +140.4 ps at placement (ideal clocks) | C4, T3 |
| Register port clock | 100 MHz, asynchronous | worst `clk_reg` path +4,673 ps; crossings bounded by `set_max_delay` | T3 |
| Scan shift | 100 MHz, `scan_en` = 1 | collector +3,364 ps; top chains over 7.3 ns | C3, T3 |
| Uncertainty | setup 30 ps, hold 10 ps | in both levels' SDC; early sign-off `sdc` passes | CI |
| Port budgets | samples 450 ps, position 400 ps, stream 500 ps, register port 5 ns | in the SDC through `at_mean_arrival`; early sign-off passes at both levels | CI |
| SLVT share | at most 28% of cells | collector 19.1%, top 18.4% after placement | C3, T3 |
| Partition utilization | 53% at the start | 52.98% at the floorplan (cells and SRAMs over the core) | C3 |
| Partition routing | M1 to M6 | set in the flow; not yet routed | ― |
| Top channels | plain channels at most 12 um | none over 12 um (top floorplan check) | T3 |
| PLL keep-out | W/5 x 2H/5, no cells or metal | 161.1 x 92.3 um, empty at placement (top floorplan check) | T3 |
| Top routing | signals to M7, power on M8 and M9 | set in the flow; not yet routed | ― |
| Static IR drop | 3% per rail (collector 1.0%, top 2.0%) | not measured | ― |
| Throughput | 16 GS/s (4 GS/s a collector) | 16.0 GS/s top bench, 4.0 GS/s collector bench, from the sample counters | benches |
| Flag latency | at most 6 cycles | 5 cycles, asserted in the collector bench | benches |
| Size | collector 24,000 cells, top 12,000 (limits 48,000 and 24,000) | collector 57,009 after synthesis, 55,320 placed; top 19,445 after synthesis, 20,824 placed | C2, C3, T3 |

## Tools

The project needs the machine's installed tools and nothing it downloads:

| Tool | Used for |
|---|---|
| `signoff` | the project's sign-off: benches, coverage, mutants, equivalence, timing, layout, DRC and LVS; only SIGNOFF PASS is signed off |
| OpenROAD-flow-scripts (`$FLOW_HOME`) with Yosys and `read_slang` | synthesis at the slow corner |
| OpenROAD | floorplan, power grid, placement, scan stitching, clock tree and routing stages in `flow/` |
| Verilator, Icarus Verilog | benches (run by `signoff`), lint |
| Python 3 | the reference model (`model/`) and the case generators |
| KLayout (`$PYTHON_EXE` has the module) | layout pictures |
| `jq`, GNU make, `time` | the Makefile; `.ci/run` installs them when missing |

## Building and testing

The test command, which CI runs through `.ci/run`:

    make test

It runs both benches with coverage and mutants (`signoff run ... --only lock,design,bench,coverage,mutants`),
synthesizes both levels, takes the collector through placement with its timing reports, runs
`signoff run --early` on the placed collector and on the top's synthesized netlist, and holds the
placed collector to the floorplan and scan targets (`scripts/check_floorplan`, which is also shown
to fail on a mirrored SRAM). `make signoff` runs the full sign-off of both levels. Every result is
written under `build/`, which is not committed; stages rerun when the content of their inputs
changes.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | self-checking benches of both levels |
| `model/` | bit-exact Python reference model and the generators of `tests/cases/` |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | ORFS synthesis settings and the project's Tcl stages for both levels |
| `signoff/` | sign-off configurations; the limits files are the specification's, unchanged |
| `doc/` | specification, interface, review table |
| `runs/` | table of runs, run records and layout pictures |
