// ----------------------------------------------------------------------------
// idu_pkg.sv   Shared widths and formats of the dispatch unit
// ----------------------------------------------------------------------------

package idu_pkg;

  // Engines, west to east
  localparam int NUM_ENGINES    = 4;
  localparam int ENGINE_BITS    = 2;
  localparam int ENGINE_MAT     = 0;
  localparam int ENGINE_VEC     = 1;
  localparam int ENGINE_LD      = 2;
  localparam int ENGINE_ST      = 3;
  localparam int ENGINE_CREDITS = 16;

  // Issue queue entries of each engine, even and within 12 to 32
  localparam int QUEUE_ENTRIES_DEFAULT = 12;

  // Buffers and regions
  localparam int LOGICAL_BITS = 6;
  localparam int NUM_LOGICAL  = 64;
  localparam int REGION_BITS  = 8;
  localparam int NUM_REGIONS  = 256;

  // Instruction stream
  localparam int INSTR_BITS     = 128;
  localparam int PAIR_BITS      = 256;
  localparam int IBUF_ROWS      = 64;
  localparam int IBUF_ADDR_BITS = 6;

  // Sequence table
  localparam int SEQ_ROWS      = 512;
  localparam int SEQ_ROW_BITS  = 9;
  localparam int SEQ_BANK_BITS = 8;

  // Reorder buffer
  localparam int ROB_ENTRIES   = 128;
  localparam int ROB_INDEX_BITS = 7;

  // Operation formats
  localparam int TEMPLATE_BITS = 64;
  localparam int FUNC_BITS     = 35;
  localparam int PAYLOAD_BITS  = 46;
  localparam int ISSUE_BITS    = 70;

  // Fill bus
  localparam int FILL_BITS = 288;

  // Instruction kinds, bits 127:126
  localparam logic [1:0] KIND_EMPTY    = 2'b00;
  localparam logic [1:0] KIND_SIMPLE   = 2'b01;
  localparam logic [1:0] KIND_COMPOUND = 2'b10;

  // Operation template, one sequence-table row or the low half of a simple instruction
  typedef struct packed {
    logic [FUNC_BITS-1:0]    func;
    logic [LOGICAL_BITS-1:0] src2;
    logic [LOGICAL_BITS-1:0] src1;
    logic [LOGICAL_BITS-1:0] src0;
    logic [LOGICAL_BITS-1:0] dst;
    logic [1:0]              src_count;
    logic                    has_dst;
    logic [ENGINE_BITS-1:0]  engine;
  } template_t;

  // Queue payload, one row of a payload macro
  typedef struct packed {
    logic                   has_dst;
    logic [1:0]             src_count;
    logic [FUNC_BITS-1:0]   func;
    logic [REGION_BITS-1:0] dst_region;
  } payload_t;

endpackage
