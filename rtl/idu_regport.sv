// ----------------------------------------------------------------------------
// idu_regport.sv   Management register port across two clocks
// ----------------------------------------------------------------------------

module idu_regport
  import idu_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     core_rst,
  input  logic                     port_rst_core,
  input  logic                     reg_clk,
  input  logic                     reg_rst,

  // Management controller
  input  logic                     reg_req,
  input  logic                     reg_we,
  input  logic [31:0]              reg_addr,
  input  logic [31:0]              reg_wdata,
  output logic                     reg_ack,
  output logic [31:0]              reg_rdata,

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

  logic        request;
  logic        write;
  logic        address_high;
  logic [5:0]  address_word;
  logic [31:0] write_data;
  logic        acknowledge;
  logic [31:0] read_data;

  // reg_clk side
  idu_regport_reg u_reg (
    .clk               (reg_clk),
    .rst               (reg_rst),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .request           (request),
    .write             (write),
    .address_high      (address_high),
    .address_word      (address_word),
    .write_data        (write_data),
    .acknowledge_async (acknowledge),
    .read_data_async   (read_data)
  );

  // core_clk side
  idu_regport_core u_core (
    .clk             (core_clk),
    .core_rst        (core_rst),
    .port_rst        (port_rst_core),
    .request_async   (request),
    .write           (write),
    .address_high    (address_high),
    .address_word    (address_word),
    .write_data      (write_data),
    .acknowledge     (acknowledge),
    .read_data       (read_data),
    .idle            (idle),
    .free_count      (free_count),
    .pair_accepted   (pair_accepted),
    .renamed_count   (renamed_count),
    .retired_count   (retired_count),
    .hold_cycle      (hold_cycle),
    .run             (run),
    .seq_write_valid (seq_write_valid),
    .seq_write_row   (seq_write_row),
    .seq_write_data  (seq_write_data)
  );

endmodule
