// Reset synchronizers and the core reset tree
//
// The synchronized core reset passes four registered stages (root, branch,
// sub-branch, leaf) to every tile and to each of the top's core units, so all
// of them leave reset in the same cycle. The port registers take theirs from
// leaves on the sub-branch level, so the ports close one cycle before the
// logic behind them is reset. Each domain also gets a synchronized copy of the
// other's reset for the two handshakes.
module ddb_reset_tree (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  output logic [15:0] tile_rst_n,
  output logic        linebuf_rst_n,
  output logic        solver_rst_n,
  output logic        merge_rst_n,
  output logic        cfg_rst_n,
  output logic        control_rst_n,
  output logic [2:0]  port_rst_n,
  output logic        fabric_reset_n,
  output logic        fabric_reset_core_n,
  output logic        core_reset_fabric_n
);

  // Core reset synchronizer
  logic core_sync_n;

  ddb_sync u_core_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_sync_n)
  );

  // Tree stages
  // Leaves of one branch hold equal values, so they are kept apart to let
  // each sit beside its own tile or unit.
  (* dont_touch = "true" *) logic        root_n;
  (* dont_touch = "true" *) logic        top_branch_n;
  (* dont_touch = "true" *) logic [1:0]  row_branch_n;
  (* dont_touch = "true" *) logic        top_sub_n;
  (* dont_touch = "true" *) logic [3:0]  row_sub_n;
  (* dont_touch = "true" *) logic [4:0]  top_leaf_n;
  (* dont_touch = "true" *) logic [2:0]  port_leaf_n;
  (* dont_touch = "true" *) logic [15:0] tile_leaf_n;

  always_ff @(posedge core_clk) begin
    root_n <= core_sync_n;

    top_branch_n <= root_n;
    row_branch_n <= {2{root_n}};

    top_sub_n <= top_branch_n;
    port_leaf_n <= {3{top_branch_n}};
    row_sub_n <= {{2{row_branch_n[1]}}, {2{row_branch_n[0]}}};

    top_leaf_n <= {5{top_sub_n}};
    for (int tile = 0; tile < 16; tile++)
      tile_leaf_n[tile] <= row_sub_n[tile / 4];
  end

  assign tile_rst_n = tile_leaf_n;
  assign linebuf_rst_n = top_leaf_n[0];
  assign solver_rst_n = top_leaf_n[1];
  assign merge_rst_n = top_leaf_n[2];
  assign cfg_rst_n = top_leaf_n[3];
  assign control_rst_n = top_leaf_n[4];

  // die port, reference port, record output
  assign port_rst_n = port_leaf_n;

  // Fabric reset synchronizer
  ddb_sync u_fabric_sync (
    .clk (fabric_clk),
    .d   (fabric_rst_n),
    .q   (fabric_reset_n)
  );

  // Cross copies for the handshakes
  ddb_sync u_fabric_to_core (
    .clk (core_clk),
    .d   (fabric_reset_n),
    .q   (fabric_reset_core_n)
  );

  ddb_sync u_core_to_fabric (
    .clk (fabric_clk),
    .d   (control_rst_n),
    .q   (core_reset_fabric_n)
  );

endmodule
