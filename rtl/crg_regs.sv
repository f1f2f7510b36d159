// Control and status registers

module crg_regs #(
  parameter int SLOTS = 1536
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        access,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic        write_bit,
  output logic [31:0] read_data,
  output logic        error,
  input  logic [3:0]  lane_bad,
  input  logic [3:0]  lane_dropped,
  input  logic [3:0]  lane_framing,
  input  logic [3:0]  lane_slot_range,
  input  logic [3:0]  lane_abandon_slot_range,
  input  logic        rs_slot_range,
  input  logic        rs_framing,
  input  logic        residue_mismatch,
  input  logic        duplicate,
  input  logic        parity_error,
  input  logic        no_verdict,
  input  logic        format_error,
  input  logic        completion,
  output logic        parity_inject,
  input  logic        parity_inject_used,
  input  logic        sweep_busy
);

  localparam logic [31:0] ID = 32'h56435247;
  localparam int COUNTERS = 24;
  localparam logic [7:0] COUNTER_BASE = 8'h10;

  logic [COUNTERS-1:0] events;
  logic [COUNTERS-1:0] doubles;
  logic [COUNTERS-1:0] clear;
  logic [COUNTERS-1:0][15:0] count;
  logic [15:0]         counter_value;
  logic                counter_hit;
  logic                sweep_active;
  logic                mapped;
  logic                writable;
  logic                control_write;

  // register events and status
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      events <= '0;
      doubles <= '0;
      sweep_active <= 1'b0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        events[4*lane] <= lane_bad[lane];
        events[4*lane+1] <= lane_dropped[lane];
        events[4*lane+2] <= lane_framing[lane];
        events[4*lane+3] <= lane_slot_range[lane] || lane_abandon_slot_range[lane];
        doubles[4*lane+3] <= lane_slot_range[lane] && lane_abandon_slot_range[lane];
      end
      events[16] <= rs_slot_range;
      events[17] <= rs_framing;
      events[18] <= residue_mismatch;
      events[19] <= duplicate;
      events[20] <= parity_error;
      events[21] <= no_verdict;
      events[22] <= format_error;
      events[23] <= completion;
      sweep_active <= sweep_busy;
    end
  end

  // select a counter
  always_comb begin
    counter_hit = 1'b0;
    counter_value = 16'd0;
    clear = '0;
    for (int index = 0; index < COUNTERS; index++) begin
      if (address == COUNTER_BASE + 8'(index)) begin
        counter_hit = 1'b1;
        counter_value = count[index];
        clear[index] = access && write;
      end
    end
  end

  // count events, a write clears
  always_ff @(posedge clk) begin
    for (int index = 0; index < COUNTERS; index++) begin
      if (!reset_n || clear[index]) begin
        count[index] <= 16'd0;
      end else if (events[index]) begin
        count[index] <= count[index] + (doubles[index] ? 16'd2 : 16'd1);
      end
    end
  end

  // decode the address
  always_comb begin
    read_data = 32'd0;
    mapped = 1'b1;
    writable = 1'b0;
    case (address)
      8'h00: begin
        read_data = ID;
      end
      8'h01: begin
        read_data = {20'd0, 12'(SLOTS)};
      end
      8'h02: begin
        read_data = {31'd0, parity_inject};
        writable = 1'b1;
      end
      8'h03: begin
        read_data = {31'd0, sweep_active};
      end
      default: begin
        read_data = {16'd0, counter_value};
        mapped = counter_hit;
        writable = counter_hit;
      end
    endcase
  end

  assign error = !mapped || (write && !writable);

  // set or clear parity injection
  assign control_write = access && write && address == 8'h02;

  // A use clears the bit even against a write in the same cycle, so that a
  // request that is set again while it is being used plants one error only.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      parity_inject <= 1'b0;
    end else if (parity_inject_used) begin
      parity_inject <= 1'b0;
    end else if (control_write) begin
      parity_inject <= write_bit;
    end
  end

endmodule
