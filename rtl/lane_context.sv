// Context loop

module lane_context (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        crc_valid,
  input  logic        crc_first,
  input  logic        crc_start,
  input  logic        crc_end,
  input  logic [5:0]  crc_bytes,
  input  logic [5:0]  crc_ctx,
  input  logic [10:0] crc_slot,
  input  logic [31:0] crc_value,
  input  logic        chunk_valid,
  input  logic        chunk_start,
  input  logic        chunk_end,
  input  logic [5:0]  chunk_bytes,
  input  logic [5:0]  chunk_ctx,
  input  logic [10:0] chunk_slot,
  input  logic [31:0] chunk_high,
  output logic        finish_valid,
  output logic [31:0] finish_state,
  output logic [5:0]  finish_padding,
  output logic        finish_length_bad,
  output logic [10:0] finish_slot,
  output logic        finish_unverified,
  output logic        abandon_valid,
  output logic [10:0] abandon_slot,
  output logic        ev_dropped,
  output logic        ev_framing
);

  localparam logic [1023:0] SHIFT_512 = crg_pkg::mul_rows(crg_pkg::x_pow(512));
  localparam logic [31:0] SEED_SHIFTED = crg_pkg::gf_mul(crg_pkg::CRC_SEED, crg_pkg::x_pow(512));

  logic [63:0] context_open;

  logic        match_recent;
  logic        match_older;
  logic        read_enable;
  logic [48:0] read_word;

  logic        write_enable;
  logic [5:0]  write_ctx;
  logic [31:0] write_state;
  logic [5:0]  write_count;
  logic        write_finish;
  logic        write_one_beat;
  logic [5:0]  write_padding;
  logic        write_length_bad;
  logic [10:0] write_slot;
  logic        write_unverified;
  logic [10:0] write_open_slot;
  logic        write_abandon;
  logic [10:0] write_abandon_slot;
  logic        write_dropped;
  logic        write_framing;
  logic        write_framing_extra;

  logic        older_enable;
  logic [31:0] older_state;
  logic [5:0]  older_count;
  logic        older_finish;
  logic        older_one_beat;
  logic [5:0]  older_padding;
  logic        older_length_bad;
  logic [10:0] older_slot;
  logic        older_unverified;
  logic [10:0] older_open_slot;
  logic        older_framing_extra;

  logic        second;
  logic        open_before;
  logic        live;
  logic        truncated;
  logic        packet_end;
  logic        continues;
  logic        finishes;
  logic        dropped;
  logic        dropped_end;
  logic        abandon_open;
  logic        abandon_cut;
  logic [31:0] state_before;
  logic [5:0]  count_before;
  logic [10:0] slot_before;
  logic [10:0] slot_after;
  logic [31:0] chunk_crc;
  logic [31:0] state_after;
  logic [5:0]  count_after;
  logic        too_short;
  logic        too_long;
  logic [5:0]  padding;

  // Read the context on the first beat of every chunk. A start beat needs the
  // slot of a packet that it abandons.
  assign read_enable = crc_valid && crc_first;

  ctx_ram u_ctx_ram (
    .clk(clk),
    .read_enable(read_enable),
    .read_address(crc_ctx),
    .read_data(read_word),
    .write_enable(write_enable),
    .write_address(write_ctx),
    .write_data({write_open_slot, write_count, write_state})
  );

  // Compare the read address with the chunk in the loop and the chunk being
  // written, to forward the newest match. The memory returns undefined data
  // when one address is read and written at one edge.
  always_ff @(posedge clk) begin
    match_recent <= crc_ctx == chunk_ctx;
    match_older <= crc_ctx == write_ctx;
  end

  // forward the newest state
  always_comb begin
    if (match_recent && write_enable) begin
      state_before = write_state;
      count_before = write_count;
      slot_before = write_open_slot;
    end else if (match_older && older_enable) begin
      state_before = older_state;
      count_before = older_count;
      slot_before = older_open_slot;
    end else begin
      state_before = read_word[31:0];
      count_before = read_word[37:32];
      slot_before = read_word[48:38];
    end
  end

  // classify the chunk
  assign second = crc_valid && !crc_first;
  assign open_before = context_open[chunk_ctx];
  assign live = chunk_start || open_before;
  assign truncated = !chunk_end && !second;
  assign packet_end = chunk_end || (second && crc_end);
  assign continues = chunk_valid && live && !truncated && !packet_end;
  assign finishes = chunk_valid && live && !truncated && packet_end;
  assign abandon_open = chunk_valid && chunk_start && open_before;
  assign abandon_cut = chunk_valid && live && truncated;
  assign dropped = chunk_valid && !live;
  assign dropped_end = dropped && packet_end;

  // keep the slot of the start beat for a packet that never ends
  assign slot_after = chunk_start ? chunk_slot : slot_before;

  // fold the chunk into the state
  assign chunk_crc = chunk_high ^ (second ? crc_value : 32'd0);

  always_comb begin
    if (chunk_start) begin
      state_after = SEED_SHIFTED ^ chunk_crc;
    end else begin
      state_after = crg_pkg::mul_apply(SHIFT_512, state_before) ^ chunk_crc;
    end
  end

  // count chunks, saturating
  always_comb begin
    if (chunk_start) begin
      count_after = 6'd1;
    end else if (&count_before) begin
      count_after = count_before;
    end else begin
      count_after = count_before + 6'd1;
    end
  end

  // check the length
  assign too_short = chunk_start && !(second && crc_bytes == 6'd32);
  assign too_long = !chunk_start && count_before[5];

  // count the padding bytes of the last chunk
  always_comb begin
    if (chunk_end) begin
      padding = 6'd0 - chunk_bytes;
    end else begin
      padding = 6'd32 - crc_bytes;
    end
  end

  // update the context flags
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      context_open <= '0;
    end else if (chunk_valid) begin
      context_open[chunk_ctx] <= continues;
    end
  end

  // register the write
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_enable <= 1'b0;
      write_finish <= 1'b0;
      write_abandon <= 1'b0;
      write_dropped <= 1'b0;
      write_framing <= 1'b0;
      write_framing_extra <= 1'b0;
    end else begin
      write_enable <= continues;
      write_finish <= finishes || dropped_end || abandon_cut;
      write_abandon <= abandon_open;
      write_dropped <= dropped;
      write_framing <= abandon_open || abandon_cut;
      write_framing_extra <= abandon_open && abandon_cut;
    end
  end

  always_ff @(posedge clk) begin
    write_ctx <= chunk_ctx;
    write_state <= state_after;
    write_count <= count_after;
    write_one_beat <= chunk_end || truncated;
    write_padding <= padding;
    write_length_bad <= too_short || too_long;
    write_unverified <= dropped || truncated;
    write_open_slot <= slot_after;
    if (truncated) begin
      write_slot <= slot_after;
    end else if (chunk_end) begin
      write_slot <= chunk_slot;
    end else begin
      write_slot <= crc_slot;
    end
    write_abandon_slot <= slot_before;
  end

  // hold the previous write for forwarding and alignment
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      older_enable <= 1'b0;
      older_finish <= 1'b0;
      older_framing_extra <= 1'b0;
    end else begin
      older_enable <= write_enable;
      older_finish <= write_finish;
      older_framing_extra <= write_framing_extra;
    end
  end

  always_ff @(posedge clk) begin
    older_state <= write_state;
    older_count <= write_count;
    older_one_beat <= write_one_beat;
    older_padding <= write_padding;
    older_length_bad <= write_length_bad;
    older_slot <= write_slot;
    older_unverified <= write_unverified;
    older_open_slot <= write_open_slot;
  end

  // Align finished packets to their end beat. A two-beat last chunk ends one
  // cycle later than a one-beat one, so it is taken from the older stage.
  always_comb begin
    if (older_finish && !older_one_beat) begin
      finish_valid = 1'b1;
      finish_state = older_state;
      finish_padding = older_padding;
      finish_length_bad = older_length_bad;
      finish_slot = older_slot;
      finish_unverified = older_unverified;
    end else begin
      finish_valid = write_finish && write_one_beat;
      finish_state = write_state;
      finish_padding = write_padding;
      finish_length_bad = write_length_bad;
      finish_slot = write_slot;
      finish_unverified = write_unverified;
    end
  end

  // post an abandoned packet's verdict at the edge of a one-beat finish
  assign abandon_valid = write_abandon;
  assign abandon_slot = write_abandon_slot;

  // register the events
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ev_dropped <= 1'b0;
      ev_framing <= 1'b0;
    end else begin
      ev_dropped <= write_dropped;
      ev_framing <= write_framing || older_framing_extra;
    end
  end

endmodule
