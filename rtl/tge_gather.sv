// Gather front: the descriptor unit and the address generators.
module tge_gather
  import tge_pkg::*;
#(
  parameter int NUM_AGEN = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      reg_valid,
  input  logic                      reg_write,
  input  logic [7:0]                reg_addr,
  input  logic [31:0]               reg_wdata,
  output logic                      reg_resp_valid,
  output logic [31:0]               reg_rdata,
  output logic                      reg_error,

  input  logic [1:0]                sh_release,
  output logic [1:0]                sh_done,
  output logic [63:0]               fill_pattern,

  output logic [NUM_AGEN-1:0]       gen_valid,
  input  logic [NUM_AGEN-1:0]       gen_ready,
  output logic [NUM_AGEN*REQ_W-1:0] gen_request,

  input  logic                      alloc_valid,
  input  logic                      alloc_slot,
  input  logic                      done_valid,
  input  logic                      done_slot
);

  logic [NUM_AGEN-1:0]          pixel_valid;
  logic [NUM_AGEN-1:0]          pixel_ready;
  logic                         pixel_slot;
  logic [42:0]                  pixel_origin;
  logic [19:0]                  pixel_top;
  logic [19:0]                  pixel_left;
  logic [9:0]                   pixel_sequence;

  logic [42:0]                  staged_origin;
  logic [19:0]                  staged_top;
  logic [19:0]                  staged_left;
  logic [9:0]                   staged_sequence;

  logic [1:0][42:0]             column_step;
  logic [1:0][42:0]             row_step;
  logic [1:0][3:0]              last_r;
  logic [1:0][3:0]              last_s;
  logic [1:0][10:0]             last_sector;
  logic [1:0][3:0]              dil_h;
  logic [1:0][3:0]              dil_w;
  logic [1:0][3:0]              halo_h;
  logic [1:0][3:0]              halo_w;
  logic [1:0][16:0]             row_limit;
  logic [1:0][16:0]             column_limit;
  logic [1:0][31:0]             tail_mask;
  logic [1:0][1:0]              swizzle;

  logic [NUM_AGEN-1:0][1:0]     gen_holds;

  tge_descriptor #(
    .NUM_AGEN (NUM_AGEN)
  ) u_descriptor (
    .clk             (clk),
    .rst_n           (rst_n),
    .reg_valid       (reg_valid),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_resp_valid  (reg_resp_valid),
    .reg_rdata       (reg_rdata),
    .reg_error       (reg_error),
    .sh_release      (sh_release),
    .sh_done         (sh_done),
    .fill_pattern    (fill_pattern),
    .pixel_valid     (pixel_valid),
    .pixel_ready     (pixel_ready),
    .pixel_slot      (pixel_slot),
    .pixel_origin    (pixel_origin),
    .pixel_top       (pixel_top),
    .pixel_left      (pixel_left),
    .pixel_sequence  (pixel_sequence),
    .column_step     (column_step),
    .row_step        (row_step),
    .last_r          (last_r),
    .last_s          (last_s),
    .last_sector     (last_sector),
    .dil_h           (dil_h),
    .dil_w           (dil_w),
    .halo_h          (halo_h),
    .halo_w          (halo_w),
    .row_limit       (row_limit),
    .column_limit    (column_limit),
    .tail_mask       (tail_mask),
    .swizzle         (swizzle),
    .gen_holds       (gen_holds),
    .alloc_valid     (alloc_valid),
    .alloc_slot      (alloc_slot),
    .done_valid      (done_valid),
    .done_slot       (done_slot)
  );

  // pixel bus stage
  // The descriptor's pixel bus is a slot mux behind the hand-off decision. We register it once
  // here, so that the mux drives one flop and the generators take the pixel a cycle after the
  // take, with pixel_valid and pixel_slot still direct.
  always_ff @(posedge clk) begin
    staged_origin <= pixel_origin;
    staged_top <= pixel_top;
    staged_left <= pixel_left;
    staged_sequence <= pixel_sequence;
  end

  for (genvar agen = 0; agen < NUM_AGEN; agen++) begin : g_agen
    tge_agen u_agen (
      .clk             (clk),
      .rst_n           (rst_n),
      .pixel_valid     (pixel_valid[agen]),
      .pixel_ready     (pixel_ready[agen]),
      .pixel_slot      (pixel_slot),
      .staged_origin   (staged_origin),
      .staged_top      (staged_top),
      .staged_left     (staged_left),
      .staged_sequence (staged_sequence),
      .column_step     (column_step),
      .row_step        (row_step),
      .last_r          (last_r),
      .last_s          (last_s),
      .last_sector     (last_sector),
      .dil_h           (dil_h),
      .dil_w           (dil_w),
      .halo_h          (halo_h),
      .halo_w          (halo_w),
      .row_limit       (row_limit),
      .column_limit    (column_limit),
      .tail_mask       (tail_mask),
      .swizzle         (swizzle),
      .req_valid       (gen_valid[agen]),
      .req_ready       (gen_ready[agen]),
      .req_word        (gen_request[agen*REQ_W +: REQ_W]),
      .holds_work      (gen_holds[agen])
    );
  end

endmodule
