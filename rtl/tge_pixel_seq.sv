// Pixel sequencer of one descriptor slot: walks the output pixels (n, p, q), q fastest.
// On a launch it first runs a setup sequence of 16 operations that derives the step deltas and the
// start pointers by shift and add (Horner order, one multiplier bit per three-cycle step: select the
// term, add the low half, add the high half on a registered carry). While walking, the low halves of
// the three next pointers are added in parallel and the high half of the chosen one a cycle later,
// so a pixel can be taken at most every second cycle.
module tge_pixel_seq (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              launch,
  input  logic              resume,

  input  logic [42:0]       base,
  input  logic [42:0]       stride_w,
  input  logic [42:0]       stride_h,
  input  logic [42:0]       stride_n,
  input  logic [15:0]       size_c,
  input  logic [15:0]       size_w,
  input  logic [15:0]       size_h,
  input  logic [15:0]       size_n,
  input  logic [3:0]        window_r,
  input  logic [3:0]        window_s,
  input  logic [3:0]        conv_stride_h,
  input  logic [3:0]        conv_stride_w,
  input  logic [3:0]        dil_h,
  input  logic [3:0]        dil_w,
  input  logic [3:0]        halo_h,
  input  logic [3:0]        halo_w,
  input  logic [7:0]        first_row,
  input  logic [15:0]       start_q,
  input  logic [15:0]       start_p,
  input  logic [15:0]       start_n,
  input  logic [15:0]       pixel_count,

  output logic              pixel_valid,
  input  logic              pixel_take,
  output logic [42:0]       pixel_origin,
  output logic [19:0]       pixel_top,
  output logic [19:0]       pixel_left,
  output logic [9:0]        pixel_sequence,
  output logic              walking,

  output logic [42:0]       column_step,
  output logic [42:0]       row_step,
  output logic [10:0]       last_sector,
  output logic [16:0]       row_limit,
  output logic [16:0]       column_limit
);

  localparam int LO_W = 22;
  localparam int HI_W = 21;

  typedef enum logic [1:0] {
    SEQ_IDLE,
    SEQ_SETUP,
    SEQ_PRIME,
    SEQ_WALK
  } seq_state_t;

  typedef enum logic [1:0] {
    SETUP_TERM,
    SETUP_LOW,
    SETUP_HIGH
  } setup_phase_t;

  typedef enum logic [1:0] {
    ADVANCE_COLUMN,
    ADVANCE_ROW,
    ADVANCE_IMAGE,
    ADVANCE_WRAP
  } advance_t;

  seq_state_t          state;
  advance_t            advance;
  advance_t            advance_held;

  // setup sequence state, one bit of setup_op for each operation
  logic [15:0]         setup_op;
  setup_phase_t        setup_phase;
  logic [4:0]          bits_left;
  logic                final_add;
  logic [15:0]         multiplier;
  logic [42:0]         setup_term;
  logic                setup_carry_in;
  logic [42:0]         accumulator;
  logic                setup_carry;

  // derived values
  logic [42:0]         pixel_column_step;
  logic [42:0]         pixel_row_step;
  logic [42:0]         image_origin;
  logic [42:0]         image_pointer;
  logic [42:0]         row_pointer;
  logic [7:0]          column_extent;
  logic [7:0]          row_extent;
  logic [9:0]          sequence_step;
  logic [17:0]         column_wrap_limit;
  logic [17:0]         row_wrap_limit;
  logic [18:0]         column_threshold;
  logic [18:0]         row_threshold;
  logic [15:0]         last_image;

  // walk state
  logic [42:0]         pixel_pointer;
  logic [15:0]         image_index;
  logic [15:0]         remaining;
  logic                advance_high;
  logic                carry;
  logic [HI_W-1:0]     high_pointer;
  logic [HI_W-1:0]     high_step;

  // operation decode
  logic [15:0]         next_op;
  logic [15:0]         next_multiplier;
  logic [4:0]          next_last_bit;
  logic [42:0]         op_operand;
  logic [42:0]         op_addend;
  logic                op_subtract;

  logic [10:0]         sector_groups;
  logic                tail_empty;
  logic [3:0]          last_r;
  logic [3:0]          last_s;

  logic                setup_done;
  logic [LO_W:0]       setup_low;
  logic [HI_W-1:0]     setup_high;
  logic [42:0]         op_result;

  logic [LO_W:0]       column_low;
  logic [LO_W:0]       row_low;
  logic [LO_W:0]       image_low;
  logic [LO_W:0]       walk_low;
  logic [HI_W-1:0]     walk_high;
  logic                take;
  logic                column_wraps;
  logic                row_wraps;
  logic                image_wraps;
  advance_t            next_advance;

  assign last_r = window_r - 4'd1;
  assign last_s = window_s - 4'd1;

  assign take = pixel_take & pixel_valid;
  assign pixel_origin = pixel_pointer;

  // Setup operations, each result = addend + multiplier * multiplicand, or the addend less the
  // product where op_subtract is set:
  //   0  sequence_step      = window_s * window_r
  //   1  column_step        = dil_w * stride_w
  //   2  pixel_column_step  = conv_stride_w * stride_w
  //   3  pixel_row_step     = conv_stride_h * stride_h
  //   4  row_step           = dil_h * stride_h
  //   5  row_step           = row_step - last_s * column_step
  //   6  image_origin       = base - halo_h * stride_h
  //   7  image_origin       = image_origin - halo_w * stride_w
  //   8  image_pointer      = image_origin + start_n * stride_n
  //   9  row_pointer        = image_pointer + start_p * pixel_row_step
  //   10 pixel_pointer      = row_pointer + start_q * pixel_column_step
  //   11 pixel_top          = conv_stride_h * start_p
  //   12 pixel_left         = conv_stride_w * start_q
  //   13 row_extent         = conv_stride_h + last_r * dil_h
  //   14 column_extent      = conv_stride_w + last_s * dil_w
  //   15 sequence_step      = sequence_step + sequence_step * last_sector
  // The multiplier of the next operation is loaded as this one ends, left aligned, which is why
  // no operation's multiplier is the result of the one before it.
  assign next_op = {setup_op[14:0], 1'b0};

  assign next_multiplier = ({16{next_op[1]}} & {dil_w, 12'd0})
                         | ({16{next_op[2] | next_op[12]}} & {conv_stride_w, 12'd0})
                         | ({16{next_op[3] | next_op[11]}} & {conv_stride_h, 12'd0})
                         | ({16{next_op[4]}} & {dil_h, 12'd0})
                         | ({16{next_op[5] | next_op[14]}} & {last_s, 12'd0})
                         | ({16{next_op[6]}} & {halo_h, 12'd0})
                         | ({16{next_op[7]}} & {halo_w, 12'd0})
                         | ({16{next_op[8]}} & start_n)
                         | ({16{next_op[9]}} & start_p)
                         | ({16{next_op[10]}} & start_q)
                         | ({16{next_op[13]}} & {last_r, 12'd0})
                         | ({16{next_op[15]}} & {sequence_step[7:0], 8'd0});

  always_comb begin
    if (next_op[8] || next_op[9] || next_op[10]) begin
      next_last_bit = 5'd15;
    end else if (next_op[15]) begin
      next_last_bit = 5'd7;
    end else begin
      next_last_bit = 5'd3;
    end
  end

  // A subtracted term is the complement of the multiplicand with a carry in.
  assign op_operand = ({43{setup_op[0]}} & {39'd0, window_r})
                    | ({43{setup_op[1] | setup_op[2]}} & stride_w)
                    | ({43{setup_op[3] | setup_op[4]}} & stride_h)
                    | ({43{setup_op[5]}} & ~column_step)
                    | ({43{setup_op[6]}} & ~stride_h)
                    | ({43{setup_op[7]}} & ~stride_w)
                    | ({43{setup_op[8]}} & stride_n)
                    | ({43{setup_op[9]}} & pixel_row_step)
                    | ({43{setup_op[10]}} & pixel_column_step)
                    | ({43{setup_op[11]}} & {27'd0, start_p})
                    | ({43{setup_op[12]}} & {27'd0, start_q})
                    | ({43{setup_op[13]}} & {39'd0, dil_h})
                    | ({43{setup_op[14]}} & {39'd0, dil_w})
                    | ({43{setup_op[15]}} & {32'd0, last_sector});

  assign op_addend = ({43{setup_op[5]}} & row_step)
                   | ({43{setup_op[6]}} & base)
                   | ({43{setup_op[7] | setup_op[8]}} & image_origin)
                   | ({43{setup_op[9]}} & image_pointer)
                   | ({43{setup_op[10]}} & row_pointer)
                   | ({43{setup_op[13]}} & {39'd0, conv_stride_h})
                   | ({43{setup_op[14]}} & {39'd0, conv_stride_w})
                   | ({43{setup_op[15]}} & {33'd0, sequence_step});

  assign op_subtract = setup_op[5] | setup_op[6] | setup_op[7];

  // setup adder halves
  assign setup_low = {1'b0, accumulator[LO_W-1:0]} + {1'b0, setup_term[LO_W-1:0]}
                   + {{LO_W{1'b0}}, setup_carry_in};
  assign setup_high = accumulator[42:LO_W] + setup_term[42:LO_W] + {{(HI_W-1){1'b0}}, setup_carry};
  assign op_result = {setup_high, accumulator[LO_W-1:0]};
  // the count runs one below zero for the final add
  assign final_add = bits_left[4];
  assign setup_done = (state == SEQ_SETUP) && (setup_phase == SETUP_HIGH) && final_add;

  // walk adders: the low halves of every next pointer, the high half of the chosen one
  assign column_low = {1'b0, pixel_pointer[LO_W-1:0]} + {1'b0, pixel_column_step[LO_W-1:0]};
  assign row_low = {1'b0, row_pointer[LO_W-1:0]} + {1'b0, pixel_row_step[LO_W-1:0]};
  assign image_low = {1'b0, image_pointer[LO_W-1:0]} + {1'b0, stride_n[LO_W-1:0]};

  always_comb begin
    case (advance)
      ADVANCE_COLUMN: walk_low = column_low;
      ADVANCE_ROW: walk_low = row_low;
      ADVANCE_IMAGE: walk_low = image_low;
      default: walk_low = {1'b0, image_origin[LO_W-1:0]};
    endcase
  end

  assign walk_high = high_pointer + high_step + {{(HI_W-1){1'b0}}, carry};

  // Wrap tests for the next advance: left + extent >= limit, compared as left >= limit - extent,
  // where a negative difference always wraps.
  assign column_wraps = column_threshold[18] | ({1'b0, pixel_left} >= {3'd0, column_threshold[17:0]});
  assign row_wraps = row_threshold[18] | ({1'b0, pixel_top} >= {3'd0, row_threshold[17:0]});
  assign image_wraps = (image_index >= last_image);

  // sequencer state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SEQ_IDLE;
      remaining <= 16'd0;
      walking <= 1'b0;
      pixel_valid <= 1'b0;
      advance_high <= 1'b0;
    end else if (launch) begin
      state <= SEQ_SETUP;
      remaining <= pixel_count;
      walking <= 1'b1;
      pixel_valid <= 1'b0;
      advance_high <= 1'b0;
    end else begin
      if (setup_done && setup_op[15]) begin
        state <= SEQ_PRIME;
      end else if (state == SEQ_PRIME) begin
        state <= SEQ_WALK;
      end
      if (resume) begin
        remaining <= pixel_count;
        walking <= 1'b1;
      end else if (take) begin
        remaining <= remaining - 16'd1;
        walking <= (remaining != 16'd1);
      end
      if (state == SEQ_PRIME || resume) begin
        pixel_valid <= 1'b1;
      end else if (take) begin
        pixel_valid <= 1'b0;
      end else if (advance_high) begin
        pixel_valid <= walking;
      end
      advance_high <= take;
    end
  end

  // setup sequence
  always_ff @(posedge clk) begin
    if (launch) begin
      setup_op <= 16'd1;
      setup_phase <= SETUP_TERM;
      bits_left <= 5'd3;
      multiplier <= {window_s, 12'd0};
      accumulator <= 43'd0;
      setup_carry <= 1'b0;
      last_image <= size_n - 16'd1;
      sector_groups <= size_c[15:5];
      tail_empty <= (size_c[4:0] == 5'd0);
      row_limit <= {1'b0, size_h} + {13'd0, halo_h};
      column_limit <= {1'b0, size_w} + {13'd0, halo_w};
      row_wrap_limit <= {2'b0, size_h} + {13'd0, halo_h, 1'b0};
      column_wrap_limit <= {2'b0, size_w} + {13'd0, halo_w, 1'b0};
    end else if (state == SEQ_SETUP) begin
      case (setup_phase)
        SETUP_TERM: begin
          setup_phase <= SETUP_LOW;
          if (final_add) begin
            setup_term <= op_addend;
            setup_carry_in <= 1'b0;
          end else begin
            setup_term <= multiplier[15] ? op_operand : 43'd0;
            setup_carry_in <= multiplier[15] & op_subtract;
            multiplier <= {multiplier[14:0], 1'b0};
            accumulator <= {accumulator[41:0], 1'b0};
            setup_carry <= 1'b0;
          end
        end
        SETUP_LOW: begin
          setup_phase <= SETUP_HIGH;
          {setup_carry, accumulator[LO_W-1:0]} <= setup_low;
        end
        default: begin
          setup_phase <= SETUP_TERM;
          if (final_add) begin
            setup_op <= next_op;
            multiplier <= next_multiplier;
            bits_left <= next_last_bit;
            accumulator <= 43'd0;
            setup_carry <= 1'b0;
          end else begin
            accumulator[42:LO_W] <= setup_high;
            bits_left <= bits_left - 5'd1;
          end
        end
      endcase
    end
  end

  // derived values, written at the end of their setup operation
  always_ff @(posedge clk) begin
    if (setup_done) begin
      if (setup_op[0] || setup_op[15]) begin
        sequence_step <= op_result[9:0];
      end
      if (setup_op[1]) begin
        column_step <= op_result;
      end
      if (setup_op[2]) begin
        pixel_column_step <= op_result;
      end
      if (setup_op[3]) begin
        pixel_row_step <= op_result;
      end
      if (setup_op[4] || setup_op[5]) begin
        row_step <= op_result;
      end
      if (setup_op[6] || setup_op[7]) begin
        image_origin <= op_result;
      end
      if (setup_op[13]) begin
        row_extent <= op_result[7:0];
      end
      if (setup_op[14]) begin
        column_extent <= op_result[7:0];
      end
    end
  end

  // Last sector of a tap, (size_c - 1) / 32, and the wrap thresholds, settled in the setup before
  // their first use. The decrement is taken off the launch this way.
  always_ff @(posedge clk) begin
    if (state == SEQ_SETUP) begin
      last_sector <= sector_groups - {10'd0, tail_empty};
      column_threshold <= {1'b0, column_wrap_limit} - {11'd0, column_extent};
      row_threshold <= {1'b0, row_wrap_limit} - {11'd0, row_extent};
    end
  end

  // image index
  always_ff @(posedge clk) begin
    if (launch) begin
      image_index <= start_n;
    end else if (take && advance_held == ADVANCE_IMAGE) begin
      image_index <= image_index + 16'd1;
    end else if (take && advance_held == ADVANCE_WRAP) begin
      image_index <= 16'd0;
    end
  end

  // walk position
  always_ff @(posedge clk) begin
    if (setup_done) begin
      if (setup_op[11]) begin
        pixel_top <= op_result[19:0];
      end
      if (setup_op[12]) begin
        pixel_left <= op_result[19:0];
      end
    end else if (take) begin
      case (advance_held)
        ADVANCE_COLUMN: begin
          pixel_left <= pixel_left + {16'd0, conv_stride_w};
        end
        ADVANCE_ROW: begin
          pixel_left <= 20'd0;
          pixel_top <= pixel_top + {16'd0, conv_stride_h};
        end
        default: begin
          pixel_left <= 20'd0;
          pixel_top <= 20'd0;
        end
      endcase
    end
  end

  // walk pointers, low half on a take and high half in the cycle after it
  always_ff @(posedge clk) begin
    if (setup_done) begin
      if (setup_op[8]) begin
        image_pointer <= op_result;
      end
      if (setup_op[9]) begin
        row_pointer <= op_result;
      end
      if (setup_op[10]) begin
        pixel_pointer <= op_result;
      end
    end else if (take) begin
      carry <= walk_low[LO_W];
      pixel_pointer[LO_W-1:0] <= walk_low[LO_W-1:0];
      if (advance != ADVANCE_COLUMN) begin
        row_pointer[LO_W-1:0] <= walk_low[LO_W-1:0];
      end
      if (advance == ADVANCE_IMAGE || advance == ADVANCE_WRAP) begin
        image_pointer[LO_W-1:0] <= walk_low[LO_W-1:0];
      end
    end else if (advance_high) begin
      pixel_pointer[42:LO_W] <= walk_high;
      if (advance_held != ADVANCE_COLUMN) begin
        row_pointer[42:LO_W] <= walk_high;
      end
      if (advance_held == ADVANCE_IMAGE || advance_held == ADVANCE_WRAP) begin
        image_pointer[42:LO_W] <= walk_high;
      end
    end
  end

  // High-half operands of the next pointer, taken with the advance in every cycle of the walk, so
  // that they hold those of a take in the cycle after it
  always_ff @(posedge clk) begin
    if (state == SEQ_WALK) begin
      case (advance_held)
        ADVANCE_COLUMN: begin
          high_pointer <= pixel_pointer[42:LO_W];
          high_step <= pixel_column_step[42:LO_W];
        end
        ADVANCE_ROW: begin
          high_pointer <= row_pointer[42:LO_W];
          high_step <= pixel_row_step[42:LO_W];
        end
        ADVANCE_IMAGE: begin
          high_pointer <= image_pointer[42:LO_W];
          high_step <= stride_n[42:LO_W];
        end
        default: begin
          high_pointer <= image_origin[42:LO_W];
          high_step <= {HI_W{1'b0}};
        end
      endcase
    end
  end

  // Next advance. Its inputs change only when a pixel is taken, so it is loaded in every cycle of
  // the walk and still holds the decision of a take through the high half that follows it.
  // advance_held is a second copy for the positions and the high half, loaded only while no
  // pixel is on offer. It always holds the same decision and halves the load on each register.
  always_comb begin
    if (!column_wraps) begin
      next_advance = ADVANCE_COLUMN;
    end else if (!row_wraps) begin
      next_advance = ADVANCE_ROW;
    end else if (!image_wraps) begin
      next_advance = ADVANCE_IMAGE;
    end else begin
      next_advance = ADVANCE_WRAP;
    end
  end

  always_ff @(posedge clk) begin
    if (state == SEQ_PRIME || state == SEQ_WALK) begin
      advance <= next_advance;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == SEQ_PRIME || state == SEQ_WALK) && !pixel_valid) begin
      advance_held <= next_advance;
    end
  end

  // The descriptor's hand-off relies on a pixel only while walking, and the walk registers on no
  // take during the setup that writes them.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      a_valid_walking: assert (!pixel_valid || walking);
      a_no_pixel_in_setup: assert (!pixel_valid || state != SEQ_SETUP);
    end
  end

  // sequence number of the first sector of the pixel
  always_ff @(posedge clk) begin
    if (state == SEQ_PRIME || resume) begin
      pixel_sequence <= {first_row, 2'b00};
    end else if (take) begin
      pixel_sequence <= pixel_sequence + sequence_step;
    end
  end

endmodule
