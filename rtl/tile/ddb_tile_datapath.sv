// Resampling, residual and patch sums of one strip, one window column a cycle
//
// Window columns -3 to 130 of a line enter in order and shift through a raw window
// and, after the vertical pass, a window of vertical results. The arrival of column
// x + 3 triggers output pixel x: its gradients come from the raw window and its
// horizontal pass from the vertical window. Every column carries its own vertical
// shifts and the patch shift of the pixel it triggers, so lines with different
// shifts can follow each other back to back.
module ddb_tile_datapath (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [55:0]  slice,
  input  logic [47:0]  shift,
  output logic         pix_valid,
  output logic [6:0]   pix_col,
  output logic [6:0]   pix_flags,
  output logic [7:0]   pix_die,
  output logic [7:0]   pix_ref,
  output logic [8:0]   pix_resid,
  output logic [3:0]   pix_index,
  output logic         row_done,
  output logic         row_last,
  output logic [539:0] row_sums,
  output logic [47:0]  row_shift
);

  // Column position within the line, counted from column -3
  logic       slice_valid;
  logic       first_column;
  logic [7:0] position_next;

  assign slice_valid = slice[48];
  assign first_column = slice[49];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position_next <= 8'd0;
    end else if (slice_valid) begin
      position_next <= first_column ? 8'd1 : position_next + 8'd1;
    end
  end

  // Patches whose dy the two vertical units use for the expected column. Everything
  // here comes from the counter, and the first-column flag only selects at the end,
  // because it arrives with the slice.
  logic signed [8:0] column_index;
  logic signed [3:0] column_patch;
  logic signed [3:0] neighbour_patch;
  logic [1:0]        counted_patch_a;
  logic [1:0]        counted_patch_b;
  logic [1:0]        patch_a;
  logic [1:0]        patch_b;
  logic [5:0]        dy_a;
  logic [5:0]        dy_b;

  assign column_index = $signed({1'b0, position_next}) - 9'sd3;
  assign column_patch = column_index[8:5];
  assign neighbour_patch = column_index[4] ? column_patch + 4'sd1 : column_patch - 4'sd1;

  always_comb begin
    if (column_patch < 0) begin
      counted_patch_a = 2'd0;
    end else if (column_patch > 3) begin
      counted_patch_a = 2'd3;
    end else begin
      counted_patch_a = column_patch[1:0];
    end

    if (neighbour_patch < 0) begin
      counted_patch_b = 2'd0;
    end else if (neighbour_patch > 3) begin
      counted_patch_b = 2'd3;
    end else begin
      counted_patch_b = neighbour_patch[1:0];
    end
  end

  // Column -3 lies in patch -1 and in the upper half, so both units take patch 0
  assign patch_a = first_column ? 2'd0 : counted_patch_a;
  assign patch_b = first_column ? 2'd0 : counted_patch_b;
  assign dy_a = shift[12*patch_a+6 +: 6];
  assign dy_b = shift[12*patch_b+6 +: 6];

  // Pixel triggered by this column: x = column - 3, with its patch shift
  logic       trigger;
  logic [6:0] pixel_column;
  logic [5:0] dx_pixel;
  logic [5:0] dy_pixel;
  logic [5:0] dx_rounded;
  logic [5:0] dy_rounded;

  assign trigger = !first_column && position_next >= 8'd6;
  assign pixel_column = 7'(position_next - 8'd6);
  assign dx_pixel = shift[12*pixel_column[6:5] +: 6];
  assign dy_pixel = shift[12*pixel_column[6:5]+6 +: 6];
  assign dx_rounded = dx_pixel + 6'd8;
  assign dy_rounded = dy_pixel + 6'd8;

  // Raw window: column x + 3 in the first stage, x + 2 down to x - 2 behind it
  logic        window_clk;
  logic [39:0] lines1;
  logic [7:0]  die1;
  logic [1:0]  whole_a1;
  logic [3:0]  phase_a1;
  logic [1:0]  whole_b1;
  logic [3:0]  phase_b1;
  logic        trigger1;
  logic [6:0]  pixel_column1;
  logic [4:0]  flags1;
  logic [1:0]  whole_x1;
  logic [3:0]  phase_x1;
  logic [1:0]  round_x1;
  logic [1:0]  round_y1;
  logic [47:0] column_plus2;
  logic [47:0] column_plus1;
  logic [47:0] column_centre;
  logic [39:0] column_minus1;
  logic [23:0] column_minus2;

  ddb_clock_gate u_window_gate (
    .clk     (clk),
    .en      (slice_valid),
    .scan_en (scan_en),
    .gclk    (window_clk)
  );

  always_ff @(posedge window_clk) begin
    lines1 <= slice[39:0];
    die1 <= slice[47:40];
    whole_a1 <= dy_a[5:4];
    phase_a1 <= dy_a[3:0];
    whole_b1 <= dy_b[5:4];
    phase_b1 <= dy_b[3:0];
    trigger1 <= trigger;
    pixel_column1 <= pixel_column;
    flags1 <= slice[55:51];
    whole_x1 <= dx_pixel[5:4];
    phase_x1 <= dx_pixel[3:0];
    round_x1 <= dx_rounded[5:4];
    round_y1 <= dy_rounded[5:4];
    column_plus2 <= {die1, lines1};
    column_plus1 <= column_plus2;
    column_centre <= column_plus1;
    column_minus1 <= column_centre[39:0];
    column_minus2 <= column_minus1[31:8];
  end

  logic column_valid1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_valid1 <= 1'b0;
    end else begin
      column_valid1 <= slice_valid;
    end
  end

  // Vertical pass, units A and B
  logic [17:0] vertical_a;
  logic [17:0] vertical_b;

  ddb_dp_vertical u_vertical_a (
    .clk         (clk),
    .lines       (lines1),
    .shift_whole (whole_a1),
    .phase       (phase_a1),
    .sum         (vertical_a)
  );

  ddb_dp_vertical u_vertical_b (
    .clk         (clk),
    .lines       (lines1),
    .shift_whole (whole_b1),
    .phase       (phase_b1),
    .sum         (vertical_b)
  );

  // Gradients
  logic [8:0] gradient_x2;
  logic [8:0] gradient_y2;
  logic [3:0] index2;

  ddb_dp_gradient u_gradient (
    .clk           (clk),
    .column_minus2 (column_minus2),
    .column_minus1 (column_minus1),
    .column_centre (column_centre[39:0]),
    .column_plus1  (column_plus1[39:0]),
    .column_plus2  (column_plus2[31:8]),
    .round_x       (round_x1),
    .round_y       (round_y1),
    .gradient_x    (gradient_x2),
    .gradient_y    (gradient_y2),
    .index         (index2)
  );

  // Stage 2
  logic       column_valid2;
  logic       pixel_valid2;
  logic [6:0] pixel_column2;
  logic [4:0] flags2;
  logic [7:0] die2;
  logic [1:0] whole_x2;
  logic [3:0] phase_x2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_valid2 <= 1'b0;
      pixel_valid2 <= 1'b0;
    end else begin
      column_valid2 <= column_valid1;
      pixel_valid2 <= column_valid1 && trigger1;
    end
  end

  always_ff @(posedge clk) begin
    pixel_column2 <= pixel_column1;
    flags2 <= flags1;
    die2 <= column_centre[47:40];
    whole_x2 <= whole_x1;
    phase_x2 <= phase_x1;
  end

  // Window positions 0 to 5 hold columns x + 3 down to x - 2. A position takes unit B's
  // result where its column lies in a neighbouring patch; the strip's edge patches use A,
  // and position 3 is column x itself.
  logic [4:0] offset2;
  logic [1:0] patch2;
  logic [5:0] use_b2;

  assign offset2 = pixel_column2[4:0];
  assign patch2 = pixel_column2[6:5];
  assign use_b2[0] = offset2 >= 5'd29 && patch2 != 2'd3;
  assign use_b2[1] = offset2 >= 5'd30 && patch2 != 2'd3;
  assign use_b2[2] = offset2 == 5'd31 && patch2 != 2'd3;
  assign use_b2[3] = 1'b0;
  assign use_b2[4] = offset2 == 5'd0 && patch2 != 2'd0;
  assign use_b2[5] = offset2 <= 5'd1 && patch2 != 2'd0;

  // Stage 3
  logic       pixel_valid3;
  logic [6:0] pixel_column3;
  logic [4:0] flags3;
  logic [7:0] die3;
  logic [1:0] whole_x3;
  logic [3:0] phase_x3;
  logic [5:0] use_b3;
  logic [8:0] gradient_x3;
  logic [8:0] gradient_y3;
  logic [3:0] index3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pixel_valid3 <= 1'b0;
    end else begin
      pixel_valid3 <= pixel_valid2;
    end
  end

  always_ff @(posedge clk) begin
    pixel_column3 <= pixel_column2;
    flags3 <= flags2;
    die3 <= die2;
    whole_x3 <= whole_x2;
    phase_x3 <= phase_x2;
    use_b3[2:0] <= use_b2[2:0];
    use_b3[5:4] <= use_b2[5:4];
    gradient_x3 <= gradient_x2;
    gradient_y3 <= gradient_y2;
    index3 <= index2;
  end

  assign use_b3[3] = 1'b0;

  // Horizontal pass
  logic [9:0] level4;

  ddb_dp_horizontal u_horizontal (
    .clk          (clk),
    .scan_en      (scan_en),
    .column_valid (column_valid2),
    .vertical_a   (vertical_a),
    .vertical_b   (vertical_b),
    .shift_whole  (whole_x3),
    .phase        (phase_x3),
    .use_b        (use_b3),
    .level        (level4)
  );

  // Stages 4 and 5
  logic       pixel_valid4;
  logic [6:0] pixel_column4;
  logic [4:0] flags4;
  logic [7:0] die4;
  logic [8:0] gradient_x4;
  logic [8:0] gradient_y4;
  logic [3:0] index4;
  logic       pixel_valid5;
  logic [6:0] pixel_column5;
  logic [4:0] flags5;
  logic [7:0] die5;
  logic [8:0] gradient_x5;
  logic [8:0] gradient_y5;
  logic [3:0] index5;
  logic [9:0] level5;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pixel_valid4 <= 1'b0;
      pixel_valid5 <= 1'b0;
    end else begin
      pixel_valid4 <= pixel_valid3;
      pixel_valid5 <= pixel_valid4;
    end
  end

  always_ff @(posedge clk) begin
    pixel_column4 <= pixel_column3;
    flags4 <= flags3;
    die4 <= die3;
    gradient_x4 <= gradient_x3;
    gradient_y4 <= gradient_y3;
    index4 <= index3;
    pixel_column5 <= pixel_column4;
    flags5 <= flags4;
    die5 <= die4;
    gradient_x5 <= gradient_x4;
    gradient_y5 <= gradient_y4;
    index5 <= index4;
    level5 <= level4;
  end

  // Clamp and residual
  logic [7:0] reference5;

  always_comb begin
    if (level5[9]) begin
      reference5 = 8'd0;
    end else if (level5[8]) begin
      reference5 = 8'd255;
    end else begin
      reference5 = level5[7:0];
    end
  end

  logic [8:0] gradient_x6;
  logic [8:0] gradient_y6;
  logic [4:0] flags6;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pix_valid <= 1'b0;
    end else begin
      pix_valid <= pixel_valid5;
    end
  end

  always_ff @(posedge clk) begin
    pix_col <= pixel_column5;
    flags6 <= flags5;
    pix_die <= die5;
    pix_ref <= reference5;
    pix_resid <= {1'b0, die5} - {1'b0, reference5};
    pix_index <= index5;
    gradient_x6 <= gradient_x5;
    gradient_y6 <= gradient_y5;
  end

  assign pix_flags = {flags6, 2'b00};

  // Patch sums
  ddb_dp_sums u_sums (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .pixel_valid        (pix_valid),
    .column             (pix_col),
    .first_line_of_row  (flags6[0]),
    .last_line_of_row   (flags6[4]),
    .last_line_of_swath (flags6[2]),
    .gradient_x         (gradient_x6),
    .gradient_y         (gradient_y6),
    .residual           (pix_resid),
    .row_done           (row_done),
    .row_last           (row_last),
    .row_sums           (row_sums)
  );

  // Shift of the line, held for the copy at the end of a patch row
  logic shift_clk;

  ddb_clock_gate u_shift_gate (
    .clk     (clk),
    .en      (slice_valid && slice[50]),
    .scan_en (scan_en),
    .gclk    (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    row_shift <= shift;
  end

endmodule
