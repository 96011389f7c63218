// ----------------------------------------------------------------------------
// scan_shift_tb.sv   Shift bench for the stitched scan chains
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS    = 9;
  localparam int  MAX_BITS  = 65536;
  localparam real PERIOD_NS = 10.0;

  // Clocks and inputs
  logic         core_clk      = 1'b0;
  logic         reg_clk       = 1'b0;
  logic         core_rst_n    = 1'b1;
  logic         reg_rst_n     = 1'b1;
  logic         scan_en       = 1'b1;
  logic [8:0]   scan_in       = '0;
  logic         cmd_valid     = 1'b0;
  logic [255:0] cmd_data      = '0;
  logic         reg_req       = 1'b0;
  logic         reg_we        = 1'b0;
  logic [31:0]  reg_addr      = '0;
  logic [31:0]  reg_wdata     = '0;
  logic         cmp_mat_valid = 1'b0;
  logic         cmp_vec_valid = 1'b0;
  logic         cmp_ld_valid  = 1'b0;
  logic         cmp_st_valid  = 1'b0;
  logic [7:0]   cmp_mat_region = '0;
  logic [7:0]   cmp_vec_region = '0;
  logic [7:0]   cmp_ld_region  = '0;
  logic [7:0]   cmp_st_region  = '0;
  logic         fill_in_valid = 1'b0;
  logic [287:0] fill_in_data  = '0;

  // Outputs
  wire          cmd_ready;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire          iss_mat_valid;
  wire          iss_vec_valid;
  wire          iss_ld_valid;
  wire          iss_st_valid;
  wire  [69:0]  iss_mat_op;
  wire  [69:0]  iss_vec_op;
  wire  [69:0]  iss_ld_op;
  wire  [69:0]  iss_st_op;
  wire          fill_out_valid;
  wire  [287:0] fill_out_data;
  wire  [8:0]   scan_out;

  shikoku_idu dut (
    .core_clk       (core_clk),
    .reg_clk        (reg_clk),
    .core_rst_n     (core_rst_n),
    .reg_rst_n      (reg_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .cmd_valid      (cmd_valid),
    .cmd_data       (cmd_data),
    .cmd_ready      (cmd_ready),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .iss_mat_valid  (iss_mat_valid),
    .iss_mat_op     (iss_mat_op),
    .iss_vec_valid  (iss_vec_valid),
    .iss_vec_op     (iss_vec_op),
    .iss_ld_valid   (iss_ld_valid),
    .iss_ld_op      (iss_ld_op),
    .iss_st_valid   (iss_st_valid),
    .iss_st_op      (iss_st_op),
    .cmp_mat_valid  (cmp_mat_valid),
    .cmp_mat_region (cmp_mat_region),
    .cmp_vec_valid  (cmp_vec_valid),
    .cmp_vec_region (cmp_vec_region),
    .cmp_ld_valid   (cmp_ld_valid),
    .cmp_ld_region  (cmp_ld_region),
    .cmp_st_valid   (cmp_st_valid),
    .cmp_st_region  (cmp_st_region),
    .fill_in_valid  (fill_in_valid),
    .fill_in_data   (fill_in_data),
    .fill_out_valid (fill_out_valid),
    .fill_out_data  (fill_out_data)
  );

  // Both clocks shift at 10 ns, in phase
  always #(PERIOD_NS / 2.0) core_clk = !core_clk;
  always #(PERIOD_NS / 2.0) reg_clk  = !reg_clk;

  // Chain lengths and inversions from the netlist
  int          chain_length   [CHAINS];
  int          chain_parity   [CHAINS];
  int          pattern_bits;
  bit          shifted        [CHAINS][MAX_BITS];
  int          compared       [CHAINS];
  int          mismatches     [CHAINS];
  int          first_mismatch [CHAINS];
  int unsigned state          [CHAINS];
  int          longest;
  int          cycles;
  int          failures;
  logic        expected;

  // Pseudo-random pattern, one generator per chain
  function automatic int unsigned next_state(int unsigned value);
    int unsigned result;
    result = value ^ (value << 13);
    result = result ^ (result >> 17);
    result = result ^ (result << 5);
    return result;
  endfunction

  initial begin
    failures = 0;
    longest  = 0;
    if (!$value$plusargs("pattern_bits=%d", pattern_bits)) begin
      pattern_bits = 256;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      string length_arg;
      string parity_arg;
      int    length;
      int    parity;
      length_arg = $sformatf("chain_length_%0d=%%d", chain);
      parity_arg = $sformatf("chain_parity_%0d=%%d", chain);
      if (!$value$plusargs(length_arg, length) || !$value$plusargs(parity_arg, parity)) begin
        $display("BENCH FAIL chain %0d has no length or parity argument", chain);
        $finish;
      end
      chain_length[chain] = length;
      chain_parity[chain] = parity;
      if (chain_length[chain] < 1) begin
        $display("BENCH FAIL chain %0d has length %0d", chain, chain_length[chain]);
        $finish;
      end
      if (chain_length[chain] > longest) begin
        longest = chain_length[chain];
      end
      compared[chain]       = 0;
      mismatches[chain]     = 0;
      first_mismatch[chain] = -1;
      state[chain]          = 32'h1234_5678 + 32'h0101_0101 * (chain + 1);
    end
    cycles = longest + pattern_bits;
    if (cycles > MAX_BITS) begin
      $display("BENCH FAIL %0d shift cycles exceed the bench's %0d", cycles, MAX_BITS);
      $finish;
    end

    // Inputs change on the falling edge, outputs are read just before it
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle > 0 && cycle - 1 >= chain_length[chain] - 1 && compared[chain] < pattern_bits) begin
          expected = shifted[chain][cycle - chain_length[chain]] ^ chain_parity[chain][0];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = cycle - 1;
            end
          end
        end
        state[chain]            = next_state(state[chain]);
        shifted[chain][cycle]   = state[chain][7];
        scan_in[chain]          = state[chain][7];
      end
    end
    // One line per chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %0d length %0d parity %0d compared %0d mismatches %0d first_mismatch_cycle %0d",
               chain, chain_length[chain], chain_parity[chain], compared[chain], mismatches[chain],
               first_mismatch[chain]);
      if (compared[chain] != pattern_bits || mismatches[chain] != 0) begin
        failures++;
      end
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d chain(s)", failures);
    end
    $finish;
  end

endmodule
