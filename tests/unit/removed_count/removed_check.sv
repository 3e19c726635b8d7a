// Second top beside the contour floor testbench that checks when the removed count is held and when row markers read it.
module removed_check;

  import zel_pkg::*;

  // The row end's first edge writes bits 1:0, the second bits 5:2 and the third bits 10:6 and the
  // saturation bit. After the first write, one edge puts the event and the last slot's records into
  // the writer's queues, up to 128 edges offer the records of a full record queue (two banks of 64),
  // one offers the event and the next takes the marker's word, so the word is taken 3 to 131 edges
  // after the first write (edge_count - row_end_edge), and the earliest sees all three slices.
  localparam int WRITE_EDGES = 3;   // slices of the held value, one edge apart
  localparam int READ_FIRST = 3;    // edges from the row end's first write to the earliest marker word
  localparam int READ_LIMIT = 131;  // and to the latest
  localparam int HOLD_LIMIT = 1022; // edges from one write of the held value to the next

  logic clk;
  logic rst_n;
  tag_t tag;
  lane_result_t [1:0] lanes;
  logic [9:0] step_min;
  logic [10:0] held;
  logic marker_built;
  logic [10:0] marker_y;

  assign clk = tb_contour_floor.clk;
  assign rst_n = tb_contour_floor.rst_n;
  assign tag = tb_contour_floor.tag;
  assign lanes = tb_contour_floor.lane_vector;
  assign step_min = tb_contour_floor.step_min;
  assign held = tb_contour_floor.u_dut.u_writer.row_removed;
  assign marker_built = tb_contour_floor.u_dut.u_writer.is_row;
  assign marker_y = tb_contour_floor.u_dut.u_writer.offer_y;

  // ROW ENDS FROM THE STIMULUS
  // The bench keeps its own floor, taken at each frame start, and marks the last slot of every
  // row of an open frame in which a candidate passed. Such a slot is at the capture stage in the
  // cycle after the edge that takes it, and the edge at the end of that cycle writes the held
  // value. row_end_edge holds that edge's number, as edge_count reads when sampled there.
  logic [9:0] floor;
  logic open;
  logic row_passed;
  logic slot_passes;
  int edge_count = 0;
  logic row_end_seen;
  int row_end_edge;
  logic [10:0] row_end_y;
  logic row_read;

  always_comb begin
    slot_passes = 1'b0;
    for (int lane = 0; lane < 2; lane++) begin
      slot_passes |= tag.slot & lanes[lane].valid & (lanes[lane].step >= floor);
    end
  end

  always_ff @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      floor <= '0;
      open <= 1'b0;
      row_passed <= 1'b0;
      row_end_seen <= 1'b0;
      row_end_edge <= 0;
      row_end_y <= '0;
      row_read <= 1'b0;
    end else begin
      if (tag.frame_start) begin
        floor <= step_min;
        open <= 1'b1;
        row_passed <= 1'b0;
      end else if (tag.frame_end) begin
        open <= 1'b0;
      end

      if (open && tag.slot) begin
        if (tag.row_last) begin
          row_passed <= 1'b0;
          if (row_passed || slot_passes) begin
            row_end_seen <= 1'b1;
            row_end_edge <= edge_count + 1;
            row_end_y <= tag.y;
            row_read <= 1'b0;
          end
        end else begin
          row_passed <= (row_passed && !tag.row_first) || slot_passes;
        end
      end

      if (marker_built) begin
        row_read <= 1'b1;
      end
    end
  end

  // WRITES OF THE HELD VALUE
  // A change up to two edges after the first change of a write belongs to the same write, since
  // any slice can keep its value.
  logic written;
  int write_edge;
  logic [10:0] held_before;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= 1'b0;
      write_edge <= 0;
      held_before <= '0;
    end else begin
      held_before <= held;
      if (held != held_before && (!written || edge_count - write_edge >= WRITE_EDGES)) begin
        written <= 1'b1;
        write_edge <= edge_count;
      end
    end
  end

  // ASSERTIONS
  // +read_limit lowers the read bound, to show that the check fails on the worst-case stream.
  int errors = 0;
  int read_limit = READ_LIMIT;

  initial begin
    void'($value$plusargs("read_limit=%d", read_limit));
  end

  held_at_row_end: assert property (@(posedge clk) disable iff (!rst_n)
    $changed(held) |-> row_end_seen && (edge_count - row_end_edge inside {[1:WRITE_EDGES]}))
    else begin
      errors++;
      $error("held removed count changed to %0d at edge %0d, %0d edges after the row end of row %0d",
             $sampled(held), $sampled(edge_count), $sampled(edge_count - row_end_edge), $sampled(row_end_y));
    end

  held_for_a_row: assert property (@(posedge clk) disable iff (!rst_n)
    $changed(held) && written && edge_count - write_edge >= WRITE_EDGES |-> edge_count - write_edge >= HOLD_LIMIT)
    else begin
      errors++;
      $error("held removed count changed to %0d at edge %0d, %0d edges after its previous change",
             $sampled(held), $sampled(edge_count), $sampled(edge_count - write_edge));
    end

  read_of_own_row: assert property (@(posedge clk) disable iff (!rst_n)
    marker_built |-> row_end_seen && !row_read && marker_y == row_end_y
      && (edge_count - row_end_edge inside {[READ_FIRST:read_limit]}))
    else begin
      errors++;
      $error("row marker of row %0d read %0d at edge %0d, %0d edges after the row end of row %0d%s",
             $sampled(marker_y), $sampled(held), $sampled(edge_count), $sampled(edge_count - row_end_edge),
             $sampled(row_end_y), $sampled(row_read) ? " whose count was read already" : "");
    end

  // TRACE
  // E: the edge that takes a row end's last slot, with the row; R: a row marker built, with its row,
  // the value read and the edges since its row end's write; C: a change of the held value
  int trace_file = 0;
  string trace_name;

  initial begin
    if ($value$plusargs("removed_trace=%s", trace_name)) begin
      trace_file = $fopen(trace_name, "w");
      if (trace_file == 0) begin
        $fatal(1, "cannot write %s", trace_name);
      end
    end
  end

  always @(posedge clk) begin
    if (trace_file != 0 && rst_n) begin
      if (open && tag.slot && tag.row_last && (row_passed || slot_passes)) begin
        $fdisplay(trace_file, "E %0d %0d", edge_count, tag.y);
      end
      if (marker_built) begin
        $fdisplay(trace_file, "R %0d %0d %0d %0d", edge_count, marker_y, held, edge_count - row_end_edge);
      end
      if (held != held_before) begin
        $fdisplay(trace_file, "C %0d %0d", edge_count, held);
      end
    end
  end

  final begin
    if (trace_file != 0) begin
      $fdisplay(trace_file, "errors %0d", errors);
      $fclose(trace_file);
    end
  end

endmodule
