// Gather write path: request arbiter and tags, fabric request skid and return tracking, staging,
// pending table, arrival queue and write scheduler. The skid and the tracker run on the fabric
// reset, everything else on the core reset.
module tge_write_path #(
  parameter int NUM_AGEN = 4
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                fab_rst_n,
  input  logic [NUM_AGEN-1:0]                 gen_valid,
  output logic [NUM_AGEN-1:0]                 gen_ready,
  input  logic [NUM_AGEN*tge_pkg::REQ_W-1:0]  gen_request,
  output logic                                alloc_valid,
  output logic                                alloc_slot,
  output logic                                done_valid,
  output logic                                done_slot,
  input  logic [63:0]                         fill_pattern,
  output logic                                fab_req_valid,
  input  logic                                fab_req_ready,
  output logic [47:0]                         fab_req_addr,
  output logic [5:0]                          fab_req_tag,
  input  logic                                fab_ret_valid,
  input  logic [5:0]                          fab_ret_tag,
  input  logic [255:0]                        fab_ret_data,
  output logic                                fab_ret_credit,
  output logic                                wr_valid,
  output logic [1:0]                          wr_pair,
  output logic [7:0]                          wr_row,
  output logic [255:0]                        wr_data,
  input  logic                                wr_accept
);

  import tge_pkg::*;

  logic [NUM_AGEN*NUM_AGEN-1:0] served_order;
  logic [NUM_AGEN-1:0]          request_pick;
  logic [REQ_W-1:0]             pick_request;
  logic [63:0]  tag_blocked;
  logic [5:0]   done_tag;
  logic         pend_wen;
  logic [5:0]   pend_waddr;
  logic [45:0]  pend_wdata;
  logic         pend_ren;
  logic [5:0]   pend_raddr;
  logic [45:0]  pend_rdata;
  logic         push_valid;
  logic         push_ready;
  logic [47:0]  push_addr;
  logic [5:0]   push_tag;
  logic         fill_valid;
  logic [5:0]   fill_tag;
  logic [51:0]  skid_taken;
  logic [51:0]  skid_kept;
  logic [51:0]  skid_next;
  logic [1:0]   held_valid;
  logic [11:0]  held_tag;
  logic         stg_wen;
  logic [5:0]   stg_waddr;
  logic [255:0] stg_wdata;
  logic         stg_ren;
  logic [5:0]   stg_raddr;
  logic [255:0] stg_rdata;
  logic         return_write;
  logic         return_valid;
  logic [5:0]   return_tag;
  logic         arrival_valid;
  logic [5:0]   arrival_tag;
  logic         arrival_pop;
  logic         release_valid;
  logic [5:0]   release_tag;

  // tags and requests
  // The arbiter's round robin pick is repeated here for the 89-bit request select. Both copies
  // read the same registers and valids, and this one is placed by the generators' request words
  // instead of by the tag logic in the middle of the south edge.
  always_comb begin
    pick_request = '0;
    for (int g = 0; g < NUM_AGEN; g++) begin
      request_pick[g] = gen_valid[g] & ~|(gen_valid & served_order[NUM_AGEN*g +: NUM_AGEN]);
      pick_request = pick_request | ({REQ_W{request_pick[g]}} & gen_request[REQ_W*g +: REQ_W]);
    end
  end

  tge_req_arbiter #(
    .NUM_AGEN(NUM_AGEN)
  ) u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .gen_valid(gen_valid),
    .gen_ready(gen_ready),
    .served_order(served_order),
    .pick_request(pick_request),
    .alloc_valid(alloc_valid),
    .alloc_slot(alloc_slot),
    .tag_blocked(tag_blocked),
    .done_valid(done_valid),
    .done_tag(done_tag),
    .pend_wen(pend_wen),
    .pend_waddr(pend_waddr),
    .pend_wdata(pend_wdata),
    .push_valid(push_valid),
    .push_ready(push_ready),
    .push_addr(push_addr),
    .push_tag(push_tag),
    .fill_valid(fill_valid),
    .fill_tag(fill_tag)
  );

  tge_pending_table u_pending (
    .clk(clk),
    .wen(pend_wen),
    .waddr(pend_waddr),
    .wdata(pend_wdata),
    .ren(pend_ren),
    .raddr(pend_raddr),
    .rdata(pend_rdata)
  );

  // fabric side
  tge_req_skid u_skid (
    .clk(clk),
    .rst_n(fab_rst_n),
    .push_valid(push_valid),
    .push_ready(push_ready),
    .push_addr(push_addr),
    .push_tag(push_tag),
    .state_taken(skid_taken),
    .state_kept(skid_kept),
    .state_next(skid_next),
    .fab_req_valid(fab_req_valid),
    .fab_req_addr(fab_req_addr),
    .fab_req_tag(fab_req_tag),
    .held_valid(held_valid),
    .held_tag(held_tag)
  );

  // The skid's next state is picked here, where synthesis sees nothing but this select, so that
  // fab_req_ready stays on the last gate in front of the skid's flops.
  assign skid_next = fab_req_ready ? skid_taken : skid_kept;

  tge_fabric_tracker u_tracker (
    .clk(clk),
    .rst_n(fab_rst_n),
    .core_rst_n(rst_n),
    .fab_ret_valid(fab_ret_valid),
    .fab_ret_tag(fab_ret_tag),
    .fab_ret_data(fab_ret_data),
    .accept_valid(held_valid[0] & fab_req_ready),
    .accept_tag(fab_req_tag),
    .held_valid(held_valid),
    .held_tag(held_tag),
    .stg_wen(stg_wen),
    .stg_waddr(stg_waddr),
    .stg_wdata(stg_wdata),
    .return_write(return_write),
    .return_valid(return_valid),
    .return_tag(return_tag),
    .release_valid(release_valid),
    .release_tag(release_tag),
    .tag_blocked(tag_blocked),
    .fab_ret_credit(fab_ret_credit)
  );

  tge_staging u_staging (
    .clk(clk),
    .wen(stg_wen),
    .waddr(stg_waddr),
    .wdata(stg_wdata),
    .ren(stg_ren),
    .raddr(stg_raddr),
    .rdata(stg_rdata)
  );

  // bank writes
  tge_arrival_queue u_arrival (
    .clk(clk),
    .rst_n(rst_n),
    .return_write(return_write),
    .return_valid(return_valid),
    .return_tag(return_tag),
    .fill_valid(fill_valid),
    .fill_tag(fill_tag),
    .out_valid(arrival_valid),
    .out_tag(arrival_tag),
    .out_pop(arrival_pop)
  );

  tge_write_sched u_sched (
    .clk(clk),
    .rst_n(rst_n),
    .arrival_valid(arrival_valid),
    .arrival_tag(arrival_tag),
    .arrival_pop(arrival_pop),
    .stg_ren(stg_ren),
    .stg_raddr(stg_raddr),
    .stg_rdata(stg_rdata),
    .pend_ren(pend_ren),
    .pend_raddr(pend_raddr),
    .pend_rdata(pend_rdata),
    .fill_pattern0(fill_pattern[31:0]),
    .fill_pattern1(fill_pattern[63:32]),
    .wr_valid(wr_valid),
    .wr_pair(wr_pair),
    .wr_row(wr_row),
    .wr_data(wr_data),
    .wr_accept(wr_accept),
    .release_valid(release_valid),
    .release_tag(release_tag),
    .done_valid(done_valid),
    .done_tag(done_tag),
    .done_slot(done_slot)
  );

endmodule
