# Shikoku-IDU

Shikoku-IDU is the out-of-order tensor instruction dispatch unit of one inference-accelerator core. It takes pairs of 128-bit tensor instructions from the command processor, renames their 64 scratchpad buffers onto 256 physical regions, and issues operations to the matrix, vector, load and store engines as their sources complete. It is one flat ASAP7 block at 900 MHz with 16 SRAM macros, and it also carries the load DMA's 288-bit fill bus from west to east.

![Placed layout, run r04](runs/pictures/layout_small.png)

The design is not signed off. It has been taken through placement, clock tree and global route; detailed routing, the final database and the GDS are not built yet.

## 1 Targets and results

The table gives each target of the specification with the best measured figure, the run that made it and its commit. Figures before routing use estimated parasitics and ideal clocks where noted, and every figure that rests on the typical-only macro views is an estimate.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| core_clk setup at SS | 1.111 ns, no negative slack | +28.9 ps WNS, 0 TNS after placement with ideal clocks; -183.0 ps WNS, -6.36 ns TNS at global route | r04, 0efd1d1; r05, bb7fd34 |
| Hold at SS and FF | no negative slack | +29.1 ps at SS and +5.9 ps at FF at global route; routed hold not measured | r05, bb7fd34 |
| Clock skew, flops and 30 macro pins | at most 80 ps | 69.2 ps at SS, 64.7 ps at FF after the tree | r05, bb7fd34 |
| Clock insertion delay, flops and macro pins | at most 350 ps | 334.4 ps at SS, 237.3 ps at FF after the tree | r05, bb7fd34 |
| Hold buffers | at most 10% of cell area | 3.74% of cell area at global route (5,176 buffers) | r05, bb7fd34 |
| SLVT cells | at most 32% of cells | 9.9% after placement | r04, 0efd1d1 |
| Static IR drop | at most 2% per rail | not measured | |
| Port budgets (command 555, completion 500, fill 390, issue 445 ps, register port 40%) | in the constraints | set in `constraints/func.sdc`; the early sign-off check passes | r04, 0efd1d1 |
| Outline | 1.2 wide to 1 high, 52% utilization | 176.7 x 147.2 um die, 1.201 to 1; 53.7% after placement | r04, 0efd1d1 |
| Cells | about 50,000 planned, at most 100,000 | 71,138 after synthesis at `QUEUE_ENTRIES` = 12 | r04, 0efd1d1 |
| Stream of 1,000 independent operations | at most 520 cycles | 507 cycles | bench workload run, 0efd1d1 |
| Acceptance to issue on an idle unit | at most 10 cycles | 8 cycles | bench latency run, 0efd1d1 |

Skew and insertion are measured by the project's own check (`make clock-report`) at every flop and macro clock pin, each macro counted as its pin arrival plus its assumed latency (60, 80 and 50 ps). Global-route figures use estimated parasitics. Run r05 names the paths that fail setup after the tree: the reorder buffer's head clock-gate enable, the macro read enables and the free-count groups, each an RTL fix.

## 2 What is closed and what is open

Closed: the specification, interface and review table in `doc/`, the full-size RTL with all 16 macros, the reference model and the twelve-run testbench (all runs pass), constraints for the `func` and `shift` modes, and the flow through placement with the floorplan, pin and scan checks. `signoff run signoff/shikoku_idu.toml --only lock,design,bench,mutants` passes, and the early check of the placed database (`--early`) passes its constraint and tap items.

Open, each with its figure in `signoff/pending`:

- Mutants meet both bars on the default draw (28 of 30, 18 of 20 in control logic), but another draw (`--seed 2`) catches 25 of 30, one under the bar: three age-matrix mutants in rare entry orders and two allocation-tree mutants survive there.
- Setup after the tree: -183.0 ps at global route (r05). Detailed routing, the final database, GDS and every check that needs them (timing at all corners, electrical, power, IR drop, DRC, LVS, equivalence, gate-level simulation, crossings on the final netlist) wait for the RTL fixes that r05 names.
- Coverage, which runs from RTL freeze on. The RTL is not frozen yet.
- The net `scan_en` has 8,631 loads and is not buffered by the flow yet.
- The design is about 71,000 cells against the 50,000 planned, mostly in the rename unit's reader counts and region state (runs r01 and r02).

## 3 Test

The test command is the one that CI runs:

    make ci

It runs `signoff` on the design, the testbench and its mutants, the flow through placement with its failure checks (a constraint that matches nothing, an unconstrained endpoint, an illegal macro, an unconnected supply), the early constraint and tap checks on the placed database, and the floorplan check with its self-test. It ends with a line giving the number of steps passed and failed, and takes about 20 minutes with four threads. `.ci/run` installs any missing plain tool and then runs the same command.

`make signoff` rebuilds the design to GDS, runs the whole `signoff run signoff/shikoku_idu.toml` and then every own check on the final database. It has not been run yet, because the flow has reached global route only.

The project's own checks have make targets of their own: `check-floorplan`, `check-scan` (shift through all nine chains), `check-xprop` (four-state Icarus run), `check-shares` (hold buffers and SLVT), `check-fill` (fill-bus positions and budgets) and `clock-report` (skew and insertion at every flop and macro clock pin). Each has a self-test on a damaged input.

## 4 Required tools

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

## 5 Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the unit, one module per file; `rtl/macros/` holds the behavioural models of the three macro types |
| `tb/`, `model/` | Testbench and reference model |
| `constraints/` | SDC by mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their settings |
| `scripts/` | Own checks and pictures |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `doc/` | Specification, interface, floorplan note, integration notes and review table |
| `runs/` | Run table and run records |
