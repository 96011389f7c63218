// ----------------------------------------------------------------------------
// idu_front.sv   Command input, instruction buffer and decode
// ----------------------------------------------------------------------------

module idu_front
  import idu_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     test_enable,

  // Command port
  input  logic                     cmd_valid,
  input  logic [PAIR_BITS-1:0]     cmd_data,
  output logic                     cmd_ready,
  input  logic                     run,

  // Table loading
  input  logic                     seq_write_valid,
  input  logic [SEQ_ROW_BITS-1:0]  seq_write_row,
  input  logic [TEMPLATE_BITS-1:0] seq_write_data,

  // Operations to rename
  output logic [1:0]               dec_valid,
  output template_t                dec_op0,
  output template_t                dec_op1,
  input  logic                     ren_hold,

  output logic                     idle,
  output logic                     pair_accepted
);

  logic                      in_valid;
  logic [PAIR_BITS-1:0]      in_data;
  logic                      in_clk;
  logic                      pair_valid;
  logic [PAIR_BITS-1:0]      pair_data;
  logic                      pair_take;
  logic [IBUF_ADDR_BITS:0]   occupancy;
  logic [IBUF_ADDR_BITS+1:0] rows_claimed;
  logic                      buffer_empty;
  logic                      sequencer_idle;

  logic                      older_simple;
  logic                      older_compound;
  template_t                 older_operation;
  logic [SEQ_ROW_BITS-1:0]   older_start;
  logic [SEQ_ROW_BITS-1:0]   older_count;
  logic                      younger_simple;
  logic                      younger_compound;
  template_t                 younger_operation;
  logic [SEQ_ROW_BITS-1:0]   younger_start;
  logic [SEQ_ROW_BITS-1:0]   younger_count;

  assign pair_accepted = cmd_valid && cmd_ready;

  // Input register, nothing ahead of it because the port leaves 523 ps
  idu_clock_gate u_in_gate (
    .clk         (clk),
    .enable      (pair_accepted),
    .test_enable (test_enable),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data <= cmd_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= pair_accepted;
    end
  end

  // Ready counts the rows of the pair in IN and of one more acceptance,
  // so it can stay a register and need not look at cmd_valid.
  assign rows_claimed = occupancy + in_valid + cmd_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_ready <= 1'b0;
    end else begin
      cmd_ready <= run && (rows_claimed < (IBUF_ADDR_BITS+2)'(IBUF_ROWS));
    end
  end

  // Instruction buffer
  idu_ibuf u_ibuf (
    .clk        (clk),
    .rst        (rst),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .take       (pair_take),
    .pair_valid (pair_valid),
    .pair_data  (pair_data),
    .occupancy  (occupancy),
    .empty      (buffer_empty)
  );

  // Decoders, slot 0 older
  idu_decoder u_decoder0 (
    .instruction (pair_data[INSTR_BITS-1:0]),
    .simple      (older_simple),
    .compound    (older_compound),
    .operation   (older_operation),
    .start_row   (older_start),
    .row_count   (older_count)
  );

  idu_decoder u_decoder1 (
    .instruction (pair_data[PAIR_BITS-1:INSTR_BITS]),
    .simple      (younger_simple),
    .compound    (younger_compound),
    .operation   (younger_operation),
    .start_row   (younger_start),
    .row_count   (younger_count)
  );

  // Expansion and decode register
  idu_sequencer u_sequencer (
    .clk               (clk),
    .rst               (rst),
    .pair_valid        (pair_valid),
    .pair_take         (pair_take),
    .older_simple      (older_simple),
    .older_compound    (older_compound),
    .older_operation   (older_operation),
    .older_start       (older_start),
    .older_count       (older_count),
    .younger_simple    (younger_simple),
    .younger_compound  (younger_compound),
    .younger_operation (younger_operation),
    .younger_start     (younger_start),
    .younger_count     (younger_count),
    .seq_write_valid   (seq_write_valid),
    .seq_write_row     (seq_write_row),
    .seq_write_data    (seq_write_data),
    .dec_valid         (dec_valid),
    .dec_op0           (dec_op0),
    .dec_op1           (dec_op1),
    .ren_hold          (ren_hold),
    .idle              (sequencer_idle)
  );

  assign idle = !in_valid && buffer_empty && sequencer_idle;

endmodule
