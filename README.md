# Shikoku-IDU

Shikoku-IDU is the out-of-order tensor instruction dispatch unit of one inference-accelerator core. It takes pairs of 128-bit tensor instructions from the command processor, renames their 64 scratchpad buffers onto 256 physical regions, and issues operations to the matrix, vector, load and store engines as their sources complete. It is one flat ASAP7 block at 900 MHz with 16 SRAM macros, and it also carries the load DMA's 288-bit fill bus from west to east.

![Routed layout, run r08](runs/pictures/layout_small.png)

The design is not signed off. The RTL is frozen, and run r08 on the frozen outline took it to a final database and GDS, with its detailed route stopped after the router's second iteration (5,630 violations left), so that `make signoff` could run once on the whole design however dirty. That run ended in SIGNOFF FAIL; section 3 gives what it found. Run r10 (commit 791112d) carries the fixes that r08's findings called for (section 3) and is being routed: it reached global route with +19.8 ps of setup slack at SS and no overflow, and its detailed route left 3,390 violations after the router's second iteration, against 5,630 in r08. The figures below stay those of r08 until r10 has been through `make signoff`.

## 1 Targets and results

The table gives each target of the specification with the best measured figure, the run that made it and its commit. Figures before routing use estimated parasitics, and every figure that rests on the typical-only macro views is an estimate.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| core_clk setup at SS | 1.111 ns, no negative slack | -44.9 ps WNS, -303 ps TNS (26 endpoints) in the sign-off run; -21.1 ps at global route | r08, 76bcaa3 |
| Hold at SS and FF | no negative slack | -18.2 ps at FF (16 endpoints) and -7.7 ps at TT in the sign-off run, scan inputs of the region state | r08, 76bcaa3 |
| Clock skew, flops and 30 macro pins | at most 80 ps | 71.7 ps at SS, 67.7 ps at FF on the final database | r08, 76bcaa3 |
| Clock insertion delay, flops and macro pins | at most 350 ps | 233.1 ps at SS, 168.9 ps at FF on the final database | r08, 76bcaa3 |
| Hold buffers | at most 10% of cell area | 3.44% of cell area on the final database (4,899 buffers) | r08, 76bcaa3 |
| SLVT cells | at most 32% of cells | 10.59% on the final database | r08, 76bcaa3 |
| Static IR drop | at most 2% per rail | not measured: the sign-off command could not read r08's final netlist | r08, 76bcaa3 |
| Port budgets (command 555, completion 500, fill 390, issue 445 ps, register port 40%) | in the constraints | set in `constraints/func.sdc`; the early sign-off check of the placed database passes | CI, 1ce5e87 |
| Outline | 1.2 wide to 1 high, 52% utilization | 184.896 x 154.032 um die, 1.2004 to 1, from the frozen cell area; 52.4% at global route | r08, 76bcaa3 |
| Cells | about 50,000 planned, at most 100,000 | 71,930 standard cells after synthesis, 81,716 at global route | r08, 76bcaa3 |
| Stream of 1,000 independent operations | at most 520 cycles | 507 cycles | bench workload run, 18b3fa8 |
| Acceptance to issue on an idle unit | at most 10 cycles | 8 cycles | bench latency run, 18b3fa8 |

Slack figures of the sign-off run come from the command's own extraction. Skew and insertion are measured by the project's own check (`make clock-report`) at every flop and macro clock pin, each macro counted as its pin arrival plus its assumed latency (60, 80 and 50 ps). Global-route figures use estimated parasitics.

## 2 RTL freeze

The RTL is frozen as it stands at commit 6ad5891, its last change, with `QUEUE_ENTRIES` = 12. The outline comes from the cell area measured after the tree, repair and hold cells: 10,088.6 um2 at the global route of r05, plus 187.3 um2 that synthesis gives for the RTL changes made after r05, or 10,275.9 um2 (`frozen_cell_area` in `flow/settings.tcl`). With 3,626.1 um2 of macros and the taps, 52% utilization at 1.2 wide to 1 high gives a die of 184.896 x 154.032 um (core 27,011 um2), on which the floorplan is built. The first run on it (r08) measured 10,395.9 um2 of cells at global route, 52.4% utilization. The floorplan check compares the core with the frozen figure at every run. From now on every RTL change names its reason (a report, a review or a failing test) in its commit.

## 3 What is closed and what is open

Closed: the specification, interface and review table in `doc/`; the full-size RTL with all 16 macros, frozen; the reference model and the twelve-run testbench (all runs pass); coverage (99.7% of lines, 98.9% of branches) and mutants (28 of 30 and 18 of 20 in control logic on the default draw, 28 of 30 and 17 of 20 with `--seed 2`), both run in CI; constraints for the `func` and `shift` modes; the flow from synthesis to GDS with its floorplan, pin, scan and clock checks. `signoff run signoff/shikoku_idu.toml --only lock,design,bench,coverage,mutants` passes, and so does the early check of the placed database (CI on a clean clone of 1ce5e87).

`make signoff` ran once, on r08 (35 minutes with 14 threads). Passed: lock, design, bench, coverage, mutants, size, goals, placement, macros, grid, antenna (the kit has no antenna rules), corners, sdc, constrained and exceptions, and the own checks for the floorplan, clock skew and insertion, cell shares and the fill bus. The four-state check failed to compile the RTL's assertions in that run and passes since 83aaad0. The fill-bus check times with placement-estimated parasitics.

Open, each with its figure in `signoff/pending`:

- The final netlist of r08 could not be read: 32 nets of the macro clock taps carried their buffer's name. Gate-level simulation of it (the synthesized netlist passes all 12 runs), equivalence, the RTL match, structure, crossings, power, IR drop, the parasitics of those nets and the scan shift simulation did not run. The flow now names those nets apart and stops on such a clash (6aaadf7).
- Routing: 5,697 rule violations and 282 shorts after two router iterations, and 428 deck markers on the 61 windows checked, among them 199 of the M6 maximum width, 28 of V7 enclosure and 18 of V6 spacing, which the command traces to the grid's via arrays. M2 was 61% used at global route; a full route needs less demand there, and r09 showed that tighter M2 and M3 adjustments alone overflow M6, so the fix belongs in the placement.
- Timing: setup -44.9 ps at SS, hold -18.2 ps at FF on scan inputs, slew over 0.32 ns on 648 pins at SS, clock slew 84.1 ps at TT on 16 pins. The ECO stage script (`flow/eco.tcl`) is written but has not run.
- Changes since r08, in r10 and not yet signed off: the cell families AO221, AO222, AO32 and OA222 are barred (after r08's second router iteration they held 1,191 of the 1,869 M2 end-of-line keep-out violations); the grid's M5-to-M8 via stacks are cut to eight rows, so that their M6 pads stay within the deck's 640 nm; the M9 straps cover 28.2% per net, as the drop derivation in the floorplan note needs (they were at 13%); slew repair aims 20% inside the limit; the tree stage splits the slow in_clk leaf and brings early registers later (r10's tree: skew 59.4 ps at SS, 67.1 ps at FF); and the ECO stage now runs in the make chain. Legalization padding was tried on r08's database and made the router's first iteration worse (41,574 violations against 30,240), so it is not used. See `runs/r10_pin_access_and_tree.rst`.
- Mutant survivors. Default draw: a constant bit of the rename source select, `regions_short` stuck at 0 in the rename hold, `prefer_odd` of a queue, and `rows_waiting` in the sequencer. With `--seed 2`: a term of the pick tree that needs regions 0 to 219 all out of the free vector, which cannot happen with at most about 200 regions out; an age-matrix change that only delays a free; bit 22 of the pair counter, which needs 4.2 million pairs; a payload read enable whose extra reads no output uses; and the instruction buffer's empty flag, which can only raise `STATUS.idle` for one cycle that no test reads. The bench takes `QUEUE_ENTRIES` = 12 as a constant in its full-queue check.
- The design is about 72,000 cells against the 50,000 planned, mostly in the rename unit's reader counts and region state (runs r01 and r02).
- CI takes about 25 minutes with four threads, over the 20-minute aim.

## 4 Test

The test command is the one that CI runs:

    make ci

It runs `signoff` on the design, the testbench, its coverage and its mutants, the flow through placement with its failure checks (a constraint that matches nothing, an unconstrained endpoint, an illegal macro, an unconnected supply), the early constraint and tap checks on the placed database, and the floorplan check with its self-test. It ends with a line giving the number of steps passed and failed, and takes about 25 minutes with four threads. `.ci/run` installs any missing plain tool and then runs the same command.

`make signoff` rebuilds the design to GDS and runs the whole `signoff run signoff/shikoku_idu.toml`, with every own check on the final database beside it; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. On r08 it took about four hours to the GDS, most of it in detailed routing, with the route cut to two iterations by hand (`DROUTE_END_ITER=1`) and the finish stage started by hand on the routed database; `make` itself routes until the router is clean or at its 64th iteration, which takes longer. `make power-sources` writes the drop analysis's feed points into the sign-off configuration from the floorplan's M9 straps, and `make signoff` runs it first.

The project's own checks have make targets of their own: `check-floorplan`, `check-scan` (shift through all nine chains), `check-xprop` (four-state Icarus run), `check-shares` (hold buffers and SLVT), `check-fill` (fill-bus positions and budgets) and `clock-report` (skew and insertion at every flop and macro clock pin). Each has a self-test on a damaged input.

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
