// End correction and verdict

module lane_end_check (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        finish_valid,
  input  logic [31:0] finish_state,
  input  logic [5:0]  finish_padding,
  input  logic        finish_length_bad,
  input  logic [10:0] finish_slot,
  input  logic        finish_unverified,
  input  logic        abandon_valid,
  input  logic [10:0] abandon_slot,
  output logic        vd_valid,
  output logic [10:0] vd_slot,
  output logic        vd_bad,
  output logic        vd_abandon_valid,
  output logic [10:0] vd_abandon_slot,
  output logic        ev_bad
);

  localparam logic [1023:0] UNSHIFT_8 = crg_pkg::mul_rows(crg_pkg::x_pow(-8));
  localparam logic [1023:0] UNSHIFT_16 = crg_pkg::mul_rows(crg_pkg::x_pow(-16));
  localparam logic [1023:0] UNSHIFT_32 = crg_pkg::mul_rows(crg_pkg::x_pow(-32));
  localparam logic [1023:0] UNSHIFT_64 = crg_pkg::mul_rows(crg_pkg::x_pow(-64));
  localparam logic [1023:0] UNSHIFT_128 = crg_pkg::mul_rows(crg_pkg::x_pow(-128));
  localparam logic [1023:0] UNSHIFT_256 = crg_pkg::mul_rows(crg_pkg::x_pow(-256));

  logic        first_valid;
  logic [31:0] first_state;
  logic [5:2]  first_padding;
  logic        first_length_bad;
  logic [10:0] first_slot;
  logic        first_unverified;

  logic        second_valid;
  logic [31:0] second_state;
  logic [5:4]  second_padding;
  logic        second_length_bad;
  logic [10:0] second_slot;
  logic        second_unverified;

  logic        third_valid;
  logic [31:0] third_state;
  logic        third_length_bad;
  logic [10:0] third_slot;
  logic        third_unverified;

  logic        verdict_valid;
  logic        verdict_bad;
  logic        verdict_failed;
  logic [10:0] verdict_slot;

  logic [4:0]       abandon_stage_valid;
  logic [4:0][10:0] abandon_stage_slot;

  logic [31:0] step_8;
  logic [31:0] step_16;
  logic [31:0] step_32;
  logic [31:0] step_64;
  logic [31:0] step_128;
  logic [31:0] step_256;

  // remove 8 and 16 padding bits
  assign step_8 = finish_padding[0] ? crg_pkg::mul_apply(UNSHIFT_8, finish_state) : finish_state;
  assign step_16 = finish_padding[1] ? crg_pkg::mul_apply(UNSHIFT_16, step_8) : step_8;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= finish_valid;
    end
  end

  always_ff @(posedge clk) begin
    first_state <= step_16;
    first_padding <= finish_padding[5:2];
    first_length_bad <= finish_length_bad;
    first_slot <= finish_slot;
    first_unverified <= finish_unverified;
  end

  // remove 32 and 64 padding bits
  assign step_32 = first_padding[2] ? crg_pkg::mul_apply(UNSHIFT_32, first_state) : first_state;
  assign step_64 = first_padding[3] ? crg_pkg::mul_apply(UNSHIFT_64, step_32) : step_32;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      second_valid <= 1'b0;
    end else begin
      second_valid <= first_valid;
    end
  end

  always_ff @(posedge clk) begin
    second_state <= step_64;
    second_padding <= first_padding[5:4];
    second_length_bad <= first_length_bad;
    second_slot <= first_slot;
    second_unverified <= first_unverified;
  end

  // remove 128 and 256 padding bits
  assign step_128 = second_padding[4] ? crg_pkg::mul_apply(UNSHIFT_128, second_state) : second_state;
  assign step_256 = second_padding[5] ? crg_pkg::mul_apply(UNSHIFT_256, step_128) : step_128;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      third_valid <= 1'b0;
    end else begin
      third_valid <= second_valid;
    end
  end

  always_ff @(posedge clk) begin
    third_state <= step_256;
    third_length_bad <= second_length_bad;
    third_slot <= second_slot;
    third_unverified <= second_unverified;
  end

  // compare with the residue
  // A packet that could not be verified is bad without a check and is not counted as failed.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      verdict_valid <= 1'b0;
      verdict_bad <= 1'b0;
      verdict_failed <= 1'b0;
    end else begin
      verdict_valid <= third_valid;
      verdict_bad <= third_valid && (third_unverified || third_length_bad || third_state != crg_pkg::CRC_RESIDUE);
      verdict_failed <= third_valid && !third_unverified && (third_length_bad || third_state != crg_pkg::CRC_RESIDUE);
    end
  end

  always_ff @(posedge clk) begin
    verdict_slot <= third_slot;
  end

  // register at the pins
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      vd_valid <= 1'b0;
      vd_bad <= 1'b0;
      ev_bad <= 1'b0;
    end else begin
      vd_valid <= verdict_valid;
      vd_bad <= verdict_bad;
      ev_bad <= verdict_failed;
    end
  end

  always_ff @(posedge clk) begin
    vd_slot <= verdict_slot;
  end

  // delay abandoned packets' verdicts to the same posting edge
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      abandon_stage_valid <= '0;
    end else begin
      abandon_stage_valid <= {abandon_stage_valid[3:0], abandon_valid};
    end
  end

  always_ff @(posedge clk) begin
    abandon_stage_slot <= {abandon_stage_slot[3:0], abandon_slot};
  end

  assign vd_abandon_valid = abandon_stage_valid[4];
  assign vd_abandon_slot = abandon_stage_slot[4];

endmodule
