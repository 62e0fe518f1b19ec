// Descriptor unit: the register map of both slots, GO and NEXT with the tile count and the
// sticky release flag, and the pixel hand-off to the generators. Each slot has its own pixel
// sequencer, and the slots hand out pixels in launch order, so the next slot's head follows
// the last pixel of the current one while its tail is still in the generators. A tile
// completes when its pixels are handed out, no generator holds its work and every sector
// taken from a generator has been written.
module tge_descriptor #(
  parameter int NUM_AGEN = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          reg_valid,
  input  logic                          reg_write,
  input  logic [7:0]                    reg_addr,
  input  logic [31:0]                   reg_wdata,
  output logic                          reg_resp_valid,
  output logic [31:0]                   reg_rdata,
  output logic                          reg_error,

  input  logic [1:0]                    sh_release,
  output logic [1:0]                    sh_done,
  output logic [63:0]                   fill_pattern,

  output logic [NUM_AGEN-1:0]           pixel_valid,
  input  logic [NUM_AGEN-1:0]           pixel_ready,
  output logic                          pixel_slot,
  output logic [42:0]                   pixel_origin,
  output logic [19:0]                   pixel_top,
  output logic [19:0]                   pixel_left,
  output logic [9:0]                    pixel_sequence,

  output logic [1:0][42:0]              column_step,
  output logic [1:0][42:0]              row_step,
  output logic [1:0][3:0]               last_r,
  output logic [1:0][3:0]               last_s,
  output logic [1:0][10:0]              last_sector,
  output logic [1:0][3:0]               dil_h,
  output logic [1:0][3:0]               dil_w,
  output logic [1:0][3:0]               halo_h,
  output logic [1:0][3:0]               halo_w,
  output logic [1:0][16:0]              row_limit,
  output logic [1:0][16:0]              column_limit,
  output logic [1:0][31:0]              tail_mask,
  output logic [1:0][1:0]               swizzle,

  input  logic [NUM_AGEN-1:0][1:0]      gen_holds,
  input  logic                          alloc_valid,
  input  logic                          alloc_slot,
  input  logic                          done_valid,
  input  logic                          done_slot
);

  localparam int TURN_W = (NUM_AGEN > 1) ? $clog2(NUM_AGEN) : 1;
  localparam int COUNT_W = 8;

  localparam logic [3:0] IDX_BASE_LO = 4'd0;
  localparam logic [3:0] IDX_BASE_HI = 4'd1;
  localparam logic [3:0] IDX_SIZE_CW = 4'd2;
  localparam logic [3:0] IDX_SIZE_HN = 4'd3;
  localparam logic [3:0] IDX_STRIDE_W_LO = 4'd4;
  localparam logic [3:0] IDX_STRIDE_W_HI = 4'd5;
  localparam logic [3:0] IDX_STRIDE_H_LO = 4'd6;
  localparam logic [3:0] IDX_STRIDE_H_HI = 4'd7;
  localparam logic [3:0] IDX_STRIDE_N_LO = 4'd8;
  localparam logic [3:0] IDX_STRIDE_N_HI = 4'd9;
  localparam logic [3:0] IDX_WINDOW = 4'd10;
  localparam logic [3:0] IDX_MODE = 4'd11;
  localparam logic [3:0] IDX_FILL = 4'd12;
  localparam logic [3:0] IDX_START_QP = 4'd13;
  localparam logic [3:0] IDX_START_N_COUNT = 4'd14;
  localparam logic [3:0] IDX_CTRL = 4'd15;

  localparam logic [1:0] CMD_GO = 2'd1;
  localparam logic [1:0] CMD_NEXT = 2'd2;

  // descriptor fields
  logic [1:0][47:0]            base;
  logic [1:0][15:0]            size_c;
  logic [1:0][15:0]            size_w;
  logic [1:0][15:0]            size_h;
  logic [1:0][15:0]            size_n;
  logic [1:0][47:0]            stride_w;
  logic [1:0][47:0]            stride_h;
  logic [1:0][47:0]            stride_n;
  logic [1:0][31:0]            window;
  logic [1:0][1:0]             swizzle_mode;
  logic [1:0][7:0]             first_row;
  logic [1:0][15:0]            tile_count;
  logic [1:0][31:0]            fill;
  logic [1:0][15:0]            start_q;
  logic [1:0][15:0]            start_p;
  logic [1:0][15:0]            start_n;
  logic [1:0][15:0]            pixel_count;

  // slot control
  logic [1:0]                  running;
  logic [1:0][15:0]            queued;
  logic [1:0]                  release_flag;
  logic [1:0]                  go_refused;
  logic [1:0]                  continuable;
  logic [1:0][COUNT_W-1:0]     outstanding;
  logic                        alloc_delayed;
  logic                        alloc_delayed_slot;

  // register request stage
  logic                        request_pending;
  logic                        request_write;
  logic [7:0]                  request_addr;
  logic [31:0]                 request_wdata;

  logic                        request_slot;
  logic [3:0]                  request_index;
  logic                        address_ok;
  logic [1:0]                  active;
  logic [1:0]                  descriptor_ok;
  logic                        field_write;
  logic                        field_refused;
  logic                        go_command;
  logic                        next_command;
  logic                        go_accept;
  logic                        next_accept;
  logic                        command_error;
  logic [1:0][31:0]            slot_value;
  logic [31:0]                 read_value;
  logic                        local_rst_n;

  // decided access, applied one cycle after the response is registered
  logic [1:0]                  write_strobe;
  logic [1:0]                  go_strobe;
  logic [1:0]                  launch_strobe;
  logic [1:0]                  next_strobe;

  logic [1:0]                  launch;
  logic [1:0]                  resume;
  logic [1:0]                  queue_add;
  logic [1:0]                  queue_take;
  logic [1:0]                  complete;
  logic [1:0]                  holds;
  logic [1:0][NUM_AGEN-1:0]    gen_holds_slot;

  // sequencer side
  logic [1:0]                  seq_valid;
  logic [1:0]                  seq_take;
  logic [1:0]                  seq_walking;
  logic [1:0][42:0]            seq_origin;
  logic [1:0][19:0]            seq_top;
  logic [1:0][19:0]            seq_left;
  logic [1:0][9:0]             seq_sequence;
  logic                        lead_slot;
  logic                        serve_slot;
  logic [1:0]                  offer;
  logic                        offered;
  logic [TURN_W-1:0]           turn;
  logic                        take;

  // request decode
  assign request_slot = request_addr[4];
  assign request_index = request_addr[3:0];
  assign address_ok = (request_addr[7:5] == 3'd0);

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot_status
    assign active[slot] = running[slot] | (queued[slot] != 16'd0);
    assign descriptor_ok[slot] = (base[slot][4:0] == 5'd0)
                               & (stride_w[slot][4:0] == 5'd0)
                               & (stride_h[slot][4:0] == 5'd0)
                               & (stride_n[slot][4:0] == 5'd0)
                               & (size_c[slot] != 16'd0)
                               & (size_w[slot] != 16'd0)
                               & (size_h[slot] != 16'd0)
                               & (size_n[slot] != 16'd0)
                               & (window[slot][3:0] != 4'd0)
                               & (window[slot][7:4] != 4'd0)
                               & (window[slot][11:8] != 4'd0)
                               & (window[slot][15:12] != 4'd0)
                               & (window[slot][19:16] != 4'd0)
                               & (window[slot][23:20] != 4'd0)
                               & (pixel_count[slot] != 16'd0)
                               & (tile_count[slot] != 16'd0);
  end

  assign field_write = request_pending & request_write & address_ok & (request_index != IDX_CTRL);
  assign field_refused = active[request_slot];
  assign go_command = request_pending & request_write & address_ok & (request_index == IDX_CTRL) & (request_wdata[1:0] == CMD_GO);
  assign next_command = request_pending & request_write & address_ok & (request_index == IDX_CTRL) & (request_wdata[1:0] == CMD_NEXT);
  assign go_accept = go_command & ~active[request_slot] & descriptor_ok[request_slot];
  assign next_accept = next_command & (active[request_slot] | continuable[request_slot]) & (queued[request_slot] != 16'hFFFF);

  always_comb begin
    command_error = 1'b0;
    if (!address_ok) begin
      command_error = 1'b1;
    end else if (request_write) begin
      if (request_index != IDX_CTRL) begin
        command_error = field_refused;
      end else if (request_wdata[1:0] == CMD_GO) begin
        command_error = ~go_accept;
      end else if (request_wdata[1:0] == CMD_NEXT) begin
        command_error = ~next_accept;
      end else begin
        command_error = 1'b1;
      end
    end
  end

  // read mux, fields of each slot first, so that the slot bit drives only the last stage
  for (genvar slot = 0; slot < 2; slot++) begin : g_read
    always_comb begin
      case (request_index)
        IDX_BASE_LO: slot_value[slot] = base[slot][31:0];
        IDX_BASE_HI: slot_value[slot] = {16'd0, base[slot][47:32]};
        IDX_SIZE_CW: slot_value[slot] = {size_w[slot], size_c[slot]};
        IDX_SIZE_HN: slot_value[slot] = {size_n[slot], size_h[slot]};
        IDX_STRIDE_W_LO: slot_value[slot] = stride_w[slot][31:0];
        IDX_STRIDE_W_HI: slot_value[slot] = {16'd0, stride_w[slot][47:32]};
        IDX_STRIDE_H_LO: slot_value[slot] = stride_h[slot][31:0];
        IDX_STRIDE_H_HI: slot_value[slot] = {16'd0, stride_h[slot][47:32]};
        IDX_STRIDE_N_LO: slot_value[slot] = stride_n[slot][31:0];
        IDX_STRIDE_N_HI: slot_value[slot] = {16'd0, stride_n[slot][47:32]};
        IDX_WINDOW: slot_value[slot] = window[slot];
        IDX_MODE: slot_value[slot] = {tile_count[slot], first_row[slot], 6'd0, swizzle_mode[slot]};
        IDX_FILL: slot_value[slot] = fill[slot];
        IDX_START_QP: slot_value[slot] = {start_p[slot], start_q[slot]};
        IDX_START_N_COUNT: slot_value[slot] = {pixel_count[slot], start_n[slot]};
        default: slot_value[slot] = {queued[slot], 13'd0, go_refused[slot], release_flag[slot], running[slot]};
      endcase
    end
  end

  assign read_value = slot_value[request_slot];

  // Most of the unit takes the core reset through a register of its own, so that its fan-out
  // starts here and not at the synchronizer. These registers enter and leave reset a cycle late,
  // which is safe because a request taken in the first cycle after a reset writes a field or
  // launches two cycles later. The request handshake and the slot control stay on rst_n, since the
  // bridge, the cluster and the arbiter act on them in that cycle.
  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // request and response registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_pending <= 1'b0;
      reg_resp_valid <= 1'b0;
      reg_error <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      request_pending <= reg_valid;
      reg_resp_valid <= request_pending;
      if (request_pending) begin
        reg_error <= command_error;
        reg_rdata <= (request_write | ~address_ok) ? 32'd0 : read_value;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      write_strobe <= 2'b00;
      go_strobe <= 2'b00;
      launch_strobe <= 2'b00;
      next_strobe <= 2'b00;
    end else begin
      write_strobe <= {2{field_write & ~field_refused}} & {request_slot, ~request_slot};
      go_strobe <= {2{go_command}} & {request_slot, ~request_slot};
      launch_strobe <= {2{go_accept}} & {request_slot, ~request_slot};
      next_strobe <= {2{next_accept}} & {request_slot, ~request_slot};
    end
  end

  always_ff @(posedge clk) begin
    if (reg_valid) begin
      request_write <= reg_write;
      request_addr <= reg_addr;
      request_wdata <= reg_wdata;
    end
  end

  // field registers
  for (genvar slot = 0; slot < 2; slot++) begin : g_fields
    logic write_here;

    assign write_here = write_strobe[slot];

    always_ff @(posedge clk) begin
      if (!local_rst_n) begin
        base[slot] <= 48'd0;
        size_c[slot] <= 16'd0;
        size_w[slot] <= 16'd0;
        size_h[slot] <= 16'd0;
        size_n[slot] <= 16'd0;
        stride_w[slot] <= 48'd0;
        stride_h[slot] <= 48'd0;
        stride_n[slot] <= 48'd0;
        window[slot] <= 32'd0;
        swizzle_mode[slot] <= 2'd0;
        first_row[slot] <= 8'd0;
        tile_count[slot] <= 16'd0;
        fill[slot] <= 32'd0;
        start_q[slot] <= 16'd0;
        start_p[slot] <= 16'd0;
        start_n[slot] <= 16'd0;
        pixel_count[slot] <= 16'd0;
      end else if (write_here) begin
        case (request_index)
          IDX_BASE_LO: base[slot][31:0] <= request_wdata;
          IDX_BASE_HI: base[slot][47:32] <= request_wdata[15:0];
          IDX_SIZE_CW: begin
            size_c[slot] <= request_wdata[15:0];
            size_w[slot] <= request_wdata[31:16];
          end
          IDX_SIZE_HN: begin
            size_h[slot] <= request_wdata[15:0];
            size_n[slot] <= request_wdata[31:16];
          end
          IDX_STRIDE_W_LO: stride_w[slot][31:0] <= request_wdata;
          IDX_STRIDE_W_HI: stride_w[slot][47:32] <= request_wdata[15:0];
          IDX_STRIDE_H_LO: stride_h[slot][31:0] <= request_wdata;
          IDX_STRIDE_H_HI: stride_h[slot][47:32] <= request_wdata[15:0];
          IDX_STRIDE_N_LO: stride_n[slot][31:0] <= request_wdata;
          IDX_STRIDE_N_HI: stride_n[slot][47:32] <= request_wdata[15:0];
          IDX_WINDOW: window[slot] <= request_wdata;
          IDX_MODE: begin
            swizzle_mode[slot] <= request_wdata[1:0];
            first_row[slot] <= request_wdata[15:8];
            tile_count[slot] <= request_wdata[31:16];
          end
          IDX_FILL: fill[slot] <= request_wdata;
          IDX_START_QP: begin
            start_q[slot] <= request_wdata[15:0];
            start_p[slot] <= request_wdata[31:16];
          end
          default: begin
            start_n[slot] <= request_wdata[15:0];
            pixel_count[slot] <= request_wdata[31:16];
          end
        endcase
      end
    end
  end

  // work held in the generators
  for (genvar agen = 0; agen < NUM_AGEN; agen++) begin : g_holds
    assign gen_holds_slot[0][agen] = gen_holds[agen][0];
    assign gen_holds_slot[1][agen] = gen_holds[agen][1];
  end

  // The arbiter's grant is registered as it arrives, with no logic in front, because its path
  // comes from the generators through the arbiter. It needs no reset of its own: the arbiter
  // grants nothing while the core is in reset.
  always_ff @(posedge clk) begin
    alloc_delayed <= alloc_valid;
    alloc_delayed_slot <= alloc_slot;
  end

  // slot control
  for (genvar slot = 0; slot < 2; slot++) begin : g_control
    logic       allocated;
    logic       written;

    assign launch[slot] = launch_strobe[slot];
    assign queue_add[slot] = next_strobe[slot];
    assign resume[slot] = ~running[slot] & (queued[slot] != 16'd0) & release_flag[slot];
    assign queue_take[slot] = resume[slot];
    assign holds[slot] = |gen_holds_slot[slot];
    assign complete[slot] = running[slot] & ~seq_walking[slot] & ~holds[slot]
                          & ~allocated & (outstanding[slot] == '0);

    assign allocated = alloc_delayed & (alloc_delayed_slot == slot);
    assign written = done_valid & (done_slot == slot);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        running[slot] <= 1'b0;
        queued[slot] <= 16'd0;
        release_flag[slot] <= 1'b0;
        go_refused[slot] <= 1'b0;
        continuable[slot] <= 1'b0;
        sh_done[slot] <= 1'b0;
        outstanding[slot] <= '0;
      end else begin
        sh_done[slot] <= complete[slot];

        if (launch[slot] || resume[slot]) begin
          running[slot] <= 1'b1;
        end else if (complete[slot]) begin
          running[slot] <= 1'b0;
        end

        if (launch[slot]) begin
          queued[slot] <= tile_count[slot] - 16'd1;
        end else begin
          queued[slot] <= queued[slot] + {15'd0, queue_add[slot]} - {15'd0, queue_take[slot]};
        end

        // A release pulse in the cycle of a launch is dropped, because it can only
        // belong to rows written before that launch.
        if (launch[slot] || resume[slot]) begin
          release_flag[slot] <= 1'b0;
        end else if (sh_release[slot]) begin
          release_flag[slot] <= 1'b1;
        end

        if (go_strobe[slot]) begin
          go_refused[slot] <= ~launch_strobe[slot];
        end

        if (launch[slot]) begin
          continuable[slot] <= 1'b1;
        end else if (write_strobe[slot]) begin
          continuable[slot] <= 1'b0;
        end

        // A sector gets its tag in the cycle its generator hands it over, so one count per
        // slot covers it from the grant to the bank write. The grant is counted a cycle late,
        // and holds the tile open in that cycle. The sector's bank write always comes later.
        outstanding[slot] <= outstanding[slot] + COUNT_W'(allocated) - COUNT_W'(written);
      end
    end
  end

  // pixel sequencers
  for (genvar slot = 0; slot < 2; slot++) begin : g_sequencer
    tge_pixel_seq u_pixel_seq (
      .clk               (clk),
      .rst_n             (local_rst_n),
      .launch            (launch[slot]),
      .resume            (resume[slot]),
      .base              (base[slot][47:5]),
      .stride_w          (stride_w[slot][47:5]),
      .stride_h          (stride_h[slot][47:5]),
      .stride_n          (stride_n[slot][47:5]),
      .size_c            (size_c[slot]),
      .size_w            (size_w[slot]),
      .size_h            (size_h[slot]),
      .size_n            (size_n[slot]),
      .window_r          (window[slot][3:0]),
      .window_s          (window[slot][7:4]),
      .conv_stride_h     (window[slot][11:8]),
      .conv_stride_w     (window[slot][15:12]),
      .dil_h             (window[slot][19:16]),
      .dil_w             (window[slot][23:20]),
      .halo_h            (window[slot][27:24]),
      .halo_w            (window[slot][31:28]),
      .first_row         (first_row[slot]),
      .start_q           (start_q[slot]),
      .start_p           (start_p[slot]),
      .start_n           (start_n[slot]),
      .pixel_count       (pixel_count[slot]),
      .pixel_valid       (seq_valid[slot]),
      .pixel_take        (seq_take[slot]),
      .pixel_origin      (seq_origin[slot]),
      .pixel_top         (seq_top[slot]),
      .pixel_left        (seq_left[slot]),
      .pixel_sequence    (seq_sequence[slot]),
      .walking           (seq_walking[slot]),
      .column_step       (column_step[slot]),
      .row_step          (row_step[slot]),
      .last_sector       (last_sector[slot]),
      .row_limit         (row_limit[slot]),
      .column_limit      (column_limit[slot])
    );

    assign last_r[slot] = window[slot][3:0] - 4'd1;
    assign last_s[slot] = window[slot][7:4] - 4'd1;
    assign dil_h[slot] = window[slot][19:16];
    assign dil_w[slot] = window[slot][23:20];
    assign halo_h[slot] = window[slot][27:24];
    assign halo_w[slot] = window[slot][31:28];
    assign swizzle[slot] = swizzle_mode[slot];

    assign tail_mask[slot] = (size_c[slot][4:0] == 5'd0) ? 32'd0 : (32'hFFFF_FFFF << size_c[slot][4:0]);
  end

  assign fill_pattern = {fill[1], fill[0]};

  // hand-off in launch order, generators in rotation
  always_comb begin
    serve_slot = lead_slot;
    if (!seq_walking[lead_slot] && seq_walking[~lead_slot]) begin
      serve_slot = ~lead_slot;
    end
  end

  // A slot offers its pixel when it leads or the other slot has no pixels left, which is the
  // served slot's pixel, since a sequencer has a pixel only while it walks. Taking it from here
  // keeps the walking flags out of the take.
  assign offer[0] = seq_valid[0] & (~lead_slot | ~seq_walking[1]);
  assign offer[1] = seq_valid[1] & (lead_slot | ~seq_walking[0]);
  assign offered = offer[0] | offer[1];
  assign seq_take = offer & {2{pixel_ready[turn]}};
  assign take = offered & pixel_ready[turn];

  for (genvar agen = 0; agen < NUM_AGEN; agen++) begin : g_offer
    assign pixel_valid[agen] = offered & (turn == TURN_W'(agen));
  end

  assign pixel_slot = serve_slot;
  assign pixel_origin = seq_origin[serve_slot];
  assign pixel_top = seq_top[serve_slot];
  assign pixel_left = seq_left[serve_slot];
  assign pixel_sequence = seq_sequence[serve_slot];

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      lead_slot <= 1'b0;
      turn <= '0;
    end else begin
      lead_slot <= serve_slot;
      if (take) begin
        turn <= (turn == TURN_W'(NUM_AGEN - 1)) ? '0 : turn + TURN_W'(1);
      end
    end
  end

endmodule
