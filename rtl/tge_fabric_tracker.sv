// Fabric tracker, cleared only by the fabric reset. It registers every return at the port, writes
// it to staging at its tag on the next cycle and keeps three flags per tag: in the fabric, staged
// and stale. A core reset credits every staged tag and makes every tag in the fabric or the skid
// stale, and a stale return is then dropped and credited. Credits leave one a cycle from an owed
// counter.
module tge_fabric_tracker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_rst_n,
  input  logic         fab_ret_valid,
  input  logic [5:0]   fab_ret_tag,
  input  logic [255:0] fab_ret_data,
  input  logic         accept_valid,
  input  logic [5:0]   accept_tag,
  input  logic [1:0]   held_valid,
  input  logic [11:0]  held_tag,
  output logic         stg_wen,
  output logic [5:0]   stg_waddr,
  output logic [255:0] stg_wdata,
  output logic         return_write,
  output logic         return_valid,
  output logic [5:0]   return_tag,
  input  logic         release_valid,
  input  logic [5:0]   release_tag,
  output logic [63:0]  tag_blocked,
  output logic         fab_ret_credit
);

  logic         core_in_reset;
  logic         ret_valid;
  logic [5:0]   ret_tag;
  logic [255:0] ret_data;
  logic [63:0]  in_fabric;
  logic [63:0]  staged;
  logic [63:0]  stale;
  logic [1:0]   skid_valid;
  logic [11:0]  skid_tag;
  logic [63:0]  held_mask;
  logic         accepted;
  logic [5:0]   accepted_tag;
  logic         ret_stale;
  logic         ret_drop;
  logic         dropped;
  logic         release_hit;
  logic [3:0]   bulk_part [8];
  logic [6:0]   bulk_count;
  logic [6:0]   bulk_sum;
  logic [6:0]   owed;
  logic         credit;

  // The core reset is taken through a register of its own, because the core's reset net arrives
  // late. Every step below sees it one cycle late at both ends, which is safe: in the first cycle
  // after the core reset every tag outside tge is still stale, since no new request can reach the
  // fabric that early.
  always_ff @(posedge clk) begin
    core_in_reset <= ~core_rst_n;
  end

  // return register
  always_ff @(posedge clk) begin
    if (!rst_n)
      ret_valid <= 1'b0;
    else
      ret_valid <= fab_ret_valid;
  end

  always_ff @(posedge clk) begin
    ret_tag <= fab_ret_tag;
    ret_data <= fab_ret_data;
  end

  // Every return is written to staging and offered to the arrival queue, and only the queue's
  // tail waits for the stale lookup. A dropped return's entry is never read, because its tag
  // is blocked until this return and the queue is cleared with the core.
  assign ret_stale = stale[ret_tag];

  assign stg_wen = ret_valid;
  assign stg_waddr = ret_tag;
  assign stg_wdata = ret_data;
  assign return_write = ret_valid;
  assign return_valid = ret_valid & ~ret_stale;
  assign return_tag = ret_tag;

  // A return that meets a core reset is dropped too, because its tag turns stale in that cycle.
  assign ret_drop = ret_valid & (ret_stale | core_in_reset);

  // A release in a core reset is left to the bulk credit, which counts its tag already.
  assign release_hit = release_valid & ~core_in_reset & staged[release_tag];

  // Register the fabric's accept before it reaches the 64 tag flags, so fab_req_ready
  // meets one gate and a flop. The accepted tag counts as held until its flag is set.
  // No reset: the skid's head is empty from the first cycle of a fabric reset, so accepted is
  // clear from the second, and the tag flags are held in reset for longer than that.
  always_ff @(posedge clk) begin
    accepted <= accept_valid;
    accepted_tag <= accept_tag;
  end

  // The skid's tags are copied into registers here, a cycle late, to take the 64 decoders off the
  // skid's head flops, which sit on the fab_req_ready path. No tag enters the skid while the core
  // is in reset, and a tag that leaves it is covered by accepted and then in_fabric.
  always_ff @(posedge clk) begin
    if (!rst_n)
      skid_valid <= '0;
    else
      skid_valid <= held_valid;
  end

  always_ff @(posedge clk) begin
    skid_tag <= held_tag;
  end

  // tag flags
  always_comb begin
    held_mask = '0;
    for (int entry = 0; entry < 2; entry++) begin
      if (skid_valid[entry])
        held_mask[skid_tag[6*entry +: 6]] = 1'b1;
    end
    if (accepted)
      held_mask[accepted_tag] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_fabric <= '0;
      staged <= '0;
      stale <= '0;
    end else begin
      for (int t = 0; t < 64; t++) begin
        if (ret_valid && ret_tag == 6'(t))
          in_fabric[t] <= 1'b0;
        else if (accepted && accepted_tag == 6'(t))
          in_fabric[t] <= 1'b1;

        if (core_in_reset)
          staged[t] <= 1'b0;
        else if (ret_valid && ret_tag == 6'(t) && !stale[t])
          staged[t] <= 1'b1;
        else if (release_hit && release_tag == 6'(t))
          staged[t] <= 1'b0;

        if (ret_valid && ret_tag == 6'(t))
          stale[t] <= 1'b0;
        else if (core_in_reset && (in_fabric[t] || held_mask[t]))
          stale[t] <= 1'b1;
      end
    end
  end

  assign tag_blocked = stale;

  // bulk credit of staged tags, counted in two register stages
  function automatic logic [3:0] ones_count(input logic [7:0] bits);
    logic [3:0] total;
    total = '0;
    for (int b = 0; b < 8; b++)
      total = total + 4'(bits[b]);
    return total;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int g = 0; g < 8; g++)
        bulk_part[g] <= '0;
      bulk_count <= '0;
    end else begin
      for (int g = 0; g < 8; g++)
        bulk_part[g] <= core_in_reset ? ones_count(staged[8*g +: 8]) : 4'd0;
      bulk_count <= bulk_sum;
    end
  end

  always_comb begin
    bulk_sum = '0;
    for (int g = 0; g < 8; g++)
      bulk_sum = bulk_sum + 7'(bulk_part[g]);
  end

  // owed credits
  // A dropped return is counted from a register, a cycle late, to keep the stale lookup out of
  // the counter's carry chain.
  assign credit = owed != 7'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped <= 1'b0;
      owed <= '0;
      fab_ret_credit <= 1'b0;
    end else begin
      dropped <= ret_drop;
      owed <= owed + bulk_count + 7'(dropped) + 7'(release_hit) - 7'(credit);
      fab_ret_credit <= credit;
    end
  end

endmodule
