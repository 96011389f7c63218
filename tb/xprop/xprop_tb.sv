// ----------------------------------------------------------------------------
// xprop_tb.sv   Four-state bench for unknown control outputs
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module xprop_tb;

  localparam real CORE_PERIOD_NS = 1.111;
  localparam real REG_PERIOD_NS  = 5.0;
  localparam int  RESET_EDGES    = 4;
  localparam int  RESET_HOLD_NS  = 60;
  localparam int  IDLE_CYCLES    = 300;
  localparam int  PAIRS          = 8;
  localparam int  FILL_BEATS     = 12;
  localparam int  ENGINE_LATENCY = 6;
  localparam int  TIMEOUT_CYCLES = 2000;
  localparam int  SIGNALS        = 8;

  // Clocks and inputs, all driven from time zero
  logic            core_clk      = 1'b0;
  logic            reg_clk       = 1'b0;
  logic            core_rst_n    = 1'b0;
  logic            reg_rst_n     = 1'b0;
  logic            scan_en       = 1'b0;
  logic [8:0]      scan_in       = '0;
  logic            cmd_valid     = 1'b0;
  logic [255:0]    cmd_data      = '0;
  logic            reg_req       = 1'b0;
  logic            reg_we        = 1'b0;
  logic [31:0]     reg_addr      = '0;
  logic [31:0]     reg_wdata     = '0;
  logic [3:0]      cmp_valid     = '0;
  logic [3:0][7:0] cmp_region    = '0;
  logic            fill_in_valid = 1'b0;
  logic [287:0]    fill_in_data  = '0;

  // Outputs
  wire             cmd_ready;
  wire             reg_ack;
  wire  [31:0]     reg_rdata;
  wire  [3:0]      iss_valid;
  wire  [3:0][69:0] iss_op;
  wire             fill_out_valid;
  wire  [287:0]    fill_out_data;
  wire  [8:0]      scan_out;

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
    .iss_mat_valid  (iss_valid[0]),
    .iss_mat_op     (iss_op[0]),
    .iss_vec_valid  (iss_valid[1]),
    .iss_vec_op     (iss_op[1]),
    .iss_ld_valid   (iss_valid[2]),
    .iss_ld_op      (iss_op[2]),
    .iss_st_valid   (iss_valid[3]),
    .iss_st_op      (iss_op[3]),
    .cmp_mat_valid  (cmp_valid[0]),
    .cmp_mat_region (cmp_region[0]),
    .cmp_vec_valid  (cmp_valid[1]),
    .cmp_vec_region (cmp_region[1]),
    .cmp_ld_valid   (cmp_valid[2]),
    .cmp_ld_region  (cmp_region[2]),
    .cmp_st_valid   (cmp_valid[3]),
    .cmp_st_region  (cmp_region[3]),
    .fill_in_valid  (fill_in_valid),
    .fill_in_data   (fill_in_data),
    .fill_out_valid (fill_out_valid),
    .fill_out_data  (fill_out_data)
  );

  always #(CORE_PERIOD_NS / 2.0) core_clk = !core_clk;
  always #(REG_PERIOD_NS / 2.0)  reg_clk  = !reg_clk;

  // ==========================================================================
  // Reset edges and unknown outputs
  // ==========================================================================

  // A test may leave one reset unapplied to show that the check fails
  string       unapplied;
  int          core_edges;
  int          reg_edges;
  string       signal_name   [SIGNALS];
  int          checks        [SIGNALS];
  int          unknowns      [SIGNALS];
  realtime     first_unknown [SIGNALS];
  int          data_checks   [3];
  int          data_unknowns [3];
  realtime     data_first    [3];

  initial begin
    signal_name = '{"cmd_ready", "reg_ack", "iss_mat_valid", "iss_vec_valid", "iss_ld_valid",
                    "iss_st_valid", "fill_out_valid", "scan_out"};
    for (int index = 0; index < SIGNALS; index++) begin
      checks[index]        = 0;
      unknowns[index]      = 0;
      first_unknown[index] = 0.0;
    end
    for (int index = 0; index < 3; index++) begin
      data_checks[index]   = 0;
      data_unknowns[index] = 0;
      data_first[index]    = 0.0;
    end
    core_edges = 0;
    reg_edges  = 0;
  end

  always @(posedge core_clk) begin
    core_edges <= core_edges + 1;
  end

  always @(posedge reg_clk) begin
    reg_edges <= reg_edges + 1;
  end

  function automatic void note(int index, logic unknown);
    checks[index]++;
    if (unknown) begin
      if (unknowns[index] == 0) begin
        first_unknown[index] = $realtime;
      end
      unknowns[index]++;
    end
  endfunction

  function automatic void note_data(int index, logic unknown);
    data_checks[index]++;
    if (unknown) begin
      if (data_unknowns[index] == 0) begin
        data_first[index] = $realtime;
      end
      data_unknowns[index]++;
    end
  endfunction

  // Core outputs from the fourth core edge after the reset pin fell
  always @(negedge core_clk) begin
    if (core_edges == RESET_EDGES) begin
      $display("RESET ACTED at %0.3f ns", $realtime);
    end
    if (core_edges >= RESET_EDGES) begin
      note(0, $isunknown(cmd_ready));
      for (int engine = 0; engine < 4; engine++) begin
        note(2 + engine, $isunknown(iss_valid[engine]));
        if (iss_valid[engine] === 1'b1) begin
          note_data(0, $isunknown(iss_op[engine]));
        end
      end
      note(6, $isunknown(fill_out_valid));
      note(7, $isunknown(scan_out));
      if (fill_out_valid === 1'b1) begin
        note_data(2, $isunknown(fill_out_data));
      end
    end
  end

  // Register outputs from the fourth register edge
  always @(negedge reg_clk) begin
    if (reg_edges >= RESET_EDGES) begin
      note(1, $isunknown(reg_ack));
      if (reg_ack === 1'b1 && !reg_we) begin
        note_data(1, $isunknown(reg_rdata));
      end
    end
  end

  // ==========================================================================
  // Engines: each operation completes a fixed time after its issue
  // ==========================================================================

  logic [ENGINE_LATENCY-1:0] pending_valid  [4];
  logic [ENGINE_LATENCY-1:0][7:0] pending_region [4];
  int                        issued;
  int                        completed;

  initial begin
    issued    = 0;
    completed = 0;
    for (int engine = 0; engine < 4; engine++) begin
      pending_valid[engine] = '0;
      for (int stage = 0; stage < ENGINE_LATENCY; stage++) begin
        pending_region[engine][stage] = '0;
      end
    end
  end

  always @(negedge core_clk) begin
    logic [69:0] word;
    for (int engine = 0; engine < 4; engine++) begin
      cmp_valid[engine]  = pending_valid[engine][ENGINE_LATENCY-1] && core_rst_n;
      cmp_region[engine] = pending_region[engine][ENGINE_LATENCY-1];
      if (cmp_valid[engine]) begin
        completed++;
      end
      for (int stage = ENGINE_LATENCY - 1; stage > 0; stage--) begin
        pending_valid[engine][stage]  = pending_valid[engine][stage-1];
        pending_region[engine][stage] = pending_region[engine][stage-1];
      end
      pending_valid[engine][0]  = (iss_valid[engine] === 1'b1) && core_rst_n;
      word                      = iss_op[engine];
      pending_region[engine][0] = $isunknown(word[7:0]) ? 8'd0 : word[7:0];
      if (pending_valid[engine][0]) begin
        issued++;
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  int reg_accesses;
  int pairs_accepted;
  int fill_sent;
  int fill_received;
  int failures;

  always @(negedge core_clk) begin
    if (fill_out_valid === 1'b1) begin
      fill_received++;
    end
  end

  // Four-phase access on the register port
  task automatic register_access(input logic write, input logic [31:0] address, input logic [31:0] data);
    int waited;
    @(negedge reg_clk);
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    reg_req   = 1'b1;
    waited    = 0;
    while (reg_ack !== 1'b1 && waited < TIMEOUT_CYCLES) begin
      @(negedge reg_clk);
      waited++;
    end
    reg_req = 1'b0;
    while (reg_ack !== 1'b0 && waited < TIMEOUT_CYCLES) begin
      @(negedge reg_clk);
      waited++;
    end
    if (waited < TIMEOUT_CYCLES) begin
      reg_accesses++;
    end
  endtask

  // Simple instruction: kind 01 over one operation template
  function automatic logic [127:0] simple(input int engine, input int destination, input int sources,
                                          input int source);
    logic [127:0] instruction;
    instruction          = '0;
    instruction[127:126] = 2'b01;
    instruction[1:0]     = engine[1:0];
    instruction[2]       = 1'b1;
    instruction[4:3]     = sources[1:0];
    instruction[10:5]    = destination[5:0];
    instruction[16:11]   = source[5:0];
    instruction[63:29]   = 35'h1_2345_6789 + engine;
    return instruction;
  endfunction

  task automatic send_pairs();
    int waited;
    for (int pair = 0; pair < PAIRS; pair++) begin
      @(negedge core_clk);
      cmd_data  = {simple((pair + 1) % 4, 32 + pair, 1, pair), simple(pair % 4, pair, 0, 0)};
      cmd_valid = 1'b1;
      waited    = 0;
      while (cmd_ready !== 1'b1 && waited < TIMEOUT_CYCLES) begin
        @(negedge core_clk);
        waited++;
      end
      if (cmd_ready === 1'b1) begin
        pairs_accepted++;
      end
      @(negedge core_clk);
      cmd_valid = 1'b0;
      cmd_data  = '0;
    end
  endtask

  task automatic send_fill();
    for (int beat = 0; beat < FILL_BEATS; beat++) begin
      @(negedge core_clk);
      fill_in_valid = (beat % 3) != 2;
      fill_in_data  = {9{beat[31:0] ^ 32'hA5C3_0F1E}};
      if (fill_in_valid) begin
        fill_sent++;
      end
    end
    @(negedge core_clk);
    fill_in_valid = 1'b0;
    fill_in_data  = '0;
  endtask

  // ==========================================================================
  // Sequence and results
  // ==========================================================================

  task automatic result(input logic passed, input string item, input string text);
    $display("%-5s %-28s %s", passed ? "PASS" : "FAIL", item, text);
    if (!passed) begin
      failures++;
    end
  endtask

  initial begin
    reg_accesses   = 0;
    pairs_accepted = 0;
    fill_sent      = 0;
    fill_received  = 0;
    failures       = 0;
    if (!$value$plusargs("reset_unapplied=%s", unapplied)) begin
      unapplied = "";
    end
    core_rst_n = (unapplied == "core");
    reg_rst_n  = (unapplied == "reg");

    // Both resets, then release on each clock's falling edge
    #(RESET_HOLD_NS);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;

    // Idle, then a little traffic on every port, then idle again
    repeat (IDLE_CYCLES) @(negedge core_clk);
    fork
      begin
        register_access(1'b0, 32'h04, 32'h0);
        register_access(1'b1, 32'h00, 32'h1);
        register_access(1'b0, 32'h00, 32'h0);
      end
      send_pairs();
      send_fill();
    join
    repeat (IDLE_CYCLES) @(negedge core_clk);
    register_access(1'b0, 32'h08, 32'h0);
    repeat (IDLE_CYCLES) @(negedge core_clk);

    // One line per output
    for (int index = 0; index < SIGNALS; index++) begin
      string text;
      if (unknowns[index] == 0) begin
        text = $sformatf("known in all %0d samples after reset acted", checks[index]);
      end else begin
        text = $sformatf("unknown in %0d of %0d samples, first at %0.3f ns", unknowns[index], checks[index],
                         first_unknown[index]);
      end
      result(checks[index] > 0 && unknowns[index] == 0, signal_name[index], text);
    end
    result(data_checks[0] > 0 && data_unknowns[0] == 0, "iss_op_with_valid",
           $sformatf("%0d of %0d issue words unknown", data_unknowns[0], data_checks[0]));
    result(data_checks[1] > 0 && data_unknowns[1] == 0, "reg_rdata_with_ack",
           $sformatf("%0d of %0d read samples unknown", data_unknowns[1], data_checks[1]));
    result(data_checks[2] > 0 && data_unknowns[2] == 0, "fill_out_data_with_valid",
           $sformatf("%0d of %0d beats unknown", data_unknowns[2], data_checks[2]));
    result(pairs_accepted == PAIRS && issued == 2 * PAIRS && completed == 2 * PAIRS, "command_traffic",
           $sformatf("%0d of %0d pairs accepted, %0d operations issued, %0d completed",
                     pairs_accepted, PAIRS, issued, completed));
    result(reg_accesses == 4, "register_traffic", $sformatf("%0d of 4 accesses acknowledged", reg_accesses));
    result(fill_received == fill_sent && fill_sent > 0, "fill_traffic",
           $sformatf("%0d of %0d beats out", fill_received, fill_sent));
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d item(s)", failures);
    end
    $finish;
  end

endmodule
