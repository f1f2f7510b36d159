// Slot store bank

module slot_bank #(
  parameter int BANK = 0
) (
  input  logic             clk,
  input  logic             reset_stage_n,
  input  logic             test_mode,

  // folded segment
  input  logic             fold_valid,
  input  logic [10:0]      fold_slot,
  input  logic [4:0]       fold_segment,
  input  logic             fold_last,
  input  logic [11:0]      fold_length,
  input  logic             fold_poison,
  input  logic [31:0]      fold_crc,

  // store clearing
  input  logic             sweep_busy,
  input  logic [7:0]       sweep_address,

  // verdicts from the lanes, carried one stage
  input  logic [3:0]       carry_valid,
  input  logic [3:0][10:0] carry_slot,
  input  logic [3:0]       carry_bad,
  input  logic [3:0]       carry_abandon_valid,
  input  logic [3:0][10:0] carry_abandon_slot,

  // parity error injection
  input  logic             parity_inject,
  output logic             parity_inject_used,

  // completed slot
  output logic             done_valid,
  output logic [10:0]      done_slot,
  output logic [31:0]      done_partial,
  output logic [11:0]      done_length,
  output logic [1:0]       done_flags,

  // verdicts of the completed slot, one cycle later
  output logic             verdict_valid,
  output logic [1:0]       verdict_flags,

  // event pulses
  output logic             duplicate_event,
  output logic             parity_event,
  output logic             format_event
);

  localparam logic [2:0] BANK_INDEX = 3'(BANK);

  // segments up to the last one
  function automatic logic [31:0] segment_extent(input logic [4:0] last_number);
    logic [31:0] extent;
    for (int i = 0; i < 32; i++) begin
      extent[i] = 5'(i) <= last_number;
    end
    return extent;
  endfunction

  logic             arrive_valid;
  logic [7:0]       arrive_address;
  logic [4:0]       arrive_segment;
  logic             arrive_last;
  logic [11:0]      arrive_length;
  logic             arrive_poison;
  logic [31:0]      arrive_crc;

  logic             merge_valid;
  logic [7:0]       merge_address;
  logic [4:0]       merge_segment;
  logic [31:0]      merge_select;
  logic             merge_last;
  logic [11:0]      merge_length;
  logic [31:0]      merge_extent;
  logic             merge_length_bad;
  logic             merge_poison;
  logic [31:0]      merge_crc;
  logic             merge_parity_low;
  logic             merge_parity_high;

  logic             memory_enable;
  logic             memory_write;
  logic [7:0]       memory_address;
  logic [33:0]      crc_read;
  logic [63:0]      meta_read;
  logic [33:0]      crc_write;
  logic [63:0]      meta_write;

  logic [31:0]      bitmap_read;
  logic [11:0]      length_read;
  logic [4:0]       last_number_read;
  logic             last_read;
  logic             poison_read;
  logic             format_read;
  logic             live;
  logic             duplicate;
  logic             parity_error;
  logic [31:0]      partial;
  logic             parity_low;
  logic             parity_high;
  logic [31:0]      bitmap;
  logic             take_last;
  logic             second_last;
  logic [31:0]      extent_read;
  logic             last;
  logic [11:0]      length;
  logic [4:0]       last_number;
  logic [31:0]      extent;
  logic             complete;
  logic             poison;
  logic             format_flag;
  logic             overrun;
  logic             inject;
  logic             keep_word;
  logic             format_found;

  logic             reset_n;
  logic [3:0]       carry_local;
  logic [3:0][7:0]  carry_address;
  logic [3:0]       post_local;
  logic [3:0][7:0]  post_address;
  logic [3:0]       post_bad;
  logic [3:0]       abandon_local;
  logic [3:0][7:0]  abandon_address;
  logic [3:0]       post_abandon;
  logic [3:0][7:0]  post_abandon_address;
  logic [15:0]      done_row;
  logic [15:0]      done_column;
  logic             read_seen;
  logic             read_bad;

  // take the bank's own reset stage
  (* keep *)
  always_ff @(posedge clk) begin
    reset_n <= reset_stage_n;
  end

  // take the segments of this bank
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      arrive_valid <= 1'b0;
    end else begin
      arrive_valid <= fold_valid && fold_slot[10:8] == BANK_INDEX;
    end
  end

  always_ff @(posedge clk) begin
    arrive_address <= fold_slot[7:0];
    arrive_segment <= fold_segment;
    arrive_last <= fold_last;
    arrive_length <= fold_length;
    arrive_poison <= fold_poison;
    arrive_crc <= fold_crc;
  end

  // prepare the merge during the read
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= arrive_valid;
    end
  end

  always_ff @(posedge clk) begin
    merge_address <= arrive_address;
    merge_segment <= arrive_segment;
    merge_select <= 32'd1 << arrive_segment;
    merge_extent <= segment_extent(arrive_segment);
    merge_last <= arrive_last;
    merge_length <= arrive_length;
    merge_length_bad <= crg_pkg::output_length_bad(arrive_length);
    merge_poison <= arrive_poison;
    merge_crc <= arrive_crc;
    merge_parity_low <= ^arrive_crc[15:0];
    merge_parity_high <= ^arrive_crc[31:16];
  end

  // read on arrival, write back on the next cycle
  assign memory_write = merge_valid || sweep_busy;
  assign memory_enable = arrive_valid || memory_write;
  assign memory_address = merge_valid ? merge_address : arrive_valid ? arrive_address : sweep_address;

  slot_crc_ram u_crc_ram (
    .clk(clk),
    .enable(memory_enable),
    .write(memory_write),
    .address(memory_address),
    .write_data(crc_write),
    .read_data(crc_read)
  );

  slot_meta_ram u_meta_ram (
    .clk(clk),
    .enable(memory_enable),
    .write(memory_write),
    .address(memory_address),
    .write_data(meta_write),
    .read_data(meta_read)
  );

  // split the stored words
  assign bitmap_read = meta_read[31:0];
  assign length_read = meta_read[43:32];
  assign last_read = meta_read[44];
  assign poison_read = meta_read[45];
  assign format_read = meta_read[46];
  assign last_number_read = meta_read[51:47];

  // Take the stored partial only while the slot holds a segment. A completing
  // slot clears its record but not its partial, to keep the partial's write
  // free of the completion test.
  assign live = |bitmap_read;

  // fold unless the segment is already present
  assign duplicate = |(bitmap_read & merge_select);
  assign partial = (crc_read[31:0] & {32{live}}) ^ (merge_crc & {32{!duplicate}});
  assign parity_low = (live && ^crc_read[15:0]) ^ (merge_parity_low && !duplicate);
  assign parity_high = (live && ^crc_read[31:16]) ^ (merge_parity_high && !duplicate);
  assign parity_error = live && (((^crc_read[15:0]) != crc_read[32]) || ((^crc_read[31:16]) != crc_read[33]));

  // take the number and length of the first last segment only
  assign take_last = merge_last && !last_read && !duplicate;
  assign second_last = merge_last && last_read && !duplicate;

  // merge the segment record
  assign bitmap = bitmap_read | merge_select;
  assign extent_read = segment_extent(last_number_read);
  assign last = last_read || take_last;
  assign length = take_last ? merge_length : length_read;
  assign last_number = take_last ? merge_segment : last_number_read;
  assign extent = take_last ? merge_extent : extent_read;
  assign poison = poison_read || merge_poison;
  assign format_flag = format_read || duplicate || parity_error || second_last;

  // Complete once every segment up to the last is in. Both cases are tested
  // side by side, so that the late duplicate test only gates the result.
  assign complete = (last_read && &(bitmap | ~extent_read)) || (take_last && &(bitmap | ~merge_extent));
  assign overrun = |(bitmap & ~extent);

  // Clear the bitmap and flags of a completing slot. An error planted in a
  // completing write is lost with the slot, so it counts as used only otherwise.
  assign keep_word = merge_valid && !complete;
  assign inject = parity_inject && merge_valid;
  assign crc_write = merge_valid ? {parity_high, parity_low ^ inject, partial} : 34'd0;
  assign meta_write = {12'd0, merge_valid ? last_number : 5'd0, keep_word ? {format_flag, poison, last} : 3'd0, merge_valid ? length : 12'd0, keep_word ? bitmap : 32'd0};

  // Register the verdicts of this bank next to its table. One copy for each
  // bank keeps the wire to the far banks out of the table's decode.
  for (genvar p = 0; p < 4; p++) begin : g_post
    assign carry_local[p] = carry_valid[p] && carry_slot[p][10:8] == BANK_INDEX;
    assign carry_address[p] = carry_slot[p][7:0];
    assign abandon_local[p] = carry_abandon_valid[p] && carry_abandon_slot[p][10:8] == BANK_INDEX;
    assign abandon_address[p] = carry_abandon_slot[p][7:0];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      post_local <= '0;
      post_abandon <= '0;
    end else begin
      post_local <= carry_local;
      post_abandon <= abandon_local;
    end
  end

  always_ff @(posedge clk) begin
    post_address <= carry_address;
    post_bad <= carry_bad;
    post_abandon_address <= abandon_address;
  end

  slot_verdicts u_verdicts (
    .clk(clk),
    .reset_stage_n(reset_stage_n),
    .test_mode(test_mode),
    .post_valid(post_local),
    .post_address(post_address),
    .post_bad(post_bad),
    .abandon_valid(post_abandon),
    .abandon_address(post_abandon_address),
    .row_select(done_row),
    .column_select(done_column),
    .clear_valid(done_valid),
    .read_seen(read_seen),
    .read_bad(read_bad)
  );

  // pass the completed slot to finalize
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= merge_valid && complete;
    end
  end

  always_ff @(posedge clk) begin
    done_slot <= {BANK_INDEX, merge_address};
    done_row <= 16'd1 << merge_address[7:4];
    done_column <= 16'd1 << merge_address[3:0];
    done_partial <= partial;
    done_length <= length;
    done_flags[0] <= poison;
    done_flags[1] <= format_flag || overrun || crg_pkg::output_length_bad(length);
  end

  // read the verdicts of the completed slot as the table clears them
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      verdict_valid <= 1'b0;
    end else begin
      verdict_valid <= done_valid;
    end
  end

  always_ff @(posedge clk) begin
    verdict_flags[0] <= read_bad;
    verdict_flags[1] <= !read_seen;
  end

  // count segments above the last, short packets and second last segments
  assign format_found = (take_last && (merge_length_bad || |(bitmap_read & ~merge_extent))) || (!merge_last && !duplicate && last_read && |(merge_select & ~extent_read)) || second_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      duplicate_event <= 1'b0;
      parity_event <= 1'b0;
      format_event <= 1'b0;
      parity_inject_used <= 1'b0;
    end else begin
      duplicate_event <= merge_valid && duplicate;
      parity_event <= merge_valid && parity_error;
      format_event <= merge_valid && format_found;
      parity_inject_used <= inject && !complete;
    end
  end

endmodule
