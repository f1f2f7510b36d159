// Ingress lane

module crg_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,
  input  logic         ig_valid,
  input  logic         ig_start,
  input  logic         ig_end,
  input  logic [5:0]   ig_bytes,
  input  logic [5:0]   ig_ctx,
  input  logic [10:0]  ig_slot,
  input  logic [255:0] ig_data,
  output logic         vd_valid,
  output logic [10:0]  vd_slot,
  output logic         vd_bad,
  output logic         vd_abandon_valid,
  output logic [10:0]  vd_abandon_slot,
  output logic         rsd_valid,
  output logic [15:0]  rsd_value,
  output logic         ev_bad,
  output logic         ev_dropped,
  output logic         ev_framing
);

  logic         reset_n;

  logic         beat_valid;
  logic         beat_start;
  logic         beat_end;
  logic [5:0]   beat_bytes;
  logic [5:0]   beat_ctx;
  logic [10:0]  beat_slot;
  logic [255:0] beat_data;

  logic         crc_valid;
  logic         crc_first;
  logic         crc_start;
  logic         crc_end;
  logic [5:0]   crc_bytes;
  logic [5:0]   crc_ctx;
  logic [10:0]  crc_slot;
  logic [31:0]  crc_value;

  logic         chunk_valid;
  logic         chunk_start;
  logic         chunk_end;
  logic [5:0]   chunk_bytes;
  logic [5:0]   chunk_ctx;
  logic [10:0]  chunk_slot;
  logic [31:0]  chunk_high;

  logic         finish_valid;
  logic [31:0]  finish_state;
  logic [5:0]   finish_padding;
  logic         finish_length_bad;
  logic [10:0]  finish_slot;
  logic         finish_unverified;
  logic         abandon_valid;
  logic [10:0]  abandon_slot;

  // register the reset at the pin
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // chains are stitched by the flow
  assign scan_out = 2'b00;

  lane_input u_input (
    .clk(clk),
    .reset_n(reset_n),
    .test_mode(test_mode),
    .ig_valid(ig_valid),
    .ig_start(ig_start),
    .ig_end(ig_end),
    .ig_bytes(ig_bytes),
    .ig_ctx(ig_ctx),
    .ig_slot(ig_slot),
    .ig_data(ig_data),
    .beat_valid(beat_valid),
    .beat_start(beat_start),
    .beat_end(beat_end),
    .beat_bytes(beat_bytes),
    .beat_ctx(beat_ctx),
    .beat_slot(beat_slot),
    .beat_data(beat_data)
  );

  lane_residue u_residue (
    .clk(clk),
    .reset_n(reset_n),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .rsd_valid(rsd_valid),
    .rsd_value(rsd_value)
  );

  lane_beat_crc u_beat_crc (
    .clk(clk),
    .reset_n(reset_n),
    .beat_valid(beat_valid),
    .beat_start(beat_start),
    .beat_end(beat_end),
    .beat_bytes(beat_bytes),
    .beat_ctx(beat_ctx),
    .beat_slot(beat_slot),
    .beat_data(beat_data),
    .crc_valid(crc_valid),
    .crc_first(crc_first),
    .crc_start(crc_start),
    .crc_end(crc_end),
    .crc_bytes(crc_bytes),
    .crc_ctx(crc_ctx),
    .crc_slot(crc_slot),
    .crc_value(crc_value)
  );

  lane_chunk u_chunk (
    .clk(clk),
    .reset_n(reset_n),
    .crc_valid(crc_valid),
    .crc_first(crc_first),
    .crc_start(crc_start),
    .crc_end(crc_end),
    .crc_bytes(crc_bytes),
    .crc_ctx(crc_ctx),
    .crc_slot(crc_slot),
    .crc_value(crc_value),
    .chunk_valid(chunk_valid),
    .chunk_start(chunk_start),
    .chunk_end(chunk_end),
    .chunk_bytes(chunk_bytes),
    .chunk_ctx(chunk_ctx),
    .chunk_slot(chunk_slot),
    .chunk_high(chunk_high)
  );

  lane_context u_context (
    .clk(clk),
    .reset_n(reset_n),
    .crc_valid(crc_valid),
    .crc_first(crc_first),
    .crc_start(crc_start),
    .crc_end(crc_end),
    .crc_bytes(crc_bytes),
    .crc_ctx(crc_ctx),
    .crc_slot(crc_slot),
    .crc_value(crc_value),
    .chunk_valid(chunk_valid),
    .chunk_start(chunk_start),
    .chunk_end(chunk_end),
    .chunk_bytes(chunk_bytes),
    .chunk_ctx(chunk_ctx),
    .chunk_slot(chunk_slot),
    .chunk_high(chunk_high),
    .finish_valid(finish_valid),
    .finish_state(finish_state),
    .finish_padding(finish_padding),
    .finish_length_bad(finish_length_bad),
    .finish_slot(finish_slot),
    .finish_unverified(finish_unverified),
    .abandon_valid(abandon_valid),
    .abandon_slot(abandon_slot),
    .ev_dropped(ev_dropped),
    .ev_framing(ev_framing)
  );

  lane_end_check u_end_check (
    .clk(clk),
    .reset_n(reset_n),
    .finish_valid(finish_valid),
    .finish_state(finish_state),
    .finish_padding(finish_padding),
    .finish_length_bad(finish_length_bad),
    .finish_slot(finish_slot),
    .finish_unverified(finish_unverified),
    .abandon_valid(abandon_valid),
    .abandon_slot(abandon_slot),
    .vd_valid(vd_valid),
    .vd_slot(vd_slot),
    .vd_bad(vd_bad),
    .vd_abandon_valid(vd_abandon_valid),
    .vd_abandon_slot(vd_abandon_slot),
    .ev_bad(ev_bad)
  );

endmodule
