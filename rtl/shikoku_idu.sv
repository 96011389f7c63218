// ----------------------------------------------------------------------------
// shikoku_idu.sv   Tensor instruction dispatch unit, top level
// ----------------------------------------------------------------------------

module shikoku_idu
  import idu_pkg::*;
#(
  parameter int QUEUE_ENTRIES = QUEUE_ENTRIES_DEFAULT
) (
  // Command
  input  logic                  cmd_valid,
  input  logic [PAIR_BITS-1:0]  cmd_data,
  output logic                  cmd_ready,

  // Register port
  input  logic                  reg_req,
  input  logic                  reg_we,
  input  logic [31:0]           reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic                  reg_ack,
  output logic [31:0]           reg_rdata,

  // Clocks, resets, scan
  input  logic                  core_clk,
  input  logic                  reg_clk,
  input  logic                  core_rst_n,
  input  logic                  reg_rst_n,
  input  logic                  scan_en,
  input  logic [8:0]            scan_in,
  output logic [8:0]            scan_out,

  // Issue
  output logic                  iss_mat_valid,
  output logic [ISSUE_BITS-1:0] iss_mat_op,
  output logic                  iss_vec_valid,
  output logic [ISSUE_BITS-1:0] iss_vec_op,
  output logic                  iss_ld_valid,
  output logic [ISSUE_BITS-1:0] iss_ld_op,
  output logic                  iss_st_valid,
  output logic [ISSUE_BITS-1:0] iss_st_op,

  // Completion
  input  logic                  cmp_mat_valid,
  input  logic [7:0]            cmp_mat_region,
  input  logic                  cmp_vec_valid,
  input  logic [7:0]            cmp_vec_region,
  input  logic                  cmp_ld_valid,
  input  logic [7:0]            cmp_ld_region,
  input  logic                  cmp_st_valid,
  input  logic [7:0]            cmp_st_region,

  // Fill bus
  input  logic                  fill_in_valid,
  input  logic [FILL_BITS-1:0]  fill_in_data,
  output logic                  fill_out_valid,
  output logic [FILL_BITS-1:0]  fill_out_data
);

  logic                          core_rst;
  logic                          reg_rst;
  logic                          port_rst_core;

  logic                          run;
  logic                          seq_write_valid;
  logic [SEQ_ROW_BITS-1:0]       seq_write_row;
  logic [TEMPLATE_BITS-1:0]      seq_write_data;

  logic [1:0]                    dec_valid;
  template_t                     dec_op0;
  template_t                     dec_op1;
  logic                          ren_hold;
  logic                          front_idle;
  logic                          pair_accepted;

  logic [1:0]                    dsp_valid;
  logic [1:0][1:0]               dsp_engine;
  payload_t [1:0]                dsp_payload;
  logic [1:0][2:0][7:0]          dsp_src_region;
  logic [1:0][2:0]               dsp_src_ready;
  logic                          rename_idle;
  logic [8:0]                    free_count;
  logic [1:0]                    renamed_count;
  logic [1:0]                    retired_count;
  logic                          hold_cycle;

  logic [NUM_ENGINES-1:0]        cmp_valid;
  logic [NUM_ENGINES-1:0][7:0]   cmp_region;
  logic [NUM_ENGINES-1:0]        space_ok;
  logic [NUM_ENGINES-1:0]        queue_empty;
  logic                          unit_idle;

  logic                          fill_middle_valid;
  logic [FILL_BITS-1:0]          fill_middle_data;

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Resets, one synchronizer per domain and one for the port's core side
  idu_reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .rst         (core_rst)
  );

  idu_reset_sync u_reg_reset (
    .clk         (reg_clk),
    .rst_n_async (reg_rst_n),
    .rst         (reg_rst)
  );

  idu_reset_sync u_reg_reset_core (
    .clk         (core_clk),
    .rst_n_async (reg_rst_n),
    .rst         (port_rst_core)
  );

  // Completion buses, engine order
  assign cmp_valid  = {cmp_st_valid, cmp_ld_valid, cmp_vec_valid, cmp_mat_valid};
  assign cmp_region = {cmp_st_region, cmp_ld_region, cmp_vec_region, cmp_mat_region};

  // Command input, buffer and decode
  idu_front u_front (
    .clk             (core_clk),
    .rst             (core_rst),
    .test_enable     (scan_en),
    .cmd_valid       (cmd_valid),
    .cmd_data        (cmd_data),
    .cmd_ready       (cmd_ready),
    .run             (run),
    .seq_write_valid (seq_write_valid),
    .seq_write_row   (seq_write_row),
    .seq_write_data  (seq_write_data),
    .dec_valid       (dec_valid),
    .dec_op0         (dec_op0),
    .dec_op1         (dec_op1),
    .ren_hold        (ren_hold),
    .idle            (front_idle),
    .pair_accepted   (pair_accepted)
  );

  // Rename and reorder buffer
  idu_rename u_rename (
    .clk            (core_clk),
    .rst            (core_rst),
    .test_enable    (scan_en),
    .dec_valid      (dec_valid),
    .dec_op0        (dec_op0),
    .dec_op1        (dec_op1),
    .ren_hold       (ren_hold),
    .space_ok       (space_ok),
    .cmp_valid      (cmp_valid),
    .cmp_region     (cmp_region),
    .dsp_valid      (dsp_valid),
    .dsp_engine     (dsp_engine),
    .dsp_payload    (dsp_payload),
    .dsp_src_region (dsp_src_region),
    .dsp_src_ready  (dsp_src_ready),
    .idle           (rename_idle),
    .free_count     (free_count),
    .renamed_count  (renamed_count),
    .retired_count  (retired_count),
    .hold_cycle     (hold_cycle)
  );

  // Engine queues, west to east
  idu_queue #(
    .ENGINE        (ENGINE_MAT),
    .QUEUE_ENTRIES (QUEUE_ENTRIES)
  ) u_queue_mat (
    .clk            (core_clk),
    .rst            (core_rst),
    .test_enable    (scan_en),
    .dsp_valid      (dsp_valid),
    .dsp_engine     (dsp_engine),
    .dsp_payload    (dsp_payload),
    .dsp_src_region (dsp_src_region),
    .dsp_src_ready  (dsp_src_ready),
    .cmp_valid      (cmp_valid),
    .cmp_region     (cmp_region),
    .space_ok       (space_ok[ENGINE_MAT]),
    .empty          (queue_empty[ENGINE_MAT]),
    .iss_valid      (iss_mat_valid),
    .iss_op         (iss_mat_op)
  );

  idu_queue #(
    .ENGINE        (ENGINE_VEC),
    .QUEUE_ENTRIES (QUEUE_ENTRIES)
  ) u_queue_vec (
    .clk            (core_clk),
    .rst            (core_rst),
    .test_enable    (scan_en),
    .dsp_valid      (dsp_valid),
    .dsp_engine     (dsp_engine),
    .dsp_payload    (dsp_payload),
    .dsp_src_region (dsp_src_region),
    .dsp_src_ready  (dsp_src_ready),
    .cmp_valid      (cmp_valid),
    .cmp_region     (cmp_region),
    .space_ok       (space_ok[ENGINE_VEC]),
    .empty          (queue_empty[ENGINE_VEC]),
    .iss_valid      (iss_vec_valid),
    .iss_op         (iss_vec_op)
  );

  idu_queue #(
    .ENGINE        (ENGINE_LD),
    .QUEUE_ENTRIES (QUEUE_ENTRIES)
  ) u_queue_ld (
    .clk            (core_clk),
    .rst            (core_rst),
    .test_enable    (scan_en),
    .dsp_valid      (dsp_valid),
    .dsp_engine     (dsp_engine),
    .dsp_payload    (dsp_payload),
    .dsp_src_region (dsp_src_region),
    .dsp_src_ready  (dsp_src_ready),
    .cmp_valid      (cmp_valid),
    .cmp_region     (cmp_region),
    .space_ok       (space_ok[ENGINE_LD]),
    .empty          (queue_empty[ENGINE_LD]),
    .iss_valid      (iss_ld_valid),
    .iss_op         (iss_ld_op)
  );

  idu_queue #(
    .ENGINE        (ENGINE_ST),
    .QUEUE_ENTRIES (QUEUE_ENTRIES)
  ) u_queue_st (
    .clk            (core_clk),
    .rst            (core_rst),
    .test_enable    (scan_en),
    .dsp_valid      (dsp_valid),
    .dsp_engine     (dsp_engine),
    .dsp_payload    (dsp_payload),
    .dsp_src_region (dsp_src_region),
    .dsp_src_ready  (dsp_src_ready),
    .cmp_valid      (cmp_valid),
    .cmp_region     (cmp_region),
    .space_ok       (space_ok[ENGINE_ST]),
    .empty          (queue_empty[ENGINE_ST]),
    .iss_valid      (iss_st_valid),
    .iss_op         (iss_st_op)
  );

  // Status
  assign unit_idle = front_idle && rename_idle && (&queue_empty);

  // Register port
  idu_regport u_regport (
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .port_rst_core   (port_rst_core),
    .reg_clk         (reg_clk),
    .reg_rst         (reg_rst),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .idle            (unit_idle),
    .free_count      (free_count),
    .pair_accepted   (pair_accepted),
    .renamed_count   (renamed_count),
    .retired_count   (retired_count),
    .hold_cycle      (hold_cycle),
    .run             (run),
    .seq_write_valid (seq_write_valid),
    .seq_write_row   (seq_write_row),
    .seq_write_data  (seq_write_data)
  );

  // Fill bus, west stage then east stage
  idu_fill_stage u_fill_west (
    .clk         (core_clk),
    .rst         (core_rst),
    .test_enable (scan_en),
    .in_valid    (fill_in_valid),
    .in_data     (fill_in_data),
    .out_valid   (fill_middle_valid),
    .out_data    (fill_middle_data)
  );

  idu_fill_stage u_fill_east (
    .clk         (core_clk),
    .rst         (core_rst),
    .test_enable (scan_en),
    .in_valid    (fill_middle_valid),
    .in_data     (fill_middle_data),
    .out_valid   (fill_out_valid),
    .out_data    (fill_out_data)
  );

endmodule
