// ----------------------------------------------------------------------------
// shikoku_idu_tb.sv   Self-checking top-level testbench of the dispatch unit
// ----------------------------------------------------------------------------

module shikoku_idu_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import idu_pkg::*;
  import idu_model::*;
  import idu_tb_pkg::*;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [31:0] CTRL         = 32'h00;
  localparam logic [31:0] STATUS       = 32'h04;
  localparam logic [31:0] PAIR_COUNT   = 32'h08;
  localparam logic [31:0] RENAME_COUNT = 32'h0C;
  localparam logic [31:0] RETIRE_COUNT = 32'h10;
  localparam logic [31:0] HOLD_COUNT   = 32'h14;
  localparam logic [31:0] SEQ_ROW      = 32'h20;
  localparam logic [31:0] SEQ_DATA_LO  = 32'h24;
  localparam logic [31:0] SEQ_DATA_HI  = 32'h28;

  localparam int FREE_AT_IDLE = 192;

  // Queue size of the unit under test
  // The top takes its size from the package default and the bench never
  // overrides it, so another size is built by changing the package. A size
  // set on the top alone, as a synthesis parameter, leaves the bench behind.
  localparam int QUEUE_ENTRIES = QUEUE_ENTRIES_DEFAULT;
  localparam int BANK_ENTRIES  = QUEUE_ENTRIES / 2;
  localparam int SPACE_NEEDED  = 4;

  // ==========================================================================
  // Clocks, resets and cycle count
  // ==========================================================================

  real    core_period;
  real    core_low_time;
  logic   core_clk;
  logic   reg_clk;
  logic   core_rst_n;
  logic   reg_rst_n;
  longint cycle;
  longint watchdog_cycles;

  initial begin
    core_period = 1.111;
    void'($value$plusargs("period_ns=%f", core_period));
    core_low_time = $floor(core_period * 500.0) / 1000.0;
    core_clk      = 1'b0;
    forever begin
      #(core_low_time);
      core_clk = 1'b1;
      #(core_period - core_low_time);
      core_clk = 1'b0;
    end
  end

  // Asynchronous to core_clk, with an odd phase
  initial begin
    reg_clk = 1'b0;
    #(1.37);
    forever begin
      #(2.5);
      reg_clk = ~reg_clk;
    end
  end

  initial begin
    cycle           = 0;
    watchdog_cycles = 200000;
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // Watchdog
  always @(posedge core_clk) begin
    if (cycle == watchdog_cycles) begin
      $display("BENCH FAIL watchdog: run still going at cycle %0d", cycle);
      $finish;
    end
  end

  // ==========================================================================
  // Unit and its neighbours
  // ==========================================================================

  logic         cmd_valid;
  logic [255:0] cmd_data;
  logic         cmd_ready;
  logic         reg_req;
  logic         reg_we;
  logic [31:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;
  logic         iss_valid  [NUM_ENGINES];
  logic [69:0]  iss_op     [NUM_ENGINES];
  logic         cmp_valid  [NUM_ENGINES];
  logic [7:0]   cmp_region [NUM_ENGINES];
  logic         fill_in_valid;
  logic [287:0] fill_in_data;
  logic         fill_out_valid;
  logic [287:0] fill_out_data;

  initial begin
    scan_en = 1'b0;
    scan_in = '0;
  end

  shikoku_idu dut (
    .cmd_valid      (cmd_valid),
    .cmd_data       (cmd_data),
    .cmd_ready      (cmd_ready),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .core_clk       (core_clk),
    .reg_clk        (reg_clk),
    .core_rst_n     (core_rst_n),
    .reg_rst_n      (reg_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .iss_mat_valid  (iss_valid[ENGINE_MAT]),
    .iss_mat_op     (iss_op[ENGINE_MAT]),
    .iss_vec_valid  (iss_valid[ENGINE_VEC]),
    .iss_vec_op     (iss_op[ENGINE_VEC]),
    .iss_ld_valid   (iss_valid[ENGINE_LD]),
    .iss_ld_op      (iss_op[ENGINE_LD]),
    .iss_st_valid   (iss_valid[ENGINE_ST]),
    .iss_st_op      (iss_op[ENGINE_ST]),
    .cmp_mat_valid  (cmp_valid[ENGINE_MAT]),
    .cmp_mat_region (cmp_region[ENGINE_MAT]),
    .cmp_vec_valid  (cmp_valid[ENGINE_VEC]),
    .cmp_vec_region (cmp_region[ENGINE_VEC]),
    .cmp_ld_valid   (cmp_valid[ENGINE_LD]),
    .cmp_ld_region  (cmp_region[ENGINE_LD]),
    .cmp_st_valid   (cmp_valid[ENGINE_ST]),
    .cmp_st_region  (cmp_region[ENGINE_ST]),
    .fill_in_valid  (fill_in_valid),
    .fill_in_data   (fill_in_data),
    .fill_out_valid (fill_out_valid),
    .fill_out_data  (fill_out_data)
  );

  // Engines
  idu_engine_model #(.ENGINE(ENGINE_MAT)) u_engine_mat (
    .clk        (core_clk),
    .core_rst_n (core_rst_n),
    .cycle      (cycle),
    .iss_valid  (iss_valid[ENGINE_MAT]),
    .iss_op     (iss_op[ENGINE_MAT]),
    .cmp_valid  (cmp_valid[ENGINE_MAT]),
    .cmp_region (cmp_region[ENGINE_MAT])
  );

  idu_engine_model #(.ENGINE(ENGINE_VEC)) u_engine_vec (
    .clk        (core_clk),
    .core_rst_n (core_rst_n),
    .cycle      (cycle),
    .iss_valid  (iss_valid[ENGINE_VEC]),
    .iss_op     (iss_op[ENGINE_VEC]),
    .cmp_valid  (cmp_valid[ENGINE_VEC]),
    .cmp_region (cmp_region[ENGINE_VEC])
  );

  idu_engine_model #(.ENGINE(ENGINE_LD)) u_engine_ld (
    .clk        (core_clk),
    .core_rst_n (core_rst_n),
    .cycle      (cycle),
    .iss_valid  (iss_valid[ENGINE_LD]),
    .iss_op     (iss_op[ENGINE_LD]),
    .cmp_valid  (cmp_valid[ENGINE_LD]),
    .cmp_region (cmp_region[ENGINE_LD])
  );

  idu_engine_model #(.ENGINE(ENGINE_ST)) u_engine_st (
    .clk        (core_clk),
    .core_rst_n (core_rst_n),
    .cycle      (cycle),
    .iss_valid  (iss_valid[ENGINE_ST]),
    .iss_op     (iss_op[ENGINE_ST]),
    .cmp_valid  (cmp_valid[ENGINE_ST]),
    .cmp_region (cmp_region[ENGINE_ST])
  );

  // Command processor
  idu_cmd_source u_cmd (
    .clk       (core_clk),
    .cycle     (cycle),
    .cmd_ready (cmd_ready),
    .cmd_valid (cmd_valid),
    .cmd_data  (cmd_data)
  );

  // Management controller
  idu_reg_master u_reg (
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  // Load DMA fill bus
  idu_fill_agent u_fill (
    .clk            (core_clk),
    .core_rst_n     (core_rst_n),
    .cycle          (cycle),
    .fill_in_valid  (fill_in_valid),
    .fill_in_data   (fill_in_data),
    .fill_out_valid (fill_out_valid),
    .fill_out_data  (fill_out_data)
  );

  // Port rules
  logic [3:0] iss_valid_bits;
  logic [3:0] iss_op_unknown;

  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      iss_valid_bits[e] = iss_valid[e];
      iss_op_unknown[e] = $isunknown(iss_op[e]);
    end
  end

  idu_port_checker u_check (
    .core_clk       (core_clk),
    .reg_clk        (reg_clk),
    .core_rst_n     (core_rst_n),
    .reg_rst_n      (reg_rst_n),
    .cycle          (cycle),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .reg_req        (reg_req),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .iss_valid      (iss_valid_bits),
    .iss_op_unknown (iss_op_unknown),
    .fill_out_valid (fill_out_valid)
  );

  // ==========================================================================
  // Scoreboard hooks: issues of a cycle are judged before its completions
  // ==========================================================================

  always @(posedge core_clk) begin
    if (core_rst_n && model != null) begin
      if (cmd_valid && cmd_ready) begin
        model.accept(cycle);
      end
      for (int e = 0; e < NUM_ENGINES; e++) begin
        if (iss_valid[e]) begin
          model.issue(e, iss_op[e], cycle);
        end
      end
      for (int e = 0; e < NUM_ENGINES; e++) begin
        if (cmp_valid[e]) begin
          model.complete(e, int'(cmp_region[e]), cycle);
        end
      end
    end
  end

  // ==========================================================================
  // Common steps
  // ==========================================================================

  int     earlier_errors;
  longint release_edge;
  string  test;
  int     seed;
  int     slow;

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic reg_cycles(int count);
    repeat (count) @(posedge reg_clk);
  endtask

  function automatic void new_epoch(string label);
    if (model != null) begin
      earlier_errors += model.errors;
    end
    model = new(label);
    pair_queue.delete();
    pair_gap.delete();
  endfunction

  // Core reset pin low for a number of cycles, with the command source quiet at the edge
  task automatic core_reset_pulse(int length, string label, bit inject = 0);
    source_pause = 1;
    @(negedge core_clk);
    @(negedge core_clk);
    core_rst_n <= 1'b0;
    new_epoch(label);
    core_cycles(6);
    junk_in_reset = inject;
    core_cycles(length - 10);
    junk_in_reset = 0;
    core_cycles(4);
    @(negedge core_clk);
    core_rst_n  <= 1'b1;
    release_edge = cycle;
  endtask

  // Wait for the program to leave the unit
  task automatic drain(string what, int limit = 30000);
    longint start;
    start = cycle;
    while (!model.drained()) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        bench_fail($sformatf("%s: not drained after %0d cycles: %0d of %0d pairs accepted, %0d of %0d ops issued, %0d completed",
                             what, limit, model.accepted_pairs, model.pair_accept_cycle.size(),
                             model.issued_count, model.operations.size(), model.completed_count));
        return;
      end
    end
    core_cycles(16);
  endtask

  // STATUS when idle: idle, run and 192 free regions
  task automatic check_idle(string what);
    logic [31:0] status;
    int          tries;
    tries = 0;
    do begin
      u_reg.read(STATUS, status);
      tries++;
    end while (status[0] == 1'b0 && tries < 4);
    if (status[0] != 1'b1 || status[1] != 1'b1 || int'(status[16:8]) != FREE_AT_IDLE) begin
      bench_fail($sformatf("%s: STATUS %h, expected idle, run and %0d free regions", what, status, FREE_AT_IDLE));
    end
  endtask

  // Counters of the current epoch
  task automatic check_counters(string what);
    u_reg.expect_read(PAIR_COUNT,   32'(model.accepted_pairs));
    u_reg.expect_read(RENAME_COUNT, 32'(model.operations.size()));
    u_reg.expect_read(RETIRE_COUNT, 32'(model.operations.size()));
  endtask

  // Sequence-table rows through the register window
  task automatic load_rows(int first, template_t rows [$]);
    u_reg.write(SEQ_ROW, 32'(first));
    foreach (rows[k]) begin
      sequence_image[(first + k) % SEQ_ROWS] = rows[k];
      u_reg.write(SEQ_DATA_LO, rows[k][31:0]);
      u_reg.write(SEQ_DATA_HI, rows[k][63:32]);
    end
  endtask

  task automatic wait_accepted(int pair);
    while (model.pair_accept_cycle[pair] < 0) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_issued(int index);
    while (!model.operations[index].issued) begin
      @(posedge core_clk);
    end
  endtask

  function automatic void hold_op(int index);
    hold_func[model.operations[index].func] = 1;
  endfunction

  function automatic void release_op(int index, longint at);
    release_cycle[model.operations[index].func] = at;
  endfunction

  // An engine that completes nothing takes exactly its 16 credits, then its
  // queue fills and rename holds. Completions then come back one at a time,
  // so each credit selects among a full queue of ready operations, and the
  // scoreboard checks that the oldest goes first.
  task automatic stall_engine(int engine, string what, bit check_hold = 0);
    int          first;
    int          issued;
    longint      at;
    logic [31:0] count_before;
    logic [31:0] value;

    first = model.operations.size();
    for (int p = 0; p < 40; p++) begin
      if (p % 5 == 2) begin
        void'(push_pair(simple(make_op(engine, 1, 30 + p % 4, 0)), empty(0)));
      end else if (p % 5 == 4) begin
        void'(push_pair(empty(1), simple(make_op(engine, 0, 0, 1, 20 + p % 3))));
      end else begin
        void'(push_pair(simple(make_op(engine, 1, 30 + p % 4, 0)), simple(make_op(engine, 0, 0, 1, 20 + p % 3))));
      end
    end
    for (int i = first; i < model.operations.size(); i++) begin
      hold_op(i);
    end
    core_cycles(150);
    issued = 0;
    for (int i = first; i < model.operations.size(); i++) begin
      issued += model.operations[i].issued;
    end
    if (issued != ENGINE_CREDITS) begin
      bench_fail($sformatf("%s: %0d ops issued to engine %0d, which completes nothing, expected its %0d credits",
                           what, issued, engine, ENGINE_CREDITS));
    end

    if (check_hold) begin
      u_reg.read(HOLD_COUNT, count_before);
      u_reg.expect_read(STATUS, 32'h2, 32'h3);
      u_reg.read(HOLD_COUNT, value);
      if (count_before == 0 || value <= count_before) begin
        bench_fail($sformatf("HOLD_COUNT %0d then %0d while rename was held", count_before, value));
      end
    end

    // Completions one to four cycles apart, in program order, with a pause
    // after every sixth so that the queue refills at full rate
    at = cycle + 1;
    for (int i = first; i < model.operations.size(); i++) begin
      release_op(i, at);
      at += (i - first) % 6 == 5 ? 30 : longint'($urandom_range(4, 1));
    end
    drain(what);
  endtask

  // One credit against a filling queue. All 16 credits are held, a prefix
  // of pairs takes the lowest rows, and returned credits empty its oldest
  // rows, so that a chosen pair of slots is oldest. Back-to-back pairs then
  // fill the queue, and one more credit selects at a chosen cycle of the
  // fill. A free counted in the wrong bank there overflows that bank and
  // loses an op. With no credit, rename must stop with every entry taken.
  task automatic credit_boundary(int engine, int prefix, int returned, int offset);
    int          first;
    int          head;
    int          fill;
    longint      at;
    logic [31:0] renamed;

    first = model.operations.size();
    for (int k = 0; k < ENGINE_CREDITS; k += 2) begin
      void'(push_pair(simple(make_op(engine, 1, 30 + k % 4, 0)), simple(make_op(engine, 0, 0, 1, 20))));
    end
    head = model.operations.size();
    for (int i = first; i < head; i++) begin
      hold_op(i);
    end
    wait_issued(head - 1);

    // Prefix rows, then the oldest of them leave
    for (int p = 0; p < prefix; p++) begin
      void'(push_pair(simple(make_op(engine, 1, 30 + p % 4, 1, 22)), simple(make_op(engine, 0, 0, 1, 21))));
    end
    fill = model.operations.size();
    for (int i = head; i < fill; i++) begin
      hold_op(i);
    end
    core_cycles(prefix > 0 ? 14 : 0);
    at = cycle + 1;
    for (int k = 0; k < returned; k++) begin
      release_op(first + k, at + k);
    end
    if (returned > 0) begin
      wait_issued(head + returned - 1);
      core_cycles(2);
    end

    // Fill, and one credit at the chosen cycle
    for (int p = 0; p < BANK_ENTRIES + 2; p++) begin
      void'(push_pair(simple(make_op(engine, 1, 30 + p % 4, 1, 20 + p % 3)),
                      simple(make_op(engine, p % 2, 34 + p % 4, 1, 21))));
    end
    for (int i = fill; i < model.operations.size(); i++) begin
      hold_op(i);
    end
    wait_accepted(model.operations[fill].pair);
    if (offset >= 0) begin
      release_op(first + returned, model.pair_accept_cycle[model.operations[fill].pair] + offset);
    end
    core_cycles(30);

    if (offset < 0 && prefix == 0) begin
      u_reg.read(RENAME_COUNT, renamed);
      if (int'(renamed) != fill + QUEUE_ENTRIES) begin
        bench_fail($sformatf("engine %0d without credits: %0d of %0d ops of back-to-back pairs renamed, expected %0d (a full queue)",
                             engine, int'(renamed) - fill, 2 * (BANK_ENTRIES + 2), QUEUE_ENTRIES));
      end
    end

    for (int i = first; i < model.operations.size(); i++) begin
      release_op(i, cycle + 1);
    end
    drain($sformatf("engine %0d, %0d prefix rows, %0d credits back, one more at offset %0d",
                    engine, prefix, returned, offset), 2000);
  endtask

  // Single operations a few cycles apart into a queue whose engine has no
  // credit. Each goes to the bank with more free entries, so the two banks
  // stay within one entry of each other, and rename holds once either bank
  // is left with fewer than SPACE_NEEDED free entries.
  task automatic spaced_singles(int engine);
    int          first;
    int          head;
    int          expected;
    logic [31:0] renamed;

    first = model.operations.size();
    for (int k = 0; k < ENGINE_CREDITS; k += 2) begin
      void'(push_pair(simple(make_op(engine, 1, 30 + k % 4, 0)), simple(make_op(engine, 0, 0, 1, 20))));
    end
    head = model.operations.size();
    for (int i = first; i < head; i++) begin
      hold_op(i);
    end
    wait_issued(head - 1);

    for (int p = 0; p < QUEUE_ENTRIES; p++) begin
      void'(push_pair(simple(make_op(engine, p % 2, 34 + p % 4, 1, 21)), empty(p % 3 == 0), 6));
      hold_op(last_op());
    end
    core_cycles(8 * QUEUE_ENTRIES);

    expected = 2 * (BANK_ENTRIES - SPACE_NEEDED) + 1;
    u_reg.read(RENAME_COUNT, renamed);
    if (int'(renamed) != head + expected) begin
      bench_fail($sformatf("engine %0d without credits: %0d single ops a few cycles apart renamed, expected %0d (banks within one entry)",
                           engine, int'(renamed) - head, expected));
    end

    for (int i = first; i < model.operations.size(); i++) begin
      release_op(i, cycle + 1);
    end
    drain($sformatf("engine %0d, spaced single ops without credits", engine), 2000);
  endtask

  // The select of the oldest valid entry, with its stored ready bits set and
  // a credit, counts as a free in the space flag of the same edge. A wave of
  // the queue's oldest entries leaves entry 8 oldest while the older entry 2
  // is empty, a pair then leaves the even bank one entry short, and entry 8
  // waits ready for a credit. The operation held in DEC must enter rename in
  // the cycle after entry 8 is selected, so it issues 5 cycles after it.
  task automatic sure_free_select(int engine);
    int     producer_engine;
    int     producers;
    int     held [$];
    int     first;
    int     wave_last;
    int     oldest;
    int     waiting;
    longint gap;

    producer_engine = (engine + 1) % NUM_ENGINES;
    producers       = model.operations.size();
    void'(push_pair(simple(make_op(producer_engine, 1, 50, 0)), simple(make_op(producer_engine, 1, 51, 0))));
    void'(push_pair(simple(make_op(producer_engine, 1, 52, 0)), empty(0)));
    for (int i = producers; i < producers + 3; i++) begin
      hold_op(i);
    end

    // Credits held, so that the wave below takes the last nine
    for (int k = 0; k < ENGINE_CREDITS - 9; k++) begin
      void'(push_pair(simple(make_op(engine, 0, 0, 0)), empty(k % 2)));
      held.push_back(last_op());
      hold_op(last_op());
    end
    wait_issued(held[held.size() - 1]);
    wait_issued(producers + 2);

    // Full queue: entries 0 to 7 and 9 wait on the first producer, entry 8
    // on the second, the rest on the third
    first = model.operations.size();
    for (int k = 0; k < BANK_ENTRIES; k++) begin
      int even_source;
      int odd_source;
      even_source = 2 * k <= 6 ? 50 : 2 * k == 8 ? 51 : 52;
      odd_source  = 2 * k + 1 <= 9 ? 50 : 52;
      void'(push_pair(simple(make_op(engine, 0, 0, 1, even_source)), simple(make_op(engine, 0, 0, 1, odd_source))));
    end
    oldest    = first + 8;
    wave_last = first + 9;
    for (int i = first; i < model.operations.size(); i++) begin
      hold_op(i);
    end
    core_cycles(30);

    // Wave, then a pair that leaves the even bank with 3 free entries
    release_op(producers, cycle + 1);
    wait_issued(wave_last);
    void'(push_pair(simple(make_op(engine, 0, 0, 1, 52)), simple(make_op(engine, 0, 0, 1, 52))));
    hold_op(last_op() - 1);
    hold_op(last_op());
    void'(push_pair(simple(make_op(engine, 0, 0, 0)), empty(0), 10));
    waiting = last_op();
    core_cycles(40);

    // Entry 8 ready, then two credits back
    release_op(producers + 1, cycle + 1);
    core_cycles(10);
    release_op(held[0], cycle + 1);
    release_op(held[1], cycle + 3);
    wait_issued(waiting);
    gap = model.operations[waiting].issue_cycle - model.operations[oldest].issue_cycle;
    if (gap != 5) begin
      bench_fail($sformatf("engine %0d: op held for space issued %0d cycles after the oldest entry's select freed room, expected 5",
                           engine, gap));
    end

    for (int i = producers; i < model.operations.size(); i++) begin
      release_op(i, cycle + 1);
    end
    drain($sformatf("engine %0d, sure free of the oldest entry", engine), 2000);
  endtask

  // A simple instruction and a compound in one pair, taken while rename
  // holds the pair ahead in DEC. The table read goes on during the hold, so
  // the first rows follow the simple operation by one cycle once the hold
  // drops, as they do on an idle unit.
  task automatic compound_behind_hold(int row);
    template_t rows [$];
    int        first;
    int        fill;
    int        older;
    longint    release_at;
    longint    gap;

    rows.push_back(make_op(ENGINE_LD, 1, 12, 0));
    rows.push_back(make_op(ENGINE_ST, 0, 0, 0));
    load_rows(row, rows);

    // Matrix credits held, its queue filled, and one matrix pair more held in DEC
    first = model.operations.size();
    for (int k = 0; k < ENGINE_CREDITS; k += 2) begin
      void'(push_pair(simple(make_op(ENGINE_MAT, 1, 30 + k % 4, 0)), simple(make_op(ENGINE_MAT, 0, 0, 1, 20))));
    end
    fill = model.operations.size();
    for (int i = first; i < fill; i++) begin
      hold_op(i);
    end
    wait_issued(fill - 1);
    for (int p = 0; p <= BANK_ENTRIES; p++) begin
      void'(push_pair(simple(make_op(ENGINE_MAT, 1, 34 + p % 4, 1, 21)), simple(make_op(ENGINE_MAT, 0, 0, 1, 22))));
      hold_op(last_op() - 1);
      hold_op(last_op());
    end
    void'(push_pair(simple(make_op(ENGINE_VEC, 1, 13, 0)), compound(row, 2)));
    older = last_op() - 2;
    core_cycles(40);

    release_at = cycle + 1;
    for (int i = first; i < older; i++) begin
      release_op(i, release_at);
    end
    drain("compound behind a rename hold", 2000);

    gap = model.operations[older + 1].issue_cycle - model.operations[older].issue_cycle;
    if (model.operations[older].issue_cycle <= release_at) begin
      bench_fail("compound behind a rename hold: the simple op issued before the hold ended");
    end else if (gap != 1 || model.operations[older + 2].issue_cycle != model.operations[older + 1].issue_cycle) begin
      bench_fail($sformatf("compound behind a rename hold: rows issued %0d and %0d cycles after the simple op, expected 1 and 1",
                           gap, model.operations[older + 2].issue_cycle - model.operations[older].issue_cycle));
    end
  endtask

  // STATUS while pairs wait in the instruction buffer. Empty pairs arrive
  // back to back behind a compound, so each passes through the buffer's
  // read stage, and the last of them leaves after the compound's operations
  // have retired. A held simple instruction comes last, so the unit is never
  // idle from the compound's acceptance until that operation completes, and
  // a STATUS read in that span must show busy. The delays move the sample
  // across the cycle in which the last pair leaves the buffer.
  task automatic idle_while_buffered(int trials);
    template_t   rows [$];
    int          pairs [$];
    int          index;
    logic [31:0] status;

    rows.push_back(make_op(ENGINE_LD, 1, 15, 0));
    rows.push_back(make_op(ENGINE_ST, 0, 0, 0));
    rows.push_back(make_op(ENGINE_MAT, 1, 16, 0));
    rows.push_back(make_op(ENGINE_VEC, 0, 0, 0));
    load_rows(160, rows);

    for (int trial = 0; trial < trials; trial++) begin
      core_cycles(trial % 9);
      pairs.delete();
      pairs.push_back(push_pair(compound(160, 4), empty(0)));
      for (int k = 0; k < 24; k++) begin
        pairs.push_back(push_pair(empty(k % 2), empty(k % 3 == 0)));
      end
      pairs.push_back(push_pair(simple(make_op(ENGINE_VEC, 1, 14, 0)), empty(0)));
      index = last_op();
      hold_op(index);

      wait_accepted(pairs[pairs.size() - 5]);
      core_cycles(trial % 6);
      u_reg.read(STATUS, status);
      if (status[0]) begin
        bench_fail($sformatf("STATUS %h read idle while pairs accepted from cycle %0d waited, the last op not completed",
                             status, model.pair_accept_cycle[pairs[0]]));
      end
      release_op(index, cycle + 1);
      drain("idle while buffered", 2000);
    end
  endtask

  // Rounds from an empty queue: six pairs fill it in slot and age order, and
  // each of six held producers on other engines feeds exactly two of its
  // operations, paired at random. The producers complete a few cycles apart,
  // so each select chooses between two known requesters, and over the rounds
  // most pairs of slots meet.
  task automatic wake_rounds(int queue, int rounds);
    int     producers [$];
    int     waits [$];
    longint at;

    for (int round = 0; round < rounds; round++) begin
      producers.delete();
      waits.delete();
      for (int j = 0; j < 6; j++) begin
        void'(push_pair(simple(make_op((queue + 1 + j % 3) % NUM_ENGINES, 1, 50 + j, 0)), empty(0)));
        producers.push_back(last_op());
        hold_op(last_op());
        waits.push_back(j);
        waits.push_back(j);
      end
      waits.shuffle();
      foreach (producers[j]) begin
        wait_issued(producers[j]);
      end
      for (int p = 0; p < 6; p++) begin
        void'(push_pair(simple(make_op(queue, 1, 56 + p % 4, 1, 50 + waits[2 * p])),
                        simple(make_op(queue, p % 3 != 0, 60 + p % 2, 1, 50 + waits[2 * p + 1]))));
      end
      core_cycles(20);
      producers.shuffle();
      at = cycle + 1;
      foreach (producers[j]) begin
        release_op(producers[j], at);
        at += longint'($urandom_range(6, 3));
      end
      drain("wake rounds", 3000);
    end
  endtask

  // ==========================================================================
  // Random programs
  // ==========================================================================

  int hot_buffers;
  int heavy_engine_percent;

  function automatic int pick_buffer();
    if ($urandom_range(99, 0) < 70) begin
      return int'($urandom_range(hot_buffers - 1, 0));
    end
    return int'($urandom_range(NUM_LOGICAL - 1, 0));
  endfunction

  function automatic template_t random_op();
    int engine;
    if ($urandom_range(99, 0) < heavy_engine_percent) begin
      engine = ENGINE_MAT;
    end else begin
      engine = int'($urandom_range(NUM_ENGINES - 1, 0));
    end
    return make_op(engine, $urandom_range(99, 0) < 80, pick_buffer(), int'($urandom_range(3, 0)),
                   pick_buffer(), pick_buffer(), pick_buffer());
  endfunction

  // One slot; compounds take unused rows from [row_next, row_end)
  function automatic logic [127:0] random_instruction(inout int row_next, input int row_end);
    int choice;
    int count;
    choice = int'($urandom_range(99, 0));
    if (choice < 10) begin
      return empty(0);
    end
    if (choice < 13) begin
      return empty(1);
    end
    if (choice < 28 && row_next < row_end) begin
      count = int'($urandom_range(6, 0));
      if ($urandom_range(9, 0) == 0) begin
        count = int'($urandom_range(16, 7));
      end
      if (count > row_end - row_next) begin
        count = row_end - row_next;
      end
      row_next += count;
      return compound(row_next - count, count);
    end
    return simple(random_op());
  endfunction

  function automatic void random_pairs(int count, int row_first, int row_end, int gap_percent);
    int row_next;
    int gap;
    row_next = row_first;
    for (int p = 0; p < count; p++) begin
      gap = 0;
      if ($urandom_range(99, 0) < gap_percent) begin
        gap = int'($urandom_range(8, 1));
      end
      void'(push_pair(random_instruction(row_next, row_end), random_instruction(row_next, row_end), gap));
    end
  endfunction

  function automatic void random_rows(ref template_t rows [$], input int count);
    rows.delete();
    for (int k = 0; k < count; k++) begin
      rows.push_back(random_op());
    end
  endfunction

  // ==========================================================================
  // Region sweep
  // ==========================================================================

  // Each round fills the reorder buffer behind a held operation with 64
  // pairs. Up to five target buffers are read by 64 or more operations each,
  // so their regions carry 64 readers at once. Other operations move buffers
  // onto chosen regions, reading their own buffer so that the old region
  // stays held until the drain, and the moved buffers are targets later.
  // The unit picks the lowest free region for the older operation of a pair
  // and the highest for the younger, so the middle regions are reached only
  // when the mapped regions lie at one end, and a round that moves every
  // buffer to the other end is run when progress stops.
  localparam int SWEEP_ROUNDS = 110;
  localparam int SWEEP_MOVES  = 5;
  localparam int HEAVY_COUNT  = 64;

  bit region_heavy [NUM_REGIONS];
  int slot_low;
  int slot_high;

  function automatic int mapped_region(int buffer);
    int writer;
    writer = model.last_writer[buffer];
    if (writer < 0) begin
      return buffer;
    end
    return model.operations[writer].dst_region;
  endfunction

  function automatic int regions_done();
    int done;
    done = 0;
    for (int r = 0; r < NUM_REGIONS; r++) begin
      done += region_heavy[r] && model.region_uses[r] >= 2;
    end
    return done;
  endfunction

  // Expected picks of a round from an idle unit: the two regions left in the
  // allocation register, then the lowest free region for the older operation
  // of each pair and the highest for the younger
  function automatic void predict_picks(ref int picks [ROB_ENTRIES]);
    bit held [NUM_REGIONS];
    int free_list [$];
    int low;
    int high;
    for (int b = 0; b < NUM_LOGICAL; b++) begin
      held[mapped_region(b)] = 1;
    end
    if (slot_low >= 0 && slot_high >= 0 && !held[slot_low] && !held[slot_high]) begin
      held[slot_low]  = 1;
      held[slot_high] = 1;
      picks[0]        = slot_low;
      picks[1]        = slot_high;
      low             = 2;
    end else begin
      low = 0;
    end
    for (int r = 0; r < NUM_REGIONS; r++) begin
      if (!held[r]) begin
        free_list.push_back(r);
      end
    end
    high = free_list.size() - 1;
    for (int k = low; k < ROB_ENTRIES; k++) begin
      if (k % 2 == 0) begin
        picks[k] = free_list[0];
        free_list.pop_front();
      end else begin
        picks[k] = free_list[free_list.size() - 1];
        free_list.pop_back();
      end
    end
  endfunction

  // One round. The first half reads targets 0 and 1, the second half targets
  // 2 and 3, and every operation that moves no buffer reads target 4.
  task automatic sweep_round(int targets [$], int moves [int]);
    template_t rows [ROB_ENTRIES];
    bit        held [NUM_REGIONS];
    int        reads [$];
    int        first;
    int        issued;
    int        half;
    int        src [3];
    int        heavy [$];

    foreach (targets[i]) begin
      heavy.push_back(mapped_region(targets[i]));
    end
    for (int b = 0; b < NUM_LOGICAL; b++) begin
      held[mapped_region(b)] = 1;
    end

    first = model.operations.size();
    for (int k = 0; k < ROB_ENTRIES; k++) begin
      reads.delete();
      half = k < ROB_ENTRIES / 2 ? 0 : 2;
      for (int i = half; i < half + 2 && i < targets.size(); i++) begin
        reads.push_back(targets[i]);
      end
      if (moves.exists(k)) begin
        reads.push_back(moves[k]);
      end else if (targets.size() > 4) begin
        reads.push_back(targets[4]);
      end
      for (int j = 0; j < 3; j++) begin
        src[j] = j < reads.size() ? reads[j] : 0;
      end
      rows[k] = make_op(k == 0 ? ENGINE_MAT : 1 + k % 3, moves.exists(k), moves.exists(k) ? moves[k] : 0,
                        reads.size(), src[0], src[1], src[2]);
    end
    for (int k = 0; k < ROB_ENTRIES; k += 2) begin
      void'(push_pair(simple(rows[k]), simple(rows[k + 1])));
    end
    hold_op(first);

    // Nothing waits for the held operation, so all 128 issue
    issued = 0;
    for (int wait_cycles = 0; wait_cycles < 2000 && issued < ROB_ENTRIES; wait_cycles++) begin
      core_cycles(1);
      issued = 0;
      for (int i = first; i < model.operations.size(); i++) begin
        issued += model.operations[i].issued;
      end
    end
    if (issued != ROB_ENTRIES) begin
      bench_fail($sformatf("region sweep: %0d ops issued behind a held head, expected %0d", issued, ROB_ENTRIES));
    end else begin
      foreach (heavy[i]) begin
        region_heavy[heavy[i]] = 1;
      end
    end

    // The allocation register refills with the next lowest and highest
    // free regions after the last pair
    for (int i = first; i < model.operations.size(); i++) begin
      held[model.operations[i].dst_region] = 1;
    end
    slot_low  = -1;
    slot_high = -1;
    for (int r = 0; r < NUM_REGIONS; r++) begin
      if (!held[r]) begin
        slot_high = r;
        if (slot_low < 0) begin
          slot_low = r;
        end
      end
    end

    release_op(first, cycle + 1);
    drain("region sweep");
    check_idle("region sweep");
  endtask

  // Every buffer moves to one end of the free set
  task automatic sweep_move_all(bit to_low);
    int targets [$];
    int moves [int];
    for (int b = 0; b < NUM_LOGICAL; b++) begin
      moves[2 * b + (to_low ? 0 : 1)] = b;
    end
    sweep_round(targets, moves);
  endtask

  // Buffers onto the upper eight regions of each group of 16 that the picks
  // reach, so that the next picks meet a free region below a held run
  task automatic sweep_runs();
    int  picks [ROB_ENTRIES];
    int  targets [$];
    int  moves [int];
    int  buffer;
    predict_picks(picks);
    buffer = 0;
    for (int k = 0; k < ROB_ENTRIES && buffer < NUM_LOGICAL; k++) begin
      if (picks[k] % 16 >= 8) begin
        moves[k] = buffer;
        buffer++;
      end
    end
    sweep_round(targets, moves);
  endtask

  task automatic region_sweep();
    int    picks [ROB_ENTRIES];
    int    targets [$];
    int    moves [int];
    int    order [$];
    int    spare [$];
    bit    planned [NUM_REGIONS];
    int    reachable;
    int    done;
    int    last_done;
    int    stalled;
    int    rounds;
    int    shifts;
    int    uses_before [NUM_REGIONS];
    bit    low_side;
    string missed;

    slot_low  = -1;
    slot_high = -1;
    low_side  = 1;
    last_done = -1;
    stalled   = 0;
    shifts    = 0;
    for (rounds = 0; rounds < SWEEP_ROUNDS && regions_done() < NUM_REGIONS; rounds++) begin
      predict_picks(picks);
      targets.delete();
      moves.delete();

      // Targets: mapped regions without 64 readers
      order.delete();
      for (int b = 0; b < NUM_LOGICAL; b++) begin
        order.push_back(b);
      end
      order.shuffle();
      foreach (order[i]) begin
        if (targets.size() < 5 && !region_heavy[mapped_region(order[i])]) begin
          targets.push_back(order[i]);
        end
      end

      // Moves onto regions without 64 readers, by buffers whose regions have them
      spare.delete();
      foreach (order[i]) begin
        if (region_heavy[mapped_region(order[i])]) begin
          spare.push_back(order[i]);
        end
      end
      reachable = 0;
      for (int r = 0; r < NUM_REGIONS; r++) begin
        planned[r] = 0;
      end
      for (int k = 0; k < ROB_ENTRIES; k++) begin
        if (!region_heavy[picks[k]] || model.region_uses[picks[k]] < 2) begin
          reachable++;
        end
        if (!region_heavy[picks[k]] && !planned[picks[k]] && spare.size() > 0 && moves.num() < SWEEP_MOVES) begin
          moves[k]          = spare.pop_front();
          planned[picks[k]] = 1;
        end
      end

      done      = regions_done();
      stalled   = done == last_done ? stalled + 1 : 0;
      last_done = done;
      if ((reachable == 0 && targets.size() == 0) || stalled >= 3) begin
        stalled  = 0;
        low_side = !low_side;
        shifts++;
        sweep_move_all(low_side);
      end else begin
        sweep_round(targets, moves);
      end
    end

    done   = 0;
    missed = "";
    for (int r = 0; r < NUM_REGIONS; r++) begin
      done += region_heavy[r];
      if (!region_heavy[r]) begin
        missed = {missed, $sformatf(" %0d", r)};
      end
    end
    $display("region sweep: %0d rounds, %0d shifts, %0d regions carried %0d readers at once",
             rounds, shifts, done, HEAVY_COUNT);
    if (done != NUM_REGIONS) begin
      $display("region sweep: regions without %0d readers:%s", HEAVY_COUNT, missed);
    end

    // Held runs with a free region below them, once from each end, then a
    // last pass that allocates every region from both ends. A region that
    // left the free vector without being allocated is missing from it.
    sweep_move_all(0);
    sweep_move_all(1);
    sweep_runs();
    sweep_move_all(1);
    sweep_move_all(0);
    sweep_runs();
    for (int r = 0; r < NUM_REGIONS; r++) begin
      uses_before[r] = model.region_uses[r];
    end
    for (int step = 0; step < 6; step++) begin
      targets.delete();
      moves.delete();
      if (step % 2 == 0) begin
        sweep_move_all((step / 2) % 2 == 1);
      end else begin
        sweep_round(targets, moves);
      end
    end
    missed = "";
    for (int r = 0; r < NUM_REGIONS; r++) begin
      if (model.region_uses[r] == uses_before[r]) begin
        missed = {missed, $sformatf(" %0d", r)};
      end
    end
    if (missed != "") begin
      bench_fail($sformatf("region sweep: regions not allocated in the last pass:%s", missed));
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Dependency-free stream of 1,000 operations
  task automatic run_workload();
    longint span [2];
    int     first_pair;
    int     first_op;
    longint last_issue;
    int     latency [2];

    latency[0] = 4;
    latency[1] = 29;
    new_epoch("workload");
    for (int phase = 0; phase < 2; phase++) begin
      set_engines(latency[phase], latency[phase], 0, 0);
      first_pair = model.pair_accept_cycle.size();
      first_op   = model.operations.size();
      for (int p = 0; p < 500; p++) begin
        template_t older;
        template_t younger;
        older   = make_op(2 * (p % 2),     1, 32 + (2 * p) % 32,     int'($urandom_range(3, 0)),
                          int'($urandom_range(31, 0)), int'($urandom_range(31, 0)), int'($urandom_range(31, 0)));
        younger = make_op(2 * (p % 2) + 1, 1, 32 + (2 * p + 1) % 32, int'($urandom_range(3, 0)),
                          int'($urandom_range(31, 0)), int'($urandom_range(31, 0)), int'($urandom_range(31, 0)));
        void'(push_pair(simple(older), simple(younger)));
      end
      drain("workload");
      last_issue = 0;
      for (int i = first_op; i < model.operations.size(); i++) begin
        if (model.operations[i].issue_cycle > last_issue) begin
          last_issue = model.operations[i].issue_cycle;
        end
      end
      span[phase] = last_issue - model.pair_accept_cycle[first_pair];
      $display("stream of 1000 operations at engine latency %0d: %0d cycles", latency[phase], span[phase]);
      if (span[phase] > 520) begin
        bench_fail($sformatf("stream took %0d cycles at engine latency %0d, limit 520", span[phase], latency[phase]));
      end
      check_idle("workload");
    end
    check_counters("workload");
    $display("FIGURE stream_cycles %0d", span[0] > span[1] ? span[0] : span[1]);
  endtask

  // One simple instruction at a time on an idle unit
  task automatic run_latency();
    int     pair;
    int     index;
    int     worst;
    longint taken;
    template_t row;

    set_engines(3, 3, 0, 0);
    new_epoch("latency");
    worst = 0;

    // Enough single instructions to wrap the instruction and reorder buffers
    for (int k = 0; k < 160; k++) begin
      row = make_op(k % 4, k % 3 != 2, int'($urandom_range(15, 0)), int'($urandom_range(3, 0)),
                    int'($urandom_range(15, 0)), int'($urandom_range(15, 0)), int'($urandom_range(15, 0)));
      if ((k / 4) % 2 == 0) begin
        pair = push_pair(simple(row), empty(k % 8 == 1));
      end else begin
        pair = push_pair(empty(k % 8 == 5), simple(row));
      end
      index = last_op();
      model.set_exact(index);
      drain("latency");
      taken = model.operations[index].issue_cycle - model.pair_accept_cycle[pair];
      if (taken > worst) begin
        worst = int'(taken);
      end
      if (taken > 10) begin
        bench_fail($sformatf("latency: engine %0d took %0d cycles from acceptance to issue, limit 10", k % 4, taken));
      end
      if (k % 40 == 39) begin
        check_idle("latency");
      end
    end

    // A compound of one row, for the record only
    begin
      template_t rows [$];
      rows.push_back(make_op(ENGINE_VEC, 1, 3, 1, 4));
      load_rows(100, rows);
      pair  = push_pair(compound(100, 1), empty(0));
      index = last_op();
      drain("latency compound");
      $display("compound of one row: %0d cycles from acceptance to issue",
               model.operations[index].issue_cycle - model.pair_accept_cycle[pair]);
    end

    check_counters("latency");
    $display("FIGURE issue_latency_cycles %0d", worst);
  endtask

  // Dependent chains and the one-cycle wakeup
  task automatic run_chain();
    int pair;
    int producer;
    int consumer;
    int engines [4];

    set_engines(5, 5, 0, 0);
    new_epoch("chain");

    // Chain within one engine, one op per pair, back to back
    for (int e = 0; e < NUM_ENGINES; e++) begin
      void'(push_pair(simple(make_op(e, 1, 1, 0)), empty(0)));
      model.set_exact(last_op());
      for (int k = 0; k < 6; k++) begin
        void'(push_pair(simple(make_op(e, 1, 1 + (k + 1) % 3, 1, 1 + k % 3)), empty(0)));
        model.set_exact(last_op());
      end
      drain("chain within one engine");
    end

    // Chain across engines
    void'(push_pair(simple(make_op(ENGINE_MAT, 1, 4, 0)), empty(0)));
    model.set_exact(last_op());
    for (int k = 1; k < 13; k++) begin
      void'(push_pair(simple(make_op(k % 4, 1, 4 + k % 3, 2, 4 + (k - 1) % 3, 30)), empty(0)));
      model.set_exact(last_op());
    end
    drain("chain across engines");

    // Both ops of a pair into one queue: dependent, then independent
    for (int e = 0; e < NUM_ENGINES; e++) begin
      void'(push_pair(simple(make_op(e, 1, 8, 1, 9)), simple(make_op(e, 1, 10, 2, 8, 8))));
      model.set_exact(last_op() - 1);
      model.set_exact(last_op());
      drain("dependent pair into one queue");
      void'(push_pair(simple(make_op(e, 1, 11, 1, 12)), simple(make_op(e, 0, 0, 1, 13))));
      model.set_exact(last_op() - 1);
      drain("independent pair into one queue");
      if (model.operations[last_op()].issue_cycle != model.operations[last_op() - 1].issue_cycle + 1) begin
        bench_fail($sformatf("engine %0d: second op of an independent pair issued in cycle %0d, first in %0d",
                             e, model.operations[last_op()].issue_cycle, model.operations[last_op() - 1].issue_cycle));
      end
    end

    // Producer completing from two cycles before to three after its dependent's dispatch
    engines[0] = ENGINE_MAT;
    engines[1] = ENGINE_VEC;
    engines[2] = ENGINE_LD;
    engines[3] = ENGINE_ST;
    for (int offset = 1; offset <= 9; offset++) begin
      void'(push_pair(simple(make_op(engines[offset % 4], 1, 14, 0)), empty(0)));
      producer = last_op();
      hold_op(producer);
      wait_issued(producer);
      core_cycles(2);
      if (offset % 2 == 0) begin
        pair = push_pair(simple(make_op(engines[(offset + 1) % 4], 1, 15, 3, 14, 16, 14)), empty(0));
      end else begin
        pair = push_pair(simple(make_op(engines[(offset + 2) % 4], 0, 0, 1, 17)),
                         simple(make_op(engines[(offset + 1) % 4], 1, 15, 2, 16, 14)));
      end
      consumer = last_op();
      model.set_exact(consumer);
      wait_accepted(pair);
      release_op(producer, model.pair_accept_cycle[pair] + offset);
      drain("completion around dispatch");
      $display("producer completed %0d cycles after the dependent was accepted: dependent on its port %0d cycles after acceptance",
               offset, model.operations[consumer].issue_cycle - model.pair_accept_cycle[pair]);
    end

    // Back-to-back dependent pairs across all engines
    for (int p = 0; p < 60; p++) begin
      void'(push_pair(simple(make_op(p % 4, 1, 20 + p % 5, 2, 20 + (p + 4) % 5, 20 + (p + 3) % 5)),
                      simple(make_op((p + 1) % 4, 1, 20 + (p + 2) % 5, 2, 20 + p % 5, 20 + (p + 1) % 5))));
    end
    drain("back-to-back dependent pairs");

    // Two writes to one buffer in one pair, and readers of it
    void'(push_pair(simple(make_op(ENGINE_MAT, 1, 26, 0)), simple(make_op(ENGINE_VEC, 1, 26, 0))));
    void'(push_pair(simple(make_op(ENGINE_LD, 1, 27, 1, 26)), empty(0)));
    void'(push_pair(simple(make_op(ENGINE_MAT, 1, 26, 1, 26)), simple(make_op(ENGINE_MAT, 1, 26, 2, 26, 27))));
    void'(push_pair(simple(make_op(ENGINE_ST, 0, 0, 3, 26, 26, 26)), simple(make_op(ENGINE_VEC, 1, 26, 1, 26))));
    void'(push_pair(simple(make_op(ENGINE_VEC, 1, 28, 1, 26)), simple(make_op(ENGINE_LD, 1, 26, 1, 28))));
    void'(push_pair(simple(make_op(ENGINE_ST, 0, 0, 2, 26, 28)), empty(0)));
    drain("two writes to one buffer");

    // A full queue waiting on producers of all four engines: over four turns
    // every entry and source slot waits on every completion bus, and the
    // producers complete in a rotating order, some in the same cycle
    for (int queue = 0; queue < NUM_ENGINES; queue++) begin
      for (int turn = 0; turn < NUM_ENGINES; turn++) begin
        int     producers [4];
        longint at;

        for (int e = 0; e < NUM_ENGINES; e++) begin
          void'(push_pair(simple(make_op(e, 1, 40 + e, 0)), empty(0)));
          producers[e] = last_op();
          hold_op(producers[e]);
        end
        for (int e = 0; e < NUM_ENGINES; e++) begin
          wait_issued(producers[e]);
        end
        for (int k = 0; k < 16; k += 2) begin
          void'(push_pair(simple(make_op(queue, k % 4 != 3, 44 + k % 8, 3,
                                         40 + (turn + k) % 4, 40 + (turn + k + 1) % 4, 40 + (turn + k + 2) % 4)),
                          simple(make_op(queue, k % 4 != 2, 45 + k % 8, 3,
                                         40 + (turn + k + 1) % 4, 40 + (turn + k + 2) % 4, 40 + (turn + k + 3) % 4))));
        end
        core_cycles(40);
        at = cycle + 1;
        for (int n = 0; n < NUM_ENGINES; n++) begin
          release_op(producers[(queue + turn + n) % 4], at);
          at += longint'($urandom_range(3, 0));
        end
        drain("full queue woken by every engine");
      end
    end

    // Returned credit at each point of a queue fill
    for (int e = 0; e < NUM_ENGINES; e++) begin
      credit_boundary(e, 0, 0, -1);
      for (int prefix = 1; prefix <= 6; prefix++) begin
        for (int returned = 2 * prefix - 2; returned < 2 * prefix; returned++) begin
          for (int offset = 3; offset <= 7; offset++) begin
            credit_boundary(e, prefix, returned, offset);
          end
        end
      end
    end

    // Spaced single operations into a queue without credits
    for (int e = 0; e < NUM_ENGINES; e++) begin
      spaced_singles(e);
    end

    // Space counted from the select of the oldest entry
    for (int e = 0; e < NUM_ENGINES; e++) begin
      sure_free_select(e);
    end

    check_idle("chain");
    check_counters("chain");
  endtask

  // Random programs in segments; the next segment's rows load while one streams
  task automatic run_random();
    int         segments;
    int         pairs;
    template_t  rows [$];
    int         unused;
    int         row_base [2];

    row_base[0] = 0;
    row_base[1] = 256;
    if (slow != 0) begin
      set_engines(1, 29, 25, 1);
      heavy_engine_percent = 30;
      segments             = 3;
      pairs                = 300;
    end else begin
      set_engines(1, 8, 10, 1);
      heavy_engine_percent = 0;
      segments             = 4;
      pairs                = 300;
    end
    hot_buffers = 12;
    new_epoch("random");

    random_rows(rows, 64);
    load_rows(row_base[0], rows);
    for (int s = 0; s < segments; s++) begin
      random_pairs(pairs, row_base[s % 2], row_base[s % 2] + 64, 15);
      if (s + 1 < segments) begin
        random_rows(rows, 64);
        load_rows(row_base[(s + 1) % 2], rows);
      end
      drain($sformatf("random segment %0d", s), 60000);
    end

    // Queue order: rounds of operations for one queue that wait on random
    // subsets of six held producers, which complete in a random order. The
    // rounds overlap, so entries of one round fill the slots freed by the
    // last and age order differs from slot order.
    for (int queue = 0; queue < NUM_ENGINES; queue++) begin
      for (int round = 0; round < 30; round++) begin
        int     producers [$];
        longint at;

        for (int j = 0; j < 6; j++) begin
          void'(push_pair(simple(make_op(int'($urandom_range(NUM_ENGINES - 1, 0)), 1, 50 + j, 0)), empty(0)));
          producers.push_back(last_op());
          hold_op(last_op());
        end
        for (int k = 0; k < 14; k++) begin
          template_t older;
          older = make_op(queue, 1, 56 + k % 4, int'($urandom_range(3, 0)), 50 + int'($urandom_range(5, 0)),
                          50 + int'($urandom_range(5, 0)), 50 + int'($urandom_range(5, 0)));
          if ($urandom_range(2, 0) == 0) begin
            void'(push_pair(simple(older), empty(0)));
          end else begin
            void'(push_pair(simple(older), simple(make_op(queue, 0, 0, int'($urandom_range(3, 0)), 50 + int'($urandom_range(5, 0)),
                                                          50 + int'($urandom_range(5, 0)), 50 + int'($urandom_range(5, 0))))));
          end
        end
        producers.shuffle();
        at = cycle + 20 + longint'($urandom_range(20, 0));
        for (int j = 0; j < 6; j++) begin
          release_op(producers[j], at);
          at += longint'($urandom_range(6, 0));
        end
        core_cycles(int'($urandom_range(40, 15)));
      end
      drain("queue order");
    end
    for (int queue = 0; queue < NUM_ENGINES; queue++) begin
      wake_rounds(queue, 60);
    end

    // Every region in use at some point
    unused = 0;
    for (int r = 0; r < NUM_REGIONS; r++) begin
      if (model.region_uses[r] == 0) begin
        unused++;
      end
    end
    $display("random: %0d ops, %0d regions never allocated", model.operations.size(), unused);

    check_idle("random");
    check_counters("random");
    if (slow != 0) begin
      logic [31:0] holds;
      u_reg.read(HOLD_COUNT, holds);
      $display("random: rename held for %0d cycles", holds);
      if (holds == 0) begin
        bench_fail("random with slow engines: HOLD_COUNT stayed 0");
      end
    end
  endtask

  // Compound instructions
  task automatic run_compound();
    template_t rows [$];
    int        pair;
    int        index;
    int        next_row;
    template_t base;
    int        wave_first [$];
    bit        writing;
    int        writes;

    set_engines(2, 6, 0, 1);
    new_epoch("compound");

    // Alone: even and odd starts, lengths 1 to 9, length 0
    rows.delete();
    for (int k = 0; k < 40; k++) begin
      rows.push_back(make_op(k % 4, k % 5 != 4, 1 + k % 6, k % 4, 1 + (k + 5) % 6, 1 + (k + 4) % 6, 1 + (k + 3) % 6));
    end
    load_rows(2, rows);
    next_row = 2;
    for (int count = 1; count <= 8; count++) begin
      void'(push_pair(compound(next_row, count), empty(0)));
      next_row += count;
      drain("compound alone");
    end
    void'(push_pair(compound(next_row, 0), compound(next_row, 0)));
    void'(push_pair(empty(1), compound(next_row, 4)));
    next_row += 4;
    drain("compound of no rows");

    // Rows 510, 511, 0 and 1 in one compound
    rows.delete();
    for (int k = 0; k < 4; k++) begin
      rows.push_back(make_op(k % 4, 1, 40 + k, 1, 39 + k));
    end
    load_rows(510, rows);
    void'(push_pair(compound(510, 4), empty(0)));
    drain("compound across the last row");

    // Simple and compound in both orders, dependent across them
    rows.delete();
    for (int k = 0; k < 80; k++) begin
      rows.push_back(make_op(k % 4, 1, 32 + k % 5, 2, 32 + (k + 4) % 5, 31));
    end
    load_rows(60, rows);
    next_row = 60;
    for (int k = 0; k < 6; k++) begin
      void'(push_pair(simple(make_op((k + 1) % 4, 1, 32 + k % 5, 1, 33)), compound(next_row, 3 + k % 2)));
      next_row += 3 + k % 2;
      void'(push_pair(compound(next_row, 2 + k % 3), simple(make_op(k % 4, 1, 31, 2, 32 + k % 5, 33 + k % 4))));
      next_row += 2 + k % 3;
      void'(push_pair(compound(next_row, 1 + k % 2), compound(next_row + 1 + k % 2, 2)));
      next_row += 3 + k % 2;
      void'(push_pair(compound(next_row, 2), empty(k % 2)));
      next_row += 2;
    end
    drain("simple and compound pairs");

    // A long compound with simple pairs queued behind it
    rows.delete();
    for (int k = 0; k < 40; k++) begin
      rows.push_back(make_op(k % 4, 1, 44 + k % 7, 1, 44 + (k + 6) % 7));
    end
    load_rows(140, rows);
    void'(push_pair(compound(140, 40), simple(make_op(ENGINE_ST, 0, 0, 2, 44, 45))));
    for (int k = 0; k < 30; k++) begin
      void'(push_pair(simple(make_op(k % 4, 1, 44 + k % 7, 1, 45 + k % 5)), simple(make_op((k + 2) % 4, 0, 0, 1, 44 + k % 7))));
    end
    drain("long compound");

    // Table writes meeting expansion reads: a row is committed while a long
    // compound streams, and the row is used afterwards
    rows.delete();
    for (int k = 0; k < 160; k++) begin
      rows.push_back(make_op(k % 4, k % 3 != 0, 50 + k % 6, k % 4, 50 + (k + 1) % 6, 50 + (k + 2) % 6, 51));
    end
    load_rows(200, rows);
    for (int trial = 0; trial < 8; trial++) begin
      template_t target;
      target = make_op(trial % 4, 1, 56 + trial % 4, 1, 50 + trial % 6);
      u_reg.write(SEQ_ROW, 32'(440 + trial));
      u_reg.write(SEQ_DATA_LO, target[31:0]);
      sequence_image[440 + trial] = target;
      void'(push_pair(compound(200 + 20 * trial, 10), compound(210 + 20 * trial, 10)));
      core_cycles(int'($urandom_range(3, 0)));
      u_reg.write(SEQ_DATA_HI, target[63:32]);
      drain("compounds under a table write");
      void'(push_pair(compound(440 + trial, 1), empty(0)));
      drain("row written during expansion");
    end

    // Single-row expansions while table writes go on: a write to the bank of
    // such a read in its cycle must delay the read. The writes carry
    // SEQ_DATA_HI only, so every access commits a row of 448 to 479, and a
    // wave of rows is used again once it has completed.
    base = make_op(ENGINE_VEC, 1, 60, 1, 61);
    u_reg.write(SEQ_ROW, 32'd448);
    u_reg.write(SEQ_DATA_LO, base[31:0]);
    writing = 1;
    writes  = 0;
    fork
      begin
        for (int wave = 0; wave < 16; wave++) begin
          if (wave >= 2) begin
            for (int i = wave_first[wave - 2]; i < wave_first[wave - 1]; i++) begin
              while (!model.operations[i].completed) begin
                @(posedge core_clk);
              end
            end
          end
          wave_first.push_back(model.operations.size());
          for (int p = 0; p < 40; p++) begin
            next_row = 200 + 80 * (wave % 2) + 2 * p;
            void'(push_pair(compound(next_row + p % 2, 1), compound(next_row + 1 - p % 2, 1)));
          end
        end
        drain("single-row expansions under table writes");
        writing = 0;
      end
      begin
        int        row;
        template_t written;
        row = 448;
        while (writing) begin
          if (row == 480) begin
            row = 448;
            u_reg.write(SEQ_ROW, 32'(row));
          end
          written             = base;
          written[63:32]      = $urandom;
          sequence_image[row] = written;
          u_reg.write(SEQ_DATA_HI, written[63:32]);
          row++;
          writes++;
        end
      end
    join
    $display("compound: %0d table writes during single-row expansions", writes);

    // Simple and compound in one pair behind a rename hold
    compound_behind_hold(120);

    // Row counts of each single bit in both slots, and 511 rows wrapping the
    // table. Rows of the earlier steps are used again, so the rest of the
    // table is loaded first.
    random_rows(rows, 18);
    load_rows(42, rows);
    random_rows(rows, 20);
    load_rows(180, rows);
    random_rows(rows, 80);
    load_rows(360, rows);
    random_rows(rows, 62);
    load_rows(448, rows);
    for (int bit_index = 0; bit_index < SEQ_ROW_BITS; bit_index++) begin
      void'(push_pair(compound((37 * bit_index + 5) % SEQ_ROWS, 1 << bit_index), empty(0)));
      drain("compound of one count bit, older slot");
      if (bit_index % 2 == 0) begin
        void'(push_pair(simple(make_op(bit_index % 4, 1, 8, 1, 9)), compound((91 * bit_index + 300) % SEQ_ROWS, 1 << bit_index)));
      end else begin
        void'(push_pair(empty(0), compound((91 * bit_index + 300) % SEQ_ROWS, 1 << bit_index)));
      end
      drain("compound of one count bit, younger slot");
    end
    void'(push_pair(compound(301, SEQ_ROWS - 1), empty(0)));
    drain("compound of 511 rows");

    check_idle("compound");
    check_counters("compound");
  endtask

  // Region pressure and reader counts
  task automatic run_pressure();
    int slow_op;
    int first;
    int unused;
    int in_flight;
    int settled;

    set_engines(2, 2, 0, 0);
    new_epoch("pressure");

    // Accumulator rewriting one buffer, 200 pairs back to back
    for (int p = 0; p < 200; p++) begin
      void'(push_pair(simple(make_op(p % 2, 1, 7, 2, 7, 8)), simple(make_op(2 + p % 2, 1, 7, 1, 7))));
    end
    drain("accumulator");
    check_idle("accumulator");

    // Both ops of a pair write one buffer, 210 pairs
    for (int p = 0; p < 210; p++) begin
      if (p % 3 == 2) begin
        void'(push_pair(simple(make_op(p % 4, 1, 5, 0)), simple(make_op((p + 1) % 4, 1, 5, 1, 5))));
      end else begin
        void'(push_pair(simple(make_op(p % 4, 1, 5, 1, 30)), simple(make_op((p + 1) % 4, 1, 5, 1, 31))));
      end
    end
    drain("two writes per pair");
    check_idle("two writes per pair");

    // Readers of one region behind a slow reader of it, then its writer: the
    // source slots add up to 256, so a count per slot would wrap to zero
    void'(push_pair(simple(make_op(ENGINE_MAT, 1, 40, 3, 9, 9, 9)), simple(make_op(ENGINE_VEC, 0, 0, 1, 9))));
    slow_op = last_op() - 1;
    hold_op(slow_op);
    for (int p = 0; p < 42; p++) begin
      void'(push_pair(simple(make_op(1 + p % 3, 0, 0, 3, 9, 9, 9)), simple(make_op(1 + (p + 1) % 3, 0, 0, 3, 9, 9, 9))));
    end
    void'(push_pair(simple(make_op(ENGINE_VEC, 1, 9, 0)), simple(make_op(ENGINE_LD, 1, 41, 1, 9))));
    for (int p = 0; p < 18; p++) begin
      void'(push_pair(simple(make_op(1 + p % 3, 1, 42 + p % 4, 1, 41)), simple(make_op(1 + (p + 2) % 3, 0, 0, 0))));
    end
    wait_issued(slow_op);
    core_cycles(300);
    release_op(slow_op, cycle + 1);
    drain("readers behind a slow reader");
    check_idle("readers behind a slow reader");

    // 128 ops naming one region in all three sources, the oldest held
    void'(push_pair(simple(make_op(ENGINE_MAT, 1, 40, 3, 9, 9, 9)), simple(make_op(ENGINE_VEC, 0, 0, 3, 9, 9, 9))));
    slow_op = last_op() - 1;
    hold_op(slow_op);
    for (int p = 0; p < 63; p++) begin
      void'(push_pair(simple(make_op(1 + p % 3, 0, 0, 3, 9, 9, 9)), simple(make_op(1 + (p + 1) % 3, 0, 0, 3, 9, 9, 9))));
    end
    void'(push_pair(simple(make_op(ENGINE_VEC, 1, 9, 1, 9)), simple(make_op(ENGINE_LD, 1, 41, 1, 9))));
    for (int p = 0; p < 40; p++) begin
      void'(push_pair(simple(make_op(1 + p % 3, 1, 42 + p % 4, 1, 9)), simple(make_op(1 + (p + 2) % 3, 0, 0, 0))));
    end
    wait_issued(slow_op);
    core_cycles(400);
    release_op(slow_op, cycle + 1);
    drain("128 readers behind a slow op");
    check_idle("128 readers behind a slow op");

    // Rounds with the reorder buffer full behind a slow op
    for (int round = 0; round < 6; round++) begin
      void'(push_pair(simple(make_op(ENGINE_MAT, 1, 63, 0)), simple(make_op(ENGINE_VEC, 0, 0, 1, 62))));
      slow_op = last_op() - 1;
      first   = slow_op;
      hold_op(slow_op);
      for (int p = 0; p < 100; p++) begin
        void'(push_pair(simple(make_op(1 + p % 3, 1, (p + 7 * round) % 63, 1, (p + 13) % 63)),
                        simple(make_op(1 + (p + 1) % 3, 0, 0, 1, (p + 31) % 63))));
      end
      wait_issued(slow_op);

      // Nothing depends on the slow op, so everything renamed issues
      in_flight = 0;
      settled   = 0;
      for (int wait_cycles = 0; wait_cycles < 3000 && settled < 60; wait_cycles++) begin
        core_cycles(1);
        settled++;
        if (model.issued_count != in_flight) begin
          in_flight = model.issued_count;
          settled   = 0;
        end
      end
      in_flight = 0;
      for (int i = first; i < model.operations.size(); i++) begin
        in_flight += model.operations[i].issued;
      end
      if (in_flight != ROB_ENTRIES) begin
        bench_fail($sformatf("%0d ops issued behind a blocked head, expected %0d (a full reorder buffer)",
                             in_flight, ROB_ENTRIES));
      end
      release_op(slow_op, cycle + 1);
      drain("full reorder buffer");
    end

    region_sweep();

    unused = 0;
    for (int r = 0; r < NUM_REGIONS; r++) begin
      if (model.region_uses[r] < 2) begin
        unused++;
      end
    end
    $display("pressure: %0d ops, %0d regions allocated fewer than two times", model.operations.size(), unused);
    if (unused != 0) begin
      bench_fail($sformatf("pressure: %0d regions allocated fewer than two times", unused));
    end
    check_idle("pressure");
    check_counters("pressure");
  endtask

  // Core reset alone, in traffic and around register accesses
  task automatic run_core_reset();
    template_t   rows [$];
    logic [31:0] value;
    int          row;
    longint      first_ready;

    set_engines(1, 10, 10, 1);
    hot_buffers          = 12;
    heavy_engine_percent = 0;
    new_epoch("core reset setup");
    random_rows(rows, 128);
    load_rows(0, rows);

    // In mid-traffic, with the next program offered during the reset; rows
    // 64 to 127 serve the program that the reset cuts short
    for (int rep = 0; rep < 3; rep++) begin
      random_pairs(150, 64, 128, 10);
      core_cycles(60 + 50 * rep);
      core_reset_pulse(20 + 4 * rep, $sformatf("after core reset %0d", rep), 1);
      random_pairs(100, 0, 64, 10);
      source_pause = 0;
      while (model.accepted_pairs == 0) begin
        @(posedge core_clk);
      end
      first_ready = model.pair_accept_cycle[0] - release_edge;
      $display("core reset %0d: first pair accepted %0d cycles after the pin rose", rep, first_ready);
      if (first_ready > 8) begin
        bench_fail($sformatf("cmd_ready came back %0d cycles after core reset ended", first_ready));
      end
      drain("after core reset");
      check_idle("after core reset");
      check_counters("after core reset");
    end

    // Credits out at a core reset come back with it: every engine holds ten
    // operations when the reset comes, and then takes exactly 16 again
    for (int e = 0; e < NUM_ENGINES; e++) begin
      for (int p = 0; p < 5; p++) begin
        void'(push_pair(simple(make_op(e, 1, 10 + p, 0)), simple(make_op(e, 0, 0, 1, 10 + p))));
        hold_op(last_op() - 1);
        hold_op(last_op());
      end
    end
    core_cycles(80);
    core_reset_pulse(16, "credits after a core reset");
    source_pause = 0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      stall_engine(e, $sformatf("engine %0d after a core reset", e));
    end
    check_idle("credits after a core reset");
    check_counters("credits after a core reset");

    // A core reset at each phase of a table write: the row advances exactly once
    for (int phase = 1; phase <= 3; phase++) begin
      row = 300 + phase;
      u_reg.write(SEQ_ROW, 32'(row));
      rows.delete();
      rows.push_back(make_op(ENGINE_VEC, 1, 50 + phase, 1, 49));
      u_reg.write(SEQ_DATA_LO, rows[0][31:0]);
      sequence_image[row] = rows[0];
      u_reg.linger = (phase == 2) ? 6 : 0;
      fork
        u_reg.write(SEQ_DATA_HI, rows[0][63:32]);
        begin
          while (u_reg.phase != phase) begin
            @(posedge reg_clk);
          end
          core_reset_pulse(14, $sformatf("write phase %0d", phase));
        end
      join
      u_reg.linger = 0;
      source_pause = 0;
      u_reg.expect_read(SEQ_ROW, 32'(row + 1));
      u_reg.expect_read(CTRL, 32'h1);
      void'(push_pair(compound(row, 1), empty(0)));
      drain("row written across a core reset");
    end

    // A core reset at each phase of a read
    u_reg.write(SEQ_ROW, 32'd77);
    for (int phase = 1; phase <= 3; phase++) begin
      u_reg.linger = (phase == 2) ? 6 : 0;
      fork
        begin
          u_reg.read(SEQ_ROW, value);
          if (value != 32'd77) begin
            bench_fail($sformatf("SEQ_ROW read %0d across a core reset, expected 77", value));
          end
        end
        begin
          while (u_reg.phase != phase) begin
            @(posedge reg_clk);
          end
          core_reset_pulse(14, $sformatf("read phase %0d", phase));
        end
      join
      u_reg.linger = 0;
      source_pause = 0;
    end

    // An access issued during the reset waits for its end
    source_pause = 1;
    fork
      core_reset_pulse(60, "access during reset");
      begin
        core_cycles(10);
        u_reg.read(PAIR_COUNT, value);
        if (value != 0) begin
          bench_fail($sformatf("PAIR_COUNT read during a core reset gave %0d", value));
        end
      end
    join
    if (u_reg.ack_time <= release_edge * core_period) begin
      bench_fail("register access was acknowledged while the core was in reset");
    end

    // Access and command in the first cycle after the reset ends
    core_reset_pulse(16, "first cycle after reset");
    u_reg.expect_read(CTRL, 32'h1);
    u_reg.expect_read(PAIR_COUNT, 32'h0);
    void'(push_pair(simple(make_op(ENGINE_LD, 1, 3, 1, 3)), simple(make_op(ENGINE_ST, 0, 0, 1, 3))));
    source_pause = 0;
    drain("first command after reset");
    check_idle("core reset");
    check_counters("core reset");
  endtask

  // Register reset alone at each phase of a write and a read
  task automatic run_reg_reset();
    template_t   rows [$];
    logic [31:0] value;
    logic [31:0] data;
    bit          aborted;

    set_engines(1, 8, 10, 1);
    hot_buffers          = 12;
    heavy_engine_percent = 0;
    fill_enable          = 1;
    fill_percent         = 60;
    new_epoch("register reset");
    random_rows(rows, 64);
    load_rows(0, rows);
    u_reg.write(CTRL, 32'h1);
    random_pairs(600, 0, 64, 60);

    for (int we = 1; we >= 0; we--) begin
      for (int phase = 1; phase <= 4; phase++) begin
        u_reg.write(SEQ_ROW, 32'd123);
        u_reg.write(SEQ_DATA_LO, 32'h5a5a_0000 + 32'(phase));
        u_reg.linger = (phase == 2) ? 4 : 0;
        fork
          u_reg.access(we[0], SEQ_DATA_LO, 32'hdead_0000 + 32'(phase), value, aborted);
          begin
            if (phase == 4) begin
              while (u_reg.phase == 0) begin
                @(posedge reg_clk);
              end
              while (u_reg.phase != 0) begin
                @(posedge reg_clk);
              end
            end else begin
              while (u_reg.phase != phase) begin
                @(posedge reg_clk);
              end
              reg_cycles(phase == 1 ? int'($urandom_range(3, 0)) : 0);
            end
            @(negedge reg_clk);
            reg_rst_n <= 1'b0;
            reg_cycles(5);
            @(negedge reg_clk);
            reg_rst_n <= 1'b1;
          end
        join
        u_reg.linger = 0;

        // First reg_clk cycle after the reset
        u_reg.expect_read(SEQ_ROW, 32'h0);
        u_reg.expect_read(SEQ_DATA_LO, 32'h0);
        u_reg.expect_read(SEQ_DATA_HI, 32'h0);
        u_reg.expect_read(CTRL, 32'h1);
        data = $urandom;
        u_reg.write(SEQ_DATA_LO, data);
        u_reg.expect_read(SEQ_DATA_LO, data);
      end
    end

    drain("traffic across register resets", 60000);
    check_idle("register reset");
    check_counters("register reset");
    fill_enable = 0;
    core_cycles(4);
    $display("fill beats: %0d sent, %0d received, %0d dropped", u_fill.beats_sent, u_fill.beats_received, u_fill.beats_dropped);
    if (u_fill.beats_dropped != 0 || u_fill.beats_received == 0) begin
      bench_fail("fill beats were lost across register resets");
    end
  endtask

  // Every register, unmapped addresses and the sequence-table window
  task automatic run_regport();
    template_t rows [$];
    int        pairs;

    set_engines(3, 3, 0, 0);
    new_epoch("regport");

    // Reset values
    u_reg.expect_read(CTRL,         32'h1);
    u_reg.expect_read(STATUS,       32'h0000_c003);
    u_reg.expect_read(PAIR_COUNT,   32'h0);
    u_reg.expect_read(RENAME_COUNT, 32'h0);
    u_reg.expect_read(RETIRE_COUNT, 32'h0);
    u_reg.expect_read(HOLD_COUNT,   32'h0);
    u_reg.expect_read(SEQ_ROW,      32'h0);
    u_reg.expect_read(SEQ_DATA_LO,  32'h0);
    u_reg.expect_read(SEQ_DATA_HI,  32'h0);

    // Read-write fields
    u_reg.write(CTRL, 32'hffff_fffe);
    u_reg.expect_read(CTRL, 32'h0);
    u_reg.expect_read(STATUS, 32'h0000_c001);
    u_reg.write(CTRL, 32'hffff_ffff);
    u_reg.expect_read(CTRL, 32'h1);
    u_reg.write(SEQ_ROW, 32'hffff_ffff);
    u_reg.expect_read(SEQ_ROW, 32'h1ff);
    u_reg.write(SEQ_DATA_LO, 32'h1234_5678);
    u_reg.write(SEQ_DATA_LO + 32'h2, 32'h8765_4321);
    u_reg.expect_read(SEQ_DATA_LO, 32'h8765_4321);
    u_reg.expect_read(SEQ_DATA_LO + 32'h3, 32'h8765_4321);

    // Read-only registers ignore writes
    u_reg.write(PAIR_COUNT, 32'h55);
    u_reg.write(RENAME_COUNT, 32'h55);
    u_reg.write(RETIRE_COUNT, 32'h55);
    u_reg.write(HOLD_COUNT, 32'h55);
    u_reg.write(STATUS, 32'h0);
    u_reg.expect_read(PAIR_COUNT, 32'h0);
    u_reg.expect_read(RENAME_COUNT, 32'h0);
    u_reg.expect_read(RETIRE_COUNT, 32'h0);
    u_reg.expect_read(HOLD_COUNT, 32'h0);

    // Unmapped addresses read 0 and ignore writes
    u_reg.write(32'h0000_0100, 32'h0);
    u_reg.write(32'h0000_0120, 32'h5);
    u_reg.write(32'h8000_0024, 32'h0);
    u_reg.write(32'h0000_0018, 32'hffff_ffff);
    u_reg.write(32'h0000_002c, 32'hffff_ffff);
    u_reg.write(32'hffff_ff00, 32'h0);
    u_reg.expect_read(32'h0000_0100, 32'h0);
    u_reg.expect_read(32'h0000_0104, 32'h0);
    u_reg.expect_read(32'h1000_0000, 32'h0);
    u_reg.expect_read(32'h0000_0018, 32'h0);
    u_reg.expect_read(32'h0000_001c, 32'h0);
    u_reg.expect_read(32'h0000_002c, 32'h0);
    u_reg.expect_read(32'h0000_00fc, 32'h0);
    u_reg.expect_read(32'hffff_ffe0, 32'h0);
    u_reg.expect_read(CTRL, 32'h1);
    u_reg.expect_read(SEQ_ROW, 32'h1ff);
    u_reg.expect_read(SEQ_DATA_LO, 32'h8765_4321);

    // Window: a commit advances the row and wraps after 511
    rows.delete();
    for (int k = 0; k < 4; k++) begin
      rows.push_back(make_op(k % 4, 1, 10 + k, 2, 9 + k, 20));
    end
    u_reg.write(SEQ_ROW, 32'd510);
    for (int k = 0; k < 4; k++) begin
      sequence_image[(510 + k) % SEQ_ROWS] = rows[k];
      u_reg.write(SEQ_DATA_LO, rows[k][31:0]);
      u_reg.write(SEQ_DATA_HI, rows[k][63:32]);
      u_reg.expect_read(SEQ_ROW, 32'((511 + k) % SEQ_ROWS));
      u_reg.expect_read(SEQ_DATA_HI, 32'(rows[k][63:32]));
    end
    void'(push_pair(compound(510, 4), empty(0)));
    drain("window rows");

    // Light traffic never holds rename
    for (int p = 0; p < 20; p++) begin
      void'(push_pair(simple(make_op(p % 4, 1, 20 + p % 8, 1, 20 + (p + 3) % 8)), empty(p % 2), 12));
    end
    void'(push_pair(empty(0), empty(1)));
    drain("light traffic");
    check_idle("regport");
    check_counters("light traffic");
    u_reg.expect_read(HOLD_COUNT, 32'h0);

    // Busy while a pair waits in the instruction buffer
    idle_while_buffered(36);

    // Each stalled engine uses its credits, fills its queue, and rename holds
    for (int e = 0; e < NUM_ENGINES; e++) begin
      stall_engine(e, $sformatf("stalled engine %0d", e), e == ENGINE_MAT);
    end

    // Run bit stops the command port
    u_reg.write(CTRL, 32'h0);
    core_cycles(2);
    pairs = model.accepted_pairs;
    void'(push_pair(simple(make_op(ENGINE_VEC, 1, 3, 0)), empty(0)));
    core_cycles(60);
    if (model.accepted_pairs != pairs || cmd_ready) begin
      bench_fail("a pair was accepted or cmd_ready was high with CTRL.run at 0");
    end
    u_reg.write(CTRL, 32'h1);
    drain("run bit");
    check_idle("regport end");
    check_counters("regport end");
  endtask

  // Fill bus across resets
  task automatic run_fill();
    new_epoch("fill");
    fill_enable   = 1;
    fill_percent  = 50;
    fill_in_reset = 0;
    core_cycles(400);
    fill_percent = 100;
    core_cycles(200);

    // Core reset with beats still offered
    fill_percent  = 70;
    fill_in_reset = 1;
    core_reset_pulse(15, "fill core reset");
    source_pause = 0;
    core_cycles(200);

    // Register reset leaves the bus alone
    @(negedge reg_clk);
    reg_rst_n <= 1'b0;
    reg_cycles(6);
    @(negedge reg_clk);
    reg_rst_n <= 1'b1;
    core_cycles(100);

    // Core reset with the load DMA in reset too
    fill_in_reset = 0;
    fill_percent  = 100;
    core_reset_pulse(15, "fill core reset, DMA quiet");
    source_pause = 0;
    core_cycles(200);
    fill_enable = 0;
    core_cycles(4);

    $display("fill beats: %0d sent, %0d received, %0d dropped", u_fill.beats_sent, u_fill.beats_received, u_fill.beats_dropped);
    if (u_fill.beats_received + u_fill.beats_dropped != u_fill.beats_sent || u_fill.beats_received < 500) begin
      bench_fail("fill beats were lost or not seen");
    end
    if (u_fill.beats_dropped > 30) begin
      bench_fail($sformatf("%0d fill beats dropped around two core resets", u_fill.beats_dropped));
    end
  endtask

  // DMA operations ordered only by buffers
  task automatic run_memorder();
    int pair;
    int first;
    int second;

    set_engines(4, 4, 0, 0);
    new_epoch("memorder");

    for (int order = 0; order < 2; order++) begin
      for (int linked = 0; linked < 2; linked++) begin
        for (int same_pair = 0; same_pair < 2; same_pair++) begin
          int first_engine;
          int second_engine;
          first_engine  = order == 0 ? ENGINE_ST : ENGINE_LD;
          second_engine = order == 0 ? ENGINE_LD : ENGINE_ST;

          // The first writes buffer 10 and is held; the second names it only when linked
          if (same_pair != 0) begin
            pair   = push_pair(simple(make_op(first_engine, 1, 10, 1, 11)),
                               simple(make_op(second_engine, 1, 12, 1, linked ? 10 : 13)));
            first  = last_op() - 1;
            second = last_op();
            hold_op(first);
          end else begin
            void'(push_pair(simple(make_op(first_engine, 1, 10, 1, 11)), empty(0)));
            first = last_op();
            hold_op(first);
            pair   = push_pair(simple(make_op(second_engine, 1, 12, 1, linked ? 10 : 13)), empty(0));
            second = last_op();
          end
          model.set_exact(second);
          wait_accepted(pair);
          release_op(first, model.pair_accept_cycle[pair] + 12);
          drain("memory order");
          if (linked == 0 && model.operations[second].issue_cycle >= model.operations[first].issue_cycle + 12) begin
            bench_fail("an unlinked DMA operation waited for the other");
          end
        end
      end
    end

    check_idle("memorder");
    check_counters("memorder");
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    int errors;

    core_rst_n           = 1'b0;
    reg_rst_n            = 1'b0;
    earlier_errors       = 0;
    release_edge         = 0;
    bench_errors         = 0;
    func_serial          = 0;
    source_pause         = 0;
    junk_in_reset        = 0;
    fill_enable          = 0;
    fill_percent         = 0;
    fill_in_reset        = 0;
    hot_buffers          = 12;
    heavy_engine_percent = 0;
    seed                 = 1;
    slow                 = 0;
    test                 = "workload";
    set_engines(4, 4, 0, 0);
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("slow=%d", slow));
    void'($urandom(seed));
    for (int r = 0; r < SEQ_ROWS; r++) begin
      sequence_image[r] = '0;
    end

    // Both resets at the start
    fork
      begin
        core_cycles(12);
        @(negedge core_clk);
        core_rst_n <= 1'b1;
      end
      begin
        reg_cycles(5);
        @(negedge reg_clk);
        reg_rst_n <= 1'b1;
      end
    join
    core_cycles(6);

    case (test)
      "workload":   run_workload();
      "latency":    run_latency();
      "chain":      run_chain();
      "random":     run_random();
      "compound":   run_compound();
      "pressure":   run_pressure();
      "core_reset": run_core_reset();
      "reg_reset":  run_reg_reset();
      "regport":    run_regport();
      "fill":       run_fill();
      "memorder":   run_memorder();
      default:      bench_fail($sformatf("unknown test %s", test));
    endcase

    // Verdict
    core_cycles(8);
    errors = bench_errors + earlier_errors;
    if (model != null) begin
      errors += model.finish();
      $display("%s: %0d pairs, %0d ops, %0d exact timing checks, %0d order checks, %0d cycles",
               test, model.accepted_pairs, model.operations.size(), model.exact_checked, model.order_checked, cycle);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
