// Two-port 512 x 32 SRAM, port A writes on clk_a, port B reads on clk_b, read data registered.
module zel_sram_2p512 (
  input  logic clk_a,
  input  logic write,
  input  logic [8:0] write_addr,
  input  logic [31:0] wdata,
  input  logic clk_b,
  input  logic read,
  input  logic [8:0] read_addr,
  output logic [31:0] rdata,
  output logic [31:0] bist_rdata,
  input  zel_pkg::bist_req_t bist
);

  logic [31:0] dout_a;
  logic [31:0] dout_b;

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK      (clk_a),
    .A_MEN      (write),
    .A_WEN      (write),
    .A_REN      (1'b0),
    .A_ADDR     (write_addr),
    .A_DIN      (wdata),
    .A_DLY      (1'b1),
    .A_DOUT     (dout_a),
    .A_BM       ({32{1'b1}}),
    .A_BIST_CLK (clk_a),
    .A_BIST_EN  (bist.en),
    .A_BIST_MEN (bist.men),
    .A_BIST_WEN (bist.wen),
    .A_BIST_REN (bist.ren),
    .A_BIST_ADDR(bist.addr[8:0]),
    .A_BIST_DIN (bist.din),
    .A_BIST_BM  ({32{1'b1}}),
    .B_CLK      (clk_b),
    .B_MEN      (read),
    .B_WEN      (1'b0),
    .B_REN      (read),
    .B_ADDR     (read_addr),
    .B_DIN      ({32{1'b0}}),
    .B_DLY      (1'b1),
    .B_DOUT     (dout_b),
    .B_BM       ({32{1'b0}}),
    .B_BIST_CLK (clk_b),
    .B_BIST_EN  (1'b0),
    .B_BIST_MEN (1'b0),
    .B_BIST_WEN (1'b0),
    .B_BIST_REN (1'b0),
    .B_BIST_ADDR({9{1'b0}}),
    .B_BIST_DIN ({32{1'b0}}),
    .B_BIST_BM  ({32{1'b0}})
  );

  // Read data registers at the macro's pins, one for each port
  always_ff @(posedge clk_b) begin
    rdata <= dout_b;
  end

  always_ff @(posedge clk_a) begin
    bist_rdata <= dout_a;
  end

endmodule
