// Length and seed correction

module finalize #(
  parameter int BANKS = 6
) (
  input  logic                   clk,
  input  logic                   reset_n,

  // completed slots from the banks
  input  logic [BANKS-1:0]       done_valid,
  input  logic [BANKS-1:0][10:0] done_slot,
  input  logic [BANKS-1:0][31:0] done_partial,
  input  logic [BANKS-1:0][11:0] done_length,
  input  logic [BANKS-1:0][1:0]  done_flags,
  input  logic [BANKS-1:0]       verdict_valid,
  input  logic [BANKS-1:0][1:0]  verdict_flags,

  // record to the queue
  output logic                   record_valid,
  output logic [10:0]            record_slot,
  output logic [31:0]            record_crc,
  output logic [3:0]             record_status,

  // event pulses
  output logic                   completion_event,
  output logic                   no_verdict_event
);

  // x^(8r) for the bytes within a segment
  function automatic logic [2047:0] low_weights();
    logic [2047:0] weights;
    for (int r = 0; r < 64; r++) begin
      weights[32*r +: 32] = crg_pkg::x_pow(8 * r);
    end
    return weights;
  endfunction

  // x^(512q) for whole segments
  function automatic logic [2047:0] high_weights();
    logic [2047:0] weights;
    for (int q = 0; q < 64; q++) begin
      weights[32*q +: 32] = crg_pkg::x_pow(512 * q);
    end
    return weights;
  endfunction

  localparam logic [2047:0] LOW_WEIGHT = low_weights();
  localparam logic [2047:0] HIGH_WEIGHT = high_weights();

  logic        select_valid;
  logic [10:0] select_slot;
  logic [31:0] select_partial;
  logic [11:0] select_length;
  logic [1:0]  select_flags;
  logic [1:0]  select_verdict;

  logic        seeded_valid;
  logic [10:0] seeded_slot;
  logic [31:0] seeded_value;
  logic [31:0] seeded_weight;
  logic [5:0]  seeded_segments;
  logic [1:0]  seeded_flags;

  logic [1:0]       low_valid;
  logic [1:0][10:0] low_slot;
  logic [5:0]       low_segments;
  logic [1:0][3:0]  low_status;
  logic [31:0]      low_product;
  logic [31:0]      high_weight;

  logic [1:0]       high_valid;
  logic [1:0][10:0] high_slot;
  logic [1:0][3:0]  high_status;
  logic [31:0]      high_product;

  // gather the completing bank
  always_comb begin
    select_valid = 1'b0;
    select_slot = '0;
    select_partial = '0;
    select_length = '0;
    select_flags = '0;
    select_verdict = '0;
    for (int b = 0; b < BANKS; b++) begin
      select_valid = select_valid | done_valid[b];
      select_slot = select_slot | (done_valid[b] ? done_slot[b] : 11'd0);
      select_partial = select_partial | (done_valid[b] ? done_partial[b] : 32'd0);
      select_length = select_length | (done_valid[b] ? done_length[b] : 12'd0);
      select_flags = select_flags | (done_valid[b] ? done_flags[b] : 2'd0);
      select_verdict = select_verdict | (verdict_valid[b] ? verdict_flags[b] : 2'd0);
    end
  end

  // add the seed term, a plain inversion since the seed is all ones
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      seeded_valid <= 1'b0;
    end else begin
      seeded_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    seeded_slot <= select_slot;
    seeded_value <= select_partial ^ crg_pkg::CRC_SEED;
    seeded_weight <= LOW_WEIGHT[32*select_length[5:0] +: 32];
    seeded_segments <= select_length[11:6];
    seeded_flags <= select_flags;
  end

  // multiply by x^(8 L mod 64)
  gf_multiply u_low (
    .clk(clk),
    .multiplicand(seeded_value),
    .multiplier(seeded_weight),
    .product(low_product)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      low_valid <= '0;
    end else begin
      low_valid <= {low_valid[0], seeded_valid};
    end
  end

  // join the verdicts, which follow the record by one cycle
  always_ff @(posedge clk) begin
    low_slot <= {low_slot[0], seeded_slot};
    low_segments <= seeded_segments;
    high_weight <= HIGH_WEIGHT[32*low_segments +: 32];
    low_status <= {low_status[0], seeded_flags[1], select_verdict[1], seeded_flags[0], select_verdict[0]};
  end

  // multiply by x^(512 floor(L / 64))
  gf_multiply u_high (
    .clk(clk),
    .multiplicand(low_product),
    .multiplier(high_weight),
    .product(high_product)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      high_valid <= '0;
    end else begin
      high_valid <= {high_valid[0], low_valid[1]};
    end
  end

  always_ff @(posedge clk) begin
    high_slot <= {high_slot[0], low_slot[1]};
    high_status <= {high_status[0], low_status[1]};
  end

  // invert and write the record
  assign record_valid = high_valid[1];
  assign record_slot = high_slot[1];
  assign record_crc = high_product ^ 32'hFFFFFFFF;
  assign record_status = high_status[1];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      completion_event <= 1'b0;
      no_verdict_event <= 1'b0;
    end else begin
      completion_event <= record_valid;
      no_verdict_event <= record_valid && record_status[2];
    end
  end

endmodule
