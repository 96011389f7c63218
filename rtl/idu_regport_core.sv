// ----------------------------------------------------------------------------
// idu_regport_core.sv   Register port, core_clk side and registers
// ----------------------------------------------------------------------------

module idu_regport_core
  import idu_pkg::*;
(
  input  logic                     clk,
  input  logic                     core_rst,
  input  logic                     port_rst,

  // From and to the reg_clk side
  input  logic                     request_async,
  input  logic                     write,
  input  logic                     address_high,
  input  logic [5:0]               address_word,
  input  logic [31:0]              write_data,
  output logic                     acknowledge,
  output logic [31:0]              read_data,

  // Unit status
  input  logic                     idle,
  input  logic [8:0]               free_count,
  input  logic                     pair_accepted,
  input  logic [1:0]               renamed_count,
  input  logic [1:0]               retired_count,
  input  logic                     hold_cycle,

  // Control and table loading
  output logic                     run,
  output logic                     seq_write_valid,
  output logic [SEQ_ROW_BITS-1:0]  seq_write_row,
  output logic [TEMPLATE_BITS-1:0] seq_write_data
);

  // Word addresses
  localparam logic [5:0] WORD_CTRL         = 6'h00;
  localparam logic [5:0] WORD_STATUS       = 6'h01;
  localparam logic [5:0] WORD_PAIR_COUNT   = 6'h02;
  localparam logic [5:0] WORD_RENAME_COUNT = 6'h03;
  localparam logic [5:0] WORD_RETIRE_COUNT = 6'h04;
  localparam logic [5:0] WORD_HOLD_COUNT   = 6'h05;
  localparam logic [5:0] WORD_SEQ_ROW      = 6'h08;
  localparam logic [5:0] WORD_SEQ_DATA_LO  = 6'h09;
  localparam logic [5:0] WORD_SEQ_DATA_HI  = 6'h0A;

  logic                    request;
  logic                    access;
  logic                    write_access;
  logic [31:0]             read_value;
  logic [SEQ_ROW_BITS-1:0] seq_row;
  logic [31:0]             seq_data_low;
  logic [31:0]             seq_data_high;
  logic                    pair_strobe;
  logic [1:0]              renamed_strobe;
  logic [1:0]              retired_strobe;
  logic                    hold_strobe;
  logic [31:0]             pair_counter;
  logic [31:0]             rename_counter;
  logic [31:0]             retire_counter;
  logic [31:0]             hold_counter;
  logic                    status_idle;
  logic [8:0]              status_free_count;

  // Request from the reg_clk side
  idu_sync #(.WIDTH(1)) u_request_sync (
    .clk      (clk),
    .rst      (port_rst),
    .async_in (request_async),
    .sync_out (request)
  );

  // One access per request, never while the core is in reset
  assign access       = request && !acknowledge && !core_rst;
  assign write_access = access && write && !address_high;

  always_ff @(posedge clk) begin
    if (port_rst) begin
      acknowledge <= 1'b0;
    end else if (access) begin
      acknowledge <= 1'b1;
    end else if (!request) begin
      acknowledge <= 1'b0;
    end
  end

  // Status sampled ahead of the read multiplexer
  // The idle term gathers every unit of the die, so it is registered here
  // and a read returns the state of one cycle earlier.
  always_ff @(posedge clk) begin
    status_idle       <= idle;
    status_free_count <= free_count;
  end

  // Read multiplexer
  always_comb begin
    read_value = '0;
    if (!address_high) begin
      case (address_word)
        WORD_CTRL:         read_value = {31'd0, run};
        WORD_STATUS:       read_value = {15'd0, status_free_count, 6'd0, run, status_idle};
        WORD_PAIR_COUNT:   read_value = pair_counter;
        WORD_RENAME_COUNT: read_value = rename_counter;
        WORD_RETIRE_COUNT: read_value = retire_counter;
        WORD_HOLD_COUNT:   read_value = hold_counter;
        WORD_SEQ_ROW:      read_value = {23'd0, seq_row};
        WORD_SEQ_DATA_LO:  read_value = seq_data_low;
        WORD_SEQ_DATA_HI:  read_value = seq_data_high;
        default:           read_value = '0;
      endcase
    end
  end

  // Read data holding register, zero after a write
  always_ff @(posedge clk) begin
    if (port_rst) begin
      read_data <= '0;
    end else if (access) begin
      read_data <= write ? 32'd0 : read_value;
    end
  end

  // Control
  always_ff @(posedge clk) begin
    if (core_rst) begin
      run <= 1'b1;
    end else if (write_access && (address_word == WORD_CTRL)) begin
      run <= write_data[0];
    end
  end

  // Sequence-table window, committed by the high word
  always_ff @(posedge clk) begin
    if (port_rst) begin
      seq_row         <= '0;
      seq_data_low    <= '0;
      seq_data_high   <= '0;
      seq_write_valid <= 1'b0;
    end else begin
      seq_write_valid <= write_access && (address_word == WORD_SEQ_DATA_HI);
      if (seq_write_valid) begin
        seq_row <= seq_row + 1'b1;
      end else if (write_access && (address_word == WORD_SEQ_ROW)) begin
        seq_row <= write_data[SEQ_ROW_BITS-1:0];
      end
      if (write_access && (address_word == WORD_SEQ_DATA_LO)) begin
        seq_data_low <= write_data;
      end
      if (write_access && (address_word == WORD_SEQ_DATA_HI)) begin
        seq_data_high <= write_data;
      end
    end
  end

  assign seq_write_row  = seq_row;
  assign seq_write_data = {seq_data_high, seq_data_low};

  // Status strobes, registered ahead of the counters
  always_ff @(posedge clk) begin
    if (core_rst) begin
      pair_strobe    <= 1'b0;
      renamed_strobe <= 2'd0;
      retired_strobe <= 2'd0;
      hold_strobe    <= 1'b0;
    end else begin
      pair_strobe    <= pair_accepted;
      renamed_strobe <= renamed_count;
      retired_strobe <= retired_count;
      hold_strobe    <= hold_cycle;
    end
  end

  // Counters, wrapping
  always_ff @(posedge clk) begin
    if (core_rst) begin
      pair_counter   <= '0;
      rename_counter <= '0;
      retire_counter <= '0;
      hold_counter   <= '0;
    end else begin
      pair_counter   <= pair_counter + pair_strobe;
      rename_counter <= rename_counter + {30'd0, renamed_strobe};
      retire_counter <= retire_counter + {30'd0, retired_strobe};
      hold_counter   <= hold_counter + hold_strobe;
    end
  end

endmodule
