// Response crossbar: a round-robin arbiter over the landing buffers per port, then the port's output buffer.
module l1_response_crossbar (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [3:0]        landing_valid,      // per bank
  input  logic [3:0][3:0]   landing_port,       // per bank, one-hot port
  input  logic [3:0][265:0] landing_response,
  output logic [3:0]        landing_pop,

  output logic [3:0]        rsp_valid,          // per port
  output logic [3:0][265:0] rsp_response,
  input  logic [3:0]        rsp_ready
);

  logic [3:0][3:0]   grant;                     // [port][bank]
  logic [3:0]        buffer_ready;
  logic [3:0]        buffer_push;
  logic [3:0][265:0] buffer_response;

  for (genvar port = 0; port < 4; port++) begin : g_port
    logic [3:0]        request;
    logic [3:0][265:0] granted_response;

    // ARBITER
    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      assign request[bank] = landing_valid[bank] & landing_port[bank][port];
      assign granted_response[bank] = {266{grant[port][bank]}} & landing_response[bank];
    end

    l1_round_robin u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (request),
      .enable  (buffer_ready[port]),
      .grant   (grant[port])
    );

    // CROSSBAR MUX
    // Each bank column is selected on its own and the two results are kept
    // as nets, so that synthesis cannot merge the columns' terms into one
    // gate. The column's select then sits under its column, and one 266-bit
    // bus per port, not two, crosses the middle of the south strip.
    (* keep *) logic [265:0] west_response;
    (* keep *) logic [265:0] east_response;

    assign west_response = granted_response[0] | granted_response[2];
    assign east_response = granted_response[1] | granted_response[3];
    assign buffer_push[port] = |grant[port];
    assign buffer_response[port] = west_response | east_response;

    // OUTPUT BUFFER
    l1_output_buffer #(
      .Width (266)
    ) u_output (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (buffer_push[port]),
      .in_data   (buffer_response[port]),
      .in_ready  (buffer_ready[port]),
      .out_valid (rsp_valid[port]),
      .out_data  (rsp_response[port]),
      .out_ready (rsp_ready[port])
    );
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      landing_pop[bank] = grant[0][bank] | grant[1][bank] | grant[2][bank] | grant[3][bank];
    end
  end

endmodule
