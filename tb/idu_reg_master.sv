// ----------------------------------------------------------------------------
// idu_reg_master.sv   Management controller model for the register port
// ----------------------------------------------------------------------------

module idu_reg_master (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  output logic        reg_req,
  output logic        reg_we,
  output logic [31:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  import idu_tb_pkg::*;

  localparam int TIMEOUT = 2000;

  // Handshake phase: 0 idle, 1 request, 2 acknowledged, 3 release
  int     phase;
  int     linger;
  longint accesses;
  realtime ack_time;

  initial begin
    reg_req   = 1'b0;
    reg_we    = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;
    phase     = 0;
    linger    = 0;
    accesses  = 0;
    ack_time  = 0;
  end

  // One four-phase access; aborted is set when reg_rst_n cut it short
  task automatic access(input bit we, input logic [31:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit aborted);
    int          waited;
    logic [31:0] held;

    rdata   = '0;
    aborted = 0;
    waited  = 0;

    // Request
    @(negedge reg_clk);
    reg_req   <= 1'b1;
    reg_we    <= we;
    reg_addr  <= address;
    reg_wdata <= wdata;
    phase      = 1;

    // Acknowledge
    do begin
      @(posedge reg_clk);
      waited++;
      if (!reg_rst_n) begin
        aborted = 1;
      end
    end while (!aborted && !reg_ack && waited < TIMEOUT);
    if (!aborted && !reg_ack) begin
      bench_fail($sformatf("register %s of %h never acknowledged", we ? "write" : "read", address));
    end
    ack_time = $realtime;
    rdata    = reg_rdata;
    held     = reg_rdata;
    if (!aborted && we && reg_rdata != 0) begin
      bench_fail($sformatf("reg_rdata is %h during the acknowledge of a write", reg_rdata));
    end

    // Optional dwell with the request still high
    if (!aborted) begin
      phase = 2;
      for (int k = 0; k < linger && !aborted; k++) begin
        @(posedge reg_clk);
        if (!reg_rst_n) begin
          aborted = 1;
        end else if (!reg_ack) begin
          bench_fail($sformatf("reg_ack fell while reg_req was high (address %h)", address));
        end else if (reg_rdata != held) begin
          bench_fail($sformatf("reg_rdata changed during the acknowledge (address %h)", address));
        end
      end
    end

    // Release
    @(negedge reg_clk);
    reg_req <= 1'b0;
    if (!aborted) begin
      phase  = 3;
      waited = 0;
      do begin
        @(posedge reg_clk);
        waited++;
        if (!reg_rst_n) begin
          aborted = 1;
        end
      end while (!aborted && reg_ack && waited < TIMEOUT);
      if (!aborted && reg_ack) begin
        bench_fail($sformatf("reg_ack stayed high after reg_req fell (address %h)", address));
      end
    end

    // A reset in the middle leaves the port idle once it ends
    if (aborted) begin
      while (!reg_rst_n) begin
        @(posedge reg_clk);
      end
    end
    phase = 0;
    accesses++;
  endtask

  task automatic write(input logic [31:0] address, input logic [31:0] wdata);
    logic [31:0] unused;
    bit          aborted;
    access(1'b1, address, wdata, unused, aborted);
  endtask

  task automatic read(input logic [31:0] address, output logic [31:0] rdata);
    bit aborted;
    access(1'b0, address, '0, rdata, aborted);
  endtask

  task automatic expect_read(input logic [31:0] address, input logic [31:0] expected,
                             input logic [31:0] mask = 32'hffff_ffff);
    logic [31:0] rdata;
    read(address, rdata);
    if ((rdata & mask) != (expected & mask)) begin
      bench_fail($sformatf("register %h read %h, expected %h (mask %h)", address, rdata, expected, mask));
    end
  endtask

  // Handshake rules seen at the port
  logic req_seen;
  logic ack_seen;

  initial begin
    req_seen = 1'b0;
    ack_seen = 1'b0;
  end

  always @(posedge reg_clk) begin
    if (reg_rst_n) begin
      if (reg_ack && !ack_seen && !reg_req) begin
        bench_fail("reg_ack rose without a request");
      end
      if (!reg_ack && ack_seen && req_seen && reg_req) begin
        bench_fail("reg_ack fell while the request was still high");
      end
    end
    req_seen <= reg_req;
    ack_seen <= reg_ack;
  end

endmodule
