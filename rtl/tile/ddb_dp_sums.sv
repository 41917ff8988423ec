// Patch sums Sxx, Sxy, Syy, Sxe, Sye for the four patches of the strip
//
// Pixels arrive in column order, so only one patch is open at a time. The open patch
// always sits in bank 0: the sum of its last pixel in a line goes to bank 3 while the
// other banks move down one place, and after the fourth patch of a line the banks are
// back in patch order for the copy at the end of a patch row. A bank is loaded instead
// of added to at the first pixel of a patch in the first line of a patch row.
module ddb_dp_sums (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       pixel_valid,
  input  logic [6:0]                 column,
  input  logic                       first_line_of_row,
  input  logic                       last_line_of_row,
  input  logic                       last_line_of_swath,
  input  logic [8:0]                 gradient_x,
  input  logic [8:0]                 gradient_y,
  input  logic [8:0]                 residual,
  output logic                       row_done,
  output logic                       row_last,
  output logic [3:0][4:0][26:0]      row_sums
);

  // Products in carry-save form: gx gx, gx gy, gy gy, gx e, gy e
  logic [4:0][8:0]       multiplier;
  logic [4:0][8:0]       multiplicand;
  logic [4:0][1:0][26:0] product_q;

  assign multiplier = {gradient_y, gradient_x, gradient_y, gradient_x, gradient_x};
  assign multiplicand = {residual, residual, gradient_y, gradient_y, gradient_x};

  for (genvar term = 0; term < 5; term++) begin : g_product
    ddb_dp_booth_mul #(.WIDTH(27)) u_mul (
      .clk          (clk),
      .multiplier   (multiplier[term]),
      .multiplicand (multiplicand[term]),
      .product      (product_q[term])
    );
  end

  // Control of the accumulate stage
  logic       add_valid;
  logic [4:0] add_load;
  logic add_rotate;
  logic add_row_end;
  logic add_swath_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= pixel_valid;
    end
  end

  always_ff @(posedge clk) begin
    add_load <= {5{first_line_of_row && column[4:0] == 5'd0}};
    add_rotate <= column[4:0] == 5'd31;
    add_row_end <= last_line_of_row && column == 7'd127;
    add_swath_end <= last_line_of_swath;
  end

  // Accumulate. The load flag has one copy per sum to keep its fanout at 27.
  logic [4:0][26:0] bank0;
  logic [4:0][26:0] bank1;
  logic [4:0][26:0] bank2;
  logic [4:0][26:0] bank3;
  logic [4:0][26:0] total;

  for (genvar term = 0; term < 5; term++) begin : g_add
    logic [26:0]      base;
    logic [1:0][26:0] pair;

    assign base = add_load[term] ? 27'd0 : bank0[term];

    ddb_dp_csa #(.WIDTH(27)) u_csa (
      .a     (base),
      .b     (product_q[term][0]),
      .c     (product_q[term][1]),
      .sum   (pair[0]),
      .carry (pair[1])
    );

    ddb_dp_prefix_adder #(.WIDTH(27)) u_adder (
      .a   (pair[0]),
      .b   (pair[1]),
      .sum (total[term])
    );
  end

  // Banks
  logic open_clk;
  logic rotate_clk;

  ddb_clock_gate u_open_gate (
    .clk     (clk),
    .en      (add_valid),
    .scan_en (scan_en),
    .gclk    (open_clk)
  );

  ddb_clock_gate u_rotate_gate (
    .clk     (clk),
    .en      (add_valid && add_rotate),
    .scan_en (scan_en),
    .gclk    (rotate_clk)
  );

  always_ff @(posedge open_clk) begin
    bank0 <= add_rotate ? bank1 : total;
  end

  always_ff @(posedge rotate_clk) begin
    bank1 <= bank2;
    bank2 <= bank3;
    bank3 <= total;
  end

  assign row_sums = {bank3, bank2, bank1, bank0};

  // Row end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_done <= 1'b0;
      row_last <= 1'b0;
    end else begin
      row_done <= add_valid && add_row_end;
      row_last <= add_valid && add_row_end && add_swath_end;
    end
  end

endmodule
