// ----------------------------------------------------------------------------
// idu_tb_pkg.sv   Shared state and encoders of the testbench
// ----------------------------------------------------------------------------

package idu_tb_pkg;

  import idu_pkg::*;
  import idu_model::*;

  // Scoreboard of the current core-reset epoch
  idu_reference model;

  // Pairs waiting for the command source, with the cycles to wait after the previous acceptance
  logic [PAIR_BITS-1:0] pair_queue [$];
  int                   pair_gap   [$];
  bit                   source_pause;

  // Engine models
  int     latency_min    [NUM_ENGINES];
  int     latency_max    [NUM_ENGINES];
  int     stall_percent  [NUM_ENGINES];
  bit     random_order   [NUM_ENGINES];
  bit     junk_in_reset;
  bit     hold_func      [longint];
  longint release_cycle  [longint];

  // Fill agent
  bit     fill_enable;
  int     fill_percent;
  bit     fill_in_reset;

  // Failures outside the model
  int     bench_errors;
  int     func_serial;

  function automatic void bench_fail(string text);
    bench_errors++;
    if (bench_errors <= 40) begin
      $display("BENCH FAIL %s", text);
    end
  endfunction

  // Engine settings
  function automatic void set_engines(int minimum, int maximum, int stall, bit shuffle);
    for (int e = 0; e < NUM_ENGINES; e++) begin
      latency_min[e]   = minimum;
      latency_max[e]   = maximum;
      stall_percent[e] = stall;
      random_order[e]  = shuffle;
    end
  endfunction

  // Unique function field
  // The serial number is multiplied by an odd constant, which maps 20-bit
  // values one to one, so that every low bit of the field toggles.
  function automatic logic [FUNC_BITS-1:0] next_func();
    logic [FUNC_BITS-1:0] func;
    func_serial++;
    func        = FUNC_BITS'($urandom) << 20;
    func[19:0]  = 20'(func_serial[19:0] * 20'h9e3b5);
    return func;
  endfunction

  // Operation template with its unused fields filled with noise
  function automatic template_t make_op(int engine, bit has_dst, int dst, int src_count,
                                        int src0 = 0, int src1 = 0, int src2 = 0);
    template_t row;
    row           = template_t'({$urandom, $urandom});
    row.engine    = ENGINE_BITS'(engine);
    row.has_dst   = has_dst;
    row.src_count = 2'(src_count);
    if (has_dst) begin
      row.dst = LOGICAL_BITS'(dst);
    end
    if (src_count > 0) begin
      row.src0 = LOGICAL_BITS'(src0);
    end
    if (src_count > 1) begin
      row.src1 = LOGICAL_BITS'(src1);
    end
    if (src_count > 2) begin
      row.src2 = LOGICAL_BITS'(src2);
    end
    row.func = next_func();
    return row;
  endfunction

  // Instructions
  function automatic logic [127:0] simple(template_t row);
    logic [127:0] instruction;
    instruction          = {$urandom, $urandom, $urandom, $urandom};
    instruction[127:126] = KIND_SIMPLE;
    instruction[63:0]    = row;
    return instruction;
  endfunction

  function automatic logic [127:0] compound(int start, int count);
    logic [127:0] instruction;
    instruction          = '0;
    instruction[127:126] = KIND_COMPOUND;
    instruction[8:0]     = 9'(start);
    instruction[17:9]    = 9'(count);
    return instruction;
  endfunction

  function automatic logic [127:0] empty(bit reserved = 0);
    logic [127:0] instruction;
    instruction          = {$urandom, $urandom, $urandom, $urandom};
    instruction[127:126] = reserved ? 2'b11 : KIND_EMPTY;
    return instruction;
  endfunction

  // Offer a pair to the unit and to the scoreboard
  function automatic int push_pair(logic [127:0] older, logic [127:0] younger, int gap = 0);
    int pair;
    pair = model.add_pair({younger, older});
    pair_queue.push_back({younger, older});
    pair_gap.push_back(gap);
    return pair;
  endfunction

  // Index of the last operation of the program
  function automatic int last_op();
    return model.operations.size() - 1;
  endfunction

endpackage
