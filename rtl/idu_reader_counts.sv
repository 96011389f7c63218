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

  // Count update
  // The change is -2 to +2, so the count is updated by flipping bits rather
  // than by an adder. A step of two, or a step of one that carries or
  // borrows out of bit 0, moves bits 7 to 1 by one, which flips each bit
  // whose lower bits from bit 1 up are all ones or all zeros. Those runs
  // come from the count alone, ahead of the late decoded hits.
  logic [255:0][1:0] increment_hit;
  logic [255:0][1:0] decrement_hit;

  for (genvar region = 0; region < 256; region++) begin : g_region
    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      assign increment_hit[region][lane] = increment_decoded[lane][0][region]
                                         | increment_decoded[lane][1][region]
                                         | increment_decoded[lane][2][region];
      assign decrement_hit[region][lane] = decrement_decoded[lane][0][region]
                                         | decrement_decoded[lane][1][region]
                                         | decrement_decoded[lane][2][region];
    end

    logic       up_two;
    logic       up_one;
    logic       down_one;
    logic       down_two;
    logic       upper_up;
    logic       upper_down;
    logic [7:1] ones_run;
    logic [7:1] zeros_run;
    logic [7:0] flip;

    assign up_two   = (&increment_hit[region]) & ~(|decrement_hit[region]);
    assign down_two = (&decrement_hit[region]) & ~(|increment_hit[region]);
    assign up_one   = ((^increment_hit[region]) & ~(|decrement_hit[region]))
                    | ((&increment_hit[region]) & (^decrement_hit[region]));
    assign down_one = ((^decrement_hit[region]) & ~(|increment_hit[region]))
                    | ((&decrement_hit[region]) & (^increment_hit[region]));

    assign ones_run[1]  = 1'b1;
    assign zeros_run[1] = 1'b1;

    for (genvar bit_index = 2; bit_index < 8; bit_index++) begin : g_run
      assign ones_run[bit_index]  = ones_run[bit_index - 1] & count[region][bit_index - 1];
      assign zeros_run[bit_index] = zeros_run[bit_index - 1] & ~count[region][bit_index - 1];
    end

    assign upper_up   = up_two | (up_one & count[region][0]);
    assign upper_down = down_two | (down_one & ~count[region][0]);
    assign flip[0]    = up_one | down_one;
    assign flip[7:1]  = ({7{upper_up}} & ones_run) | ({7{upper_down}} & zeros_run);

    assign count_next[region] = count[region] ^ flip;
    assign zero[region]       = (count[region] == 8'd0);

`ifndef SYNTHESIS
    // Count range and update
    int count_after;

    assign count_after = int'(count[region])
                       + int'(increment_hit[region][0])
                       + int'(increment_hit[region][1])
                       - int'(decrement_hit[region][0])
                       - int'(decrement_hit[region][1]);

    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (count_after >= 0 && count_after <= 128)
          else $error("reader count of region %0d leaves 0..128 (%0d)", region, count_after);
        if (count_after >= 0 && count_after <= 128) begin
          assert (int'(count_next[region]) == count_after)
            else $error("reader count of region %0d updated to %0d, not %0d", region, count_next[region], count_after);
        end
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
