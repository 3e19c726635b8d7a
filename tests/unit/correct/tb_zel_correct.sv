// Testbench of the correction unit, driven and checked from vector files.
module tb_zel_correct #(
  parameter int LANES = 2,
  parameter int LATENCY = 8
);

  import zel_pkg::*;

  localparam int MAX_CYCLES = 40000;
  localparam int MAX_RECORDS = 40000;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.464 clk = ~clk;

  // DUT
  tag_t early_tag;
  logic [LANES-1:0] in_valid;
  logic [LANES-1:0][10:0] in_x;
  logic [10:0] in_y;
  logic [LANES-1:0][11:0] in_angle;
  logic [LANES-1:0][9:0] in_step;
  logic [LANES-1:0][13:0] in_dx;
  logic [LANES-1:0][13:0] in_dy;
  logic grid_write;
  logic [9:0] grid_addr;
  logic [31:0] grid_data;
  bist_req_t bist_grid;
  logic [31:0] grid_rdata;
  logic [LANES-1:0] out_valid;
  logic [LANES-1:0][16:0] out_x;
  logic [LANES-1:0][16:0] out_y;
  logic [LANES-1:0][11:0] out_angle;
  logic [LANES-1:0][9:0] out_step;

  assign bist_grid = '0;

  zel_correct #(
    .LANES(LANES)
  ) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .cg_test   (1'b0),
    .early_tag (early_tag),
    .in_valid  (in_valid),
    .in_x      (in_x),
    .in_y      (in_y),
    .in_angle  (in_angle),
    .in_step   (in_step),
    .in_dx     (in_dx),
    .in_dy     (in_dy),
    .grid_write(grid_write),
    .grid_addr (grid_addr),
    .grid_data (grid_data),
    .bist_grid (bist_grid),
    .grid_rdata(grid_rdata),
    .out_valid (out_valid),
    .out_x     (out_x),
    .out_y     (out_y),
    .out_angle (out_angle),
    .out_step  (out_step)
  );

  // STIMULUS TABLES
  // One line per cycle: grid write, address, data, early tag, then per lane valid, x, dx, dy, angle, step.
  logic stim_write [MAX_CYCLES];
  logic [9:0] stim_addr [MAX_CYCLES];
  logic [31:0] stim_data [MAX_CYCLES];
  logic [26:0] stim_tag [MAX_CYCLES];
  logic stim_valid [MAX_CYCLES][LANES];
  logic [10:0] stim_x [MAX_CYCLES][LANES];
  logic [13:0] stim_dx [MAX_CYCLES][LANES];
  logic [13:0] stim_dy [MAX_CYCLES][LANES];
  logic [11:0] stim_angle [MAX_CYCLES][LANES];
  logic [9:0] stim_step [MAX_CYCLES][LANES];
  int cycles;

  // Expected records per lane: x, y, angle, step, and the other allowed x and y
  logic [16:0] expect_x [LANES][MAX_RECORDS];
  logic [16:0] expect_y [LANES][MAX_RECORDS];
  logic [11:0] expect_angle [LANES][MAX_RECORDS];
  logic [9:0] expect_step [LANES][MAX_RECORDS];
  logic [16:0] other_x [LANES][MAX_RECORDS];
  logic [16:0] other_y [LANES][MAX_RECORDS];
  int expected [LANES];

  initial begin
    string stimulus_file;
    string expected_file;
    int fd;
    int code;
    int lane;
    int w;
    int a;
    int d;
    int t;
    int v;
    int x;
    int dx;
    int dy;
    int angle;
    int step;
    int ox;
    int oy;
    int ex;
    int ey;

    if (!$value$plusargs("stimulus=%s", stimulus_file)) begin
      $fatal(1, "no +stimulus file");
    end
    if (!$value$plusargs("expected=%s", expected_file)) begin
      $fatal(1, "no +expected file");
    end

    fd = $fopen(stimulus_file, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open %s", stimulus_file);
    end
    cycles = 0;
    while (!$feof(fd)) begin
      code = $fscanf(fd, "%h %h %h %h", w, a, d, t);
      if (code != 4) begin
        break;
      end
      stim_write[cycles] = w[0];
      stim_addr[cycles] = a[9:0];
      stim_data[cycles] = d;
      stim_tag[cycles] = t[26:0];
      for (int l = 0; l < LANES; l++) begin
        code = $fscanf(fd, "%h %h %h %h %h %h", v, x, dx, dy, angle, step);
        if (code != 6) begin
          $fatal(1, "short stimulus line %0d", cycles);
        end
        stim_valid[cycles][l] = v[0];
        stim_x[cycles][l] = x[10:0];
        stim_dx[cycles][l] = dx[13:0];
        stim_dy[cycles][l] = dy[13:0];
        stim_angle[cycles][l] = angle[11:0];
        stim_step[cycles][l] = step[9:0];
      end
      cycles++;
    end
    $fclose(fd);

    fd = $fopen(expected_file, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open %s", expected_file);
    end
    for (int l = 0; l < LANES; l++) begin
      expected[l] = 0;
    end
    while (!$feof(fd)) begin
      code = $fscanf(fd, "%d %h %h %h %h %h %h", lane, ex, ey, angle, step, ox, oy);
      if (code != 7) begin
        break;
      end
      expect_x[lane][expected[lane]] = ex[16:0];
      expect_y[lane][expected[lane]] = ey[16:0];
      expect_angle[lane][expected[lane]] = angle[11:0];
      expect_step[lane][expected[lane]] = step[9:0];
      other_x[lane][expected[lane]] = ox[16:0];
      other_y[lane][expected[lane]] = oy[16:0];
      expected[lane]++;
    end
    $fclose(fd);
  end

  // DRIVE
  // The early tag leads the lane inputs of the same slot by LAT_LANE cycles, as in the top.
  int cycle = -8;

  always @(negedge clk) begin
    int lagged;

    if (cycle == 0) begin
      rst_n <= 1'b1;
    end
    early_tag <= '0;
    grid_write <= 1'b0;
    grid_addr <= '0;
    grid_data <= '0;
    if (cycle >= 0 && cycle < cycles) begin
      early_tag <= stim_tag[cycle];
      grid_write <= stim_write[cycle];
      grid_addr <= stim_addr[cycle];
      grid_data <= stim_data[cycle];
    end
    lagged = cycle - LAT_LANE;
    for (int l = 0; l < LANES; l++) begin
      in_valid[l] <= 1'b0;
      in_x[l] <= '0;
      in_angle[l] <= '0;
      in_step[l] <= '0;
      in_dx[l] <= '0;
      in_dy[l] <= '0;
      if (lagged >= 0 && lagged < cycles) begin
        in_valid[l] <= stim_valid[lagged][l];
        in_x[l] <= stim_x[lagged][l];
        in_angle[l] <= stim_angle[lagged][l];
        in_step[l] <= stim_step[lagged][l];
        in_dx[l] <= stim_dx[lagged][l];
        in_dy[l] <= stim_dy[lagged][l];
      end
    end
    in_y <= (lagged >= 0 && lagged < cycles) ? stim_tag[lagged][15:5] : '0;
    cycle <= cycle + 1;
  end

  // CHECK
  int seen [LANES];
  int mismatches = 0;
  int other_outcomes = 0;
  int late = 0;
  int in_cycle [LANES][MAX_RECORDS];
  int driven [LANES];

  initial begin
    for (int l = 0; l < LANES; l++) begin
      seen[l] = 0;
      driven[l] = 0;
    end
  end

  always @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (rst_n && in_valid[l]) begin
        in_cycle[l][driven[l]] = cycle;
        driven[l]++;
      end
      if (rst_n && out_valid[l]) begin
        int n;
        logic main_match;
        logic other_match;

        n = seen[l];
        if (n >= expected[l]) begin
          mismatches++;
          $display("lane %0d: unexpected record %0d", l, n);
        end else begin
          main_match = out_x[l] == expect_x[l][n] && out_y[l] == expect_y[l][n];
          other_match = out_x[l] == other_x[l][n] && out_y[l] == other_y[l][n];
          if (cycle - in_cycle[l][n] != LATENCY) begin
            late++;
            if (late <= 10) begin
              $display("lane %0d record %0d: latency %0d", l, n, cycle - in_cycle[l][n]);
            end
          end
          if (other_match && !main_match) begin
            other_outcomes++;
          end
          if (!(main_match || other_match) || out_angle[l] != expect_angle[l][n] || out_step[l] != expect_step[l][n]) begin
            mismatches++;
            if (mismatches <= 10) begin
              $display("lane %0d record %0d: got x %h y %h angle %h step %h, expected x %h y %h angle %h step %h",
                       l, n, out_x[l], out_y[l], out_angle[l], out_step[l],
                       expect_x[l][n], expect_y[l][n], expect_angle[l][n], expect_step[l][n]);
            end
          end
        end
        seen[l]++;
      end
    end
    if (cycle == cycles + LAT_LANE + LATENCY + 8) begin
      for (int l = 0; l < LANES; l++) begin
        if (seen[l] != expected[l]) begin
          mismatches++;
          $display("lane %0d: %0d records out, %0d expected", l, seen[l], expected[l]);
        end
        $display("lane %0d: %0d records checked", l, seen[l]);
      end
      $display("records with the other allowed outcome: %0d", other_outcomes);
      if (mismatches != 0 || late != 0) begin
        $error("FAIL: %0d mismatches, %0d at a wrong latency", mismatches, late);
      end else begin
        $display("PASS");
      end
      $finish;
    end
  end

endmodule
