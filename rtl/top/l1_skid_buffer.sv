// Two-entry buffer whose input ready and output valid both leave flops.
module l1_skid_buffer #(
  parameter int Width = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             accept_enable,   // ready is held low while this is low

  input  logic             in_valid,        // may come straight from a port
  input  logic [Width-1:0] in_data,
  output logic             in_ready,

  output logic             out_valid,
  output logic [Width-1:0] out_data,
  input  logic             out_ready        // from internal logic only
);

  logic [Width-1:0] head_q;
  logic [Width-1:0] tail_q;
  logic             head_valid_q;
  logic             tail_valid_q;
  logic             ready_q;

  logic push;
  logic pop;
  logic head_valid_next;
  logic tail_valid_next;

  assign push = in_valid & ready_q;
  assign pop = head_valid_q & out_ready;

  // OCCUPANCY
  assign head_valid_next = (head_valid_q & ~pop) | tail_valid_q | push;
  assign tail_valid_next = (tail_valid_q & ~pop) | (push & head_valid_q & ~pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      tail_valid_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      head_valid_q <= head_valid_next;
      tail_valid_q <= tail_valid_next;
      ready_q <= accept_enable & ~tail_valid_next;
    end
  end

  // ENTRIES
  // Each entry loads through its own clock gate, so the data flops need no hold
  // mux. An entry that could take the input loads it whether in_valid is high or
  // not, and only the occupancy flops wait for in_valid, so that a valid from a
  // port reaches no clock-gate enable.
  logic head_load;
  logic tail_load;
  logic head_clk;
  logic tail_clk;

  assign head_load = ~head_valid_q | pop;
  assign tail_load = head_valid_q & ~tail_valid_q;

  l1_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  l1_clock_gate u_tail_gate (
    .clk       (clk),
    .enable    (tail_load),
    .scan_en   (scan_en),
    .gated_clk (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    head_q <= tail_valid_q ? tail_q : in_data;
  end

  always_ff @(posedge tail_clk) begin
    tail_q <= in_data;
  end

  assign in_ready = ready_q;
  assign out_valid = head_valid_q;
  assign out_data = head_q;

endmodule
