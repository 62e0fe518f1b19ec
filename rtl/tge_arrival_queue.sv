// Arrival queue of tags ready for the write scheduler, two pushes a cycle. The head is held in
// its own register, so out_tag comes straight from a flop; on a pop the register takes the entry
// behind the head, which is read from the array one cycle ahead, or the tag pushed in that cycle.
// A fill tag goes in ahead of a return in the same cycle. A return's entry is written before the
// tracker knows whether it is kept, and return_valid, which says so late in that cycle, is
// registered and moves the tail one cycle later; the head register has already taken the tag of a
// return into an empty queue, so a kept return is still visible in the next cycle.
module tge_arrival_queue (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       return_write,
  input  logic       return_valid,
  input  logic [5:0] return_tag,
  input  logic       fill_valid,
  input  logic [5:0] fill_tag,
  output logic       out_valid,
  output logic [5:0] out_tag,
  input  logic       out_pop
);

  logic [5:0] entry [64];
  logic [6:0] write_pointer;
  logic       return_kept;
  logic [6:0] tail_pointer;
  logic [6:0] return_pointer;
  logic [6:0] head_pointer;
  logic [6:0] next_pointer;
  logic [5:0] head_tag;
  logic [5:0] first_tag;
  logic [5:0] behind_tag;
  logic       empty;
  logic       single;
  logic       pop;

  // The pointers carry one bit above the entry index, so a full queue is not empty. The return
  // written in the last cycle sits at write_pointer and counts once it is known to be kept.
  assign tail_pointer = write_pointer + 7'(return_kept);
  assign return_pointer = tail_pointer + 7'(fill_valid);
  assign first_tag = fill_valid ? fill_tag : return_tag;

  assign empty = tail_pointer == head_pointer;
  assign single = tail_pointer == next_pointer;
  assign pop = out_pop & ~empty;

  // entries, no reset
  // A dropped return's entry lies beyond the tail and is written over by the next push.
  always_ff @(posedge clk) begin
    for (int index = 0; index < 64; index++) begin
      if (fill_valid && tail_pointer[5:0] == 6'(index))
        entry[index] <= fill_tag;
      else if (return_write && return_pointer[5:0] == 6'(index))
        entry[index] <= return_tag;
    end
  end

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      return_kept <= 1'b0;
      head_pointer <= '0;
      next_pointer <= 7'd1;
    end else begin
      write_pointer <= return_pointer;
      return_kept <= return_valid;
      if (pop) begin
        head_pointer <= next_pointer;
        next_pointer <= next_pointer + 7'd1;
      end
    end
  end

  // head register
  assign behind_tag = entry[next_pointer[5:0]];

  always_ff @(posedge clk) begin
    if (pop)
      head_tag <= single ? first_tag : behind_tag;
    else if (empty)
      head_tag <= first_tag;
  end

  assign out_valid = ~empty;
  assign out_tag = head_tag;

endmodule
