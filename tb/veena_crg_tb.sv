// Veena-CRG testbench

module veena_crg_tb;

  import crc_reference_pkg::*;

  localparam int LANES = 4;
  localparam int SLOT_LIMIT = 2048;
  localparam int PRINT_LIMIT = 40;
  localparam int COMPLETION_LATENCY = 15;
  localparam int RESIDUE_LATENCY = 4;
  localparam int VERDICT_POST = 10;
  localparam int VERDICT_TAKE = 6;
  localparam int RESPONSE_LIMIT = 24;
  localparam int RING_FORWARD = 3;
  localparam int SWEEP_CYCLES = 259;
  localparam int RING_RESET_CYCLES = 4;
  localparam int KNOWN_WORDS = 131072;

  // output packet lengths, without the CRC field
  localparam int OUTPUT_MIN_LENGTH = 60;
  localparam int OUTPUT_MAX_LENGTH = 2044;

  // status bits
  localparam bit [3:0] STATUS_BAD = 4'b0001;
  localparam bit [3:0] STATUS_POISON = 4'b0010;
  localparam bit [3:0] STATUS_NO_VERDICT = 4'b0100;
  localparam bit [3:0] STATUS_FORMAT = 4'b1000;

  // register addresses
  localparam bit [7:0] REG_ID = 8'h00;
  localparam bit [7:0] REG_CONFIG = 8'h01;
  localparam bit [7:0] REG_CONTROL = 8'h02;
  localparam bit [7:0] REG_STATUS = 8'h03;
  localparam bit [7:0] REG_LANE_BAD = 8'h10;
  localparam bit [7:0] REG_LANE_DROPPED = 8'h11;
  localparam bit [7:0] REG_LANE_FRAMING = 8'h12;
  localparam bit [7:0] REG_LANE_SLOT_RANGE = 8'h13;
  localparam bit [7:0] REG_RS_SLOT_RANGE = 8'h20;
  localparam bit [7:0] REG_RS_FRAMING = 8'h21;
  localparam bit [7:0] REG_RESIDUE_MISMATCH = 8'h22;
  localparam bit [7:0] REG_DUPLICATE = 8'h23;
  localparam bit [7:0] REG_PARITY_ERRORS = 8'h24;
  localparam bit [7:0] REG_NO_VERDICT = 8'h25;
  localparam bit [7:0] REG_FORMAT_ERRORS = 8'h26;
  localparam bit [7:0] REG_COMPLETIONS = 8'h27;
  localparam bit [31:0] ID_VALUE = 32'h56435247;

  // clocks, resets and test inputs
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // ingress lanes
  logic [LANES-1:0] ig_valid = '0;
  logic [LANES-1:0] ig_start = '0;
  logic [LANES-1:0] ig_end = '0;
  logic [LANES-1:0][5:0] ig_bytes = '0;
  logic [LANES-1:0][5:0] ig_ctx = '0;
  logic [LANES-1:0][10:0] ig_slot = '0;
  logic [LANES-1:0][255:0] ig_data = '0;

  // residues
  logic [LANES-1:0] rsd_valid;
  logic [LANES-1:0][15:0] rsd_value;

  // reduced stream
  logic rs_valid = 1'b0;
  logic rs_ready;
  logic [255:0] rs_data = '0;
  logic [15:0] rs_residue = '0;
  logic [10:0] rs_slot = '0;
  logic [4:0] rs_seg = '0;
  logic rs_half = 1'b0;
  logic rs_last = 1'b0;
  logic [5:0] rs_bytes = '0;

  // completion
  logic cp_valid;
  logic cp_ready = 1'b1;
  logic [10:0] cp_slot;
  logic [31:0] cp_crc;
  logic [3:0] cp_status;

  // register ring
  logic rg_in_valid = 1'b0;
  logic [7:0] rg_in_data = '0;
  logic rg_out_valid;
  logic [7:0] rg_out_data;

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

  // scheduled beats and bytes
  typedef struct packed {
    int cycle;
    bit start;
    bit finish;
    bit [5:0] bytes;
    bit [5:0] context_id;
    bit [10:0] slot;
    bit [255:0] data;
    int operation;
  } ingress_beat_t;

  typedef struct packed {
    int not_before;
    bit [255:0] data;
    bit [15:0] residue;
    bit [10:0] slot;
    bit [4:0] segment;
    bit half;
    bit last;
    bit [5:0] bytes;
  } reduced_beat_t;

  typedef struct packed {
    int cycle;
    bit [7:0] data;
    bit forward;
    bit [7:0] forward_data;
    bit request_end;
  } ring_entry_t;

  typedef struct packed {
    int cycle;
    bit [7:0] data;
  } ring_expect_t;

  typedef struct packed {
    int cycle;
    bit [15:0] value;
  } residue_expect_t;

  typedef struct packed {
    int edge_cycle;
    bit [10:0] slot;
    bit bad;
  } posting_t;

  typedef struct packed {
    int edge_cycle;
    bit [10:0] slot;
    int record_id;
  } slot_event_t;

  typedef struct packed {
    int id;
    bit [10:0] slot;
    bit [31:0] crc;
    bit crc_known;
    bit [3:0] status;
    bit status_ready;
    int complete_cycle;
    int first_seen;
    bit reported;
  } record_t;

  typedef bit [7:0] byte_array_t[];
  typedef class output_packet;

  // ingress packet
  class ingress_packet;
    int operation;
    int lane;
    int context_id;
    int slot;
    int length;
    int chunks;
    int next_chunk;
    int generation;
    bit [7:0] bytes[];
    output_packet owner;
  endclass

  // output packet on the reduced stream
  class output_packet;
    int operation;
    int slot;
    int length;
    int lanes_pending;
    int ready_cycle;
    int generation;
    bit [7:0] bytes[];
    int segments_left[$];
    int segments_sent[$];
  endclass

  // run control
  string test_name = "workload";
  int seed = 1;
  real clk_period_ns = 1.0;
  real ring_period_ns = 10.0;
  real ring_offset_ns = 2.3;
  longint unsigned random_state = 64'h9E3779B97F4A7C15;
  int errors = 0;
  int cycle = 0;
  int ring_cycle = 0;
  int cycle_limit = 400000;
  int slots = 1536;
  int slot_cursor = 0;
  bit finished = 1'b0;

  // reset plans
  int core_reset_from = 1;
  int core_reset_until = 13;
  int ring_reset_from = 1;
  int ring_reset_until = 6;
  int checks_from = 5;
  int ring_checks_from = 9;
  int power_up_ring_edges = 0;
  bit cp_ready_low_since_release = 1'b0;
  int reduced_flush_at = -1;
  int first_reduced_transfer = -1;

  // drivers
  ingress_beat_t lane_queue [LANES][$];
  reduced_beat_t reduced_queue [$];
  ring_entry_t ring_queue [$];
  int cp_ready_mode = 0;
  int cp_ready_phase = 0;
  int cp_ready_phase_left = 0;
  int bytes_code_override = -1;

  // lane reference state
  bit context_open [LANES][64];
  int context_chunks [LANES][64];
  int context_length [LANES][64];
  bit [31:0] context_crc [LANES][64];
  bit [10:0] context_slot [LANES][64];
  bit [LANES-1:0] model_second_due = '0;
  bit [LANES-1:0] model_chunk_dropped = '0;
  int model_chunk_context [LANES];
  residue_expect_t residue_queue [LANES][$];

  // reduced reference state
  bit model_half_held = 1'b0;
  reduced_beat_t model_half_beat;
  bit model_half_mismatch = 1'b0;
  bit [31:0] slot_present [SLOT_LIMIT];
  bit slot_last_seen [SLOT_LIMIT];
  int slot_last_segment [SLOT_LIMIT];
  int slot_length [SLOT_LIMIT];
  bit slot_poison [SLOT_LIMIT];
  bit slot_format [SLOT_LIMIT];
  bit slot_undefined_crc [SLOT_LIMIT];
  bit slot_parity_planted [SLOT_LIMIT];
  bit [511:0] segment_store [int];
  bit parity_armed = 1'b0;

  // verdict table reference
  bit verdict_seen [SLOT_LIMIT];
  bit verdict_bad [SLOT_LIMIT];
  posting_t postings [$];
  slot_event_t verdict_clears [$];
  slot_event_t verdict_snapshots [$];

  // completion reference
  record_t expected_records [$];
  int next_record_id = 0;
  int last_transfer = -1000;
  int records_transferred = 0;

  // counters reference
  int unsigned model_counter [256];

  // ring reference
  ring_expect_t ring_forward_expect [$];
  bit response_pending = 1'b0;
  int response_deadline = 0;
  int response_count = 0;
  bit [6:0][7:0] response_bytes = '0;
  bit response_done = 1'b0;
  bit response_failed = 1'b0;
  bit ring_dropped = 1'b0;
  int request_core_cycle = 0;
  int response_core_cycle = 0;

  // figures
  int worst_completion_latency = 0;
  int worst_residue_latency = 0;
  bit measure_completion = 1'b1;
  int accepted_segments = 0;
  int window_first_segment = 0;
  int window_last_segment = 0;
  int window_start_cycle = -1;
  int window_end_cycle = -1;
  int rs_ready_low_cycles = 0;
  int window_idle_cycles = 0;

  // output packets with a planted parity error, by slot
  output_packet parity_packets [int];

  // records and residues as taken from the pins
  bit [31:0] taken_crc [int];
  bit [3:0] taken_status [int];
  bit [15:0] observed_residue [LANES][int];

  // Each use of a slot is an operation. A core reset ends every operation
  // that has started, and the crossbar sends no beat of it after the release.
  int slot_operation [SLOT_LIMIT];
  int next_operation = SLOT_LIMIT + 1;
  bit operation_started [int];
  bit operation_closed [int];
  bit operation_discarded [int];
  int discarded_packets = 0;
  int beats_after_release = 0;

  // known-answer words and the counter wrap stream
  bit [31:0] known_words [KNOWN_WORDS];
  int wrap_start = -1;
  int wrap_end = -1;

  // workload generator
  bit [LANES-1:0] generator_lanes = '0;
  bit generator_reduced = 1'b0;
  bit generator_allocate = 1'b0;
  int generator_generation = 0;
  int generator_quiet = -1;
  int generator_bad_percent = 12;
  bit generator_errors = 1'b0;
  ingress_packet lane_active [LANES][$];
  ingress_packet lane_chunk_owner [LANES];
  bit [LANES-1:0] lane_second_pending = '0;
  int lane_active_target [LANES];
  bit context_busy [LANES][64];
  output_packet lane_backlog [LANES][$];
  output_packet ready_outputs [$];
  output_packet current_output;
  output_packet slot_owner [int];
  bit slot_reserved [SLOT_LIMIT];
  int free_slots [$];
  int outputs_allocated = 0;
  int outputs_completed = 0;
  int reduced_start_pool = 6;
  bit reduced_started = 1'b0;

  // lane schedules of the directed cases
  int lane_cursor [LANES];

  // Procedures other than the pin drivers and checkers are static methods of a class, compiled
  // once and called. A plain task or function is inlined by Verilator at every call site.
  class bench;

    // report an error
    static function void fail(input string message);
      errors++;
      if (errors <= PRINT_LIMIT) begin
        $display("ERROR cycle %0d ring %0d: %s", cycle, ring_cycle, message);
      end
    endfunction

    // random numbers, independent of the simulator seed
    static function int unsigned random32();
      random_state = random_state ^ (random_state >> 12);
      random_state = random_state ^ (random_state << 25);
      random_state = random_state ^ (random_state >> 27);
      return 32'((random_state * 64'h2545F4914F6CDD1D) >> 32);
    endfunction

    static function int random_range(input int low, input int high);
      return low + int'(random32() % 32'(high - low + 1));
    endfunction

    static function bit [255:0] random_beat();
      bit [255:0] value;
      for (int word = 0; word < 8; word++) begin
        value[32*word +: 32] = random32();
      end
      return value;
    endfunction

    static function byte_array_t random_bytes(input int length);
      byte_array_t bytes;
      bytes = new[length];
      for (int position = 0; position < length; position++) begin
        bytes[position] = 8'(random32());
      end
      return bytes;
    endfunction

    static function int maximum(input int a, input int b);
      return a > b ? a : b;
    endfunction

    // count an event in the reference counters
    static function void count_event(input bit [7:0] address);
      model_counter[address] = (model_counter[address] + 1) & 32'hFFFF;
    endfunction

    // packets and beats

    // current use of a slot, none for a slot out of range
    static function int operation_of(input int slot);
      return (slot >= 0 && slot < slots) ? slot_operation[slot] : 0;
    endfunction

    // build an ingress packet whose last four bytes carry its CRC
    static function ingress_packet make_ingress_packet(input int length, input int context_id, input int slot, input bit good);
      ingress_packet packet;
      bit [31:0] crc;
      int flipped;
      packet = new;
      packet.length = length;
      packet.context_id = context_id;
      packet.slot = slot;
      packet.chunks = (length + 63) / 64;
      packet.next_chunk = 0;
      packet.generation = -1;
      packet.owner = null;
      packet.operation = operation_of(slot);
      packet.bytes = random_bytes(length);

      // append the CRC, least significant byte first
      if (length >= 4) begin
        crc = packet_crc(packet.bytes, length - 4);
        for (int b = 0; b < 4; b++) begin
          packet.bytes[length - 4 + b] = crc[8*b +: 8];
        end
      end

      // flip one bit of the carried CRC
      if (!good) begin
        flipped = random_range(0, 31);
        packet.bytes[length - 4 + flipped / 8][flipped % 8] = ~packet.bytes[length - 4 + flipped / 8][flipped % 8];
      end
      return packet;
    endfunction

    // an output packet with its CRC appended, least significant byte first
    static function ingress_packet make_carried_packet(input bit [7:0] bytes[], input int length, input bit [31:0] crc,
                                                       input int context_id, input int slot);
      ingress_packet packet;
      packet = new;
      packet.length = length + 4;
      packet.context_id = context_id;
      packet.slot = slot;
      packet.chunks = (length + 4 + 63) / 64;
      packet.next_chunk = 0;
      packet.generation = -1;
      packet.owner = null;
      packet.operation = operation_of(slot);
      packet.bytes = new[length + 4];
      for (int position = 0; position < length; position++) begin
        packet.bytes[position] = bytes[position];
      end
      for (int b = 0; b < 4; b++) begin
        packet.bytes[length + b] = crc[8*b +: 8];
      end
      return packet;
    endfunction

    // change of the carried CRC that moves the final register by one bit
    static function bit [31:0] register_offset(input int bit_index);
      bit [31:0] value;
      value = 32'h1 << bit_index;

      // undo the 32 register steps of the four CRC bytes
      for (int step = 0; step < 32; step++) begin
        value = value[31] ? (((value ^ 32'hEDB88320) << 1) | 32'h1) : (value << 1);
      end
      return value;
    endfunction

    // a packet whose register ends one bit away from the residue
    static function ingress_packet make_near_packet(input int length, input int context_id, input int slot,
                                                    input int bit_index);
      ingress_packet packet;
      bit [31:0] offset;
      bit [31:0] state;
      packet = make_ingress_packet(length, context_id, slot, 1'b1);
      offset = register_offset(bit_index);
      for (int b = 0; b < 4; b++) begin
        packet.bytes[length - 4 + b] = packet.bytes[length - 4 + b] ^ offset[8*b +: 8];
      end
      state = ~packet_crc(packet.bytes, length);
      if (state != (CRC_RESIDUE ^ (32'h1 << bit_index))) begin
        fail($sformatf("bench: register %08h, expected the residue with bit %0d inverted", state, bit_index));
      end
      return packet;
    endfunction

    static function int chunk_beats(input ingress_packet packet, input int chunk);
      return (packet.length - 64 * chunk > 32) ? 2 : 1;
    endfunction

    // build one beat of a chunk
    static function ingress_beat_t packet_beat(input ingress_packet packet, input int chunk, input int half, input int at_cycle);
      ingress_beat_t beat;
      int first_byte;
      int remaining;
      bit last;
      first_byte = 64 * chunk + 32 * half;
      remaining = packet.length - first_byte;
      last = remaining <= 32;
      beat.cycle = at_cycle;
      beat.start = (chunk == 0 && half == 0);
      beat.finish = last;
      beat.context_id = (half == 0) ? 6'(packet.context_id) : 6'(random32());
      beat.slot = last ? 11'(packet.slot) : 11'(random32());
      beat.bytes = 6'(random32());
      beat.operation = packet.operation;

      // name the packet's slot on its start beat too
      if (beat.start) begin
        beat.slot = 11'(packet.slot);
      end

      // encode the byte count, 32 also as 0 or above 32
      if (last) begin
        beat.bytes = 6'(remaining);
        if (remaining == 32) begin
          if (bytes_code_override >= 0) begin
            beat.bytes = 6'(bytes_code_override);
          end else begin
            case (random_range(0, 3))
              0: beat.bytes = 6'd0;
              1: beat.bytes = 6'(random_range(33, 63));
              default: beat.bytes = 6'd32;
            endcase
          end
        end
      end

      // fill the data, noise after the last byte
      beat.data = random_beat();
      for (int b = 0; b < 32; b++) begin
        if (first_byte + b < packet.length) begin
          beat.data[8*b +: 8] = packet.bytes[first_byte + b];
        end
      end
      return beat;
    endfunction

    // place a beat in a lane's schedule, in cycle order
    static function void schedule_beat(input int lane, input ingress_beat_t beat);
      int index;
      if (beat.cycle <= cycle) begin
        fail($sformatf("bench: lane %0d beat scheduled for past cycle %0d", lane, beat.cycle));
      end
      index = lane_queue[lane].size();
      while (index > 0 && lane_queue[lane][index - 1].cycle > beat.cycle) begin
        index--;
      end
      if (index > 0 && lane_queue[lane][index - 1].cycle == beat.cycle) begin
        fail($sformatf("bench: lane %0d has two beats in cycle %0d", lane, beat.cycle));
      end
      lane_queue[lane].insert(index, beat);
    endfunction

    // schedule one chunk
    static function int schedule_chunk(input int lane, input ingress_packet packet, input int chunk, input int at_cycle);
      int beats;
      beats = chunk_beats(packet, chunk);
      for (int half = 0; half < beats; half++) begin
        schedule_beat(lane, packet_beat(packet, chunk, half, at_cycle + half));
      end
      return at_cycle + beats;
    endfunction

    // schedule a whole packet
    static function int schedule_packet(input int lane, input ingress_packet packet, input int at_cycle, input int spacing);
      int next;
      next = at_cycle;
      for (int chunk = 0; chunk < packet.chunks; chunk++) begin
        next = schedule_chunk(lane, packet, chunk, at_cycle + chunk * spacing);
      end
      return next;
    endfunction

    // interleave packets chunk by chunk
    static function int schedule_interleaved(input int lane, input ingress_packet packets[$], input int at_cycle);
      int next;
      bit pending;
      next = at_cycle;
      foreach (packets[i]) begin
        packets[i].next_chunk = 0;
      end
      pending = 1'b1;
      while (pending) begin
        pending = 1'b0;
        foreach (packets[i]) begin
          if (packets[i].next_chunk < packets[i].chunks) begin
            next = schedule_chunk(lane, packets[i], packets[i].next_chunk, next);
            packets[i].next_chunk++;
            pending = 1'b1;
          end
        end
      end
      return next;
    endfunction

    // build an output packet with noise in its variant fields
    static function output_packet make_output_packet(input int slot, input int length);
      output_packet packet;
      packet = new;
      packet.slot = slot;
      packet.length = length;
      packet.lanes_pending = 0;
      packet.ready_cycle = 0;
      packet.generation = generator_generation;
      packet.operation = operation_of(slot);
      packet.bytes = random_bytes(length);
      for (int j = 0; j < (length + 63) / 64; j++) begin
        packet.segments_left.push_back(j);
      end
      return packet;
    endfunction

    // both beats of one reduced segment
    static function void push_segment(input int slot, input bit [7:0] bytes[], input int length, input int segment,
                                      input int not_before, input bit [1:0] corrupt);
      reduced_beat_t beat;
      int last_segment;
      int valid_bytes [2];
      last_segment = (length - 1) / 64;
      valid_bytes[0] = (segment == last_segment) ? ((length - 64 * segment) > 32 ? 32 : length - 64 * segment) : 32;
      valid_bytes[1] = (segment == last_segment) ? (length - 64 * segment - valid_bytes[0]) : 32;
      for (int half = 0; half < 2; half++) begin
        beat.not_before = not_before;
        beat.data = random_beat();
        for (int b = 0; b < valid_bytes[half]; b++) begin
          beat.data[8*b +: 8] = bytes[64 * segment + 32 * half + b];
        end
        beat.residue = beat_residue(beat.data);

        // corrupt element 0's residue
        if (corrupt[half]) begin
          beat.residue[1:0] = (beat.residue[1:0] == 2'd2) ? 2'd0 : beat.residue[1:0] + 2'd1;
        end
        beat.half = 1'(half);
        if (half == 0) begin
          beat.slot = 11'(slot);
          beat.segment = 5'(segment);
          beat.last = (segment == last_segment);
        end else begin
          beat.slot = 11'(random32());
          beat.segment = 5'(random32());
          beat.last = 1'(random32());
        end
        beat.bytes = (segment == last_segment) ? 6'(valid_bytes[half]) : 6'(random32());
        reduced_queue.push_back(beat);
      end
    endfunction

    // a lone reduced beat, for framing cases
    static function void push_lone_beat(input int slot, input int segment, input bit half, input bit last, input int not_before);
      reduced_beat_t beat;
      beat.not_before = not_before;
      beat.data = random_beat();
      beat.residue = beat_residue(beat.data);
      beat.slot = 11'(slot);
      beat.segment = 5'(segment);
      beat.half = half;
      beat.last = last;
      beat.bytes = 6'd32;
      reduced_queue.push_back(beat);
    endfunction

    // queue every segment of a packet
    static function void push_output(input output_packet packet, input int order, input int not_before);
      int order_list[$];
      int pick;
      int segment;
      for (int j = 0; j < (packet.length + 63) / 64; j++) begin
        order_list.push_back(j);
      end
      if (order == 1) begin
        order_list.reverse();
      end
      while (order_list.size() > 0) begin
        pick = (order == 2) ? random_range(0, order_list.size() - 1) : 0;
        segment = order_list[pick];
        order_list.delete(pick);
        push_segment(packet.slot, packet.bytes, packet.length, segment, not_before, 2'b00);
      end
    endfunction

    // a new slot for directed cases, spread over the banks
    static function int next_slot();
      int slot;
      do begin
        slot = (slot_cursor * 263 + 17) % slots;
        slot_cursor++;
      end while (slot_reserved[slot]);
      slot_reserved[slot] = 1'b1;
      return slot;
    endfunction

    // lane reference

    // feed one byte into a context's CRC
    static function void context_append(input int lane, input int context_id, input bit [255:0] data, input int count);
      int position;
      for (int b = 0; b < count; b++) begin
        position = context_length[lane][context_id];
        context_crc[lane][context_id] = crc_update(context_crc[lane][context_id], masked_byte(position, data[8*b +: 8]));
        context_length[lane][context_id]++;
      end
    endfunction

    // post one verdict, decided by the beat of a given cycle
    static function void post_verdict(input int lane, input int slot, input bit bad, input int decided);
      int index;
      if (slot >= slots) begin
        count_event(REG_LANE_SLOT_RANGE + 8'(4 * lane));
        return;
      end

      // Insert in edge order, because a missing second beat is seen one
      // cycle after the beat that decides its verdict.
      index = postings.size();
      while (index > 0 && postings[index - 1].edge_cycle > decided + VERDICT_POST) begin
        index--;
      end
      postings.insert(index, '{decided + VERDICT_POST, 11'(slot), bad});
    endfunction

    // close a packet at its end beat and post its verdict
    static function void context_finish(input int lane, input int context_id, input int slot, input int end_cycle);
      bit bad;
      context_open[lane][context_id] = 1'b0;
      bad = context_length[lane][context_id] < 64 || context_chunks[lane][context_id] > 32
            || context_crc[lane][context_id] != CRC_RESIDUE;
      if (bad) begin
        count_event(REG_LANE_BAD + 8'(4 * lane));
      end
      post_verdict(lane, slot, bad, end_cycle);
    endfunction

    // abandon an open packet, bad to the slot of its start beat
    static function void context_abandon(input int lane, input int context_id, input int decided);
      context_open[lane][context_id] = 1'b0;
      count_event(REG_LANE_FRAMING + 8'(4 * lane));
      post_verdict(lane, context_slot[lane][context_id], 1'b1, decided);
    endfunction

    static function int beat_byte_count(input ingress_beat_t beat);
      return (beat.bytes == 0 || beat.bytes > 32) ? 32 : int'(beat.bytes);
    endfunction

    // follow one lane cycle as the lane sees it
    static function void model_lane(input int lane, input bit valid, input ingress_beat_t beat, input int at_cycle);
      int context_id;
      if (!valid) begin
        if (model_second_due[lane]) begin
          model_second_due[lane] = 1'b0;
          if (!model_chunk_dropped[lane]) begin
            context_abandon(lane, model_chunk_context[lane], at_cycle - 1);
          end
        end
        return;
      end

      // expect the residues of every valid beat
      residue_queue[lane].push_back('{at_cycle + RESIDUE_LATENCY, beat_residue(beat.data)});

      // second beat of a chunk
      if (model_second_due[lane]) begin
        model_second_due[lane] = 1'b0;
        if (model_chunk_dropped[lane]) begin
          if (beat.finish) begin
            post_verdict(lane, beat.slot, 1'b1, at_cycle);
          end
          return;
        end
        context_id = model_chunk_context[lane];
        if (beat.finish) begin
          context_append(lane, context_id, beat.data, beat_byte_count(beat));
          context_finish(lane, context_id, beat.slot, at_cycle);
        end else begin
          context_append(lane, context_id, beat.data, 32);
        end
        return;
      end

      // first beat of a chunk
      context_id = beat.context_id;
      model_chunk_context[lane] = context_id;
      if (beat.start) begin
        if (context_open[lane][context_id]) begin
          context_abandon(lane, context_id, at_cycle);
        end
        context_open[lane][context_id] = 1'b1;
        context_slot[lane][context_id] = beat.slot;
        context_chunks[lane][context_id] = 0;
        context_length[lane][context_id] = 0;
        context_crc[lane][context_id] = CRC_SEED;
      end else if (!context_open[lane][context_id]) begin
        count_event(REG_LANE_DROPPED + 8'(4 * lane));
        model_chunk_dropped[lane] = 1'b1;
        model_second_due[lane] = !beat.finish;
        if (beat.finish) begin
          post_verdict(lane, beat.slot, 1'b1, at_cycle);
        end
        return;
      end
      context_chunks[lane][context_id]++;
      model_chunk_dropped[lane] = 1'b0;
      if (beat.finish) begin
        context_append(lane, context_id, beat.data, beat_byte_count(beat));
        context_finish(lane, context_id, beat.slot, at_cycle);
      end else begin
        context_append(lane, context_id, beat.data, 32);
        model_second_due[lane] = 1'b1;
      end
    endfunction

    // reduced reference

    static function void clear_slot(input int slot);
      for (int j = 0; j < 32; j++) begin
        if (segment_store.exists(slot * 32 + j)) begin
          segment_store.delete(slot * 32 + j);
        end
      end
      slot_present[slot] = '0;
      slot_last_seen[slot] = 1'b0;
      slot_last_segment[slot] = 0;
      slot_length[slot] = 0;
      slot_poison[slot] = 1'b0;
      slot_format[slot] = 1'b0;
      slot_undefined_crc[slot] = 1'b0;
      slot_parity_planted[slot] = 1'b0;
    endfunction

    // CRC of the folded segments, byte by byte
    static function bit [31:0] slot_crc(input int slot);
      bit [7:0] bytes[];
      bit [511:0] data;
      int length;
      length = slot_length[slot];
      bytes = new[length];
      for (int position = 0; position < length; position++) begin
        data = segment_store[slot * 32 + position / 64];
        bytes[position] = data[8 * (position % 64) +: 8];
      end
      return packet_crc(bytes, length);
    endfunction

    // send a completed slot to the expected records
    static function void complete_slot(input int slot, input int at_cycle);
      record_t record;
      record.id = next_record_id++;
      record.slot = 11'(slot);
      record.crc_known = !slot_undefined_crc[slot];
      record.crc = record.crc_known ? slot_crc(slot) : 32'h0;
      record.status = (slot_format[slot] ? STATUS_FORMAT : 4'b0) | (slot_poison[slot] ? STATUS_POISON : 4'b0);
      record.status_ready = 1'b0;
      record.complete_cycle = at_cycle;
      record.first_seen = -1;
      record.reported = 1'b0;
      expected_records.push_back(record);
      verdict_snapshots.push_back('{at_cycle + VERDICT_TAKE, 11'(slot), record.id});
      verdict_clears.push_back('{at_cycle + VERDICT_TAKE + 1, 11'(slot), record.id});
      count_event(REG_COMPLETIONS);
      clear_slot(slot);
      operation_closed[slot_operation[slot]] = 1'b1;
      slot_operation[slot] = next_operation++;
    endfunction

    // fold one segment into its slot
    static function void model_segment(input reduced_beat_t first, input reduced_beat_t second, input bit poison, input int at_cycle);
      int slot;
      int segment;
      int bytes_first;
      int bytes_second;
      bit [511:0] data;
      bit [31:0] below;
      bit completes;
      slot = first.slot;
      segment = first.segment;
      if (slot >= slots) begin
        count_event(REG_RS_SLOT_RANGE);
        return;
      end

      // read the slot, with a planted parity error
      if (slot_parity_planted[slot]) begin
        slot_parity_planted[slot] = 1'b0;
        slot_format[slot] = 1'b1;
        count_event(REG_PARITY_ERRORS);
      end
      if (poison) begin
        slot_poison[slot] = 1'b1;
      end

      // duplicate or new segment
      if (slot_present[slot][segment]) begin
        count_event(REG_DUPLICATE);
        slot_format[slot] = 1'b1;
      end else begin
        slot_present[slot][segment] = 1'b1;
        data = {second.data, first.data};
        if (first.last) begin
          bytes_first = first.bytes;
          bytes_second = second.bytes;
          if (bytes_first < 1 || bytes_first > 32 || bytes_second > 32 || (bytes_second > 0 && bytes_first != 32)) begin
            fail("bench: last segment byte counts outside the stated range");
          end
          for (int b = 0; b < 32; b++) begin
            if (b >= bytes_first) data[8*b +: 8] = 8'h0;
            if (b >= bytes_second) data[256 + 8*b +: 8] = 8'h0;
          end
          if (slot_last_seen[slot]) begin
            fail("bench: two last segments in one slot have no stated outcome");
          end
          slot_last_seen[slot] = 1'b1;
          slot_last_segment[slot] = segment;
          slot_length[slot] = 64 * segment + bytes_first + bytes_second;
          if (slot_length[slot] < OUTPUT_MIN_LENGTH || slot_length[slot] > OUTPUT_MAX_LENGTH) begin
            count_event(REG_FORMAT_ERRORS);
            slot_format[slot] = 1'b1;
            slot_undefined_crc[slot] = 1'b1;
          end
          if (slot_last_segment[slot] < 31 && (slot_present[slot] >> (slot_last_segment[slot] + 1)) != 0) begin
            count_event(REG_FORMAT_ERRORS);
            slot_format[slot] = 1'b1;
            slot_undefined_crc[slot] = 1'b1;
          end
        end else if (slot_last_seen[slot] && segment > slot_last_segment[slot]) begin
          count_event(REG_FORMAT_ERRORS);
          slot_format[slot] = 1'b1;
          slot_undefined_crc[slot] = 1'b1;
        end
        segment_store[slot * 32 + segment] = data;
      end

      // complete, or write back
      below = (slot_last_segment[slot] == 31) ? 32'hFFFFFFFF : ((32'h1 << (slot_last_segment[slot] + 1)) - 1);
      completes = slot_last_seen[slot] && ((slot_present[slot] & below) == below);
      if (completes) begin
        complete_slot(slot, at_cycle);
      end else if (parity_armed) begin
        parity_armed = 1'b0;
        slot_parity_planted[slot] = 1'b1;
      end
    endfunction

    // follow one transferred reduced beat
    static function void model_reduced(input reduced_beat_t beat, input int at_cycle);
      bit mismatch;
      mismatch = beat_residue(beat.data) != beat.residue;
      if (mismatch) begin
        count_event(REG_RESIDUE_MISMATCH);
      end
      if (beat.half == 1'b0) begin
        if (model_half_held) begin
          count_event(REG_RS_FRAMING);
        end
        model_half_held = 1'b1;
        model_half_beat = beat;
        model_half_mismatch = mismatch;
      end else if (!model_half_held) begin
        count_event(REG_RS_FRAMING);
      end else begin
        model_half_held = 1'b0;
        model_segment(model_half_beat, beat, model_half_mismatch || mismatch, at_cycle);
      end
    endfunction

    // verdict table and records

    // apply what the table does at one edge
    static function void model_edge(input int edge_cycle);
      while (verdict_clears.size() > 0 && verdict_clears[0].edge_cycle <= edge_cycle) begin
        verdict_seen[verdict_clears[0].slot] = 1'b0;
        verdict_bad[verdict_clears[0].slot] = 1'b0;
        void'(verdict_clears.pop_front());
      end
      while (postings.size() > 0 && postings[0].edge_cycle <= edge_cycle) begin
        verdict_seen[postings[0].slot] = 1'b1;
        verdict_bad[postings[0].slot] = verdict_bad[postings[0].slot] | postings[0].bad;
        void'(postings.pop_front());
      end
      while (verdict_snapshots.size() > 0 && verdict_snapshots[0].edge_cycle <= edge_cycle) begin
        for (int i = 0; i < expected_records.size(); i++) begin
          if (expected_records[i].id == verdict_snapshots[0].record_id) begin
            if (!verdict_seen[verdict_snapshots[0].slot]) begin
              expected_records[i].status = expected_records[i].status | STATUS_NO_VERDICT;
              count_event(REG_NO_VERDICT);
            end else if (verdict_bad[verdict_snapshots[0].slot]) begin
              expected_records[i].status = expected_records[i].status | STATUS_BAD;
            end
            expected_records[i].status_ready = 1'b1;
          end
        end
        void'(verdict_snapshots.pop_front());
      end
    endfunction

    // forget everything a core reset discards
    static function void model_core_reset();
      record_t kept [$];
      for (int lane = 0; lane < LANES; lane++) begin
        for (int c = 0; c < 64; c++) begin
          context_open[lane][c] = 1'b0;
        end
        while (residue_queue[lane].size() > 0 && residue_queue[lane][residue_queue[lane].size() - 1].cycle >= cycle + 4) begin
          void'(residue_queue[lane].pop_back());
        end
      end
      model_second_due = '0;
      model_chunk_dropped = '0;
      model_half_held = 1'b0;
      parity_armed = 1'b0;
      for (int s = 0; s < SLOT_LIMIT; s++) begin
        clear_slot(s);
        verdict_seen[s] = 1'b0;
        verdict_bad[s] = 1'b0;
      end
      postings.delete();
      verdict_clears.delete();
      verdict_snapshots.delete();
      foreach (expected_records[i]) begin
        if (expected_records[i].complete_cycle + COMPLETION_LATENCY <= cycle + 3 && expected_records[i].status_ready) begin
          kept.push_back(expected_records[i]);
        end
      end
      expected_records = kept;
      for (int a = 0; a < 256; a++) begin
        model_counter[a] = 0;
      end
      reduced_flush_at = cycle + 3;
      first_reduced_transfer = -1;
      generator_core_reset();
    endfunction

    // workload generator

    static function int random_length();
      int pick;
      int special [10] = '{64, 65, 66, 67, 68, 96, 97, 99, 2047, 2048};
      pick = random_range(0, 99);
      if (pick < 40) return random_range(64, 192);
      if (pick < 70) return random_range(193, 512);
      if (pick < 90) return random_range(513, 1024);
      if (pick < 97) return random_range(1025, 2048);
      return special[random_range(0, 9)];
    endfunction

    // output packets carry no CRC field, so they are four bytes shorter
    static function int random_output_length();
      return random_length() - 4;
    endfunction

    // rebuild the free slot pool
    static function void generator_refill_slots();
      free_slots.delete();
      for (int s = 0; s < slots; s++) begin
        if (!slot_reserved[s] && !slot_owner.exists(s)) begin
          free_slots.push_back(s);
        end
      end
    endfunction

    // a new output packet and the lanes that post to it
    static function output_packet allocate_output(input int lane);
      output_packet packet;
      int index;
      int pick;
      bit [LANES-1:0] mask;
      if (free_slots.size() == 0) begin
        return null;
      end
      index = random_range(0, free_slots.size() - 1);
      packet = make_output_packet(free_slots[index], random_output_length());
      free_slots.delete(index);
      slot_owner[packet.slot] = packet;

      // choose the posting lanes, at least this one
      pick = random_range(0, 9);
      mask = '0;
      mask[lane] = 1'b1;
      for (int other = 0; other < LANES; other++) begin
        if (other != lane && generator_lanes[other] && random_range(0, 9) < (pick < 3 ? 3 : 7)) begin
          mask[other] = 1'b1;
        end
      end
      for (int other = 0; other < LANES; other++) begin
        if (mask[other]) begin
          packet.lanes_pending++;
          if (other != lane) begin
            lane_backlog[other].push_back(packet);
          end
        end
      end
      outputs_allocated++;
      return packet;
    endfunction

    // open a new ingress packet on a lane
    static function bit start_lane_packet(input int lane);
      output_packet owner;
      ingress_packet packet;
      int context_id;
      int tries;
      owner = null;
      if (generator_errors && generator_allocate && random_range(0, 99) == 0) begin
        owner = null;
      end else if (lane_backlog[lane].size() > 0) begin
        owner = lane_backlog[lane].pop_front();
      end else if (generator_allocate) begin
        owner = allocate_output(lane);
        if (owner == null) begin
          return 1'b0;
        end
      end else begin
        return 1'b0;
      end

      // pick a context that is free on this lane
      tries = 0;
      do begin
        context_id = random_range(0, 63);
        tries++;
      end while (context_busy[lane][context_id] && tries < 200);
      if (context_busy[lane][context_id]) begin
        fail("bench: no free context");
        return 1'b0;
      end
      if (owner == null) begin
        packet = make_ingress_packet(random_length(), context_id, random_range(slots, SLOT_LIMIT - 1), 1'b1);
      end else begin
        packet = make_ingress_packet(random_length(), context_id, owner.slot, random_range(0, 99) >= generator_bad_percent);
        packet.operation = owner.operation;
      end
      packet.lane = lane;
      packet.owner = owner;
      packet.generation = generator_generation;
      context_busy[lane][context_id] = 1'b1;
      lane_active[lane].push_back(packet);
      return 1'b1;
    endfunction

    // account for a packet whose last beat went out
    static function void lane_packet_done(input int lane, input ingress_packet packet, input int end_cycle);
      for (int i = 0; i < lane_active[lane].size(); i++) begin
        if (lane_active[lane][i] == packet) begin
          lane_active[lane].delete(i);
          break;
        end
      end
      context_busy[lane][packet.context_id] = 1'b0;
      if (packet.owner != null && packet.owner.generation == generator_generation) begin
        packet.owner.lanes_pending--;
        if (packet.owner.lanes_pending == 0) begin
          packet.owner.ready_cycle = end_cycle + 16;
          ready_outputs.push_back(packet.owner);
        end
      end
    endfunction

    // make one lane's beat
    static function bit generate_lane_beat(input int lane, output ingress_beat_t beat);
      ingress_packet packet;
      int pick;
      if (lane_second_pending[lane]) begin
        packet = lane_chunk_owner[lane];
        beat = packet_beat(packet, packet.next_chunk, 1, cycle);
        lane_second_pending[lane] = 1'b0;
        packet.next_chunk++;
        if (packet.next_chunk == packet.chunks) begin
          lane_packet_done(lane, packet, cycle);
        end
        return 1'b1;
      end

      // start no chunk in the quiet cycle or while the core is in reset
      if (cycle == generator_quiet || (cycle >= core_reset_from && cycle <= core_reset_until + 2)) begin
        return 1'b0;
      end
      if (random_range(0, 63) == 0) begin
        lane_active_target[lane] = random_range(1, 6);
      end
      while (lane_active[lane].size() < lane_active_target[lane]) begin
        if (!start_lane_packet(lane)) break;
      end
      if (lane_active[lane].size() == 0) begin
        return 1'b0;
      end

      // drop in a chunk on a context with no packet
      if (generator_errors && random_range(0, 49) == 0) begin
        pick = random_range(0, 63);
        if (!context_busy[lane][pick]) begin
          beat = '{cycle, 1'b0, 1'b1, 6'(random32()), 6'(pick), 11'(random32()), random_beat(), 0};
          return 1'b1;
        end
      end

      // send the next chunk of a random open packet
      pick = random_range(0, lane_active[lane].size() - 1);
      packet = lane_active[lane][pick];
      beat = packet_beat(packet, packet.next_chunk, 0, cycle);
      if (chunk_beats(packet, packet.next_chunk) == 2) begin
        lane_second_pending[lane] = 1'b1;
        lane_chunk_owner[lane] = packet;
      end else begin
        packet.next_chunk++;
        if (packet.next_chunk == packet.chunks) begin
          lane_packet_done(lane, packet, cycle);
        end
      end
      return 1'b1;
    endfunction

    // queue the next segment
    static function void generate_segment();
      output_packet packet;
      int candidates [$];
      int pick;
      int segment;
      int chance;
      if (reduced_queue.size() > 0) begin
        return;
      end
      foreach (ready_outputs[i]) begin
        if (ready_outputs[i].ready_cycle <= cycle && candidates.size() < 16) begin
          candidates.push_back(i);
        end
      end
      if (!reduced_started) begin
        if (candidates.size() < reduced_start_pool) return;
        reduced_started = 1'b1;
      end
      packet = null;
      if (current_output != null && current_output.segments_left.size() > 0 && random_range(0, 1) == 0) begin
        packet = current_output;
      end else if (candidates.size() > 0) begin
        packet = ready_outputs[candidates[random_range(0, candidates.size() - 1)]];
      end
      if (generator_errors && generator_allocate && random_range(0, 49) == 0 && free_slots.size() > 0) begin
        pick = random_range(0, free_slots.size() - 1);
        packet = make_output_packet(free_slots[pick], random_output_length());
        free_slots.delete(pick);
        slot_owner[packet.slot] = packet;
        packet.ready_cycle = cycle;
        ready_outputs.push_back(packet);
        outputs_allocated++;
      end
      if (packet == null) begin
        return;
      end

      // put a framing or range error in front
      chance = generator_errors ? random_range(0, 99) : 100;
      if (chance < 2) begin
        push_lone_beat(packet.slot, 0, 1'b1, 1'(random32()), 0);
      end else if (chance < 3) begin
        push_lone_beat(packet.slot, 1, 1'b0, 1'b0, 0);
      end else if (chance < 4) begin
        push_segment(random_range(slots, SLOT_LIMIT - 1), random_bytes(64), 64, 0, 0, 2'b00);
      end

      // send a random remaining segment
      pick = random_range(0, packet.segments_left.size() - 1);
      segment = packet.segments_left[pick];
      packet.segments_left.delete(pick);
      push_segment(packet.slot, packet.bytes, packet.length, segment, 0,
                   (chance >= 4 && chance < 7) ? 2'(random_range(1, 3)) : 2'b00);
      packet.segments_sent.push_back(segment);
      current_output = packet;

      // repeat a segment while the slot is still open
      if (chance >= 7 && chance < 9 && packet.segments_left.size() > 0) begin
        segment = packet.segments_sent[random_range(0, packet.segments_sent.size() - 1)];
        push_segment(packet.slot, random_bytes(packet.length), packet.length, segment, 0, 2'b00);
      end
      if (packet.segments_left.size() == 0) begin
        for (int i = 0; i < ready_outputs.size(); i++) begin
          if (ready_outputs[i] == packet) begin
            ready_outputs.delete(i);
            break;
          end
        end
      end
    endfunction

    // free an output's slot once its record is taken
    static function void generator_record_taken(input int slot);
      if (slot_owner.exists(slot) && slot_owner[slot].segments_left.size() == 0 && slot_owner[slot].lanes_pending == 0) begin
        slot_owner.delete(slot);
        free_slots.push_back(slot);
        outputs_completed++;
      end
    endfunction

    // drop every output that a core reset discards
    static function void generator_core_reset();
      ingress_packet packet;
      generator_generation++;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_backlog[lane].delete();

        // discard the unsent packets of open outputs, as the crossbar does
        if (lane_second_pending[lane] && lane_chunk_owner[lane].owner != null) begin
          lane_second_pending[lane] = 1'b0;
        end
        for (int i = lane_active[lane].size() - 1; i >= 0; i--) begin
          packet = lane_active[lane][i];
          if (packet.owner != null) begin
            context_busy[lane][packet.context_id] = 1'b0;
            lane_active[lane].delete(i);
            discarded_packets++;
          end
        end
      end
      for (int s = 0; s < SLOT_LIMIT; s++) begin
        slot_operation[s] = next_operation++;
      end
      ready_outputs.delete();
      current_output = null;
      slot_owner.delete();
      generator_refill_slots();
      reduced_started = 1'b0;
    endfunction

    static function bit generator_busy();
      if (generator_reduced && (ready_outputs.size() > 0 || slot_owner.size() > 0)) return 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (generator_lanes[lane] && (lane_active[lane].size() > 0 || lane_backlog[lane].size() > 0)) return 1'b1;
      end
      return 1'b0;
    endfunction

    // main thread helpers

    // time of the ring_clk edge that ends ring cycle n
    static function real ring_edge_time(input int ring_edge);
      return ring_offset_ns + ring_period_ns / 2.0 + real'(ring_edge) * ring_period_ns;
    endfunction

    static task wait_until(input int target);
      while (cycle < target) begin
        @(posedge clk);
      end
    endtask

    static task wait_cycles(input int count);
      wait_until(cycle + count);
    endtask

    static task wait_ring_until(input int target);
      while (ring_cycle < target) begin
        @(posedge ring_clk);
      end
    endtask

    // wait for every queue to empty
    static task wait_quiet(input int limit);
      int start;
      bit busy;
      start = cycle;
      do begin
        @(posedge clk);
        busy = reduced_queue.size() > 0 || expected_records.size() > 0 || postings.size() > 0
               || verdict_snapshots.size() > 0 || generator_busy();
        for (int lane = 0; lane < LANES; lane++) begin
          busy = busy || lane_queue[lane].size() > 0 || residue_queue[lane].size() > 0;
        end
        if (cycle - start > limit) begin
          fail($sformatf("timeout after %0d cycles: %0d reduced beats, %0d records, %0d postings waiting",
                         limit, reduced_queue.size(), expected_records.size(), postings.size()));
          foreach (expected_records[i]) begin
            if (i < 4) $display("  waiting for record of slot %0d completed in cycle %0d", expected_records[i].slot,
                                expected_records[i].complete_cycle);
          end
          finish_run();
        end
      end while (busy);
      wait_cycles(20);
    endtask

    // send one frame on the ring
    static task ring_frame(input bit [6:0][7:0] frame, input int start, input bit forward, input bit request, input bit dropped);
      bit [7:0] forwarded;
      if (start <= ring_cycle) begin
        fail("bench: ring frame scheduled in the past");
      end
      for (int i = 0; i < 7; i++) begin
        forwarded = (i == 0 && !frame[1][7]) ? frame[0] - 8'd1 : frame[i];
        ring_queue.push_back('{start + i, frame[i], forward && !dropped, forwarded, request && !dropped && i == 6});
      end
      wait_ring_until(start + 10);
    endtask

    // one access to this node's registers
    static task ring_access(input bit write, input bit [7:0] address, input bit [31:0] data,
                            output bit answered, output bit error, output bit [31:0] value);
      ring_access_at(-1, write, address, data, answered, error, value);
    endtask

    // one access whose first byte goes out in a given ring cycle
    static task ring_access_at(input int at_cycle, input bit write, input bit [7:0] address, input bit [31:0] data,
                               output bit answered, output bit error, output bit [31:0] value);
      bit [6:0][7:0] frame;
      int start;
      answered = 1'b0;
      error = 1'b0;
      value = '0;
      while (ring_queue.size() > 0 || response_pending || response_count > 0 || ring_forward_expect.size() > 0) begin
        @(posedge ring_clk);
      end
      frame[0] = 8'd0;
      frame[1] = {7'd0, write};
      frame[2] = address;
      frame[3] = data[31:24];
      frame[4] = data[23:16];
      frame[5] = data[15:8];
      frame[6] = data[7:0];
      response_done = 1'b0;
      response_failed = 1'b0;
      ring_dropped = 1'b0;
      start = (at_cycle > ring_cycle) ? at_cycle : ring_cycle + 2;
      if (at_cycle >= 0 && start != at_cycle) begin
        fail("bench: ring access could not start in its cycle");
      end
      for (int i = 0; i < 7; i++) begin
        ring_queue.push_back('{start + i, frame[i], 1'b0, 8'd0, i == 6});
      end

      // wait for the response
      while (!response_done && !response_failed && !ring_dropped && ring_cycle < start + 6 + RESPONSE_LIMIT + 40) begin
        @(posedge ring_clk);
      end
      if (!response_done) begin
        if (!ring_dropped && !response_failed) begin
          fail($sformatf("ring: access to %02h never answered", address));
        end
        return;
      end
      answered = 1'b1;
      error = response_bytes[1][6];
      value = {response_bytes[3], response_bytes[4], response_bytes[5], response_bytes[6]};

      // check the response frame
      if (response_bytes[0] != 8'd0 || response_bytes[1] != {1'b1, error, 5'd0, write} || response_bytes[2] != address) begin
        fail($sformatf("ring: response header %02h %02h %02h to %s of %02h", response_bytes[0], response_bytes[1],
                       response_bytes[2], write ? "write" : "read", address));
      end
      if (error && value != 0) begin
        fail($sformatf("ring: error response to %02h carries data %08h", address, value));
      end
      if (!error && write && value != data) begin
        fail($sformatf("ring: write response to %02h carries %08h, wrote %08h", address, value, data));
      end
    endtask

    static task ring_read(input bit [7:0] address, output bit [31:0] value);
      bit answered;
      bit error;
      ring_access(1'b0, address, 32'h0, answered, error, value);
      if (answered && error) begin
        fail($sformatf("ring: read of %02h answered with an error", address));
      end
    endtask

    static task ring_write(input bit [7:0] address, input bit [31:0] data);
      bit answered;
      bit error;
      bit [31:0] value;
      ring_access(1'b1, address, data, answered, error, value);
      if (answered && error) begin
        fail($sformatf("ring: write of %02h answered with an error", address));
      end
    endtask

    static task ring_expect(input bit [7:0] address, input bit [31:0] expected, input string name);
      bit [31:0] value;
      ring_read(address, value);
      if (value != expected) begin
        fail($sformatf("register %s (%02h) reads %08h, expected %08h", name, address, value, expected));
      end
    endtask

    static task ring_expect_error(input bit write, input bit [7:0] address, input bit [31:0] data, input string why);
      bit answered;
      bit error;
      bit [31:0] value;
      ring_access(write, address, data, answered, error, value);
      if (answered && !error) begin
        fail($sformatf("ring: %s of %02h (%s) answered without an error", write ? "write" : "read", address, why));
      end
    endtask

    static function string counter_name(input bit [7:0] address);
      string names [8] = '{"RS_SLOT_RANGE", "RS_FRAMING", "RESIDUE_MISMATCH", "DUPLICATE", "PARITY_ERRORS",
                           "NO_VERDICT", "FORMAT_ERRORS", "COMPLETIONS"};
      string lane_names [4] = '{"BAD", "DROPPED", "FRAMING", "SLOT_RANGE"};
      if (address >= 8'h20) return names[address - 8'h20];
      return $sformatf("LANE%0d_%s", (address - 8'h10) / 4, lane_names[address % 4]);
    endfunction

    // read every counter and compare with the reference
    static task check_counters();
      $display("cycle %0d: reading the counters", cycle);
      for (int a = 8'h10; a <= 8'h27; a++) begin
        ring_expect(8'(a), model_counter[a] & 32'hFFFF, counter_name(8'(a)));
      end
    endtask

    // start and end of a run

    static function void finish_run();
      finished = 1'b1;
      if (test_name == "workload") begin
        print_figures();
      end
      $display("run %s: %0d errors, %0d records taken, %0d cycles", test_name, errors, records_transferred, cycle);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
      end
      $finish;
    endfunction

    static function void print_figures();
      int window_cycles;
      int window_segments;
      window_cycles = window_end_cycle - window_start_cycle;
      window_segments = window_last_segment - window_first_segment;
      if (window_start_cycle < 0 || window_end_cycle < 0 || window_segments <= 0) begin
        fail("workload: the measured window was not reached");
        return;
      end
      if (window_cycles % window_segments == 0) begin
        $display("FIGURE segment_interval %0d", window_cycles / window_segments);
      end else begin
        $display("FIGURE segment_interval %0d.%02d", window_cycles / window_segments,
                 ((window_cycles % window_segments) * 100 + window_segments - 1) / window_segments);
      end
      $display("FIGURE completion_latency %0d", worst_completion_latency);
      $display("FIGURE residue_latency %0d", worst_residue_latency);
    endfunction

    // reset both domains and wait for the sweep
    static task start_up();
      bit [31:0] value;

      // Release the core reset only after 4 ring edges have sampled the ring reset,
      // because the ring side of the crossing is undefined before its first ring reset.
      core_reset_until = maximum(core_reset_until,
                                 int'($floor(ring_edge_time(ring_reset_from + RING_RESET_CYCLES - 1) / clk_period_ns)) + 1);
      $display("start: core reset until cycle %0d, ring reset until ring cycle %0d", core_reset_until, ring_reset_until);
      wait_ring_until(ring_reset_until + 1);
      check_status_read();
      ring_expect(REG_ID, ID_VALUE, "ID");
      ring_read(REG_CONFIG, value);
      if (value[31:12] != 0 || value[11:0] % 256 != 0 || value[11:0] < 1280 || value[11:0] > 2048) begin
        fail($sformatf("CONFIG reads %08h, not a slot count", value));
      end else begin
        slots = value[11:0];
      end
      $display("start: CONFIG gives %0d slots", slots);
      generator_refill_slots();
      wait_until(core_reset_until + SWEEP_CYCLES + 2);
      ring_expect(REG_STATUS, 32'h0, "STATUS after the sweep");
      ring_expect(REG_CONTROL, 32'h0, "CONTROL after reset");
      $display("cycle %0d: sweep over, rs_ready high", cycle);
    endtask

    // read STATUS during or after a sweep
    static task check_status_read();
      bit [31:0] value;
      int sweep_end;
      ring_read(REG_STATUS, value);
      sweep_end = core_reset_until + SWEEP_CYCLES;
      if (value[31:1] != 0) begin
        fail($sformatf("STATUS reads %08h", value));
      end
      if (request_core_cycle >= core_reset_until + 3 && response_core_cycle < sweep_end - 6 && !value[0]) begin
        fail($sformatf("STATUS.SWEEP_BUSY low during the sweep (read between cycles %0d and %0d)", request_core_cycle, response_core_cycle));
      end
      if (request_core_cycle > sweep_end + 3 && value[0]) begin
        fail("STATUS.SWEEP_BUSY high after the sweep");
      end
      $display("cycle %0d: STATUS.SWEEP_BUSY reads %0d (request at %0d, sweep ends at %0d)", cycle, value[0],
               request_core_cycle, sweep_end);
    endtask

    // plan a core reset
    static task core_reset(input int from, input int length);
      core_reset_from = from;
      core_reset_until = from + length;
      generator_quiet = core_reset_until + 2;
      $display("cycle %0d: core reset planned from cycle %0d to %0d", cycle, core_reset_from, core_reset_until);
    endtask

    // tests

    // bring every lane cursor to one cycle
    static function int align_lanes(input int at_least);
      int latest;
      latest = at_least;
      for (int lane = 0; lane < LANES; lane++) begin
        latest = maximum(latest, lane_cursor[lane]);
      end
      for (int lane = 0; lane < LANES; lane++) begin
        lane_cursor[lane] = latest;
      end
      return latest;
    endfunction

    // schedule a packet at a lane's cursor and move the cursor on
    static function void queue_packet(input int lane, input ingress_packet packet);
      lane_cursor[lane] = maximum(lane_cursor[lane], cycle + 3);
      lane_cursor[lane] = schedule_packet(lane, packet, lane_cursor[lane], 2) + 1;
    endfunction

    // post one verdict to each slot, good or bad, over the lanes in turn
    static function void post_verdicts(input int slot_list[$], input bit good);
      ingress_packet packet;
      foreach (slot_list[i]) begin
        packet = make_ingress_packet(random_range(64, 130), 40 + i % 20, slot_list[i], good);
        queue_packet(i % LANES, packet);
      end
    endfunction

    // wait until every scheduled verdict has been posted
    static task wait_verdicts();
      wait_until(align_lanes(cycle) + VERDICT_POST + 8);
    endtask

    // send a fresh output packet to each slot
    static function void complete_slots(input int slot_list[$]);
      foreach (slot_list[i]) begin
        push_output(make_output_packet(slot_list[i], random_range(OUTPUT_MIN_LENGTH, 200)), 2, 0);
      end
    endfunction

    // run the generator until a number of segments has been accepted
    static task run_generator(input int target);
      int start_segments;
      int next_report;
      generator_lanes = '1;
      generator_allocate = 1'b1;
      generator_reduced = 1'b1;
      start_segments = accepted_segments;
      next_report = cycle + 2000;
      while (accepted_segments - start_segments < target) begin
        @(posedge clk);
        if (cycle >= next_report) begin
          $display("cycle %0d: %0d segments accepted, %0d records taken, %0d outputs ready, %0d slots in use",
                   cycle, accepted_segments, records_transferred, ready_outputs.size(), slot_owner.size());
          next_report += 2000;
        end
      end
      generator_allocate = 1'b0;
      $display("cycle %0d: %0d segments accepted, generator opens no more outputs", cycle, accepted_segments);
      wait_quiet(20000);
      generator_lanes = '0;
      generator_reduced = 1'b0;
      $display("cycle %0d: generator drained, %0d outputs allocated, %0d completed", cycle, outputs_allocated, outputs_completed);
      if (outputs_allocated != outputs_completed) begin
        fail($sformatf("%0d outputs allocated but %0d completed", outputs_allocated, outputs_completed));
      end
    endtask

    // sustained traffic on every port
    static task test_workload();
      $display("workload: four lanes at one beat a cycle, one segment every two cycles, cp_ready high");
      window_first_segment = 200;
      window_last_segment = 2700;
      run_generator(window_last_segment);
      $display("workload: window of %0d segments from cycle %0d to %0d, %0d lane idle cycles in it",
               window_last_segment - window_first_segment, window_start_cycle, window_end_cycle, window_idle_cycles);
    endtask

    // known-answer vectors
    static task test_known();
      int vectors;
      int index;
      int length;
      bit [31:0] expected;
      bit [7:0] bytes[];
      ingress_packet packet;
      ingress_packet lists [LANES][$];
      output_packet outputs [$];
      int last_cycle;

      // a file that cannot be read leaves the marker in word 0
      for (int i = 0; i < KNOWN_WORDS; i++) begin
        known_words[i] = '0;
      end
      known_words[0] = 32'hFFFFFFFF;
      $readmemh("tests/cases/crc_known.hex", known_words);
      if (known_words[0] == 32'hFFFFFFFF) begin
        fail("known: tests/cases/crc_known.hex cannot be read");
        return;
      end
      vectors = known_words[0];
      $display("known: %0d vectors", vectors);
      if (vectors < 1 || vectors > 1000) begin
        fail($sformatf("known: vector count %0d", vectors));
        return;
      end

      // check the own CRC function against every vector
      index = 1;
      for (int v = 0; v < vectors; v++) begin
        length = known_words[index];
        expected = known_words[index + 1];
        if (length < OUTPUT_MIN_LENGTH || length > OUTPUT_MAX_LENGTH || index + 2 + (length + 3) / 4 > KNOWN_WORDS) begin
          fail($sformatf("known: vector %0d has length %0d", v, length));
          return;
        end
        bytes = new[length];
        for (int position = 0; position < length; position++) begin
          bytes[position] = known_words[index + 2 + position / 4][8 * (position % 4) +: 8];
        end
        index += 2 + (length + 3) / 4;
        if (packet_crc(bytes, length) != expected) begin
          fail($sformatf("known: vector %0d, own CRC %08h, expected %08h", v, packet_crc(bytes, length), expected));
        end

        // carry the vector as an ingress packet with its CRC appended
        packet = make_carried_packet(bytes, length, expected, v % 64, next_slot());
        lists[v % LANES].push_back(packet);

        // and as the output packet of the same slot
        outputs.push_back(make_output_packet(packet.slot, length));
        outputs[outputs.size() - 1].bytes = bytes;
      end

      // send the ingress packets, then the segments
      last_cycle = cycle;
      for (int lane = 0; lane < LANES; lane++) begin
        last_cycle = maximum(last_cycle, schedule_interleaved(lane, lists[lane], cycle + 5));
      end
      $display("known: ingress packets until cycle %0d", last_cycle);
      wait_until(last_cycle + VERDICT_POST + 8);
      foreach (outputs[i]) begin
        push_output(outputs[i], 2, 0);
      end
      wait_quiet(20000);
      $display("cycle %0d: known vectors done", cycle);
      test_next_hop();
    endtask

    // Send each record's cp_crc back through a lane, appended to the bytes
    // of its output packet, as the next hop will see the packet.
    static task test_next_hop();
      int lengths [8];
      int output_slots [$];
      int ingress_slots [$];
      output_packet outputs [8];
      bit [31:0] crc;
      lengths = '{OUTPUT_MIN_LENGTH, OUTPUT_MIN_LENGTH + 1, 124, OUTPUT_MAX_LENGTH, 0, 0, 0, 0};
      for (int i = 4; i < 8; i++) begin
        lengths[i] = random_range(OUTPUT_MIN_LENGTH + 2, OUTPUT_MAX_LENGTH - 1);
      end
      $display("known: cp_crc appended to its output packet and checked again on a lane, lengths %0d %0d %0d %0d %0d %0d %0d %0d",
               lengths[0], lengths[1], lengths[2], lengths[3], lengths[4], lengths[5], lengths[6], lengths[7]);

      // complete the output packets
      for (int i = 0; i < 8; i++) begin
        output_slots.push_back(next_slot());
        ingress_slots.push_back(next_slot());
      end
      post_verdicts(output_slots, 1'b1);
      wait_verdicts();
      for (int i = 0; i < 8; i++) begin
        outputs[i] = make_output_packet(output_slots[i], lengths[i]);
        taken_crc.delete(output_slots[i]);
        push_output(outputs[i], 2, 0);
      end
      wait_quiet(20000);

      // send each packet again with the CRC from the pins
      for (int i = 0; i < 8; i++) begin
        if (!taken_crc.exists(output_slots[i])) begin
          fail($sformatf("next hop: no record of slot %0d taken", output_slots[i]));
          crc = 32'h0;
        end else begin
          crc = taken_crc[output_slots[i]];
        end
        lane_cursor[i % LANES] = maximum(lane_cursor[i % LANES], cycle + 5);
        queue_packet(i % LANES, make_carried_packet(outputs[i].bytes, lengths[i], crc, 20 + i, ingress_slots[i]));
      end
      wait_verdicts();
      for (int i = 0; i < 8; i++) begin
        taken_status.delete(ingress_slots[i]);
        push_output(make_output_packet(ingress_slots[i], random_range(OUTPUT_MIN_LENGTH, 200)), 2, 0);
      end
      wait_quiet(20000);

      // every verdict must be good
      for (int i = 0; i < 8; i++) begin
        if (!taken_status.exists(ingress_slots[i])) begin
          fail($sformatf("next hop: no record of slot %0d taken", ingress_slots[i]));
        end else if (taken_status[ingress_slots[i]] & STATUS_BAD) begin
          fail($sformatf("next hop: output packet of %0d bytes with its cp_crc %08h appended gets a bad verdict",
                         lengths[i], taken_crc[output_slots[i]]));
        end else begin
          $display("known: %0d bytes, cp_crc %08h appended, good verdict at the next hop", lengths[i],
                   taken_crc[output_slots[i]]);
        end
      end
    endtask

    // ingress lanes
    static task test_ingress();
      int lengths [10] = '{64, 65, 66, 67, 68, 96, 97, 99, 2047, 2048};
      int codes [4] = '{0, 32, 45, 63};
      int long_lengths [3] = '{4096, 4160, 6144};
      int slot_list [$];
      int alias_list [$];
      int shared_slot;
      ingress_packet packet;
      ingress_packet other;
      ingress_packet lists [LANES][$];
      int last_cycle;
      int base;
      int t;

      // carried CRC at every offset (DR-1)
      $display("ingress: DR-1 carried CRC at every chunk offset, good and with one bit flipped");
      for (int i = 0; i < 20; i++) begin
        packet = make_ingress_packet(lengths[i / 2], 8 + i, next_slot(), i % 2 == 0);
        lists[i % LANES].push_back(packet);
        slot_list.push_back(packet.slot);
      end
      last_cycle = cycle;
      for (int lane = 0; lane < LANES; lane++) begin
        last_cycle = maximum(last_cycle, schedule_interleaved(lane, lists[lane], cycle + 5));
      end
      wait_until(last_cycle + VERDICT_POST + 8);
      complete_slots(slot_list);
      wait_quiet(10000);

      // chunk behind a one-beat chunk (DR-2)
      $display("ingress: DR-2 context 5 chunk behind the one-beat final chunk of context 9, every lane");
      slot_list.delete();
      base = cycle + 5;
      for (int lane = 0; lane < LANES; lane++) begin
        packet = make_ingress_packet(340, 5, next_slot(), lane != 2);
        other = make_ingress_packet(144, 9, next_slot(), 1'b1);
        slot_list.push_back(packet.slot);
        slot_list.push_back(other.slot);
        t = base;
        t = schedule_chunk(lane, other, 0, t);
        t = schedule_chunk(lane, packet, 0, t);
        t = schedule_chunk(lane, other, 1, t);
        t = schedule_chunk(lane, packet, 1, t);

        // chunk 2 in cycles 0 and 1, the one-beat chunk in 2, chunk 3 in 3 and 4
        t = schedule_chunk(lane, packet, 2, t);
        t = schedule_chunk(lane, other, 2, t);
        t = schedule_chunk(lane, packet, 3, t);
        t = schedule_chunk(lane, packet, 4, t);
        t = schedule_chunk(lane, packet, 5, t);

        // a new packet on context 5 right after its one-beat end
        other = make_ingress_packet(130, 5, next_slot(), 1'b1);
        slot_list.push_back(other.slot);
        t = schedule_packet(lane, other, t, 2);
        last_cycle = t;
      end
      wait_until(last_cycle + VERDICT_POST + 8);
      complete_slots(slot_list);
      wait_quiet(10000);

      // chunks of one context back to back
      $display("ingress: chunks of one context back to back, then new packets on it at once");
      slot_list.delete();
      base = cycle + 5;
      for (int lane = 0; lane < LANES; lane++) begin
        t = base;
        packet = make_ingress_packet(7 * 64 + 20, 6, next_slot(), lane != 1);
        slot_list.push_back(packet.slot);
        t = schedule_packet(lane, packet, t, 2);
        packet = make_ingress_packet(65 + lane * 31, 6, next_slot(), 1'b1);
        slot_list.push_back(packet.slot);
        t = schedule_packet(lane, packet, t, 2);
        packet = make_ingress_packet(192, 6, next_slot(), lane != 3);
        slot_list.push_back(packet.slot);
        t = schedule_packet(lane, packet, t, 2);
        packet = make_ingress_packet(64, 6, next_slot(), 1'b1);
        slot_list.push_back(packet.slot);
        t = schedule_packet(lane, packet, t, 2);
        last_cycle = t;
      end
      wait_until(last_cycle + VERDICT_POST + 8);
      complete_slots(slot_list);
      wait_quiet(10000);

      // random traffic with one-beat final chunks
      $display("ingress: random interleaved traffic against the reference");
      run_generator(400);

      // framing cases on lane 1
      $display("ingress: dropped chunks, abandoned packets, short and long packets, up to 96 chunks");
      slot_list.delete();
      alias_list = '{0, 255, 511, slots - 1};
      foreach (alias_list[i]) begin
        slot_reserved[alias_list[i]] = 1'b1;
      end
      t = cycle + 5;
      packet = make_ingress_packet(128, 20, next_slot(), 1'b1);
      slot_list.push_back(packet.slot);
      t = schedule_chunk(1, packet, 1, t) + 1;
      packet = make_ingress_packet(80, 21, next_slot(), 1'b1);
      slot_list.push_back(packet.slot);
      t = schedule_chunk(1, packet, 1, t) + 1;

      // a start beat on a context with an open packet
      packet = make_ingress_packet(200, 22, next_slot(), 1'b1);
      slot_list.push_back(packet.slot);
      t = schedule_chunk(1, packet, 0, t) + 1;
      packet = make_ingress_packet(100, 22, next_slot(), 1'b1);
      slot_list.push_back(packet.slot);
      t = schedule_packet(1, packet, t, 3) + 1;

      // a first beat with no second beat after it
      packet = make_ingress_packet(200, 23, next_slot(), 1'b1);
      slot_list.push_back(packet.slot);
      t = schedule_chunk(1, packet, 0, t) + 1;
      schedule_beat(1, packet_beat(packet, 1, 0, t));
      t = t + 3;

      // too short and too long
      packet = make_ingress_packet(40, 24, next_slot(), 1'b1);
      slot_list.push_back(packet.slot);
      t = schedule_chunk(1, packet, 0, t) + 1;
      packet = make_ingress_packet(20, 25, next_slot(), 1'b1);
      slot_list.push_back(packet.slot);
      t = schedule_chunk(1, packet, 0, t) + 1;
      packet = make_ingress_packet(2080, 26, next_slot(), 1'b1);
      slot_list.push_back(packet.slot);
      t = schedule_packet(1, packet, t, 2) + 1;
      last_cycle = t;

      // byte count codes of a full end beat on lane 2
      t = cycle + 5;
      for (int k = 0; k < 4; k++) begin
        bytes_code_override = codes[k];
        packet = make_ingress_packet(96, 30 + k, next_slot(), 1'b1);
        slot_list.push_back(packet.slot);
        t = schedule_packet(2, packet, t, 2) + 1;
        packet = make_ingress_packet(128, 34 + k, next_slot(), 1'b1);
        slot_list.push_back(packet.slot);
        t = schedule_packet(2, packet, t, 2) + 1;
      end
      bytes_code_override = -1;
      last_cycle = maximum(last_cycle, t);

      // slots out of range on lanes 0 and 3
      packet = make_ingress_packet(100, 40, slots, 1'b1);
      last_cycle = maximum(last_cycle, schedule_packet(0, packet, cycle + 5, 2));
      packet = make_ingress_packet(100, 41, 2047, 1'b1);
      last_cycle = maximum(last_cycle, schedule_packet(3, packet, cycle + 5, 2));

      // packets of 64, 65 and 96 chunks on lane 0
      t = cycle + 20;
      foreach (long_lengths[k]) begin
        packet = make_ingress_packet(long_lengths[k], 42 + k, next_slot(), 1'b1);
        slot_list.push_back(packet.slot);
        t = schedule_packet(0, packet, t, 2) + 1;
      end
      last_cycle = maximum(last_cycle, t);
      wait_until(last_cycle + VERDICT_POST + 8);
      complete_slots(slot_list);
      complete_slots(alias_list);
      wait_quiet(10000);

      // one bit off the residue after a one-beat final chunk
      $display("ingress: register one bit off the residue after the padding is removed, every bit on every lane");
      slot_list.delete();
      for (int lane = 0; lane < LANES; lane++) begin
        lane_cursor[lane] = cycle + 5;
        for (int bit_index = 0; bit_index < 32; bit_index++) begin
          packet = make_near_packet(64 * (1 + bit_index % 3) + 1 + bit_index, 32 + bit_index, next_slot(), bit_index);
          slot_list.push_back(packet.slot);
          queue_packet(lane, packet);
        end
      end
      wait_verdicts();
      complete_slots(slot_list);
      wait_quiet(10000);

      // a CRC error on every lane
      $display("ingress: a CRC error on each lane");
      slot_list.delete();
      for (int lane = 0; lane < LANES; lane++) begin
        lane_cursor[lane] = cycle + 5;
        packet = make_ingress_packet(random_range(64, 300), 50 + lane, next_slot(), 1'b0);
        slot_list.push_back(packet.slot);
        queue_packet(lane, packet);
      end

      // every lane ends on one slot in one cycle
      $display("ingress: four lanes post to one slot, and to one bank, in one cycle");
      base = align_lanes(cycle + 5);
      shared_slot = next_slot();
      slot_list.push_back(shared_slot);
      for (int lane = 0; lane < LANES; lane++) begin
        packet = make_ingress_packet(128, 60, shared_slot, 1'b1);
        void'(schedule_packet(lane, packet, base, 2));
      end
      shared_slot = next_slot();
      slot_list.push_back(shared_slot);
      for (int lane = 0; lane < LANES; lane++) begin
        packet = make_ingress_packet(128, 61, shared_slot, lane != 2);
        void'(schedule_packet(lane, packet, base + 6, 2));
      end
      for (int lane = 0; lane < LANES; lane++) begin
        shared_slot = 256 * 2 + 100 + lane;
        slot_reserved[shared_slot] = 1'b1;
        slot_list.push_back(shared_slot);
        packet = make_ingress_packet(128, 62, shared_slot, lane != 1);
        void'(schedule_packet(lane, packet, base + 12, 2));
      end
      wait_until(base + 16 + VERDICT_POST + 8);
      complete_slots(slot_list);
      wait_quiet(10000);
    endtask

    // schedule every beat of a packet in consecutive cycles, each naming its slot
    static function int schedule_named_packet(input int lane, input ingress_packet packet, input int at_cycle);
      int t;
      t = at_cycle;
      for (int chunk = 0; chunk < packet.chunks; chunk++) begin
        for (int half = 0; half < chunk_beats(packet, chunk); half++) begin
          schedule_named_beat(lane, packet, chunk, half, t, chunk == 0 && half == 0);
          t++;
        end
      end
      return t;
    endfunction

    // schedule one beat of a packet that names its slot, with or without ig_start
    static function void schedule_named_beat(input int lane, input ingress_packet packet, input int chunk, input int half,
                                             input int at_cycle, input bit start);
      ingress_beat_t beat;
      beat = packet_beat(packet, chunk, half, at_cycle);
      beat.start = start;
      beat.slot = 11'(packet.slot);
      schedule_beat(lane, beat);
    endfunction

    // a free slot in the verdict row of another
    static function int row_neighbour(input int slot);
      int candidate;
      for (int column = 0; column < 16; column++) begin
        candidate = slot / 16 * 16 + column;
        if (candidate < slots && !slot_reserved[candidate]) begin
          slot_reserved[candidate] = 1'b1;
          return candidate;
        end
      end
      return next_slot();
    endfunction

    // clear a lane's counters in the block and in the reference
    static task clear_lane_counters(input int lane);
      for (int offset = 0; offset < 4; offset++) begin
        ring_write(REG_LANE_BAD + 8'(4 * lane + offset), 32'h0);
        model_counter[REG_LANE_BAD + 4 * lane + offset] = 0;
      end
    endtask

    // read a lane counter against the figure that a case must give
    static task expect_lane_counter(input string name, input bit [7:0] address, input int expected);
      bit [31:0] value;
      if (model_counter[address] != expected) begin
        fail($sformatf("bench: %s, the reference counts %0d in %s, the case gives %0d", name, model_counter[address],
                       counter_name(address), expected));
      end
      ring_read(address, value);
      if (value != expected) begin
        fail($sformatf("%s: %s reads %0d, expected %0d", name, counter_name(address), value, expected));
      end else begin
        $display("cycle %0d: %s: %s reads %0d", cycle, name, counter_name(address), value);
      end
    endtask

    // check the status of the last record taken for a slot
    static function void expect_status(input string name, input int slot, input bit [3:0] expected);
      if (!taken_status.exists(slot)) begin
        fail($sformatf("%s: no record of slot %0d taken", name, slot));
      end else if (taken_status[slot] != expected) begin
        fail($sformatf("%s: record of slot %0d has status %04b, expected %04b", name, slot, taken_status[slot], expected));
      end else begin
        $display("cycle %0d: %s: record of slot %0d has status %04b", cycle, name, slot, taken_status[slot]);
      end
    endfunction

    // A good 192-byte packet on lane 0, then a 256-byte packet on lane 1 of
    // which only the beats in the mask are sent, then a 200-byte output packet
    // whose segments start 17 cycles after the last ingress beat.
    static task unverified_packet(input string name, input int context_id, input bit [7:0] sent, input bit start,
                                  input int framing, input int dropped);
      int slot;
      int t;
      int last;
      ingress_packet good;
      ingress_packet faulty;
      slot = next_slot();
      $display("ingress_verdicts: %s, lane 1 context %0d, slot %0d", name, context_id, slot);
      clear_lane_counters(1);

      // send the good packet, then the faulty one
      good = make_ingress_packet(192, 5, slot, 1'b1);
      t = schedule_named_packet(0, good, cycle + 5) + 2;
      faulty = make_ingress_packet(256, context_id, slot, 1'b1);
      last = t;
      bytes_code_override = 32;
      for (int b = 0; b < 8; b++) begin
        if (sent[b]) begin
          schedule_named_beat(1, faulty, b / 2, b % 2, t + b, start && b == 0);
          last = t + b;
        end
      end
      bytes_code_override = -1;

      // return the output packet, segments in order
      taken_status.delete(slot);
      push_output(make_output_packet(slot, 200), 0, last + 17);
      wait_quiet(3000);
      expect_status(name, slot, STATUS_BAD);
      expect_lane_counter(name, REG_LANE_FRAMING + 8'd4, framing);
      expect_lane_counter(name, REG_LANE_DROPPED + 8'd4, dropped);
      expect_lane_counter(name, REG_LANE_BAD + 8'd4, 0);
    endtask

    // A start beat on lane 1 to a context with an open packet, which ends in
    // one beat (a short packet) or is not followed by a valid beat. It decides
    // the open packet's verdict and its own in one cycle.
    static task two_verdicts(input string name, input int context_id, input bit one_beat, input int first_slot,
                             input int second_slot);
      int t;
      bit in_range;
      ingress_packet open_packet;
      ingress_packet second;
      in_range = first_slot < slots && second_slot < slots;
      $display("ingress_verdicts: %s, lane 1 context %0d, slots %0d and %0d", name, context_id, first_slot, second_slot);
      clear_lane_counters(1);

      // good packets of lane 0 to both slots in range
      t = cycle + 5;
      if (in_range) begin
        t = schedule_named_packet(0, make_ingress_packet(192, 5, first_slot, 1'b1), t);
        t = schedule_named_packet(0, make_ingress_packet(192, 6, second_slot, 1'b1), t) + 2;
      end

      // the open packet's first chunk, then the start beat
      open_packet = make_ingress_packet(256, context_id, first_slot, 1'b1);
      void'(schedule_chunk(1, open_packet, 0, t));
      if (one_beat) begin
        second = make_ingress_packet(32, context_id, second_slot, 1'b1);
        void'(schedule_chunk(1, second, 0, t + 2));
      end else begin
        second = make_ingress_packet(256, context_id, second_slot, 1'b1);
        schedule_beat(1, packet_beat(second, 0, 0, t + 2));
      end

      // complete the slots in range
      if (in_range) begin
        taken_status.delete(first_slot);
        taken_status.delete(second_slot);
        push_output(make_output_packet(first_slot, 200), 0, t + 19);
        push_output(make_output_packet(second_slot, 200), 0, t + 19);
      end
      wait_quiet(3000);
      if (in_range) begin
        expect_status(name, first_slot, STATUS_BAD);
        expect_status(name, second_slot, STATUS_BAD);
      end
      expect_lane_counter(name, REG_LANE_FRAMING + 8'd4, one_beat ? 1 : 2);
      expect_lane_counter(name, REG_LANE_BAD + 8'd4, one_beat ? 1 : 0);
      expect_lane_counter(name, REG_LANE_SLOT_RANGE + 8'd4, in_range ? 0 : 2);
    endtask

    // A verdict of one kind decided in cycle m - 4, taken by the completion
    // whose second beat is in cycle m, and one decided in m - 3, taken by the
    // slot's next use.
    static task posting_edge(input string name, input int kind, input int context_id, inout int spare_slots[$]);
      int slot;
      int m;
      int n;
      ingress_packet packet;
      ingress_packet next;
      for (int k = 0; k < 2; k++) begin
        slot = next_slot();
        m = cycle + 20;
        n = m - 4 + k;
        $display("ingress_verdicts: %s decided in cycle m - %0d, slot %0d", name, 4 - k, slot);
        case (kind)
          0: schedule_beat(1, '{n, 1'b0, 1'b1, 6'd32, 6'(context_id), 11'(slot), random_beat(), 0});
          1: begin
            packet = make_ingress_packet(256, context_id, slot, 1'b1);
            void'(schedule_chunk(1, packet, 0, n - 3));
            spare_slots.push_back(next_slot());
            next = make_ingress_packet(64, context_id, spare_slots[spare_slots.size() - 1], 1'b1);
            void'(schedule_chunk(1, next, 0, n));
          end
          default: begin
            packet = make_ingress_packet(256, context_id, slot, 1'b1);
            void'(schedule_chunk(1, packet, 0, n - 3));
            schedule_beat(1, packet_beat(packet, 1, 0, n));
          end
        endcase
        taken_status.delete(slot);
        push_output(make_output_packet(slot, 64), 0, m - 1);
        wait_quiet(2000);
        expect_status($sformatf("%s in m - %0d", name, 4 - k), slot, k == 0 ? STATUS_BAD : STATUS_NO_VERDICT);

        // the next use takes what came late
        if (k == 1) begin
          taken_status.delete(slot);
          push_output(make_output_packet(slot, 64), 0, 0);
          wait_quiet(2000);
          expect_status($sformatf("%s in m - 3, next use", name), slot, STATUS_BAD);
        end
      end
    endtask

    // packets that a lane sees but cannot verify
    static task test_ingress_verdicts();
      int spare_slots [$];
      int first_slot;
      int second_slot;

      // one of the slot's input packets lost a beat or its start
      unverified_packet("second beat lost, nothing after", 7, 8'b0000_0111, 1'b1, 1, 0);
      unverified_packet("one beat lost, the rest sent", 9, 8'b1111_0111, 1'b1, 1, 2);
      unverified_packet("start lost", 11, 8'b1111_1111, 1'b0, 0, 4);

      // two verdicts of one lane in one cycle
      first_slot = next_slot();
      two_verdicts("start and end beat on an open context", 20, 1'b1, first_slot, next_slot());
      first_slot = next_slot();
      two_verdicts("start beat on an open context, no second beat", 21, 1'b0, first_slot, row_neighbour(first_slot));
      if (slots < SLOT_LIMIT) begin
        first_slot = random_range(slots, SLOT_LIMIT - 1);
        do begin
          second_slot = random_range(slots, SLOT_LIMIT - 1);
        end while (second_slot == first_slot);
        two_verdicts("both verdicts of a beat out of range", 22, 1'b1, first_slot, second_slot);
      end else begin
        $display("ingress_verdicts: note, SLOTS is %0d, so no slot is out of range", slots);
      end

      // posting edge of each new kind of verdict
      posting_edge("dropped end beat", 0, 40, spare_slots);
      posting_edge("start on an open context", 1, 41, spare_slots);
      posting_edge("missing second beat", 2, 42, spare_slots);
      complete_slots(spare_slots);
      wait_quiet(3000);
    endtask

    // noise that is never a zero byte
    static function bit [255:0] nonzero_noise();
      bit [255:0] value;
      value = random_beat();
      for (int b = 0; b < 32; b++) begin
        value[8*b] = 1'b1;
      end
      return value;
    endfunction

    // Send the beats of three output packets on lane 3 first, take each
    // beat's residue from the rsd pins, and send the same beats on the reduced
    // stream with those residues. Segment 0 holds values other than ones in its
    // variant fields, and the short beats carry noise after their last byte.
    // The third packet then differs from what the lane saw in one variant byte
    // and in one byte past the end, which must be flagged.
    static task check_residue_source(input int slot_same, input int slot_long, input int slot_changed);
      int slot_of [3];
      int length_of [3] = '{84, 100, 84};
      int order [4] = '{2, 3, 0, 1};
      output_packet packets [3];
      bit [255:0] data [3][4];
      bit [15:0] residue [3][4];
      int sent_cycle [3][4];
      int valid [3][4];
      int beats;
      int t;
      bit [31:0] mismatches_before;
      bit [31:0] mismatches_after;
      slot_of = '{slot_same, slot_long, slot_changed};

      // build the beats, element 0x00000040 in the variant fields
      for (int p = 0; p < 3; p++) begin
        packets[p] = make_output_packet(slot_of[p], length_of[p]);
        for (int position = 0; position < 64; position++) begin
          if (is_variant_byte(position)) packets[p].bytes[position] = 8'(position);
        end
        packets[p].bytes[0] = 8'h40;
        packets[p].bytes[1] = 8'h00;
        packets[p].bytes[2] = 8'h00;
        packets[p].bytes[3] = 8'h00;
        packets[p].bytes[9] = 8'h40;
        packets[p].bytes[44] = 8'h40;
        packets[p].bytes[45] = 8'h00;
        packets[p].bytes[46] = 8'h00;
        packets[p].bytes[47] = 8'h00;
        for (int k = 0; k < 4; k++) begin
          data[p][k] = nonzero_noise();
          valid[p][k] = length_of[p] - 32 * k;
          valid[p][k] = valid[p][k] < 0 ? 0 : valid[p][k] > 32 ? 32 : valid[p][k];
          for (int b = 0; b < valid[p][k]; b++) begin
            data[p][k][8*b +: 8] = packets[p].bytes[32 * k + b];
          end
        end
      end

      // send them as dropped chunks on lane 3, ends on the short beats
      t = maximum(cycle + 5, lane_cursor[3]);
      for (int p = 0; p < 3; p++) begin
        for (int k = 0; k < 4; k++) begin
          sent_cycle[p][k] = t;
          schedule_beat(3, '{t, 1'b0, k % 2 == 1, 6'(valid[p][k]), 6'd61, 11'(random32()), data[p][k], 0});
          t++;
        end
      end
      wait_until(t + RESIDUE_LATENCY + 4);

      // take the residues from the pins
      for (int p = 0; p < 3; p++) begin
        for (int k = 0; k < 4; k++) begin
          if (!observed_residue[3].exists(sent_cycle[p][k])) begin
            fail($sformatf("residue source: no residue on rsd3 for the beat of cycle %0d", sent_cycle[p][k]));
          end else begin
            residue[p][k] = observed_residue[3][sent_cycle[p][k]];
            if (residue[p][k] != beat_residue(data[p][k])) begin
              fail($sformatf("residue source: rsd3 gives %04h for the beat of cycle %0d, the unmasked beat has %04h",
                             residue[p][k], sent_cycle[p][k], beat_residue(data[p][k])));
            end
          end
        end
      end

      // the same beats on the reduced stream, segment 0 last
      ring_read(REG_RESIDUE_MISMATCH, mismatches_before);
      for (int p = 0; p < 2; p++) begin
        taken_status.delete(slot_of[p]);
        foreach (order[i]) begin
          push_reduced_beat(slot_of[p], order[i], data[p], residue[p], valid[p], length_of[p]);
        end
      end
      wait_quiet(5000);
      ring_read(REG_RESIDUE_MISMATCH, mismatches_after);
      if (mismatches_after != mismatches_before) begin
        fail($sformatf("residue source: RESIDUE_MISMATCH went from %0d to %0d on beats with the lane's residues",
                       mismatches_before, mismatches_after));
      end
      for (int p = 0; p < 2; p++) begin
        if (!taken_status.exists(slot_of[p]) || taken_status[slot_of[p]][1]) begin
          fail($sformatf("residue source: slot %0d poisoned although each beat carries the lane's residues", slot_of[p]));
        end
      end

      // change a variant byte and a byte past the end
      data[2][0][7:0] = data[2][0][7:0] ^ 8'h01;
      data[2][2][8 * 25 +: 8] = data[2][2][8 * 25 +: 8] ^ 8'h01;
      taken_status.delete(slot_of[2]);
      foreach (order[i]) begin
        push_reduced_beat(slot_of[2], order[i], data[2], residue[2], valid[2], length_of[2]);
      end
      wait_quiet(5000);
      ring_read(REG_RESIDUE_MISMATCH, mismatches_before);
      if (mismatches_before != mismatches_after + 2) begin
        fail($sformatf("residue source: RESIDUE_MISMATCH went from %0d to %0d, expected 2 more for two changed beats",
                       mismatches_after, mismatches_before));
      end
      if (!taken_status.exists(slot_of[2]) || !taken_status[slot_of[2]][1]) begin
        fail($sformatf("residue source: slot %0d not poisoned after two beats differ from what the lane saw", slot_of[2]));
      end
      $display("cycle %0d: residue source checked, %0d mismatches counted in all", cycle, mismatches_before);
    endtask

    // queue beat k, half k % 2 of segment k / 2, with a given residue
    static function void push_reduced_beat(input int slot, input int k, input bit [255:0] data [4],
                                           input bit [15:0] residue [4], input int valid [4], input int length);
      reduced_beat_t beat;
      int last_segment;
      last_segment = (length - 1) / 64;
      beat.not_before = 0;
      beat.data = data[k];
      beat.residue = residue[k];
      beat.half = 1'(k % 2);
      beat.slot = (k % 2 == 0) ? 11'(slot) : 11'(random32());
      beat.segment = (k % 2 == 0) ? 5'(k / 2) : 5'(random32());
      beat.last = (k % 2 == 0) ? (k / 2 == last_segment) : 1'(random32());
      beat.bytes = (k / 2 == last_segment) ? 6'(valid[k]) : 6'(random32());
      reduced_queue.push_back(beat);
    endfunction

    // reduced stream
    static task test_reduced();
      int slot_list [$];
      int slot;
      int bank_slot;
      int length_cases [6];
      int length_slots [6];
      bit [31:0] length_crc [6];
      bit in_range;
      output_packet packet;
      output_packet other;
      bit [7:0] noise[];

      // verdicts for the slots of this test
      for (int i = 0; i < 22; i++) begin
        slot_list.push_back(next_slot());
      end
      bank_slot = 256 + 40;
      for (int i = 0; i < 2; i++) begin
        slot_reserved[bank_slot + i] = 1'b1;
        slot_list.push_back(bank_slot + i);
      end
      post_verdicts(slot_list, 1'b1);
      wait_verdicts();

      // short last segment at once (DR-3)
      $display("reduced: DR-3 short last segment right after a full segment of its slot");
      packet = make_output_packet(slot_list[0], 74);
      push_output(packet, 0, cycle + 2);
      packet = make_output_packet(slot_list[1], 113);
      push_output(packet, 0, cycle + 2);

      // short last segments of two slots of one bank back to back
      packet = make_output_packet(bank_slot, 90);
      other = make_output_packet(bank_slot + 1, 80);
      push_segment(packet.slot, packet.bytes, packet.length, 0, cycle + 2, 2'b00);
      push_segment(other.slot, other.bytes, other.length, 0, cycle + 2, 2'b00);
      push_segment(packet.slot, packet.bytes, packet.length, 1, cycle + 2, 2'b00);
      push_segment(other.slot, other.bytes, other.length, 1, cycle + 2, 2'b00);
      wait_quiet(5000);

      // variant fields not ones (DR-4)
      $display("reduced: DR-4 variant fields not ones, segment 0 arriving last");
      packet = make_output_packet(slot_list[2], 128);
      for (int position = 0; position < 64; position++) begin
        if (is_variant_byte(position)) packet.bytes[position] = 8'h40;
      end
      push_output(packet, 1, 0);
      packet = make_output_packet(slot_list[3], 64);
      for (int position = 0; position < 64; position++) begin
        if (is_variant_byte(position)) packet.bytes[position] = 8'h00;
      end
      push_output(packet, 1, 0);
      packet = make_output_packet(slot_list[4], 1000);
      push_output(packet, 1, 0);
      wait_quiet(5000);

      // one-segment packets out of range
      $display("reduced: segments to slots out of range");
      packet = make_output_packet(slots, 64);
      push_output(packet, 0, 0);
      packet = make_output_packet(2047, 64);
      push_output(packet, 0, 0);

      // a duplicate segment with other data
      $display("reduced: duplicate segment, residue mismatch, missing verdict, half order");
      packet = make_output_packet(slot_list[5], 100);
      noise = random_bytes(128);
      push_segment(packet.slot, packet.bytes, packet.length, 0, 0, 2'b00);
      push_segment(packet.slot, noise, 128, 0, 0, 2'b00);
      push_segment(packet.slot, packet.bytes, packet.length, 1, 0, 2'b00);

      // residue mismatches on both halves
      packet = make_output_packet(slot_list[6], 150);
      push_segment(packet.slot, packet.bytes, packet.length, 1, 0, 2'b00);
      push_segment(packet.slot, packet.bytes, packet.length, 0, 0, 2'b10);
      push_segment(packet.slot, packet.bytes, packet.length, 2, 0, 2'b00);
      packet = make_output_packet(slot_list[7], 64);
      push_segment(packet.slot, packet.bytes, packet.length, 0, 0, 2'b01);

      // no verdict at all
      slot = next_slot();
      push_output(make_output_packet(slot, 64), 0, 0);

      // half 1 alone, then half 0 after half 0
      packet = make_output_packet(slot_list[8], 64);
      push_lone_beat(packet.slot, 0, 1'b1, 1'b1, 0);
      push_lone_beat(packet.slot, 0, 1'b0, 1'b1, 0);
      push_output(packet, 0, 0);
      wait_quiet(5000);

      // segments above the last, before and after it
      $display("reduced: segments above the last, short length");
      packet = make_output_packet(slot_list[9], 128);
      noise = random_bytes(256);
      push_segment(packet.slot, noise, 256, 2, 0, 2'b00);
      push_output(packet, 0, 0);
      packet = make_output_packet(slot_list[10], 128);
      push_segment(packet.slot, packet.bytes, packet.length, 1, 0, 2'b00);
      push_segment(packet.slot, noise, 256, 2, 0, 2'b00);
      push_segment(packet.slot, packet.bytes, packet.length, 0, 0, 2'b00);

      // output lengths at and beyond both ends of 60 to 2,044 bytes
      $display("reduced: output lengths 20, 59, 60, 2,044, 2,045 and 2,048 bytes");
      length_cases = '{20, 59, OUTPUT_MIN_LENGTH, OUTPUT_MAX_LENGTH, OUTPUT_MAX_LENGTH + 1, 2048};
      length_slots = '{slot_list[11], slot_list[14], slot_list[15], slot_list[16], slot_list[17], slot_list[18]};
      foreach (length_cases[i]) begin
        taken_status.delete(length_slots[i]);
        packet = make_output_packet(length_slots[i], length_cases[i]);
        push_output(packet, 2, 0);
        length_crc[i] = packet_crc(packet.bytes, length_cases[i]);
      end
      wait_quiet(5000);
      foreach (length_cases[i]) begin
        in_range = length_cases[i] >= OUTPUT_MIN_LENGTH && length_cases[i] <= OUTPUT_MAX_LENGTH;
        if (!taken_status.exists(length_slots[i])) begin
          fail($sformatf("output length %0d: no record taken", length_cases[i]));
        end else if (in_range && (taken_status[length_slots[i]] != 4'b0 || taken_crc[length_slots[i]] != length_crc[i])) begin
          fail($sformatf("output length %0d: record crc %08h status %04b, expected crc %08h status 0000", length_cases[i],
                         taken_crc[length_slots[i]], taken_status[length_slots[i]], length_crc[i]));
        end else if (!in_range && !taken_status[length_slots[i]][3]) begin
          fail($sformatf("output length %0d: record status %04b, expected FORMAT", length_cases[i],
                         taken_status[length_slots[i]]));
        end
      end

      // residues of the unmasked beats, as a lane sends them
      $display("reduced: rs_residue taken from a lane's rsd pins for the same beats");
      check_residue_source(slot_list[19], slot_list[20], slot_list[21]);

      // a planted parity error
      $display("reduced: parity error planted through CONTROL.PARITY_INJECT");
      ring_write(REG_CONTROL, 32'h1);
      parity_armed = 1'b1;
      ring_expect(REG_CONTROL, 32'h1, "CONTROL before the write-back");
      packet = make_output_packet(slot_list[12], 128);
      push_segment(packet.slot, packet.bytes, packet.length, 0, cycle + 2, 2'b00);
      wait_cycles(30);
      if (parity_armed) begin
        fail("bench: the planted parity error was not taken");
      end
      ring_expect(REG_CONTROL, 32'h0, "CONTROL after the write-back");
      push_segment(packet.slot, packet.bytes, packet.length, 1, cycle + 2, 2'b00);
      wait_quiet(5000);
      ring_expect(REG_PARITY_ERRORS, model_counter[REG_PARITY_ERRORS], "PARITY_ERRORS");

      // a folded segment sent again as a last segment, in every bank
      $display("reduced: a folded segment sent again flagged last, segment 1 and segment 0, in every bank");
      slot_list.delete();
      for (int bank = 0; bank < slots / 256; bank++) begin
        for (int k = 0; k < 2; k++) begin
          slot = 256 * bank;
          while (slot_reserved[slot]) begin
            slot++;
          end
          slot_reserved[slot] = 1'b1;
          slot_list.push_back(slot);
        end
      end
      post_verdicts(slot_list, 1'b1);
      wait_verdicts();
      foreach (slot_list[i]) begin
        packet = make_output_packet(slot_list[i], 200);
        push_segment(packet.slot, packet.bytes, packet.length, 0, 0, 2'b00);
        push_segment(packet.slot, packet.bytes, packet.length, 1, 0, 2'b00);
        if (i % 2 == 0) begin
          push_segment(packet.slot, random_bytes(100), 100, 1, 0, 2'b00);
        end else begin
          push_segment(packet.slot, random_bytes(OUTPUT_MIN_LENGTH), OUTPUT_MIN_LENGTH, 0, 0, 2'b00);
        end
        push_segment(packet.slot, packet.bytes, packet.length, 2, 0, 2'b00);
        push_segment(packet.slot, packet.bytes, packet.length, 3, 0, 2'b00);
      end
      wait_quiet(5000);

      // one packet in every slot, every fifth with a bad verdict
      $display("reduced: a verdict and a one-segment packet in each of the %0d slots", slots);
      for (int s = 0; s < slots; s++) begin
        lane_cursor[s % LANES] = maximum(lane_cursor[s % LANES], cycle + 5);
        queue_packet(s % LANES, make_ingress_packet(64, s % 64, s, s % 5 != 0));
      end
      wait_verdicts();
      for (int s = 0; s < slots; s++) begin
        push_output(make_output_packet(s, random_range(OUTPUT_MIN_LENGTH, 64)), 0, 0);
      end
      wait_quiet(20000);
      $display("cycle %0d: every slot completed once", cycle);
    endtask

    // random cp_ready with pulses, drops and long stalls
    static task test_completion();
      $display("completion: DR-5 random cp_ready with one-cycle pulses and drops");
      cp_ready_mode = 1;
      measure_completion = 1'b0;
      run_generator(1200);
      cp_ready_mode = 0;
      $display("completion: rs_ready low in %0d cycles", rs_ready_low_cycles);
      if (rs_ready_low_cycles == 0) begin
        $display("completion: note, the completion queue never filled");
      end
    endtask

    // random traffic with every kind of error
    static task test_mixed();
      $display("mixed: random traffic with injected errors and random cp_ready");
      generator_errors = 1'b1;
      cp_ready_mode = 1;
      measure_completion = 1'b0;
      run_generator(1500);
      cp_ready_mode = 0;
      generator_errors = 1'b0;
      $display("mixed: rs_ready low in %0d cycles", rs_ready_low_cycles);
    endtask

    // requests that meet on one resource
    static task test_edges();
      int slot_list [$];
      int m;
      int slot;
      int stream_end;
      int request_cycle;
      int response_cycle;
      bit [31:0] value;
      ingress_packet packet;
      output_packet first;
      output_packet second;
      output_packet third;

      // a verdict posted at edge n + 6 and at edge n + 7
      $display("edges: verdicts posted at the completion's edge n + 6 and n + 7");
      for (int k = 0; k < 4; k++) begin
        slot = next_slot();
        if (k < 2) begin
          slot_list.delete();
          slot_list.push_back(slot);
          post_verdicts(slot_list, 1'b1);
          wait_verdicts();
        end
        m = cycle + 20;
        packet = make_ingress_packet(64, 3, slot, k >= 2);
        void'(schedule_packet(1, packet, (k % 2 == 0) ? m - 5 : m - 4, 2));
        push_output(make_output_packet(slot, 64), 0, m - 1);
        wait_quiet(2000);

        // the next use takes what came late
        if (k % 2 == 1) begin
          push_output(make_output_packet(slot, 64), 0, 0);
          wait_quiet(2000);
        end
      end

      // events after completion (DR-10)
      $display("edges: DR-10 repeated last segment and late verdict, then reuse of the slot");
      slot = next_slot();
      slot_list.delete();
      slot_list.push_back(slot);
      post_verdicts(slot_list, 1'b1);
      wait_verdicts();
      first = make_output_packet(slot, 100);
      push_output(first, 0, 0);
      wait_quiet(2000);
      push_segment(slot, first.bytes, first.length, 1, 0, 2'b00);
      post_verdicts(slot_list, 1'b0);
      wait_verdicts();
      post_verdicts(slot_list, 1'b1);
      wait_verdicts();
      second = make_output_packet(slot, 100);
      push_segment(slot, second.bytes, second.length, 0, 0, 2'b00);
      wait_quiet(2000);
      push_segment(slot, second.bytes, second.length, 1, 0, 2'b00);
      wait_cycles(30);
      third = make_output_packet(slot, 100);
      push_segment(slot, third.bytes, third.length, 0, 0, 2'b00);
      wait_quiet(2000);

      // consecutive segments of one slot, and of two slots in turn
      $display("edges: consecutive segments of one slot");
      slot_list.delete();
      for (int i = 0; i < 4; i++) begin
        slot_list.push_back(next_slot());
      end
      post_verdicts(slot_list, 1'b1);
      wait_verdicts();
      push_output(make_output_packet(slot_list[0], OUTPUT_MAX_LENGTH), 1, 0);
      push_output(make_output_packet(slot_list[1], OUTPUT_MAX_LENGTH), 0, 0);
      first = make_output_packet(slot_list[2], 640);
      second = make_output_packet(slot_list[3], 600);
      for (int j = 0; j < 10; j++) begin
        push_segment(first.slot, first.bytes, first.length, j, 0, 2'b00);
        push_segment(second.slot, second.bytes, second.length, 9 - j, 0, 2'b00);
      end
      wait_quiet(5000);

      // a counter write in the cycle of a count
      $display("edges: LANE3_DROPPED written while it counts in every cycle");
      packet = make_ingress_packet(64, 63, 0, 1'b1);
      stream_end = cycle + 3000;
      for (int c = cycle + 5; c < stream_end; c++) begin
        schedule_beat(3, '{c, 1'b0, 1'b1, 6'd32, 6'd63, 11'(random32()), random_beat(), 0});
      end
      wait_cycles(1500);
      request_cycle = cycle;
      ring_write(REG_LANE_DROPPED + 8'd12, 32'h5A5A5A5A);
      response_cycle = cycle;
      wait_until(stream_end + 40);
      ring_read(REG_LANE_DROPPED + 8'd12, value);
      $display("edges: cleared between cycles %0d and %0d, %0d counts after it", request_cycle, response_cycle, value);
      if (value > stream_end - request_cycle || value + 2 < stream_end - response_cycle) begin
        fail($sformatf("LANE3_DROPPED reads %0d after a clear between cycles %0d and %0d of a count ending at %0d",
                       value, request_cycle, response_cycle, stream_end));
      end
      model_counter[REG_LANE_DROPPED + 8'd12] = value;
    endtask

    // core reset alone in mid-traffic
    static task test_core_reset();
      int reset_start;
      int release_cycle;
      int slot_bad;
      int slot_half;
      int slot_late;
      ingress_packet packet;
      output_packet partial;
      output_packet fresh;
      bit [6:0][7:0] frame;
      int start;
      int slot_short;
      int slot_reuse;
      int t;
      int chunk;
      real edge_time;
      bit answered;
      bit error;
      bit [31:0] value;
      int row_slots [$];
      int slot;
      int column;
      int rows_cleared;
      int end_cycle;
      int slots_clean;
      slot_bad = 7;
      slot_half = 300;
      slot_late = 41;
      slot_reserved[slot_bad] = 1'b1;
      slot_reserved[slot_half] = 1'b1;
      slot_reserved[slot_late] = 1'b1;

      // reserve one slot in each verdict row of every bank
      for (int bank = 0; bank < slots / 256; bank++) begin
        for (int row = 0; row < 16; row++) begin
          column = (5 * row + 3 * bank + 1) % 16;
          while (slot_reserved[256 * bank + 16 * row + column]) begin
            column = (column + 1) % 16;
          end
          slot = 256 * bank + 16 * row + column;
          slot_reserved[slot] = 1'b1;
          row_slots.push_back(slot);
        end
      end
      generator_refill_slots();

      // Post bad verdicts, because a later good verdict leaves a bad flag set
      // and a row that misses the core reset then gives a bad record.
      $display("core_reset: bad verdicts for %0d slots, one in each verdict row of %0d banks", row_slots.size(),
               slots / 256);
      post_verdicts(row_slots, 1'b0);
      wait_verdicts();

      // traffic on lanes 2 and 3 and the reduced stream
      $display("core_reset: traffic, a bad verdict for slot %0d and slot %0d half folded", slot_bad, slot_half);
      generator_lanes = 4'b1100;
      generator_allocate = 1'b1;
      generator_reduced = 1'b1;
      wait_cycles(600);
      packet = make_ingress_packet(128, 7, slot_bad, 1'b0);
      void'(schedule_packet(0, packet, cycle + 3, 2));
      partial = make_output_packet(slot_half, 256);
      push_segment(slot_half, partial.bytes, partial.length, 0, 0, 2'b00);
      push_segment(slot_half, partial.bytes, partial.length, 1, 0, 2'b00);
      packet = make_ingress_packet(1024, 12, slot_late, 1'b1);
      void'(schedule_packet(1, packet, cycle + 60, 4));
      wait_cycles(150);

      // reset with the long packet of lane 1 open and a ring read outstanding
      wait_ring_until(ring_cycle + 1);
      start = ring_cycle + 2;
      frame = '{8'h00, 8'h00, 8'h00, 8'h00, REG_ID, 8'h00, 8'h00};
      response_done = 1'b0;
      for (int i = 0; i < 7; i++) begin
        ring_queue.push_back('{start + i, frame[i], 1'b0, 8'd0, i == 6});
      end
      reset_start = cycle + int'(real'(start + 6 - ring_cycle) * ring_period_ns / clk_period_ns) + 15;
      core_reset(reset_start, 1200);

      // a packet of another slot cut by the reset, whose remaining chunks the crossbar discards
      slot_reuse = next_slot();
      packet = make_ingress_packet(1024, 14, slot_reuse, 1'b1);
      t = cycle + 5;
      chunk = 0;
      while (t + 2 < reset_start && chunk < packet.chunks - 1) begin
        void'(schedule_chunk(1, packet, chunk, t));
        chunk++;
        t += 6;
      end
      $display("core_reset: %0d of %0d chunks of a packet for slot %0d sent before the reset", chunk, packet.chunks, slot_reuse);
      wait_ring_until(start + 6 + RESPONSE_LIMIT + 2);
      if (!response_done) begin
        fail("ring: read outstanding at the core reset never answered");
      end else if (response_bytes[1] == 8'hC0 ? {response_bytes[3], response_bytes[4], response_bytes[5], response_bytes[6]} != 0
                   : response_bytes[1] != 8'h80 || {response_bytes[3], response_bytes[4], response_bytes[5], response_bytes[6]} != ID_VALUE) begin
        fail($sformatf("ring: read outstanding at the core reset answered %02h %02h %02h%02h%02h%02h", response_bytes[1],
                       response_bytes[2], response_bytes[3], response_bytes[4], response_bytes[5], response_bytes[6]));
      end
      $display("cycle %0d: read outstanding at the reset of cycle %0d answered %s", cycle, reset_start,
               response_bytes[1][6] ? "with an error" : "normally");
      release_cycle = core_reset_until;
      wait_until(reset_start + 5);
      $display("cycle %0d: ring accesses while the core is in reset", cycle);
      ring_expect_error(1'b0, REG_COMPLETIONS, 32'h0, "core in reset");
      ring_expect_error(1'b1, REG_CONTROL, 32'h1, "core in reset");
      frame = '{8'h44, 8'h33, 8'h22, 8'h11, REG_ID, 8'h00, 8'd3};
      ring_frame(frame, ring_cycle + 2, 1'b1, 1'b0, 1'b0);
      if (cycle > release_cycle - 40) begin
        fail("bench: the ring accesses did not fit in the reset");
      end

      // traffic from the first cycles after the release
      wait_until(release_cycle - 60);
      packet = make_ingress_packet(100, 1, slot_half, 1'b1);
      void'(schedule_packet(0, packet, release_cycle + 3, 2));
      packet = make_ingress_packet(70, 2, slot_bad, 1'b1);
      void'(schedule_packet(0, packet, release_cycle + 10, 2));
      packet = make_ingress_packet(256, 13, slot_late, 1'b1);
      void'(schedule_chunk(1, packet, 0, release_cycle + 2));
      for (int chunk = 1; chunk < 4; chunk++) begin
        void'(schedule_chunk(1, packet, chunk, release_cycle + 2 + 3 * chunk));
      end
      fresh = make_output_packet(slot_half, 256);
      push_segment(slot_half, fresh.bytes, fresh.length, 2, release_cycle + 200, 2'b00);
      push_segment(slot_half, fresh.bytes, fresh.length, 0, release_cycle + 200, 2'b00);
      push_segment(slot_half, fresh.bytes, fresh.length, 3, release_cycle + 200, 2'b00);
      push_segment(slot_half, fresh.bytes, fresh.length, 1, release_cycle + 200, 2'b00);
      push_output(make_output_packet(slot_bad, 64), 0, release_cycle + 200);
      push_output(make_output_packet(slot_late, 64), 0, release_cycle + 200);

      // the slot of the cut packet used again, with good packets on two lanes
      packet = make_ingress_packet(300, 14, slot_reuse, 1'b1);
      void'(schedule_packet(0, packet, release_cycle + 30, 2));
      packet = make_ingress_packet(200, 14, slot_reuse, 1'b1);
      void'(schedule_packet(1, packet, release_cycle + 30, 2));
      taken_status.delete(slot_reuse);
      push_output(make_output_packet(slot_reuse, 500), 2, release_cycle + 200);
      wait_until(release_cycle + 3);
      check_status_read();

      // check the first reduced beat
      wait_until(release_cycle + SWEEP_CYCLES + 5);
      if (first_reduced_transfer != release_cycle + SWEEP_CYCLES) begin
        fail($sformatf("first reduced beat after the reset taken in cycle %0d, expected R + %0d = %0d",
                       first_reduced_transfer, SWEEP_CYCLES, release_cycle + SWEEP_CYCLES));
      end
      $display("cycle %0d: first reduced beat taken in cycle %0d", cycle, first_reduced_transfer);
      ring_expect(REG_CONTROL, 32'h0, "CONTROL after the core reset");
      wait_cycles(1200);
      generator_allocate = 1'b0;
      wait_quiet(10000);
      generator_lanes = '0;
      generator_reduced = 1'b0;
      if (!taken_status.exists(slot_reuse) || taken_status[slot_reuse] != 4'b0) begin
        fail($sformatf("core_reset: slot %0d used again after the reset gives %s, expected a good record", slot_reuse,
                       taken_status.exists(slot_reuse) ? $sformatf("status %04b", taken_status[slot_reuse]) : "no record"));
      end else begin
        $display("cycle %0d: slot %0d, open at the reset, used again with a good verdict", cycle, slot_reuse);
      end

      // use every row's slot again with a good packet
      $display("core_reset: good packets and outputs for the %0d slots with a bad verdict before the reset", row_slots.size());
      foreach (row_slots[i]) begin
        taken_status.delete(row_slots[i]);
      end
      post_verdicts(row_slots, 1'b1);
      wait_verdicts();
      complete_slots(row_slots);
      wait_quiet(5000);

      // check that every row dropped its bad flag
      rows_cleared = 0;
      foreach (row_slots[i]) begin
        slot = row_slots[i];
        if (!taken_status.exists(slot) || taken_status[slot] != 4'b0) begin
          fail($sformatf("core_reset: slot %0d (bank %0d row %0d), bad before the reset, gives %s, expected a good record",
                         slot, slot / 256, slot % 256 / 16,
                         taken_status.exists(slot) ? $sformatf("status %04b", taken_status[slot]) : "no record"));
        end else begin
          rows_cleared++;
        end
      end
      $display("cycle %0d: %0d of %0d verdict rows cleared by the core reset", cycle, rows_cleared, row_slots.size());

      // Place the reset between two ring edges, so that no ring edge samples
      // it. The read in flight must still be answered with an error.
      $display("core_reset: an 8-cycle reset between ring edges m + 2 and m + 3 of a read with its last byte in m");
      slot_short = next_slot();
      generator_lanes = 4'b0011;
      generator_allocate = 1'b1;
      generator_reduced = 1'b1;
      wait_cycles(400);
      while (ring_queue.size() > 0 || response_pending || response_count > 0 || ring_forward_expect.size() > 0) begin
        @(posedge ring_clk);
      end
      start = ring_cycle + 3;
      edge_time = ring_edge_time(start + 8);
      reset_start = int'($floor(edge_time / clk_period_ns - 2.5)) + 1;
      core_reset(reset_start, 8);
      release_cycle = core_reset_until;
      if ((real'(release_cycle + 3) + 0.5) * clk_period_ns >= ring_edge_time(start + 9)) begin
        fail("bench: the 8-cycle reset does not fit between two ring edges");
      end

      // ingress at the release, one chunk straddling it
      packet = make_ingress_packet(150, 4, slot_short, 1'b1);
      void'(schedule_packet(2, packet, release_cycle + 3, 2));
      packet = make_ingress_packet(128, 5, next_slot(), 1'b1);
      void'(schedule_chunk(3, packet, 0, release_cycle + 2));
      void'(schedule_chunk(3, packet, 1, release_cycle + 6));

      // the read in flight
      ring_access_at(start, 1'b0, REG_COMPLETIONS, 32'h0, answered, error, value);
      if (!answered || !error) begin
        fail($sformatf("ring: read with the core in reset between ring edges m + 2 and m + 3 %s",
                       answered ? "answered without an error" : "not answered"));
      end
      $display("cycle %0d: read around the reset of cycles %0d to %0d answered %s", cycle, reset_start, release_cycle,
               error ? "with an error" : "normally");
      wait_until(reset_start + 4);
      push_output(make_output_packet(slot_short, 150), 2, release_cycle + 200);
      check_status_read();

      // check the first reduced beat
      wait_until(release_cycle + SWEEP_CYCLES + 5);
      if (first_reduced_transfer != release_cycle + SWEEP_CYCLES) begin
        fail($sformatf("first reduced beat after the short reset taken in cycle %0d, expected R + %0d = %0d",
                       first_reduced_transfer, SWEEP_CYCLES, release_cycle + SWEEP_CYCLES));
      end
      $display("cycle %0d: first reduced beat taken in cycle %0d", cycle, first_reduced_transfer);
      wait_cycles(600);
      generator_allocate = 1'b0;
      wait_quiet(10000);
      generator_lanes = '0;
      generator_reduced = 1'b0;
      $display("core_reset: neighbour rule held, %0d ingress beats of later slot uses presented after the releases",
               beats_after_release);

      // Reset with a failed packet in each stage from the lane's input to
      // the counter. A lane must count none of them after the release.
      // Verdicts of the other kinds go ahead of it, so that every kind is in
      // the lane's last stages at some reset. A verdict that survives a reset
      // is posted after the release, so every slot is then used once without
      // an ingress packet and must complete with NO_VERDICT.
      $display("core_reset: %0d resets of 8 cycles, each with a failed packet on every lane ending near its start",
               VERDICT_POST + 5);
      for (int offset = -2; offset <= VERDICT_POST + 2; offset++) begin
        t = cycle + 5;
        for (int lane = 0; lane < LANES; lane++) begin
          // abandon a packet by a missing second beat
          packet = make_ingress_packet(128, 11, next_slot(), 1'b1);
          schedule_beat(lane, packet_beat(packet, 0, 0, t));

          // abandon an open packet by a good packet's start
          packet = make_ingress_packet(128, 10, next_slot(), 1'b1);
          void'(schedule_chunk(lane, packet, 0, t + 2));
          packet = make_ingress_packet(64, 10, next_slot(), 1'b1);
          void'(schedule_packet(lane, packet, t + 4, 2));

          // end a failed packet
          packet = make_ingress_packet(64, 32 + offset, next_slot(), 1'b0);
          end_cycle = schedule_packet(lane, packet, t + 6, 2) - 1;
        end
        core_reset(end_cycle + offset, 8);
        wait_until(core_reset_until + SWEEP_CYCLES + 5);

        // use every slot once without an ingress packet
        for (int s = 0; s < slots; s++) begin
          taken_status.delete(s);
          push_output(make_output_packet(s, random_range(OUTPUT_MIN_LENGTH, 64)), 0, 0);
        end

        // Read the lane counters. A verdict for a slot at or above SLOTS is
        // not posted and shows only in LANEn_SLOT_RANGE.
        for (int lane = 0; lane < LANES; lane++) begin
          expect_lane_counter($sformatf("core_reset: failed packet ending in cycle %0d, reset from cycle %0d", end_cycle,
                                        core_reset_from), REG_LANE_BAD + 8'(4 * lane), 0);
          expect_lane_counter($sformatf("core_reset: reset from cycle %0d", core_reset_from),
                              REG_LANE_SLOT_RANGE + 8'(4 * lane), 0);
        end
        wait_quiet(4 * slots);

        // check that no verdict outlived the reset
        slots_clean = 0;
        for (int s = 0; s < slots; s++) begin
          if (!taken_status.exists(s) || taken_status[s] != STATUS_NO_VERDICT) begin
            fail($sformatf("core_reset: slot %0d, used after the reset from cycle %0d, gives %s, expected status %04b", s,
                           core_reset_from, taken_status.exists(s) ? $sformatf("status %04b", taken_status[s]) : "no record",
                           STATUS_NO_VERDICT));
          end else begin
            slots_clean++;
          end
        end
        $display("cycle %0d: core_reset: %0d of %0d slots used once after the reset from cycle %0d complete with NO_VERDICT",
                 cycle, slots_clean, slots, core_reset_from);
      end
    endtask

    // ring reset alone in mid-traffic
    static task test_ring_reset();
      bit [6:0][7:0] frame;
      int start;
      bit answered;
      bit error;
      bit [31:0] value;
      generator_lanes = '1;
      generator_allocate = 1'b1;
      generator_reduced = 1'b1;
      wait_cycles(400);
      generator_reduced = 1'b0;
      wait_cycles(100);
      ring_write(REG_CONTROL, 32'h1);
      response_done = 1'b0;

      // reset with a request in flight, then a frame in Q + 1
      $display("ring_reset: reset with a request in flight, a write at Q + 1");
      start = ring_cycle + 2;
      frame = '{8'h00, 8'h00, 8'h00, 8'h00, REG_ID, 8'h00, 8'h00};
      for (int i = 0; i < 7; i++) begin
        ring_queue.push_back('{start + i, frame[i], 1'b0, 8'd0, i == 6});
      end
      ring_reset_from = start + 8;
      ring_reset_until = ring_reset_from + 5;
      frame = '{8'h00, 8'h00, 8'h00, 8'h00, REG_CONTROL, 8'h01, 8'h00};
      wait_ring_until(ring_reset_from);
      ring_frame(frame, ring_reset_until + 1, 1'b0, 1'b1, 1'b1);
      wait_ring_until(ring_reset_until + 40);
      $display("ring_reset: the request in flight was %s", response_done ? "answered before the reset" : "dropped");
      ring_expect(REG_CONTROL, 32'h1, "CONTROL after a ring reset and a dropped write");

      // a frame in Q + 2 is taken
      $display("ring_reset: a write at Q + 2");
      ring_reset_from = ring_cycle + 3;
      ring_reset_until = ring_reset_from + 4;
      wait_ring_until(ring_reset_until);
      ring_access_at(ring_reset_until + 2, 1'b1, REG_CONTROL, 32'h0, answered, error, value);
      if (!answered || error) begin
        fail("ring: write at Q + 2 not answered normally");
      end
      ring_expect(REG_CONTROL, 32'h0, "CONTROL after a write at Q + 2");

      // forwarded frames at Q + 1 and Q + 2
      $display("ring_reset: forwarded frames at Q + 1 and Q + 2");
      frame = '{8'h78, 8'h56, 8'h34, 8'h12, REG_ID, 8'h00, 8'd2};
      ring_reset_from = ring_cycle + 3;
      ring_reset_until = ring_reset_from + 4;
      wait_ring_until(ring_reset_until);
      ring_frame(frame, ring_reset_until + 1, 1'b1, 1'b0, 1'b1);
      wait_ring_until(ring_cycle + 10);
      ring_reset_from = ring_cycle + 3;
      ring_reset_until = ring_reset_from + 4;
      wait_ring_until(ring_reset_until);
      ring_frame(frame, ring_reset_until + 2, 1'b1, 1'b0, 1'b0);
      wait_ring_until(ring_cycle + 10);

      // the core ran through it all
      generator_reduced = 1'b1;
      wait_cycles(600);
      generator_allocate = 1'b0;
      wait_quiet(10000);
      generator_lanes = '0;
      generator_reduced = 1'b0;
    endtask

    // plant a parity error in a slot through its first segment
    static task plant_parity_error(input int slot);
      output_packet packet;
      ring_write(REG_CONTROL, 32'h1);
      parity_armed = 1'b1;
      packet = make_output_packet(slot, 128);
      parity_packets[slot] = packet;
      push_segment(slot, packet.bytes, packet.length, 0, cycle + 2, 2'b00);
      wait_quiet(2000);
      if (parity_armed) begin
        fail("bench: the planted parity error was not taken");
      end
    endtask

    // schedule traffic that counts at least once in one counter
    static task provoke_count(input bit [7:0] address, input int sink_slot, input int parity_slot);
      int lane;
      int t;
      ingress_packet packet;
      output_packet output_data;
      t = cycle + 5;
      if (address < REG_RS_SLOT_RANGE) begin
        lane = (address - REG_LANE_BAD) / 4;
        case (address % 4)
          0: void'(schedule_packet(lane, make_ingress_packet(64, 10, sink_slot, 1'b0), t, 2));
          1: schedule_beat(lane, '{t, 1'b0, 1'b1, 6'd32, 6'd62, 11'(sink_slot), random_beat(), 0});
          2: begin
            packet = make_ingress_packet(200, 11, sink_slot, 1'b1);
            schedule_beat(lane, packet_beat(packet, 0, 0, t));
          end
          default: void'(schedule_packet(lane, make_ingress_packet(64, 12, slots + random_range(0, SLOT_LIMIT - 1 - slots), 1'b1), t, 2));
        endcase
        return;
      end
      case (address)
        REG_RS_SLOT_RANGE: push_output(make_output_packet(slots + random_range(0, SLOT_LIMIT - 1 - slots), 64), 0, 0);
        REG_RS_FRAMING: push_lone_beat(random_range(0, SLOT_LIMIT - 1), random_range(0, 31), 1'b1, 1'(random32()), 0);
        REG_RESIDUE_MISMATCH: push_segment(slots + random_range(0, SLOT_LIMIT - 1 - slots), random_bytes(64), 64, 0, 0, 2'b01);
        REG_DUPLICATE: begin
          output_data = make_output_packet(next_slot(), 128);
          push_segment(output_data.slot, output_data.bytes, output_data.length, 0, 0, 2'b00);
          push_segment(output_data.slot, random_bytes(128), 128, 0, 0, 2'b00);
          push_segment(output_data.slot, output_data.bytes, output_data.length, 1, 0, 2'b00);
        end
        REG_PARITY_ERRORS: begin
          output_data = parity_packets[parity_slot];
          push_segment(parity_slot, output_data.bytes, output_data.length, 1, 0, 2'b00);
        end
        REG_FORMAT_ERRORS: push_output(make_output_packet(next_slot(), random_range(0, 1) ? random_range(1, OUTPUT_MIN_LENGTH - 1)
                                                                     : random_range(OUTPUT_MAX_LENGTH + 1, 2048)), 0, 0);
        default: push_output(make_output_packet(next_slot(), 64), 0, 0);
      endcase
    endtask

    // every register, error responses and forwarding
    static task test_registers();
      bit [7:0] unmapped [8] = '{8'h04, 8'h0F, 8'h28, 8'h2F, 8'h30, 8'h7F, 8'h80, 8'hFF};
      bit [6:0][7:0] frame;
      int slot_list [$];
      int slot;
      int lane_slot;
      ingress_packet packet;
      output_packet output_data;
      bit [7:0] noise[];
      bit [31:0] value;
      int parity_slot;

      // identity, configuration and control
      $display("registers: identity, control and read-only registers");
      ring_expect(REG_CONFIG, 32'(slots), "CONFIG");
      ring_write(REG_CONTROL, 32'h1);
      ring_expect(REG_CONTROL, 32'h1, "CONTROL");
      ring_write(REG_CONTROL, 32'h0);
      ring_expect(REG_CONTROL, 32'h0, "CONTROL");
      ring_expect_error(1'b1, REG_ID, 32'h12345678, "read-only");
      ring_expect_error(1'b1, REG_CONFIG, 32'h00000100, "read-only");
      ring_expect_error(1'b1, REG_STATUS, 32'h00000001, "read-only");
      ring_expect(REG_ID, ID_VALUE, "ID after a write");
      ring_expect(REG_CONFIG, 32'(slots), "CONFIG after a write");
      ring_expect(REG_STATUS, 32'h0, "STATUS after a write");
      foreach (unmapped[i]) begin
        ring_expect_error(i % 2 == 1, unmapped[i], random32(), "unmapped");
      end
      ring_expect(REG_CONTROL, 32'h0, "CONTROL after the errors");

      // A distinct count in every counter. The dropped end beats name the
      // lanes' own slot, so that their verdicts add nothing to LANEn_SLOT_RANGE.
      $display("registers: a distinct count in every counter");
      lane_slot = next_slot();
      for (int lane = 0; lane < LANES; lane++) begin
        lane_cursor[lane] = cycle + 5;
        for (int k = 0; k < lane + 1; k++) begin
          queue_packet(lane, make_ingress_packet(64, 10 + k, lane_slot, 1'b0));
        end
        for (int k = 0; k < lane + 5; k++) begin
          queue_packet(lane, make_ingress_packet(64, 20 + k, slots + random_range(0, SLOT_LIMIT - 1 - slots), 1'b1));
        end
        for (int k = 0; k < lane + 9; k++) begin
          schedule_beat(lane, '{lane_cursor[lane], 1'b0, 1'b1, 6'd10, 6'd62, 11'(lane_slot), random_beat(), 0});
          lane_cursor[lane] += 2;
        end
        for (int k = 0; k < lane + 14; k++) begin
          packet = make_ingress_packet(200, 61, lane_slot, 1'b1);
          lane_cursor[lane] = schedule_chunk(lane, packet, 0, lane_cursor[lane]) + 1;
        end
      end

      // verdicts for the slots that must not count as without one
      slot_list.delete();
      for (int k = 0; k < 3; k++) begin
        slot_list.push_back(next_slot());
      end
      post_verdicts(slot_list, 1'b1);
      wait_verdicts();
      push_output(make_output_packet(lane_slot, random_range(OUTPUT_MIN_LENGTH, 200)), 2, 0);

      // reduced counters
      for (int k = 0; k < 17; k++) begin
        push_output(make_output_packet(slots + random_range(0, SLOT_LIMIT - 1 - slots), 64), 0, 0);
      end
      for (int k = 0; k < 18; k++) begin
        push_lone_beat(random_range(0, SLOT_LIMIT - 1), random_range(0, 31), 1'b1, 1'(random32()), 0);
      end
      output_data = make_output_packet(slot_list[0], 640);
      for (int j = 0; j < 10; j++) begin
        push_segment(output_data.slot, output_data.bytes, output_data.length, j, 0, j == 0 ? 2'b01 : 2'b11);
      end
      output_data = make_output_packet(slot_list[1], 128);
      push_segment(output_data.slot, output_data.bytes, output_data.length, 0, 0, 2'b00);
      for (int k = 0; k < 20; k++) begin
        noise = random_bytes(128);
        push_segment(output_data.slot, noise, 128, 0, 0, 2'b00);
      end
      push_segment(output_data.slot, output_data.bytes, output_data.length, 1, 0, 2'b00);
      push_output(make_output_packet(next_slot(), 64), 0, 0);
      for (int k = 0; k < 22; k++) begin
        push_output(make_output_packet(next_slot(), k < 18 ? random_range(1, OUTPUT_MIN_LENGTH - 1) : OUTPUT_MAX_LENGTH + k - 17),
                    0, 0);
      end
      wait_quiet(5000);
      ring_write(REG_CONTROL, 32'h1);
      parity_armed = 1'b1;
      output_data = make_output_packet(slot_list[2], 192);
      push_output(output_data, 2, cycle + 2);
      wait_quiet(5000);

      // make sure a swapped address shows
      for (int a = 8'h10; a <= 8'h27; a++) begin
        for (int b = a + 1; b <= 8'h27; b++) begin
          if (a != REG_PARITY_ERRORS && b != REG_PARITY_ERRORS && model_counter[a] == model_counter[b]) begin
            fail($sformatf("bench: %s and %s both count %0d", counter_name(8'(a)), counter_name(8'(b)), model_counter[a]));
          end
        end
      end
      check_counters();

      // clear each counter alone
      $display("registers: clear each counter alone");
      for (int a = 8'h10; a <= 8'h27; a++) begin
        ring_write(8'(a), random32());
        model_counter[a] = 0;
        ring_expect(8'(a), 32'h0, counter_name(8'(a)));
        if (a < 8'h27) begin
          ring_expect(8'(a + 1), model_counter[a + 1] & 32'hFFFF, counter_name(8'(a + 1)));
        end
      end

      // count again between a clear and the next access
      $display("registers: each counter cleared, then counting, then read");
      for (int a = 8'h10; a <= 8'h27; a++) begin
        if (a == REG_PARITY_ERRORS) begin
          parity_slot = next_slot();
          plant_parity_error(parity_slot);
        end
        ring_write(8'(a), random32());
        model_counter[a] = 0;
        provoke_count(8'(a), lane_slot, parity_slot);
        wait_quiet(5000);
        if (model_counter[a] == 0) begin
          fail($sformatf("bench: nothing counted in %s", counter_name(8'(a))));
        end
        ring_expect(8'(a), model_counter[a] & 32'hFFFF, $sformatf("%s counting after a clear", counter_name(8'(a))));
      end

      // frames for other nodes and responses pass through
      $display("registers: forwarding of requests and responses");
      for (int k = 0; k < 8; k++) begin
        frame[0] = (k == 0) ? 8'd1 : (k == 1) ? 8'd255 : 8'(random_range(1, 254));
        frame[1] = (k % 2 == 0) ? 8'h01 : 8'h00;
        frame[2] = (k < 2) ? REG_CONTROL : 8'(random32());
        frame[3] = 8'(random32());
        frame[4] = 8'(random32());
        frame[5] = 8'(random32());
        frame[6] = (k < 2) ? 8'h01 : 8'(random32());
        ring_frame(frame, ring_cycle + 2, 1'b1, 1'b0, 1'b0);
        frame[0] = 8'(random32());
        frame[1] = {1'b1, 1'(random32()), 5'd0, 1'(random32())};
        ring_frame(frame, ring_cycle + 2, 1'b1, 1'b0, 1'b0);
      end
      frame = '{8'h01, 8'h00, 8'h00, 8'h00, REG_CONTROL, 8'h80, 8'h00};
      ring_frame(frame, ring_cycle + 2, 1'b1, 1'b0, 1'b0);
      ring_expect(REG_CONTROL, 32'h0, "CONTROL after writes for other nodes");

      // counters wrap at 65,536
      $display("registers: LANEn_DROPPED wraps at 65,536");
      for (int lane = 0; lane < LANES; lane++) begin
        ring_write(REG_LANE_DROPPED + 8'(4 * lane), 32'h0);
        model_counter[REG_LANE_DROPPED + 4 * lane] = 0;
      end
      wrap_start = cycle + 5;
      wrap_end = wrap_start + 65536 + 3;
      wait_until(wrap_end + 20);
      wrap_end = -1;
    endtask
  endclass

  // core cycle

  // choose cp_ready for this cycle
  function automatic bit next_cp_ready();
    if (cp_ready_mode == 0) begin
      return 1'b1;
    end
    if (cp_ready_phase_left == 0) begin
      cp_ready_phase = bench::random_range(0, 5);
      cp_ready_phase_left = (cp_ready_phase == 3) ? bench::random_range(20, 150) : bench::random_range(8, 60);
    end
    cp_ready_phase_left--;
    case (cp_ready_phase)
      0: return (cp_ready_phase_left % 2) == 0;
      1: return (bench::random_range(0, 3) != 0) ? ~cp_ready : cp_ready;
      2: return bench::random_range(0, 7) != 0;
      3: return 1'b0;
      4: return bench::random_range(0, 7) == 0;
      default: return bench::random_range(0, 1) == 1;
    endcase
  endfunction

  // check the residue pins
  function automatic void check_residues();
    residue_expect_t head;
    for (int lane = 0; lane < LANES; lane++) begin
      if (rsd_valid[lane]) begin
        observed_residue[lane][cycle - RESIDUE_LATENCY] = rsd_value[lane];
        if (residue_queue[lane].size() == 0) begin
          bench::fail($sformatf("rsd%0d_valid with no beat to answer", lane));
        end else begin
          head = residue_queue[lane].pop_front();
          worst_residue_latency = bench::maximum(worst_residue_latency, cycle - (head.cycle - RESIDUE_LATENCY));
          if (head.cycle != cycle) begin
            bench::fail($sformatf("rsd%0d residue of the beat of cycle %0d presented in cycle %0d, expected %0d",
                           lane, head.cycle - RESIDUE_LATENCY, cycle, head.cycle));
          end
          if (rsd_value[lane] != head.value) begin
            bench::fail($sformatf("rsd%0d_value %04h, expected %04h", lane, rsd_value[lane], head.value));
          end
        end
      end else if (residue_queue[lane].size() > 0 && residue_queue[lane][0].cycle == cycle) begin
        bench::fail($sformatf("rsd%0d_valid low, residue %04h expected", lane, residue_queue[lane][0].value));
      end
    end
  endfunction

  // check the completion pins and account for a transfer
  function automatic void check_completion();
    int expected_first;
    bit expect_valid;
    record_t head;
    expect_valid = 1'b0;
    if (expected_records.size() > 0) begin
      head = expected_records[0];
      expected_first = bench::maximum(head.complete_cycle + COMPLETION_LATENCY, last_transfer + 1);
      expect_valid = cycle >= expected_first;
    end
    if (cp_valid && expected_records.size() > 0 && expected_records[0].first_seen < 0) begin
      expected_records[0].first_seen = cycle;
    end
    if (cp_valid != expect_valid) begin
      if (cp_valid && expected_records.size() == 0) begin
        bench::fail($sformatf("unexpected record slot %0d crc %08h status %04b", cp_slot, cp_crc, cp_status));
      end else if (cp_valid) begin
        if (!expected_records[0].reported) begin
          bench::fail($sformatf("record of slot %0d presented in cycle %0d, expected from cycle %0d (completed in %0d)",
                         head.slot, cycle, expected_first, head.complete_cycle));
          expected_records[0].reported = 1'b1;
        end
      end else if (!expected_records[0].reported) begin
        bench::fail($sformatf("cp_valid low, record of slot %0d expected from cycle %0d (completed in %0d)",
                       head.slot, expected_first, head.complete_cycle));
        expected_records[0].reported = 1'b1;
      end
    end

    // compare the record on the pins
    if (cp_valid && expected_records.size() > 0 && !expected_records[0].reported) begin
      if (!head.status_ready) begin
        bench::fail("bench: record presented before its verdicts were taken");
      end
      if (cp_slot != head.slot || cp_status != head.status || (head.crc_known && cp_crc != head.crc)) begin
        bench::fail($sformatf("record slot %0d crc %08h status %04b, expected slot %0d crc %s status %04b",
                       cp_slot, cp_crc, cp_status, head.slot,
                       head.crc_known ? $sformatf("%08h", head.crc) : "any", head.status));
        expected_records[0].reported = 1'b1;
      end
    end

    // take the record
    if (cp_valid && cp_ready) begin
      taken_crc[cp_slot] = cp_crc;
      taken_status[cp_slot] = cp_status;
      last_transfer = cycle;
      records_transferred++;
      if (expected_records.size() > 0) begin
        head = expected_records.pop_front();
        if (measure_completion && !cp_ready_low_since_release) begin
          worst_completion_latency = bench::maximum(worst_completion_latency, head.first_seen - head.complete_cycle);
        end
        bench::generator_record_taken(head.slot);
      end
    end
  endfunction

  // check rs_ready against the reset and sweep
  function automatic void check_rs_ready();
    if (cycle >= core_reset_from + 3 && cycle < core_reset_until + SWEEP_CYCLES) begin
      if (rs_ready) begin
        bench::fail($sformatf("rs_ready high during reset or sweep (reset from %0d to %0d)", core_reset_from, core_reset_until));
      end
    end else if (cycle == core_reset_until + SWEEP_CYCLES) begin
      if (!rs_ready) begin
        bench::fail($sformatf("rs_ready low in cycle R + %0d", SWEEP_CYCLES));
      end
    end else if (!rs_ready) begin
      rs_ready_low_cycles++;
      if (!cp_ready_low_since_release) begin
        bench::fail("rs_ready low although cp_ready has been high in every cycle");
      end else if (expected_records.size() == 0) begin
        bench::fail("rs_ready low with no record waiting");
      end
    end
  endfunction

  // end every slot use that was open at the reset
  function automatic void note_open_operations();
    int count;
    count = 0;
    foreach (operation_started[operation]) begin
      if (!operation_closed.exists(operation) && !operation_discarded.exists(operation)) begin
        operation_discarded[operation] = 1'b1;
        count++;
      end
    end
    $display("cycle %0d: neighbour rule, %0d slot uses were open at the core reset and %0d unsent generator packets discarded",
             cycle, count, discarded_packets);
    $display("cycle %0d: neighbour rule, no ingress beat of those uses may follow the release", cycle);
    discarded_packets = 0;
  endfunction

  // The crossbar discards the unsent packets of a slot that was open at a
  // core reset, so the stimulus must never present one after the release.
  function automatic void check_neighbour_rule(input int lane, input ingress_beat_t beat);
    operation_started[beat.operation] = 1'b1;
    if (operation_discarded.exists(beat.operation)) begin
      bench::fail($sformatf("neighbour rule: lane %0d presents a beat of operation %0d, a slot use open at the core reset, after the release",
                     lane, beat.operation));
    end else if (core_reset_from > 1 && cycle >= core_reset_until) begin
      beats_after_release++;
    end
  endfunction

  // one core cycle, at the falling edge
  function automatic void core_step();
    ingress_beat_t beat;
    bit have [LANES];
    bit ignored;
    bit transfer;
    reduced_beat_t rs_beat;
    cycle++;

    // drive the reset
    rst_n = !(cycle >= core_reset_from && cycle < core_reset_until);
    if (cycle == core_reset_from) begin
      bench::model_core_reset();
    end
    if (cycle == core_reset_from + 4) begin
      expected_records.delete();
      for (int lane = 0; lane < LANES; lane++) begin
        residue_queue[lane].delete();
      end
    end
    if (cycle == core_reset_until) begin
      cp_ready_low_since_release = 1'b0;
      if (core_reset_from > 1) begin
        note_open_operations();
      end else if (power_up_ring_edges < RING_RESET_CYCLES) begin
        bench::fail($sformatf("bench: core reset released at power-up after %0d ring edges of ring reset, not %0d",
                              power_up_ring_edges, RING_RESET_CYCLES));
      end
    end
    if (cycle == reduced_flush_at) begin
      reduced_queue.delete();
    end

    // drive cp_ready
    cp_ready = next_cp_ready();
    if (!cp_ready && cycle >= core_reset_until) begin
      cp_ready_low_since_release = 1'b1;
    end

    // drive the lanes
    for (int lane = 0; lane < LANES; lane++) begin
      have[lane] = 1'b0;
      while (lane_queue[lane].size() > 0 && lane_queue[lane][0].cycle < cycle) begin
        bench::fail($sformatf("bench: lane %0d beat of cycle %0d missed", lane, lane_queue[lane][0].cycle));
        void'(lane_queue[lane].pop_front());
      end
      if (lane_queue[lane].size() > 0 && lane_queue[lane][0].cycle == cycle) begin
        beat = lane_queue[lane].pop_front();
        have[lane] = 1'b1;
      end else if (cycle >= wrap_start && cycle < wrap_end) begin
        beat = '{cycle, 1'b0, 1'b1, 6'd32, 6'd62, 11'(bench::random32()), bench::random_beat(), 0};
        have[lane] = 1'b1;
      end else if (generator_lanes[lane]) begin
        have[lane] = bench::generate_lane_beat(lane, beat);
        if (!have[lane] && window_start_cycle >= 0 && window_end_cycle < 0) begin
          window_idle_cycles++;
        end
      end
      if (!have[lane]) begin
        beat.start = 1'(bench::random32());
        beat.finish = 1'(bench::random32());
        beat.bytes = 6'(bench::random32());
        beat.context_id = 6'(bench::random32());
        beat.slot = 11'(bench::random32());
        beat.data = bench::random_beat();
      end
      if (have[lane] && beat.operation != 0) begin
        check_neighbour_rule(lane, beat);
      end
      ig_valid[lane] = have[lane];
      ig_start[lane] = beat.start;
      ig_end[lane] = beat.finish;
      ig_bytes[lane] = beat.bytes;
      ig_ctx[lane] = beat.context_id;
      ig_slot[lane] = beat.slot;
      ig_data[lane] = beat.data;

      // follow the lane unless the reset ignores the beat
      ignored = cycle >= core_reset_from && cycle <= core_reset_until + 2;
      if (!ignored) begin
        bench::model_lane(lane, have[lane], beat, cycle);
      end
    end

    // drive the reduced stream
    if (generator_reduced && !(cycle >= core_reset_from && cycle < core_reset_until + 3)) begin
      bench::generate_segment();
    end
    if (reduced_queue.size() > 0 && reduced_queue[0].not_before <= cycle) begin
      rs_beat = reduced_queue[0];
      rs_valid = 1'b1;
    end else begin
      rs_beat.data = bench::random_beat();
      rs_beat.residue = 16'(bench::random32());
      rs_beat.slot = 11'(bench::random32());
      rs_beat.segment = 5'(bench::random32());
      rs_beat.half = 1'(bench::random32());
      rs_beat.last = 1'(bench::random32());
      rs_beat.bytes = 6'(bench::random32());
      rs_valid = 1'b0;
    end
    rs_data = rs_beat.data;
    rs_residue = rs_beat.residue;
    rs_slot = rs_beat.slot;
    rs_seg = rs_beat.segment;
    rs_half = rs_beat.half;
    rs_last = rs_beat.last;
    rs_bytes = rs_beat.bytes;

    // check the outputs of this cycle
    if (cycle >= checks_from) begin
      check_residues();
      check_completion();
    end
    if (cycle >= checks_from) begin
      check_rs_ready();
    end

    // follow a reduced transfer
    transfer = rs_valid && rs_ready && cycle >= checks_from;
    if (transfer) begin
      void'(reduced_queue.pop_front());
      if (!(cycle >= core_reset_from && cycle < core_reset_until + SWEEP_CYCLES)) begin
        if (first_reduced_transfer < 0) begin
          first_reduced_transfer = cycle;
        end
        bench::model_reduced(rs_beat, cycle);
        if (rs_beat.half) begin
          accepted_segments++;
          if (accepted_segments == window_first_segment) window_start_cycle = cycle;
          if (accepted_segments == window_last_segment) window_end_cycle = cycle;
        end
      end
    end

    // apply the table at the edge that ends this cycle
    bench::model_edge(cycle);

    // stop a run that hangs
    if (cycle > cycle_limit && !finished) begin
      bench::fail($sformatf("watchdog: cycle limit %0d reached", cycle_limit));
      bench::finish_run();
    end
  endfunction

  always @(negedge clk) begin
    core_step();
  end

  // ring cycle

  function automatic void ring_step();
    ring_entry_t entry;
    bit ignore;
    ring_cycle++;

    // drive the ring reset
    ring_rst_n = !(ring_cycle >= ring_reset_from && ring_cycle < ring_reset_until);
    if (ring_cycle == ring_reset_from) begin
      ring_forward_expect.delete();
      if (response_pending || response_count > 0) begin
        ring_dropped = 1'b1;
      end
      response_pending = 1'b0;
      response_count = 0;
    end

    // drive the next byte
    while (ring_queue.size() > 0 && ring_queue[0].cycle < ring_cycle) begin
      bench::fail("bench: ring byte scheduled in the past");
      void'(ring_queue.pop_front());
    end
    if (ring_queue.size() > 0 && ring_queue[0].cycle == ring_cycle) begin
      entry = ring_queue.pop_front();
      rg_in_valid = 1'b1;
      rg_in_data = entry.data;
      if (entry.forward) begin
        ring_forward_expect.push_back('{ring_cycle + RING_FORWARD, entry.forward_data});
      end
      if (entry.request_end) begin
        response_pending = 1'b1;
        response_deadline = ring_cycle + RESPONSE_LIMIT;
        request_core_cycle = cycle;
      end
    end else begin
      rg_in_valid = 1'b0;
      rg_in_data = 8'(bench::random32());
    end

    // check the ring output
    ignore = ring_cycle < ring_checks_from || (ring_cycle >= ring_reset_from && ring_cycle <= ring_reset_until + 1);
    while (ring_forward_expect.size() > 0 && ring_forward_expect[0].cycle < ring_cycle) begin
      bench::fail("ring: forwarded byte missing");
      void'(ring_forward_expect.pop_front());
    end
    if (rg_out_valid && !ignore) begin
      if (ring_forward_expect.size() > 0 && ring_forward_expect[0].cycle == ring_cycle) begin
        if (rg_out_data != ring_forward_expect[0].data) begin
          bench::fail($sformatf("ring: forwarded byte %02h, expected %02h", rg_out_data, ring_forward_expect[0].data));
        end
        void'(ring_forward_expect.pop_front());
      end else if (response_count > 0 || response_pending) begin
        if (response_count == 0) begin
          response_core_cycle = cycle;
          if (ring_cycle > response_deadline) begin
            bench::fail($sformatf("ring: response started %0d cycles after the request", ring_cycle - response_deadline + RESPONSE_LIMIT));
          end
        end
        response_bytes[response_count] = rg_out_data;
        response_count++;
        if (response_count == 7) begin
          response_count = 0;
          response_pending = 1'b0;
          response_done = 1'b1;
        end
      end else begin
        bench::fail($sformatf("ring: unexpected byte %02h on rg_out", rg_out_data));
      end
    end else if (!ignore) begin
      if (ring_forward_expect.size() > 0 && ring_forward_expect[0].cycle == ring_cycle) begin
        bench::fail($sformatf("ring: forwarded byte %02h missing", ring_forward_expect[0].data));
        void'(ring_forward_expect.pop_front());
      end
      if (response_count > 0) begin
        bench::fail($sformatf("ring: response broken after %0d bytes", response_count));
        response_count = 0;
        response_pending = 1'b0;
        response_failed = 1'b1;
      end else if (response_pending && ring_cycle == response_deadline + 1) begin
        bench::fail($sformatf("ring: no response within %0d cycles of the request", RESPONSE_LIMIT));
      end
    end
  endfunction

  always @(negedge ring_clk) begin
    ring_step();
  end

  // count the ring edges in reset before the power-up release
  always @(posedge ring_clk) begin
    if (core_reset_from == 1 && cycle < core_reset_until) begin
      power_up_ring_edges = ring_rst_n ? 0 : power_up_ring_edges + 1;
    end
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 1.0;
    end
    random_state = random_state ^ (64'(seed) * 64'hD1B54A32D192ED03);
    void'(bench::random32());
    for (int a = 0; a < 256; a++) begin
      model_counter[a] = 0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lane_active_target[lane] = 3;
      lane_cursor[lane] = 0;
      model_chunk_context[lane] = 0;
      lane_chunk_owner[lane] = null;
      for (int c = 0; c < 64; c++) begin
        context_open[lane][c] = 1'b0;
        context_busy[lane][c] = 1'b0;
        context_chunks[lane][c] = 0;
        context_length[lane][c] = 0;
        context_crc[lane][c] = CRC_SEED;
        context_slot[lane][c] = '0;
      end
    end
    for (int s = 0; s < SLOT_LIMIT; s++) begin
      slot_operation[s] = s + 1;
      slot_reserved[s] = 1'b0;
      verdict_seen[s] = 1'b0;
      verdict_bad[s] = 1'b0;
      bench::clear_slot(s);
    end
    current_output = null;
    $display("run %s, seed %0d, clk period %0.3f ns, ring_clk period %0.3f ns", test_name, seed, clk_period_ns, ring_period_ns);
    bench::start_up();
    case (test_name)
      "workload": bench::test_workload();
      "known": bench::test_known();
      "ingress": bench::test_ingress();
      "ingress_verdicts": bench::test_ingress_verdicts();
      "reduced": bench::test_reduced();
      "completion": bench::test_completion();
      "edges": bench::test_edges();
      "core_reset": bench::test_core_reset();
      "ring_reset": bench::test_ring_reset();
      "registers": bench::test_registers();
      "mixed": bench::test_mixed();
      default: bench::fail($sformatf("unknown test %s", test_name));
    endcase
    bench::wait_quiet(20000);
    bench::check_counters();
    bench::finish_run();
  end

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 1.0;
    end
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(ring_offset_ns);
    forever begin
      #(ring_period_ns / 2.0);
      ring_clk = ~ring_clk;
    end
  end

endmodule
