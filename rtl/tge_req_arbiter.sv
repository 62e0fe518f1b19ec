// Request arbiter and tag allocator. Generators are served round robin, and a granted request
// takes the candidate tag, which is picked one cycle ahead from the free, unblocked tags so that
// no priority encoder sits behind the grant. The granted request waits one cycle in a stage
// register, which writes the pending entry and sends the request to the skid or, when it is
// fill-only, its tag straight to the arrival queue.
module tge_req_arbiter #(
  parameter int NUM_AGEN = 4
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [NUM_AGEN-1:0]                 gen_valid,
  output logic [NUM_AGEN-1:0]                 gen_ready,
  output logic [NUM_AGEN*NUM_AGEN-1:0]        served_order,
  input  logic [tge_pkg::REQ_W-1:0]           pick_request,
  output logic                                alloc_valid,
  output logic                                alloc_slot,
  input  logic [63:0]                         tag_blocked,
  input  logic                                done_valid,
  input  logic [5:0]                          done_tag,
  output logic                                pend_wen,
  output logic [5:0]                          pend_waddr,
  output logic [45:0]                         pend_wdata,
  output logic                                push_valid,
  input  logic                                push_ready,
  output logic [47:0]                         push_addr,
  output logic [5:0]                          push_tag,
  output logic                                fill_valid,
  output logic [5:0]                          fill_tag
);

  import tge_pkg::*;

  localparam int INDEX_W = NUM_AGEN > 1 ? $clog2(NUM_AGEN) : 1;

  // lowest set bit, two levels of eight
  function automatic logic [5:0] lowest_tag(input logic [63:0] vector);
    logic [7:0] group_any;
    logic [2:0] group_low [8];
    logic [2:0] group;
    group_any = '0;
    group = '0;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |vector[8*g +: 8];
      group_low[g] = '0;
      for (int b = 7; b >= 0; b--) begin
        if (vector[8*g + b])
          group_low[g] = 3'(b);
      end
    end
    for (int g = 7; g >= 0; g--) begin
      if (group_any[g])
        group = 3'(g);
    end
    return {group, group_low[group]};
  endfunction

  logic [63:0]          tag_free;
  logic                 tags_clear;
  logic [63:0]          tag_available;
  logic                 granted;
  logic [63:0]          granted_onehot;
  logic [63:0]          candidate_onehot;
  logic [63:0]          available_after;
  logic                 candidate_valid;
  logic [5:0]           candidate_tag;
  logic [NUM_AGEN-1:0]  served_before [NUM_AGEN];
  logic [NUM_AGEN-1:0]  next_served_before [NUM_AGEN];
  logic [INDEX_W-1:0]   next_first;
  logic                 pick_found;
  logic [NUM_AGEN-1:0]  pick_onehot;
  logic [INDEX_W-1:0]   pick_index;
  logic                 grant;
  logic                 stage_valid;
  logic [5:0]           stage_tag;
  logic [REQ_W-1:0]     stage_request;
  logic                 stage_fill_only;
  logic                 stage_advance;
  logic                 stage_open;

  // Place of generator g in the round that starts at generator first
  function automatic int unsigned turn(input int unsigned first, input int unsigned g);
    return g >= first ? g - first : g + NUM_AGEN - first;
  endfunction

  // round robin pick, one-hot
  // served_before[g] holds the generators that come ahead of g in this round, so each pick is
  // one AND-NOR of the request valids.
  always_comb begin
    for (int g = 0; g < NUM_AGEN; g++)
      pick_onehot[g] = gen_valid[g] & ~|(gen_valid & served_before[g]);
  end

  assign pick_found = |gen_valid;

  always_comb begin
    pick_index = '0;
    for (int g = 0; g < NUM_AGEN; g++) begin
      if (pick_onehot[g])
        pick_index = INDEX_W'(g);
    end
  end

  // The parent selects the picked request word from served_order.
  always_comb begin
    for (int g = 0; g < NUM_AGEN; g++)
      served_order[NUM_AGEN*g +: NUM_AGEN] = served_before[g];
  end

  // grant
  assign stage_fill_only = stage_request[REQ_FILL_ONLY_BIT];
  assign stage_advance = stage_valid & (stage_fill_only | push_ready);
  assign stage_open = ~stage_valid | stage_advance;
  // No reset term: the generators, the descriptor and every register that a grant loads here are
  // cleared by the same reset in the same cycle, and the reset net arrives late.
  assign grant = pick_found & candidate_valid & stage_open;

  assign gen_ready = {NUM_AGEN{grant}} & pick_onehot;

  assign alloc_valid = grant;
  assign alloc_slot = pick_request[REQ_SLOT_BIT];

  // The next round starts after the granted generator.
  assign next_first = pick_index == INDEX_W'(NUM_AGEN - 1) ? '0 : pick_index + 1'b1;

  always_comb begin
    for (int g = 0; g < NUM_AGEN; g++)
      for (int h = 0; h < NUM_AGEN; h++)
        next_served_before[g][h] = turn(int'(next_first), h) < turn(int'(next_first), g);
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < NUM_AGEN; g++) begin
      if (!rst_n) begin
        for (int h = 0; h < NUM_AGEN; h++)
          served_before[g][h] <= h < g;
      end else if (grant) begin
        served_before[g] <= next_served_before[g];
      end
    end
  end

  // free tags
  // A granted tag leaves the free vector one cycle late, from the stage register, so the wide
  // clear does not hang on the grant. In that cycle the tag is masked from the encoders instead.
  always_ff @(posedge clk) begin
    if (!rst_n)
      granted <= 1'b0;
    else
      granted <= grant;
  end

  // The free vector is cleared from a register of its own, one cycle behind the core reset at both
  // ends, because the reset net reaches these 64 flops late. The candidate registers are cleared
  // by the core reset itself, and no tag is granted or done in the first cycle after it, so the
  // shift is never seen.
  always_ff @(posedge clk) begin
    tags_clear <= ~rst_n;
  end

  always_ff @(posedge clk) begin
    if (tags_clear) begin
      tag_free <= '1;
    end else begin
      for (int t = 0; t < 64; t++) begin
        if (done_valid && done_tag == 6'(t))
          tag_free[t] <= 1'b1;
        else if (granted && stage_tag == 6'(t))
          tag_free[t] <= 1'b0;
      end
    end
  end

  // next candidate tag
  // Both encoders work on registers only, and the grant just selects between them. The candidate
  // stays available because a tag leaves the free set only by its own grant and the blocked set
  // grows only in a core reset, when no candidate is kept.
  assign granted_onehot = {63'd0, granted} << stage_tag;
  assign tag_available = tag_free & ~tag_blocked & ~granted_onehot;
  assign candidate_onehot = 64'd1 << candidate_tag;
  assign available_after = tag_available & ~candidate_onehot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
    end else if (grant) begin
      candidate_valid <= |available_after;
    end else begin
      candidate_valid <= |tag_available;
    end
  end

  always_ff @(posedge clk) begin
    if (grant)
      candidate_tag <= lowest_tag(available_after);
    else
      candidate_tag <= lowest_tag(tag_available);
  end

  // grant stage
  always_ff @(posedge clk) begin
    if (!rst_n)
      stage_valid <= 1'b0;
    else if (stage_open)
      stage_valid <= grant;
  end

  // The stage loads whenever it is open, so the wide load enable does not wait for the grant.
  always_ff @(posedge clk) begin
    if (stage_open) begin
      stage_tag <= candidate_tag;
      stage_request <= pick_request;
    end
  end

  // pending entry and hand-off
  assign pend_wen = rst_n & stage_advance;
  assign pend_waddr = stage_tag;
  assign pend_wdata[PEND_ROW_LSB +: 8] = stage_request[REQ_ROW_LSB +: 8];
  assign pend_wdata[PEND_SECTOR_LSB +: 2] = stage_request[REQ_SECTOR_LSB +: 2];
  assign pend_wdata[PEND_MASK_LSB +: 32] = stage_request[REQ_MASK_LSB +: 32];
  assign pend_wdata[PEND_SLOT_BIT] = stage_request[REQ_SLOT_BIT];
  assign pend_wdata[PEND_SWIZZLE_LSB +: 2] = stage_request[REQ_SWIZZLE_LSB +: 2];
  assign pend_wdata[PEND_FILL_ONLY_BIT] = stage_fill_only;

  assign push_valid = rst_n & stage_valid & ~stage_fill_only;
  assign push_addr = {stage_request[REQ_ADDR_LSB +: SECTOR_ADDR_W], 5'b00000};
  assign push_tag = stage_tag;
  // The arrival queue is cleared by the same reset, so its fill push needs no reset term.
  assign fill_valid = stage_valid & stage_fill_only;
  assign fill_tag = stage_tag;

endmodule
