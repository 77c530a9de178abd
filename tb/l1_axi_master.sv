module l1_axi_master (
  input  logic        core_clk,
  input  logic        rst_core_n,
  input  logic        rst_axi_n,
  input  logic        axi_aclken,
  output logic        axi_awvalid,
  input  logic        axi_awready,
  output logic [7:0]  axi_awaddr,
  output logic        axi_wvalid,
  input  logic        axi_wready,
  output logic [31:0] axi_wdata,
  output logic [3:0]  axi_wstrb,
  input  logic        axi_bvalid,
  output logic        axi_bready,
  input  logic [1:0]  axi_bresp,
  output logic        axi_arvalid,
  input  logic        axi_arready,
  output logic [7:0]  axi_araddr,
  input  logic        axi_rvalid,
  output logic        axi_rready,
  input  logic [31:0] axi_rdata,
  input  logic [1:0]  axi_rresp
);

  // SETTINGS
  bit armed = 0;                    // set once the first reset has acted
  int ready_percent = 100;          // chance of BREADY and RREADY at each axi_clk edge
  real output_delay_ns = 0.1;
  bit core_rate = 0;                // every core_clk edge is an axi_clk edge, as in scan_mode
  bit next_awvalid = 0;
  bit next_wvalid = 0;
  bit next_arvalid = 0;
  bit next_bready = 0;
  bit next_rready = 0;
  logic [7:0] next_awaddr = '0;
  logic [31:0] next_wdata = '0;
  logic [3:0] next_wstrb = '0;
  logic [7:0] next_araddr = '0;

  // WRITE CHANNEL STATE
  bit write_requested = 0;
  bit write_active = 0;
  bit write_finished = 0;
  bit write_lost = 0;
  logic [7:0] write_address = '0;
  logic [31:0] write_data = '0;
  logic [3:0] write_strobe = '0;
  int write_order = 0;              // 0 AW and W together, 1 AW first, 2 W first
  bit aw_done = 0;
  bit w_done = 0;

  // READ CHANNEL STATE
  bit read_requested = 0;
  bit read_active = 0;
  bit read_finished = 0;
  bit read_lost = 0;
  logic [7:0] read_address = '0;
  logic [31:0] read_value = '0;
  bit ar_done = 0;

  // OBSERVATIONS
  longint edge_count = 0;
  longint aw_edge = 0;
  longint w_edge = 0;
  longint ar_edge = 0;
  longint transfers = 0;
  int error_count = 0;

  initial begin
    axi_awvalid = 0;
    axi_awaddr = '0;
    axi_wvalid = 0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 0;
    axi_arvalid = 0;
    axi_araddr = '0;
    axi_rready = 0;
  end

  function void report(string text);
    error_count++;
    $display("ERROR axi master at %0t: %s", $time, text);
  endfunction

  // PIN PROTOCOL
  // R1: handshakes are judged and outputs change only at edges that end a
  // cycle with axi_aclken high, or at every edge with core_rate. A reset pin
  // drops the transfers at once.
  always @(posedge core_clk) begin
    if (!rst_core_n || !rst_axi_n) begin
      if (write_active) begin
        write_lost = 1;
        write_finished = 1;
        write_active = 0;
      end
      if (read_active) begin
        read_lost = 1;
        read_finished = 1;
        read_active = 0;
      end
      next_awvalid = 0;
      next_wvalid = 0;
      next_arvalid = 0;
      next_bready = 0;
      next_rready = 0;
    end else if (armed && (axi_aclken || core_rate)) begin
      edge_count++;

      if (axi_awvalid && axi_awready) begin
        aw_done = 1;
        aw_edge = edge_count;
      end
      if (axi_wvalid && axi_wready) begin
        w_done = 1;
        w_edge = edge_count;
      end
      if (axi_bvalid && !(write_active && aw_done && w_done))
        report("BVALID without a write in flight");
      else if (axi_bvalid && axi_bready) begin
        if (axi_bresp != 2'b00)
          report($sformatf("BRESP %0d for a write of 0x%02h", axi_bresp, write_address));
        write_active = 0;
        write_finished = 1;
        transfers++;
      end

      if (axi_arvalid && axi_arready) begin
        ar_done = 1;
        ar_edge = edge_count;
      end
      if (axi_rvalid && !(read_active && ar_done))
        report("RVALID without a read in flight");
      else if (axi_rvalid && axi_rready) begin
        if (axi_rresp != 2'b00)
          report($sformatf("RRESP %0d for a read of 0x%02h", axi_rresp, read_address));
        read_value = axi_rdata;
        read_active = 0;
        read_finished = 1;
        transfers++;
      end

      if (write_requested && !write_active) begin
        write_requested = 0;
        write_active = 1;
        aw_done = 0;
        w_done = 0;
      end
      if (read_requested && !read_active) begin
        read_requested = 0;
        read_active = 1;
        ar_done = 0;
      end

      next_awvalid = write_active && !aw_done && (write_order != 2 || w_done);
      next_wvalid = write_active && !w_done && (write_order != 1 || aw_done);
      next_arvalid = read_active && !ar_done;
      next_bready = $urandom_range(99, 0) < ready_percent;
      next_rready = $urandom_range(99, 0) < ready_percent;
      next_awaddr = write_address;
      next_wdata = write_data;
      next_wstrb = write_strobe;
      next_araddr = read_address;
    end
    #(output_delay_ns * 1ns);
    axi_awvalid = next_awvalid;
    axi_awaddr = next_awaddr;
    axi_wvalid = next_wvalid;
    axi_wdata = next_wdata;
    axi_wstrb = next_wstrb;
    axi_arvalid = next_arvalid;
    axi_araddr = next_araddr;
    axi_bready = next_bready;
    axi_rready = next_rready;
  end

  // TRANSFERS
  task automatic write(input logic [7:0] address, input logic [31:0] data, input int order,
                       input logic [3:0] strobe, output bit completed);
    wait (!write_active && !write_requested);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_order = order;
    write_finished = 0;
    write_lost = 0;
    write_requested = 1;
    wait (write_finished);
    completed = !write_lost;
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] value, output bit completed);
    wait (!read_active && !read_requested);
    read_address = address;
    read_finished = 0;
    read_lost = 0;
    read_requested = 1;
    wait (read_finished);
    value = read_value;
    completed = !read_lost;
  endtask

  // Write and read presented at the same axi_clk edge.
  task automatic write_with_read(input logic [7:0] address, input logic [31:0] data,
                                 output logic [31:0] value, output bit same_edge, output bit completed);
    wait (!write_active && !write_requested && !read_active && !read_requested);
    write_address = address;
    write_data = data;
    write_strobe = 4'hF;
    write_order = 0;
    write_finished = 0;
    write_lost = 0;
    read_address = address;
    read_finished = 0;
    read_lost = 0;
    write_requested = 1;
    read_requested = 1;
    wait (write_finished && read_finished);
    value = read_value;
    same_edge = aw_edge == ar_edge && w_edge == ar_edge;
    completed = !write_lost && !read_lost;
  endtask

  function bit busy();
    return write_active || write_requested || read_active || read_requested;
  endfunction

endmodule
