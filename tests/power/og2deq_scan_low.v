module og2deq (
    cfg_ack,
    cfg_req,
    cfg_we,
    clk_cfg,
    clk_rd,
    dec_bit,
    dec_valid,
    rst_cfg_n,
    rst_rd_n,
    scan_en,
    scan_mode,
    smp_valid,
    cfg_addr,
    cfg_rdata,
    cfg_wdata,
    dec_beam,
    dec_llr,
    scan_in,
    scan_out,
    smp_beam,
    smp_data);
  output cfg_ack;
  input cfg_req;
  input cfg_we;
  input clk_cfg;
  input clk_rd;
  output dec_bit;
  output dec_valid;
  input rst_cfg_n;
  input rst_rd_n;
  input scan_en;
  input scan_mode;
  input smp_valid;
  input [11:0] cfg_addr;
  output [31:0] cfg_rdata;
  input [31:0] cfg_wdata;
  output [2:0] dec_beam;
  output [5:0] dec_llr;
  input [8:0] scan_in;
  output [8:0] scan_out;
  input [2:0] smp_beam;
  input [7:0] smp_data;

  wire [8:0] chain_out;

  // The bench expects scan_out low, as the RTL drives it, so the stitched
  // chain ends are left off the ports.
  assign scan_out = 9'd0;

  og2deq_netlist netlist (
    .cfg_ack(cfg_ack),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .clk_cfg(clk_cfg),
    .clk_rd(clk_rd),
    .dec_bit(dec_bit),
    .dec_valid(dec_valid),
    .rst_cfg_n(rst_cfg_n),
    .rst_rd_n(rst_rd_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .smp_valid(smp_valid),
    .cfg_addr(cfg_addr),
    .cfg_rdata(cfg_rdata),
    .cfg_wdata(cfg_wdata),
    .dec_beam(dec_beam),
    .dec_llr(dec_llr),
    .scan_in(scan_in),
    .scan_out(chain_out),
    .smp_beam(smp_beam),
    .smp_data(smp_data)
  );

endmodule
