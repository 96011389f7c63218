# ------------------------------------------------------------------
# shikoku_idu.toml   Sign-off configuration of the dispatch unit
# ------------------------------------------------------------------

include = "signoff/shikoku_idu.limits.toml"
design  = "design.json"

[files]
synth = "build/shikoku_idu/1_synth.v"
odb   = "build/shikoku_idu/6_final.odb"
gds   = "build/shikoku_idu/6_final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------
# Port budgets beyond the specified ones
# ------------------------------------------------------------------

# Register port inputs take the same share of reg_clk as its outputs,
# and cmd_ready the command budget.
[[timing.port]]
name      = ["reg_req", "reg_we", "reg_addr", "reg_wdata"]
modes     = ["func"]
input_pct = [0.0, 40.0]

[[timing.port]]
name      = ["cmd_ready"]
modes     = ["func"]
output_ns = [0.0, 0.555]

# The scan ports take 40% of their chain's clock in every mode.
[[timing.port]]
name       = ["scan_in", "scan_out"]
modes      = ["func"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# In shift every port takes 40% of its clock, as the scan ports do.
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

# The kit's register-file models have the wrong ports and its RAM model
# merges writes, so the project's own models stand in.
[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.sv"]

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by placement after synthesis"

# ------------------------------------------------------------------
# Power feed points
# ------------------------------------------------------------------

# The chip grid joins the block at the north and south ends of its M9
# straps, so each strap is fed at both ends, 0.8 um in from the end.
# The positions are those of flow/pdn.tcl on the 183.600 x 153.120 um
# die of the first floorplan: straps 1.6 um wide every 12.32 um from
# 3.08 um into the core, VSS first, running from y 2.151 to 150.939 um.
# They must be taken again from the floorplan if the outline changes.
[power]
sources.VDD = [
  ["M9",   11.40,   2.951], ["M9",   11.40, 150.139],
  ["M9",   23.72,   2.951], ["M9",   23.72, 150.139],
  ["M9",   36.04,   2.951], ["M9",   36.04, 150.139],
  ["M9",   48.36,   2.951], ["M9",   48.36, 150.139],
  ["M9",   60.68,   2.951], ["M9",   60.68, 150.139],
  ["M9",   73.00,   2.951], ["M9",   73.00, 150.139],
  ["M9",   85.32,   2.951], ["M9",   85.32, 150.139],
  ["M9",   97.64,   2.951], ["M9",   97.64, 150.139],
  ["M9",  109.96,   2.951], ["M9",  109.96, 150.139],
  ["M9",  122.28,   2.951], ["M9",  122.28, 150.139],
  ["M9",  134.60,   2.951], ["M9",  134.60, 150.139],
  ["M9",  146.92,   2.951], ["M9",  146.92, 150.139],
  ["M9",  159.24,   2.951], ["M9",  159.24, 150.139],
  ["M9",  171.56,   2.951], ["M9",  171.56, 150.139],
]
sources.VSS = [
  ["M9",    5.24,   2.951], ["M9",    5.24, 150.139],
  ["M9",   17.56,   2.951], ["M9",   17.56, 150.139],
  ["M9",   29.88,   2.951], ["M9",   29.88, 150.139],
  ["M9",   42.20,   2.951], ["M9",   42.20, 150.139],
  ["M9",   54.52,   2.951], ["M9",   54.52, 150.139],
  ["M9",   66.84,   2.951], ["M9",   66.84, 150.139],
  ["M9",   79.16,   2.951], ["M9",   79.16, 150.139],
  ["M9",   91.48,   2.951], ["M9",   91.48, 150.139],
  ["M9",  103.80,   2.951], ["M9",  103.80, 150.139],
  ["M9",  116.12,   2.951], ["M9",  116.12, 150.139],
  ["M9",  128.44,   2.951], ["M9",  128.44, 150.139],
  ["M9",  140.76,   2.951], ["M9",  140.76, 150.139],
  ["M9",  153.08,   2.951], ["M9",  153.08, 150.139],
  ["M9",  165.40,   2.951], ["M9",  165.40, 150.139],
  ["M9",  177.72,   2.951], ["M9",  177.72, 150.139],
]

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

# Shift moves only the scan chains, and both reset pins are held
# inactive while it does.
[[crossing]]
scheme = "other"
from   = ["core_rst_n", "reg_rst_n"]
modes  = ["shift"]
reason = "the reset pins are held inactive while the chains shift"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "asynchronous pins, each into a reset synchronizer in every domain it resets"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regport.u_reg.request"]
reason = "request level from the reg_clk side into the core_clk synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regport.u_core.acknowledge"]
reason = "acknowledge level from the core_clk side into the reg_clk synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_regport.u_reg.write", "u_regport.u_reg.address_high",
          "u_regport.u_reg.address_word", "u_regport.u_reg.write_data"]
reason = "access fields held stable by the handshake and read only once the synchronized request is high"

[[crossing]]
scheme = "qualified"
from   = ["u_regport.u_core.read_data"]
reason = "read data held by the core side and loaded only on the rise of the synchronized acknowledge"
