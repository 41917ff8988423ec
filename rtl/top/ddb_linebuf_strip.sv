// One strip's line buffer: staging, halo registers, SRAM, read register and
// the column and slot select in front of the window bank.
// Beats shift into a four-column staging register, and every word is written
// back from the read register with the newest line's bytes in its slots.
// Word 0 takes the west neighbour's last three staged columns and word 33 the
// east neighbour's first three, held from the write of word 1. The SRAM
// controls and all selects are registered here from the sequencer's next
// values, so none of them fans out across the strips.
module ddb_linebuf_strip #(
  parameter bit FIRST = 1'b0,
  parameter bit LAST  = 1'b0
) (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [7:0]   beat_ref,
  input  logic [7:0]   beat_die,
  input  logic         beat_pop,
  input  logic         ram_ce_next,
  input  logic         ram_we_next,
  input  logic [5:0]   ram_addr_next,
  input  logic         left_next,
  input  logic         right_next,
  input  logic [4:0]   write_ref_slot_next,
  input  logic [2:0]   write_die_slot_next,
  input  logic         read_load,
  input  logic         halo_load,
  input  logic [3:0]   column_next,
  input  logic [29:0]  ref_sel_next,
  input  logic [2:0]   die_sel_next,
  input  logic [47:0]  west_stage,
  input  logic [47:0]  east_stage,
  output logic [63:0]  stage,
  output logic [47:0]  window_pixels
);

  logic         stage_clk;
  logic         read_clk;
  logic         halo_clk;
  logic [255:0] read_data;
  logic [255:0] read_word;
  logic         ram_ce;
  logic         ram_we;
  logic [5:0]   ram_addr;
  logic         word_left;
  logic         word_right;
  logic [4:0]   write_ref_slot;
  logic [2:0]   write_die_slot;
  logic [3:0]   column_sel;
  logic [29:0]  ref_sel;
  logic [2:0]   die_sel;
  logic [63:0]  column;
  logic [7:0]   bypass;
  logic [255:0] write_data;
  logic [47:0]  left_halo;
  logic [47:0]  right_halo;
  logic [63:0]  new_pixels;

  // staging, one column of both streams per beat
  ddb_clock_gate u_stage_gate (
    .clk     (clk),
    .en      (beat_pop),
    .scan_en (scan_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage <= {beat_die, beat_ref, stage[63:16]};
  end

  // halo registers, loaded with the write of word 1
  if (FIRST || !LAST) begin : g_halo_gate
    ddb_clock_gate u_halo_gate (
      .clk     (clk),
      .en      (halo_load),
      .scan_en (scan_en),
      .gclk    (halo_clk)
    );
  end

  // Strip 0 repeats column 0 as its left halo.
  if (FIRST) begin : g_left_edge
    logic [15:0] column_zero;

    always_ff @(posedge halo_clk) begin
      column_zero <= stage[15:0];
    end

    assign left_halo = {3{column_zero}};
  end else begin : g_left_neighbour
    assign left_halo = west_stage;
  end

  // Strip 15 repeats column 2047 as its right halo.
  if (LAST) begin : g_right_edge
    assign right_halo = {3{stage[63:48]}};
  end else begin : g_right_neighbour
    logic [47:0] right_columns;

    always_ff @(posedge halo_clk) begin
      right_columns <= east_stage;
    end

    assign right_halo = right_columns;
  end

  // SRAM controls and write-back selects
  always_ff @(posedge clk) begin
    ram_ce <= ram_ce_next;
    ram_we <= ram_we_next;
    ram_addr <= ram_addr_next;
    word_left <= left_next;
    word_right <= right_next;
    write_ref_slot <= write_ref_slot_next;
    write_die_slot <= write_die_slot_next;
  end

  // new line's pixels by word column
  assign new_pixels[15:0] = word_right ? right_halo[15:0] : stage[15:0];
  assign new_pixels[31:16] = word_left ? left_halo[15:0] : (word_right ? right_halo[31:16] : stage[31:16]);
  assign new_pixels[47:32] = word_left ? left_halo[31:16] : (word_right ? right_halo[47:32] : stage[47:32]);
  assign new_pixels[63:48] = word_left ? left_halo[47:32] : stage[63:48];

  // write-back into the newest line's slots
  for (genvar j = 0; j < 4; j++) begin : g_column
    for (genvar s = 0; s < 5; s++) begin : g_ref_slot
      assign write_data[64*j + 8*s +: 8] = write_ref_slot[s] ? new_pixels[16*j +: 8] : read_word[64*j + 8*s +: 8];
    end
    for (genvar s = 0; s < 3; s++) begin : g_die_slot
      assign write_data[64*j + 40 + 8*s +: 8] = write_die_slot[s] ? new_pixels[16*j + 8 +: 8] : read_word[64*j + 40 + 8*s +: 8];
    end
  end

  // SRAM and read register
  ddb_linebuf_ram u_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (write_data),
    .rdata (read_data)
  );

  ddb_clock_gate u_read_gate (
    .clk     (clk),
    .en      (read_load),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word <= read_data;
  end

  // column and slot select
  // The newest line's left halo is not in word 0 yet, so its bytes come from
  // the same source that word 0 is written from.
  always_ff @(posedge clk) begin
    column_sel <= column_next;
    ref_sel <= ref_sel_next;
    die_sel <= die_sel_next;
  end

  always_comb begin
    column = 64'd0;
    for (int c = 0; c < 4; c++)
      column = column | ({64{column_sel[c]}} & read_word[64*c +: 64]);
  end

  always_comb begin
    bypass = 8'd0;
    for (int c = 1; c < 4; c++)
      bypass = bypass | ({8{column_sel[c]}} & left_halo[16*(c-1) +: 8]);
  end

  always_comb begin
    for (int d = 0; d < 5; d++) begin
      window_pixels[8*d +: 8] = {8{ref_sel[6*d + 5]}} & bypass;
      for (int s = 0; s < 5; s++)
        window_pixels[8*d +: 8] = window_pixels[8*d +: 8] | ({8{ref_sel[6*d + s]}} & column[8*s +: 8]);
    end
    window_pixels[47:40] = 8'd0;
    for (int s = 0; s < 3; s++)
      window_pixels[47:40] = window_pixels[47:40] | ({8{die_sel[s]}} & column[40 + 8*s +: 8]);
  end

endmodule
