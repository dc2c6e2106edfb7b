module port_trace (
  input logic clk,
  input logic ctl_clk,
  input logic rst_n,
  input logic ctl_rst_n,
  input logic desc_valid,
  input logic desc_ready,
  input logic [127:0] desc_data,
  input logic desc_last,
  input logic l2_awvalid,
  input logic l2_awready,
  input logic [39:0] l2_awaddr,
  input logic l2_wvalid,
  input logic l2_wready,
  input logic [255:0] l2_wdata,
  input logic l2_bvalid,
  input logic l2_bready,
  input logic [1:0] l2_bresp,
  input logic csr_awvalid,
  input logic csr_awready,
  input logic [11:0] csr_awaddr,
  input logic csr_wvalid,
  input logic csr_wready,
  input logic [31:0] csr_wdata,
  input logic [3:0] csr_wstrb,
  input logic csr_bvalid,
  input logic csr_bready,
  input logic [1:0] csr_bresp,
  input logic csr_arvalid,
  input logic csr_arready,
  input logic [11:0] csr_araddr,
  input logic csr_rvalid,
  input logic csr_rready,
  input logic [31:0] csr_rdata,
  input logic [1:0] csr_rresp,
  input logic csr_irq,
  input logic scan_en,
  input logic scan_mode,
  input logic [15:0] scan_in,
  input logic [15:0] scan_out
);

  int core_file;
  int control_file;
  longint unsigned core_edges;
  longint unsigned control_edges;
  real period_ns;

  initial begin
    string path;
    if (!$value$plusargs("trace=%s", path)) begin
      path = "trace";
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    core_file = $fopen({path, ".clk"}, "w");
    control_file = $fopen({path, ".ctl_clk"}, "w");
    core_edges = 0;
    control_edges = 0;
    $fdisplay(core_file, "edge rst_n desc_valid desc_ready desc_data desc_last l2_awvalid l2_awready l2_awaddr l2_wvalid l2_wready l2_wdata l2_bvalid l2_bready l2_bresp scan_en scan_mode scan_in scan_out");
    $fdisplay(control_file, "edge ctl_rst_n csr_awvalid csr_awready csr_awaddr csr_wvalid csr_wready csr_wdata csr_wstrb csr_bvalid csr_bready csr_bresp csr_arvalid csr_arready csr_araddr csr_rvalid csr_rready csr_rdata csr_rresp csr_irq");
  end

  // Each line holds the values that the next edge of its clock sees. It is taken a fifth of a clk
  // period before that edge, after the bench has driven every input of the cycle, resets included.
  always @(posedge clk) begin
    #(0.8 * period_ns);
    core_edges++;
    $fdisplay(core_file, "%0d %b %b %b %h %b %b %b %h %b %b %h %b %b %h %b %b %h %h", core_edges + 1, rst_n, desc_valid,
              desc_ready, desc_data, desc_last, l2_awvalid, l2_awready, l2_awaddr, l2_wvalid, l2_wready, l2_wdata, l2_bvalid,
              l2_bready, l2_bresp, scan_en, scan_mode, scan_in, scan_out);
  end

  always @(posedge ctl_clk) begin
    #(1.8 * period_ns);
    control_edges++;
    $fdisplay(control_file, "%0d %b %b %b %h %b %b %h %h %b %b %h %b %b %h %b %b %h %h %b", control_edges + 1, ctl_rst_n,
              csr_awvalid, csr_awready, csr_awaddr, csr_wvalid, csr_wready, csr_wdata, csr_wstrb, csr_bvalid, csr_bready,
              csr_bresp, csr_arvalid, csr_arready, csr_araddr, csr_rvalid, csr_rready, csr_rdata, csr_rresp, csr_irq);
  end

  final begin
    $fclose(core_file);
    $fclose(control_file);
  end

endmodule

bind tile_binner port_trace u_port_trace (.*);
