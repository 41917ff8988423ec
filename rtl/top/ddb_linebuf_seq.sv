// Sweep sequencer of the line buffers.
// A sweep runs in a frame of 134 positions, and each position issues at most
// one SRAM operation of a fixed table: every word is read twice and, when the
// sweep writes an input line, written back after its second read. The next
// frame is decided at position 114, so sweep_start comes 22 cycles before the
// first window column of that sweep is on the window bus. The SRAM controls and
// the strips' selects leave as next-cycle values, which every strip registers
// for itself.
module ddb_linebuf_seq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        die_head_valid,
  input  logic        die_head_next,
  input  logic        die_head_sol,
  input  logic        die_head_sof,
  input  logic        die_head_eos,
  input  logic        ref_head_valid,
  input  logic        ref_head_next,
  output logic        beat_pop,
  output logic        ram_ce_next,
  output logic        ram_we_next,
  output logic [5:0]  ram_addr_next,
  output logic        left_next,
  output logic        right_next,
  output logic        halo_load,
  output logic        read_load,
  output logic [4:0]  write_ref_slot_next,
  output logic [2:0]  write_die_slot_next,
  output logic [3:0]  column_next,
  output logic [29:0] ref_sel_next,
  output logic [2:0]  die_sel_next,
  output logic [7:0]  control,
  output logic        sweep_start,
  output logic        sweep_swath_first
);

  localparam logic [7:0] LastPosition = 8'd133;
  localparam logic [7:0] DecidePosition = 8'd114;
  localparam logic [7:0] ParkPosition = 8'd2;

  function automatic logic [4:0] slot_back5(input logic [4:0] slot, input logic [2:0] back);
    case (back)
      3'd0: slot_back5 = slot;
      3'd1: slot_back5 = {slot[0], slot[4:1]};
      3'd2: slot_back5 = {slot[1:0], slot[4:2]};
      3'd3: slot_back5 = {slot[2:0], slot[4:3]};
      3'd4: slot_back5 = {slot[3:0], slot[4]};
      default: slot_back5 = 5'd0;
    endcase
  endfunction

  function automatic logic [2:0] slot_back3(input logic [2:0] slot, input logic [1:0] back);
    case (back)
      2'd0: slot_back3 = slot;
      2'd1: slot_back3 = {slot[0], slot[2:1]};
      2'd2: slot_back3 = {slot[1:0], slot[2]};
      default: slot_back3 = 3'd0;
    endcase
  endfunction

  // frame
  logic [7:0]  position;
  logic        hold;
  logic        frame_sweep;
  logic        attached;
  logic        prev_attached;
  logic        next_sweep;

  // lines written, bit 0 the newest
  logic        any_line;
  logic [1:0]  lag;
  logic [2:0]  line_sof;
  logic [2:0]  line_eos;
  logic [4:0]  write_ref_slot;
  logic [2:0]  write_die_slot;

  // window lines
  logic [4:0]  window_row;
  logic        window_deep;
  logic        parity;

  // beats of the attached line
  logic [7:0]  beat_count;
  logic [2:0]  staged;

  // SRAM operation in progress
  logic        ram_ce;
  logic        ram_we;
  logic        word_left;
  logic        word_right;
  logic        read_half_b;
  logic        token_1_valid;
  logic        token_1_b;
  logic        token_1_left;
  logic        token_1_right;
  logic        token_2_valid;
  logic        token_2_b;
  logic        token_2_left;
  logic        token_2_right;

  // window descriptors of the next and the current sweep
  logic        next_emit;
  logic [24:0] next_ref;
  logic [4:0]  next_bypass;
  logic [2:0]  next_die;
  logic [4:0]  next_line;
  logic        current_emit;
  logic [24:0] current_ref;
  logic [4:0]  current_bypass;
  logic [2:0]  current_die;
  logic [4:0]  current_line;

  logic        head_valid;
  logic        head_next;
  logic        head_start;
  logic        parked;
  logic        new_frame;
  logic        attach_now;
  logic        line_open;
  logic        write_line;
  logic        room;
  logic        first_beat;
  logic        last_beat;
  logic [2:0]  staged_next;
  logic        beats_ready;
  logic [7:0]  candidate;
  logic        candidate_sweep;
  logic        candidate_attached;
  logic        candidate_prev_attached;
  logic        a_point;
  logic        stall;
  logic        read_slot;
  logic        line_slot;
  logic        do_read;
  logic        do_write;
  logic        half_b;
  logic [5:0]  addr;
  logic        emit_ok;
  logic        start_cond;
  logic        decide;
  logic        window_first;
  logic        window_last;
  logic        window_near_end;
  logic        second_line;
  logic [1:0]  newest_back;
  logic [4:0]  row_next;
  logic        deep_next;
  logic        parity_next;
  logic signed [3:0] clamp_low;
  logic signed [3:0] clamp_high;
  logic signed [3:0] offset;
  logic signed [3:0] back;
  logic [24:0] ref_plan;
  logic [4:0]  bypass_plan;
  logic        first_load;
  logic        second_load;
  logic [1:0]  load_column;
  logic        load_left;
  logic        first_column;
  logic        last_column;

  // joined heads
  assign head_valid = die_head_valid & ref_head_valid;
  assign head_next = die_head_next & ref_head_next;
  assign head_start = head_valid & die_head_sol;

  // attach an input line
  // Within a swath the next line is certain, so the sweep takes it and waits
  // for its beats. After a swath's end it takes a line only if one is waiting.
  assign parked = ~frame_sweep & (position == ParkPosition);
  assign new_frame = ~hold & ~parked & (position == LastPosition);
  assign attach_now = frame_sweep & ~attached & ~hold & (position >= 8'd4) & (position <= 8'd6) & ((any_line & ~line_eos[0]) | head_start);

  // beats into staging
  assign line_open = attach_now | (attached & ~beat_count[7]);
  assign write_line = ram_we & ~word_left & ~word_right;
  assign room = ~staged[2] | write_line;
  assign beat_pop = line_open & head_valid & room;
  assign first_beat = beat_pop & (attach_now | (beat_count == 8'd0));
  assign last_beat = beat_pop & ~attach_now & (beat_count == 8'd127);
  assign staged_next = staged + 3'(beat_pop) - (write_line ? 3'd4 : 3'd0);

  // A word is written in the cycle after the read that follows its second
  // read, so that read waits until the word's fourth beat is staged by then.
  // A beat that reaches the heads next cycle counts, because at one beat a
  // cycle each port's buffer holds a single beat and would otherwise stall
  // every word.
  assign beats_ready = (staged_next == 3'd4) | ((staged_next == 3'd3) & head_next);

  // next position
  always_comb begin
    if (parked)
      candidate = start_cond ? DecidePosition + 8'd1 : ParkPosition;
    else if (hold)
      candidate = position;
    else if (position == LastPosition)
      candidate = 8'd0;
    else
      candidate = position + 8'd1;
  end

  assign candidate_sweep = new_frame ? next_sweep : frame_sweep;
  assign candidate_attached = ~new_frame & (attached | attach_now);
  assign candidate_prev_attached = new_frame ? attached : prev_attached;
  assign a_point = (candidate[1:0] == 2'b11) & (candidate >= 8'd7);
  assign stall = candidate_attached & a_point & ~beats_ready;

  // operation table
  assign read_slot = (candidate == 8'd0) | (candidate == 8'd2) | (candidate[0] & (candidate >= 8'd3));
  assign line_slot = (candidate[1:0] == 2'b00) & (candidate >= 8'd8) & (candidate <= 8'd132);
  assign do_read = candidate_sweep & read_slot & ~stall;
  assign do_write = (line_slot & candidate_attached) | ((candidate == 8'd4) & candidate_sweep & any_line) | ((candidate == 8'd1) & candidate_prev_attached);
  assign half_b = (candidate == 8'd2) | ((candidate[1:0] == 2'b01) & (candidate >= 8'd5));

  always_comb begin
    if (candidate == 8'd1)
      addr = 6'd33;
    else if (candidate[0])
      addr = candidate[7:2] + 6'(candidate[1]);
    else if ((candidate[1:0] == 2'b00) && (candidate != 8'd0))
      addr = candidate[7:2] - 6'd1;
    else
      addr = 6'd0;
  end

  assign left_next = addr == 6'd0;
  assign right_next = addr == 6'd33;

  // next sweep
  always_comb begin
    case (lag)
      2'd3: emit_ok = 1'b1;
      2'd2: emit_ok = line_eos[1] | line_eos[0];
      2'd1: emit_ok = line_eos[0];
      default: emit_ok = 1'b0;
    endcase
  end

  assign start_cond = attached | emit_ok | head_start;
  assign decide = (frame_sweep & ~hold & (position == DecidePosition)) | (parked & start_cond);

  // window line of the next sweep
  always_comb begin
    window_first = 1'b0;
    window_last = 1'b0;
    window_near_end = 1'b0;
    case (lag)
      2'd1: begin
        window_first = line_sof[0];
        window_last = line_eos[0];
      end
      2'd2: begin
        window_first = line_sof[1];
        window_last = line_eos[1];
        window_near_end = line_eos[0];
      end
      2'd3: begin
        window_first = line_sof[2];
        window_last = line_eos[2];
        window_near_end = line_eos[1];
      end
      default: begin
      end
    endcase
  end

  assign newest_back = lag - 2'd1;
  assign second_line = ~window_first & (window_row == 5'd0) & ~window_deep;
  assign row_next = window_first ? 5'd0 : window_row + 5'd1;
  assign deep_next = ~window_first & (window_deep | (window_row == 5'd31));
  assign parity_next = parity ^ window_first;

  // edge rule as slot selection
  // Each of the five reference lines is named by how many lines it lies
  // before the newest one written; zero means word 0 has not been written
  // with it yet and the staging register supplies it.
  always_comb begin
    clamp_low = window_first ? 4'sd0 : (second_line ? -4'sd1 : -4'sd2);
    clamp_high = window_last ? 4'sd0 : (window_near_end ? 4'sd1 : 4'sd2);
    for (int d = 0; d < 5; d++) begin
      offset = 4'(d) - 4'sd2;
      if (offset < clamp_low)
        offset = clamp_low;
      if (offset > clamp_high)
        offset = clamp_high;
      back = $signed({2'b00, newest_back}) - offset;
      ref_plan[5*d +: 5] = slot_back5(write_ref_slot, back[2:0]);
      bypass_plan[d] = back == 4'sd0;
    end
  end

  // frame state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= ParkPosition;
      hold <= 1'b0;
      frame_sweep <= 1'b0;
      attached <= 1'b0;
      prev_attached <= 1'b0;
      next_sweep <= 1'b0;
    end else begin
      position <= candidate;
      hold <= stall;
      if (decide)
        next_sweep <= start_cond;
      if (new_frame) begin
        frame_sweep <= next_sweep;
        prev_attached <= attached;
        attached <= 1'b0;
      end else if (attach_now) begin
        attached <= 1'b1;
      end
    end
  end

  // lines and beats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      any_line <= 1'b0;
      lag <= 2'd0;
      line_sof <= 3'd0;
      line_eos <= 3'd0;
      beat_count <= 8'd0;
      staged <= 3'd0;
    end else begin
      lag <= lag + 2'(attach_now) - 2'(decide & emit_ok);
      staged <= staged_next;
      if (attach_now) begin
        any_line <= 1'b1;
        line_sof <= {line_sof[1:0], first_beat & die_head_sof};
        line_eos <= {line_eos[1:0], 1'b0};
        beat_count <= 8'(beat_pop);
      end else begin
        if (first_beat)
          line_sof[0] <= die_head_sof;
        if (last_beat)
          line_eos[0] <= die_head_eos;
        beat_count <= beat_count + 8'(beat_pop);
      end
    end
  end

  // write slots of the newest line, reset through the next value so that the
  // strips' copies are reset with it
  always_comb begin
    if (!rst_n) begin
      write_ref_slot_next = 5'b10000;
      write_die_slot_next = 3'b100;
    end else if (attach_now) begin
      write_ref_slot_next = {write_ref_slot[3:0], write_ref_slot[4]};
      write_die_slot_next = {write_die_slot[1:0], write_die_slot[2]};
    end else begin
      write_ref_slot_next = write_ref_slot;
      write_die_slot_next = write_die_slot;
    end
  end

  always_ff @(posedge clk) begin
    write_ref_slot <= write_ref_slot_next;
    write_die_slot <= write_die_slot_next;
  end

  // window lines and descriptors
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_row <= 5'd0;
      window_deep <= 1'b0;
      parity <= 1'b1;
      next_emit <= 1'b0;
      next_line <= 5'd0;
      current_emit <= 1'b0;
      current_line <= 5'd0;
      sweep_start <= 1'b0;
      sweep_swath_first <= 1'b0;
    end else begin
      sweep_start <= decide & start_cond;
      sweep_swath_first <= decide & emit_ok & window_first;
      if (decide) begin
        next_emit <= emit_ok;
        next_line <= {(row_next == 5'd31) | window_last, parity_next, window_last, window_first, row_next == 5'd0};
      end
      if (decide & emit_ok) begin
        window_row <= row_next;
        window_deep <= deep_next;
        parity <= parity_next;
      end
      if ((position == 8'd0) && !hold) begin
        current_emit <= next_emit;
        current_line <= next_line;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      next_ref <= ref_plan;
      next_bypass <= bypass_plan;
      next_die <= slot_back3(write_die_slot, newest_back);
    end
    if ((position == 8'd0) && !hold) begin
      current_ref <= next_ref;
      current_bypass <= next_bypass;
      current_die <= next_die;
    end
  end

  // SRAM operation of the next cycle
  assign ram_ce_next = rst_n & (do_read | do_write);
  assign ram_we_next = rst_n & do_write;
  assign ram_addr_next = addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
      word_left <= 1'b0;
      word_right <= 1'b0;
      read_half_b <= 1'b0;
      halo_load <= 1'b0;
    end else begin
      ram_ce <= do_read | do_write;
      ram_we <= do_write;
      word_left <= left_next;
      word_right <= right_next;
      read_half_b <= half_b;
      halo_load <= do_write & (candidate == 8'd8);
    end
  end

  // read tokens, one per read, for the read register and the bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_1_valid <= 1'b0;
      token_2_valid <= 1'b0;
    end else begin
      token_1_valid <= ram_ce & ~ram_we;
      token_2_valid <= token_1_valid;
    end
  end

  always_ff @(posedge clk) begin
    token_1_b <= read_half_b;
    token_1_left <= word_left;
    token_1_right <= word_right;
    token_2_b <= token_1_b;
    token_2_left <= token_1_left;
    token_2_right <= token_1_right;
  end

  assign read_load = token_1_valid;

  // bank selects
  // A read gives its first column to the bank two cycles after the read and
  // its second column three cycles after; word 0 gives columns 1 and 2, then 3,
  // and word 33 columns 0 and 1, then 2.
  assign first_load = token_1_valid;
  assign second_load = token_2_valid & (~token_2_b | (~token_2_left & ~token_2_right));
  assign first_column = first_load & token_1_left & ~token_1_b;
  assign last_column = first_load & token_1_right & token_1_b;

  always_comb begin
    if (first_load) begin
      load_column = {token_1_b, token_1_left};
      load_left = token_1_left;
    end else begin
      load_column = token_2_b ? 2'd3 : (token_2_left ? 2'd2 : 2'd1);
      load_left = token_2_left;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      control <= 8'd0;
    else
      control <= {current_line, last_column, first_column, (first_load | second_load) & current_emit};
  end

  assign column_next = 4'b0001 << load_column;
  assign die_sel_next = current_die;

  always_comb begin
    for (int d = 0; d < 5; d++) begin
      if (load_left & current_bypass[d])
        ref_sel_next[6*d +: 6] = 6'b100000;
      else
        ref_sel_next[6*d +: 6] = {1'b0, current_ref[5*d +: 5]};
    end
  end

endmodule
