// ----------------------------------------------------------------------------
// idu_fill_stage.sv   One pipeline stage of the fill bus
// ----------------------------------------------------------------------------

module idu_fill_stage
  import idu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_enable,
  input  logic                 in_valid,
  input  logic [FILL_BITS-1:0] in_data,
  output logic                 out_valid,
  output logic [FILL_BITS-1:0] out_data
);

  logic data_clk;

  // Valid
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // Data, clocked only with a beat
  idu_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_data <= in_data;
  end

endmodule
