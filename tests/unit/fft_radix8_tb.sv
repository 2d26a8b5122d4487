// Unit testbench of fft_radix8 against the reference model's butterflies
`timescale 1ns/1ps

module tb;

  localparam int ROWS = 8192;

  logic clk = 1'b0;

  always #4.3475 clk = ~clk;

  // DUT
  logic [127:0] first = '0;
  logic [127:0] second = '0;
  logic [255:0] result;

  fft_radix8 u_dut (
    .clk    (clk),
    .first  (first),
    .second (second),
    .result (result)
  );

  // rows of radix8.hex: end of the list in bit 512, u(7..0) in 511:256, v(7..0) in 255:0
  logic [512:0] rows [ROWS];
  string        names [ROWS];
  string        vectors;
  int           count;
  int           errors = 0;
  int           failed_rows = 0;

  task automatic read_names();
    int    handle;
    int    row;
    string line;
    int    start;
    handle = $fopen({vectors, "/radix8_names.txt"}, "r");
    if (handle == 0) begin
      return;
    end
    while ($fgets(line, handle)) begin
      if ($sscanf(line, "%d", row) == 1 && row >= 0 && row < ROWS) begin
        start = 0;
        while (start < line.len() && line[start] != " ") begin
          start++;
        end
        names[row] = line.substr(start + 1, line.len() - 2);
      end
    end
    $fclose(handle);
  endtask

  function automatic string lane(logic [255:0] values, int q);
    return $sformatf("(%0d, %0d)", signed'(values[32 * q +: 16]), signed'(values[32 * q + 16 +: 16]));
  endfunction

  task automatic check_row(int row);
    logic [255:0] want;
    bit           wrong;
    want = rows[row][255:0];
    wrong = 1'b0;
    for (int q = 0; q < 8; q++) begin
      if (result[32 * q +: 32] !== want[32 * q +: 32]) begin
        $error("row %0d%s: v(%0d) is %s, expected %s from the model", row,
               names[row] == "" ? "" : {" (", names[row], ")"}, q, lane(result, q), lane(want, q));
        errors++;
        wrong = 1'b1;
      end
    end
    if (wrong) begin
      failed_rows++;
      $display("  u(0..7) = %s %s %s %s %s %s %s %s", lane(rows[row][511:256], 0), lane(rows[row][511:256], 1),
               lane(rows[row][511:256], 2), lane(rows[row][511:256], 3), lane(rows[row][511:256], 4),
               lane(rows[row][511:256], 5), lane(rows[row][511:256], 6), lane(rows[row][511:256], 7));
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "build/radix8";
    end
    foreach (rows[i]) begin
      rows[i] = {1'b1, 512'd0};
    end
    $readmemh({vectors, "/radix8.hex"}, rows);
    count = 0;
    while (count < ROWS && rows[count][512] === 1'b0) begin
      count++;
    end
    if (count == 0) begin
      $fatal(1, "fft_radix8_tb: no butterflies in %s/radix8.hex", vectors);
    end
    read_names();

    // One butterfly a cycle. The outputs of row k show after the second rising
    // edge that follows it, so they are checked while row k + 2 is driven.
    for (int k = 0; k < count + 2; k++) begin
      @(negedge clk);
      if (k >= 2) begin
        check_row(k - 2);
      end
      if (k < count) begin
        {second, first} = rows[k][511:256];
      end
    end

    if (errors == 0) begin
      $display("PASS fft_radix8_tb: %0d butterflies as the model", count);
    end else begin
      $error("FAIL fft_radix8_tb: %0d of %0d butterflies differ from the model (%0d outputs)", failed_rows, count,
             errors);
    end
    $finish;
  end

endmodule
