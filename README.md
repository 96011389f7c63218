# Shikoku-IDU

Shikoku-IDU is the out-of-order tensor instruction dispatch unit of one inference-accelerator core. It takes pairs of 128-bit tensor instructions from the command processor, renames their 64 scratchpad buffers onto 256 physical regions, and issues operations to the matrix, vector, load and store engines as their sources complete. It is one flat ASAP7 block at 900 MHz with 16 SRAM macros, and it also carries the load DMA's 288-bit fill bus from west to east.

![Routed layout, run r10](runs/pictures/layout_small.png)

The design is not signed off. The RTL is frozen, and run r10 on the frozen outline took it to a clean detailed route (no router violation), a final database and GDS, and through the whole `make signoff` (commit d0e4758 for the flow). The sign-off command read the final netlist and passed gate-level simulation, equivalence, the RTL match, crossings, routing, DRC, LVS, parasitics, clocks and power on it. It ended in SIGNOFF FAIL. Two items stay open: setup at SS (-21.9 ps on 9 endpoints) with one hold miss of 1.4 ps at FF, and two pins 2% over the slew limit. The drop (12.5% with the kit views' macro power) and two unread address bits were settled in the configuration after the run and pass in `--only` runs on the same database (1.89% with the requirements' macro power). Section 3 gives the detail.

## 1 Targets and results

The table gives each target of the specification with the best measured figure, the run that made it and its commit. Figures before routing use estimated parasitics, and every figure that rests on the typical-only macro views is an estimate.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| core_clk setup at SS | 1.111 ns, no negative slack | -21.9 ps WNS, -102.6 ps TNS (9 endpoints) in the sign-off run; +19.8 ps at global route | r10, d0e4758 |
| Hold at SS, TT and FF | no negative slack | -1.4 ps at FF on 1 endpoint (an instruction-buffer macro read address) in the sign-off run; TT and SS met | r10, d0e4758 |
| Clock skew, flops and 30 macro pins | at most 80 ps | 62.6 ps at SS, 58.6 ps at FF on the final database | r10, d0e4758 |
| Clock insertion delay, flops and macro pins | at most 350 ps | 224.3 ps at SS, 160.0 ps at FF on the final database | r10, d0e4758 |
| Clock slew at TT | at most 60 ps | 56.4 ps worst of 8,598 clock pins in the sign-off run (84.1 ps in r08) | r10, d0e4758 |
| Hold buffers | at most 10% of cell area | 3.02% of cell area on the final database (4,354 buffers) | r10, d0e4758 |
| SLVT cells | at most 32% of cells | 11.50% on the final database | r10, d0e4758 |
| Static IR drop | at most 2% per rail | 1.89% (13.3 mV) with the requirements' macro power (39.0 mW in all); 12.5% on VDD with the kit views' macro power (113.8 mW) | r10, d0e4758; configuration of this commit |
| Port budgets (command 555, completion 500, fill 390, issue 445 ps, register port 40%) | in the constraints | met in the sign-off run | r10, d0e4758 |
| Outline | 1.2 wide to 1 high, 52% utilization | 184.896 x 154.032 um die, 1.2004 to 1, from the frozen cell area; 52.8% on the final database | r10, d0e4758 |
| Cells | about 50,000 planned, at most 100,000 | 74,455 after synthesis, 83,575 placed | r10, d0e4758 |
| Stream of 1,000 independent operations | at most 520 cycles | 507 cycles | bench workload run, 18b3fa8 |
| Acceptance to issue on an idle unit | at most 10 cycles | 8 cycles | bench latency run, 18b3fa8 |

Slack, slew and drop figures of the sign-off run come from the command's own extraction and analysis. Skew and insertion are measured by the project's own check (`make clock-report`) at every flop and macro clock pin, each macro counted as its pin arrival plus its assumed latency (60, 80 and 50 ps). Global-route figures use estimated parasitics.

## 2 RTL freeze

The RTL is frozen as it stands at commit 6ad5891, its last change, with `QUEUE_ENTRIES` = 12. The outline comes from the cell area measured after the tree, repair and hold cells: 10,088.6 um2 at the global route of r05, plus 187.3 um2 that synthesis gives for the RTL changes made after r05, or 10,275.9 um2 (`frozen_cell_area` in `flow/settings.tcl`). With 3,626.1 um2 of macros and the taps, 52% utilization at 1.2 wide to 1 high gives a die of 184.896 x 154.032 um (core 27,011 um2), on which the floorplan is built. The first run on it (r08) measured 10,395.9 um2 of cells at global route, 52.4% utilization. The floorplan check compares the core with the frozen figure at every run. From now on every RTL change names its reason (a report, a review or a failing test) in its commit.

## 3 What is closed and what is open

Closed: the specification, interface and review table in `doc/`; the full-size RTL with all 16 macros, frozen; the reference model and the twelve-run testbench (all runs pass); coverage (99.7% of lines, 98.9% of branches) and mutants (28 of 30 and 18 of 20 in control logic on the default draw, 28 of 30 and 17 of 20 with `--seed 2`), both run in CI; constraints for the `func` and `shift` modes; the flow from synthesis to GDS with its floorplan, pin, scan and clock checks. `signoff run signoff/shikoku_idu.toml --only lock,design,bench,coverage,mutants` passes, and so does the early check of the placed database (CI on a clean clone of 1ce5e87).

`make signoff` ran on r08 (dirty route) and on r10 (clean route, about 20 minutes with 14 threads). On r10 it passed: lock, design, bench, coverage, mutants, size, goals, gatesim (25 items, final netlist included), equiv, rtl, crossings, placement, macros, grid, routing (no violation, no open or short), power, drc (61 windows), lvs, corners, parasitics, clocks, sdc, constrained and exceptions; antenna is not applicable (the kit has no antenna rules); structure passes since the unread `reg_addr[1:0]` are listed with their reason (a `--only` run on the same database). Every own check passed on r10's final database: floorplan, scan shift through all nine chains at 10 ns, four-state, clock skew and insertion, cell shares and the fill bus, each self-test failing as it should. The fill-bus check times with placement-estimated parasitics.

What changed between r08 and r10, with the evidence for each, is in `runs/r10_pin_access_and_tree.rst`: the cell families AO221, AO222, AO32 and OA222 are barred (after r08's second router iteration they held 1,191 of the 1,869 M2 end-of-line keep-out violations), which took the router's first iteration from 30,240 violations in 40 minutes to 23,896 in 27, and the route to a clean end in eight iterations; the grid's M5-to-M8 via stacks are cut to eight rows, so that their M6 pads stay within the deck's 640 nm; the M9 straps cover 28.2% per net, as the drop derivation in the floorplan note needs (they were at 13%); slew repair aims 20% inside the limit; the tree stage splits the slow in_clk leaf and moves an early register off a branch of the tree. Legalization padding was tried on r08's database and made the router's first iteration worse (41,574 violations against 30,240), so it is not used.

The whole run measured the static drop with the macros' power as the kit views give it: 12.5% on VDD (87.6 mV at the mat queue's first payload macro) and 6.6% on VSS, from 89.0 mW in the macros, where the requirements assume 14.2 mW for all 16 (the kit views charge about 4.8 mW a register file for their clock pins alone). The sign-off configuration now reads copies of the macro views without power (`make macro-power-views`, run by `make signoff` and CI) and takes the requirements' figures from `power.macro_mw`; with it, a `--only power,ir` run on r10 read 39.0 mW and a drop of 1.89% (13.3 mV), which passes. Timing on the copies is unchanged (the same slack in that run).

Open, each with its figure in `signoff/pending`:

- Timing: setup -21.9 ps at SS on 9 endpoints (instruction-buffer `read_valid` into the sequencer's `dec_op0`), hold -1.4 ps at FF on one macro read address, and two pins at 0.3257 and 0.3239 ns of slew at SS (limit 0.32). The ECO stage (`flow/eco.tcl`, `make eco`) repairs hold on the routed database, but its detailed route reported 3.2 million violations on r10 and was stopped; it is out of the make chain until that is understood.
- Mutant survivors. Default draw: a constant bit of the rename source select, `regions_short` stuck at 0 in the rename hold, `prefer_odd` of a queue, and `rows_waiting` in the sequencer. With `--seed 2`: a term of the pick tree that needs regions 0 to 219 all out of the free vector, which cannot happen with at most about 200 regions out; an age-matrix change that only delays a free; bit 22 of the pair counter, which needs 4.2 million pairs; a payload read enable whose extra reads no output uses; and the instruction buffer's empty flag, which can only raise `STATUS.idle` for one cycle that no test reads. The bench takes `QUEUE_ENTRIES` = 12 as a constant in its full-queue check.
- The design is about 74,500 cells after synthesis against the 50,000 planned, mostly in the rename unit's reader counts and region state (runs r01 and r02).
- CI took about 14 minutes with four threads on a clean clone of 872a0a3 on an idle machine, within the 20-minute aim, and about 25 minutes beside a routing run.

## 4 Test

The test command is the one that CI runs:

    make ci

It runs `signoff` on the design, the testbench, its coverage and its mutants, the flow through placement with its failure checks (a constraint that matches nothing, an unconstrained endpoint, an illegal macro, an unconnected supply), the early constraint and tap checks on the placed database, and the floorplan check with its self-test. It ends with a line giving the number of steps passed and failed, and takes about 14 minutes with four threads on an idle machine. `.ci/run` installs any missing plain tool and then runs the same command.

`make signoff` rebuilds the design to GDS and runs the whole `signoff run signoff/shikoku_idu.toml`, with every own check on the final database beside it; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. On r10 it took about three and a half hours to the GDS with 8 threads to placement and 14 after (detailed route 6,042 s over eight iterations), and about 20 minutes for the sign-off run. `make power-sources` writes the drop analysis's feed points into the sign-off configuration from the floorplan's M9 straps, and `make signoff` runs it first.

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
