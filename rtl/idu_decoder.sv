// ----------------------------------------------------------------------------
// idu_decoder.sv   Kind and field decode of one instruction
// ----------------------------------------------------------------------------

module idu_decoder
  import idu_pkg::*;
(
  input  logic [INSTR_BITS-1:0]   instruction,
  output logic                    simple,
  output logic                    compound,
  output template_t               operation,
  output logic [SEQ_ROW_BITS-1:0] start_row,
  output logic [SEQ_ROW_BITS-1:0] row_count
);

  logic [1:0] kind;

  // Fields
  assign kind      = instruction[127:126];
  assign operation = instruction[TEMPLATE_BITS-1:0];
  assign start_row = instruction[8:0];
  assign row_count = instruction[17:9];

  // Reserved kinds and compounds of zero rows give no operation
  assign simple   = (kind == KIND_SIMPLE);
  assign compound = (kind == KIND_COMPOUND) && (row_count != '0);

endmodule
