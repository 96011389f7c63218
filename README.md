# Shikoku-IDU

Shikoku-IDU is the out-of-order tensor instruction dispatch unit of one inference-accelerator core. It takes pairs of 128-bit tensor instructions from the command processor, renames their 64 scratchpad buffers onto 256 physical regions, and issues operations to the matrix, vector, load and store engines as their sources complete. It is one flat ASAP7 block at 900 MHz with 16 SRAM macros, and it also carries the load DMA's 288-bit fill bus from west to east.

![Routed layout, run r15](runs/pictures/layout_small.png)

Release 1.0 and release 1.1 are signed off. Release 1.1 adds four engine stall counters to the register map by a functional ECO on the routed release 1.0 database: the new cells are placed by a global placement of their own beside the fixed start cells, the counters count by bytes, and one `make signoff` signs off both levels (section 1.2, `runs/r18_eco_spread.rst`).

The releases are listed below with the commit and the run that signed each off. The git tags do not reach the landed repository, so this table is the record.

| Release | Commit | Signed off by | Verdict |
|---|---|---|---|
| 1.0 | 816eb90 (tag `v1.0`) | r15, `make signoff THREADS=12 SIGNOFF_ARGS=--record` from an empty build at 7e4595c, and `signoff run signoff/shikoku_idu.toml --release` at 816eb90 | SIGNOFF PASS, 29 checks |
| 1.1 | 97a8ac7 (tag `v1.1`) | r18, `make signoff THREADS=12 SIGNOFF_ARGS=--record` at b8e1892 on a clean clone whose build folder started empty at d3e05ff (`make finish views THREADS=12` built release 1.0's stages there, whose inputs did not change after), and `signoff run signoff/shikoku_idu_stall.toml --release` at 97a8ac7 | SIGNOFF PASS, 29 checks |

Release 1.0 was rebuilt from empty build folders twice in this work, at 5662a2a and in r18's release run, and both sign-off runs gave SIGNOFF PASS with r15's figures (setup +16.1 ps, hold +4.5 ps, 74,455 cells after synthesis; `runs/signoff.csv` unchanged); the lock check has no locked copy to compare in those folders. `signoff run signoff/shikoku_idu.toml --release` at 97a8ac7 on that build gave SIGNOFF PASS for release 1.0 again (28 checks).

## 1 Targets and results

### 1.1 Release 1.0

The table gives each target of the specification with the best measured figure, the run that made it and its commit. Figures before routing use estimated parasitics, and every figure that rests on the typical-only macro views is an estimate.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| core_clk setup at SS | 1.111 ns, no negative slack | +16.1 ps WNS in the sign-off run; +26.2 ps at global route (calibrated estimate) | r15, 7e4595c |
| Hold at SS, TT and FF | no negative slack | +4.5 ps at FF in the sign-off run (scan input path); +13.2 ps at TT, +22.8 ps at SS | r15, 7e4595c |
| Clock skew, flops and 30 macro pins | at most 80 ps | 62.1 ps at SS, 58.8 ps at FF on the final database | r15, 7e4595c |
| Clock insertion delay, flops and macro pins | at most 350 ps | 223.5 ps at SS, 160.0 ps at FF on the final database | r15, 7e4595c |
| Clock slew at TT | at most 60 ps | 44.7 ps, 0 of 8,598 clock pins over, in the sign-off run; 44.7 ps in the flow's own report | r15, 7e4595c |
| Hold buffers | at most 10% of cell area | 3.95% of cell area on the final database (5,779 buffers) | r15, 7e4595c |
| SLVT cells | at most 32% of cells | 12.31% on the final database | r15, 7e4595c |
| Static IR drop | at most 2% per rail | 1.90% (13.3 mV) on VDD, 1.68% on VSS, with the requirements' macro power, 39.25 mW in all | r15, 7e4595c |
| Port budgets (command 555, completion 500, fill 390, issue 445 ps, register port 40%) | in the constraints | met in the sign-off run | r15, 7e4595c |
| Outline | 1.2 wide to 1 high, 52% utilization | 184.896 x 154.032 um die, 1.2004 to 1; 53.4% after detailed route | r15, 7e4595c |
| Cells | about 50,000 planned, at most 100,000 | 74,455 after synthesis, 85,400 routed | r15, 7e4595c |
| Stream of 1,000 independent operations | at most 520 cycles | 507 cycles at 12, 16 and 32 queue entries (`make check-queue-range`) | r15 sign-off bench and own check, 7e4595c |
| Acceptance to issue on an idle unit | at most 10 cycles | 8 cycles | r15 sign-off bench, 7e4595c |

Slack, slew and drop figures come from the sign-off command's own extraction and analysis on r15. Skew and insertion are measured by the project's own check (`make clock-report`) at every flop and macro clock pin, each macro counted as its pin arrival plus its assumed latency (60, 80 and 50 ps).

The exit criteria are met on r15:

1. Clock skew and insertion at every flop and macro clock pin: 62.1 and 223.5 ps at SS, 58.8 and 160.0 ps at FF (limits 80 and 350 ps). Clock slew at TT is 44.7 ps at worst (limit 60).
2. Hold is met at every corner in the sign-off run (+4.5 ps at FF) with hold buffers at 3.95% of cell area.
3. The testbench gives 8 cycles from acceptance to issue (limit 10) and 507 cycles for the stream (limit 520), the stream at 12, 16 and 32 entries alike.
4. The fill bus meets its budgets on the extracted parasitics at SS and FF with the neighbour's pin positions (`make check-fill`, worst hold 18.1 ps at FF, budgets used 156.0, 67.8 and 188.4 ps at FF).

### 1.2 Release 1.1, stall counters

Release 1.1 is built by `make stall-eco` in `build/shikoku_idu_stall` and signed off by `make signoff-stall-eco` with `signoff/shikoku_idu_stall.toml`, which includes the locked limits unchanged; `make signoff` runs both levels. The RTL and bench changes are patches in `eco/stall_counters/`, applied by make to a copy of the frozen sources. The table gives r18's release run (b8e1892, records at 97a8ac7) against release 1.0 (r15) and r17's best database. Figures are the sign-off command's unless named otherwise.

| Target | Limit | Release 1.0 (r15) | r17, round 3 (90dd2a1) | Release 1.1 (r18) |
|---|---|---|---|---|
| core_clk setup at SS | no negative slack | +16.1 ps | -55.3 ps, 4 counter endpoints | +16.0 ps (a start path); counters +324.2 ps (`make stall-counter-path`) |
| Hold at SS, TT and FF, func and shift | no negative slack | +4.5 ps | +5.4 ps | +8.6 ps |
| Clock skew and insertion, flops and macro pins | 80 and 350 ps | 62.1, 223.5 ps at SS | 62.1, 223.5 ps | 62.1, 223.5 ps at SS; 58.8, 160.0 ps at FF (`stall-clock-report`) |
| Clock slew at TT | at most 60 ps | 44.7 ps | 45.0 ps | 44.9 ps |
| Hold buffers, SLVT cells | 10% of cell area, 32% of cells | 3.95%, 12.31% | | 4.05%, 12.26% (`stall-check-shares`) |
| Power, workload window | | 39.25 mW, 58.6 nJ over 1,492.6 ns | 37.5 mW, 63.5 nJ over 1,692.6 ns | 39.66 mW, 58.8 nJ over 1,483.9 ns |
| Static IR drop | at most 2% | 1.90% (13.3 mV) | 1.89% (13.2 mV) | 1.90% (13.3 mV) |
| Outline, pins, pin order | unchanged | | unchanged | unchanged (frozen check; LEF against release 1.0: 1,280 pins, none changed) |
| Cells added, removed, moved | at most 1,300 added (goal), none moved | | 903, 226, 0 | 1,158, 225, 0 |
| Nets routed again | | | 1,796 | 2,247 |
| Router markers at the round's end; sign-off routing check | no marker at sign-off | 0; 0 | 586; 0 | 541; 0 |
| DRC, LVS, equivalence, frozen | pass | pass | pass | pass |
| Own checks on the final database | pass | pass | three run | all pass with their self-tests: floorplan, scan shift through nine chains, four-state, shares, fill bus at SS and FF, clock report, views and read-back (setup 16.0 ps at SS, hold 8.6 ps at FF), queue range, LEF comparison, placement report (densest new-cell bin 0.662) |
| Stream, latency | 520 and 10 cycles | 507, 8 | 507, 8 | 507, 8 at 12, 16 and 32 entries |
| Coverage, mutants | 90%; 26 of 30 and 14 of 20 | | | 99.7% of lines, 99.0% of branches; 28 of 30 and 20 of 20 |

The ECO compares the frozen and the patched netlists by simulation on random values, because synthesis renumbers gates across the flattened design: 148 registers are new and the 32 `read_data` registers change. Their cones are copied into the database with every start cell locked; the new cells are placed by a global placement of their own with the start cells fixed, at a target density of 0.2, and judged before routing (densest 10 um bin that new cells fill 0.662 against a limit of 0.70; worst path through a new cell +297.9 ps on the global-route estimate against a margin of 40 ps). The new registers join the nearest core_clk chains and eight new leaves of the register tree, and the changed nets are routed on the whole block in one session (`eco/eco_round.tcl`, `ECO_ROUTE=inplace`, 2,834 s and 34.7 GB at 12 threads). The router's own count ends with markers (541) that the sign-off routing check, the DRC deck and LVS do not find; the round classifies them and leaves the decision to those checks (`runs/r18_eco_spread.rst`, section 4). Each stall counter counts in bytes with a registered flag per lower byte, since r17's 32-bit ripple carry took ten levels of logic, 1,023 ps of cell delay against 40 ps of wire. The power and drop of the ECO level rest on the workload run up to the end of its own traffic, since the closing counter reads of the patched bench had diluted r17's figure; the counters do not count in that run (no operation waits ready without a credit there), and their flops are clocked in every cycle of it. The review rows E1 to E12 in `doc/design_review.rst` list the release 1.1 findings and their coverage.

## 2 RTL freeze

The RTL is frozen as it stands at commit 9f3a4e7, with `QUEUE_ENTRIES` = 12. Its last change made the queue size check fatal in every build, with the same netlist, byte for byte, at 12 entries. The queue size is set in one place, `QUEUE_ENTRIES_DEFAULT` in `rtl/idu_pkg.sv`, which synthesis, the testbench and `check-queue-range` all read. An odd size or one outside 12 to 32 stops synthesis, every Verilator build (also under `-Wno-fatal`) and the Icarus compile, and a `QUEUE_ENTRIES` variable given to make or to `flow/synth.tcl` is refused with a message that names the package. The outline comes from the cell area measured after the tree, repair and hold cells: 10,088.6 um2 at the global route of r05, plus 187.3 um2 that synthesis gives for the RTL changes made after r05, or 10,275.9 um2 (`frozen_cell_area` in `flow/settings.tcl`). With 3,626.1 um2 of macros and the taps, 52% utilization at 1.2 wide to 1 high gives a die of 184.896 x 154.032 um (core 27,011 um2), on which the floorplan is built. The first run on it (r08) measured 10,395.9 um2 of cells at global route, 52.4% utilization. The floorplan check compares the core with the frozen figure at every run. From now on every RTL change names its reason (a report, a review or a failing test) in its commit.

## 3 What is closed and what is open

Closed: the specification, interface and review table in `doc/`, in which every finding is shown failing on its planted fault or, for R12, states its evidence (`make check-review-faults`); the full-size RTL with all 16 macros, frozen; the reference model and the testbench (all runs pass); coverage (99.7% of lines, 98.9% of branches); mutants (28 of 30 and 20 of 20 in control logic on the default draw, 29 of 30 and 18 of 20 with `--seed 2`, the survivors argued in the review table); every check of the sign-off command on r15; every own check on r15's final database; the hand-off views and their read-back.

The flow's timing agrees with the sign-off command: the stages after the detailed route read the extracted SPEF for each corner (`runs/r11_timing_correlation.rst`), and on r15 both read +16.1 ps of setup at SS. Hold at FF reads +7.1 ps in the stage sessions, which load SS and FF together, and +4.5 ps in the sign-off command and the views read-back, one corner a session; the worst path starts at a scan input, whose delay counts from the registers' mean clock arrival. The global-route estimate is calibrated on r10 (M4 to M7 capacitance x1.10) and read +26.2 ps, 10 ps over the extracted figure and inside the 40 ps margin. The ECO stage (`flow/eco.tcl`) swaps threshold flavours on the routed wires and runs in the make chain; r15 needed no swap.

The tree stage regroups clock leaves by position (`runs/r14_clock_leaves.rst`). The tree builder fills its clusters to 20 sinks and puts those left over into the last one, which on r13 left two registers 84 um from the rest of their leaf (68.1 ps at TT). The flow now reports the clock pin slew of every leaf at SS and TT after the tree and on its own extraction after detailed route, ECO and finish, and on r15 it read 44.7 ps at TT, as the sign-off command did. r14 showed that the tree stage's estimate under-reads the routed TT slew by up to 19% on short leaves, so the regrouping threshold went from 55 to 50 ps at SS after the release; on r15's placement the tree stage then wrote the same database, byte for byte.

Open:

- The ECO round's router ends with markers that the sign-off routing check does not find (541 in r18); the difference between the two checks is classified but not fully explained (`runs/r18_eco_spread.rst`, section 4), and two start pins lose their access points in every in-place ECO route, which the round answers by routing their nets again (review row E11).
- The ECO level's power window holds no stall count, since no operation of the workload run waits ready without a credit.
- The design is about 74,500 cells after synthesis against the 50,000 planned, mostly in the rename unit's reader counts and region state (runs r01 and r02).

## 4 Test

The test command is the one that CI runs:

    make ci

CI on a clean clone of fd4ca54 with an empty HOME passed (8 passed, 0 failed) in about 15 minutes with four threads, beside a detailed route. It runs `signoff` on the design, the testbench, its coverage and its mutants, the flow through placement with its failure checks (a constraint that matches nothing, an unconstrained endpoint, an illegal macro, an unconnected supply), the early constraint and tap checks on the placed database, and the floorplan check with its self-test, and for release 1.1 the patched copy of the sources with its bench, coverage and mutants (`signoff run signoff/shikoku_idu_stall.toml --only lock,design,bench,mutants,coverage`). It ends with a line giving the number of steps passed and failed. `.ci/run` installs any missing plain tool and then runs the same command.

`make signoff` signs off release 1.0 and then release 1.1 (`make signoff-stall-eco`, with the ECO level's own checks as `stall-own-checks`). r18's release run took 96 minutes from the release 1.0 GDS to the end of both sign-off runs with 12 threads, 47 of them in the ECO round. For release 1.0 it rebuilds the design to GDS, runs the ECO stage, writes the hand-off views (`make views`: GDS, LEF, Liberty at SS, FF and TT, netlists, SPEF and SDC, each read back by `make check-views`) and runs the whole `signoff run signoff/shikoku_idu.toml`, with every own check on the final database beside it; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. On r15 it took 82 minutes to the GDS with 12 threads (detailed route 2,740 s) and 20 minutes more for the views and the sign-off run. `make power-sources` writes the drop analysis's feed points into the sign-off configuration from the floorplan's M9 straps, and `make signoff` runs it first.

Every stage and every hand-off view is rebuilt by content, not by file date. Beside its checkpoint each stage keeps a sum file (`build/shikoku_idu/stamps/3_place.sum`, and `views/stamps/` for the views) with the SHA-256 of every file it reads, the upstream checkpoint and the kit views included, and the environment settings it takes, such as `ECO_ROUNDS`. `scripts/stage_sum.py` rewrites a sum only when a checksum differs and stops the build when an input is missing. A fresh checkout or a build folder restored from a cache therefore starts no stage, and a checkpoint rebuilt with the same content starts none below it. `make -n` shows what would run. Because a dry run cannot know a checkpoint before it is rebuilt, it lists a stage below one that will run only when the stage's own inputs have changed. Note that the dry run writes the new sums of the stages it lists, so those stages stay due for the next build even if the edit is undone.

The project's own checks have make targets of their own: `check-floorplan`, `check-scan` (shift through all nine chains), `check-xprop` (four-state Icarus run), `check-shares` (hold buffers and SLVT), `check-fill` (fill-bus positions and budgets, on the extracted parasitics of the final database at SS and FF), `check-queue-range` (stream cycles at 12, 16 and 32 queue entries, at most 520) and `clock-report` (skew and insertion at every flop and macro clock pin). Each has a self-test on a damaged input. `make check-review-faults` plants the fault of each open review row in a scratch copy and runs its covering test or check, about 11 minutes with two threads; it is not part of `own-checks`. The self-test of `check-queue-range` also requires the sizes 11, 13, 33 and 34 to stop the bench build, and 11, 13 and 33 to stop the synthesis read and the Icarus compile.

## 5 Required tools

The following tools must be on the path.

| Tool | Use |
|---|---|
| `signoff` | Sign-off checks; only SIGNOFF PASS is signed off |
| Yosys with `read_slang` built in | Synthesis |
| OpenROAD and OpenSTA (`openroad`, `sta`) | Floorplan, placement, clock tree, routing, timing, own checks |
| Verilator 5.046 | Testbench |
| Icarus Verilog | Four-state and scan shift simulations |
| KLayout with its Python module | GDS and layout pictures |
| GNU make, Python 3, `/usr/bin/time` | Flow driver |

The ASAP7 platform files are read in place from `$FLOW_HOME/platforms/asap7`.

## 6 Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the unit, one module per file; `rtl/macros/` holds the behavioural models of the three macro types |
| `tb/`, `model/` | Testbench and reference model |
| `constraints/` | SDC by mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their settings |
| `scripts/` | Own checks, the feed-point generator and pictures |
| `eco/` | ECO round, release 1.1 patches and their edit scripts (`eco/stall_counters/`), trial round |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `doc/` | Specification, interface, floorplan note, integration notes and review table |
| `runs/` | Run table and run records |
