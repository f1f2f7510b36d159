// Register ring node

module ring_node #(
  parameter int SLOTS = 1536
) (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       rg_in_valid,
  input  logic [7:0] rg_in_data,
  output logic       rg_out_valid,
  output logic [7:0] rg_out_data,
  input  logic       clk,
  input  logic       core_rst_n,
  input  logic [3:0] lane_bad,
  input  logic [3:0] lane_dropped,
  input  logic [3:0] lane_framing,
  input  logic [3:0] lane_slot_range,
  input  logic [3:0] lane_abandon_slot_range,
  input  logic       rs_slot_range,
  input  logic       rs_framing,
  input  logic       residue_mismatch,
  input  logic       duplicate,
  input  logic       parity_error,
  input  logic       no_verdict,
  input  logic       format_error,
  input  logic       completion,
  output logic       parity_inject,
  input  logic       parity_inject_used,
  input  logic       sweep_busy
);

  logic        ring_reset_pin;
  logic        ring_reset_n;
  logic        request_valid;
  logic        request_write;
  logic [7:0]  request_address;
  logic        request_bit;
  logic        req;
  logic        ack;
  logic        core_reset;
  logic        core_error;
  logic [31:0] core_read_data;
  logic        response_valid;
  logic        response_error;
  logic [31:0] response_data;
  logic        access;
  logic        access_write;
  logic [7:0]  access_address;
  logic        access_bit;
  logic        register_error;
  logic [31:0] register_data;

  // register the ring reset twice
  always_ff @(posedge ring_clk) begin
    ring_reset_pin <= ring_rst_n;
    ring_reset_n <= ring_reset_pin;
  end

  // parse and forward frames
  ring_frame u_ring_frame (
    .clk             (ring_clk),
    .reset_n         (ring_reset_n),
    .rg_in_valid     (rg_in_valid),
    .rg_in_data      (rg_in_data),
    .rg_out_valid    (rg_out_valid),
    .rg_out_data     (rg_out_data),
    .request_valid   (request_valid),
    .request_write   (request_write),
    .request_address (request_address),
    .request_bit     (request_bit),
    .response_valid  (response_valid),
    .response_error  (response_error),
    .response_data   (response_data)
  );

  // pass requests to the core
  ring_crossing u_ring_crossing (
    .clk            (ring_clk),
    .reset_n        (ring_reset_n),
    .request_valid  (request_valid),
    .req            (req),
    .ack            (ack),
    .core_reset     (core_reset),
    .core_error     (core_error),
    .core_read_data (core_read_data),
    .response_valid (response_valid),
    .response_error (response_error),
    .response_data  (response_data)
  );

  // answer requests in the core
  core_crossing u_core_crossing (
    .clk             (clk),
    .reset_n         (core_rst_n),
    .req             (req),
    .request_write   (request_write),
    .request_address (request_address),
    .request_bit     (request_bit),
    .ack             (ack),
    .core_reset      (core_reset),
    .error           (core_error),
    .read_data       (core_read_data),
    .access          (access),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_bit      (access_bit),
    .register_error  (register_error),
    .register_data   (register_data)
  );

  // keep registers and counters
  crg_regs #(
    .SLOTS (SLOTS)
  ) u_crg_regs (
    .clk                (clk),
    .reset_n            (core_rst_n),
    .access             (access),
    .write              (access_write),
    .address            (access_address),
    .write_bit          (access_bit),
    .read_data          (register_data),
    .error              (register_error),
    .lane_bad           (lane_bad),
    .lane_dropped       (lane_dropped),
    .lane_framing       (lane_framing),
    .lane_slot_range    (lane_slot_range),
    .lane_abandon_slot_range(lane_abandon_slot_range),
    .rs_slot_range      (rs_slot_range),
    .rs_framing         (rs_framing),
    .residue_mismatch   (residue_mismatch),
    .duplicate          (duplicate),
    .parity_error       (parity_error),
    .no_verdict         (no_verdict),
    .format_error       (format_error),
    .completion         (completion),
    .parity_inject      (parity_inject),
    .parity_inject_used (parity_inject_used),
    .sweep_busy         (sweep_busy)
  );

endmodule
