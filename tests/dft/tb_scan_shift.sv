`timescale 1ns/1ps

module tb_scan_shift;

  // Both clocks shift at 25 MHz, with clk_fab a quarter period behind clk_pix.
  localparam real PERIOD_NS = 40.0;

  logic clk_pix = 1'b0;
  logic clk_fab = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [127:0] pass_out_data;
  logic [15:0] pass_out_byte_enable;
  logic pass_out_valid;
  logic rec_valid;
  logic [63:0] rec_data;
  logic [31:0] bist_rdata;

  always #(PERIOD_NS / 2) clk_pix = ~clk_pix;

  initial begin
    #(PERIOD_NS / 4);
    forever #(PERIOD_NS / 2) clk_fab = ~clk_fab;
  end

  // DESIGN IN SHIFT MODE
  zel dut (
    .clk_pix             (clk_pix),
    .clk_fab             (clk_fab),
    .rst_pix_n           (1'b1),
    .rst_fab_n           (1'b1),
    .pix_valid           (1'b0),
    .pix_frame_start     (1'b0),
    .pix_row_start       (1'b0),
    .pix_data            (24'd0),
    .pass_in_data        (128'd0),
    .pass_in_byte_enable (16'd0),
    .pass_in_valid       (1'b0),
    .pass_out_data       (pass_out_data),
    .pass_out_byte_enable(pass_out_byte_enable),
    .pass_out_valid      (pass_out_valid),
    .rec_valid           (rec_valid),
    .rec_ready           (1'b0),
    .rec_data            (rec_data),
    .scan_enable         (1'b1),
    .test_mode           (1'b1),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .bist_enable         (1'b0),
    .bist_select         (4'd0),
    .bist_addr           (10'd0),
    .bist_wdata          (32'd0),
    .bist_write          (1'b0),
    .bist_read           (1'b0),
    .bist_rdata          (bist_rdata)
  );

  // CHAIN TABLE AND FLOP PROBES
  // The include is generated from the placed DEF: lengths, inversions and one probe per flop,
  // already corrected for the inverters in front of it.
  `include "scan_chains.svh"

  localparam int SHIFTS = 2 * LONGEST + 8;

  // Links are judged one by one over the last shifts, so a broken link is named and not
  // only the flops behind it.
  localparam int LINK_SHIFTS = 32;

  bit stream [16][SHIFTS];
  logic [LONGEST-1:0] broken_links [16];
  logic [LONGEST-1:0] toggled [16];
  int out_errors [16];
  int flop_errors [16];
  int stuck_flops [16];
  bit done [16];
  bit filled;

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int chain = 0; chain < 16; chain++) begin
      for (int cycle = 0; cycle < SHIFTS; cycle++) begin
        stream[chain][cycle] = $urandom_range(1, 0);
      end
    end
    filled = 1'b1;
  end

  // SHIFT AND COMPARE
  // A bit driven at the falling edge before shift n is seen at scan_out at the falling edge
  // before shift n + length, and after the last shift flop p holds the bit of shift SHIFTS-1-p.
  for (genvar chain = 0; chain < 16; chain++) begin : g_chain
    wire clock = (chain < 15) ? clk_pix : clk_fab;

    logic [LONGEST-1:0] mask;
    logic [LONGEST-1:0] previous;
    logic [LONGEST-1:0] shifted;

    initial begin
      wait (filled);
      mask = '0;
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        mask[position] = 1'b1;
      end
      broken_links[chain] = '0;
      toggled[chain] = '0;
      for (int cycle = 0; cycle <= SHIFTS; cycle++) begin
        @(negedge clock);
        if (cycle > SHIFTS - LINK_SHIFTS) begin
          shifted = {previous[LONGEST-2:0], stream[chain][cycle - 1]};
          broken_links[chain] |= (chain_state[chain] ^ shifted) & mask;
          toggled[chain] |= chain_state[chain] ^ previous;
        end
        previous = chain_state[chain];
        if (cycle >= CHAIN_LENGTH[chain]) begin
          if (scan_out[chain] !== (stream[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_INVERT[chain])) begin
            if (out_errors[chain] < 3) begin
              $display("chain %0d scan_out mismatch at shift %0d: %b, expected %b", chain, cycle,
                       scan_out[chain], stream[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_INVERT[chain]);
            end
            out_errors[chain]++;
          end
        end
        if (cycle < SHIFTS) begin
          scan_in[chain] = stream[chain][cycle];
        end
      end

      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        if (chain_state[chain][position] !== stream[chain][SHIFTS - 1 - position]) begin
          if (flop_errors[chain] < 3) begin
            $display("chain %0d position %0d holds %b, expected %b", chain, position,
                     chain_state[chain][position], stream[chain][SHIFTS - 1 - position]);
          end
          flop_errors[chain]++;
        end
      end
      for (int position = 0, shown = 0; position < CHAIN_LENGTH[chain]; position++) begin
        if (broken_links[chain][position] !== 1'b0 && shown < 10) begin
          $display("chain %0d position %0d: link broken", chain, position);
          shown++;
        end
      end
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        if (toggled[chain][position] !== 1'b1) begin
          stuck_flops[chain]++;
        end
      end
      done[chain] = 1'b1;
    end
  end

  // VERDICT
  initial begin
    int failed;
    wait (filled);
    for (int chain = 0; chain < 16; chain++) begin
      wait (done[chain]);
    end
    failed = 0;
    for (int chain = 0; chain < 16; chain++) begin
      $display("chain %0d: length %0d, %0d shifts, scan_out mismatches %0d, flop mismatches %0d, stuck flops %0d",
               chain, CHAIN_LENGTH[chain], SHIFTS, out_errors[chain], flop_errors[chain], stuck_flops[chain]);
      if (out_errors[chain] != 0 || flop_errors[chain] != 0 || stuck_flops[chain] != 0) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $display("SCAN FAIL: %0d of 16 chains", failed);
      $error("scan shift failed");
    end else begin
      $display("SCAN PASS: 16 chains, %0d shifts each", SHIFTS);
    end
    $finish;
  end

endmodule
