// Write scheduler. It pops a tag from the arrival queue and reads its staging entry and pending
// entry together; on the next cycle it merges the fill bytes, swizzles the sector onto its bank
// pair and loads the write stage, which holds until the bank array accepts it. When the write
// stage is full, no new read is issued and the macro outputs hold the sector.
module tge_write_sched (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         arrival_valid,
  input  logic [5:0]   arrival_tag,
  output logic         arrival_pop,
  output logic         stg_ren,
  output logic [5:0]   stg_raddr,
  input  logic [255:0] stg_rdata,
  output logic         pend_ren,
  output logic [5:0]   pend_raddr,
  input  logic [45:0]  pend_rdata,
  input  logic [31:0]  fill_pattern0,
  input  logic [31:0]  fill_pattern1,
  output logic         wr_valid,
  output logic [1:0]   wr_pair,
  output logic [7:0]   wr_row,
  output logic [255:0] wr_data,
  input  logic         wr_accept,
  output logic         release_valid,
  output logic [5:0]   release_tag,
  output logic         done_valid,
  output logic [5:0]   done_tag,
  output logic         done_slot
);

  import tge_pkg::*;

  logic         read_valid;
  logic [5:0]   read_tag;
  logic         read_advance;
  logic         read_hold;
  logic         read_valid_next;
  logic         write_valid_next;
  logic         both_full;
  logic [7:0]   pend_row;
  logic [1:0]   pend_sector;
  logic [31:0]  pend_mask;
  logic         pend_slot;
  logic [1:0]   pend_swizzle;
  logic [31:0]  fill_pattern;
  logic [255:0] merged;
  logic [2:0]   flip_mask;
  logic [2:0]   bank_flip;
  logic [5:0]   write_tag;
  logic         write_slot;

  // read issue
  // While the write stage is full the macros' read clocks stay gated, so their outputs hold the
  // sector and the read address is always the queue's head register. both_full repeats
  // read_valid & wr_valid in a register of its own, so that the bank array's late wr_accept
  // meets one gate on its way to the read enables. A pop in the first cycle of a core reset only
  // reads the macros, since the queue and the stage flags are cleared in that cycle.
  assign read_advance = read_valid & (~wr_valid | wr_accept);
  assign read_hold = read_valid & ~read_advance;
  assign arrival_pop = arrival_valid & (~both_full | wr_accept);

  assign stg_ren = arrival_pop;
  assign stg_raddr = arrival_tag;
  assign pend_ren = arrival_pop;
  assign pend_raddr = arrival_tag;

  assign read_valid_next = read_hold | arrival_pop;
  assign write_valid_next = read_advance | (wr_valid & ~wr_accept);

  // stage flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      wr_valid <= 1'b0;
      both_full <= 1'b0;
    end else begin
      read_valid <= read_valid_next;
      wr_valid <= write_valid_next;
      both_full <= read_valid_next & write_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!read_hold)
      read_tag <= arrival_tag;
  end

  // fill merge
  assign pend_row = pend_rdata[PEND_ROW_LSB +: 8];
  assign pend_sector = pend_rdata[PEND_SECTOR_LSB +: 2];
  assign pend_mask = pend_rdata[PEND_MASK_LSB +: 32];
  assign pend_slot = pend_rdata[PEND_SLOT_BIT];
  assign pend_swizzle = pend_rdata[PEND_SWIZZLE_LSB +: 2];
  assign fill_pattern = pend_slot ? fill_pattern1 : fill_pattern0;

  always_comb begin
    for (int b = 0; b < 32; b++)
      merged[8*b +: 8] = pend_mask[b] ? fill_pattern[8*(b % 4) +: 8] : stg_rdata[8*b +: 8];
  end

  // bank swizzle
  always_comb begin
    case (pend_swizzle)
      2'd0: flip_mask = 3'b000;
      2'd1: flip_mask = 3'b001;
      2'd2: flip_mask = 3'b011;
      default: flip_mask = 3'b111;
    endcase
  end

  assign bank_flip = pend_row[2:0] & flip_mask;

  // Logical banks 2q and 2q+1 land on physical pair q ^ flip[2:1], and flip[0] swaps the halves.
  always_ff @(posedge clk) begin
    if (read_advance) begin
      wr_pair <= pend_sector ^ bank_flip[2:1];
      wr_row <= pend_row;
      wr_data <= bank_flip[0] ? {merged[127:0], merged[255:128]} : merged;
      write_tag <= read_tag;
      write_slot <= pend_slot;
    end
  end

  // completion and staging release
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      done_valid <= wr_valid & wr_accept;
      release_valid <= read_advance;
    end
  end

  always_ff @(posedge clk) begin
    done_tag <= write_tag;
    done_slot <= write_slot;
    release_tag <= read_tag;
  end

endmodule
