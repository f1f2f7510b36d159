// Four-state reset testbench

module four_state_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 8;
  localparam int RING_RESET_CYCLES = 4;
  localparam int RUN_CYCLES = 600;

  // clocks, resets and test
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  // ingress lanes
  logic [3:0]         ig_valid = '0;
  logic [3:0]         ig_start;
  logic [3:0]         ig_end;
  logic [3:0][5:0]    ig_bytes;
  logic [3:0][5:0]    ig_ctx;
  logic [3:0][10:0]   ig_slot;
  logic [3:0][255:0]  ig_data;

  // residues
  logic [3:0]         rsd_valid;
  logic [3:0][15:0]   rsd_value;

  // reduced stream
  logic         rs_valid = 1'b0;
  logic         rs_ready;
  logic [255:0] rs_data;
  logic [15:0]  rs_residue;
  logic [10:0]  rs_slot;
  logic [4:0]   rs_seg;
  logic         rs_half;
  logic         rs_last;
  logic [5:0]   rs_bytes;

  // completion
  logic         cp_valid;
  logic         cp_ready = 1'b1;
  logic [10:0]  cp_slot;
  logic [31:0]  cp_crc;
  logic [3:0]   cp_status;

  // register ring
  logic         rg_in_valid = 1'b0;
  logic [7:0]   rg_in_data;
  logic         rg_out_valid;
  logic [7:0]   rg_out_data;

  // results
  bit           checking = 1'b0;
  bit           ring_checking = 1'b0;
  int           failures = 0;
  int           records = 0;
  int           residues = 0;
  int           ring_bytes = 0;
  int           ready_cycles = 0;
  int           cycle = 0;
  int           ring_reset_edges = 0;
  int           core_reset_cycles = 0;

  veena_crg dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ig0_valid(ig_valid[0]),
    .ig0_start(ig_start[0]),
    .ig0_end(ig_end[0]),
    .ig0_bytes(ig_bytes[0]),
    .ig0_ctx(ig_ctx[0]),
    .ig0_slot(ig_slot[0]),
    .ig0_data(ig_data[0]),
    .ig1_valid(ig_valid[1]),
    .ig1_start(ig_start[1]),
    .ig1_end(ig_end[1]),
    .ig1_bytes(ig_bytes[1]),
    .ig1_ctx(ig_ctx[1]),
    .ig1_slot(ig_slot[1]),
    .ig1_data(ig_data[1]),
    .ig2_valid(ig_valid[2]),
    .ig2_start(ig_start[2]),
    .ig2_end(ig_end[2]),
    .ig2_bytes(ig_bytes[2]),
    .ig2_ctx(ig_ctx[2]),
    .ig2_slot(ig_slot[2]),
    .ig2_data(ig_data[2]),
    .ig3_valid(ig_valid[3]),
    .ig3_start(ig_start[3]),
    .ig3_end(ig_end[3]),
    .ig3_bytes(ig_bytes[3]),
    .ig3_ctx(ig_ctx[3]),
    .ig3_slot(ig_slot[3]),
    .ig3_data(ig_data[3]),
    .rsd0_valid(rsd_valid[0]),
    .rsd0_value(rsd_value[0]),
    .rsd1_valid(rsd_valid[1]),
    .rsd1_value(rsd_value[1]),
    .rsd2_valid(rsd_valid[2]),
    .rsd2_value(rsd_value[2]),
    .rsd3_valid(rsd_valid[3]),
    .rsd3_value(rsd_value[3]),
    .rs_valid(rs_valid),
    .rs_ready(rs_ready),
    .rs_data(rs_data),
    .rs_residue(rs_residue),
    .rs_slot(rs_slot),
    .rs_seg(rs_seg),
    .rs_half(rs_half),
    .rs_last(rs_last),
    .rs_bytes(rs_bytes),
    .cp_valid(cp_valid),
    .cp_ready(cp_ready),
    .cp_slot(cp_slot),
    .cp_crc(cp_crc),
    .cp_status(cp_status),
    .rg_in_valid(rg_in_valid),
    .rg_in_data(rg_in_data),
    .rg_out_valid(rg_out_valid),
    .rg_out_data(rg_out_data)
  );

  // The ring clock runs at a tenth of the core clock, with a phase of its own.
  always #0.5 clk = ~clk;

  initial begin
    #3.3;
    forever #5 ring_clk = ~ring_clk;
  end

  // Report one unknown output, and stop counting after a few
  task automatic unknown(string name, logic [255:0] value);
    failures++;
    if (failures <= 20) begin
      $display("four state: FAIL cycle A + %0d: %s is %0h", cycle + 3, name, value);
    end
  endtask

  // check the core outputs before every core edge
  always @(negedge clk) begin
    if (checking) begin
      cycle++;
      if ($isunknown(rs_ready)) unknown("rs_ready", rs_ready);
      if ($isunknown(cp_valid)) unknown("cp_valid", cp_valid);
      if ($isunknown(scan_out)) unknown("scan_out", scan_out);
      if (cp_valid === 1'b1) begin
        if ($isunknown(cp_slot)) unknown("cp_slot", cp_slot);
        if ($isunknown(cp_crc)) unknown("cp_crc", cp_crc);
        if ($isunknown(cp_status)) unknown("cp_status", cp_status);
      end
      for (int lane = 0; lane < 4; lane++) begin
        if ($isunknown(rsd_valid[lane])) unknown($sformatf("rsd%0d_valid", lane), rsd_valid[lane]);
        if (rsd_valid[lane] === 1'b1 && $isunknown(rsd_value[lane])) begin
          unknown($sformatf("rsd%0d_value", lane), rsd_value[lane]);
        end
      end
    end
  end

  // check the ring outputs before every ring edge
  always @(negedge ring_clk) begin
    if (ring_checking) begin
      if ($isunknown(rg_out_valid)) unknown("rg_out_valid", rg_out_valid);
      if (rg_out_valid === 1'b1 && $isunknown(rg_out_data)) unknown("rg_out_data", rg_out_data);
    end
  end

  // count what the traffic brought out
  always @(posedge clk) begin
    if (checking) begin
      records += cp_valid === 1'b1 && cp_ready === 1'b1;
      ready_cycles += rs_ready === 1'b1;
      for (int lane = 0; lane < 4; lane++) begin
        residues += rsd_valid[lane] === 1'b1;
      end
    end
  end

  always @(posedge ring_clk) begin
    if (ring_checking) begin
      ring_bytes += rg_out_valid === 1'b1;
    end
  end

  // count the ring edges that sample the ring reset
  always @(posedge ring_clk) begin
    if (ring_rst_n === 1'b0) begin
      ring_reset_edges++;
    end
  end

  // Return the mod-3 residues of the eight elements of a beat
  function automatic logic [15:0] beat_residue(logic [255:0] data);
    logic [15:0] residue;
    for (int element = 0; element < 8; element++) begin
      residue[2 * element +: 2] = 2'(data[32 * element +: 32] % 3);
    end
    return residue;
  endfunction

  // Leave every data input of an idle lane unknown
  task automatic idle_lane(int lane);
    ig_valid[lane] = 1'b0;
    ig_start[lane] = 'x;
    ig_end[lane] = 'x;
    ig_bytes[lane] = 'x;
    ig_ctx[lane] = 'x;
    ig_slot[lane] = 'x;
    ig_data[lane] = 'x;
  endtask

  task automatic idle_reduced();
    rs_valid = 1'b0;
    rs_data = 'x;
    rs_residue = 'x;
    rs_slot = 'x;
    rs_seg = 'x;
    rs_half = 'x;
    rs_last = 'x;
    rs_bytes = 'x;
  endtask

  // Send one packet of whole chunks on a lane, a beat a cycle
  task automatic send_packet(int lane, int packet_context, int slot, int chunks);
    for (int beat = 0; beat < 2 * chunks; beat++) begin
      @(negedge clk);
      ig_valid[lane] = 1'b1;
      ig_start[lane] = beat == 0;
      ig_end[lane] = beat == 2 * chunks - 1;
      ig_bytes[lane] = 6'd32;
      ig_ctx[lane] = 6'(packet_context);
      ig_slot[lane] = 11'(slot);
      ig_data[lane] = {8{$urandom}};
    end
    @(negedge clk);
    idle_lane(lane);
  endtask

  // Send one reduced beat and hold it until it is taken
  task automatic send_beat(int slot, int segment, bit half, bit last);
    @(negedge clk);
    rs_valid = 1'b1;
    rs_data = {8{$urandom}};
    rs_residue = beat_residue(rs_data);
    rs_slot = 11'(slot);
    rs_seg = 5'(segment);
    rs_half = half;
    rs_last = last;
    rs_bytes = 6'd32;
    @(posedge clk);
    while (rs_ready !== 1'b1) begin
      @(posedge clk);
    end
    @(negedge clk);
    idle_reduced();
  endtask

  // Send a register read over the ring
  task automatic ring_read(logic [7:0] address);
    logic [55:0] frame;
    frame = {8'd0, 8'h00, address, 32'd0};
    for (int index = 0; index < 7; index++) begin
      @(negedge ring_clk);
      rg_in_valid = 1'b1;
      rg_in_data = frame[55 - 8 * index -: 8];
    end
    @(negedge ring_clk);
    rg_in_valid = 1'b0;
    rg_in_data = 'x;
  endtask

  initial begin
    for (int lane = 0; lane < 4; lane++) begin
      idle_lane(lane);
    end
    idle_reduced();
    rg_in_data = 'x;

    // Hold each reset for its stated minimum. The core outputs are checked
    // from cycle A + 4 on, and the ring outputs once the ring reset has been held.
    // At power-up the core reset is held on until the ring reset has been
    // sampled low by 4 ring edges, because the ring side of the register
    // crossing is undefined before then.
    $display("four state: resets asserted");
    fork
      begin
        repeat (4) @(negedge clk);
        checking = 1'b1;
        $display("four state: checking the core outputs from cycle A + 4");
        repeat (RESET_CYCLES - 4) @(negedge clk);
        core_reset_cycles = RESET_CYCLES;
        while (ring_reset_edges < RING_RESET_CYCLES) begin
          @(negedge clk);
          core_reset_cycles++;
        end
        rst_n = 1'b1;
        $display("four state: core reset released after %0d cycles, %0d ring edges into the ring reset",
                 core_reset_cycles, ring_reset_edges);
      end
      begin
        repeat (RING_RESET_CYCLES) @(negedge ring_clk);
        ring_checking = 1'b1;
        ring_rst_n = 1'b1;
        $display("four state: ring reset released after %0d ring cycles, idle inputs", RING_RESET_CYCLES);
      end
    join
    repeat (40) @(negedge clk);

    // one packet on every lane, and a read over the ring
    $display("four state: ingress packets and a ring read");
    fork
      send_packet(0, 5, 7, 1);
      send_packet(1, 9, 300, 2);
      send_packet(2, 63, 1279, 1);
      send_packet(3, 0, 513, 3);
      ring_read(8'h00);
    join

    // reduced segments once the slot store is clear
    wait (rs_ready === 1'b1);
    $display("four state: reduced segments at cycle A + %0d", cycle + 3);
    send_beat(7, 0, 1'b0, 1'b1);
    send_beat(7, 0, 1'b1, 1'b1);
    send_beat(300, 1, 1'b0, 1'b1);
    send_beat(300, 1, 1'b1, 1'b1);
    send_beat(300, 0, 1'b0, 1'b0);
    send_beat(300, 0, 1'b1, 1'b0);

    // hold the completion back for a while, then let it go
    @(negedge clk);
    cp_ready = 1'b0;
    repeat (30) @(negedge clk);
    cp_ready = 1'b1;
    ring_read(8'h03);

    // idle to the end of the run
    while (cycle < RUN_CYCLES) begin
      @(negedge clk);
    end

    $display("four state: %0d core cycles checked, %0d records, %0d residue beats, %0d ring bytes, rs_ready high %0d cycles",
             cycle, records, residues, ring_bytes, ready_cycles);
    if (records < 2 || residues < 14 || ring_bytes < 14 || ready_cycles == 0) begin
      $display("four state: FAIL the traffic did not reach every output");
      failures++;
    end
    if (failures > 0) begin
      $fatal(1, "four state: FAIL %0d unknown output samples", failures);
    end
    $display("four state: PASS");
    $finish;
  end

  // stop a run that hangs
  initial begin
    #5000;
    $fatal(1, "four state: FAIL time-out at cycle A + %0d", cycle + 3);
  end

endmodule
