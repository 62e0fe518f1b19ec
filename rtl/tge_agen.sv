// Address generator: expands one output pixel at a time into sector requests.
// A pixel arrives in a one-entry buffer and is walked over its taps (r, s) and channel
// sectors k, k fastest. Every sector takes a fixed four-cycle step: issue, select (counters,
// positions and the step operand), low half of the pointer add with the bounds check, then the
// high half with the registered carry. Each phase and each kind of step has its own flag
// register, so the wide datapath sees only flop-driven enables and selects.
// Pointers are sector addresses (byte address bits 47:5). The pixel's origin, top, left and
// sequence number come from the shared bus stage in tge_gather, a cycle after the take.
module tge_agen
  import tge_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 pixel_valid,
  output logic                 pixel_ready,
  input  logic                 pixel_slot,
  input  logic [42:0]          staged_origin,
  input  logic [19:0]          staged_top,
  input  logic [19:0]          staged_left,
  input  logic [9:0]           staged_sequence,

  input  logic [1:0][42:0]     column_step,
  input  logic [1:0][42:0]     row_step,
  input  logic [1:0][3:0]      last_r,
  input  logic [1:0][3:0]      last_s,
  input  logic [1:0][10:0]     last_sector,
  input  logic [1:0][3:0]      dil_h,
  input  logic [1:0][3:0]      dil_w,
  input  logic [1:0][3:0]      halo_h,
  input  logic [1:0][3:0]      halo_w,
  input  logic [1:0][16:0]     row_limit,
  input  logic [1:0][16:0]     column_limit,
  input  logic [1:0][31:0]     tail_mask,
  input  logic [1:0][1:0]      swizzle,

  output logic                 req_valid,
  input  logic                 req_ready,
  output logic [REQ_W-1:0]     req_word,

  output logic [1:0]           holds_work
);

  localparam int LO_W = 22;
  localparam int HI_W = 21;

  // pixel buffer
  logic                buffer_valid;
  logic                buffer_fresh;
  logic                buffer_slot;
  logic [42:0]         buffer_origin;
  logic [19:0]         buffer_top;
  logic [19:0]         buffer_left;
  logic [9:0]          buffer_sequence;

  // phase of the four-cycle step, one flag each
  logic                walk_valid;
  logic                phase_issue;
  logic                phase_select;
  logic                phase_low;
  logic                phase_high;

  // kind of step, one-cycle pulses in the select phase
  logic                select_sector;
  logic                select_column;
  logic                select_row;
  logic                select_pixel;
  logic                select_tap;

  // pointer add enables for the low and high phases
  logic                add_low;
  logic                add_high;
  logic                move_tap;

  // walk state
  logic                walk_slot;
  logic [42:0]         tap_pointer;
  logic [42:0]         sector_pointer;
  logic                carry;
  logic [3:0]          r_count;
  logic [3:0]          s_count;
  logic [10:0]         k_count;
  logic [19:0]         row_position;
  logic [19:0]         column_position;
  logic [19:0]         window_left;
  logic [3:0]          pixel_dil_h;
  logic [3:0]          pixel_dil_w;
  logic [3:0]          pixel_halo_h;
  logic [3:0]          pixel_halo_w;
  logic [16:0]         pixel_row_limit;
  logic [16:0]         pixel_column_limit;
  logic [3:0]          pixel_last_r;
  logic [3:0]          pixel_last_s;
  logic [10:0]         pixel_last_sector;
  logic [9:0]          sequence_number;
  logic [42:0]         step_operand;
  logic                tap_in_bounds;
  logic                sector_is_last;
  logic                column_is_last;
  logic                row_is_last;

  // request register
  logic                out_slot;

  logic                issue;
  logic                load_pixel;
  logic                walk_ends;
  logic                bypass_fresh;
  logic [42:0]         load_origin;
  logic [19:0]         load_top;
  logic [19:0]         load_left;
  logic [9:0]          load_sequence;
  logic [LO_W:0]       sum_low;
  logic [HI_W-1:0]     sum_high;
  logic                row_inside;
  logic                column_inside;
  logic [31:0]         sector_mask;

  assign pixel_ready = ~buffer_valid;
  assign issue = phase_issue & ~req_valid;
  assign load_pixel = select_pixel & buffer_valid;
  assign walk_ends = select_pixel & ~buffer_valid;

  // A pixel taken in the last cycle is still on the bus stage, not yet in the buffer.
  // The bypass select is kept apart from the buffer's own load enable, so that synthesis does not
  // merge the two multiplexers and lose the enable that gates the buffer's clock.
  assign bypass_fresh = buffer_fresh & select_pixel;
  assign load_origin = bypass_fresh ? staged_origin : buffer_origin;
  assign load_top = bypass_fresh ? staged_top : buffer_top;
  assign load_left = bypass_fresh ? staged_left : buffer_left;
  assign load_sequence = bypass_fresh ? staged_sequence : buffer_sequence;

  // split pointer adder
  // A column or row step first copies the tap pointer into the sector pointer, so the adder
  // always reads the sector pointer and needs no operand mux.
  assign sum_low = {1'b0, sector_pointer[LO_W-1:0]} + {1'b0, step_operand[LO_W-1:0]};
  assign sum_high = sector_pointer[42:LO_W] + step_operand[42:LO_W] + {{(HI_W-1){1'b0}}, carry};

  // tap bounds
  assign row_inside = (row_position >= {16'd0, pixel_halo_h}) & (row_position < {3'd0, pixel_row_limit});
  assign column_inside = (column_position >= {16'd0, pixel_halo_w}) & (column_position < {3'd0, pixel_column_limit});

  always_comb begin
    sector_mask = 32'd0;
    if (~tap_in_bounds) begin
      sector_mask = 32'hFFFF_FFFF;
    end else if (sector_is_last) begin
      sector_mask = tail_mask[walk_slot];
    end
  end

  // pixel buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= 1'b0;
      buffer_fresh <= 1'b0;
    end else begin
      buffer_fresh <= pixel_valid & ~buffer_valid;
      if (pixel_valid & ~buffer_valid) begin
        buffer_valid <= 1'b1;
      end else if (load_pixel) begin
        buffer_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pixel_valid & ~buffer_valid) begin
      buffer_slot <= pixel_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_fresh) begin
      buffer_origin <= staged_origin;
      buffer_top <= staged_top;
      buffer_left <= staged_left;
      buffer_sequence <= staged_sequence;
    end
  end

  // phase control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_valid <= 1'b0;
      phase_issue <= 1'b0;
      phase_select <= 1'b0;
      phase_low <= 1'b0;
      phase_high <= 1'b0;
    end else if (~walk_valid) begin
      if (buffer_valid) begin
        walk_valid <= 1'b1;
        phase_select <= 1'b1;
      end
    end else if (walk_ends) begin
      walk_valid <= 1'b0;
      phase_select <= 1'b0;
    end else begin
      phase_select <= issue;
      phase_low <= phase_select;
      phase_high <= phase_low;
      phase_issue <= phase_high | (phase_issue & req_valid);
    end
  end

  // step kind, chosen at issue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_sector <= 1'b0;
      select_column <= 1'b0;
      select_row <= 1'b0;
      select_pixel <= 1'b0;
      select_tap <= 1'b0;
    end else begin
      select_sector <= issue & ~sector_is_last;
      select_column <= issue & sector_is_last & ~column_is_last;
      select_row <= issue & sector_is_last & column_is_last & ~row_is_last;
      select_pixel <= (issue & sector_is_last & column_is_last & row_is_last) | (~walk_valid & buffer_valid);
      select_tap <= issue & sector_is_last & ~(column_is_last & row_is_last);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_low <= 1'b0;
      add_high <= 1'b0;
    end else begin
      add_low <= phase_select & ~select_pixel;
      add_high <= add_low;
    end
  end

  always_ff @(posedge clk) begin
    if (phase_select) begin
      move_tap <= select_tap;
    end
  end

  // walk counters and positions
  always_ff @(posedge clk) begin
    if (load_pixel) begin
      walk_slot <= buffer_slot;
      r_count <= 4'd0;
      s_count <= 4'd0;
      k_count <= 11'd0;
      row_position <= load_top;
      column_position <= load_left;
      window_left <= load_left;
    end else begin
      if (select_sector) begin
        k_count <= k_count + 11'd1;
      end
      if (select_column) begin
        k_count <= 11'd0;
        s_count <= s_count + 4'd1;
        column_position <= column_position + {16'd0, pixel_dil_w};
      end
      if (select_row) begin
        k_count <= 11'd0;
        s_count <= 4'd0;
        r_count <= r_count + 4'd1;
        row_position <= row_position + {16'd0, pixel_dil_h};
        column_position <= window_left;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_pixel) begin
      sequence_number <= load_sequence;
    end else if (phase_select) begin
      sequence_number <= sequence_number + 10'd1;
    end
  end

  // slot constants, copied per pixel
  // The bounds and loop-end compares read these copies, so walk_slot does not fan out into
  // per-slot muxes ahead of them. A slot is never rewritten or relaunched while a generator
  // holds its work, so the copies stay equal to the slot's values.
  always_ff @(posedge clk) begin
    if (load_pixel) begin
      pixel_dil_h <= dil_h[buffer_slot];
      pixel_dil_w <= dil_w[buffer_slot];
      pixel_halo_h <= halo_h[buffer_slot];
      pixel_halo_w <= halo_w[buffer_slot];
      pixel_row_limit <= row_limit[buffer_slot];
      pixel_column_limit <= column_limit[buffer_slot];
      pixel_last_r <= last_r[buffer_slot];
      pixel_last_s <= last_s[buffer_slot];
      pixel_last_sector <= last_sector[buffer_slot];
    end
  end

  // step operand, selected a cycle ahead of the add
  always_ff @(posedge clk) begin
    if (phase_select) begin
      if (select_sector) begin
        step_operand <= 43'd1;
      end else if (select_column) begin
        step_operand <= column_step[walk_slot];
      end else begin
        step_operand <= row_step[walk_slot];
      end
    end
  end

  // pointer halves
  always_ff @(posedge clk) begin
    if (load_pixel) begin
      tap_pointer <= load_origin;
      sector_pointer <= load_origin;
    end else if (select_tap) begin
      sector_pointer <= tap_pointer;
    end else if (add_low) begin
      sector_pointer[LO_W-1:0] <= sum_low[LO_W-1:0];
      carry <= sum_low[LO_W];
      if (move_tap) begin
        tap_pointer[LO_W-1:0] <= sum_low[LO_W-1:0];
      end
    end else if (add_high) begin
      sector_pointer[42:LO_W] <= sum_high;
      if (move_tap) begin
        tap_pointer[42:LO_W] <= sum_high;
      end
    end
  end

  // bounds and loop ends for the next issue
  always_ff @(posedge clk) begin
    if (phase_low) begin
      tap_in_bounds <= row_inside & column_inside;
      sector_is_last <= (k_count == pixel_last_sector);
      column_is_last <= (s_count == pixel_last_s);
      row_is_last <= (r_count == pixel_last_r);
    end
  end

  // request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else if (issue) begin
      req_valid <= 1'b1;
    end else if (req_ready) begin
      req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      req_word[REQ_ADDR_LSB +: SECTOR_ADDR_W] <= sector_pointer;
      req_word[REQ_MASK_LSB +: 32] <= sector_mask;
      req_word[REQ_ROW_LSB +: ROW_W] <= sequence_number[9:2];
      req_word[REQ_SECTOR_LSB +: 2] <= sequence_number[1:0];
      req_word[REQ_SLOT_BIT] <= walk_slot;
      req_word[REQ_SWIZZLE_LSB +: 2] <= swizzle[walk_slot];
      req_word[REQ_FILL_ONLY_BIT] <= ~tap_in_bounds;
      out_slot <= walk_slot;
    end
  end

  // work held per descriptor slot
  always_comb begin
    holds_work = 2'b00;
    if (buffer_valid) begin
      holds_work[buffer_slot] = 1'b1;
    end
    if (walk_valid) begin
      holds_work[walk_slot] = 1'b1;
    end
    if (req_valid) begin
      holds_work[out_slot] = 1'b1;
    end
  end

endmodule
