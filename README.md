# Shikoku-IDU

Shikoku-IDU is the out-of-order tensor instruction dispatch unit of one inference-accelerator core. It takes pairs of 128-bit tensor instructions from the command processor, renames their 64 scratchpad buffers onto 256 physical regions, and issues operations to the matrix, vector, load and store engines as their sources complete. It is one flat ASAP7 block at 900 MHz with 16 SRAM macros, and it also carries the load DMA's 288-bit fill bus from west to east.

![Routed layout, run r15](runs/pictures/layout_small.png)

The design is signed off, and release 1.0 is the commit tagged `v1.0` (816eb90). Run r15 (commit 7e4595c, one `make signoff THREADS=12 SIGNOFF_ARGS=--record` from an empty build folder) ended in SIGNOFF PASS on all 28 checks of the sign-off command, with every own check passing, and `signoff run signoff/shikoku_idu.toml --release` on r15's build at 816eb90, which holds r15's `runs/signoff.csv`, ended in SIGNOFF PASS on 29 checks, the record check among them. r13's last miss, clock slew at TT (68.1 ps against 60), is closed at 44.7 ps by a tree stage that regroups clock leaves by position (`runs/r14_clock_leaves.rst`). The hand-off views (`make views`) are built from r15's final database.

## 1 Targets and results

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

## 2 RTL freeze

The RTL is frozen as it stands at commit 9f3a4e7, with `QUEUE_ENTRIES` = 12. Its last change made the queue size check fatal in every build, with the same netlist, byte for byte, at 12 entries. The queue size is set in one place, `QUEUE_ENTRIES_DEFAULT` in `rtl/idu_pkg.sv`, which synthesis, the testbench and `check-queue-range` all read. An odd size or one outside 12 to 32 stops synthesis, every Verilator build (also under `-Wno-fatal`) and the Icarus compile, and a `QUEUE_ENTRIES` variable given to make or to `flow/synth.tcl` is refused with a message that names the package. The outline comes from the cell area measured after the tree, repair and hold cells: 10,088.6 um2 at the global route of r05, plus 187.3 um2 that synthesis gives for the RTL changes made after r05, or 10,275.9 um2 (`frozen_cell_area` in `flow/settings.tcl`). With 3,626.1 um2 of macros and the taps, 52% utilization at 1.2 wide to 1 high gives a die of 184.896 x 154.032 um (core 27,011 um2), on which the floorplan is built. The first run on it (r08) measured 10,395.9 um2 of cells at global route, 52.4% utilization. The floorplan check compares the core with the frozen figure at every run. From now on every RTL change names its reason (a report, a review or a failing test) in its commit.

## 3 What is closed and what is open

Closed: the specification, interface and review table in `doc/`, in which every finding is shown failing on its planted fault or, for R12, states its evidence (`make check-review-faults`); the full-size RTL with all 16 macros, frozen; the reference model and the testbench (all runs pass); coverage (99.7% of lines, 98.9% of branches); mutants (28 of 30 and 20 of 20 in control logic on the default draw, 29 of 30 and 18 of 20 with `--seed 2`, the survivors argued in the review table); every check of the sign-off command on r15; every own check on r15's final database; the hand-off views and their read-back.

The flow's timing agrees with the sign-off command: the stages after the detailed route read the extracted SPEF for each corner (`runs/r11_timing_correlation.rst`), and on r15 both read +16.1 ps of setup at SS. Hold at FF reads +7.1 ps in the stage sessions, which load SS and FF together, and +4.5 ps in the sign-off command and the views read-back, one corner a session; the worst path starts at a scan input, whose delay counts from the registers' mean clock arrival. The global-route estimate is calibrated on r10 (M4 to M7 capacitance x1.10) and read +26.2 ps, 10 ps over the extracted figure and inside the 40 ps margin. The ECO stage (`flow/eco.tcl`) swaps threshold flavours on the routed wires and runs in the make chain; r15 needed no swap.

The tree stage regroups clock leaves by position (`runs/r14_clock_leaves.rst`). The tree builder fills its clusters to 20 sinks and puts those left over into the last one, which on r13 left two registers 84 um from the rest of their leaf (68.1 ps at TT). The flow now reports the clock pin slew of every leaf at SS and TT after the tree and on its own extraction after detailed route, ECO and finish, and on r15 it read 44.7 ps at TT, as the sign-off command did. r14 showed that the tree stage's estimate under-reads the routed TT slew by up to 19% on short leaves, so the regrouping threshold went from 55 to 50 ps at SS after the release; on r15's placement the tree stage then wrote the same database, byte for byte.

Open:

- The design is about 74,500 cells after synthesis against the 50,000 planned, mostly in the rename unit's reader counts and region state (runs r01 and r02).

## 4 Test

The test command is the one that CI runs:

    make ci

CI on a clean clone of 816eb90 with an empty HOME passed (6 passed, 0 failed) in 518 s with four threads, beside the release run. It runs `signoff` on the design, the testbench, its coverage and its mutants, the flow through placement with its failure checks (a constraint that matches nothing, an unconstrained endpoint, an illegal macro, an unconnected supply), the early constraint and tap checks on the placed database, and the floorplan check with its self-test. It ends with a line giving the number of steps passed and failed. `.ci/run` installs any missing plain tool and then runs the same command.

`make signoff` rebuilds the design to GDS, runs the ECO stage, writes the hand-off views (`make views`: GDS, LEF, Liberty at SS, FF and TT, netlists, SPEF and SDC, each read back by `make check-views`) and runs the whole `signoff run signoff/shikoku_idu.toml`, with every own check on the final database beside it; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. On r15 it took 82 minutes to the GDS with 12 threads (detailed route 2,740 s) and 20 minutes more for the views and the sign-off run. `make power-sources` writes the drop analysis's feed points into the sign-off configuration from the floorplan's M9 straps, and `make signoff` runs it first.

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
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `doc/` | Specification, interface, floorplan note, integration notes and review table |
| `runs/` | Run table and run records |
