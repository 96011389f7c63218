// ----------------------------------------------------------------------------
// idu_free_pick.sv   Lowest and highest set bits of the free vector
// ----------------------------------------------------------------------------

module idu_free_pick (
  input  logic [255:0]       free,
  output logic [1:0]         pick_valid,
  output logic [1:0][7:0]    pick_region,
  output logic [1:0][255:0]  pick_onehot
);

  // The first pick is the lowest free region and the second the highest,
  // which differ whenever two regions are free. Both come from plain OR
  // prefixes, which are shallower than a count of the regions below.

  // Binary tree of eight levels, stored as a heap with the leaves at 256 to
  // 511. Each node keeps whether its range holds one or two free regions and
  // the offsets of its lowest and highest, so every level adds one
  // multiplexer to the path.
  logic [511:1]      node_one;
  logic [511:1]      node_two;
  logic [511:1][7:0] node_first;
  logic [511:1][7:0] node_last;

  for (genvar index = 0; index < 256; index++) begin : g_leaf
    assign node_one[256 + index]   = free[index];
    assign node_two[256 + index]   = 1'b0;
    assign node_first[256 + index] = 8'd0;
    assign node_last[256 + index]  = 8'd0;
  end

  for (genvar depth = 0; depth < 8; depth++) begin : g_depth
    localparam logic [7:0] UPPER = 8'd1 << (7 - depth);

    for (genvar node = (1 << depth); node < (2 << depth); node++) begin : g_node
      assign node_one[node] = node_one[2 * node] | node_one[2 * node + 1];
      assign node_two[node] = node_two[2 * node]
                            | node_two[2 * node + 1]
                            | (node_one[2 * node] & node_one[2 * node + 1]);

      assign node_first[node] = node_one[2 * node] ? node_first[2 * node]
                                                   : (node_first[2 * node + 1] | UPPER);

      assign node_last[node] = node_one[2 * node + 1] ? (node_last[2 * node + 1] | UPPER)
                                                      : node_last[2 * node];
    end
  end

  assign pick_valid[0]  = node_one[1];
  assign pick_valid[1]  = node_two[1];
  assign pick_region[0] = node_first[1];
  assign pick_region[1] = node_last[1];

  // One-hot picks for the free vector
  // These come from OR prefixes built apart from the tree, so that clearing
  // the picked bits does not wait for the region numbers. Each prefix runs
  // in groups of 16 and then over the groups, four steps each.
  logic [4:0][15:0][15:0] low_prefix;
  logic [4:0][15:0][15:0] high_prefix;

  for (genvar group = 0; group < 16; group++) begin : g_group
    for (genvar position = 0; position < 16; position++) begin : g_position
      assign low_prefix[0][group][position]  = free[16 * group + position];
      assign high_prefix[0][group][position] = free[16 * group + position];

      for (genvar step = 0; step < 4; step++) begin : g_step
        if ((position & (1 << step)) != 0) begin : g_low_combine
          assign low_prefix[step + 1][group][position] = low_prefix[step][group][(position & ~((1 << step) - 1)) - 1]
                                                       | low_prefix[step][group][position];
        end else begin : g_low_pass
          assign low_prefix[step + 1][group][position] = low_prefix[step][group][position];
        end

        if ((position & (1 << step)) == 0) begin : g_high_combine
          assign high_prefix[step + 1][group][position] = high_prefix[step][group][(position | ((1 << step) - 1)) + 1]
                                                        | high_prefix[step][group][position];
        end else begin : g_high_pass
          assign high_prefix[step + 1][group][position] = high_prefix[step][group][position];
        end
      end
    end
  end

  // Free regions in the groups below and above each group
  logic [4:0][15:0] low_scan;
  logic [4:0][15:0] high_scan;
  logic [15:0]      lower_groups;
  logic [15:0]      upper_groups;

  for (genvar group = 0; group < 16; group++) begin : g_scan
    assign low_scan[0][group]  = low_prefix[4][group][15];
    assign high_scan[0][group] = high_prefix[4][group][0];

    for (genvar step = 0; step < 4; step++) begin : g_step
      if ((group & (1 << step)) != 0) begin : g_low_combine
        assign low_scan[step + 1][group] = low_scan[step][(group & ~((1 << step) - 1)) - 1] | low_scan[step][group];
      end else begin : g_low_pass
        assign low_scan[step + 1][group] = low_scan[step][group];
      end

      if ((group & (1 << step)) == 0) begin : g_high_combine
        assign high_scan[step + 1][group] = high_scan[step][(group | ((1 << step) - 1)) + 1] | high_scan[step][group];
      end else begin : g_high_pass
        assign high_scan[step + 1][group] = high_scan[step][group];
      end
    end

    if (group == 0) begin : g_first
      assign lower_groups[group] = 1'b0;
    end else begin : g_later
      assign lower_groups[group] = low_scan[4][group - 1];
    end

    if (group == 15) begin : g_last
      assign upper_groups[group] = 1'b0;
    end else begin : g_earlier
      assign upper_groups[group] = high_scan[4][group + 1];
    end
  end

  // Free regions below and above each bit, then the picks
  // With one region free both one-hots name it. The second is taken only
  // when neither slot stays filled, and the first is taken then too, so the
  // region is still taken once.
  logic [255:0] below;
  logic [255:0] above;

  for (genvar region = 0; region < 256; region++) begin : g_region
    if (region % 16 == 0) begin : g_group_start
      assign below[region] = lower_groups[region / 16];
    end else begin : g_below_inside
      assign below[region] = lower_groups[region / 16] | low_prefix[4][region / 16][region % 16 - 1];
    end

    if (region % 16 == 15) begin : g_group_end
      assign above[region] = upper_groups[region / 16];
    end else begin : g_above_inside
      assign above[region] = upper_groups[region / 16] | high_prefix[4][region / 16][region % 16 + 1];
    end

    assign pick_onehot[0][region] = free[region] & ~below[region];
    assign pick_onehot[1][region] = free[region] & ~above[region];
  end

endmodule
