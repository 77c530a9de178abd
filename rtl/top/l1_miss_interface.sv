// Miss slots of the four banks, their round-robin arbiter and the miss output buffer.
module l1_miss_interface (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [3:0]       bank_miss_valid,
  input  logic [3:0][30:0] bank_miss_line,     // {tag, set}
  input  logic [3:0][1:0]  bank_miss_mshr,
  output logic [3:0]       bank_miss_ready,    // the bank's slot is empty

  output logic             miss_valid,
  output logic [32:0]      miss_line,
  output logic [3:0]       miss_id,
  input  logic             miss_ready
);

  logic [3:0]       slot_valid_q;
  logic [3:0]       slot_empty_q;
  logic [3:0][30:0] slot_line_q;
  logic [3:0][1:0]  slot_mshr_q;

  logic [3:0]  slot_take;
  logic [3:0]  slot_valid_next;
  logic [3:0]  grant;
  logic        output_ready;
  logic        output_push;
  logic [36:0] output_entry;              // {tag, set, bank, bank, mshr}
  logic [36:0] output_head;

  // SLOTS
  assign slot_take = bank_miss_valid & slot_empty_q;
  assign slot_valid_next = (slot_valid_q & ~grant) | slot_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid_q <= 4'b0;
      slot_empty_q <= 4'b0;
    end else begin
      slot_valid_q <= slot_valid_next;
      slot_empty_q <= ~slot_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (slot_take[bank]) begin
        slot_line_q[bank] <= bank_miss_line[bank];
        slot_mshr_q[bank] <= bank_miss_mshr[bank];
      end
    end
  end

  // ARBITER
  l1_round_robin u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (slot_valid_q),
    .enable  (output_ready),
    .grant   (grant)
  );

  always_comb begin
    output_push = |grant;
    output_entry = '0;
    for (int bank = 0; bank < 4; bank++) begin
      output_entry = output_entry | ({37{grant[bank]}} & {slot_line_q[bank], 2'(bank), 2'(bank), slot_mshr_q[bank]});
    end
  end

  // OUTPUT BUFFER
  l1_output_buffer #(
    .Width (37)
  ) u_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (output_push),
    .in_data   (output_entry),
    .in_ready  (output_ready),
    .out_valid (miss_valid),
    .out_data  (output_head),
    .out_ready (miss_ready)
  );

  assign miss_line = output_head[36:4];
  assign miss_id = output_head[3:0];
  assign bank_miss_ready = slot_empty_q;

endmodule
