// ----------------------------------------------------------------------------
// idu_credit.sv   Engine issue credit counter
// ----------------------------------------------------------------------------

module idu_credit #(
  parameter int CREDITS = idu_pkg::ENGINE_CREDITS
) (
  input  logic clk,
  input  logic rst,
  input  logic take,
  input  logic give,
  output logic available
);

  localparam int COUNT_BITS = $clog2(CREDITS + 1);

  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_up;
  logic [COUNT_BITS-1:0] count_down;

  // Returned credit usable at once
  // A registered completion lends its credit in the cycle it is seen, so a
  // credit comes back three cycles plus the engine latency after it was taken.
  assign available = (count != '0) | give;

  // Count update
  // take arrives late from the select, so both neighbours of the count are
  // formed from the register and take only steers the final multiplexer.
  assign count_up   = count + 1'b1;
  assign count_down = count - 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= COUNT_BITS'(CREDITS);
    end else begin
      case ({take, give})
        2'b10:   count <= count_down;
        2'b01:   count <= count_up;
        default: count <= count;
      endcase
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (count <= COUNT_BITS'(CREDITS))
        else $error("credit count %0d above %0d", count, CREDITS);
      assert (!take || available)
        else $error("credit taken with none left");
      assert (!give || take || (count != COUNT_BITS'(CREDITS)))
        else $error("credit returned with the count full");
    end
  end

endmodule
