// Reduced stream input

module reduced_input (
  input  logic         clk,
  input  logic         ready_reset_n,
  input  logic         reset_n,
  input  logic         test_mode,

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

  // store clearing and queue room
  input  logic         sweep_busy,
  input  logic         sweep_finishing,
  input  logic [4:0]   queue_occupancy,
  input  logic         queue_write,

  // registered beat
  output logic         beat_valid,
  output logic [255:0] beat_data,
  output logic [15:0]  beat_residue,
  output logic         beat_half,
  output logic [5:0]   beat_count,
  output logic [31:0]  beat_enable,
  output logic [31:0]  beat_force,
  output logic [10:0]  beat_slot,
  output logic [4:0]   beat_segment,
  output logic         beat_last
);

  logic        accept;
  logic        beat_clock;
  logic [11:0] flight;
  logic [3:0]  flight_count;
  logic [3:0]  flight_count_next;
  logic        arrival;
  logic [5:0]  demand;
  logic        room;
  logic        open_full;
  logic        first_full;
  logic        segment_zero;
  logic [5:0]  first_count;
  logic [5:0]  second_count;
  logic [31:0] first_enable;
  logic [31:0] second_enable;

  assign accept = rs_valid && rs_ready;

  // gate the beat register
  clock_gate u_beat_gate (
    .clk(clk),
    .enable(accept),
    .test_mode(test_mode),
    .gated_clk(beat_clock)
  );

  // Decode the byte trim and the variant fields ahead of the beat register,
  // so that the fold's first stage holds only its XOR tree. Half 1 takes
  // the header kept from half 0.
  assign first_full = rs_bytes == 6'd0 || rs_bytes >= 6'd32;
  assign first_count = first_full ? 6'd32 : rs_bytes;
  assign second_count = !open_full ? 6'd0 : (rs_bytes > 6'd32) ? 6'd32 : rs_bytes;
  assign segment_zero = rs_half ? beat_segment == 5'd0 : rs_seg == 5'd0;

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      first_enable[b] = !rs_last || 6'(b) < rs_bytes || rs_bytes == 6'd0 || rs_bytes > 6'd32;
      second_enable[b] = !beat_last || (open_full && (6'(b) < rs_bytes || rs_bytes > 6'd32));
    end
  end

  always_ff @(posedge beat_clock) begin
    beat_data <= rs_data;
    beat_residue <= rs_residue;
    beat_half <= rs_half;
    beat_count <= rs_half ? second_count : first_count;
    beat_enable <= rs_half ? second_enable : first_enable;
    for (int b = 0; b < 32; b++) begin
      beat_force[b] <= segment_zero && (rs_half ? crg_pkg::VARIANT_MASK[256 + 8*b] : crg_pkg::VARIANT_MASK[8*b]);
    end
  end

  // keep the header of half 0 for half 1
  always_ff @(posedge clk) begin
    if (accept && !rs_half) begin
      beat_slot <= rs_slot;
      beat_segment <= rs_seg;
      beat_last <= rs_last;
      open_full <= first_full;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  // count segments that can still reach the queue
  assign arrival = beat_valid && beat_half;
  assign flight_count_next = flight_count + 4'(arrival) - 4'(flight[11]);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flight <= '0;
      flight_count <= '0;
    end else begin
      flight <= {flight[10:0], arrival};
      flight_count <= flight_count_next;
    end
  end

  // reserve queue room for the beat taken now and the next one
  assign demand = 6'(queue_occupancy) + 6'(queue_write) + 6'(flight_count_next) + 6'(rs_ready) + 6'd1;
  assign room = demand <= 6'd16;

  // Reset rs_ready from the stage ahead of the fold's reset, so that no beat
  // is taken while the logic behind it is in reset.
  always_ff @(posedge clk) begin
    if (!ready_reset_n) begin
      rs_ready <= 1'b0;
    end else begin
      rs_ready <= (!sweep_busy || sweep_finishing) && room;
    end
  end

endmodule
