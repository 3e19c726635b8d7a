// BIST access to port A of the twelve macros, live only while both reset pins are asserted.
module zel_bist (
  input  logic clk,
  input  logic rst_pix_n,
  input  logic rst_fab_n,
  input  logic test_mode,
  input  logic bist_enable,
  input  logic [3:0] bist_select,
  input  logic [9:0] bist_addr,
  input  logic [31:0] bist_wdata,
  input  logic bist_write,
  input  logic bist_read,
  output logic [31:0] bist_rdata,
  output zel_pkg::bist_req_t [11:0] req,
  input  logic [11:0][31:0] macro_rdata
);

  localparam int MACROS = 12;

  // BIST RESET
  // The unit is held in reset whenever either pin is released, and leaves it through its own
  // synchronizer once both pins are held, so the raw pins reach only that synchronizer.
  // In test mode it follows rst_pix_n like the pixel domain, so that its registers shift.
  logic both_held;
  logic held_or_test;
  logic bist_rst_n;

  assign both_held = !(rst_pix_n || rst_fab_n);
  assign held_or_test = test_mode ? rst_pix_n : both_held;

  zel_reset_sync u_held (
    .clk      (clk),
    .rst_in_n (held_or_test),
    .test_mode(test_mode),
    .rst_out_n(bist_rst_n)
  );

  // PORT REGISTERS
  logic port_enable;
  logic port_enable_last;
  logic port_write;
  logic port_read;
  logic [3:0] port_select;
  logic [9:0] port_addr;
  logic [31:0] port_wdata;

  always_ff @(posedge clk or negedge bist_rst_n) begin
    if (!bist_rst_n) begin
      port_enable <= 1'b0;
      port_enable_last <= 1'b0;
      port_write <= 1'b0;
      port_read <= 1'b0;
    end else begin
      port_enable <= bist_enable;
      port_enable_last <= port_enable;
      port_write <= bist_write;
      port_read <= bist_read;
    end
  end

  always_ff @(posedge clk) begin
    port_select <= bist_select;
    port_addr <= bist_addr;
    port_wdata <= bist_wdata;
  end

  // ENABLE AND REQUEST REGISTERS
  // The enable moves only after a cycle with no access, and the cycle after a move has
  // no access either, as the macros require. A request also needs bist_enable in the cycle
  // before its own, so a one-cycle dip that the enable never follows still drops it.
  logic target;
  logic changing;
  logic access;
  logic enable;
  logic request;
  logic request_write;
  logic request_read;
  logic [3:0] request_select;
  logic [9:0] request_addr;
  logic [31:0] request_wdata;

  assign target = port_enable;
  assign changing = target != enable;
  assign access = enable && !changing && port_enable_last && (port_write || port_read) && (port_select < 4'(MACROS));

  always_ff @(posedge clk or negedge bist_rst_n) begin
    if (!bist_rst_n) begin
      enable <= 1'b0;
      request <= 1'b0;
    end else begin
      if (changing && !request) begin
        enable <= target;
      end
      request <= access;
    end
  end

  always_ff @(posedge clk) begin
    request_write <= port_write;
    request_read <= port_read;
    request_select <= port_select;
    request_addr <= port_addr;
    request_wdata <= port_wdata;
  end

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_req
    assign req[macro].en = enable;
    assign req[macro].men = request && (request_select == 4'(macro));
    assign req[macro].wen = request_write;
    assign req[macro].ren = request_read;
    assign req[macro].addr = request_addr;
    assign req[macro].din = request_wdata;
  end

  // READ RETURN
  // The macro reads at the end of the request cycle and its wrapper registers the word a cycle later.
  logic [1:0] reading;
  logic [1:0][3:0] reading_select;

  always_ff @(posedge clk or negedge bist_rst_n) begin
    if (!bist_rst_n) begin
      reading <= '0;
    end else begin
      reading[0] <= request && request_read;
      reading[1] <= reading[0];
    end
  end

  always_ff @(posedge clk) begin
    reading_select[0] <= request_select;
    reading_select[1] <= reading_select[0];
  end

  logic [31:0] selected;

  always_comb begin
    selected = '0;
    for (int macro = 0; macro < MACROS; macro++) begin
      if (reading_select[1] == 4'(macro)) begin
        selected = macro_rdata[macro];
      end
    end
  end

  always_ff @(posedge clk or negedge bist_rst_n) begin
    if (!bist_rst_n) begin
      bist_rdata <= '0;
    end else if (reading[1]) begin
      bist_rdata <= selected;
    end
  end

endmodule
