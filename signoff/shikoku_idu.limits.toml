# ------------------------------------------------------------------
# shikoku_idu.limits.toml   Specified limits of the dispatch unit
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000          # ceiling, twice the 50,000-cell estimate

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"        # M8 and M9 carry power only

[power]
macro_mw.fakeram_256x64     = 1.5
macro_mw.fakeregfile_64x64  = 0.8
macro_mw.fakeregfile_32x46  = 0.8

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name           = ["reg_clk"]
modes          = ["func"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name           = ["core_clk", "reg_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.033]

# ------------------------------------------------------------------
# Port budgets, functional mode
# ------------------------------------------------------------------

[[timing.port]]
name     = ["cmd_valid", "cmd_data"]
modes    = ["func"]
input_ns = [0.0, 0.555]

[[timing.port]]
name     = ["cmp_*"]
modes    = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name     = ["fill_in_*"]
modes    = ["func"]
input_ns = [0.0, 0.390]

[[timing.port]]
name      = ["iss_*"]
modes     = ["func"]
output_ns = [0.0, 0.445]

[[timing.port]]
name      = ["fill_out_*"]
modes     = ["func"]
output_ns = [0.0, 0.390]

[[timing.port]]
name       = ["reg_ack", "reg_rdata"]
modes      = ["func"]
output_pct = [0.0, 40.0]

# ------------------------------------------------------------------
# Throughput and latency, from the testbench
# ------------------------------------------------------------------

[[goal]]
figure = "bench_stream_cycles"
max    = 520

[[goal]]
figure = "bench_max_issue_latency_cycles"
max    = 10

# ------------------------------------------------------------------
# Outline, fixed at RTL freeze
# ------------------------------------------------------------------

# 184.896 x 154.032 um, 1.2 wide to 1 high at 52% utilization of the
# frozen cell and macro area; it stays unchanged to sign-off.
[[goal]]
figure = "die_area_um2"
min    = 28479.0
max    = 28481.0
