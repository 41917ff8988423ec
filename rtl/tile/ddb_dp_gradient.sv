// Central-difference gradients of the reference at the rounded shifted position
//
// The column and line offsets (nx, ny) pick the pixels around column x + nx of line
// y + ny from the five raw columns x - 2 to x + 2. The differences are registered, and
// the magnitude |gx| + |gy| is reduced to its threshold index in the next stage.
module ddb_dp_gradient (
  input  logic              clk,
  input  logic [23:0]       column_minus2,
  input  logic [39:0]       column_minus1,
  input  logic [39:0]       column_centre,
  input  logic [39:0]       column_plus1,
  input  logic [23:0]       column_plus2,
  input  logic [1:0]        round_x,
  input  logic [1:0]        round_y,
  output logic [8:0]        gradient_x,
  output logic [8:0]        gradient_y,
  output logic [3:0]        index
);

  // Columns around x + nx; the outer ones hold lines y - 1 to y + 1 only
  logic [23:0] left;
  logic [39:0] centre;
  logic [23:0] right;

  always_comb begin
    case (round_x)
      2'b11: begin
        left = column_minus2;
        centre = column_minus1;
        right = column_centre[31:8];
      end
      2'b00: begin
        left = column_minus1[31:8];
        centre = column_centre;
        right = column_plus1[31:8];
      end
      default: begin
        left = column_centre[31:8];
        centre = column_plus1;
        right = column_plus2;
      end
    endcase
  end

  // Pixels on line y + ny and above and below it
  logic [7:0] left_pixel;
  logic [7:0] right_pixel;
  logic [7:0] above_pixel;
  logic [7:0] below_pixel;

  always_comb begin
    case (round_y)
      2'b11: begin
        left_pixel = left[7:0];
        right_pixel = right[7:0];
        above_pixel = centre[7:0];
        below_pixel = centre[23:16];
      end
      2'b00: begin
        left_pixel = left[15:8];
        right_pixel = right[15:8];
        above_pixel = centre[15:8];
        below_pixel = centre[31:24];
      end
      default: begin
        left_pixel = left[23:16];
        right_pixel = right[23:16];
        above_pixel = centre[23:16];
        below_pixel = centre[39:32];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    gradient_x <= {1'b0, right_pixel} - {1'b0, left_pixel};
    gradient_y <= {1'b0, below_pixel} - {1'b0, above_pixel};
  end

  // Threshold index, min(15, m >> 5) with m at most 510
  logic [7:0] magnitude_x;
  logic [7:0] magnitude_y;
  logic [8:0] magnitude;

  assign magnitude_x = gradient_x[8] ? 8'(-gradient_x) : gradient_x[7:0];
  assign magnitude_y = gradient_y[8] ? 8'(-gradient_y) : gradient_y[7:0];
  assign magnitude = {1'b0, magnitude_x} + {1'b0, magnitude_y};
  assign index = magnitude[8:5];

endmodule
