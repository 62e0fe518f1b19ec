// Arrival queue of tags ready for the write scheduler, two pushes a cycle. The head is held in
// its own register, so out_tag comes straight from a flop; on a pop the register takes the entry
// behind the head, which is read from the array one cycle ahead, or the tag pushed in that cycle.
// A fill tag goes in ahead of a return in the same cycle. The return's entry is written whether
// or not the return is kept, and only the count and write pointer wait for return_valid.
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
  logic [5:0] write_pointer;
  logic [5:0] return_pointer;
  logic [5:0] next_pointer;
  logic [6:0] count;
  logic [5:0] head_tag;
  logic [5:0] first_tag;
  logic [5:0] behind_tag;
  logic [6:0] count_base;
  logic       pop;

  assign first_tag = fill_valid ? fill_tag : return_tag;
  assign return_pointer = write_pointer + 6'(fill_valid);
  assign pop = out_pop & out_valid;

  // entries, no reset
  // A dropped return lands in the first free entry and is overwritten by the next push.
  always_ff @(posedge clk) begin
    for (int index = 0; index < 64; index++) begin
      if (fill_valid && write_pointer == 6'(index))
        entry[index] <= fill_tag;
      else if (return_write && return_pointer == 6'(index))
        entry[index] <= return_tag;
    end
  end

  // pointers and count
  assign count_base = count + 7'(fill_valid) - 7'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      next_pointer <= 6'd1;
      count <= '0;
    end else begin
      write_pointer <= return_valid ? return_pointer + 6'd1 : return_pointer;
      if (pop)
        next_pointer <= next_pointer + 6'd1;
      count <= return_valid ? count_base + 7'd1 : count_base;
    end
  end

  // head register
  assign behind_tag = entry[next_pointer];

  always_ff @(posedge clk) begin
    if (pop)
      head_tag <= count > 7'd1 ? behind_tag : first_tag;
    else if (count == 7'd0)
      head_tag <= first_tag;
  end

  assign out_valid = count != 7'd0;
  assign out_tag = head_tag;

endmodule
