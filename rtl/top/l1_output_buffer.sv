// Two-entry output buffer whose slots are written and read by pointer.
module l1_output_buffer #(
  parameter int Width = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,        // from internal logic only
  input  logic [Width-1:0] in_data,
  output logic             in_ready,

  output logic             out_valid,
  output logic [Width-1:0] out_data,
  input  logic             out_ready
);

  logic head_valid_q;                       // one entry or more
  logic tail_valid_q;                       // both entries
  logic ready_q;
  logic write_pointer_q;
  logic read_pointer_q;

  logic push;
  logic pop;
  logic head_valid_next;
  logic tail_valid_next;

  assign push = in_valid & ready_q;
  assign pop = head_valid_q & out_ready;

  // OCCUPANCY AND POINTERS
  assign head_valid_next = (head_valid_q & ~pop) | tail_valid_q | push;
  assign tail_valid_next = (tail_valid_q & ~pop) | (push & head_valid_q & ~pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      tail_valid_q <= 1'b0;
      ready_q <= 1'b0;
      write_pointer_q <= 1'b0;
      read_pointer_q <= 1'b0;
    end else begin
      head_valid_q <= head_valid_next;
      tail_valid_q <= tail_valid_next;
      ready_q <= ~tail_valid_next;
      write_pointer_q <= write_pointer_q ^ push;
      read_pointer_q <= read_pointer_q ^ pop;
    end
  end

  // SLOTS
  // The slot at the write pointer is free while ready_q is high, so a push
  // alone opens its clock gate. out_ready arrives late from a port and moves
  // only the read pointer and the occupancy flops, because a clock gate's
  // enable needs more setup than a flop.
  logic [1:0][Width-1:0] slot_data;

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic             load;
    logic             slot_clk;
    logic [Width-1:0] data_q;

    assign load = push & (write_pointer_q == 1'(slot));

    l1_clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data_q <= in_data;
    end

    assign slot_data[slot] = data_q;
  end

  // HEAD READ
  assign out_data = read_pointer_q ? slot_data[1] : slot_data[0];
  assign out_valid = head_valid_q;
  assign in_ready = ready_q;

endmodule
