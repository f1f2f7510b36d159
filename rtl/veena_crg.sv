// Veena-CRG invariant CRC regenerator

module veena_crg #(
  parameter int SLOTS = 1280
) (
  // clocks, resets and test
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // ingress lane 0
  input  logic         ig0_valid,
  input  logic         ig0_start,
  input  logic         ig0_end,
  input  logic [5:0]   ig0_bytes,
  input  logic [5:0]   ig0_ctx,
  input  logic [10:0]  ig0_slot,
  input  logic [255:0] ig0_data,

  // ingress lane 1
  input  logic         ig1_valid,
  input  logic         ig1_start,
  input  logic         ig1_end,
  input  logic [5:0]   ig1_bytes,
  input  logic [5:0]   ig1_ctx,
  input  logic [10:0]  ig1_slot,
  input  logic [255:0] ig1_data,

  // ingress lane 2
  input  logic         ig2_valid,
  input  logic         ig2_start,
  input  logic         ig2_end,
  input  logic [5:0]   ig2_bytes,
  input  logic [5:0]   ig2_ctx,
  input  logic [10:0]  ig2_slot,
  input  logic [255:0] ig2_data,

  // ingress lane 3
  input  logic         ig3_valid,
  input  logic         ig3_start,
  input  logic         ig3_end,
  input  logic [5:0]   ig3_bytes,
  input  logic [5:0]   ig3_ctx,
  input  logic [10:0]  ig3_slot,
  input  logic [255:0] ig3_data,

  // residues
  output logic         rsd0_valid,
  output logic [15:0]  rsd0_value,
  output logic         rsd1_valid,
  output logic [15:0]  rsd1_value,
  output logic         rsd2_valid,
  output logic [15:0]  rsd2_value,
  output logic         rsd3_valid,
  output logic [15:0]  rsd3_value,

  // reduced stream
  input  logic         rs_valid,
  output logic         rs_ready,
  input  logic [255:0] rs_data,
  input  logic [15:0]  rs_residue,
  input  logic [10:0]  rs_slot,
  input  logic [4:0]   rs_seg,
  input  logic         rs_half,
  input  logic         rs_last,
  input  logic [5:0]   rs_bytes,

  // completion
  output logic         cp_valid,
  input  logic         cp_ready,
  output logic [10:0]  cp_slot,
  output logic [31:0]  cp_crc,
  output logic [3:0]   cp_status,

  // register ring
  input  logic         rg_in_valid,
  input  logic [7:0]   rg_in_data,
  output logic         rg_out_valid,
  output logic [7:0]   rg_out_data
);

  localparam int BANKS = SLOTS / 256;

  // reset stages
  logic reset_pin_n;
  logic reset_stage_n;
  logic fold_reset_n;
  logic finalize_reset_n;
  logic residue_reset_n;
  logic verdict_reset_n;
  logic ring_core_reset_n;

  // lane outputs
  logic [3:0]       lane_vd_valid;
  logic [3:0][10:0] lane_vd_slot;
  logic [3:0]       lane_vd_bad;
  logic [3:0]       lane_vd_abandon_valid;
  logic [3:0][10:0] lane_vd_abandon_slot;
  logic [3:0]       lane_rsd_valid;
  logic [3:0][15:0] lane_rsd_value;
  logic [3:0]       lane_bad;
  logic [3:0]       lane_dropped;
  logic [3:0]       lane_framing;
  logic [3:0]       lane_slot_range;
  logic [3:0]       lane_abandon_slot_range;

  // verdict transport
  logic [3:0]       carry_valid;
  logic [3:0][10:0] carry_slot;
  logic [3:0]       carry_bad;
  logic [3:0]       carry_abandon_valid;
  logic [3:0][10:0] carry_abandon_slot;

  // residue retiming
  logic [3:0]       residue_valid;
  logic [3:0][15:0] residue_value;

  // reduced input
  logic         beat_valid;
  logic [255:0] beat_data;
  logic [15:0]  beat_residue;
  logic         beat_half;
  logic [5:0]   beat_count;
  logic [31:0]  beat_enable;
  logic [31:0]  beat_force;
  logic [10:0]  beat_slot;
  logic [4:0]   beat_segment;
  logic         beat_last;

  // folded segment
  logic         fold_valid;
  logic [10:0]  fold_slot;
  logic [4:0]   fold_segment;
  logic         fold_last;
  logic [11:0]  fold_length;
  logic         fold_poison;
  logic [31:0]  fold_crc;
  logic         rs_framing;
  logic         rs_slot_range;
  logic         residue_mismatch;

  // store clearing
  logic         sweep_busy;
  logic [7:0]   sweep_address;
  logic         sweep_finishing;

  // banks
  logic [BANKS-1:0]       done_valid;
  logic [BANKS-1:0][10:0] done_slot;
  logic [BANKS-1:0][31:0] done_partial;
  logic [BANKS-1:0][11:0] done_length;
  logic [BANKS-1:0][1:0]  done_flags;
  logic [BANKS-1:0]       verdict_valid;
  logic [BANKS-1:0][1:0]  verdict_flags;
  logic [BANKS-1:0]       bank_duplicate;
  logic [BANKS-1:0]       bank_parity;
  logic [BANKS-1:0]       bank_format;
  logic [BANKS-1:0]       bank_inject_used;

  // parity injection
  logic parity_inject;
  logic parity_inject_used;
  logic inject_armed;
  logic inject_spent;

  // finalize and queue
  logic        record_valid;
  logic [10:0] record_slot;
  logic [31:0] record_crc;
  logic [3:0]  record_status;
  logic [4:0]  queue_occupancy;
  logic        completion;
  logic        no_verdict;

  // register the core reset at the pin, then stage it
  always_ff @(posedge clk) begin
    reset_pin_n <= rst_n;
    reset_stage_n <= reset_pin_n;
  end

  // give each region its own third stage
  // Keep the stages apart. Synthesis would merge these equal flops into one that drives every region.
  (* keep *)
  always_ff @(posedge clk) begin
    fold_reset_n <= reset_stage_n;
    finalize_reset_n <= reset_stage_n;
    residue_reset_n <= reset_stage_n;
    verdict_reset_n <= reset_stage_n;
    ring_core_reset_n <= reset_stage_n;
  end

  // ingress lanes
  crg_lane u_lane0 (
    .clk(clk),
    .rst_n(reset_stage_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[1:0]),
    .scan_out(scan_out[1:0]),
    .ig_valid(ig0_valid),
    .ig_start(ig0_start),
    .ig_end(ig0_end),
    .ig_bytes(ig0_bytes),
    .ig_ctx(ig0_ctx),
    .ig_slot(ig0_slot),
    .ig_data(ig0_data),
    .vd_valid(lane_vd_valid[0]),
    .vd_slot(lane_vd_slot[0]),
    .vd_bad(lane_vd_bad[0]),
    .vd_abandon_valid(lane_vd_abandon_valid[0]),
    .vd_abandon_slot(lane_vd_abandon_slot[0]),
    .rsd_valid(lane_rsd_valid[0]),
    .rsd_value(lane_rsd_value[0]),
    .ev_bad(lane_bad[0]),
    .ev_dropped(lane_dropped[0]),
    .ev_framing(lane_framing[0])
  );

  crg_lane u_lane1 (
    .clk(clk),
    .rst_n(reset_stage_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3:2]),
    .scan_out(scan_out[3:2]),
    .ig_valid(ig1_valid),
    .ig_start(ig1_start),
    .ig_end(ig1_end),
    .ig_bytes(ig1_bytes),
    .ig_ctx(ig1_ctx),
    .ig_slot(ig1_slot),
    .ig_data(ig1_data),
    .vd_valid(lane_vd_valid[1]),
    .vd_slot(lane_vd_slot[1]),
    .vd_bad(lane_vd_bad[1]),
    .vd_abandon_valid(lane_vd_abandon_valid[1]),
    .vd_abandon_slot(lane_vd_abandon_slot[1]),
    .rsd_valid(lane_rsd_valid[1]),
    .rsd_value(lane_rsd_value[1]),
    .ev_bad(lane_bad[1]),
    .ev_dropped(lane_dropped[1]),
    .ev_framing(lane_framing[1])
  );

  crg_lane u_lane2 (
    .clk(clk),
    .rst_n(reset_stage_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[5:4]),
    .scan_out(scan_out[5:4]),
    .ig_valid(ig2_valid),
    .ig_start(ig2_start),
    .ig_end(ig2_end),
    .ig_bytes(ig2_bytes),
    .ig_ctx(ig2_ctx),
    .ig_slot(ig2_slot),
    .ig_data(ig2_data),
    .vd_valid(lane_vd_valid[2]),
    .vd_slot(lane_vd_slot[2]),
    .vd_bad(lane_vd_bad[2]),
    .vd_abandon_valid(lane_vd_abandon_valid[2]),
    .vd_abandon_slot(lane_vd_abandon_slot[2]),
    .rsd_valid(lane_rsd_valid[2]),
    .rsd_value(lane_rsd_value[2]),
    .ev_bad(lane_bad[2]),
    .ev_dropped(lane_dropped[2]),
    .ev_framing(lane_framing[2])
  );

  crg_lane u_lane3 (
    .clk(clk),
    .rst_n(reset_stage_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:6]),
    .scan_out(scan_out[7:6]),
    .ig_valid(ig3_valid),
    .ig_start(ig3_start),
    .ig_end(ig3_end),
    .ig_bytes(ig3_bytes),
    .ig_ctx(ig3_ctx),
    .ig_slot(ig3_slot),
    .ig_data(ig3_data),
    .vd_valid(lane_vd_valid[3]),
    .vd_slot(lane_vd_slot[3]),
    .vd_bad(lane_vd_bad[3]),
    .vd_abandon_valid(lane_vd_abandon_valid[3]),
    .vd_abandon_slot(lane_vd_abandon_slot[3]),
    .rsd_valid(lane_rsd_valid[3]),
    .rsd_value(lane_rsd_value[3]),
    .ev_bad(lane_bad[3]),
    .ev_dropped(lane_dropped[3]),
    .ev_framing(lane_framing[3])
  );

  // top chains are inserted by the flow
  assign scan_out[15:8] = '0;

  // retime the residues next to the notch
  always_ff @(posedge clk) begin
    if (!residue_reset_n) begin
      residue_valid <= '0;
      residue_value <= '0;
    end else begin
      residue_valid <= lane_rsd_valid;
      residue_value <= lane_rsd_value;
    end
  end

  assign rsd0_valid = residue_valid[0];
  assign rsd0_value = residue_value[0];
  assign rsd1_valid = residue_valid[1];
  assign rsd1_value = residue_value[1];
  assign rsd2_valid = residue_valid[2];
  assign rsd2_value = residue_value[2];
  assign rsd3_valid = residue_valid[3];
  assign rsd3_value = residue_value[3];

  // Carry the verdicts east to the banks in two stages, the second inside
  // each bank. The table takes them one edge after the stated posting edge and
  // is read and cleared one edge after the completion, so that which
  // completion takes a verdict is unchanged.
  always_ff @(posedge clk) begin
    if (!verdict_reset_n) begin
      carry_valid <= '0;
      carry_abandon_valid <= '0;
    end else begin
      carry_valid <= lane_vd_valid;
      carry_abandon_valid <= lane_vd_abandon_valid;
    end
  end

  always_ff @(posedge clk) begin
    carry_slot <= lane_vd_slot;
    carry_bad <= lane_vd_bad;
    carry_abandon_slot <= lane_vd_abandon_slot;
  end

  // count verdicts to slots that do not exist
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      lane_slot_range[n] = carry_valid[n] && {1'b0, carry_slot[n]} >= 12'(SLOTS);
      lane_abandon_slot_range[n] = carry_abandon_valid[n] && {1'b0, carry_abandon_slot[n]} >= 12'(SLOTS);
    end
  end

  // reduced stream input
  reduced_input u_reduced_input (
    .clk(clk),
    .ready_reset_n(reset_stage_n),
    .reset_n(fold_reset_n),
    .test_mode(test_mode),
    .rs_valid(rs_valid),
    .rs_ready(rs_ready),
    .rs_data(rs_data),
    .rs_residue(rs_residue),
    .rs_slot(rs_slot),
    .rs_seg(rs_seg),
    .rs_half(rs_half),
    .rs_last(rs_last),
    .rs_bytes(rs_bytes),
    .sweep_busy(sweep_busy),
    .sweep_finishing(sweep_finishing),
    .queue_occupancy(queue_occupancy),
    .queue_write(record_valid),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_residue(beat_residue),
    .beat_half(beat_half),
    .beat_count(beat_count),
    .beat_enable(beat_enable),
    .beat_force(beat_force),
    .beat_slot(beat_slot),
    .beat_segment(beat_segment),
    .beat_last(beat_last)
  );

  // segment fold
  segment_fold #(
    .SLOTS(SLOTS)
  ) u_fold (
    .clk(clk),
    .reset_n(fold_reset_n),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_residue(beat_residue),
    .beat_half(beat_half),
    .beat_count(beat_count),
    .beat_enable(beat_enable),
    .beat_force(beat_force),
    .beat_slot(beat_slot),
    .beat_segment(beat_segment),
    .beat_last(beat_last),
    .fold_valid(fold_valid),
    .fold_slot(fold_slot),
    .fold_segment(fold_segment),
    .fold_last(fold_last),
    .fold_length(fold_length),
    .fold_poison(fold_poison),
    .fold_crc(fold_crc),
    .framing_event(rs_framing),
    .slot_range_event(rs_slot_range),
    .mismatch_event(residue_mismatch)
  );

  // clear every bank entry after reset
  assign sweep_finishing = sweep_busy && sweep_address == 8'hFF;

  always_ff @(posedge clk) begin
    if (!fold_reset_n) begin
      sweep_busy <= 1'b1;
      sweep_address <= '0;
    end else if (sweep_busy) begin
      sweep_address <= sweep_address + 8'd1;
      if (sweep_finishing) begin
        sweep_busy <= 1'b0;
      end
    end
  end

  // plant one parity error, then wait for the request to drop
  assign parity_inject_used = |bank_inject_used;

  always_ff @(posedge clk) begin
    if (!fold_reset_n) begin
      inject_armed <= 1'b0;
      inject_spent <= 1'b0;
    end else begin
      inject_armed <= parity_inject && !inject_spent && !parity_inject_used;
      inject_spent <= parity_inject && (inject_spent || parity_inject_used);
    end
  end

  // slot store banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    slot_bank #(
      .BANK(b)
    ) u_bank (
      .clk(clk),
      .reset_stage_n(reset_stage_n),
      .test_mode(test_mode),
      .fold_valid(fold_valid),
      .fold_slot(fold_slot),
      .fold_segment(fold_segment),
      .fold_last(fold_last),
      .fold_length(fold_length),
      .fold_poison(fold_poison),
      .fold_crc(fold_crc),
      .sweep_busy(sweep_busy),
      .sweep_address(sweep_address),
      .carry_valid(carry_valid),
      .carry_slot(carry_slot),
      .carry_bad(carry_bad),
      .carry_abandon_valid(carry_abandon_valid),
      .carry_abandon_slot(carry_abandon_slot),
      .parity_inject(inject_armed),
      .parity_inject_used(bank_inject_used[b]),
      .done_valid(done_valid[b]),
      .done_slot(done_slot[b]),
      .done_partial(done_partial[b]),
      .done_length(done_length[b]),
      .done_flags(done_flags[b]),
      .verdict_valid(verdict_valid[b]),
      .verdict_flags(verdict_flags[b]),
      .duplicate_event(bank_duplicate[b]),
      .parity_event(bank_parity[b]),
      .format_event(bank_format[b])
    );
  end

  // length and seed correction
  finalize #(
    .BANKS(BANKS)
  ) u_finalize (
    .clk(clk),
    .reset_n(finalize_reset_n),
    .done_valid(done_valid),
    .done_slot(done_slot),
    .done_partial(done_partial),
    .done_length(done_length),
    .done_flags(done_flags),
    .verdict_valid(verdict_valid),
    .verdict_flags(verdict_flags),
    .record_valid(record_valid),
    .record_slot(record_slot),
    .record_crc(record_crc),
    .record_status(record_status),
    .completion_event(completion),
    .no_verdict_event(no_verdict)
  );

  // completion queue and output register
  completion_queue u_queue (
    .clk(clk),
    .reset_n(finalize_reset_n),
    .test_mode(test_mode),
    .write_valid(record_valid),
    .write_slot(record_slot),
    .write_crc(record_crc),
    .write_status(record_status),
    .occupancy(queue_occupancy),
    .cp_valid(cp_valid),
    .cp_ready(cp_ready),
    .cp_slot(cp_slot),
    .cp_crc(cp_crc),
    .cp_status(cp_status)
  );

  // register ring node
  ring_node #(
    .SLOTS(SLOTS)
  ) u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .rg_in_valid(rg_in_valid),
    .rg_in_data(rg_in_data),
    .rg_out_valid(rg_out_valid),
    .rg_out_data(rg_out_data),
    .clk(clk),
    .core_rst_n(ring_core_reset_n),
    .lane_bad(lane_bad),
    .lane_dropped(lane_dropped),
    .lane_framing(lane_framing),
    .lane_slot_range(lane_slot_range),
    .lane_abandon_slot_range(lane_abandon_slot_range),
    .rs_slot_range(rs_slot_range),
    .rs_framing(rs_framing),
    .residue_mismatch(residue_mismatch),
    .duplicate(|bank_duplicate),
    .parity_error(|bank_parity),
    .no_verdict(no_verdict),
    .format_error(|bank_format),
    .completion(completion),
    .parity_inject(parity_inject),
    .parity_inject_used(parity_inject_used),
    .sweep_busy(sweep_busy)
  );

endmodule
