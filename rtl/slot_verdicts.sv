// Verdict flags of one slot bank

module slot_verdicts (
  input  logic            clk,
  input  logic            reset_stage_n,
  input  logic            test_mode,

  // posting ports, two per lane
  input  logic [3:0]      post_valid,
  input  logic [3:0][7:0] post_address,
  input  logic [3:0]      post_bad,
  input  logic [3:0]      abandon_valid,
  input  logic [3:0][7:0] abandon_address,

  // completed slot, read and cleared, by one-hot row and column
  input  logic [15:0]     row_select,
  input  logic [15:0]     column_select,
  input  logic            clear_valid,
  output logic            read_seen,
  output logic            read_bad
);

  logic [15:0][3:0] port_row;
  logic [15:0][3:0] port_column;
  logic [15:0][3:0] bad_column;
  logic [15:0][3:0] abandon_row;
  logic [15:0][3:0] abandon_column;
  logic [255:0]     seen;
  logic [255:0]     bad;
  logic [15:0]      picked_seen;
  logic [15:0]      picked_bad;

  // decode the posting ports by row and by column
  for (genvar p = 0; p < 4; p++) begin : g_port
    for (genvar i = 0; i < 16; i++) begin : g_line
      assign port_row[i][p] = post_valid[p] && post_address[p][7:4] == 4'(i);
      assign port_column[i][p] = post_address[p][3:0] == 4'(i);
      assign bad_column[i][p] = post_bad[p] && port_column[i][p];
      assign abandon_row[i][p] = abandon_valid[p] && abandon_address[p][7:4] == 4'(i);
      assign abandon_column[i][p] = abandon_address[p][3:0] == 4'(i);
    end
  end

  // one gated row of sixteen slots
  for (genvar row = 0; row < 16; row++) begin : g_row
    logic        row_reset_n;
    logic        row_clear;
    logic        row_enable;
    logic        row_clock;
    logic [15:0] row_seen;
    logic [15:0] row_bad;
    logic [15:0] hit;
    logic [15:0] bad_hit;
    logic [15:0] abandon_hit;
    logic [15:0] clear;

    // Give each row its own reset stage beside it. One stage for the whole
    // table, spread over 512 flops, missed the period by 137 ps in bank 4.
    (* keep *)
    always_ff @(posedge clk) begin
      row_reset_n <= reset_stage_n;
    end

    // Clear every slot of the row during reset instead of giving each flop
    // a reset term. A post in the first reset cycle is wiped later.
    assign row_clear = clear_valid && row_select[row];
    assign row_enable = |port_row[row] || |abandon_row[row] || row_clear || !row_reset_n;

    clock_gate u_gate (
      .clk(clk),
      .enable(row_enable),
      .test_mode(test_mode),
      .gated_clk(row_clock)
    );

    // merge the eight ports
    for (genvar column = 0; column < 16; column++) begin : g_column
      assign hit[column] = |(port_row[row] & port_column[column]);
      assign bad_hit[column] = |(port_row[row] & bad_column[column]);
      assign abandon_hit[column] = |(abandon_row[row] & abandon_column[column]);
      assign clear[column] = !row_reset_n || (row_clear && column_select[column]);
    end

    // Post over clear, so that a verdict at the clearing edge stays. An
    // abandoned packet's verdict sets only the bad flag, which reads as seen.
    always_ff @(posedge row_clock) begin
      row_seen <= hit | (row_seen & ~clear);
      row_bad <= bad_hit | abandon_hit | (row_bad & ~clear);
    end

    assign seen[16*row +: 16] = row_seen;
    assign bad[16*row +: 16] = row_bad;
  end

  // read the completing slot
  always_comb begin
    picked_seen = '0;
    picked_bad = '0;
    for (int row = 0; row < 16; row++) begin
      picked_seen = picked_seen | (seen[16*row +: 16] & {16{row_select[row]}});
      picked_bad = picked_bad | (bad[16*row +: 16] & {16{row_select[row]}});
    end
  end

  assign read_seen = |((picked_seen | picked_bad) & column_select);
  assign read_bad = |(picked_bad & column_select);

endmodule
