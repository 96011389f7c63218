# Shikoku-IDU

Shikoku-IDU is the out-of-order tensor instruction dispatch unit of one inference-accelerator core. It takes pairs of 128-bit tensor instructions from the command processor, renames their 64 scratchpad buffers onto 256 physical regions, and issues operations to the matrix, vector, load and store engines as their sources complete. It is one flat ASAP7 block at 900 MHz with 16 SRAM macros, and it also carries the load DMA's 288-bit fill bus from west to east.

![Routed layout, run r13](runs/pictures/layout_small.png)

The design is not signed off. Run r13 (commit c0067be, one `make signoff` from an empty build folder) passed 27 of the sign-off command's 28 checks, among them slack (setup +28.1 ps at SS, hold +7.8 ps at FF), electrical, routing, DRC, LVS, IR drop and gate-level simulation, and every own check. It ended in SIGNOFF FAIL on clock slew at TT alone: 68.1 ps against 60 ps on 2 register clock pins at the far end of one clock leaf (`signoff/pending`, and `runs/r12_eco_and_release.rst` for the cause and the next fix). Release 1.0 is therefore not tagged (the release run's verdict is in section 3); the hand-off views (`make views`) are built from r13's final database.

## 1 Targets and results

The table gives each target of the specification with the best measured figure, the run that made it and its commit. Figures before routing use estimated parasitics, and every figure that rests on the typical-only macro views is an estimate.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| core_clk setup at SS | 1.111 ns, no negative slack | +28.1 ps WNS in the sign-off run; +45.4 ps at global route (calibrated estimate) | r13, c0067be |
| Hold at SS, TT and FF | no negative slack | +7.8 ps at FF in the sign-off run; SS and TT met | r13, c0067be |
| Clock skew, flops and 30 macro pins | at most 80 ps | 62.1 ps at SS, 58.8 ps at FF on the final database | r13, c0067be |
| Clock insertion delay, flops and macro pins | at most 350 ps | 223.5 ps at SS, 160.0 ps at FF on the final database | r13, c0067be |
| Clock slew at TT | at most 60 ps | 68.1 ps on 2 of 8,598 clock pins in the sign-off run (open) | r13, c0067be |
| Hold buffers | at most 10% of cell area | 3.88% of cell area on the final database (5,686 buffers) | r13, c0067be |
| SLVT cells | at most 32% of cells | 12.58% on the final database | r13, c0067be |
| Static IR drop | at most 2% per rail | 1.90% (13.3 mV) with the requirements' macro power, 39.3 mW in all | r13, c0067be |
| Port budgets (command 555, completion 500, fill 390, issue 445 ps, register port 40%) | in the constraints | met in the sign-off run | r13, c0067be |
| Outline | 1.2 wide to 1 high, 52% utilization | 184.896 x 154.032 um die, 1.2004 to 1; 53.4% on the final database | r13, c0067be |
| Cells | about 50,000 planned, at most 100,000 | 74,455 after synthesis, 85,342 routed | r13, c0067be |
| Stream of 1,000 independent operations | at most 520 cycles | 507 cycles at 12, 16 and 32 queue entries (`make check-queue-range`) | r13 sign-off bench; 54b21dd |
| Acceptance to issue on an idle unit | at most 10 cycles | 8 cycles | r13 sign-off bench, c0067be |

Slack, slew and drop figures come from the sign-off command's own extraction and analysis on r13. Skew and insertion are measured by the project's own check (`make clock-report`) at every flop and macro clock pin, each macro counted as its pin arrival plus its assumed latency (60, 80 and 50 ps).

The exit criteria stand as follows on r13:

1. Clock skew and insertion at every flop and macro clock pin: 62.1 and 223.5 ps at SS, 58.8 and 160.0 ps at FF (limits 80 and 350 ps). Clock slew at TT misses on 2 pins (68.1 ps against 60).
2. Hold is met at both corners in the sign-off run (+7.8 ps at FF, SS met) with hold buffers at 3.88% of cell area.
3. The testbench gives 8 cycles from acceptance to issue (limit 10) and 507 cycles for the stream (limit 520), the stream at 12, 16 and 32 entries alike.
4. The fill bus meets its budgets on the extracted parasitics at SS and FF with the neighbour's pin positions (`make check-fill`, worst hold 17.1 ps at FF, budgets used 154.0, 67.4 and 192.4 ps at FF).

## 2 RTL freeze

The RTL is frozen as it stands at commit 6ad5891, with `QUEUE_ENTRIES` = 12. The queue size is set in one place, `QUEUE_ENTRIES_DEFAULT` in `rtl/idu_pkg.sv`, which synthesis, the testbench and `check-queue-range` all read. An odd size or one outside 12 to 32 stops synthesis, every Verilator build (also under `-Wno-fatal`) and the Icarus compile, and a `QUEUE_ENTRIES` variable given to make or to `flow/synth.tcl` is refused with a message that names the package. The outline comes from the cell area measured after the tree, repair and hold cells: 10,088.6 um2 at the global route of r05, plus 187.3 um2 that synthesis gives for the RTL changes made after r05, or 10,275.9 um2 (`frozen_cell_area` in `flow/settings.tcl`). With 3,626.1 um2 of macros and the taps, 52% utilization at 1.2 wide to 1 high gives a die of 184.896 x 154.032 um (core 27,011 um2), on which the floorplan is built. The first run on it (r08) measured 10,395.9 um2 of cells at global route, 52.4% utilization. The floorplan check compares the core with the frozen figure at every run. From now on every RTL change names its reason (a report, a review or a failing test) in its commit.

## 3 What is closed and what is open

Closed: the specification, interface and review table in `doc/`; the full-size RTL with all 16 macros, frozen (the queue size's default moved into `idu_pkg` in 65947b1, and its range check made fatal in every build later, both with the same value and netlist); the reference model and the testbench (all runs pass); coverage (99.7% of lines, 98.9% of branches); mutants (28 of 30 and 20 of 20 in control logic on the default draw, 29 of 30 and 18 of 20 with `--seed 2`, the survivors argued in the review table); timing, electrical, routing, DRC, LVS, IR drop and every other check of the sign-off command but clocks on r13; every own check on r13's final database; the hand-off views and their read-back.

The flow's timing agrees with the sign-off command: the stages after the detailed route read the extracted SPEF for each corner (`runs/r11_timing_correlation.rst`), and on r13 both read +28.1 ps of setup and +7.8 ps of hold. The global-route estimate is calibrated on r10 (M4 to M7 capacitance x1.10) and read +45.4 ps, 17 ps over the extracted figure and inside the 40 ps margin. The ECO stage (`flow/eco.tcl`) swaps threshold flavours on the routed wires and runs in the make chain; r13 needed no swap. An ECO that adds buffers and routes again is not used, since its detailed route broke down on r10 (`runs/r12_eco_and_release.rst`).

Open, with its figure in `signoff/pending`:

- Clock slew at TT: 68.1 ps on 2 pins of one in_clk leaf whose split leaves two far registers on the first buffer. The next run splits at the largest gap between sinks; it was not made in this session.
- The release run (`signoff run signoff/shikoku_idu.toml --release`) on r13's database with the files of 54b21dd gave SIGNOFF FAIL: 27 passed, clocks failed on the open slew item, and record failed because that commit's `runs/signoff.csv` still held r10's figures (r13's were committed after it, in the same landing). v1.0 is not tagged.
- The design is about 74,500 cells after synthesis against the 50,000 planned, mostly in the rename unit's reader counts and region state (runs r01 and r02).

## 4 Test

The test command is the one that CI runs:

    make ci

CI on a clean clone of aca590d passed (6 passed, 0 failed, about 8 minutes beside a sign-off run). It runs `signoff` on the design, the testbench, its coverage and its mutants, the flow through placement with its failure checks (a constraint that matches nothing, an unconstrained endpoint, an illegal macro, an unconnected supply), the early constraint and tap checks on the placed database, and the floorplan check with its self-test. It ends with a line giving the number of steps passed and failed, and takes about 14 minutes with four threads on an idle machine. `.ci/run` installs any missing plain tool and then runs the same command.

`make signoff` rebuilds the design to GDS, runs the ECO stage, writes the hand-off views (`make views`: GDS, LEF, Liberty at SS, FF and TT, netlists, SPEF and SDC, each read back by `make check-views`) and runs the whole `signoff run signoff/shikoku_idu.toml`, with every own check on the final database beside it; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. On r13 it took about 65 minutes to the GDS with 12 threads (detailed route 2,430 s) and about 15 minutes for the sign-off run. `make power-sources` writes the drop analysis's feed points into the sign-off configuration from the floorplan's M9 straps, and `make signoff` runs it first.

Every stage and every hand-off view is rebuilt by content, not by file date. Beside its checkpoint each stage keeps a sum file (`build/shikoku_idu/stamps/3_place.sum`, and `views/stamps/` for the views) with the SHA-256 of every file it reads, the upstream checkpoint and the kit views included, and the environment settings it takes, such as `ECO_ROUNDS`. `scripts/stage_sum.py` rewrites a sum only when a checksum differs and stops the build when an input is missing. A fresh checkout or a build folder restored from a cache therefore starts no stage, and a checkpoint rebuilt with the same content starts none below it. `make -n` shows what would run. Because a dry run cannot know a checkpoint before it is rebuilt, it lists a stage below one that will run only when the stage's own inputs have changed. Note that the dry run writes the new sums of the stages it lists, so those stages stay due for the next build even if the edit is undone.

The project's own checks have make targets of their own: `check-floorplan`, `check-scan` (shift through all nine chains), `check-xprop` (four-state Icarus run), `check-shares` (hold buffers and SLVT), `check-fill` (fill-bus positions and budgets, on the extracted parasitics of the final database at SS and FF), `check-queue-range` (stream cycles at 12, 16 and 32 queue entries, at most 520) and `clock-report` (skew and insertion at every flop and macro clock pin). Each has a self-test on a damaged input. The self-test of `check-queue-range` also requires the sizes 11, 13, 33 and 34 to stop the bench build, and 11, 13 and 33 to stop the synthesis read and the Icarus compile.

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
