// Reset phase of one side of the record FIFO, stepped against the other side's phase.
module zel_fifo_phase (
  input  logic clk,
  input  logic rst_n,
  input  logic [1:0] peer_phase,
  output logic [1:0] phase,
  output logic clear,
  output logic run_next,
  output logic running
);

  // PHASES, Gray-coded around the ring
  localparam logic [1:0] RUN = 2'b00;
  localparam logic [1:0] STOP = 2'b01;
  localparam logic [1:0] CLEARED = 2'b11;
  localparam logic [1:0] RELEASE = 2'b10;

  // PEER VIEW
  // The view has no reset: a reset value would report a peer state that never was.
  logic [1:0] peer;

  zel_sync #(
    .WIDTH(2)
  ) u_peer (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (peer_phase),
    .q    (peer)
  );

  // NEXT PHASE
  logic [1:0] phase_next;
  logic peer_live;

  always_comb begin
    phase_next = phase;
    case (phase)
      RUN: begin
        if (peer == STOP) begin
          phase_next = STOP;
        end
      end
      STOP: begin
        if (peer == STOP || peer == CLEARED) begin
          phase_next = CLEARED;
        end
      end
      CLEARED: begin
        if (peer != STOP) begin
          phase_next = RELEASE;
        end
      end
      default: begin
        if (peer != CLEARED) begin
          phase_next = RUN;
        end
      end
    endcase
  end

  assign peer_live = (peer == RELEASE) || (peer == RUN);
  assign clear = (phase == STOP) && (phase_next == CLEARED);
  assign run_next = (phase_next == RUN) && peer_live;

  // PHASE REGISTER
  // A reset puts this side into STOP at once; the peer sees it through its own view.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= STOP;
      running <= 1'b0;
    end else begin
      phase <= phase_next;
      running <= run_next;
    end
  end

endmodule
