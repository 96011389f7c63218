// ----------------------------------------------------------------------------
// idu_ibuf.sv   Instruction buffer with read-ahead and bypass
// ----------------------------------------------------------------------------

module idu_ibuf
  import idu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    in_valid,
  input  logic [PAIR_BITS-1:0]    in_data,
  input  logic                    take,
  output logic                    pair_valid,
  output logic [PAIR_BITS-1:0]    pair_data,
  output logic [IBUF_ADDR_BITS:0] occupancy,
  output logic                    empty
);

  logic [IBUF_ADDR_BITS:0] write_pointer;
  logic [IBUF_ADDR_BITS:0] read_pointer;
  logic                    read_valid;
  logic                    read_issue;
  logic                    bypass;
  logic                    take_bypass;
  logic [PAIR_BITS-1:0]    read_data;

  // Buffer state
  assign occupancy = write_pointer - read_pointer;
  assign empty     = (write_pointer == read_pointer) && !read_valid;

  // Next pair, buffered rows first
  assign bypass      = in_valid && empty;
  assign pair_valid  = read_valid || bypass;
  assign pair_data   = read_valid ? read_data : in_data;
  assign take_bypass = take && !read_valid;

  // A row is read only after the edge that wrote it, because the macro
  // returns the old row when a read and a write of it share an edge.
  assign read_issue = (write_pointer != read_pointer) && (!read_valid || take);

  // Pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      read_valid    <= 1'b0;
    end else begin
      if (in_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read_issue || take_bypass) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (read_issue) begin
        read_valid <= 1'b1;
      end else if (take) begin
        read_valid <= 1'b0;
      end
    end
  end

  // Macros, one 64-bit slice of the pair each
  for (genvar slice = 0; slice < 4; slice++) begin : g_macro
    idu_regfile_64x64 u_rows (
      .clk           (clk),
      .write_enable  (in_valid),
      .write_address (write_pointer[IBUF_ADDR_BITS-1:0]),
      .write_data    (in_data[64*slice +: 64]),
      .read_enable   (read_issue),
      .read_address  (read_pointer[IBUF_ADDR_BITS-1:0]),
      .read_data     (read_data[64*slice +: 64])
    );
  end

endmodule
