// ----------------------------------------------------------------------------
// idu_free_pick.sv   First two set bits of the free vector
// ----------------------------------------------------------------------------

module idu_free_pick (
  input  logic [255:0]       free,
  output logic [1:0]         pick_valid,
  output logic [1:0][7:0]    pick_region,
  output logic [1:0][255:0]  pick_onehot
);

  // Binary tree of eight levels, stored as a heap with the leaves at 256 to
  // 511. Each node keeps whether its range holds one or two free regions and
  // the offsets of the first two, so every level adds one multiplexer to the
  // path.
  logic [511:1]      node_one;
  logic [511:1]      node_two;
  logic [511:1][7:0] node_first;
  logic [511:1][7:0] node_second;

  for (genvar index = 0; index < 256; index++) begin : g_leaf
    assign node_one[256 + index]    = free[index];
    assign node_two[256 + index]    = 1'b0;
    assign node_first[256 + index]  = 8'd0;
    assign node_second[256 + index] = 8'd0;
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

      assign node_second[node] = node_two[2 * node] ? node_second[2 * node]
                               : node_one[2 * node] ? (node_first[2 * node + 1] | UPPER)
                                                    : (node_second[2 * node + 1] | UPPER);
    end
  end

  assign pick_valid[0]  = node_one[1];
  assign pick_valid[1]  = node_two[1];
  assign pick_region[0] = node_first[1];
  assign pick_region[1] = node_second[1];

  // One-hot picks for the free vector
  // These come from a prefix count of free regions below each bit, built
  // apart from the tree so that clearing the picked bits does not wait for
  // the region numbers. Counts are two flags, at least one and at least two.
  function automatic logic [1:0] combine(logic [1:0] low, logic [1:0] high);
    combine[0] = low[0] | high[0];
    combine[1] = low[1] | high[1] | (low[0] & high[0]);
  endfunction

  // Inclusive prefix inside each group of 16, four steps
  logic [4:0][15:0][15:0][1:0] group_prefix;

  for (genvar group = 0; group < 16; group++) begin : g_group
    for (genvar position = 0; position < 16; position++) begin : g_position
      assign group_prefix[0][group][position] = {1'b0, free[16 * group + position]};

      for (genvar step = 0; step < 4; step++) begin : g_step
        if ((position & (1 << step)) != 0) begin : g_combine
          assign group_prefix[step + 1][group][position] =
            combine(group_prefix[step][group][(position & ~((1 << step) - 1)) - 1],
                    group_prefix[step][group][position]);
        end else begin : g_pass
          assign group_prefix[step + 1][group][position] = group_prefix[step][group][position];
        end
      end
    end
  end

  // Exclusive prefix over the groups, four steps
  logic [4:0][15:0][1:0] group_scan;
  logic [15:0][1:0]      lower_groups;

  for (genvar group = 0; group < 16; group++) begin : g_scan
    assign group_scan[0][group] = group_prefix[4][group][15];

    for (genvar step = 0; step < 4; step++) begin : g_step
      if ((group & (1 << step)) != 0) begin : g_combine
        assign group_scan[step + 1][group] = combine(group_scan[step][(group & ~((1 << step) - 1)) - 1],
                                                     group_scan[step][group]);
      end else begin : g_pass
        assign group_scan[step + 1][group] = group_scan[step][group];
      end
    end

    if (group == 0) begin : g_first
      assign lower_groups[group] = 2'b00;
    end else begin : g_later
      assign lower_groups[group] = group_scan[4][group - 1];
    end
  end

  // Free regions below each bit, then the picks
  logic [255:0][1:0] below;

  for (genvar region = 0; region < 256; region++) begin : g_region
    if (region % 16 == 0) begin : g_group_start
      assign below[region] = lower_groups[region / 16];
    end else begin : g_inside
      assign below[region] = combine(lower_groups[region / 16], group_prefix[4][region / 16][region % 16 - 1]);
    end

    assign pick_onehot[0][region] = free[region] & ~below[region][0];
    assign pick_onehot[1][region] = free[region] & below[region][0] & ~below[region][1];
  end

endmodule
