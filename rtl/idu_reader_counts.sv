// ----------------------------------------------------------------------------
// idu_reader_counts.sv   Reader count of each physical region
// ----------------------------------------------------------------------------

module idu_reader_counts (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_enable,
  input  logic [1:0][2:0]      increment_mask,
  input  logic [1:0][2:0][7:0] increment_region,
  input  logic [1:0][2:0]      decrement_mask,
  input  logic [1:0][2:0][7:0] decrement_region,
  output logic [255:0]         zero
);

  logic [255:0][7:0] count;
  logic [255:0][7:0] count_next;
  logic              change;
  logic              gated_clk;

  assign change = (|increment_mask) | (|decrement_mask);

  idu_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (change | rst),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // Decoded sources
  // The three sources of one operation are ORed per region, so a region named
  // twice by one operation is counted once and each delta stays within -2 to
  // +2.
  function automatic logic [255:0] decode(logic enable, logic [7:0] region);
    logic [15:0] high;
    logic [15:0] low;
    for (int index = 0; index < 16; index++) begin
      high[index] = enable & (region[7:4] == 4'(index));
      low[index]  = (region[3:0] == 4'(index));
    end
    for (int index = 0; index < 256; index++) begin
      decode[index] = high[index / 16] & low[index % 16];
    end
  endfunction

  logic [1:0][2:0][255:0] increment_decoded;
  logic [1:0][2:0][255:0] decrement_decoded;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    for (genvar source = 0; source < 3; source++) begin : g_source
      assign increment_decoded[lane][source] = decode(increment_mask[lane][source], increment_region[lane][source]);
      assign decrement_decoded[lane][source] = decode(decrement_mask[lane][source], decrement_region[lane][source]);
    end
  end

  // Count update with a signed delta
  logic [255:0][1:0] increment_hit;
  logic [255:0][1:0] decrement_hit;
  logic [255:0][2:0] delta;

  for (genvar region = 0; region < 256; region++) begin : g_region
    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      assign increment_hit[region][lane] = increment_decoded[lane][0][region]
                                         | increment_decoded[lane][1][region]
                                         | increment_decoded[lane][2][region];
      assign decrement_hit[region][lane] = decrement_decoded[lane][0][region]
                                         | decrement_decoded[lane][1][region]
                                         | decrement_decoded[lane][2][region];
    end

    assign delta[region]      = 3'(increment_hit[region][0])
                              + 3'(increment_hit[region][1])
                              - 3'(decrement_hit[region][0])
                              - 3'(decrement_hit[region][1]);
    assign count_next[region] = count[region] + {{5{delta[region][2]}}, delta[region]};
    assign zero[region]       = (count[region] == 8'd0);

`ifndef SYNTHESIS
    // Count range
    int count_after;

    assign count_after = int'(count[region]) + int'(signed'(delta[region]));

    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (count_after >= 0 && count_after <= 128)
          else $error("reader count of region %0d leaves 0..128 (%0d)", region, count_after);
      end
    end
`endif
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

endmodule
