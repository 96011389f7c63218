// ----------------------------------------------------------------------------
// idu_engine_model.sv   Engine model completing issued operations
// ----------------------------------------------------------------------------

module idu_engine_model #(
  parameter int ENGINE = 0
) (
  input  logic        clk,
  input  logic        core_rst_n,
  input  longint      cycle,
  input  logic        iss_valid,
  input  logic [69:0] iss_op,
  output logic        cmp_valid,
  output logic [7:0]  cmp_region
);

  import idu_pkg::*;
  import idu_tb_pkg::*;

  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;

  // Operations in flight
  int     pending_region [$];
  longint pending_ready  [$];
  longint pending_func   [$];

  // Credit bookkeeping
  int     outstanding;
  int     max_outstanding;
  longint issued_total;
  longint completed_total;
  longint completed_before [4];
  int     junk_region;
  bit     driving_junk;

  initial begin
    cmp_valid       = 1'b0;
    cmp_region      = '0;
    outstanding     = 0;
    max_outstanding = 0;
    issued_total    = 0;
    completed_total = 0;
    junk_region     = 0;
    driving_junk    = 0;
    for (int k = 0; k < 4; k++) begin
      completed_before[k] = 0;
    end
  end

  // Issue side, sampled at the end of each cycle
  always @(posedge clk) begin
    longint func;
    int     latency;

    if (!core_rst_n) begin
      pending_region.delete();
      pending_ready.delete();
      pending_func.delete();
      outstanding     = 0;
      issued_total    = 0;
      completed_total = 0;
      for (int k = 0; k < 4; k++) begin
        completed_before[k] = 0;
      end
    end else begin
      if (cmp_valid && !driving_junk) begin
        outstanding--;
        completed_total++;
      end

      // completed_before[k]: completions on the port up to cycle-k
      for (int k = 3; k > 0; k--) begin
        completed_before[k] = completed_before[k-1];
      end
      completed_before[0] = completed_total;

      if (iss_valid) begin
        outstanding++;
        issued_total++;
        if (outstanding > max_outstanding) begin
          max_outstanding = outstanding;
        end
        if (outstanding > ENGINE_CREDITS) begin
          bench_fail($sformatf("cycle %0d: engine %0d has %0d operations issued and not completed",
                               cycle, ENGINE, outstanding));
        end

        // A credit returns in the cycle after the completion is registered
        if (issued_total > ENGINE_CREDITS + completed_before[3]) begin
          bench_fail($sformatf("cycle %0d: engine %0d issue %0d exceeds 16 credits plus %0d completions up to cycle %0d",
                               cycle, ENGINE, issued_total, completed_before[3], cycle - 3));
        end

        func    = longint'(iss_op[42:8]);
        latency = latency_min[ENGINE];
        if (latency_max[ENGINE] > latency) begin
          latency = latency + int'($urandom_range(latency_max[ENGINE] - latency, 0));
        end
        pending_region.push_back(int'(iss_op[7:0]));
        pending_func.push_back(func);
        if (hold_func.exists(func)) begin
          pending_ready.push_back(NEVER);
        end else begin
          pending_ready.push_back(cycle + longint'(latency));
        end
      end
    end
  end

  // Completion side, driven in the middle of the cycle
  always @(negedge clk) begin
    int     chosen;
    int     ready_count;
    longint ready;

    cmp_valid    <= 1'b0;
    cmp_region   <= '0;
    chosen        = -1;
    ready_count   = 0;
    driving_junk  = 0;

    if (!core_rst_n) begin
      // The engine is in reset, but a stray completion must still be ignored
      if (junk_in_reset && $urandom_range(1, 0) == 1) begin
        junk_region   = (junk_region + 37) % NUM_REGIONS;
        driving_junk  = 1;
        cmp_valid    <= 1'b1;
        cmp_region <= 8'(junk_region);
      end
    end else if ($urandom_range(99, 0) >= stall_percent[ENGINE]) begin
      foreach (pending_ready[i]) begin
        ready = pending_ready[i];
        if (ready == NEVER && release_cycle.exists(pending_func[i])) begin
          ready = release_cycle[pending_func[i]];
        end
        if (ready <= cycle) begin
          ready_count++;
          if (chosen < 0) begin
            chosen = i;
          end else if (random_order[ENGINE] && $urandom_range(ready_count - 1, 0) == 0) begin
            chosen = i;
          end
        end
      end
      if (chosen >= 0) begin
        cmp_valid  <= 1'b1;
        cmp_region <= 8'(pending_region[chosen]);
        pending_region.delete(chosen);
        pending_ready.delete(chosen);
        pending_func.delete(chosen);
      end
    end
  end

endmodule
