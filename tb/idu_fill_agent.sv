// ----------------------------------------------------------------------------
// idu_fill_agent.sv   Load DMA fill beats and their east-side check
// ----------------------------------------------------------------------------

module idu_fill_agent (
  input  logic         clk,
  input  logic         core_rst_n,
  input  longint       cycle,
  output logic         fill_in_valid,
  output logic [287:0] fill_in_data,
  input  logic         fill_out_valid,
  input  logic [287:0] fill_out_data
);

  import idu_tb_pkg::*;

  // Beats on the west port of the last cycles, index = cycle modulo 4
  logic         sent_valid [4];
  logic [287:0] sent_data  [4];

  // Core reset pin: sampled edges since it was last low, and whether the
  // first reset has acted
  longint since_reset;
  int     low_edges;
  bit     started;

  longint beats_sent;
  longint beats_received;
  longint beats_dropped;

  initial begin
    fill_in_valid  = 1'b0;
    fill_in_data   = '0;
    since_reset    = 0;
    low_edges      = 0;
    started        = 0;
    beats_sent     = 0;
    beats_received = 0;
    beats_dropped  = 0;
    for (int k = 0; k < 4; k++) begin
      sent_valid[k] = 1'b0;
      sent_data[k]  = '0;
    end
  end

  // West side
  always @(negedge clk) begin
    logic [287:0] data;
    for (int w = 0; w < 9; w++) begin
      data[w*32 +: 32] = $urandom;
    end
    fill_in_data <= data;
    if (fill_enable && (core_rst_n || fill_in_reset) && $urandom_range(99, 0) < fill_percent) begin
      fill_in_valid <= 1'b1;
    end else begin
      fill_in_valid <= 1'b0;
    end
  end

  // East side: every beat arrives two cycles later, unless a core reset was near
  always @(posedge clk) begin
    int now;
    int then;

    now  = int'(cycle % 4);
    then = int'((cycle + 2) % 4);

    if (!core_rst_n) begin
      since_reset = 0;
      low_edges++;
      if (low_edges >= 5) begin
        started = 1;
      end
    end else begin
      since_reset++;
      low_edges = 0;
    end

    if (!started) begin
      // Nothing is judged before the first reset has acted
    end else if (fill_out_valid) begin
      if (cycle < 2 || !sent_valid[then] || fill_out_data != sent_data[then]) begin
        bench_fail($sformatf("cycle %0d: fill beat on the east port that left the west port two cycles before does not match",
                             cycle));
      end else begin
        beats_received++;
      end
    end else if (cycle >= 2 && sent_valid[then]) begin
      if (since_reset < 6) begin
        beats_dropped++;
      end else begin
        bench_fail($sformatf("cycle %0d: fill beat sent in cycle %0d was lost", cycle, cycle - 2));
      end
    end

    sent_valid[now] = fill_in_valid;
    sent_data[now]  = fill_in_data;
    if (fill_in_valid) begin
      beats_sent++;
    end
  end

endmodule
