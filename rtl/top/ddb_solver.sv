// Shift solver. It collects a patch's three sum words, forms det, nx and ny as three
// differences of products on one pipelined multiplier, divides each numerator by the
// determinant (or solves along one axis, or holds), and sends the new shift S(r + 2) to
// the patch's tile as one configuration word. A patch takes 26 cycles, one step a cycle.
module ddb_solver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        sum_valid,
  output logic        sum_ready,
  input  logic [63:0] sum_data,
  input  logic [31:0] det_min,
  input  logic [26:0] axis_min,
  output logic        res_valid,
  input  logic        res_ready,
  output logic [35:0] res_word
);

  localparam logic [4:0] STEP_DETERMINANT = 5'd5;
  localparam logic [4:0] STEP_AXIS = 5'd6;
  localparam logic [4:0] STEP_X_LOAD = 5'd6;
  localparam logic [4:0] STEP_X_NEGATE = 5'd7;
  localparam logic [4:0] STEP_X_CHECK = 5'd8;
  localparam logic [4:0] STEP_Y_LOAD = 5'd14;
  localparam logic [4:0] STEP_Y_NEGATE = 5'd15;
  localparam logic [4:0] STEP_Y_CHECK = 5'd16;
  localparam logic [4:0] STEP_RESULT = 5'd22;

  // Control state
  logic        accepting;
  logic        solving;
  logic [1:0]  word_index;
  logic [4:0]  step;

  // Sums and applied shift of the patch
  logic [5:0]  patch;
  logic [26:0] sxx;
  logic [26:0] sxy;
  logic [26:0] syy;
  logic [26:0] sxe;
  logic [26:0] sye;
  logic [5:0]  applied_x;
  logic [5:0]  applied_y;
  logic [10:0] patch_row;
  logic        parity;

  logic        accept;
  logic [1:0]  word_number;
  logic [5:0]  word_patch;
  logic        in_order;
  logic        complete;
  logic [2:0]  word_gclk;

  logic        issue;
  logic        difference;
  logic [26:0] multiplicand;
  logic [26:0] multiplier;
  logic [54:0] product;

  logic        x_larger;
  logic        axis_ok;
  logic        det_ok;
  logic        x_ok;
  logic        y_ok;
  logic        sxx_at_least_syy;

  logic        load_divisor;
  logic [54:0] divisor_in;
  logic        advance;
  logic [4:0]  next_step;
  logic        second_axis;
  logic        divide_load;
  logic        divide_negate;
  logic        divide_check;
  logic        divide_step;
  logic [26:0] axis_numerator;
  logic [54:0] numerator;
  logic [6:0]  quotient;
  logic [6:0]  quotient_x;

  logic        solve_x;
  logic        solve_y;
  logic [6:0]  sum_x;
  logic [6:0]  sum_y;
  logic [5:0]  next_x;
  logic [5:0]  next_y;
  logic        result_valid;
  logic        output_free;
  logic        finish;
  logic        result_gclk;
  logic [5:0]  result_patch;
  logic [23:0] result_data;

  function automatic logic [5:0] clamp_shift(input logic [6:0] value);
    if ($signed(value) > 7'sd16)
      return 6'd16;
    else if ($signed(value) < -7'sd16)
      return 6'h30;
    else
      return value[5:0];
  endfunction

  // Sum words
  assign accept = sum_valid && sum_ready;
  assign word_number = sum_data[63:62];
  assign word_patch = sum_data[61:56];
  assign in_order = (word_number == word_index) && (word_index == 2'd0 || word_patch == patch);
  assign complete = accept && in_order && word_number == 2'd2;
  assign sum_ready = accepting && rst_n;

  for (genvar i = 0; i < 3; i++) begin : g_word_gate
    ddb_clock_gate u_word_gate (
      .clk     (clk),
      .en      (accept && word_number == 2'(i)),
      .scan_en (scan_en),
      .gclk    (word_gclk[i])
    );
  end

  always_ff @(posedge word_gclk[0]) begin
    sxx <= sum_data[26:0];
    sxy <= sum_data[53:27];
    patch <= word_patch;
  end

  always_ff @(posedge word_gclk[1]) begin
    syy <= sum_data[26:0];
    sxe <= sum_data[53:27];
  end

  always_ff @(posedge word_gclk[2]) begin
    sye <= sum_data[26:0];
    applied_x <= sum_data[32:27];
    applied_y <= sum_data[38:33];
    patch_row <= sum_data[49:39];
    parity <= sum_data[50];
  end

  // Sequencer. A word 0 always opens a new group, and any other word out of
  // order drops the group, so a broken group costs that patch its result.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepting <= 1'b0;
      solving <= 1'b0;
      word_index <= 2'd0;
      step <= 5'd0;
    end else if (complete) begin
      accepting <= 1'b0;
      solving <= 1'b1;
      word_index <= 2'd0;
      step <= 5'd0;
    end else if (accept) begin
      if (word_number == 2'd0)
        word_index <= 2'd1;
      else if (in_order)
        word_index <= 2'd2;
      else
        word_index <= 2'd0;
    end else if (solving) begin
      if (step != STEP_RESULT)
        step <= step + 5'd1;
      else if (output_free) begin
        solving <= 1'b0;
        accepting <= 1'b1;
      end
    end else begin
      accepting <= 1'b1;
    end
  end

  // Products: Sxx Syy and Syy Sxe first, then Sxy Sxy and Sxy Sye subtracted from
  // them, then Sxx Sye, a free cycle, and Sxy Sxe subtracted
  always_comb begin
    case (step[2:0])
      3'd0: begin
        multiplicand = sxx;
        multiplier = syy;
      end
      3'd1: begin
        multiplicand = syy;
        multiplier = sxe;
      end
      3'd2: begin
        multiplicand = sxy;
        multiplier = sxy;
      end
      3'd3: begin
        multiplicand = sxy;
        multiplier = sye;
      end
      3'd4: begin
        multiplicand = sxx;
        multiplier = sye;
      end
      default: begin
        multiplicand = sxy;
        multiplier = sxe;
      end
    endcase
  end

  assign issue = solving && (step <= 5'd4 || step == 5'd6);
  assign difference = step == 5'd2 || step == 5'd3 || step == 5'd6;

  ddb_solver_mult u_mult (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .issue         (issue),
    .difference    (difference),
    .multiplicand  (multiplicand),
    .multiplier    (multiplier),
    .result        (product)
  );

  // Mode. A zero determinant never takes the full solution, whatever DET_MIN is,
  // so a patch with edges in one direction only is solved along its axis even
  // with DET_MIN at 0.
  assign sxx_at_least_syy = $signed(sxx) >= $signed(syy);
  assign x_ok = !sxx[26] && sxx != '0 && sxx >= axis_min;
  assign y_ok = !syy[26] && syy != '0 && syy >= axis_min;

  // DET_MIN and AXIS_MIN are sampled together, in one cycle of each patch
  always_ff @(posedge clk) begin
    if (solving && step == STEP_DETERMINANT) begin
      det_ok <= $signed(product[54:22]) >= $signed({1'b0, det_min}) && product != '0;
      x_larger <= sxx_at_least_syy;
      axis_ok <= sxx_at_least_syy ? x_ok : y_ok;
    end
  end

  assign solve_x = det_ok || (axis_ok && x_larger);
  assign solve_y = det_ok || (axis_ok && !x_larger);

  // Divisions, x then y. The divider's controls are decoded a cycle early
  // because they steer its 56-bit operand multiplexers.
  assign advance = solving && step != STEP_RESULT;
  assign next_step = step + 5'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      divide_load <= 1'b0;
      divide_negate <= 1'b0;
      divide_check <= 1'b0;
      divide_step <= 1'b0;
      second_axis <= 1'b0;
    end else begin
      divide_load <= advance && (next_step == STEP_X_LOAD || next_step == STEP_Y_LOAD);
      divide_negate <= advance && (next_step == STEP_X_NEGATE || next_step == STEP_Y_NEGATE);
      divide_check <= advance && (next_step == STEP_X_CHECK || next_step == STEP_Y_CHECK);
      divide_step <= advance && ((next_step > STEP_X_CHECK && next_step < STEP_Y_LOAD) || (next_step > STEP_Y_CHECK && next_step < STEP_RESULT));
      second_axis <= advance && next_step >= STEP_Y_LOAD;
    end
  end

  assign load_divisor = solving && (step == STEP_DETERMINANT || (step == STEP_AXIS && !det_ok));
  assign divisor_in = (step == STEP_DETERMINANT) ? product : 55'($signed(x_larger ? sxx : syy));
  assign axis_numerator = second_axis ? sye : sxe;
  assign numerator = det_ok ? product : 55'($signed(axis_numerator));

  ddb_solver_divider u_divider (
    .clk          (clk),
    .scan_en      (scan_en),
    .load_divisor (load_divisor),
    .divisor_in   (divisor_in),
    .load         (divide_load),
    .numerator    (numerator),
    .negate       (divide_negate),
    .check        (divide_check),
    .step         (divide_step),
    .quotient     (quotient)
  );

  always_ff @(posedge clk) begin
    if (solving && step == STEP_Y_LOAD)
      quotient_x <= quotient;
  end

  // New shift, clamped to one pixel
  assign sum_x = 7'($signed(applied_x)) + (solve_x ? quotient_x : 7'd0);
  assign sum_y = 7'($signed(applied_y)) + (solve_y ? quotient : 7'd0);
  assign next_x = clamp_shift(sum_x);
  assign next_y = clamp_shift(sum_y);

  // Configuration word
  assign output_free = !result_valid || res_ready;
  assign finish = solving && step == STEP_RESULT && output_free;

  ddb_clock_gate u_result_gate (
    .clk     (clk),
    .en      (finish),
    .scan_en (scan_en),
    .gclk    (result_gclk)
  );

  always_ff @(posedge result_gclk) begin
    result_patch <= patch;
    result_data <= {parity, patch_row + 11'd2, next_y, next_x};
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      result_valid <= 1'b0;
    else if (finish)
      result_valid <= 1'b1;
    else if (res_ready)
      result_valid <= 1'b0;
  end

  // Both handshakes close in the first cycle of a reset, before their registers clear
  assign res_valid = result_valid && rst_n;
  assign res_word = {1'b1, 1'b0, result_patch[5:2], 4'b1000, result_patch[1:0], result_data};

  // A patch's three words arrive together and in order
  property sum_group_in_order;
    @(posedge clk) disable iff (rst_n !== 1'b1)
    accept |-> in_order;
  endproperty

  assert property (sum_group_in_order)
    else $error("sum word %0d of patch %0d out of its group", word_number, word_patch);

endmodule
