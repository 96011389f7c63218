// ----------------------------------------------------------------------------
// idu_cmd_source.sv   Command processor model driving instruction pairs
// ----------------------------------------------------------------------------

module idu_cmd_source (
  input  logic         clk,
  input  longint       cycle,
  input  logic         cmd_ready,
  output logic         cmd_valid,
  output logic [255:0] cmd_data
);

  import idu_tb_pkg::*;

  longint last_accept;
  longint accepted;

  initial begin
    cmd_valid   = 1'b0;
    cmd_data    = '0;
    last_accept = 0;
    accepted    = 0;
  end

  // Acceptance
  always @(posedge clk) begin
    if (cmd_valid && cmd_ready) begin
      if (pair_queue.size() == 0) begin
        bench_fail($sformatf("cycle %0d: command source accepted with an empty queue", cycle));
      end else begin
        void'(pair_queue.pop_front());
        void'(pair_gap.pop_front());
      end
      last_accept = cycle;
      accepted++;
    end
  end

  // Next pair as soon as it may go
  always @(negedge clk) begin
    if (!source_pause && pair_queue.size() > 0 && cycle > last_accept + longint'(pair_gap[0])) begin
      cmd_valid <= 1'b1;
      cmd_data  <= pair_queue[0];
    end else begin
      cmd_valid <= 1'b0;
      cmd_data  <= {8{$urandom}};
    end
  end

endmodule
