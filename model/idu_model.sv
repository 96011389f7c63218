// ----------------------------------------------------------------------------
// idu_model.sv   Reference model and scoreboard of the dispatch unit
// ----------------------------------------------------------------------------

package idu_model;

  import idu_pkg::*;

  // Sequence table image, kept across core resets like the macros
  template_t sequence_image [SEQ_ROWS];

  // Operation record
  class idu_operation;
    int        index;
    int        pair;
    int        engine;
    bit        has_dst;
    int        src_count;
    int        dst;
    int        src [3];
    longint    func;
    int        producer [3];
    int        overwriter;
    int        last_reader;
    bit        exact;
    bit        issued;
    longint    issue_cycle;
    int        dst_region;
    bit        completed;
    longint    complete_cycle;

    function new();
      index          = 0;
      pair           = 0;
      engine         = 0;
      has_dst        = 0;
      src_count      = 0;
      dst            = 0;
      func           = 0;
      overwriter     = -1;
      last_reader    = -1;
      exact          = 0;
      issued         = 0;
      issue_cycle    = 0;
      dst_region     = 0;
      completed      = 0;
      complete_cycle = 0;
      for (int j = 0; j < 3; j++) begin
        src[j]      = 0;
        producer[j] = -1;
      end
    endfunction
  endclass

  // Program of one core-reset epoch and its checks
  class idu_reference;
    idu_operation operations [$];
    longint       pair_accept_cycle [$];
    int           pair_first_op [$];
    int           pair_op_count [$];
    int           accepted_pairs;
    int           func_index [longint];
    int           unissued [NUM_ENGINES][$];
    int           last_writer [NUM_LOGICAL];
    int           reset_overwriter [NUM_LOGICAL];
    int           reset_last_reader [NUM_LOGICAL];
    int           region_holders [NUM_REGIONS][$];
    int           completed_prefix;
    int           issued_count;
    int           completed_count;
    int           errors;
    int           region_uses [NUM_REGIONS];
    longint       first_accept_cycle;
    longint       last_issue_cycle;
    longint       exact_checked;
    longint       order_checked;
    string        name;

    function new(string label);
      name               = label;
      accepted_pairs     = 0;
      completed_prefix   = 0;
      issued_count       = 0;
      completed_count    = 0;
      errors             = 0;
      first_accept_cycle = -1;
      last_issue_cycle   = -1;
      exact_checked      = 0;
      order_checked      = 0;
      for (int b = 0; b < NUM_LOGICAL; b++) begin
        last_writer[b]       = -1;
        reset_overwriter[b]  = -1;
        reset_last_reader[b] = -1;
      end
      for (int r = 0; r < NUM_REGIONS; r++) begin
        region_uses[r] = 0;
      end
    endfunction

    // Failure report
    function void fail(string text);
      errors++;
      if (errors <= 20) begin
        $display("BENCH FAIL model %s: %s", name, text);
      end
    endfunction

    // Program building
    function int add_operation(template_t row, int pair);
      idu_operation operation;
      int           index;
      int           writer;

      index               = operations.size();
      operation           = new();
      operation.index     = index;
      operation.pair      = pair;
      operation.engine    = int'(row.engine);
      operation.has_dst   = row.has_dst;
      operation.src_count = int'(row.src_count);
      operation.dst       = int'(row.dst);
      operation.src[0]    = int'(row.src0);
      operation.src[1]    = int'(row.src1);
      operation.src[2]    = int'(row.src2);
      operation.func      = longint'(row.func);

      // A function field names one operation in flight; it may come back
      // once its earlier operation has completed (a sequence-table row used again)
      if (func_index.exists(operation.func) && !operations[func_index[operation.func]].completed) begin
        $display("BENCH FAIL bench: function field %0h used twice in flight", operation.func);
        errors++;
      end
      func_index[operation.func] = index;
      unissued[operation.engine].push_back(index);

      // Sources see the mapping before their own destination
      for (int j = 0; j < operation.src_count; j++) begin
        writer                = last_writer[operation.src[j]];
        operation.producer[j] = writer;
        if (writer < 0) begin
          reset_last_reader[operation.src[j]] = index;
        end else begin
          operations[writer].last_reader = index;
        end
      end

      // Destination
      if (operation.has_dst) begin
        writer = last_writer[operation.dst];
        if (writer < 0) begin
          if (reset_overwriter[operation.dst] < 0) begin
            reset_overwriter[operation.dst] = index;
          end
        end else if (operations[writer].overwriter < 0) begin
          operations[writer].overwriter = index;
        end
        last_writer[operation.dst] = index;
      end

      operations.push_back(operation);
      return index;
    endfunction

    function int add_pair(logic [PAIR_BITS-1:0] pair_data);
      int               pair;
      logic [1:0]       kind;
      logic [127:0]     instruction;
      int               start;
      int               count;
      int               first;

      pair  = pair_accept_cycle.size();
      first = operations.size();
      for (int slot = 0; slot < 2; slot++) begin
        instruction = pair_data[slot*128 +: 128];
        kind        = instruction[127:126];
        if (kind == KIND_SIMPLE) begin
          void'(add_operation(template_t'(instruction[63:0]), pair));
        end else if (kind == KIND_COMPOUND) begin
          start = int'(instruction[8:0]);
          count = int'(instruction[17:9]);
          for (int row = 0; row < count; row++) begin
            void'(add_operation(sequence_image[(start + row) % SEQ_ROWS], pair));
          end
        end
      end
      pair_accept_cycle.push_back(-1);
      pair_first_op.push_back(first);
      pair_op_count.push_back(operations.size() - first);
      return pair;
    endfunction

    function void set_exact(int index);
      operations[index].exact = 1;
    endfunction

    // Port events
    function void accept(longint cycle);
      if (accepted_pairs >= pair_accept_cycle.size()) begin
        fail($sformatf("cycle %0d: a pair was accepted that the bench never offered", cycle));
        return;
      end
      if (first_accept_cycle < 0) begin
        first_accept_cycle = cycle;
      end
      pair_accept_cycle[accepted_pairs] = cycle;
      accepted_pairs++;
    endfunction

    function void check_region_free(idu_operation operation, int region, longint cycle);
      int lower;
      int need;
      int writer;

      // Latest earlier holder in program order; a later one must not exist
      lower = -1;
      foreach (region_holders[region][k]) begin
        if (region_holders[region][k] > operation.index) begin
          fail($sformatf("cycle %0d: op %0d got region %0d, already held by later op %0d",
                         cycle, operation.index, region, region_holders[region][k]));
        end else if (region_holders[region][k] > lower) begin
          lower = region_holders[region][k];
        end
      end

      // Reset mapping of buffer region
      if (lower < 0) begin
        if (region >= NUM_LOGICAL) begin
          return;
        end
        writer = reset_overwriter[region];
        if (writer < 0 || writer >= operation.index) begin
          fail($sformatf("cycle %0d: op %0d got region %0d while it still maps buffer %0d",
                         cycle, operation.index, region, region));
        end
        need = reset_last_reader[region];
        if (need >= 0 && completed_prefix <= need) begin
          fail($sformatf("cycle %0d: op %0d got region %0d before its reader op %0d could retire",
                         cycle, operation.index, region, need));
        end
        return;
      end

      // Holder must be dead, retired, and its readers retired
      if (operations[lower].has_dst) begin
        writer = operations[lower].overwriter;
        if (writer < 0 || writer >= operation.index) begin
          fail($sformatf("cycle %0d: op %0d got region %0d, still mapped for op %0d",
                         cycle, operation.index, region, lower));
        end
      end
      need = lower;
      if (operations[lower].last_reader > need) begin
        need = operations[lower].last_reader;
      end
      if (completed_prefix <= need) begin
        fail($sformatf("cycle %0d: op %0d got region %0d of op %0d before op %0d could retire",
                       cycle, operation.index, region, lower, need));
      end
    endfunction

    function void issue(int engine, logic [ISSUE_BITS-1:0] word, longint cycle);
      idu_operation operation;
      payload_t     payload;
      int           region [3];
      int           expected;
      int           producer;
      longint       earliest;
      longint       wake;

      payload   = payload_t'(word[PAYLOAD_BITS-1:0]);
      region[0] = int'(word[53:46]);
      region[1] = int'(word[61:54]);
      region[2] = int'(word[69:62]);

      if (!func_index.exists(longint'(payload.func))) begin
        fail($sformatf("cycle %0d: engine %0d issued unknown function %0h", cycle, engine, payload.func));
        return;
      end
      operation = operations[func_index[longint'(payload.func)]];
      if (operation.issued) begin
        fail($sformatf("cycle %0d: op %0d issued again (first in cycle %0d)",
                       cycle, operation.index, operation.issue_cycle));
        return;
      end
      if (pair_accept_cycle[operation.pair] < 0) begin
        fail($sformatf("cycle %0d: op %0d issued before its pair was accepted", cycle, operation.index));
      end

      // Fields
      if (engine != operation.engine) begin
        fail($sformatf("cycle %0d: op %0d on engine %0d, expected %0d", cycle, operation.index, engine, operation.engine));
      end
      if (payload.has_dst != operation.has_dst || int'(payload.src_count) != operation.src_count) begin
        fail($sformatf("cycle %0d: op %0d has_dst %0d src_count %0d, expected %0d %0d", cycle, operation.index,
                       payload.has_dst, payload.src_count, operation.has_dst, operation.src_count));
      end

      // Sources by dataflow
      earliest = pair_accept_cycle[operation.pair] + 8;
      for (int j = 0; j < 3; j++) begin
        if (j >= operation.src_count) begin
          if (region[j] != 0) begin
            fail($sformatf("cycle %0d: op %0d unused source %0d is %0d, expected 0", cycle, operation.index, j, region[j]));
          end
          continue;
        end
        producer = operation.producer[j];
        if (producer < 0) begin
          expected = operation.src[j];
        end else if (!operations[producer].issued) begin
          fail($sformatf("cycle %0d: op %0d issued before its producer op %0d", cycle, operation.index, producer));
          continue;
        end else begin
          expected = operations[producer].dst_region;
          if (!operations[producer].completed) begin
            fail($sformatf("cycle %0d: op %0d issued before producer op %0d completed", cycle, operation.index, producer));
          end else begin
            wake = operations[producer].complete_cycle + 3;
            if (cycle < wake) begin
              fail($sformatf("cycle %0d: op %0d issued %0d cycles after producer op %0d completed (minimum 3)",
                             cycle, operation.index, cycle - operations[producer].complete_cycle, producer));
            end
            if (wake > earliest) begin
              earliest = wake;
            end
          end
        end
        if (region[j] != expected) begin
          fail($sformatf("cycle %0d: op %0d source %0d (buffer %0d) is region %0d, expected %0d",
                         cycle, operation.index, j, operation.src[j], region[j], expected));
        end
      end

      // Oldest first: an older operation of this queue that was ready in the
      // select cycle (two cycles ago) must have been selected instead
      foreach (unissued[operation.engine][k]) begin
        idu_operation older;
        bit           ready;
        if (unissued[operation.engine][k] >= operation.index) begin
          break;
        end
        older = operations[unissued[operation.engine][k]];
        ready = 1;
        for (int j = 0; j < older.src_count; j++) begin
          producer = older.producer[j];
          if (producer >= 0 && (!operations[producer].completed || operations[producer].complete_cycle > cycle - 3)) begin
            ready = 0;
          end
        end
        order_checked++;
        if (ready) begin
          fail($sformatf("cycle %0d: op %0d issued on engine %0d while older op %0d of its queue was ready",
                         cycle, operation.index, operation.engine, older.index));
          break;
        end
      end
      foreach (unissued[operation.engine][k]) begin
        if (unissued[operation.engine][k] == operation.index) begin
          unissued[operation.engine].delete(k);
          break;
        end
      end

      // Uncontended timing
      if (operation.exact) begin
        exact_checked++;
        if (cycle != earliest) begin
          fail($sformatf("cycle %0d: op %0d issued, expected exactly cycle %0d (accepted %0d)",
                         cycle, operation.index, earliest, pair_accept_cycle[operation.pair]));
        end
      end

      check_region_free(operation, int'(payload.dst_region), cycle);

      operation.issued      = 1;
      operation.issue_cycle = cycle;
      operation.dst_region  = int'(payload.dst_region);
      region_holders[operation.dst_region].push_back(operation.index);
      region_uses[operation.dst_region]++;
      issued_count++;
      if (cycle > last_issue_cycle) begin
        last_issue_cycle = cycle;
      end
    endfunction

    function void complete(int engine, int region, longint cycle);
      int found;

      found = -1;
      foreach (region_holders[region][k]) begin
        if (!operations[region_holders[region][k]].completed) begin
          if (found >= 0) begin
            fail($sformatf("cycle %0d: region %0d held by two ops in flight, %0d and %0d",
                           cycle, region, found, region_holders[region][k]));
          end
          found = region_holders[region][k];
        end
      end
      if (found < 0) begin
        fail($sformatf("cycle %0d: engine %0d completed region %0d, which no op in flight holds", cycle, engine, region));
        return;
      end
      if (operations[found].engine != engine) begin
        fail($sformatf("cycle %0d: op %0d completed on engine %0d, issued to %0d", cycle, found, engine, operations[found].engine));
      end
      operations[found].completed      = 1;
      operations[found].complete_cycle = cycle;
      completed_count++;
      while (completed_prefix < operations.size() && operations[completed_prefix].completed) begin
        completed_prefix++;
      end
    endfunction

    // End of program
    function bit drained();
      return accepted_pairs == pair_accept_cycle.size() && completed_count == operations.size();
    endfunction

    function int finish();
      if (accepted_pairs != pair_accept_cycle.size()) begin
        fail($sformatf("%0d of %0d pairs accepted", accepted_pairs, pair_accept_cycle.size()));
      end
      foreach (operations[i]) begin
        if (!operations[i].issued || !operations[i].completed) begin
          fail($sformatf("op %0d (engine %0d) issued %0d completed %0d at the end",
                         i, operations[i].engine, operations[i].issued, operations[i].completed));
        end
      end
      return errors;
    endfunction
  endclass

endpackage
