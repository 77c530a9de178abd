// Proof harness: axi_aclken is high exactly in the core_clk cycles that end on a divided clock rising edge.
module aclken_phase (
  input logic clk,
  input logic rst_core_n,
  input logic rst_axi_n
);

  logic divided_clk;
  logic axi_aclken;

  l1_reset_sequencer #(.Units(1)) u_sequencer (
    .clk          (clk),
    .rst_core_n   (rst_core_n),
    .rst_axi_n    (rst_axi_n),
    .scan_mode    (1'b0),
    .unit_reset_n (),
    .bank_reset_n (),
    .divided_clk  (divided_clk),
    .axi_phase    (),
    .axi_aclken   (axi_aclken),
    .axi_active   (),
    .axi_open     ()
  );

  // PROPERTY
  // The sequencer's flops start from any value, so the check begins once two
  // edges have passed, whatever the reset pins do.
  logic [1:0] edges_q = 2'd0;
  logic       aclken_q;
  logic       divided_q;

  always_ff @(posedge clk) begin
    edges_q <= (edges_q == 2'd2) ? edges_q : edges_q + 2'd1;
    aclken_q <= axi_aclken;
    divided_q <= divided_clk;
  end

  always_comb begin
    if (edges_q == 2'd2) begin
      assert (aclken_q == (!divided_q && divided_clk));
    end
  end

endmodule
