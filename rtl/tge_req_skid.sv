// Two-entry request skid at the fabric port, on the fabric reset. It prepares its next state for
// both values of fab_req_ready from registers, and the parent picks one with fab_req_ready, so
// that the late ready meets a single select in front of each head and valid flop.
module tge_req_skid (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push_valid,
  output logic        push_ready,
  input  logic [47:0] push_addr,
  input  logic [5:0]  push_tag,
  output logic [51:0] state_taken,
  output logic [51:0] state_kept,
  input  logic [51:0] state_next,
  output logic        fab_req_valid,
  output logic [47:0] fab_req_addr,
  output logic [5:0]  fab_req_tag,
  output logic [1:0]  held_valid,
  output logic [11:0] held_tag
);

  logic        head_valid;
  logic [42:0] head_addr;
  logic [5:0]  head_tag;
  logic        tail_valid;
  logic [42:0] tail_addr;
  logic [5:0]  tail_tag;
  logic        offer_empty;
  logic        push_behind;
  logic        taken_valid;
  logic        kept_valid;

  // next state for either value of fab_req_ready
  // The state is {offer_empty, tail_valid, head_valid, head_tag, head_addr}. A taken head takes
  // the tail, else the push, and a kept head stays; an empty head takes the push either way. The
  // reset is folded in here, so that the select is the only gate in front of the valid flops.
  assign push_behind = push_valid & head_valid & ~tail_valid;
  assign taken_valid = rst_n & (tail_valid | push_valid);
  assign kept_valid = rst_n & (head_valid | push_valid);

  assign state_taken = {~taken_valid, 1'b0, taken_valid,
                        tail_valid ? {tail_tag, tail_addr} : {push_tag, push_addr[47:5]}};
  assign state_kept = {~kept_valid, rst_n & (tail_valid | push_behind), kept_valid,
                       head_valid ? {head_tag, head_addr} : {push_tag, push_addr[47:5]}};

  // The port's valid has a flop of its own, so that head_valid's fan-out into the next state does
  // not load it. It is stored inverted, because the flops have only an inverted output.
  always_ff @(posedge clk) begin
    offer_empty <= state_next[51];
    tail_valid <= state_next[50];
    head_valid <= state_next[49];
  end

  // request registers
  // The gate enables come from registers alone: fab_req_ready arrives late in the cycle, so it
  // only selects between hold and load at the flops' D pins, and never reaches a gate, whose
  // clock arrives ahead of the flops'. Synthesis infers no further gate on these flops.
  logic head_clk;
  logic tail_clk;

  tge_clock_gate u_head_gate (
    .clk(clk),
    .enable(tail_valid | push_valid),
    .test_enable(1'b0),
    .gated_clk(head_clk)
  );

  tge_clock_gate u_tail_gate (
    .clk(clk),
    .enable(push_behind),
    .test_enable(1'b0),
    .gated_clk(tail_clk)
  );

  always_ff @(posedge head_clk) begin
    {head_tag, head_addr} <= state_next[48:0];
  end

  // The tail's gate opens exactly on a push behind a valid head. When the head pops in that
  // cycle the head takes the push instead and the tail stays empty, so its copy is unused.
  always_ff @(posedge tail_clk) begin
    tail_addr <= push_addr[47:5];
    tail_tag <= push_tag;
  end

  assign push_ready = ~tail_valid;
  assign fab_req_valid = ~offer_empty;
  assign fab_req_addr = {head_addr, 5'b00000};
  assign fab_req_tag = head_tag;
  assign held_valid = {tail_valid, head_valid};
  assign held_tag = {tail_tag, head_tag};

endmodule
