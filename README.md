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

![Routed collector (run R9)](runs/images/collector_final.png)

![Routed top of release 1.0 (run T13)](runs/images/top_final.png)

The specification (*Blustery-DET specification*), the ports and registers (*Blustery-DET
interface*) and the review findings with the tests that cover them (*Blustery-DET design review*)
are in `doc/`.

## Status

**The mended design is not signed off at every level.** The collector and the late change's
collector are signed off on it. The top, the late change's top and flat timing across both
levels are not: no build of the mended design has reached their sign-off yet (run R10, which
builds the mended design again from an empty build folder, had routed the top with 0
violations and was in the first round of its ECO loop when this state was committed). The last layout finished and signed off at every
level is that of release 1.0, commit d724574: from a fresh clone of it, `make -k -j3 signoff`
ran in one piece in 6 h 25 min and ended with exit status 0 (run R2).

Commits after release 1.0 mend four faults at its ports, in the RTL of both levels and in the
model: a register access in flight when `rst_n` falls was acknowledged during the reset and
lost, a ready flag set before a stop armed the next bin after the restart, a haze word could
wait while its 8-bit tag wrapped and join words of other closes in one packet, and map-window
reads of half 1 returned the SRAM's reserved byte. Each has a test that fails on the RTL of
release 1.0 and passes on the mended RTL (run R7). The clock tree stage and the top's ECO loop
balance every root of the top, copies of a root that the clock tree builder makes included.

A full `make -k -j3 signoff` of the mended design from an empty build folder takes about 11
hours on this machine, whose detailed routes run 1.8 to 2.2 times as long as R2's. No item is
pending: the project has no `signoff/pending` list.

Every ECO script and patch in the tree belongs to the mended design's `make signoff`, so none is
kept only for the layout of release 1.0.

- Collector: SIGNOFF PASS with `--record`, 28 passed (`lock` compared with the locked limits
  and passed; `record` not applicable): setup +20.594 ps at SS, hold +2.913 ps at FF,
  37.56 mW, 58,133 placed cells, static drop 0.72% (R9; R10 repeated every figure).
- Top: not signed off on the mended design (R10 in progress: routed, in its ECO loop).
- Flat timing across both levels: not run on the mended design.
- Late change (tail threshold), as an ECO on the collector with outline, pins, pin order and
  SRAM placement unchanged: collector ECO SIGNOFF PASS with `--record`, 28 passed (`record`
  not applicable), setup +14.879 ps at SS, hold +2.342 ps at FF, 61,099 placed cells,
  38.29 mW (R9); the late change's top has not been signed off on the mended design.
- Known limits of what was run, listed in the integration notes (section What has not been
  run): sign-off's DRC checks a fifth of the windows of a die, and R9 and R10 each ran one draw on the
  collector. The release bars (`signoff run --release`, run R3) and flat timing at TT (run R6) were
  run on release 1.0 only. The top's stale-head drop is not reached by any bench run.

### RTL freeze

The RTL is frozen at commit be77c47 (`rtl/`, `tb/`, `designs/`). A later RTL change needs a
reason from a report, a review or a failing test. These changes have been made since:

| Commit | Change | Reason |
|---|---|---|
| dfc2477 | The collector's two assertions are judged only once its reset has acted. | In run T5's gate-level runs of the top, every run on the synthesized netlist stopped at the first clock edge on the collector's request assertion, because a random or all-ones start holds `reset_n` high before the reset reaches the collector. |
| a5d40b3 | The assertions are armed only after `reset_n` has been low at 4 clock edges in a row. | In run T8's gate-level runs from seed 3, a one-cycle low on the collector's reset copy from a random start armed them while the request registers held random values. |
| 6575211 | The `clk` side of the register handshake clears its answer only after the port has seen the core reset. | The top bench's `reset_sweep` case: an access in flight when `rst_n` fell was acknowledged during the reset with data 0 (R7). |
| 231a962 | The top drops a haze queue head that its own close count leads by 128 or more. | The top bench's `haze` case: a packet written 230 closes after its close (R7). |
| 03b70fc | The ready flag is cleared while a lane is stopped, a head event expires 64 closes after its close, and half 1 reads its reserved byte as 0. | The collector bench's `engine` run and the top bench's `registers` case (R7). |

The first two changes add no cells. The first left the collector's synthesized netlist at 57,005 cells,
differing only in the names of two nets, and the collector was built again from it (run C7). The
second left the netlist byte for byte the same, so nothing after synthesis ran again, and the
collector was signed off again on C8's database (SIGNOFF PASS).
`scripts/collector_assertions` shows the assertions quiet before the reset and firing on a second
register request while one is outstanding.

The floorplan derives these outlines from 53% utilization (cells and SRAMs over the core) after
synthesis:

| Level | Width | Height | Area |
|---|---|---|---|
| Collector | 191.376 um | 124.000 um | 23,731 um2 |
| Die | 804.978 um | 230.850 um | 185,829 um2 |

The outlines are those of runs R8 and R9, which are the same. The collector came out at 56,409 cells against the planned
24,000 (R23), so both outlines are larger than the 145 um and 620 um first planned.

## Targets and results

Every figure below was measured on the mended design in run R9, by sign-off unless the row
names another check or run. A dash marks a figure that no run of the mended design has given
yet; the top's figures of release 1.0 are in the integration notes, each marked so.

| Target | Specification | Measured on the mended design |
|---|---|---|
| Core clock | 1.0 GHz at SS, 0.63 V, 100 C | collector setup +20.59 ps at SS, hold +2.91 ps at FF (all corners, extracted); top setup — at SS, hold — at FF; flat timing across both levels — |
| Register port clock | 100 MHz, asynchronous | — (the top's sign-off) |
| Scan shift | 100 MHz, `scan_en` = 1 | the collector met in sign-off's shift mode, the top —; every chain flushed in simulation, collector 7 of 7 checks (R9), top — (28 chains through the four collectors) |
| Uncertainty | setup 30 ps, hold 10 ps | in both levels' SDC; sign-off's `sdc` passes on the collector, the top — |
| Port budgets | samples 450 ps, position 400 ps, stream 500 ps, register port 5 ns | in the SDC through `at_mean_arrival`; collector port skew 22.4 ps, top —, within 50 ps at every corner |
| Clock pin slew | at most 60 ps at TT (the specification's limit) | collector 27.8 ps, top — |
| SLVT share | at most 28% of cells | collector 19.0% (11,074 of 58,133) on the final database of R9 (`scripts/check_floorplan`); top — |
| Partition utilization | 53% at the start | 53.0% at the floorplan, 57.5% routed with taps and fill area (R9) |
| Partition routing | M1 to M6 | M2 to M6, 0 router violations, 0 DRC markers on the windows checked (R9) |
| Top channels | plain channels at most 12 um | — |
| PLL keep-out | W/5 x 2H/5, no cells or metal | 161.0 x 92.3 um; — |
| Top routing | signals to M7, power on M8 and M9 | — |
| Static IR drop | 3% per rail (collector 1.0%, top 2.0%) | collector 0.72% (R9); top —, fed at the bump sites |
| Throughput | 16 GS/s (4 GS/s a collector) | 16.0 GS/s top bench (R7), 4.0 GS/s collector bench (R9), from the sample counters (sign-off's `bench`) |
| Flag latency | at most 6 cycles | 5 cycles, asserted in the collector bench |
| Size | collector 24,000 cells, top 12,000 (limits 48,000 and 24,000) | collector 56,409 after synthesis, 58,133 placed and routed (R9); top — after synthesis, — placed (fill and taps aside) |
| Power | (none stated) | collector 37.56 mW in its workload (R9); top — |
| Late change (ECO) | same outline, pins and SRAM placement; sign-off at the same targets | collector ECO SIGNOFF PASS, setup +14.88 ps at SS, hold +2.34 ps at FF, 61,099 placed cells, 38.29 mW (R9), outline, pins and SRAMs unchanged (sign-off's `frozen`); top — |

## Tools

The project needs the machine's installed tools and nothing it downloads:

| Tool | Used for |
|---|---|
| `signoff` | the project's sign-off: benches, coverage, mutants, equivalence, timing, layout, DRC and LVS; only SIGNOFF PASS is signed off |
| OpenROAD-flow-scripts (`$FLOW_HOME`) with Yosys and `read_slang` | synthesis at the slow corner |
| OpenROAD and OpenSTA | floorplan, power grid, placement, scan stitching, clock tree, routing, ECO and view stages in `flow/`; flat timing |
| KLayout (`$PYTHON_EXE` has the module) | GDS streaming and layout pictures |
| Verilator, Icarus Verilog | benches (run by `signoff`), four-state and scan shift simulations |
| Python 3 | the reference model (`model/`) and the case generators |
| `jq`, GNU make, `time` | the Makefile; `.ci/run` installs them when missing |

## Building and testing

The test command, which CI runs through `.ci/run`:

    make test

It runs both benches with coverage and mutants (`signoff run ... --only lock,design,bench,coverage,mutants`)
and the probe of the collector's assertions (`scripts/collector_assertions`),
synthesizes both levels, takes the collector through placement with its timing reports and the
top through placement against views of the placed collector, runs `signoff run --early` on the
placed collector and on the top's synthesized netlist, and holds both placed levels to the
floorplan and scan targets (`scripts/check_floorplan`, `scripts/check_top_floorplan`, each also
shown to fail on damaged copies).

    make -k signoff

It rebuilds both levels from the checkout to GDS and hand-off views, runs `signoff run` on each,
and then the project's own checks, each beside a run on a damaged input that must fail: flat
timing across both levels (`scripts/flat_timing`), scan shift through every chain of both
levels (`scripts/scan_shift`, `scripts/top_scan_shift`; for the late change with the chain
lengths that `scripts/scan_chain_lengths.tcl` traces from its database), the targets on the routed databases
(`scripts/check_floorplan ... final`, `scripts/check_top_floorplan ... final`), the
four-state reset simulation (`scripts/four_state_reset`) and the assertion probe. Run it with
`-j3`: the routing stages take a lock, so that two detailed routers (20 to 28 GB each) never run
at once, the two tops' sign-offs (about 20 GB each) take the same lock shared, so that neither
runs beside a detailed route, and the sign-off runs name their cores. From a clean checkout of
commit d724574 on this machine (15 cores, 47 GB), it ran in 6 hours 25 minutes (run R2): the
collector reached SIGNOFF PASS after 1 hour 21 minutes, the top its routed database after
2 hours 49 minutes and its SIGNOFF PASS after 5 hours 46 minutes, and the late change's top
after 6 hours 22 minutes; memory use peaked at 39.4 GB. Every result is written
under `build/`, which is not committed; stages rerun when the content of their inputs changes.
Each sign-off's `record` check compares the run's main figures with `runs/signoff.csv`. After a
change that moves them, such as a new layout, `make -k -j3 signoff SIGNOFF_RECORD=--record` runs
the four sign-offs with `--record`, which writes their rows (the check is then not applicable),
and takes the late change's rows back from its patched copy (`scripts/take_record`); commit the
file after such a run.

The late change is built from `eco/` into `build/eco/`, and the frozen sources stay as they
are: `make eco-source` copies the sources and applies the patches, `make eco-bench` runs the
frozen benches on the patched RTL, `make eco-signoff-bench` adds the new tests with coverage and
mutants, and `make eco-collector eco-collector-signoff` splices the change into the signed-off
collector and signs it off with `signoff/collector_eco.toml`. `make blustery_det-trunk` reports
the top trunk's delays by placement estimate and global route.

The hand-off views of each level are in `build/collector/views` and `build/blustery_det/views`:
GDS, LEF abstract, Liberty at the slow, typical and fast corners (each written in a session of
its own from constraints without port drivers), the final netlist, the extracted SPEF and the
resolved SDC of each mode. The collector's views also give the mean clock arrival at its
registers at each corner, which the top's clock tree balances against. The views in the build
folder are written by `make signoff`; the integration notes name the run of each figure.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | self-checking benches of both levels |
| `model/` | bit-exact Python reference model and the generators of `tests/cases/` |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | ORFS synthesis settings and the project's Tcl stages for both levels |
| `scripts/` | the project's own checks and their failing runs |
| `signoff/` | sign-off configurations; the limits files are the specification's, unchanged |
| `doc/` | specification, interface, review table |
| `eco/` | the late change as patches on the frozen RTL, model and benches, its make rules and its collector ECO stage |
| `runs/` | table of runs, run records, sign-off record and layout pictures |

### Surviving mutants

Sign-off's mutation runs pass on both levels (runs R7 and R8): of the 30 mutants
of the general draw that sign-off does not find equivalent, 29 are caught at each level, and all
20 such mutants of the control draw are caught. The one survivor at each level
of the frozen design was traced in simulation on hand-made copies of the mutant, and no bench within the
specification can tell it from the design, so no test was added for either. The run on the
late change's patched RTL kept the collector's survivor and one more, the condition of the
Prepare step's last cycle stuck at 1, which loads `prepared_threshold` on every cycle. That one
shows when a Prepare that ended after a newer boundary has set the ready flag for its bin, and the
boundary back into that bin falls in the last steps of the next Prepare. The `tail` test covers
that case (in `eco/tb.patch`) and kills it in `make eco-signoff-bench`.

The mutation run of the late change's top in run E5 kept a survivor that was a test gap, not an
equivalent mutant: `above_tail` stuck at 1 in the tail crossing term of collector 3's lane 2
(`rtl/lane.sv` line 231 of the patched RTL), which excludes the first sample at or below the
tail threshold after a crossing as well. Segment 14 (collector 3, lane 2) was the one segment
that no top case gave a tail. Since run E6 the `tail_resets` case (in `eco/tb.patch`) gives it
its field and four tails after the core reset, and the mutant is caught there; the late
change's top keeps only the closed top's survivor below.

| Level | Mutant | Why it survives |
|---|---|---|
| top | the synchronous reset of `stream_merge`'s skid register (`skid_valid`) held off | The skid register empties itself through its normal path on the second reset cycle, because `dma_valid` is cleared on the first and nothing is taken while the record FIFO and haze buffer are held in reset. Only a core reset of one cycle shows the difference: a scratch bench with one sees the mutant send a stale beat (`BENCH FAIL stream: header 12372813000a0010 has an unknown type`). The interface leaves any `rst_n` shorter than 64 cycles undefined, and the benches' core resets already catch the skid register full. |
| collector | bit 8 of the lane engine's `job_bin` inverted on its hold path | The hold path inverts the bit on every edge of a job after the first, and bit 8 is read only at Prepare step 39 and Update step 193, both an even number of edges after the load, so every read sees the loaded value and no output changes. Sign-off's own proof of it did not end within its 20 s limit. The `bins` and `arming` tests use bins 300 to 511, and an inverted loaded value fails 9 of the 11 collector tests. |
