// Previous-row link list as a six-word shift queue, the first three words being the link window.
module zel_link_window (
  input  logic clk,
  input  logic rst_n,
  input  logic cg_test,

  // LIST CONTROL
  input  logic restart,
  input  logic [8:0] restart_words,

  // SLOT
  input  logic slot,
  input  logic [9:0] k,

  // SRAM READ
  output logic read,
  output logic [7:0] read_addr,
  input  logic [31:0] read_data,

  // WINDOW: {pair 47:38, even valid 37, even angle 36:27, odd valid 26, odd angle 25:16, even number 15:8, odd number 7:0}
  output logic [2:0] window_valid,
  output logic [2:0][47:0] window
);

  localparam int WORDS = 6;

  logic [WORDS-1:0] valid;
  logic [WORDS-1:0][47:0] entry;
  logic [1:0] in_flight;
  logic [8:0] list_words;
  logic [8:0] next_addr;
  logic [7:0] next_number;
  logic gclk;

  // HEAD DROP
  // This compare closes the link loop: it selects every word's next value.
  logic drop;

  assign drop = slot & valid[0] & (entry[0][47:38] < k);

  // ARRIVING WORD
  logic arrive;
  logic [47:0] arriving;
  logic [7:0] odd_number;

  assign arrive = in_flight[1];
  assign odd_number = next_number + {7'd0, read_data[21]};
  assign arriving = {read_data, next_number, odd_number};

  // SHIFT AND INSERT
  logic [WORDS:0] valid_extended;
  logic [WORDS-1:0] shifted_valid;
  logic [WORDS-1:0] insert;
  logic [WORDS-1:0] valid_next;
  logic [WORDS-1:0][47:0] entry_next;

  assign valid_extended = {1'b0, valid};

  always_comb begin
    for (int j = 0; j < WORDS; j++) begin
      shifted_valid[j] = drop ? valid_extended[j+1] : valid[j];
    end
    for (int j = 0; j < WORDS; j++) begin
      if (j == 0) begin
        insert[j] = arrive & !shifted_valid[j];
      end else begin
        insert[j] = arrive & !shifted_valid[j] & shifted_valid[j-1];
      end
      valid_next[j] = shifted_valid[j] | insert[j];
    end
    for (int j = 0; j < WORDS; j++) begin
      if (insert[j]) begin
        entry_next[j] = arriving;
      end else if (drop && j < WORDS - 1) begin
        entry_next[j] = entry[(j < WORDS - 1) ? j + 1 : j];
      end else begin
        entry_next[j] = entry[j];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (restart) begin
      valid <= '0;
    end else begin
      valid <= valid_next;
    end
  end

  // Words move only in slots and on arrivals.
  zel_clock_gate u_gate (
    .clk        (clk),
    .enable     (slot | arrive),
    .test_enable(cg_test),
    .gclk       (gclk)
  );

  always_ff @(posedge gclk) begin
    entry <= entry_next;
  end

  // PREFETCH
  // The issue test counts words held and reads in flight but not this cycle's drop, to keep it off the loop.
  logic room;

  always_comb begin
    case (in_flight)
      2'b00: room = !valid[WORDS-1];
      2'b01, 2'b10: room = !valid[WORDS-2];
      default: room = !valid[WORDS-3];
    endcase
  end

  assign read = !restart & room & (next_addr < list_words);
  assign read_addr = next_addr[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
      list_words <= '0;
      next_addr <= '0;
      next_number <= '0;
    end else if (restart) begin
      in_flight <= '0;
      list_words <= restart_words;
      next_addr <= '0;
      next_number <= '0;
    end else begin
      in_flight <= {in_flight[0], read};
      if (read) begin
        next_addr <= next_addr + 9'd1;
      end
      if (arrive) begin
        next_number <= odd_number + {7'd0, read_data[10]};
      end
    end
  end

  // WINDOW
  assign window_valid = valid[2:0];
  assign window = entry[2:0];

endmodule
