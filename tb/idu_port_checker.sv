// ----------------------------------------------------------------------------
// idu_port_checker.sv   Reset behaviour and handshake rules at the ports
// ----------------------------------------------------------------------------

module idu_port_checker (
  input  logic        core_clk,
  input  logic        reg_clk,
  input  logic        core_rst_n,
  input  logic        reg_rst_n,
  input  longint      cycle,
  input  logic        cmd_valid,
  input  logic        cmd_ready,
  input  logic        reg_req,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic [3:0]  iss_valid,
  input  logic [3:0]  iss_op_unknown,
  input  logic        fill_out_valid
);

  import idu_tb_pkg::*;

  // Sampled edges with the pin low, and edges since it last went high
  int core_low;
  int core_high;
  int core_last_low;
  int reg_low;
  int reg_high;
  int reg_last_low;

  // Output checks start once both resets have acted
  bit core_started;
  bit reg_started;

  // Read data and acknowledge at the previous reg_clk edge
  logic [31:0] rdata_before;
  logic        ack_before;

  initial begin
    core_low      = 0;
    core_high     = 0;
    core_last_low = 0;
    reg_low       = 0;
    reg_high      = 0;
    reg_last_low  = 0;
    core_started  = 0;
    reg_started   = 0;
    rdata_before  = '0;
    ack_before    = 1'b0;
  end

  // Core clock domain
  always @(posedge core_clk) begin
    bit held;

    if (!core_rst_n) begin
      core_low++;
      core_high = 0;
    end else begin
      if (core_low > 0) begin
        core_last_low = core_low;
      end
      core_low = 0;
      core_high++;
    end
    if (core_low >= 5) begin
      core_started = 1;
    end

    // The reset acts three edges after the pin and leaves three edges after it rises
    held = (core_low >= 5) || (core_rst_n && core_last_low >= 5 && core_high <= 3);

    if (core_started) begin
      if ($isunknown(cmd_ready) || $isunknown(iss_valid) || $isunknown(fill_out_valid)) begin
        bench_fail($sformatf("cycle %0d: unknown value on cmd_ready, iss_*_valid or fill_out_valid", cycle));
      end
      if ((iss_valid & iss_op_unknown) != 0) begin
        bench_fail($sformatf("cycle %0d: unknown bits in a valid issue word", cycle));
      end
    end

    if (held) begin
      if (cmd_ready) begin
        bench_fail($sformatf("cycle %0d: cmd_ready high %0d edges into a core reset", cycle, core_low));
      end
      if (iss_valid != 0) begin
        bench_fail($sformatf("cycle %0d: iss valid %b during a core reset", cycle, iss_valid));
      end
      if (fill_out_valid) begin
        bench_fail($sformatf("cycle %0d: fill_out_valid high during a core reset", cycle));
      end
    end
  end

  // Register clock domain
  always @(posedge reg_clk) begin
    bit held;

    if (!reg_rst_n) begin
      reg_low++;
      reg_high = 0;
    end else begin
      if (reg_low > 0) begin
        reg_last_low = reg_low;
      end
      reg_low = 0;
      reg_high++;
    end
    if (reg_low >= 5) begin
      reg_started = 1;
    end

    held = (reg_low >= 5) || (reg_rst_n && reg_last_low >= 5 && reg_high <= 3);

    if (reg_started) begin
      if ($isunknown(reg_ack) || (reg_ack && $isunknown(reg_rdata))) begin
        bench_fail("unknown value on reg_ack or reg_rdata");
      end
    end
    if (held && reg_ack) begin
      bench_fail($sformatf("reg_ack high %0d reg_clk edges into a register reset", reg_low));
    end

    // reg_rdata changes only as reg_ack rises
    if (reg_started && reg_high > 4 && reg_rdata !== rdata_before && !(reg_ack && !ack_before)) begin
      bench_fail($sformatf("reg_rdata changed from %h to %h without a rise of reg_ack", rdata_before, reg_rdata));
    end
    rdata_before = reg_rdata;
    ack_before   = reg_ack;
  end

  // Concurrent forms of the same rules
  property ready_low_in_reset;
    @(posedge core_clk) (core_low >= 5) |-> !cmd_ready;
  endproperty

  property ack_low_in_reset;
    @(posedge reg_clk) (reg_low >= 5) |-> !reg_ack;
  endproperty

  property ack_needs_request;
    @(posedge reg_clk) disable iff (!reg_rst_n) $rose(reg_ack) |-> reg_req;
  endproperty

  assert property (ready_low_in_reset)
    else bench_fail("assertion: cmd_ready high during core reset");
  assert property (ack_low_in_reset)
    else bench_fail("assertion: reg_ack high during register reset");
  assert property (ack_needs_request)
    else bench_fail("assertion: reg_ack rose without reg_req");

endmodule
