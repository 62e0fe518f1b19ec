`timescale 1ns/1ps

// Top-level testbench of tge
module tge_tb;
  import tge_tb_pkg::*;

  // clocks
  real core_period = 1.0;
  localparam real RING_PERIOD = 10.0;
  localparam real RING_PHASE = 3.37;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  // the core reset lasts 4 ring periods, whatever the core period
  int core_reset_cycles = 40;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      core_period = period;
    core_reset_cycles = int'($ceil(4.0 * RING_PERIOD / core_period));
    #0.05;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #RING_PHASE;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // ports
  logic          core_rst_n;
  logic          ring_rst_n;
  logic          fab_rst_n;
  logic          sh_rd_valid;
  logic          sh_rd_ready;
  logic [63:0]   sh_rd_row;
  logic [1:0]    sh_rd_swizzle;
  logic          sh_rd_data_valid;
  logic [1023:0] sh_rd_data;
  logic [1:0]    sh_done;
  logic [1:0]    sh_release;
  logic          fab_req_valid;
  logic          fab_req_ready;
  logic [47:0]   fab_req_addr;
  logic [5:0]    fab_req_tag;
  logic          fab_ret_valid;
  logic [5:0]    fab_ret_tag;
  logic [255:0]  fab_ret_data;
  logic          fab_ret_credit;
  logic [7:0]    ring_in_data;
  logic          ring_in_req;
  logic          ring_in_ack;
  logic [7:0]    ring_out_data;
  logic          ring_out_req;
  logic          ring_out_ack;
  logic          scan_en;
  logic [7:0]    scan_in;
  logic [7:0]    scan_out;

  assign scan_en = 1'b0;
  assign scan_in = 8'd0;

  tge dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .fab_rst_n(fab_rst_n),
    .sh_rd_valid(sh_rd_valid),
    .sh_rd_ready(sh_rd_ready),
    .sh_rd_row(sh_rd_row),
    .sh_rd_swizzle(sh_rd_swizzle),
    .sh_rd_data_valid(sh_rd_data_valid),
    .sh_rd_data(sh_rd_data),
    .sh_done(sh_done),
    .sh_release(sh_release),
    .fab_req_valid(fab_req_valid),
    .fab_req_ready(fab_req_ready),
    .fab_req_addr(fab_req_addr),
    .fab_req_tag(fab_req_tag),
    .fab_ret_valid(fab_ret_valid),
    .fab_ret_tag(fab_ret_tag),
    .fab_ret_data(fab_ret_data),
    .fab_ret_credit(fab_ret_credit),
    .ring_in_data(ring_in_data),
    .ring_in_req(ring_in_req),
    .ring_in_ack(ring_in_ack),
    .ring_out_data(ring_out_data),
    .ring_out_req(ring_out_req),
    .ring_out_ack(ring_out_ack),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // models
  tge_tb_ring_master u_master (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .data(ring_in_data),
    .req(ring_in_req),
    .ack(ring_in_ack)
  );

  tge_tb_ring_node u_node (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .data(ring_out_data),
    .req(ring_out_req),
    .ack(ring_out_ack)
  );

  tge_tb_fabric u_fabric (
    .clk(core_clk),
    .rst_n(fab_rst_n),
    .req_valid(fab_req_valid),
    .req_ready(fab_req_ready),
    .req_addr(fab_req_addr),
    .req_tag(fab_req_tag),
    .ret_valid(fab_ret_valid),
    .ret_tag(fab_ret_tag),
    .ret_data(fab_ret_data),
    .ret_credit(fab_ret_credit)
  );

  tge_tb_cluster u_cluster (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .rd_valid(sh_rd_valid),
    .rd_ready(sh_rd_ready),
    .rd_row(sh_rd_row),
    .rd_swizzle(sh_rd_swizzle),
    .rd_data_valid(sh_rd_data_valid),
    .rd_data(sh_rd_data)
  );

  // failures
  int    bench_errors = 0;
  string first_failure = "";
  string test;

  function automatic void fail(input string message);
    $display("BENCH FAIL %0t ps %s: %s", $time, test, message);
    if (bench_errors == 0)
      first_failure = message;
    bench_errors++;
  endfunction

  function automatic int total_errors();
    return bench_errors + u_node.errors + u_fabric.errors + u_cluster.errors;
  endfunction

  function automatic void note(input string message);
    $display("%0t ps %s: %s", $time, test, message);
  endfunction

  // The watchdog calls this from the cycle counter, so it must not wait there.
  task automatic finish_run(input bit settle);
    longint start;
    if (settle) begin
      start = cycle;
      while (!(slots_idle() && u_fabric.idle()) && cycle - start < 2000)
        @(posedge core_clk);
      if (!slots_idle())
        fail("tiles still running at the end of the test");
      check_ledger("end of test");
    end
    $display("%s: %0d read lanes checked, %0d under a gather write (%0d old, %0d new, %0d unchecked on overlapping tiles)",
             test, u_cluster.checked_lanes, u_cluster.racing_old + u_cluster.racing_new, u_cluster.racing_old,
             u_cluster.racing_new, u_cluster.racing_unchecked);
    $display("%s: %0d fabric requests (%0d planned, %0d after core resets), %0d returns, %0d credits; fabric resets dropped %0d requests and restored %0d credits",
             test, u_fabric.requests, u_fabric.matched, u_fabric.unchecked_requests, u_fabric.returns,
             u_fabric.credit_pulses, u_fabric.lost_in_reset, u_fabric.restored_in_reset);
    $display("%s: %0d sectors written by completed tiles (%0d fetched, %0d fill-only), %0d ledger checks", test,
             written_fetched + written_fill, written_fetched, written_fill, ledgers_checked);
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test, total_errors());
    end
    $finish;
  endtask

  always @(posedge core_clk) begin
    if (total_errors() >= 20) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test, total_errors());
      $finish;
    end
  end

  // cycle count and watchdog
  longint cycle = 0;
  longint watchdog_cycles = 600000;

  always @(posedge core_clk) begin
    cycle++;
    if (cycle == watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d core cycles", cycle));
      finish_run(0);
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // minimum reset lengths
  localparam int RING_RESET_PERIODS = 16;
  localparam int FABRIC_RESET_CYCLES = 8;

  // reset drivers
  bit core_in_reset = 1;
  bit ring_in_reset = 1;

  task automatic core_reset(input int cycles, input bit with_fabric);
    @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b0;
    if (with_fabric)
      fab_rst_n = 1'b0;
    if (with_fabric) begin
      wait_cycles(FABRIC_RESET_CYCLES);
      #0.1;
      fab_rst_n = 1'b1;
      wait_cycles(cycles - FABRIC_RESET_CYCLES);
    end else begin
      wait_cycles(cycles);
    end
    #0.1;
    core_rst_n = 1'b1;
  endtask

  task automatic ring_reset(input int periods);
    @(posedge ring_clk);
    #0.1;
    ring_rst_n = 1'b0;
    wait_ring_cycles(periods);
    #0.1;
    ring_rst_n = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // register mirror and ring transactions

  logic [31:0] mirror [2][16];
  logic [63:0] ring_sent [$];
  int          ring_epoch = 0;

  function automatic void clear_mirror();
    for (int s = 0; s < 2; s++)
      for (int i = 0; i < 16; i++)
        mirror[s][i] = 32'd0;
  endfunction

  function automatic logic [7:0] reg_address(input int slot, input int index);
    return {3'b000, 1'(slot), 4'(index)};
  endfunction

  // every ring reset loses what is on the ring
  int ring_low_cycles = 0;

  always @(posedge ring_clk) begin
    ring_low_cycles = ring_rst_n ? 0 : ring_low_cycles + 1;
    if (ring_low_cycles >= 5 && ring_in_ack !== 1'b0)
      fail("ring_in_ack is not 0 in ring reset");
    if (!ring_rst_n && !ring_in_reset) begin
      ring_in_reset = 1;
      ring_epoch++;
      ring_sent.delete();
      u_node.received.delete();
    end else if (ring_rst_n) begin
      ring_in_reset = 0;
    end
  end

  function automatic void ring_post(input logic [63:0] request);
    u_master.send(request);
    ring_sent.push_back(request);
  endfunction

  // Next response in order; lost is set when a ring reset took it.
  task automatic ring_take(output logic [63:0] request, output logic [63:0] response, output bit lost);
    int epoch;
    longint start;
    logic [7:0] header;
    logic [7:0] expected_header;
    epoch = ring_epoch;
    start = cycle;
    lost = 0;
    request = '0;
    response = '0;
    while (u_node.received.size() == 0 && ring_epoch == epoch && cycle - start < 40000)
      @(posedge core_clk);
    if (ring_epoch != epoch || ring_sent.size() == 0) begin
      lost = 1;
      return;
    end
    if (u_node.received.size() == 0) begin
      fail("no ring response within 40,000 cycles");
      lost = 1;
      return;
    end
    request = ring_sent.pop_front();
    response = u_node.received.pop_front();
    header = request[7:0];
    if (header == 8'd0)
      expected_header = 8'd254;
    else if (header >= 8'd254)
      expected_header = header;
    else
      expected_header = header - 8'd1;
    if (response[7:0] !== expected_header)
      fail($sformatf("packet %016x: header %0d on ring_out, expected %0d", request, response[7:0], expected_header));
    if (response[23:8] !== request[23:8])
      fail($sformatf("packet %016x: command or address changed to %016x", request, response));
    if ((response[63:56] & request[63:56]) !== request[63:56])
      fail($sformatf("packet %016x: incoming status bits lost in %016x", request, response));
  endtask

  task automatic ring_transact(input logic [63:0] request, output logic [63:0] response, output bit lost);
    logic [63:0] sent;
    ring_post(request);
    ring_take(sent, response, lost);
  endtask

  // status of an access for this node: executed or refused, never both; 1 when refused
  function automatic bit check_executed(input logic [63:0] request, input logic [63:0] response);
    if (request[63:56] == 8'h00 && response[57] === response[56])
      fail($sformatf("packet %016x: executed and refused bits both %0d in %016x", request, response[56], response));
    if (request[15:8] == 8'h01 && response[55:24] !== request[55:24])
      fail($sformatf("write %016x: data changed to %016x", request, response));
    return response[56];
  endfunction

  task automatic reg_write(input int slot, input int index, input logic [31:0] value, input int expect_refused,
                           output bit refused);
    logic [63:0] request;
    logic [63:0] response;
    bit lost;
    request = packet(8'd0, 8'h01, reg_address(slot, index), value, 8'h00);
    ring_transact(request, response, lost);
    refused = 1;
    if (lost) begin
      fail($sformatf("write slot %0d index %0d lost", slot, index));
      return;
    end
    refused = check_executed(request, response);
    if (expect_refused >= 0 && refused != bit'(expect_refused))
      fail($sformatf("write slot %0d index %0d value %08x: refused %0d, expected %0d", slot, index, value, refused,
                     expect_refused));
    if (!refused && index < 15)
      mirror[slot][index] = value & field_mask(index);
  endtask

  task automatic reg_read(input int slot, input int index, output logic [31:0] value, output bit refused);
    logic [63:0] request;
    logic [63:0] response;
    bit lost;
    request = packet(8'd0, 8'h00, reg_address(slot, index), 32'd0, 8'h00);
    ring_transact(request, response, lost);
    value = response[55:24];
    refused = 1;
    if (lost) begin
      fail($sformatf("read slot %0d index %0d lost", slot, index));
      return;
    end
    refused = check_executed(request, response);
  endtask

  task automatic check_register(input int slot, input int index);
    logic [31:0] value;
    bit refused;
    reg_read(slot, index, value, refused);
    if (refused)
      fail($sformatf("read slot %0d index %0d refused", slot, index));
    else if (value !== mirror[slot][index])
      fail($sformatf("slot %0d index %0d reads %08x, expected %08x", slot, index, value, mirror[slot][index]));
  endtask

  task automatic check_ctrl(input int slot, input logic [31:0] expected, input logic [31:0] care);
    logic [31:0] value;
    bit refused;
    reg_read(slot, CTRL, value, refused);
    if (refused)
      fail($sformatf("CTRL read of slot %0d refused", slot));
    else if ((value & care) !== (expected & care))
      fail($sformatf("slot %0d CTRL reads %08x, expected %08x under mask %08x", slot, value, expected, care));
  endtask

  // write the fields that differ from the mirror, all posted
  function automatic int post_descriptor(input int slot, input descriptor_t d);
    registers_t regs;
    int posted;
    regs = encode(d);
    posted = 0;
    for (int i = 0; i < 15; i++) begin
      if ((regs[i] & field_mask(i)) != mirror[slot][i]) begin
        ring_post(packet(8'd0, 8'h01, reg_address(slot, i), regs[i], 8'h00));
        posted++;
      end
    end
    return posted;
  endfunction

  // responses of posted accesses that must succeed
  task automatic take_ok(input int count, input string what);
    logic [63:0] request;
    logic [63:0] response;
    bit lost;
    int index;
    repeat (count) begin
      ring_take(request, response, lost);
      index = int'(request[19:16]);
      if (lost) begin
        fail($sformatf("%s: access lost", what));
      end else if (check_executed(request, response)) begin
        fail($sformatf("%s: access %016x refused", what, request));
      end else if (request[15:8] == 8'h01 && index < 15) begin
        mirror[request[20]][index] = request[55:24] & field_mask(index);
      end
    end
  endtask

  task automatic load_descriptor(input int slot, input descriptor_t d);
    take_ok(post_descriptor(slot, d), "descriptor load");
  endtask

  // ---------------------------------------------------------------------------
  // tile model of each slot

  descriptor_t slot_desc [2];
  pixel_t      slot_pixel [2];
  bit          slot_running [2];
  int          slot_queued [2];
  bit          slot_release [2];
  sector_t     slot_tile [2][$];
  int          tiles_done [2];

  // releases: auto_release pulses sh_release this many cycles after sh_done
  int          release_delay = 2;
  bit          auto_release = 1;
  longint      release_at [2];
  bit          release_now [2];

  // after a core reset the fabric still takes up to the skid's requests
  longint      stale_requests_at_reset;

  // Sectors certified written: sh_done says every sector of the tile is in the
  // banks, so completed tiles are what the port shows of the bank writes.
  typedef struct {
    longint at;
    int     sectors;
  } completion_t;

  completion_t completions [$];
  longint      written_fetched = 0;
  longint      written_fill = 0;

  // request ledger since the last core reset
  longint      ledger_matched_base = 0;
  longint      ledger_written_base = 0;
  int          ledgers_checked = 0;

  function automatic void model_launch(input int slot);
    sector_t list[$];
    pixel_t pixel;
    pixel = slot_pixel[slot];
    tile_sectors(slot_desc[slot], pixel, list);
    slot_pixel[slot] = pixel;
    slot_tile[slot] = list;
    foreach (list[i]) begin
      if (!list[i].fill_only)
        u_fabric.expect_sector(list[i].address);
      u_cluster.mark_busy(slot_desc[slot].swizzle, list[i].row, list[i].slot, 1);
      u_cluster.pending_sector(slot_desc[slot].swizzle, list[i].row, list[i].slot,
                               sector_image(slot_desc[slot], list[i]));
    end
    slot_running[slot] = 1;
    slot_release[slot] = 0;
  endfunction

  function automatic void model_complete(input int slot);
    completion_t done;
    done.at = cycle;
    done.sectors = slot_tile[slot].size();
    completions.push_back(done);
    foreach (slot_tile[slot][i]) begin
      u_cluster.write_sector(slot_desc[slot].swizzle, slot_tile[slot][i].row, slot_tile[slot][i].slot,
                             sector_image(slot_desc[slot], slot_tile[slot][i]));
      u_cluster.mark_busy(slot_desc[slot].swizzle, slot_tile[slot][i].row, slot_tile[slot][i].slot, -1);
      if (slot_tile[slot][i].fill_only)
        written_fill++;
      else
        written_fetched++;
    end
    slot_running[slot] = 0;
    tiles_done[slot]++;
    if (slot_queued[slot] > 0 && slot_release[slot]) begin
      slot_queued[slot]--;
      model_launch(slot);
    end
  endfunction

  function automatic void model_release(input int slot);
    slot_release[slot] = 1;
    if (!slot_running[slot] && slot_queued[slot] > 0) begin
      slot_queued[slot]--;
      model_launch(slot);
    end
  endfunction

  function automatic void model_core_reset();
    for (int s = 0; s < 2; s++) begin
      if (slot_running[s]) begin
        foreach (slot_tile[s][i]) begin
          u_cluster.forget_sector(slot_desc[s].swizzle, slot_tile[s][i].row, slot_tile[s][i].slot);
          u_cluster.mark_busy(slot_desc[s].swizzle, slot_tile[s][i].row, slot_tile[s][i].slot, -1);
        end
      end
      slot_running[s] = 0;
      slot_queued[s] = 0;
      slot_release[s] = 0;
      release_now[s] = 0;
      release_at[s] = -1;
    end
    clear_mirror();
    u_fabric.clear_expected();
    u_fabric.check_addresses = 0;
    stale_requests_at_reset = u_fabric.unchecked_requests;
    if (u_fabric.matched - ledger_matched_base < written_fetched - ledger_written_base)
      fail($sformatf("core reset: %0d fetched sectors written but only %0d planned requests taken",
                     written_fetched - ledger_written_base, u_fabric.matched - ledger_matched_base));
    ledger_matched_base = u_fabric.matched;
    ledger_written_base = written_fetched;
  endfunction

  // Every planned request was taken once, returned once, credited once and
  // written once with its tile. Only valid when tiles and fabric are idle.
  function automatic void check_ledger(input string what);
    u_fabric.check_ledger(what);
    if (u_fabric.matched - ledger_matched_base != written_fetched - ledger_written_base)
      fail($sformatf("%s: %0d planned requests taken, %0d fetched sectors written by completed tiles", what,
                     u_fabric.matched - ledger_matched_base, written_fetched - ledger_written_base));
    ledgers_checked++;
  endfunction

  // sh_done, releases and core reset seen by the tile model
  int core_low_cycles = 0;
  bit core_reset_seen = 0;
  logic [1:0] last_done = 2'b00;

  always @(posedge core_clk) begin
    logic [1:0] pulse;
    pulse = 2'b00;
    if (!core_rst_n) begin
      if (!core_in_reset)
        model_core_reset();
      core_in_reset = 1;
      core_low_cycles++;
      if (core_low_cycles >= 4) begin
        core_reset_seen = 1;
        if (sh_done !== 2'b00)
          fail("sh_done high in core reset");
      end
      last_done = 2'b00;
    end else if (core_reset_seen) begin
      core_low_cycles = 0;
      core_in_reset = 0;
      for (int s = 0; s < 2; s++) begin
        if ($isunknown(sh_done[s]))
          fail($sformatf("sh_done[%0d] unknown", s));
        if (sh_done[s] === 1'b1 && !last_done[s]) begin
          if (!slot_running[s])
            fail($sformatf("sh_done[%0d] with no tile running in slot %0d", s, s));
          else begin
            model_complete(s);
            if (auto_release)
              release_at[s] = cycle + release_delay;
          end
        end
        if ((auto_release && release_at[s] == cycle) || release_now[s]) begin
          pulse[s] = 1'b1;
          release_now[s] = 0;
          model_release(s);
        end
      end
      last_done = sh_done;
    end
    #0.1;
    sh_release = pulse;
  end

  // protocol rules
  for (genvar s = 0; s < 2; s++) begin : g_done
    a_done_pulse: assert property (@(posedge core_clk) disable iff (!core_rst_n || !core_reset_seen)
      sh_done[s] |=> !sh_done[s])
      else fail($sformatf("sh_done[%0d] high for more than one cycle", s));
  end

  a_read_held: assert property (@(posedge core_clk) disable iff (!core_rst_n || !core_reset_seen)
    sh_rd_valid && !sh_rd_ready |=> sh_rd_valid && $stable(sh_rd_row) && $stable(sh_rd_swizzle))
    else fail("bench withdrew or changed a read request before sh_rd_ready");

  a_ring_ack: assert property (@(posedge ring_clk) disable iff (!ring_rst_n || !u_node.reset_seen)
    $changed(ring_in_ack) |-> $past(ring_in_req) != $past(ring_in_ack))
    else fail("ring_in_ack toggled with no request pending");

  // last fabric return to sh_done
  // In order, with no reads, a return reaches its bank write in four cycles,
  // and sh_done follows the last bank write of a tile by three more.
  localparam int DONE_AFTER_RETURN = 7;

  longint monitor_cycle = 0;
  longint last_return_at = 0;
  longint done_after_return [2];

  always @(posedge core_clk) begin
    monitor_cycle++;
    if (fab_ret_valid === 1'b1)
      last_return_at = monitor_cycle;
    for (int s = 0; s < 2; s++)
      if (sh_done[s] === 1'b1)
        done_after_return[s] = monitor_cycle - last_return_at;
  end

  task automatic release_slot(input int slot);
    release_now[slot] = 1;
    while (release_now[slot])
      @(posedge core_clk);
  endtask

  function automatic bit slots_idle();
    return !slot_running[0] && !slot_running[1] && slot_queued[0] == 0 && slot_queued[1] == 0;
  endfunction

  // GO with the fields in the mirror
  task automatic go(input int slot, input bit expect_accept);
    bit refused;
    if (expect_accept) begin
      slot_desc[slot] = decode(mirror_registers(slot));
      slot_pixel[slot] = start_pixel(slot_desc[slot]);
      slot_queued[slot] = int'(slot_desc[slot].tiles) - 1;
      u_fabric.check_addresses = 1;
      check_stale_requests();
      model_launch(slot);
    end
    reg_write(slot, CTRL, {30'd0, CMD_GO}, expect_accept ? 0 : 1, refused);
  endtask

  task automatic go_posted(input int slot);
    slot_desc[slot] = decode(mirror_registers(slot));
    slot_pixel[slot] = start_pixel(slot_desc[slot]);
    slot_queued[slot] = int'(slot_desc[slot].tiles) - 1;
    u_fabric.check_addresses = 1;
    check_stale_requests();
    model_launch(slot);
    ring_post(packet(8'd0, 8'h01, reg_address(slot, CTRL), {30'd0, CMD_GO}, 8'h00));
  endtask


  task automatic next_tile(input int slot);
    bit refused;
    slot_queued[slot]++;
    if (!slot_running[slot] && slot_release[slot]) begin
      slot_queued[slot]--;
      model_launch(slot);
    end
    reg_write(slot, CTRL, {30'd0, CMD_NEXT}, 0, refused);
  endtask

  function automatic void check_stale_requests();
    longint stale;
    stale = u_fabric.unchecked_requests - stale_requests_at_reset;
    if (stale > 6)
      fail($sformatf("%0d fabric requests after a core reset (skid and pipeline hold at most 6)", stale));
    stale_requests_at_reset = u_fabric.unchecked_requests;
  endfunction

  function automatic registers_t mirror_registers(input int slot);
    registers_t regs;
    for (int i = 0; i < 16; i++)
      regs[i] = mirror[slot][i];
    return regs;
  endfunction

  task automatic wait_tiles(input int max_cycles, input string what);
    longint start;
    start = cycle;
    while (!slots_idle() && cycle - start < max_cycles)
      @(posedge core_clk);
    if (!slots_idle())
      fail($sformatf("%s: tiles not done after %0d cycles (slot 0 running %0d queued %0d, slot 1 running %0d queued %0d, %0d requests missing, %0d in fabric)",
                     what, max_cycles, slot_running[0], slot_queued[0], slot_running[1], slot_queued[1],
                     u_fabric.expected_left(), u_fabric.in_fabric()));
  endtask

  task automatic wait_reads(input int max_cycles);
    longint start;
    start = cycle;
    while (!u_cluster.idle() && cycle - start < max_cycles)
      @(posedge core_clk);
    if (!u_cluster.idle())
      fail($sformatf("reads not answered after %0d cycles (%0d queued, %0d in flight)", max_cycles,
                     u_cluster.queue.size(), u_cluster.flight.size()));
  endtask

  // every tile done, every sector requested, every credit back
  task automatic wait_quiet(input string what);
    longint start;
    wait_tiles(200000, what);
    start = cycle;
    while (!u_fabric.idle() && cycle - start < 2000)
      @(posedge core_clk);
    if (!u_fabric.idle())
      fail($sformatf("%s: fabric holds %0d credits and %0d tags when idle, expected 64 and 0", what,
                     u_fabric.credits, u_fabric.in_fabric()));
    if (u_fabric.expected_left() != 0)
      fail($sformatf("%s: %0d expected sector requests never came", what, u_fabric.expected_left()));
    check_ledger(what);
  endtask

  // read back every row the last tile of a slot wrote
  task automatic read_tile(input int slot);
    bit seen [256];
    for (int r = 0; r < 256; r++)
      seen[r] = 0;
    foreach (slot_tile[slot][i])
      seen[slot_tile[slot][i].row] = 1;
    for (int r = 0; r < 256; r++)
      if (seen[r])
        u_cluster.read_rows(r, 1, slot_desc[slot].swizzle);
    wait_reads(20000);
  endtask

  // ---------------------------------------------------------------------------
  // reference cases from the Python model

  logic [31:0]  case_desc [0:255];
  logic [127:0] case_image [0:16383];
  logic [3:0]   case_rows [0:2047];
  logic [71:0]  case_reads [0:1023];

  localparam logic [31:0] DESC_EMPTY = 32'hDEAD_BEEF;

  task automatic load_case(input string name, output descriptor_t d);
    registers_t regs;
    string path;
    int tiles;
    path = {"tests/cases/", name, ".desc"};
    for (int i = 0; i < 16; i++)
      case_desc[i] = DESC_EMPTY;
    $readmemh(path, case_desc, 0, 15);
    for (int i = 0; i < 16; i++)
      regs[i] = case_desc[i];
    d = decode(regs);
    if (case_desc[0] == DESC_EMPTY || case_desc[15] != 32'd0) begin
      fail($sformatf("case file %s missing or incomplete", path));
      return;
    end
    tiles = int'(d.tiles);
    for (int i = 0; i < 2048 * tiles; i++)
      case_image[i] = {4{DESC_EMPTY}};
    for (int i = 0; i < 256 * tiles; i++)
      case_rows[i] = 4'hF;
    $readmemh({"tests/cases/", name, ".img"}, case_image, 0, 2048 * tiles - 1);
    $readmemh({"tests/cases/", name, ".rows"}, case_rows, 0, 256 * tiles - 1);
    if (case_rows[256 * tiles - 1] == 4'hF || case_image[2048 * tiles - 1] == {4{DESC_EMPTY}})
      fail($sformatf("image or rows file of case %s missing or short", name));
    compare_case(name, d);
  endtask

  // the bench's own walk must give the reference model's image
  function automatic void compare_case(input string name, input descriptor_t d);
    sector_t list[$];
    pixel_t pixel;
    logic [127:0] image [256][8];
    bit written [256];
    logic [255:0] data;
    int mismatches;
    pixel = start_pixel(d);
    mismatches = 0;
    for (int tile = 0; tile < int'(d.tiles); tile++) begin
      for (int r = 0; r < 256; r++) begin
        written[r] = 0;
        for (int b = 0; b < 8; b++)
          image[r][b] = '0;
      end
      tile_sectors(d, pixel, list);
      foreach (list[i]) begin
        data = sector_image(d, list[i]);
        image[list[i].row][2 * list[i].slot] = data[127:0];
        image[list[i].row][2 * list[i].slot + 1] = data[255:128];
        written[list[i].row] = 1;
      end
      for (int r = 0; r < 256; r++) begin
        if (case_rows[256 * tile + r] != 4'(written[r]))
          mismatches++;
        for (int b = 0; b < 8; b++)
          if (case_image[2048 * tile + 8 * r + b] != image[r][b])
            mismatches++;
      end
    end
    if (mismatches != 0)
      fail($sformatf("case %s: bench walk and reference model differ in %0d words or rows", name, mismatches));
    else
      note($sformatf("case %s: bench walk matches the reference image over %0d tiles", name, d.tiles));
  endfunction

  function automatic int load_reads(input string name);
    int count;
    for (int i = 0; i < 1024; i++)
      case_reads[i] = '1;
    $readmemh({"tests/cases/", name, ".reads"}, case_reads);
    count = 0;
    while (count < 1024 && case_reads[count][7:4] <= 4'd3)
      count++;
    if (count == 0)
      fail($sformatf("read case %s missing or empty", name));
    return count;
  endfunction

  task automatic queue_reads(input string name, input int repeats);
    int count;
    count = load_reads(name);
    repeat (repeats)
      for (int i = 0; i < count; i++)
        u_cluster.read(case_reads[i][71:8], case_reads[i][5:4], int'(case_reads[i][3:0]));
  endtask

  // gather a case in a slot and read it back
  task automatic run_case(input string name, input int slot);
    descriptor_t d;
    load_case(name, d);
    load_descriptor(slot, d);
    go(slot, 1);
    for (int tile = 0; tile < int'(d.tiles); tile++) begin
      auto_release = 0;
      wait_until_done(slot, tile + 1, 100000);
      read_tile(slot);
      if (tile + 1 < int'(d.tiles))
        release_slot(slot);
    end
    auto_release = 1;
    release_slot(slot);
    wait_quiet(name);
  endtask

  task automatic wait_until_done(input int slot, input int count, input int max_cycles);
    longint start;
    start = cycle;
    while (tiles_done[slot] < count && cycle - start < max_cycles)
      @(posedge core_clk);
    if (tiles_done[slot] < count)
      fail($sformatf("slot %0d: tile %0d not done after %0d cycles (%0d requests missing, %0d in fabric, %0d credits)",
                     slot, count, max_cycles, u_fabric.expected_left(), u_fabric.in_fabric(), u_fabric.credits));
  endtask

  // ---------------------------------------------------------------------------
  // power-on

  task automatic power_on(input bit random_start);
    clear_mirror();
    for (int s = 0; s < 2; s++) begin
      slot_running[s] = 0;
      slot_queued[s] = 0;
      slot_release[s] = 0;
      tiles_done[s] = 0;
      release_at[s] = -1;
      release_now[s] = 0;
    end
    stale_requests_at_reset = 0;
    if (random_start) begin
      // run free from the random state before any reset
      core_rst_n = 1'b1;
      ring_rst_n = 1'b1;
      fab_rst_n = 1'b1;
      wait_cycles(30);
      fork
        core_reset(core_reset_cycles, 1);
        ring_reset(RING_RESET_PERIODS);
      join
    end else begin
      core_rst_n = 1'b0;
      ring_rst_n = 1'b0;
      fab_rst_n = 1'b0;
      fork
        begin
          wait_cycles(FABRIC_RESET_CYCLES);
          #0.1;
          fab_rst_n = 1'b1;
          wait_cycles(core_reset_cycles - FABRIC_RESET_CYCLES);
          #0.1;
          core_rst_n = 1'b1;
        end
        begin
          wait_ring_cycles(RING_RESET_PERIODS);
          #0.1;
          ring_rst_n = 1'b1;
        end
      join
    end
    wait_cycles(10);
  endtask

  // ---------------------------------------------------------------------------
  // tests

  // own descriptors
  function automatic descriptor_t workload_tiles(input int first_row, input int tiles);
    descriptor_t d;
    d = tensor(128, 16, 16, 1, 48'h0000_0002_0000);
    d.window_r = 2;
    d.window_s = 2;
    d.swizzle = 2'd3;
    d.first_row = 8'(first_row);
    d.fill = 32'hFFFF_FFFF;
    d.count = 16'd32;
    d.tiles = 16'(tiles);
    return d;
  endfunction

  function automatic real rate(input longint amount, input longint cycles);
    return cycles > 0 ? real'(amount) / real'(cycles) : 0.0;
  endfunction

  // Bytes written per cycle between the first and the last completion inside
  // [from, to], counting the tiles that completed after the first one.
  function automatic real written_rate(input longint from, input longint to, output longint first,
                                       output longint last);
    longint sectors;
    first = -1;
    last = -1;
    sectors = 0;
    foreach (completions[i]) begin
      if (completions[i].at >= from && completions[i].at <= to) begin
        if (first < 0)
          first = completions[i].at;
        else
          sectors += completions[i].sectors;
        last = completions[i].at;
      end
    end
    return 32.0 * rate(sectors, last - first);
  endfunction

  // measurement windows in bench cycles, for the macro-level count
  longint request_window [2];
  longint written_window [2];

  task automatic wait_requests(input longint count, output longint at);
    longint start;
    start = cycle;
    while (u_fabric.requests < count && cycle - start < 50000)
      @(posedge core_clk);
    if (u_fabric.requests < count)
      fail($sformatf("fabric requests stopped at %0d, waiting for %0d", u_fabric.requests, count));
    at = cycle;
  endtask

  task automatic wait_strobes(input longint count, output longint at);
    longint start;
    start = cycle;
    while (u_cluster.strobes < count && cycle - start < 50000)
      @(posedge core_clk);
    if (u_cluster.strobes < count)
      fail($sformatf("read strobes stopped at %0d, waiting for %0d", u_cluster.strobes, count));
    at = cycle;
  endtask

  // ---------------------------------------------------------------------------
  // workload: the three figures, and the activity for power

  task automatic test_workload();
    descriptor_t d;
    descriptor_t slot1;
    descriptor_t slot0;
    longint base;
    longint c1;
    longint c2;
    longint q1;
    longint q2;
    longint s1;
    longint s2;
    int posted;
    int latency;
    real gather_window;
    real gather_tiles;
    real gather_written;
    longint first_done;
    longint last_done;
    real read_rate;
    real start_ns;

    u_fabric.latency_min = 40;
    u_fabric.latency_max = 40;

    // gather within one descriptor, no reads
    load_case("workload", d);
    load_descriptor(0, d);
    start_ns = $realtime;
    base = u_fabric.requests;
    go_posted(0);
    slot1 = workload_tiles(128, 4);
    slot1.base = 48'd0;
    slot1.fill = 32'd0;
    slot1.stride_n = 48'd0;
    posted = post_descriptor(1, slot1);
    wait_requests(base + 128, c1);
    wait_requests(base + 896, c2);
    gather_window = 32.0 * rate(768, c2 - c1);
    request_window[0] = c1;
    request_window[1] = c2;
    take_ok(1, "GO slot 0");
    wait_until_done(0, 1, 20000);

    // conflict-free reads, no gather: every row, then the stream case
    u_cluster.read_rows(0, 256, 2'd3);
    queue_reads("reads_stream", 2);
    base = u_cluster.strobes;
    wait_strobes(base + 64, s1);
    wait_strobes(base + 704, s2);
    read_rate = 128.0 * rate(640, s2 - s1);
    wait_reads(20000);
    latency = u_cluster.max_clean_latency;
    if (u_cluster.clean_requests < 700)
      fail($sformatf("only %0d conflict-free requests timed", u_cluster.clean_requests));

    // both slots, several tiles each from one GO, prompt releases
    take_ok(posted, "slot 1 load");
    slot0 = workload_tiles(0, 8);
    load_descriptor(0, slot0);
    go_posted(0);
    go_posted(1);
    take_ok(2, "GO both slots");
    q1 = u_fabric.requests;
    c1 = cycle;
    wait_until_done(1, 3, 40000);
    q2 = u_fabric.requests;
    c2 = cycle;
    gather_tiles = 32.0 * rate(q2 - q1, c2 - c1);
    gather_written = written_rate(c1, c2, first_done, last_done);
    written_window[0] = first_done;
    written_window[1] = last_done;
    if (last_done - first_done < 2000)
      fail($sformatf("written-bytes window of %0d cycles is too short", last_done - first_done));
    wait_quiet("tiles of both slots");

    // gather into slot 1 rows while the cluster reads slot 0 rows
    u_cluster.stream_first = 0;
    u_cluster.stream_rows = 128;
    u_cluster.stream_mode = 2'd3;
    u_cluster.gap_percent = 50;
    slot1.tiles = 2;
    load_descriptor(1, slot1);
    go(1, 1);
    wait_quiet("mixed traffic");
    u_cluster.stream_rows = 0;
    u_cluster.gap_percent = 0;
    wait_reads(1000);
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    $display("FIGURE workload_start_ns %0.1f", start_ns);

    // whole memory once more
    u_cluster.read_rows(0, 256, 2'd3);
    wait_reads(5000);

    note($sformatf("requests %0.2f B/cycle within one descriptor, %0.2f B/cycle across tiles of both slots",
                   gather_window, gather_tiles));
    note($sformatf("written %0.2f B/cycle across tiles of both slots, cycles %0d to %0d between completions",
                   gather_written, first_done, last_done));
    note($sformatf("reads %0.2f B/cycle, latency %0d cycles over %0d conflict-free requests", read_rate, latency,
                   u_cluster.clean_requests));
    $display("FIGURE gather_bytes_per_cycle %0.2f", gather_written);
    $display("FIGURE gather_request_bytes_per_cycle %0.2f", gather_window < gather_tiles ? gather_window : gather_tiles);
    $display("FIGURE read_bytes_per_cycle %0.2f", read_rate);
    $display("FIGURE read_latency_cycles %0d", latency);
  endtask

  // ---------------------------------------------------------------------------
  // swizzle: every mode written and read back, cross-mode and conflicting reads

  task automatic test_swizzle();
    descriptor_t d;
    logic [63:0] rows;
    for (int mode = 0; mode < 4; mode++) begin
      run_case($sformatf("swizzle_m%0d", mode), mode % 2);
      queue_reads($sformatf("reads_m%0d", mode), 1);
      wait_reads(5000);
    end

    // a tile that ends inside a row, in every mode
    for (int mode = 0; mode < 4; mode++) begin
      d = tensor(96, 9, 7, 1, 48'h0000_3000_0000 + 48'(mode) * 48'h100);
      d.window_r = 3;
      d.swizzle = 2'(mode);
      d.first_row = 8'(8'hC0 + 8 * mode);
      d.fill = 32'h8040_2010;
      d.start_q = 16'(mode);
      d.count = 16'd3;
      load_descriptor(0, d);
      go(0, 1);
      wait_quiet("partial row");
      read_tile(0);
    end

    // random rows in every mode
    for (int mode = 0; mode < 4; mode++) begin
      repeat (64) begin
        rows = {$urandom(), $urandom()};
        u_cluster.read(rows, 2'(mode), 0);
      end
    end
    wait_reads(5000);
  endtask

  // ---------------------------------------------------------------------------
  // conflicts: every degree in every mode and the request behind one

  function automatic logic [63:0] worst_rows(input int degree);
    logic [63:0] rows;
    for (int j = 0; j < 8; j++)
      rows[8*j +: 8] = j < degree ? 8'(j + 8 * (j + 1)) : 8'h80;
    return rows;
  endfunction

  task automatic test_conflicts();
    logic [63:0] rows;
    run_case("workload", 0);
    for (int mode = 0; mode < 4; mode++) begin
      for (int degree = 1; degree <= (1 << mode); degree++) begin
        u_cluster.read(worst_rows(degree), 2'(mode), degree);
        u_cluster.read({8{8'h40}}, 2'(mode), 1);
      end
      // two conflicting requests back to back
      u_cluster.read(worst_rows(1 << mode), 2'(mode), 1 << mode);
      u_cluster.read(worst_rows((1 << mode) > 1 ? (1 << mode) - 1 : 1), 2'(mode), 0);
      u_cluster.read({8{8'h41}}, 2'(mode), 1);
      wait_reads(5000);
    end
    for (int mode = 0; mode < 4; mode++)
      queue_reads($sformatf("reads_m%0d", mode), 1);
    wait_reads(5000);

    // random streams, then with gaps
    for (int gap = 0; gap <= 30; gap += 30) begin
      u_cluster.gap_percent = gap;
      repeat (300) begin
        rows = {$urandom(), $urandom()};
        u_cluster.read(rows, 2'($urandom_range(3, 0)), 0);
      end
      wait_reads(10000);
    end
    u_cluster.gap_percent = 0;
  endtask

  // ---------------------------------------------------------------------------
  // fill: halo, channel tails, dilation, and tiles with no fabric request

  task automatic test_fill();
    descriptor_t d;
    run_case("halo", 0);
    run_case("channel_tail", 1);
    run_case("stride_dilation", 0);
    run_case("pointwise", 1);

    // C = 40 with halo and dilation
    d = tensor(40, 11, 9, 2, 48'h0000_0050_0000);
    d.window_r = 2;
    d.window_s = 3;
    d.step_h = 2;
    d.dilation_w = 3;
    d.halo_h = 2;
    d.halo_w = 2;
    d.swizzle = 2'd2;
    d.first_row = 8'h30;
    d.fill = 32'hA1B2_C3D4;
    d.count = 20;
    load_descriptor(0, d);
    go(0, 1);
    wait_quiet("C = 40");
    read_tile(0);

    // every tap out of bounds: a tile of fill only
    d = tensor(64, 4, 4, 1, 48'h0000_0060_0000);
    d.window_r = 3;
    d.window_s = 3;
    d.halo_h = 15;
    d.halo_w = 15;
    d.swizzle = 2'd1;
    d.first_row = 8'h90;
    d.fill = 32'h0F1E_2D3C;
    d.count = 6;
    load_descriptor(1, d);
    go(1, 1);
    wait_quiet("fill only");
    read_tile(1);

    // C below one sector
    d = tensor(8, 6, 6, 1, 48'h0000_0070_0000);
    d.window_r = 3;
    d.window_s = 3;
    d.halo_h = 1;
    d.halo_w = 1;
    d.swizzle = 2'd3;
    d.first_row = 8'hA0;
    d.fill = 32'h7777_7777;
    d.count = 12;
    load_descriptor(0, d);
    go(0, 1);
    wait_quiet("C = 8");
    read_tile(0);
  endtask

  // ---------------------------------------------------------------------------
  // misaligned and invalid descriptors: error response, no request, no sh_done

  task automatic test_misaligned();
    descriptor_t d;
    registers_t regs;
    longint requests;
    for (int i = 0; i < 256; i++)
      case_desc[i] = DESC_EMPTY;
    $readmemh("tests/cases/refused.desc", case_desc);
    if (case_desc[255] == DESC_EMPTY)
      fail("tests/cases/refused.desc missing or short");
    requests = u_fabric.requests;
    for (int k = 0; k < 16; k++) begin
      for (int i = 0; i < 16; i++)
        regs[i] = case_desc[16 * k + i];
      d = decode(regs);
      if (descriptor_ok(d))
        fail($sformatf("refused case %0d is valid to the bench", k));
      load_descriptor(k % 2, d);
      go(k % 2, 0);
      check_ctrl(k % 2, 32'h0000_0004, 32'hFFFF_0007);
    end
    wait_cycles(200);
    if (u_fabric.requests != requests)
      fail($sformatf("%0d fabric requests after refused GOs", u_fabric.requests - requests));

    // the same descriptor made valid runs
    d = tensor(64, 8, 8, 1, 48'h1000);
    d.count = 4;
    d.first_row = 8'h10;
    load_descriptor(0, d);
    go(0, 1);
    wait_quiet("valid after refused");
    read_tile(0);
    check_ctrl(0, 32'h0000_0000, 32'hFFFF_0005);
  endtask

  // ---------------------------------------------------------------------------
  // fabric: ready stalls, out-of-order returns, a latency of 100

  task automatic test_fabric_stress();
    descriptor_t d;
    longint base;
    longint c1;
    longint c2;
    real measured;
    real bound;

    u_fabric.ready_percent = 30;
    u_fabric.latency_min = 1;
    u_fabric.latency_max = 100;
    u_fabric.out_of_order = 1;
    run_case("workload", 0);
    if (!u_fabric.stall_seen)
      fail("no request met a fab_req_ready stall");

    u_fabric.ready_percent = 60;
    u_fabric.latency_min = 0;
    u_fabric.latency_max = 8;
    run_case("halo", 1);

    // both slots at once with returns in any order
    u_fabric.ready_percent = 80;
    u_fabric.latency_min = 0;
    u_fabric.latency_max = 30;
    load_descriptor(0, workload_tiles(0, 2));
    load_descriptor(1, workload_tiles(128, 2));
    go_posted(0);
    go_posted(1);
    take_ok(2, "GO both slots");
    wait_quiet("both slots out of order");
    u_cluster.read_rows(0, 256, 2'd3);
    wait_reads(5000);

    // latency above the bound: lower rate, no hang
    u_fabric.ready_percent = 100;
    u_fabric.latency_min = 100;
    u_fabric.latency_max = 100;
    u_fabric.out_of_order = 0;
    load_descriptor(0, workload_tiles(0, 1));
    d = workload_tiles(0, 1);
    d.count = 64;
    load_descriptor(0, d);
    base = u_fabric.requests;
    go_posted(0);
    wait_requests(base + 128, c1);
    wait_requests(base + 896, c2);
    take_ok(1, "GO");
    measured = 32.0 * rate(768, c2 - c1);
    bound = 0.9 * 32.0 * 64.0 / 109.0;
    note($sformatf("latency 100: gather %0.2f B/cycle, 64/(L+9) gives %0.2f", measured, 32.0 * 64.0 / 109.0));
    if (measured < bound)
      fail($sformatf("gather at latency 100 is %0.2f B/cycle, below %0.2f", measured, bound));
    wait_quiet("latency 100");
    read_tile(0);
  endtask

  // ---------------------------------------------------------------------------
  // tiles: queued relaunches, releases, NEXT around a completion

  task automatic test_tiles();
    descriptor_t d;
    descriptor_t other;
    longint base;
    longint start;
    longint reference;
    longint packets;
    int gap;
    int worst_gap;
    bit refused;
    int done_before;
    int min_gap;
    int max_gap;

    // three tiles from one GO, each read before its release
    load_case("multitile", d);
    load_descriptor(0, d);
    auto_release = 0;
    go(0, 1);
    worst_gap = 0;
    for (int tile = 0; tile < 3; tile++) begin
      wait_until_done(0, tile + 1, 20000);
      read_tile(0);
      if (tile == 0) begin
        check_ctrl(0, 32'h0002_0000, 32'hFFFF_0003);
        // a busy slot refuses GO and field writes
        go(0, 0);
        reg_write(0, FILL, 32'h1234_5678, 1, refused);
        check_register(0, FILL);
        check_ctrl(0, 32'h0002_0004, 32'hFFFF_0007);
        read_tile(0);
      end
      if (tile < 2) begin
        base = u_fabric.requests;
        release_slot(0);
        start = cycle;
        while (u_fabric.requests == base && cycle - start < 1000)
          @(posedge core_clk);
        gap = int'(cycle - start);
        if (gap > worst_gap)
          worst_gap = gap;
      end
    end
    note($sformatf("release to first request of the next tile: at most %0d cycles", worst_gap));
    if (worst_gap > 100)
      fail($sformatf("%0d cycles from sh_release to the next tile's first request", worst_gap));

    // NEXT on an idle slot with the release flag set starts at once
    release_slot(0);
    wait_cycles(5);
    check_ctrl(0, 32'h0000_0002, 32'hFFFF_0003);
    auto_release = 1;
    next_tile(0);
    wait_quiet("NEXT while idle");
    read_tile(0);

    // NEXT landing before or after the completion gives the same tile. The
    // last return of tile A is held and let go at a swept offset from the
    // last byte of NEXT; the wait from sh_done to tile B shows where NEXT landed.
    auto_release = 1;
    release_delay = 2;
    d = workload_tiles(0, 1);
    d.count = 8;
    load_descriptor(0, d);
    min_gap = 100000;
    max_gap = 0;
    for (int offset = 0; offset <= 160; offset += 10) begin
      done_before = tiles_done[0];
      packets = u_master.packets_sent;
      u_fabric.hold_from = u_fabric.requests + longint'(sectors_per_pixel(d)) * 8 - 1;
      go_posted(0);
      slot_queued[0]++;
      ring_post(packet(8'd0, 8'h01, reg_address(0, CTRL), {30'd0, CMD_NEXT}, 8'h00));
      while (!(u_master.packets_sent == packets + 1 && u_master.busy && u_master.byte_index == 7
               && u_master.wait_count == 0))
        @(posedge core_clk);
      wait_cycles(offset);
      u_fabric.hold_from = -1;
      u_fabric.release_all();
      wait_until_done(0, done_before + 1, 5000);
      reference = cycle;
      base = u_fabric.requests;
      while (u_fabric.requests == base && cycle - reference < 5000)
        @(posedge core_clk);
      gap = int'(cycle - reference);
      if (gap < min_gap)
        min_gap = gap;
      if (gap > max_gap)
        max_gap = gap;
      take_ok(2, "GO and NEXT");
      wait_quiet($sformatf("NEXT offset %0d", offset));
      if (tiles_done[0] != done_before + 2)
        fail($sformatf("NEXT offset %0d: %0d tiles done, expected 2", offset, tiles_done[0] - done_before));
      read_tile(0);
    end
    note($sformatf("NEXT around the completion: sh_done to the next tile's first request from %0d to %0d cycles",
                   min_gap, max_gap));
    if (max_gap - min_gap < 10)
      fail("the NEXT sweep did not reach both sides of the completion");

    // both slots, several tiles, releases early and late
    d = workload_tiles(0, 3);
    d.count = 12;
    other = workload_tiles(128, 3);
    other.count = 20;
    other.start_n = 0;
    other.start_p = 3;
    load_descriptor(0, d);
    load_descriptor(1, other);
    auto_release = 1;
    release_delay = 40;
    go_posted(0);
    go_posted(1);
    take_ok(2, "GO both slots");
    // a release while the tile still runs is kept
    release_slot(1);
    wait_quiet("both slots with releases");
    u_cluster.read_rows(0, 256, 2'd3);
    wait_reads(5000);
    release_delay = 2;

    // sh_done after the last return, one slot, returns in order, no reads
    // Each fabric latency moves the completion by one cycle against the GO.
    d = workload_tiles(0, 1);
    d.count = 4;
    load_descriptor(0, d);
    for (int latency = 20; latency < 28; latency++) begin
      u_fabric.latency_min = latency;
      u_fabric.latency_max = latency;
      done_before = tiles_done[0];
      go(0, 1);
      wait_until_done(0, done_before + 1, 5000);
      note($sformatf("latency %0d: sh_done %0d cycles after the last return", latency, done_after_return[0]));
      if (done_after_return[0] != DONE_AFTER_RETURN)
        fail($sformatf("latency %0d: sh_done %0d cycles after the tile's last return, expected %0d", latency,
                       done_after_return[0], DONE_AFTER_RETURN));
      wait_quiet($sformatf("completion at latency %0d", latency));
    end
    u_fabric.latency_min = 40;
    u_fabric.latency_max = 40;
    read_tile(0);

    // the queued-tile count stops at 65535
    d = workload_tiles(0, 65535);
    d.count = 1;
    load_descriptor(0, d);
    auto_release = 0;
    done_before = tiles_done[0];
    go(0, 1);
    wait_until_done(0, done_before + 1, 5000);
    next_tile(0);
    reg_write(0, CTRL, {30'd0, CMD_NEXT}, 1, refused);
    check_ctrl(0, 32'hFFFF_0000, 32'hFFFF_0003);
    core_reset(core_reset_cycles, 0);
    wait_cycles(10);
    check_ctrl(0, 32'h0, 32'hFFFF_FFFF);
    auto_release = 1;
  endtask

  // ---------------------------------------------------------------------------
  // ring: register map, hop counts, broadcasts, busy slots

  task automatic ring_expect(input logic [63:0] request, input logic [7:0] status, input logic [7:0] status_care,
                             input bit same_data, output logic [63:0] response);
    bit lost;
    ring_transact(request, response, lost);
    if (lost)
      fail($sformatf("packet %016x lost", request));
    else begin
      if ((response[63:56] & status_care) !== (status & status_care))
        fail($sformatf("packet %016x: status %02x, expected %02x under %02x", request, response[63:56], status,
                       status_care));
      if (same_data && response[55:24] !== request[55:24])
        fail($sformatf("packet %016x: data changed to %08x", request, response[55:24]));
    end
  endtask

  function automatic logic [31:0] field_pattern(input int pass, input int slot);
    case (pass)
      0: return 32'hFFFF_FFFF;
      1: return slot == 0 ? 32'h5555_5555 : 32'hAAAA_AAAA;
      2: return slot == 0 ? 32'hAAAA_AAAA : 32'h5555_5555;
      default: return slot == 0 ? 32'hFFFF_FFFF : $urandom();
    endcase
  endfunction

  task automatic test_ring();
    descriptor_t d;
    logic [63:0] response;
    logic [31:0] value;
    bit refused;
    int posted;

    // reset values
    for (int i = 0; i < 16; i++)
      ring_post(packet(8'd0, 8'h00, reg_address(0, i), 32'hFFFF_FFFF, 8'h00));
    for (int i = 0; i < 16; i++) begin
      logic [63:0] request;
      bit lost;
      ring_take(request, response, lost);
      if (lost || check_executed(request, response))
        fail($sformatf("read of index %0d failed", i));
      else if (response[55:24] !== 32'd0)
        fail($sformatf("slot 0 index %0d reads %08x after reset", i, response[55:24]));
    end

    // every field of both slots, unused bits read 0
    // Patterns: all ones in both slots, alternating bits both ways, then all
    // ones in slot 0 and random values in slot 1.
    for (int pass = 0; pass < 4; pass++) begin
      for (int s = 0; s < 2; s++)
        for (int i = 0; i < 15; i++)
          ring_post(packet(8'd0, 8'h01, reg_address(s, i), field_pattern(pass, s), 8'h00));
      take_ok(30, "field writes");
      for (int s = 0; s < 2; s++)
        for (int i = 0; i < 15; i++)
          check_register(s, i);
    end

    // addresses outside the map and unknown commands
    ring_expect(packet(8'd0, 8'h01, 8'h20, 32'h1111_1111, 8'h00), 8'h01, 8'h01, 1, response);
    ring_expect(packet(8'd0, 8'h00, 8'h7F, 32'h0, 8'h00), 8'h01, 8'h01, 0, response);
    ring_expect(packet(8'd0, 8'h01, 8'hFF, 32'h2222_2222, 8'h00), 8'h01, 8'h01, 1, response);
    ring_expect(packet(8'd0, 8'h02, reg_address(0, FILL), 32'h3333_3333, 8'h00), 8'h01, 8'h01, 1, response);
    ring_expect(packet(8'd0, 8'h81, reg_address(0, FILL), 32'h4444_4444, 8'h00), 8'h01, 8'h01, 1, response);

    // packets for other nodes pass unchanged apart from the hop count
    ring_expect(packet(8'd1, 8'h01, reg_address(0, FILL), 32'h5555_5555, 8'h00), 8'h00, 8'hFF, 1, response);
    ring_expect(packet(8'd253, 8'h01, reg_address(0, FILL), 32'h6666_6666, 8'h01), 8'h01, 8'hFF, 1, response);
    ring_expect(packet(8'd254, 8'h01, reg_address(0, FILL), 32'h7777_7777, 8'h02), 8'h02, 8'hFF, 1, response);
    ring_expect(packet(8'd254, 8'h00, reg_address(0, FILL), 32'h8888_8888, 8'h00), 8'h00, 8'hFF, 1, response);
    ring_expect(packet(8'd7, 8'h00, reg_address(1, FILL), 32'h9999_9999, 8'h00), 8'h00, 8'hFF, 1, response);
    check_register(0, FILL);

    // incoming status bits stay
    ring_expect(packet(8'd0, 8'h00, reg_address(1, BASE_LO), 32'h0, 8'h01), 8'h03, 8'h03, 0, response);
    if (response[55:24] !== mirror[1][BASE_LO])
      fail("read with incoming status returned the wrong value");

    // broadcast write to an idle slot
    ring_expect(packet(8'd255, 8'h01, reg_address(1, FILL), 32'hCAFE_F00D, 8'h00), 8'h02, 8'h03, 1, response);
    mirror[1][FILL] = 32'hCAFE_F00D;
    check_register(1, FILL);

    // broadcast read is refused and not executed
    ring_expect(packet(8'd255, 8'h00, reg_address(1, FILL), 32'h1357_9BDF, 8'h00), 8'h01, 8'h03, 1, response);

    // a busy slot refuses field writes, broadcast or not, and answers reads
    d = workload_tiles(0, 1);
    load_descriptor(0, d);
    u_fabric.hold_new = 1;
    go(0, 1);
    check_ctrl(0, 32'h0000_0001, 32'h0000_0007);
    ring_expect(packet(8'd255, 8'h01, reg_address(0, FILL), 32'hDEAD_0001, 8'h00), 8'h01, 8'h01, 1, response);
    reg_write(0, BASE_LO, 32'h0000_4000, 1, refused);
    reg_write(0, MODE, 32'h0001_0000, 1, refused);
    reg_write(0, START_N_COUNT, 32'h0001_0000, 1, refused);
    check_register(0, FILL);
    check_register(0, BASE_LO);
    check_register(0, MODE);
    // the other slot still takes writes
    reg_write(1, FILL, 32'h0BAD_F00D, 0, refused);
    check_register(1, FILL);
    u_fabric.hold_new = 0;
    u_fabric.release_all();
    wait_quiet("busy slot");
    read_tile(0);
  endtask

  // ---------------------------------------------------------------------------
  // core reset alone

  // Core reset around one register write; the answer is an error or a write
  // that the reset may have cleared, and the next access is clean.
  int outcome_refused;
  int outcome_kept;
  int outcome_cleared;
  string outcome_trace;

  task automatic core_reset_around_write(input int offset);
    logic [63:0] request;
    logic [63:0] response;
    logic [31:0] value;
    logic [31:0] written;
    bit lost;
    bit refused;
    longint packets;
    written = $urandom() | 32'h1;
    packets = u_master.packets_sent;
    ring_post(packet(8'd0, 8'h01, reg_address(1, FILL), written, 8'h00));
    while (!(u_master.busy && u_master.byte_index == 7 && u_master.wait_count == 0))
      @(posedge core_clk);
    wait_cycles(offset);
    core_reset(core_reset_cycles, 0);
    ring_take(request, response, lost);
    if (lost) begin
      fail($sformatf("offset %0d: write lost across a core reset", offset));
      return;
    end
    refused = check_executed(request, response);
    reg_read(1, FILL, value, lost);
    if (refused && value !== 32'd0)
      fail($sformatf("offset %0d: refused write left %08x", offset, value));
    if (!refused && value !== 32'd0 && value !== written)
      fail($sformatf("offset %0d: FILL reads %08x after a write of %08x", offset, value, written));
    if (refused) begin
      outcome_refused++;
      outcome_trace = {outcome_trace, "r"};
    end else if (value == written) begin
      outcome_kept++;
      outcome_trace = {outcome_trace, "w"};
    end else begin
      outcome_cleared++;
      outcome_trace = {outcome_trace, "c"};
    end
    mirror[1][FILL] = value;
  endtask

  task automatic test_core_reset();
    descriptor_t d;
    longint start;
    longint base;
    int errors_before;

    // core reset in each cycle of a register access crossing into the core
    outcome_refused = 0;
    outcome_kept = 0;
    outcome_cleared = 0;
    outcome_trace = "";
    for (int offset = 0; offset < 76; offset++)
      core_reset_around_write(offset);
    note($sformatf("write across a core reset: %0d refused, %0d kept, %0d done and then cleared (%s)",
                   outcome_refused, outcome_kept, outcome_cleared, outcome_trace));
    if (outcome_refused == 0 || outcome_kept == 0)
      fail("the sweep did not reach both a refused write and a write after the reset");
    check_register(1, FILL);

    // mid-traffic with the fabric holding returns: stale returns are dropped
    d = workload_tiles(0, 1);
    load_descriptor(0, d);
    u_fabric.latency_min = 20;
    u_fabric.latency_max = 60;
    u_fabric.out_of_order = 1;
    u_cluster.stream_first = 128;
    u_cluster.stream_rows = 128;
    u_cluster.stream_mode = 2'd3;
    u_cluster.gap_percent = 40;
    go(0, 1);
    wait_cycles(200);
    u_fabric.hold_all();
    u_fabric.hold_new = 1;
    wait_cycles(50);
    note($sformatf("core reset with %0d tags held in the fabric", u_fabric.in_fabric()));
    fork
      core_reset(core_reset_cycles, 0);
      begin
        // stale returns start in the first cycle after the reset ends
        @(posedge core_rst_n);
        u_fabric.hold_new = 0;
        u_fabric.release_all();
      end
    join
    load_descriptor(0, d);
    go(0, 1);
    wait_quiet("after a core reset in traffic");
    u_cluster.stream_rows = 0;
    u_cluster.gap_percent = 0;
    read_tile(0);

    // reads hold every bank while about 60 sectors sit in staging
    u_fabric.latency_min = 4;
    u_fabric.latency_max = 12;
    u_cluster.stream_first = 128;
    u_cluster.stream_rows = 128;
    u_cluster.gap_percent = 0;
    wait_cycles(20);
    d = workload_tiles(0, 1);
    load_descriptor(0, d);
    go(0, 1);
    start = cycle;
    while (u_fabric.returns < u_fabric.requests - 2 || u_fabric.credits > 6)
      if (cycle - start > 20000)
        break;
      else
        @(posedge core_clk);
    note($sformatf("core reset with %0d credits at the fabric and %0d tags in it", u_fabric.credits,
                   u_fabric.in_fabric()));
    core_reset(core_reset_cycles, 0);
    wait_cycles(200);
    start = cycle;
    while (!u_fabric.idle() && cycle - start < 2000)
      @(posedge core_clk);
    if (!u_fabric.idle())
      fail($sformatf("after a core reset with staged sectors: %0d credits, %0d tags in the fabric",
                     u_fabric.credits, u_fabric.in_fabric()));
    u_cluster.stream_rows = 0;
    wait_reads(1000);
    load_descriptor(0, d);
    go(0, 1);
    wait_quiet("gather after staged sectors were credited");
    read_tile(0);

    // Every tag that was in neither the fabric nor the skid at the resets is free again, so a
    // deep fabric takes all 64 tags.
    u_fabric.ready_percent = 100;
    u_fabric.latency_min = 100;
    u_fabric.latency_max = 100;
    u_fabric.out_of_order = 0;
    d = workload_tiles(0, 1);
    d.count = 64;
    load_descriptor(0, d);
    u_fabric.tags_seen = '0;
    base = u_fabric.requests;
    go(0, 1);
    wait_requests(base + 256, start);
    if (u_fabric.tags_seen !== {64{1'b1}})
      fail($sformatf("after the core resets only %0d of 64 tags reach the fabric (%016x)",
                     $countones(u_fabric.tags_seen), u_fabric.tags_seen));
    wait_quiet("all tags after the core resets");
    read_tile(0);

    // first access after the reset
    check_register(0, SIZE_CW);
  endtask

  // ---------------------------------------------------------------------------
  // ring reset alone

  // Ring reset some cycles into a write; the read queued in the reset goes
  // out in the first cycles after it and must find the old or the new value.
  task automatic ring_reset_around_write(input int offset, input int first_toggle, input bit from_end);
    logic [63:0] request;
    logic [63:0] response;
    logic [31:0] written;
    bit lost;
    written = $urandom() | 32'h1;
    ring_post(packet(8'd0, 8'h01, reg_address(1, FILL), written, 8'h00));
    if (from_end)
      while (!(u_master.busy && u_master.byte_index == 7 && u_master.wait_count == 0))
        @(posedge ring_clk);
    wait_ring_cycles(offset);
    u_master.first_toggle_after_reset = first_toggle;
    fork
      ring_reset(RING_RESET_PERIODS);
      begin
        wait_ring_cycles(4);
        ring_post(packet(8'd0, 8'h00, reg_address(1, FILL), 32'h0, 8'h00));
      end
    join
    ring_take(request, response, lost);
    u_master.first_toggle_after_reset = -1;
    if (lost) begin
      fail($sformatf("offset %0d: read after a ring reset lost", offset));
      return;
    end
    if (check_executed(request, response))
      fail($sformatf("offset %0d: read after a ring reset refused", offset));
    if (response[55:24] !== mirror[1][FILL] && response[55:24] !== written)
      fail($sformatf("offset %0d: FILL reads %08x, expected %08x or %08x", offset, response[55:24],
                     mirror[1][FILL], written));
    if (response[55:24] === written)
      outcome_kept++;
    else
      outcome_cleared++;
    mirror[1][FILL] = response[55:24];
  endtask

  // The first req of a packet queued in a ring reset toggles in the ring cycle
  // in which the reset rises. A header other than 0 shows a first byte taken
  // before it was offered, in what the node does with the packet.
  task automatic ring_reset_toggle_at_release(input logic [63:0] request, input logic [7:0] status,
                                              input logic [7:0] status_care);
    logic [63:0] sent;
    logic [63:0] response;
    bit lost;
    u_master.toggle_at_release = 1;
    fork
      ring_reset(RING_RESET_PERIODS);
      begin
        wait_ring_cycles(4);
        ring_post(request);
      end
    join
    ring_take(sent, response, lost);
    u_master.toggle_at_release = 0;
    if (lost)
      fail($sformatf("packet %016x with req toggled at the ring reset release lost", request));
    else if ((response[63:56] & status_care) !== (status & status_care))
      fail($sformatf("packet %016x toggled at the ring reset release: status %02x, expected %02x under %02x",
                     request, response[63:56], status, status_care));
  endtask

  task automatic test_ring_reset();
    descriptor_t d;
    // across the whole packet, then each cycle around the crossing
    outcome_kept = 0;
    outcome_cleared = 0;
    for (int offset = 0; offset < 190; offset += 9)
      ring_reset_around_write(offset, offset % 4, 0);
    for (int offset = 0; offset < 14; offset++)
      ring_reset_around_write(offset, 0, 1);
    note($sformatf("write across a ring reset: %0d written, %0d lost", outcome_kept, outcome_cleared));
    if (outcome_kept == 0 || outcome_cleared == 0)
      fail("the sweep did not reach both a lost and a completed write");

    // req toggled in the ring cycle of the release
    ring_reset_toggle_at_release(packet(8'd255, 8'h01, reg_address(1, FILL), 32'h5A5A_C3C3, 8'h00), 8'h02, 8'h03);
    mirror[1][FILL] = 32'h5A5A_C3C3;
    check_register(1, FILL);
    ring_reset_toggle_at_release(packet(8'd3, 8'h01, reg_address(1, FILL), 32'h0BAD_0BAD, 8'h00), 8'h00, 8'hFF);
    check_register(1, FILL);
    ring_reset_toggle_at_release(packet(8'd0, 8'h01, reg_address(1, FILL), 32'h3C3C_A5A5, 8'h00), 8'h02, 8'h03);
    mirror[1][FILL] = 32'h3C3C_A5A5;
    check_register(1, FILL);

    // gather and reads go on through a ring reset
    d = workload_tiles(0, 3);
    load_descriptor(0, d);
    u_cluster.stream_first = 128;
    u_cluster.stream_rows = 128;
    u_cluster.stream_mode = 2'd3;
    u_cluster.gap_percent = 50;
    go(0, 1);
    ring_reset(RING_RESET_PERIODS);
    wait_quiet("ring reset in traffic");
    u_cluster.stream_rows = 0;
    u_cluster.gap_percent = 0;
    read_tile(0);
    check_register(0, MODE);
  endtask

  // ---------------------------------------------------------------------------
  // random descriptors in both slots against the bench's own walk

  function automatic int output_extent(input int size, input int window, input int step, input int dilation,
                                       input int halo);
    int span;
    span = size + 2 * halo - dilation * (window - 1) - 1;
    return span < 0 ? 0 : span / step + 1;
  endfunction

  // a valid descriptor whose tiles stay inside 128 rows from first_row
  function automatic descriptor_t random_descriptor(input int first_row);
    descriptor_t d;
    int rows;
    int per_pixel;
    int columns;
    int lines;
    do begin
      d = tensor($urandom_range(200, 1), $urandom_range(20, 1), $urandom_range(12, 1), $urandom_range(3, 1),
                 {$urandom(), $urandom()} & ~48'h1F);
      d.stride_w += 48'(32 * $urandom_range(2, 0));
      d.stride_h += 48'(32 * $urandom_range(3, 0));
      d.stride_n = {$urandom(), $urandom()} & ~48'h1F;
      d.window_r = 4'($urandom_range(4, 1));
      d.window_s = 4'($urandom_range(4, 1));
      d.step_h = 4'($urandom_range(3, 1));
      d.step_w = 4'($urandom_range(3, 1));
      d.dilation_h = 4'($urandom_range(3, 1));
      d.dilation_w = 4'($urandom_range(3, 1));
      d.halo_h = 4'($urandom_range(3, 0));
      d.halo_w = 4'($urandom_range(3, 0));
      columns = output_extent(int'(d.width), int'(d.window_s), int'(d.step_w), int'(d.dilation_w), int'(d.halo_w));
      lines = output_extent(int'(d.height), int'(d.window_r), int'(d.step_h), int'(d.dilation_h), int'(d.halo_h));
      per_pixel = sectors_per_pixel(d);
    end while (columns == 0 || lines == 0 || per_pixel > 256);
    d.swizzle = 2'($urandom_range(3, 0));
    d.fill = $urandom();
    d.start_q = 16'($urandom_range(columns - 1, 0));
    d.start_p = 16'($urandom_range(lines - 1, 0));
    d.start_n = 16'($urandom_range(int'(d.images) - 1, 0));
    d.tiles = 16'($urandom_range(3, 1));
    d.count = 16'($urandom_range(512 / per_pixel, 1));
    rows = (int'(d.count) * per_pixel + 3) / 4;
    d.first_row = 8'(first_row + $urandom_range(128 - rows, 0));
    return d;
  endfunction

  task automatic test_random();
    descriptor_t d [2];
    int target [2];
    longint start;
    auto_release = 0;
    for (int round = 0; round < 6; round++) begin
      u_fabric.latency_min = $urandom_range(20, 0);
      u_fabric.latency_max = u_fabric.latency_min + $urandom_range(60, 0);
      u_fabric.ready_percent = $urandom_range(100, 40);
      u_fabric.out_of_order = 1'($urandom_range(1, 0));

      // reads over every row while the tiles gather, with gaps for the writes
      u_cluster.gap_percent = $urandom_range(60, 20);
      u_cluster.stream_first = 0;
      u_cluster.stream_rows = 256;
      u_cluster.stream_mode = 2'($urandom_range(3, 0));
      for (int s = 0; s < 2; s++) begin
        d[s] = random_descriptor(128 * s);
        load_descriptor(s, d[s]);
        target[s] = tiles_done[s] + int'(d[s].tiles);
      end
      note($sformatf("round %0d: %0d and %0d tiles of %0d and %0d sectors", round, d[0].tiles, d[1].tiles,
                     int'(d[0].count) * sectors_per_pixel(d[0]), int'(d[1].count) * sectors_per_pixel(d[1])));
      go_posted(0);
      go_posted(1);
      take_ok(2, "GO both slots");

      // each tile is read before its release
      start = cycle;
      while ((tiles_done[0] < target[0] || tiles_done[1] < target[1]) && cycle - start < 100000) begin
        for (int s = 0; s < 2; s++) begin
          if (!slot_running[s] && slot_queued[s] > 0 && !slot_release[s]) begin
            u_cluster.stream_rows = 0;
            read_tile(s);
            release_slot(s);
            u_cluster.stream_rows = 256;
          end
        end
        @(posedge core_clk);
      end
      u_cluster.stream_rows = 0;
      wait_quiet($sformatf("random round %0d", round));
      for (int s = 0; s < 2; s++) begin
        read_tile(s);
        release_slot(s);
      end
      u_cluster.gap_percent = 0;
      for (int mode = 0; mode < 4; mode++)
        repeat (16)
          u_cluster.read({$urandom(), $urandom()}, 2'(mode), 0);
      wait_reads(5000);
    end
    auto_release = 1;
  endtask

  // ---------------------------------------------------------------------------
  // resets together: random start, overlapping core and ring resets

  // Core and ring reset overlap while the fabric holds returns; the next tile
  // must not take a stale tag or data, and every credit comes back.
  task automatic overlapping_resets(input bit core_first, input int skew);
    descriptor_t d;
    longint base;
    d = workload_tiles(0, 1);
    d.base = 48'h0000_0002_0000;
    load_descriptor(0, d);
    u_fabric.latency_min = 10;
    u_fabric.latency_max = 30;
    u_fabric.out_of_order = 1;
    base = u_fabric.requests;
    u_fabric.hold_new = 1;
    go_posted(0);
    wait_requests(base + 40, base);
    u_fabric.hold_new = 0;
    take_ok(1, "GO before the resets");
    wait_cycles(100);
    fork
      if (core_first) begin
        core_reset(core_reset_cycles, 0);
      end else begin
        wait_cycles(skew);
        core_reset(core_reset_cycles, 0);
      end
      if (core_first) begin
        wait_cycles(skew);
        ring_reset(RING_RESET_PERIODS);
      end else begin
        ring_reset(RING_RESET_PERIODS);
      end
    join
    note($sformatf("resets overlapped with %0d tags held in the fabric", u_fabric.in_fabric()));

    // new tile from another base, stale returns let go in the middle of it
    d.base = 48'h0000_0700_0000;
    load_descriptor(0, d);
    base = u_fabric.requests;
    go_posted(0);
    wait_requests(base + 20, base);
    u_fabric.release_all();
    take_ok(1, "GO after the resets");
    wait_quiet("after overlapping resets");
    read_tile(0);
  endtask

  task automatic test_resets();
    descriptor_t d;
    // after the reset from a random state
    check_ctrl(0, 32'h0, 32'hFFFF_FFFF);
    check_ctrl(1, 32'h0, 32'hFFFF_FFFF);
    check_register(0, BASE_LO);
    wait_quiet("after power-on");

    overlapping_resets(1, 20);
    overlapping_resets(0, 60);
    overlapping_resets(1, 0);

    // power-on reset again in traffic, with the fabric reset
    d = workload_tiles(128, 2);
    load_descriptor(1, d);
    u_cluster.stream_first = 0;
    u_cluster.stream_rows = 128;
    u_cluster.stream_mode = 2'd3;
    go(1, 1);
    wait_cycles(300);
    fork
      core_reset(core_reset_cycles, 1);
      ring_reset(RING_RESET_PERIODS);
    join
    u_cluster.stream_rows = 0;
    wait_reads(1000);
    d.tiles = 1;
    load_descriptor(1, d);
    go(1, 1);
    wait_quiet("after power-on reset in traffic");
    read_tile(1);
  endtask

  initial begin
    int seed;
    sh_release = 2'b00;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    note("start");
    power_on(test == "resets");
    case (test)
      "workload":      test_workload();
      "swizzle":       test_swizzle();
      "conflicts":     test_conflicts();
      "fill":          test_fill();
      "misaligned":    test_misaligned();
      "fabric_stress": test_fabric_stress();
      "tiles":         test_tiles();
      "ring":          test_ring();
      "core_reset":    test_core_reset();
      "ring_reset":    test_ring_reset();
      "resets":        test_resets();
      "random":        test_random();
      default:         fail($sformatf("unknown test %s", test));
    endcase
    finish_run(1);
  end

endmodule
