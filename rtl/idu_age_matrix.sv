// ----------------------------------------------------------------------------
// idu_age_matrix.sv   Queue age order and oldest-request select
// ----------------------------------------------------------------------------

module idu_age_matrix #(
  parameter int ENTRIES = 12
) (
  input  logic               clk,
  input  logic               rst,
  input  logic [ENTRIES-1:0] write,
  input  logic [ENTRIES-1:0] write_first,
  input  logic [ENTRIES-1:0] valid,
  input  logic [ENTRIES-1:0] request,
  output logic [ENTRIES-1:0] grant,
  output logic [ENTRIES-1:0] bank_grant,
  output logic [ENTRIES-1:0] oldest
);

  // older[j][i] is 1 when entry j entered before entry i
  logic [ENTRIES-1:0][ENTRIES-1:0] older;

  // Pair flops, one per unordered pair of entries
  // A written entry is younger than every other entry, except that the entry
  // of the older dispatch lane is older than its partner of the same cycle.
  // Rows of invalid entries are never read, so the flops need no reset.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_row
    assign older[i][i] = 1'b0;

    for (genvar j = i + 1; j < ENTRIES; j++) begin : g_pair
      logic i_before_j;

      always_ff @(posedge clk) begin
        if (write[i] | write[j]) begin
          i_before_j <= write[j] & (~write[i] | write_first[i]);
        end
      end

      assign older[i][j] = i_before_j;
      assign older[j][i] = ~i_before_j;
    end
  end

  // Oldest request
  for (genvar i = 0; i < ENTRIES; i++) begin : g_grant
    logic [ENTRIES-1:0] blocking;

    for (genvar j = 0; j < ENTRIES; j++) begin : g_column
      assign blocking[j] = request[j] & older[j][i];
    end

    assign grant[i] = request[i] & ~|blocking;
  end

  // Oldest request among entries of the same parity
  for (genvar i = 0; i < ENTRIES; i++) begin : g_bank_grant
    logic [ENTRIES-1:0] blocking;

    for (genvar j = 0; j < ENTRIES; j++) begin : g_column
      if (j % 2 == i % 2) begin : g_same_bank
        assign blocking[j] = request[j] & older[j][i];
      end else begin : g_other_bank
        assign blocking[j] = 1'b0;
      end
    end

    assign bank_grant[i] = request[i] & ~|blocking;
  end

  // Oldest valid entry, from flops only
  for (genvar i = 0; i < ENTRIES; i++) begin : g_oldest
    logic [ENTRIES-1:0] blocking;

    for (genvar j = 0; j < ENTRIES; j++) begin : g_column
      assign blocking[j] = valid[j] & older[j][i];
    end

    assign oldest[i] = valid[i] & ~|blocking;
  end

  // Checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ((grant & (grant - 1'b1)) == '0)
        else $error("age matrix granted more than one entry: %b", grant);
      assert ((request == '0) || (grant != '0))
        else $error("age matrix granted no entry of request %b", request);
    end
  end

endmodule
