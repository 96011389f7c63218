# Shikoku-IDU

Shikoku-IDU is the out-of-order dispatch unit of one inference-accelerator core. It takes pairs of tensor instructions from the command processor, renames their scratchpad buffers onto 256 physical regions and issues operations to the matrix, vector, load and store engines as their sources complete, in ASAP7 at 900 MHz with 16 SRAM macros.

Layout picture: to be added from runs/ once a placed run is recorded.

The design is not signed off.

## 1 Targets

The targets below are those of the specification and its locked limits. Figures from before the clock tree and routing are estimates, and so is any figure that rests on the typical-only macro views.

| Target | Limit | Measured |
|---|---|---|
| core_clk period, setup and hold slack | 1.111 ns, no negative slack | setup -232 ps after placement, ideal clocks |
| reg_clk period | 5.0 ns | not yet measured |
| Scan shift period, both clocks | 10.0 ns | not yet measured |
| Clock uncertainty | 33 ps setup, 8 ps hold | in the constraints |
| Input delay: command, completion, fill bus | 555, 500, 390 ps | in the constraints |
| Output delay: issue, fill bus | 445, 390 ps | in the constraints |
| Register port delay | 40% of reg_clk | in the constraints |
| Clock skew, flops and macro pins | at most 80 ps | not yet measured |
| Clock insertion delay, flops and macro pins | at most 350 ps | not yet measured |
| Hold buffers | at most 10% of cell area | not yet measured |
| SLVT cells | at most 32% of cells | 4.5% after placement |
| Static IR drop | at most 2% per rail | not yet measured |
| Outline | 1.2 wide to 1 high | 183.6 x 153.1 um die, 1.199 to 1 |
| Utilization | 52% | 52.0% at floorplan, 54.5% after placement |
| Signal layers | M2 to M7 | M2 to M7 in the placed database |
| Cells | about 50,000, at most 100,000 | 79,104 after synthesis |
| Stream of 1,000 independent operations | at most 520 cycles | 507 cycles (RTL testbench) |
| Acceptance to issue, idle unit | at most 10 cycles | 8 cycles (RTL testbench) |

## 2 Test

The test command is the one that CI runs:

    make ci

It runs `signoff` on the design, the testbench and its mutants, the flow through placement, the early constraint and tap checks on the placed database, and the floorplan check with its self-test. It ends with a line giving the number of steps passed and failed. `.ci/run` installs any missing plain tool and then runs the same command.

## 3 Required tools

The following tools must be on the path:

| Tool | Use |
|---|---|
| `signoff` | Sign-off checks |
| Yosys with `read_slang` built in | Synthesis |
| OpenROAD and OpenSTA (`openroad`, `sta`) | Floorplan, placement, timing, floorplan check |
| Verilator 5.046 | Testbench |
| Icarus Verilog | Four-state simulation |
| KLayout | GDS |
| GNU make, Python 3, `/usr/bin/time` | Flow driver |

The ASAP7 platform files are read in place from `$FLOW_HOME/platforms/asap7`.

## 4 Open items

The following items are open:

- The flow ends at placement. Clock tree, routing, the final database and GDS are not built, so no timing, power, drop or layout figure exists yet.
- The testbench catches 25 of 30 mutants and 10 of 20 in control logic, below the bars of 85% and 70%.
- The first floorplan holds about 79,000 cells in a 183.6 x 153.1 um die, well above the 50,000-cell estimate, and the outline is not frozen. The power feed points of the sign-off configuration follow that floorplan.
- Each miss stands with its figure or reason in `signoff/pending`.
