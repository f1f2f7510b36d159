// Reduced segment fold

module segment_fold #(
  parameter int SLOTS = 1280
) (
  input  logic         clk,
  input  logic         reset_n,

  // registered beat
  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  input  logic [15:0]  beat_residue,
  input  logic         beat_half,
  input  logic [5:0]   beat_count,
  input  logic [31:0]  beat_enable,
  input  logic [31:0]  beat_force,
  input  logic [10:0]  beat_slot,
  input  logic [4:0]   beat_segment,
  input  logic         beat_last,

  // folded segment
  output logic         fold_valid,
  output logic [10:0]  fold_slot,
  output logic [4:0]   fold_segment,
  output logic         fold_last,
  output logic [11:0]  fold_length,
  output logic         fold_poison,
  output logic [31:0]  fold_crc,

  // event pulses
  output logic         framing_event,
  output logic         slot_range_event,
  output logic         mismatch_event
);

  // segment weights x^(-512(j+1))
  function automatic logic [1023:0] position_weights();
    logic [1023:0] weights;
    for (int j = 0; j < 32; j++) begin
      weights[32*j +: 32] = crg_pkg::x_pow(-512 * (j + 1));
    end
    return weights;
  endfunction

  localparam logic [1023:0] POSITION = position_weights();
  localparam logic [1023:0] SHIFT_ROWS = crg_pkg::mul_rows(crg_pkg::x_pow(256));

  logic         open_segment;
  logic [255:0] masked;
  logic [15:0]  residue;

  logic         stage1_beat;
  logic         stage1_keep;
  logic         stage1_half;
  logic [31:0]  stage1_crc;
  logic [15:0]  stage1_residue;
  logic [15:0]  stage1_predicted;
  logic [5:0]   stage1_count;
  logic [10:0]  stage1_slot;
  logic [4:0]   stage1_segment;
  logic         stage1_last;

  logic         mismatch;
  logic         segment_done;
  logic         segment_in_range;
  logic [31:0]  held_crc;
  logic         held_poison;
  logic [5:0]   held_count;

  logic         stage2_valid;
  logic [31:0]  stage2_crc;
  logic         stage2_poison;
  logic [11:0]  stage2_length;
  logic [10:0]  stage2_slot;
  logic [4:0]   stage2_segment;
  logic [31:0]  stage2_weight;
  logic         stage2_last;

  logic         stage3_valid;
  logic         stage3_poison;
  logic [11:0]  stage3_length;
  logic [10:0]  stage3_slot;
  logic [4:0]   stage3_segment;
  logic         stage3_last;

  // force the variant fields and zero the bytes after the end
  always_comb begin
    for (int b = 0; b < 32; b++) begin
      masked[8*b +: 8] = (beat_data[8*b +: 8] | {8{beat_force[b]}}) & {8{beat_enable[b]}};
    end
  end

  residue_mod3 u_residue (
    .data(beat_data),
    .residue(residue)
  );

  // check the half order
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      open_segment <= 1'b0;
      stage1_beat <= 1'b0;
      stage1_keep <= 1'b0;
      framing_event <= 1'b0;
    end else begin
      stage1_beat <= beat_valid;
      stage1_keep <= beat_valid && (!beat_half || open_segment);
      framing_event <= beat_valid && (beat_half != open_segment);
      if (beat_valid) begin
        open_segment <= !beat_half;
      end
    end
  end

  // register the beat CRC and residues
  always_ff @(posedge clk) begin
    stage1_half <= beat_half;
    stage1_crc <= crg_pkg::beat_crc(masked);
    stage1_residue <= residue;
    stage1_predicted <= beat_residue;
    stage1_count <= beat_count;
    stage1_slot <= beat_slot;
    stage1_segment <= beat_segment;
    stage1_last <= beat_last;
  end

  // compare the residues
  assign mismatch = stage1_beat && (stage1_residue != stage1_predicted);

  // hold half 0 until half 1
  always_ff @(posedge clk) begin
    if (stage1_keep && !stage1_half) begin
      held_crc <= stage1_crc;
      held_poison <= mismatch;
      held_count <= stage1_count;
    end
  end

  // combine the halves
  assign segment_done = stage1_keep && stage1_half;
  assign segment_in_range = {1'b0, stage1_slot} < 12'(SLOTS);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage2_valid <= 1'b0;
      mismatch_event <= 1'b0;
      slot_range_event <= 1'b0;
    end else begin
      stage2_valid <= segment_done && segment_in_range;
      mismatch_event <= mismatch;
      slot_range_event <= segment_done && !segment_in_range;
    end
  end

  always_ff @(posedge clk) begin
    stage2_crc <= crg_pkg::mul_apply(SHIFT_ROWS, held_crc) ^ stage1_crc;
    stage2_poison <= held_poison || mismatch;
    stage2_length <= {1'b0, stage1_segment, 6'd0} + 12'(held_count) + 12'(stage1_count);
    stage2_slot <= stage1_slot;
    stage2_segment <= stage1_segment;
    stage2_weight <= POSITION[32*stage1_segment +: 32];
    stage2_last <= stage1_last;
  end

  // weight the segment by its position
  gf_multiply u_position (
    .clk(clk),
    .multiplicand(stage2_crc),
    .multiplier(stage2_weight),
    .product(fold_crc)
  );

  // delay the segment fields alongside
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage3_valid <= 1'b0;
      fold_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
      fold_valid <= stage3_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage3_poison <= stage2_poison;
    stage3_length <= stage2_length;
    stage3_slot <= stage2_slot;
    stage3_segment <= stage2_segment;
    stage3_last <= stage2_last;
    fold_poison <= stage3_poison;
    fold_length <= stage3_length;
    fold_slot <= stage3_slot;
    fold_segment <= stage3_segment;
    fold_last <= stage3_last;
  end

endmodule
