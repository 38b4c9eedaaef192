module snook_reset_ctrl
  import snook_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 cfg_clk,
  input  logic                 core_rst_n,
  input  logic                 cfg_rst_n,
  output logic [NUM_TILES-1:0] tile_rst_n,
  output logic                 dealer_rst_n,
  output logic                 cfg_sync_rst_n
);

  localparam int COLUMN_TILES = NUM_TILES / NUM_COLUMNS;

  logic                   core_sync_rst_n;
  logic                   north_rst_n;
  logic [NUM_COLUMNS-1:0] column_rst_n;
  logic [2:0]             release_delay;

  // synchronizers
  snook_sync u_core_sync (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .async_in (core_rst_n),
    .sync_out (core_sync_rst_n)
  );

  snook_sync u_cfg_sync (
    .clk      (cfg_clk),
    .rst_n    (1'b1),
    .async_in (cfg_rst_n),
    .sync_out (cfg_sync_rst_n)
  );

  // tile reset pipeline
  always_ff @(posedge core_clk) begin
    north_rst_n <= core_sync_rst_n;
  end

  // keep the copies apart, one for each column and one for each tile, or
  // synthesis merges them; both stages sit in the south strip, since the
  // channels between tiles hold no rows
  for (genvar c = 0; c < NUM_COLUMNS; c++) begin : g_column
    (* keep *)
    always_ff @(posedge core_clk) begin
      column_rst_n[c] <= north_rst_n;
    end
  end

  for (genvar i = 0; i < NUM_TILES; i++) begin : g_tile
    (* keep *)
    always_ff @(posedge core_clk) begin
      tile_rst_n[i] <= column_rst_n[i / COLUMN_TILES];
    end
  end

  // dealer reset
  // the release delay is cleared while the synchronizer output is low, since
  // a plain delay line would release the dealer for one cycle in the middle
  // of a reset of minimum length
  always_ff @(posedge core_clk) begin
    release_delay <= {release_delay[1:0], north_rst_n} & {3{core_sync_rst_n}};
    dealer_rst_n <= core_sync_rst_n & release_delay[2];
  end

endmodule
