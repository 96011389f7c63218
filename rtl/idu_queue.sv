// ----------------------------------------------------------------------------
// idu_queue.sv   Engine queue with wakeup, age select and issue
// ----------------------------------------------------------------------------

module idu_queue #(
  parameter int ENGINE        = 0,
  parameter int QUEUE_ENTRIES = 12
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       test_enable,
  input  logic [1:0]                 dsp_valid,
  input  logic [1:0][1:0]            dsp_engine,
  input  idu_pkg::payload_t [1:0]    dsp_payload,
  input  logic [1:0][2:0][7:0]       dsp_src_region,
  input  logic [1:0][2:0]            dsp_src_ready,
  input  logic [3:0]                 cmp_valid,
  input  logic [3:0][7:0]            cmp_region,
  output logic                       space_ok,
  output logic                       empty,
  output logic                       iss_valid,
  output logic [69:0]                iss_op
);

  import idu_pkg::*;

  localparam int BANK_ENTRIES = QUEUE_ENTRIES / 2;
  localparam int ROW_BITS     = 5;
  localparam int COUNT_BITS   = $clog2(BANK_ENTRIES + 1);
  localparam int SPACE_NEEDED = 4;

  // Under -Wno-fatal, which the sign-off bench build uses, an elaboration
  // $fatal is only a warning to Verilator, so the instance of a missing
  // module is what stops that build on a rejected size
  if ((QUEUE_ENTRIES % 2 != 0) || (QUEUE_ENTRIES < 12) || (QUEUE_ENTRIES > 32)) begin : g_size_check
    $fatal(1, "QUEUE_ENTRIES is %0d, must be even and within 12 to 32 (QUEUE_ENTRIES_DEFAULT in idu_pkg)",
           QUEUE_ENTRIES);
    queue_entries_must_be_even_within_12_to_32 u_size_error ();
  end

  // ==========================================================================
  // Completion registers
  // ==========================================================================

  // Each queue keeps its own copies beside its tags, one per bank, so that
  // every region bit drives only half of the comparators. The keep attribute
  // sits on the flops as well as the nets, because synthesis merges
  // identical flops unless both carry it.
  logic [1:0][NUM_ENGINES-1:0]                   completion_valid;
  logic [1:0][NUM_ENGINES-1:0][REGION_BITS-1:0]  completion_region;

  for (genvar b = 0; b < 2; b++) begin : g_completion
    (* keep *) logic [NUM_ENGINES-1:0]                   valid;
    (* keep *) logic [NUM_ENGINES-1:0][REGION_BITS-1:0]  region;

    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        valid <= '0;
      end else begin
        valid <= cmp_valid;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      region <= cmp_region;
    end

    assign completion_valid[b]  = valid;
    assign completion_region[b] = region;
  end

  // ==========================================================================
  // Entry state
  // ==========================================================================

  logic [QUEUE_ENTRIES-1:0]                        entry_valid;
  logic [QUEUE_ENTRIES-1:0][2:0][REGION_BITS-1:0]  entry_source;
  logic [QUEUE_ENTRIES-1:0][2:0]                   entry_ready;
  logic [QUEUE_ENTRIES-1:0]                        entry_write;
  logic [QUEUE_ENTRIES-1:0]                        entry_write_first;
  logic [QUEUE_ENTRIES-1:0][2:0]                   entry_wake;
  logic [QUEUE_ENTRIES-1:0]                        entry_request;
  logic [QUEUE_ENTRIES-1:0]                        entry_grant;

  // ==========================================================================
  // Dispatch lanes
  // ==========================================================================

  // The lanes arrive late from rename, so each lane's sources are checked
  // against the completions before any bank choice, and the lane signals
  // only steer the last multiplexer and write enables.
  logic [1:0]                        lane_take;
  logic [1:0][2:0][REGION_BITS-1:0]  lane_source;
  logic [1:0][2:0]                   lane_ready;

  for (genvar l = 0; l < 2; l++) begin : g_lane
    assign lane_take[l] = dsp_valid[l] & (dsp_engine[l] == ENGINE_BITS'(ENGINE));

    // Sources of the lane
    // Unused sources are stored as region 0 and ready, so the issue word
    // carries zeros there. A registered completion of this cycle also
    // readies a source, in case the ready vector has not seen it.
    for (genvar s = 0; s < 3; s++) begin : g_source
      logic                   used;
      logic [NUM_ENGINES-1:0] hit;

      assign used = dsp_payload[l].src_count > 2'(s);

      for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_hit
        assign hit[e] = completion_valid[l][e] & (dsp_src_region[l][s] == completion_region[l][e]);
      end

      assign lane_source[l][s] = used ? dsp_src_region[l][s] : '0;
      assign lane_ready[l][s]  = dsp_src_ready[l][s] | ~used | (|hit);
    end
  end

  // ==========================================================================
  // Free entries and bank choice
  // ==========================================================================

  logic [1:0][BANK_ENTRIES-1:0]  bank_slot;
  logic [1:0][ROW_BITS-1:0]      bank_write_row;
  logic [1:0][COUNT_BITS-1:0]    bank_free;
  logic                          prefer_odd;
  logic [1:0]                    bank_write;
  logic [1:0]                    bank_lane;

  // Slot, row and free count come from registered valid bits only
  for (genvar b = 0; b < 2; b++) begin : g_bank_slot
    logic [BANK_ENTRIES-1:0]  free_entry;
    logic [BANK_ENTRIES-1:0]  slot;
    logic [ROW_BITS-1:0]      write_row;
    logic [COUNT_BITS-1:0]    free_count;

    for (genvar k = 0; k < BANK_ENTRIES; k++) begin : g_free
      assign free_entry[k] = ~entry_valid[2 * k + b];
    end

    // First free entry
    always_comb begin
      logic found;
      found = 1'b0;
      slot  = '0;
      for (int k = 0; k < BANK_ENTRIES; k++) begin
        if (!found && free_entry[k]) begin
          slot[k] = 1'b1;
          found   = 1'b1;
        end
      end
    end

    always_comb begin
      write_row = '0;
      for (int k = 0; k < BANK_ENTRIES; k++) begin
        write_row = write_row | ({ROW_BITS{slot[k]}} & ROW_BITS'(k));
      end
    end

    always_comb begin
      free_count = '0;
      for (int k = 0; k < BANK_ENTRIES; k++) begin
        free_count = free_count + COUNT_BITS'(free_entry[k]);
      end
    end

    assign bank_slot[b]      = slot;
    assign bank_write_row[b] = write_row;
    assign bank_free[b]      = free_count;
  end

  // Bank choice
  // Two operations of one pair go one per bank, the older one to the even
  // bank. A single operation goes to the bank that had more free entries
  // after the previous edge's writes. That choice is a register, so the
  // lanes meet it only at the write enables, and it is always safe because
  // space is kept in both banks for every operation.
  logic odd_more_free;
  logic odd_more_free_after_even;
  logic odd_more_free_after_odd;

  assign odd_more_free            = bank_free[1] > bank_free[0];
  assign odd_more_free_after_even = bank_free[1] >= bank_free[0];
  assign odd_more_free_after_odd  = {1'b0, bank_free[1]} > ({1'b0, bank_free[0]} + 1'b1);

  always_ff @(posedge clk) begin
    if (rst) begin
      prefer_odd <= 1'b0;
    end else begin
      case (bank_write)
        2'b01:   prefer_odd <= odd_more_free_after_even;
        2'b10:   prefer_odd <= odd_more_free_after_odd;
        default: prefer_odd <= odd_more_free;
      endcase
    end
  end

  assign bank_write[0] = prefer_odd ? (&lane_take) : (|lane_take);
  assign bank_write[1] = prefer_odd ? (|lane_take) : (&lane_take);
  assign bank_lane[0]  = ~lane_take[0];
  assign bank_lane[1]  = lane_take[1];

  // ==========================================================================
  // Dispatch write, one entry per bank
  // ==========================================================================

  logic [1:0][2:0][REGION_BITS-1:0]  bank_source;
  logic [1:0][2:0]                   bank_source_ready;
  logic [1:0]                        bank_clk;
  payload_t [1:0]                    bank_payload;

  for (genvar b = 0; b < 2; b++) begin : g_bank_write

    assign bank_payload[b]      = bank_lane[b] ? dsp_payload[1] : dsp_payload[0];
    assign bank_source[b]       = bank_lane[b] ? lane_source[1] : lane_source[0];
    assign bank_source_ready[b] = bank_lane[b] ? lane_ready[1]  : lane_ready[0];

    // When both lanes write, the even bank holds the older operation
    for (genvar k = 0; k < BANK_ENTRIES; k++) begin : g_entry_write
      assign entry_write[2 * k + b]       = bank_write[b] & bank_slot[b][k];
      assign entry_write_first[2 * k + b] = (b == 0);
    end

    // Source tags, clocked only when their bank is written
    idu_clock_gate u_source_gate (
      .clk         (clk),
      .enable      (bank_write[b]),
      .test_enable (test_enable),
      .gated_clk   (bank_clk[b])
    );

    for (genvar k = 0; k < BANK_ENTRIES; k++) begin : g_source_tag
      logic [2:0][REGION_BITS-1:0] tag;

      always_ff @(posedge bank_clk[b]) begin
        if (bank_slot[b][k]) begin
          tag <= bank_source[b];
        end
      end

      assign entry_source[2 * k + b] = tag;
    end

  end

  // ==========================================================================
  // Wakeup and ready
  // ==========================================================================

  logic credit_available;

  for (genvar i = 0; i < QUEUE_ENTRIES; i++) begin : g_wake

    for (genvar s = 0; s < 3; s++) begin : g_source
      logic [NUM_ENGINES-1:0] hit;

      for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_hit
        assign hit[e] = completion_valid[i % 2][e] & (entry_source[i][s] == completion_region[i % 2][e]);
      end

      assign entry_wake[i][s] = |hit;
    end

    // Ready bits
    // Ready bits of invalid entries are never read, so they need no reset.
    always_ff @(posedge clk) begin
      if (entry_write[i]) begin
        entry_ready[i] <= bank_source_ready[i % 2];
      end else begin
        entry_ready[i] <= entry_ready[i] | entry_wake[i];
      end
    end

    // Request
    // The stored ready bits and the credit come from flops, so only the
    // wake terms of this cycle are late.
    assign entry_request[i] = entry_valid[i] & credit_available & (&(entry_ready[i] | entry_wake[i]));

  end

  // ==========================================================================
  // Age select and credits
  // ==========================================================================

  logic                      select_any;
  logic [QUEUE_ENTRIES-1:0]  entry_bank_grant;
  logic [QUEUE_ENTRIES-1:0]  entry_oldest;

  idu_age_matrix #(
    .ENTRIES (QUEUE_ENTRIES)
  ) u_age (
    .clk         (clk),
    .rst         (rst),
    .write       (entry_write),
    .write_first (entry_write_first),
    .valid       (entry_valid),
    .request     (entry_request),
    .grant       (entry_grant),
    .bank_grant  (entry_bank_grant),
    .oldest      (entry_oldest)
  );

  assign select_any = |entry_request;

  idu_credit #(
    .CREDITS (ENGINE_CREDITS)
  ) u_credit (
    .clk       (clk),
    .rst       (rst),
    .take      (select_any),
    .give      (completion_valid[0][ENGINE]),
    .available (credit_available)
  );

  // ==========================================================================
  // Entry valid and free space
  // ==========================================================================

  logic [1:0]                    bank_request;
  logic [1:0][ROW_BITS-1:0]      bank_read_row;
  logic [1:0]                    bank_sure_free;
  logic [1:0]                    bank_space;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= entry_write | (entry_valid & ~entry_grant);
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank_space
    logic [BANK_ENTRIES-1:0] grant_in_bank;
    logic [BANK_ENTRIES-1:0] request_in_bank;
    logic [BANK_ENTRIES-1:0] oldest_ready;
    logic [ROW_BITS-1:0]     read_row;
    logic                    sure_free;
    logic                    space_without_write;
    logic                    space_with_write;

    for (genvar k = 0; k < BANK_ENTRIES; k++) begin : g_member
      assign grant_in_bank[k]   = entry_bank_grant[2 * k + b];
      assign request_in_bank[k] = entry_request[2 * k + b];
      assign oldest_ready[k]    = entry_oldest[2 * k + b] & (&entry_ready[2 * k + b]);
    end

    assign bank_request[b] = |request_in_bank;

    // Read row of the oldest request in the bank
    // Each bank reads its own oldest request, which needs no comparison with
    // the other bank, and the issue stage keeps the bank of the queue's grant.
    always_comb begin
      read_row = '0;
      for (int k = 0; k < BANK_ENTRIES; k++) begin
        read_row = read_row | ({ROW_BITS{grant_in_bank[k]}} & ROW_BITS'(k));
      end
    end

    assign bank_read_row[b] = read_row;

    // Sure free of this edge
    // The oldest valid entry is selected whenever its stored ready bits are
    // all set and a credit is left, so its bank frees an entry at this edge.
    // This needs flops only and keeps the count exact while the queue drains
    // in order.
    assign sure_free = credit_available & (|oldest_ready);

    assign bank_sure_free[b] = sure_free;

    // Space after this edge's writes
    assign space_without_write = sure_free ? (bank_free[b] >= COUNT_BITS'(SPACE_NEEDED - 1)) : (bank_free[b] >= COUNT_BITS'(SPACE_NEEDED));
    assign space_with_write    = sure_free ? (bank_free[b] >= COUNT_BITS'(SPACE_NEEDED)) : (bank_free[b] >= COUNT_BITS'(SPACE_NEEDED + 1));
    assign bank_space[b]       = bank_write[b] ? space_with_write : space_without_write;
  end

  // Space flag
  // Other frees of this edge are left out, so space_ok waits for no select.
  // It then counts at most one entry per bank too few, which only holds
  // rename a cycle longer.
  always_ff @(posedge clk) begin
    if (rst) begin
      space_ok <= 1'b1;
    end else begin
      space_ok <= &bank_space;
    end
  end

  // ==========================================================================
  // Payload macros
  // ==========================================================================

  logic [1:0][PAYLOAD_BITS-1:0]  bank_read_data;

  for (genvar b = 0; b < 2; b++) begin : g_payload
    idu_regfile_32x46 u_payload (
      .clk           (clk),
      .write_enable  (bank_write[b]),
      .write_address (bank_write_row[b]),
      .write_data    (bank_payload[b]),
      .read_enable   (bank_request[b]),
      .read_address  (bank_read_row[b]),
      .read_data     (bank_read_data[b])
    );
  end

  // ==========================================================================
  // Payload read stage
  // ==========================================================================

  logic                          read_valid;
  logic [QUEUE_ENTRIES-1:0]      read_select;
  logic                          read_bank;
  logic [2:0][REGION_BITS-1:0]   read_source;
  logic [PAYLOAD_BITS-1:0]       read_payload;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= select_any;
    end
  end

  // The selected entry is free from this edge on but is not rewritten
  // before the next edge, so its tags are still in place for the read stage.
  always_ff @(posedge clk) begin
    read_select <= entry_grant;
  end

  always_comb begin
    read_bank   = 1'b0;
    read_source = '0;
    for (int i = 0; i < QUEUE_ENTRIES; i++) begin
      read_bank   = read_bank | (read_select[i] & (i % 2 == 1));
      read_source = read_source | ({3 * REGION_BITS{read_select[i]}} & entry_source[i]);
    end
  end

  assign read_payload = read_bank ? bank_read_data[1] : bank_read_data[0];

  // ==========================================================================
  // Issue register
  // ==========================================================================

  logic issue_clk;

  idu_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (test_enable),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    iss_op <= {read_source[2], read_source[1], read_source[0], read_payload};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      iss_valid <= 1'b0;
    end else begin
      iss_valid <= read_valid;
    end
  end

  // ==========================================================================
  // Empty
  // ==========================================================================

  assign empty = ~|entry_valid & ~read_valid & ~iss_valid;

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ((entry_write & entry_valid) == '0)
        else $error("queue %0d wrote valid entries %b", ENGINE, entry_write & entry_valid);
      assert ((entry_grant & (entry_grant - 1'b1)) == '0)
        else $error("queue %0d selected more than one entry: %b", ENGINE, entry_grant);
      assert (!bank_write[0] || (bank_slot[0] != '0))
        else $error("queue %0d wrote a full even bank", ENGINE);
      assert (!bank_write[1] || (bank_slot[1] != '0))
        else $error("queue %0d wrote a full odd bank", ENGINE);
      assert ((entry_grant & ~entry_bank_grant) == '0)
        else $error("queue %0d read a row other than its grant", ENGINE);
      assert (!(|bank_sure_free) || ((entry_grant & entry_oldest) != '0))
        else $error("queue %0d counted a free that did not happen", ENGINE);
    end
  end

endmodule
