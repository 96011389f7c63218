// ----------------------------------------------------------------------------
// idu_regport_reg.sv   Register port, reg_clk side
// ----------------------------------------------------------------------------

module idu_regport_reg (
  input  logic        clk,
  input  logic        rst,

  // Management controller
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [31:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // To and from the core side
  output logic        request,
  output logic        write,
  output logic        address_high,
  output logic [5:0]  address_word,
  output logic [31:0] write_data,
  input  logic        acknowledge_async,
  input  logic [31:0] read_data_async
);

  logic acknowledge;
  logic acknowledge_rise;

  // Request level
  always_ff @(posedge clk) begin
    if (rst) begin
      request <= 1'b0;
    end else begin
      request <= reg_req;
    end
  end

  // Access fields, held stable by the handshake once request is high
  always_ff @(posedge clk) begin
    write        <= reg_we;
    address_high <= |reg_addr[31:8];
    address_word <= reg_addr[7:2];
    write_data   <= reg_wdata;
  end

  // Acknowledge from the core side
  idu_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk      (clk),
    .rst      (rst),
    .async_in (acknowledge_async),
    .sync_out (acknowledge)
  );

  assign acknowledge_rise = acknowledge && !reg_ack;

  // The core side holds its read data from before it raises the
  // acknowledge until the acknowledge falls, so it is stable here.
  always_ff @(posedge clk) begin
    if (rst) begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= acknowledge;
      if (acknowledge_rise) begin
        reg_rdata <= read_data_async;
      end
    end
  end

endmodule
