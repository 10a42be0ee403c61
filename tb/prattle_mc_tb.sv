`timescale 1ns/1ps

module prattle_mc_tb;

  import pmc_pkg::*;

  typedef struct packed {
    logic [12:0] x;
    logic [12:0] y;
    logic [3:0]  width_m1;
    logic [3:0]  height_m1;
    logic        bi;
    logic [7:0]  ref_slot;
    logic [63:0] mv;
    logic [5:0]  log2_denom;
    logic [53:0] weight;
    logic [71:0] offset;
  } command_t;

  typedef struct packed {
    logic [OUTPUT_BITS-1:0] data;
    logic                   last;
    logic                   first;
    logic [15:0]            block;
    logic [7:0]             tile;
    logic [1:0]             component;
    logic [2:0]             row;
  } expected_row_t;

  typedef struct packed {
    logic [39:0] address;
    logic [3:0]  slot;
    logic [1:0]  component;
    logic [12:0] row;
    logic [12:0] column;
    logic [15:0] generation;
    logic [1:0]  response0;
    logic [1:0]  response1;
    logic        old;
    logic [63:0] ready_edge;
  } burst_t;

  typedef int key_queue_t[$];

  // register map
  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] PICTURE_SIZE = 12'h008;
  localparam logic [11:0] ROW_PITCH = 12'h00c;
  localparam logic [11:0] PLANE_PITCH = 12'h010;
  localparam logic [11:0] MISS_STALL_CYCLES = 12'h014;
  localparam logic [11:0] REF_BASE = 12'h040;

  localparam logic [31:0] STATUS_ENABLE = 32'h01;
  localparam logic [31:0] STATUS_FLUSH_PENDING = 32'h02;
  localparam logic [31:0] STATUS_IDLE = 32'h04;
  localparam logic [31:0] STATUS_FILL_ERROR = 32'h08;
  localparam logic [31:0] STATUS_DRAINING = 32'h10;

  // hevc and amp shapes, and a few other multiples of 4
  localparam int SHAPES = 27;
  localparam int SHAPE_WIDTH [SHAPES] = '{8, 4, 8, 16, 8, 16, 16, 16, 4, 12, 32, 32, 16, 32, 32, 8, 24,
                                          64, 64, 32, 64, 64, 16, 48, 4, 12, 60};
  localparam int SHAPE_HEIGHT [SHAPES] = '{4, 8, 8, 8, 16, 16, 4, 12, 16, 16, 32, 16, 32, 8, 24, 32, 32,
                                           64, 32, 64, 16, 48, 64, 64, 4, 20, 36};

  // run options
  string test_name = "workload";
  int seed = 1;
  real period_ns = 0.943;
  bit failed = 1'b0;

  // clocks and resets
  logic core_clk = 1'b0;
  logic pclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic presetn = 1'b0;
  logic m_axi_aresetn = 1'b0;
  longint core_edge = 0;

  // command port
  logic cmd_valid = 1'b0;
  logic cmd_ready;
  command_t command_bus = '0;

  // prediction port
  logic pred_valid;
  logic pred_ready = 1'b0;
  logic [OUTPUT_BITS-1:0] pred_data;
  logic pred_last;

  // read master
  logic m_axi_arvalid;
  logic m_axi_arready = 1'b0;
  logic [ADDRESS_BITS-1:0] m_axi_araddr;
  logic m_axi_rvalid = 1'b0;
  logic m_axi_rready;
  logic [AXI_DATA_BITS-1:0] m_axi_rdata = '0;
  logic [1:0] m_axi_rresp = 2'b00;
  logic m_axi_rlast = 1'b0;

  // apb
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  // scan
  logic [15:0] scan_out;

  prattle_mc dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .m_axi_aresetn  (m_axi_aresetn),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_x          (command_bus.x),
    .cmd_y          (command_bus.y),
    .cmd_width_m1   (command_bus.width_m1),
    .cmd_height_m1  (command_bus.height_m1),
    .cmd_bi         (command_bus.bi),
    .cmd_ref_slot   (command_bus.ref_slot),
    .cmd_mv         (command_bus.mv),
    .cmd_log2_denom (command_bus.log2_denom),
    .cmd_weight     (command_bus.weight),
    .cmd_offset     (command_bus.offset),
    .pred_valid     (pred_valid),
    .pred_ready     (pred_ready),
    .pred_data      (pred_data),
    .pred_last      (pred_last),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out)
  );

  // configuration as the slice holds it
  int picture_width = 1;
  int picture_height = 1;
  int row_pitch = 0;
  int plane_pitch = 0;
  logic [27:0] reference_base [16];
  int picture_generation [16];
  bit enable_state = 1'b0;

  // the same, as it was before the last core reset
  int saved_width = 1;
  int saved_height = 1;
  int saved_row_pitch = 0;
  int saved_plane_pitch = 0;
  logic [27:0] saved_base [16];

  // command source
  command_t command_queue[$];
  bit command_presenting = 1'b0;
  int command_gap_percent = 0;
  bit junk_inputs = 1'b0;
  int next_block = 0;
  int blocks_accepted = 0;
  int blocks_finished = 0;
  command_t block_command [int];
  longint accept_edge [int];
  longint first_valid_edge [int];
  longint last_row_edge [int];
  longint last_row_time [int];
  int active_lines [int];

  // prediction sink and scoreboard
  expected_row_t expected_rows[$];
  int pred_ready_percent = 100;
  bit pred_hold = 1'b0;
  bit pred_alternate = 1'b0;
  int rows_received = 0;

  // memory fabric
  burst_t bursts[$];
  int beat_index = 0;
  bit beat_presenting = 1'b0;
  logic [AXI_DATA_BITS-1:0] beat_word = '0;
  burst_t offer = '0;
  longint taken_sample = -10;
  int latency_min = 2;
  int latency_max = 6;
  int arready_percent = 100;
  int rvalid_gap_percent = 0;
  int error_percent = 0;
  int error_line_key = -1;
  bit error_line_armed = 1'b0;
  int error_bursts = 0;
  int line_requests [int];
  int requests_total = 0;

  // port rules carried between samples
  bit pred_waiting = 1'b0;
  logic [OUTPUT_BITS-1:0] pred_data_held = '0;
  logic pred_last_held = 1'b0;
  bit address_waiting = 1'b0;
  logic [ADDRESS_BITS-1:0] address_held = '0;
  longint reset_mark = 0;
  longint release_mark = -100;
  longint fabric_reset_mark = 0;
  longint fabric_release_mark = -100;
  int reset_slack = 0;
  bit core_reset_seen = 1'b1;
  bit fabric_reset_seen = 1'b1;
  bit rready_at_reset = 1'b0;

  // samples since the slice last had work, for the bank models
  int idle_samples = 0;

  // expectations set by the register side
  bit ready_forbidden = 1'b1;
  bit ready_expected = 1'b0;
  bit flush_watch = 1'b0;
  bit outcome_open = 1'b0;

  // generators
  int unsigned port_state = 32'h9e3779b9;

  // command stimulus
  class block_source;
    int unsigned state;
    int width;
    int height;
    int large_left;

    function new(int unsigned first_state);
      state = first_state;
      width = 1;
      height = 1;
      large_left = 0;
    endfunction

    function int pick(int low, int high);
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return low + int'(state % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return pick(0, 99) < percent;
    endfunction

    function command_t new_command(int x, int y, int block_width, int block_height, bit bi);
      command_t command;
      command = '0;
      command.x = 13'(x);
      command.y = 13'(y);
      command.width_m1 = 4'(block_width / 4 - 1);
      command.height_m1 = 4'(block_height / 4 - 1);
      command.bi = bi;
      for (int index = 0; index < 6; index++) begin
        command.weight[9 * index +: 9] = 9'd1;
      end
      return command;
    endfunction

    function command_t with_list(command_t command, int list, int slot, int mv_x, int mv_y);
      command.ref_slot[4 * list +: 4] = 4'(slot);
      command.mv[32 * list +: 16] = 16'(mv_x);
      command.mv[32 * list + 16 +: 16] = 16'(mv_y);
      return command;
    endfunction

    // weights and offsets, some at the ends of their ranges
    function command_t random_weights(command_t command, int extreme_percent);
      int denominator [2];
      int base;
      int weight;
      int offset;
      int choice;
      denominator[0] = pick(0, 7);
      denominator[1] = pick(0, 7);
      command.log2_denom = {3'(denominator[1]), 3'(denominator[0])};
      for (int index = 0; index < 6; index++) begin
        base = 1 << denominator[index % 3 == 0 ? 0 : 1];
        choice = pick(0, 99);
        if (choice < 25) begin
          weight = base;
          offset = 0;
        end else if (choice < 25 + extreme_percent) begin
          case (pick(0, 3))
            0: weight = base - 128;
            1: weight = base + 127;
            2: weight = -256;
            default: weight = 255;
          endcase
          offset = chance(50) ? -2048 : 2047;
        end else begin
          weight = pick(base - 128, base + 127);
          offset = chance(50) ? pick(-2048, 2047) : pick(-64, 64);
        end
        command.weight[9 * index +: 9] = 9'(weight);
        command.offset[12 * index +: 12] = 12'(offset);
      end
      return command;
    endfunction

    // The windows stay in line column 2 and line rows 8 to 11 of slot 0 (list 0) and slot 1 (list 1),
    // so a stream of these blocks needs eight lines.
    function command_t cached_block(bit bi, bit same_vectors);
      command_t command;
      int x;
      int y;
      int mv_x;
      int mv_y;
      x = 8 * pick(0, width / 8 - 1);
      y = 8 * pick(0, height / 8 - 1);
      command = new_command(x, y, 8, 8, bi);
      mv_x = (67 + pick(0, 17) - x) * 4 + pick(0, 3);
      mv_y = (35 + pick(0, 1) - y) * 4 + pick(0, 3);
      command = with_list(command, 0, 0, mv_x, mv_y);
      if (bi) begin
        if (!same_vectors) begin
          mv_x = (67 + pick(0, 17) - x) * 4 + pick(0, 3);
          mv_y = (35 + pick(0, 1) - y) * 4 + pick(0, 3);
        end
        command = with_list(command, 1, 1, mv_x, mv_y);
      end
      return random_weights(command, 0);
    endfunction

    // two windows of 10 lines each, in two slots
    function command_t split_block(int block_width, int block_height);
      command_t command;
      int x;
      int y;
      int target_x;
      int target_y;
      int first_slot;
      x = 8 * pick(0, (width - block_width) / 8);
      y = 8 * pick(0, (height - block_height) / 8);
      command = new_command(x, y, block_width, block_height, 1'b1);
      first_slot = pick(0, 13);
      for (int list = 0; list < 2; list++) begin
        target_x = 32 * pick(0, width / 32 - 2) + pick(21, 34);
        target_y = 4 * pick(0, height / 4 - 5) + pick(5, 6);
        command = with_list(command, list, first_slot + list, (target_x - x) * 4 + pick(1, 3),
                            (target_y - y) * 4 + pick(1, 3));
      end
      return random_weights(command, 10);
    endfunction

    function int random_vector(int position, int size, int picture_size);
      int choice;
      choice = pick(0, 99);
      if (choice < 55) begin
        return pick(-384, 384);
      end
      if (choice < 70) begin
        return chance(50) ? pick(-32768, -30000) : pick(30000, 32767);
      end
      if (choice < 88) begin
        if (chance(50)) begin
          return (pick(-size - 40, 2) - position) * 4 + pick(0, 3);
        end
        return (pick(picture_size - 6, picture_size + 40) - position) * 4 + pick(0, 3);
      end
      return pick(-4096, 4095);
    endfunction

    // large_left caps the blocks of 2048 samples or more
    function command_t random_block();
      command_t command;
      int shape;
      int block_width;
      int block_height;
      forever begin
        shape = pick(0, SHAPES - 1);
        block_width = SHAPE_WIDTH[shape];
        block_height = SHAPE_HEIGHT[shape];
        if (block_width * block_height < 2048) begin
          break;
        end
        if (large_left > 0 && chance(35)) begin
          large_left--;
          break;
        end
      end
      command = new_command(4 * pick(0, (width - block_width) / 4), 4 * pick(0, (height - block_height) / 4),
                            block_width, block_height, chance(50));
      for (int list = 0; list < (command.bi ? 2 : 1); list++) begin
        command = with_list(command, list, pick(0, 15),
                            random_vector(int'(command.x), block_width, width),
                            random_vector(int'(command.y), block_height, height));
      end
      return random_weights(command, 20);
    endfunction
  endclass

  block_source blocks = new(32'h2545f491);

  `include "prattle_mc_reference.svh"

  function automatic void fail(string message);
    if (!failed) begin
      $display("BENCH FAIL %s: %s", test_name, message);
    end
    failed = 1'b1;
    $finish;
  endfunction

  function automatic int unsigned next_port();
    port_state = port_state ^ (port_state << 13);
    port_state = port_state ^ (port_state >> 17);
    port_state = port_state ^ (port_state << 5);
    return port_state;
  endfunction

  function automatic bit port_chance(int percent);
    return int'(next_port() % 100) < percent;
  endfunction

  function automatic logic [AXI_DATA_BITS-1:0] port_noise();
    logic [AXI_DATA_BITS-1:0] noise;
    for (int part = 0; part < AXI_DATA_BITS / 32; part++) begin
      noise[32 * part +: 32] = next_port();
    end
    return noise;
  endfunction

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_clk = !core_clk;
    end
  end

  // pclk, asynchronous phase
  initial begin
    #3.3;
    forever begin
      pclk = 1'b1;
      #5.0;
      pclk = 1'b0;
      #5.0;
    end
  end

  always @(posedge core_clk) begin
    core_edge++;
  end

  // Core inputs change on the falling edge and outputs are sampled a quarter period later, which is
  // what the next rising edge sees, whatever the order of gated clocks in the simulator.
  initial begin
    forever begin
      @(negedge core_clk);
      drive_core();
      #(period_ns / 4.0);
      sample_core();
    end
  end

  // the fabric answers every burst offered before the reset ends, so they are marked and their beats ignored
  function automatic void enter_core_reset();
    reset_mark = core_edge;
    for (int index = 0; index < bursts.size(); index++) begin
      bursts[index].old = 1'b1;
    end
    if (address_waiting) begin
      offer.old = 1'b1;
    end
    saved_width = picture_width;
    saved_height = picture_height;
    saved_row_pitch = row_pitch;
    saved_plane_pitch = plane_pitch;
    saved_base = reference_base;

    // the command source and reconstruction drop their work with the slice
    command_queue.delete();
    command_presenting = 1'b0;
    expected_rows.delete();
    active_lines.delete();
    block_command.delete();
    pred_waiting = 1'b0;
    address_waiting = 1'b0;

    // registers return to their reset values
    picture_width = 1;
    picture_height = 1;
    row_pitch = 0;
    plane_pitch = 0;
    for (int slot = 0; slot < 16; slot++) begin
      reference_base[slot] = '0;
    end
    enable_state = 1'b0;
    ready_forbidden = !outcome_open;
    ready_expected = 1'b0;
    flush_watch = 1'b0;
  endfunction

  function automatic int old_outstanding();
    int count;
    count = (address_waiting && offer.old) ? 1 : 0;
    foreach (bursts[index]) begin
      if (bursts[index].old) begin
        count++;
      end
    end
    return count;
  endfunction

  // The samplers read these flags rather than the ports, so that a reset driven in the same step as a
  // sample is seen together with its mark.
  initial begin
    forever begin
      @(negedge core_rst_n);
      rready_at_reset = m_axi_rready;
      enter_core_reset();
      core_reset_seen = 1'b1;
    end
  end

  initial begin
    forever begin
      @(posedge core_rst_n);
      release_mark = core_edge;
      core_reset_seen = 1'b0;
    end
  end

  initial begin
    forever begin
      @(negedge m_axi_aresetn);
      fabric_reset_mark = core_edge;
      fabric_reset_seen = 1'b1;
    end
  end

  initial begin
    forever begin
      @(posedge m_axi_aresetn);
      fabric_release_mark = core_edge;
      fabric_reset_seen = 1'b0;
    end
  end

  function automatic logic [AXI_DATA_BITS-1:0] beat_data(burst_t burst, int beat);
    logic [AXI_DATA_BITS-1:0] word;
    int sample;
    word = '0;
    for (int index = 0; index < 16; index++) begin
      sample = memory_sample(int'(burst.generation), int'(burst.slot), int'(burst.component),
                             int'(burst.column) + 16 * beat + index, int'(burst.row));
      word[16 * index +: 16] = {4'b0000, 12'(sample)};
    end
    return word;
  endfunction

  task automatic drive_core();
    logic [AXI_DATA_BITS-1:0] noise;
    if (!core_rst_n) begin
      cmd_valid = 1'b0;
      pred_ready = 1'b0;
    end else begin
      if (!command_presenting && command_queue.size() != 0 && !port_chance(command_gap_percent)) begin
        command_presenting = 1'b1;
      end
      cmd_valid = command_presenting;
      if (command_presenting) begin
        command_bus = command_queue[0];
      end else if (junk_inputs) begin
        noise = port_noise();
        command_bus = noise[$bits(command_t)-1:0];
      end
      if (pred_hold) begin
        pred_ready = 1'b0;
      end else if (pred_alternate) begin
        pred_ready = !pred_ready;
      end else begin
        pred_ready = port_chance(pred_ready_percent);
      end
    end

    // the fabric has its own reset and ignores the slice's
    m_axi_arready = m_axi_aresetn && port_chance(arready_percent);
    if (m_axi_aresetn && !beat_presenting && bursts.size() != 0 && bursts[0].ready_edge <= 64'(core_edge)
        && !port_chance(rvalid_gap_percent)) begin
      beat_presenting = 1'b1;
      beat_word = beat_data(bursts[0], beat_index);
    end
    m_axi_rvalid = beat_presenting;
    if (beat_presenting) begin
      m_axi_rdata = beat_word;
      m_axi_rresp = (beat_index == 0) ? bursts[0].response0 : bursts[0].response1;
      m_axi_rlast = beat_index == 1;
    end else begin
      m_axi_rdata = junk_inputs ? port_noise() : '0;
      m_axi_rresp = 2'b00;
      m_axi_rlast = 1'b0;
    end
  endtask

  function automatic bit decode_address(longint address, bit before_reset, output int slot, output int component,
                                        output int row, output int column);
    longint plane_bytes;
    longint row_bytes;
    longint base;
    longint offset;
    int width;
    int height;

    plane_bytes = longint'(before_reset ? saved_plane_pitch : plane_pitch) << 12;
    row_bytes = longint'(before_reset ? saved_row_pitch : row_pitch) * 64;
    width = before_reset ? saved_width : picture_width;
    height = before_reset ? saved_height : picture_height;
    slot = 0;
    component = 0;
    row = 0;
    column = 0;
    if (plane_bytes == 0 || row_bytes == 0) begin
      return 1'b0;
    end
    for (int index = 0; index < 16; index++) begin
      base = longint'(before_reset ? saved_base[index] : reference_base[index]) << 12;
      if (address >= base && address < base + 3 * plane_bytes) begin
        offset = address - base;
        slot = index;
        component = int'(offset / plane_bytes);
        offset = offset % plane_bytes;
        row = int'(offset / row_bytes);
        column = int'((offset % row_bytes) / 2);
        return row < height && column < width;
      end
    end
    return 1'b0;
  endfunction

  // An address offered after the core reset port falls, and before the reset acts, comes from the old
  // configuration. Any later one during the reset, or while old bursts are outstanding, is an error.
  function automatic void take_offer();
    int slot;
    int component;
    int row;
    int column;
    int key;
    bit before_reset;

    offer = '0;
    before_reset = core_reset_seen;
    if (before_reset && core_edge - reset_mark >= 3 + reset_slack) begin
      fail($sformatf("read address %h offered %0d edges into a core reset", m_axi_araddr, core_edge - reset_mark));
      return;
    end
    if (!before_reset && old_outstanding() != 0) begin
      fail($sformatf("read address %h offered while %0d bursts from before the core reset are outstanding",
                     m_axi_araddr, old_outstanding()));
      return;
    end
    if (core_edge - fabric_release_mark < 3) begin
      fail($sformatf("read address %h offered %0d edges after m_axi_aresetn rose", m_axi_araddr,
                     core_edge - fabric_release_mark));
      return;
    end
    if (m_axi_araddr[5:0] != 6'd0) begin
      fail($sformatf("read address %h is not 64-byte aligned", m_axi_araddr));
      return;
    end
    if (!decode_address(longint'(m_axi_araddr), before_reset, slot, component, row, column)) begin
      fail($sformatf("read address %h lies outside every configured picture", m_axi_araddr));
      return;
    end
    key = line_key(slot, column >> 5, row >> 2);
    if (!before_reset && !active_lines.exists(key)) begin
      fail($sformatf("read address %h (slot %0d component %0d row %0d column %0d) is in no window of an unfinished block",
                     m_axi_araddr, slot, component, row, column));
      return;
    end
    if (!before_reset) begin
      line_requests[key] = line_requests.exists(key) ? line_requests[key] + 1 : 1;
      requests_total++;
    end

    offer.address = m_axi_araddr;
    offer.slot = 4'(slot);
    offer.component = 2'(component);
    offer.row = 13'(row);
    offer.column = 13'(column);
    offer.generation = 16'(picture_generation[slot]);
    offer.old = before_reset;
    if (!before_reset && error_line_armed && key == error_line_key) begin
      offer.response1 = 2'b10;
      error_line_armed = 1'b0;
    end
  endfunction

  function automatic void take_address();
    int code;
    int latency;
    burst_t burst;

    burst = offer;
    taken_sample = core_edge;
    if (!burst.old && burst.response1 == 2'b00 && port_chance(error_percent)) begin
      code = port_chance(50) ? 2 : 3;
      case (next_port() % 3)
        0: burst.response0 = 2'(code);
        1: burst.response1 = 2'(code);
        default: begin
          burst.response0 = 2'(code);
          burst.response1 = 2'(code);
        end
      endcase
    end
    if (burst.response0 != 2'b00 || burst.response1 != 2'b00) begin
      error_bursts++;
    end
    latency = latency_min + int'(next_port() % 32'(latency_max - latency_min + 1));
    burst.ready_edge = 64'(core_edge + 1) + 64'(latency);
    bursts.push_back(burst);
  endfunction

  function automatic void take_beat();
    beat_presenting = 1'b0;
    if (beat_index == 0) begin
      beat_index = 1;
    end else begin
      void'(bursts.pop_front());
      beat_index = 0;
    end
  endfunction

  function automatic void accept_command();
    command_t command;
    key_queue_t lines;
    int block;

    command = command_queue.pop_front();
    command_presenting = 1'b0;
    block = next_block;
    next_block++;
    blocks_accepted++;

    // a command taken after a flush request means the flush was applied
    if (flush_watch) begin
      if (expected_rows.size() != 0 || bursts.size() != 0) begin
        fail($sformatf("command accepted with a flush pending: %0d rows and %0d bursts still outstanding",
                       expected_rows.size(), bursts.size()));
      end
      flush_watch = 1'b0;
    end

    block_command[block] = command;
    accept_edge[block] = core_edge + 1;
    expect_block(command, block, picture_generation, picture_width, picture_height);
    lines = block_lines(command, 1'b0, picture_width, picture_height);
    foreach (lines[index]) begin
      active_lines[lines[index]] = active_lines.exists(lines[index]) ? active_lines[lines[index]] + 1 : 1;
    end
  endfunction

  function automatic void finish_block(int block);
    key_queue_t lines;
    last_row_edge[block] = core_edge + 1;
    last_row_time[block] = longint'($time);
    blocks_finished++;
    if (block_command.exists(block)) begin
      lines = block_lines(block_command[block], 1'b0, picture_width, picture_height);
      foreach (lines[index]) begin
        if (active_lines.exists(lines[index])) begin
          active_lines[lines[index]]--;
          if (active_lines[lines[index]] <= 0) begin
            active_lines.delete(lines[index]);
          end
        end
      end
      block_command.delete(block);
    end
  endfunction

  function automatic void take_row();
    expected_row_t expected;
    string lanes;

    if (expected_rows.size() == 0) begin
      fail($sformatf("row with no block outstanding: pred_data %h pred_last %b", pred_data, pred_last));
      return;
    end
    expected = expected_rows.pop_front();
    if (pred_data != expected.data || pred_last != expected.last) begin
      lanes = "";
      for (int lane = 0; lane < COLUMNS; lane++) begin
        lanes = {lanes, $sformatf(" %0d:%0d/%0d", lane, pred_data[SAMPLE_BITS * lane +: SAMPLE_BITS],
                                  expected.data[SAMPLE_BITS * lane +: SAMPLE_BITS])};
      end
      fail($sformatf("row %0d of block %0d (tile %0d component %0d row %0d): pred_last %b expected %b, lanes got/expected%s",
                     rows_received, expected.block, expected.tile, expected.component, expected.row,
                     pred_last, expected.last, lanes));
      return;
    end
    rows_received++;
    if (expected.last) begin
      finish_block(int'(expected.block));
    end
  endfunction

  task automatic sample_core();
    // No command is unfinished and no burst is outstanding. The last beat is written two edges after it is
    // taken, so the window opens four samples later.
    if (core_reset_seen || core_edge - release_mark < 4 || command_queue.size() != 0 || command_presenting
        || expected_rows.size() != 0 || bursts.size() != 0 || address_waiting || m_axi_arvalid) begin
      idle_samples = 0;
    end else if (idle_samples < 4) begin
      idle_samples++;
    end
    fakeram_watch::banks_idle = idle_samples == 4;

    // read master, checked whatever the core reset does
    if (fabric_reset_seen) begin
      bursts.delete();
      beat_index = 0;
      beat_presenting = 1'b0;
      address_waiting = 1'b0;
      if (core_edge - fabric_reset_mark >= 3 + reset_slack && m_axi_arvalid) begin
        fail("m_axi_arvalid high while m_axi_aresetn is low");
      end
    end else begin
      if (address_waiting && (!m_axi_arvalid || m_axi_araddr != address_held)) begin
        fail($sformatf("m_axi_arvalid or m_axi_araddr changed before m_axi_arready (held %h, now %b %h)",
                       address_held, m_axi_arvalid, m_axi_araddr));
      end
      if (m_axi_arvalid && !address_waiting) begin
        if (core_edge == taken_sample + 1) begin
          fail("m_axi_arvalid still high in the cycle after its address was taken");
        end
        take_offer();
      end
      if (m_axi_arvalid && m_axi_arready) begin
        take_address();
      end
      address_waiting = m_axi_arvalid && !m_axi_arready;
      address_held = m_axi_araddr;
      if (beat_presenting && m_axi_rready) begin
        take_beat();
      end
    end

    if (core_reset_seen) begin
      if (core_edge - reset_mark >= 3 + reset_slack && (cmd_ready || pred_valid || m_axi_rready)) begin
        fail($sformatf("in core reset: cmd_ready %b pred_valid %b m_axi_rready %b", cmd_ready, pred_valid, m_axi_rready));
      end

      // The reset acts from the third edge after the port falls, so the read data channel stays open
      // until then.
      if (reset_slack == 0 && rready_at_reset && core_edge - reset_mark < 3 && !m_axi_rready) begin
        fail($sformatf("m_axi_rready low at edge %0d after core_rst_n fell, before the reset acts", core_edge - reset_mark));
      end
      return;
    end

    if (core_edge - release_mark < 3 && reset_slack == 0 && m_axi_rready) begin
      fail($sformatf("m_axi_rready high %0d edges after core_rst_n rose", core_edge - release_mark));
    end
    if (core_edge - release_mark >= 3 + reset_slack && !m_axi_rready) begin
      fail($sformatf("m_axi_rready low %0d edges after core_rst_n rose", core_edge - release_mark));
    end

    // command port
    if (ready_forbidden && cmd_ready) begin
      fail("cmd_ready high while ENABLE is clear");
    end
    if (ready_expected && !cmd_ready) begin
      fail("cmd_ready low on an enabled, idle slice");
    end
    if (cmd_valid && cmd_ready) begin
      accept_command();
    end

    // prediction port
    if (pred_waiting && (!pred_valid || pred_data != pred_data_held || pred_last != pred_last_held)) begin
      fail("pred_valid, pred_data or pred_last changed before pred_ready");
    end
    if (pred_valid && expected_rows.size() != 0 && expected_rows[0].first
        && !first_valid_edge.exists(int'(expected_rows[0].block))) begin
      first_valid_edge[int'(expected_rows[0].block)] = core_edge;
    end
    if (pred_valid && pred_ready) begin
      take_row();
    end
    pred_waiting = pred_valid && !pred_ready;
    pred_data_held = pred_data;
    pred_last_held = pred_last;
  endtask

  // One process drives the apb bus and the run posts accesses to it. A task called in place would be
  // copied into every call site by Verilator and slow the build.
  bit apb_request = 1'b0;
  bit apb_request_write = 1'b0;
  bit apb_request_now = 1'b0;
  logic [11:0] apb_request_address = '0;
  logic [31:0] apb_request_data = '0;
  logic [31:0] apb_response_data = '0;
  bit apb_response_error = 1'b0;
  bit apb_response_aborted = 1'b0;
  int apb_response_waits = 0;

  initial begin
    forever begin
      wait (apb_request);
      apb_transfer();
      apb_request = 1'b0;
    end
  end

  task automatic apb_transfer();
    bit enabling;

    apb_response_data = '0;
    apb_response_error = 1'b0;
    apb_response_aborted = 1'b0;
    apb_response_waits = 0;
    if (!apb_request_now) begin
      @(negedge pclk);
    end
    enabling = apb_request_write && apb_request_address[11:2] == CONTROL[11:2] && apb_request_data[0] && core_rst_n;
    if (enabling) begin
      ready_forbidden = 1'b0;
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = apb_request_write;
    apb_paddr = apb_request_address;
    apb_pwdata = apb_request_data;
    @(negedge pclk);
    apb_penable = 1'b1;
    forever begin
      #1.0;
      if (!presetn) begin
        apb_response_aborted = 1'b1;
        break;
      end
      if (apb_pready) begin
        apb_response_data = apb_prdata;
        apb_response_error = apb_pslverr;
        break;
      end
      @(negedge pclk);
      apb_response_waits++;
      if (apb_response_waits > 200) begin
        fail($sformatf("apb %s of %h: no apb_pready after 200 cycles", apb_request_write ? "write" : "read",
                       apb_request_address));
        break;
      end
    end
    if (!apb_response_aborted) begin
      @(negedge pclk);
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (enabling && (apb_response_error || apb_response_aborted)) begin
      ready_forbidden = 1'b1;
    end
    if (apb_request_write && !apb_response_error && !apb_response_aborted) begin
      note_write(apb_request_address, apb_request_data);
    end
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output bit error, output bit aborted,
                            output int waits, input bit start_now = 1'b0);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = write_data;
    apb_request_now = start_now;
    apb_request = 1'b1;
    wait (!apb_request);
    read_data = apb_response_data;
    error = apb_response_error;
    aborted = apb_response_aborted;
    waits = apb_response_waits;
  endtask

  function automatic bit layout_register(logic [11:0] address);
    return address == PICTURE_SIZE || address == ROW_PITCH || address == PLANE_PITCH
           || (address >= REF_BASE && address < REF_BASE + 12'h040);
  endfunction

  function automatic void note_write(logic [11:0] address, logic [31:0] data);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    if (word == CONTROL) begin
      enable_state = data[0];
      if (!data[0]) begin
        ready_forbidden = 1'b1;
      end
      if (data[1]) begin
        flush_watch = 1'b1;
      end
    end else if (layout_register(word)) begin
      if (enable_state) begin
        fail($sformatf("write of %h to %h accepted while ENABLE is set", data, word));
      end
      if (word == PICTURE_SIZE) begin
        picture_width = int'(data[12:0]) + 1;
        picture_height = int'(data[28:16]) + 1;
        blocks.width = picture_width;
        blocks.height = picture_height;
      end else if (word == ROW_PITCH) begin
        row_pitch = int'(data[9:0]);
      end else if (word == PLANE_PITCH) begin
        plane_pitch = int'(data[27:0]);
      end else begin
        reference_base[4'((word - REF_BASE) >> 2)] = data[27:0];
      end
    end
  endfunction

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    bit aborted;
    int waits;
    apb_access(1'b1, address, data, read_data, error, aborted, waits);
    if (error) begin
      fail($sformatf("write of %h to %h ended with apb_pslverr", data, address));
    end
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    bit error;
    bit aborted;
    int waits;
    apb_access(1'b0, address, '0, data, error, aborted, waits);
    if (error) begin
      fail($sformatf("read of %h ended with apb_pslverr", address));
    end
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    read_register(address, data);
    if (data != expected) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
    end
  endtask

  // a write that must end with apb_pslverr and leave the register as it was
  task automatic expect_rejected(logic [11:0] address, logic [31:0] data, string what);
    logic [31:0] original;
    logic [31:0] readback;
    logic [31:0] read_data;
    bit error;
    bit aborted;
    int waits;
    read_register(address, original);
    apb_access(1'b1, address, data, read_data, error, aborted, waits);
    if (!error) begin
      fail($sformatf("%s: write of %h to %h ended without apb_pslverr", what, data, address));
    end
    read_register(address, readback);
    if (readback != original) begin
      fail($sformatf("%s: rejected write changed %h from %h to %h", what, address, original, readback));
    end
  endtask

  task automatic poll_status(logic [31:0] mask, logic [31:0] value, int limit, string what,
                             output logic [31:0] status);
    int count;
    count = 0;
    forever begin
      read_register(STATUS, status);
      if ((status & mask) == value) begin
        break;
      end
      count++;
      if (count > limit) begin
        fail($sformatf("%s: STATUS still %h after %0d reads", what, status, count));
        break;
      end
      repeat (20) @(posedge core_clk);
    end
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_drained(string what, int limit = 400000);
    int count;
    count = 0;
    while (command_queue.size() != 0 || expected_rows.size() != 0) begin
      @(posedge core_clk);
      count++;
      if (count > limit) begin
        fail($sformatf("%s: %0d commands and %0d rows still outstanding after %0d cycles (%0d rows received)",
                       what, command_queue.size(), expected_rows.size(), count, rows_received));
        break;
      end
    end
    count = 0;
    while (bursts.size() != 0) begin
      @(posedge core_clk);
      count++;
      if (count > 20000) begin
        fail($sformatf("%s: %0d bursts never taken by the slice", what, bursts.size()));
        break;
      end
    end
  endtask

  // Resets are driven on the falling edge of core_clk, half a period away from the edges that sample
  // them, unless a run sets reset_slack and drives them at a free phase.
  task automatic core_reset_fall();
    @(negedge core_clk);
    reset_slack = 0;
    core_rst_n = 1'b0;
  endtask

  task automatic core_reset_rise();
    @(negedge core_clk);
    reset_slack = 0;
    core_rst_n = 1'b1;
  endtask

  task automatic power_on();
    core_rst_n = 1'b0;
    presetn = 1'b0;
    m_axi_aresetn = 1'b0;
    wait_core(8);
    #60.0;
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    m_axi_aresetn = 1'b1;
    repeat (3) @(negedge pclk);
  endtask

  function automatic void new_pictures();
    foreach (picture_generation[slot]) begin
      picture_generation[slot]++;
    end
  endfunction

  task automatic program_layout(int width, int height, int extra_pitch, int extra_plane,
                                logic [27:0] first_base, bit shuffled);
    int pitch;
    int plane;
    int stride;
    int place;
    pitch = (width + 31) / 32 + extra_pitch;
    plane = (height * pitch * 64 + 4095) / 4096 + extra_plane;
    stride = 3 * plane + 1;
    write_register(PICTURE_SIZE, {3'b000, 13'(height - 1), 3'b000, 13'(width - 1)});
    write_register(ROW_PITCH, 32'(pitch));
    write_register(PLANE_PITCH, 32'(plane));
    for (int slot = 0; slot < 16; slot++) begin
      place = shuffled ? (slot * 7 + 3) % 16 : slot;
      write_register(REF_BASE + 12'(4 * slot), 32'(first_base) + 32'(place * stride));
    end
  endtask

  // a picture of 256 x 128 whose line column 2 and line rows 8 to 11 hold the windows of cached blocks
  task automatic program_cached_layout();
    program_layout(256, 128, 1, 1, 28'h9c4_0000, 1'b0);
  endtask

  task automatic enable();
    write_register(CONTROL, 32'h1);
  endtask

  task automatic fabric(int low, int high, int arready, int gap, int errors);
    latency_min = low;
    latency_max = high;
    arready_percent = arready;
    rvalid_gap_percent = gap;
    error_percent = errors;
  endtask

  task automatic send(command_t command);
    command_queue.push_back(command);
  endtask

  task automatic check_figure_window(int first, int last, string name);
    longint cycles;
    longint intervals;
    if (!last_row_edge.exists(first) || !last_row_edge.exists(last)) begin
      fail($sformatf("%s: blocks %0d and %0d never finished", name, first, last));
      return;
    end
    cycles = last_row_edge[last] - last_row_edge[first];
    intervals = longint'(last) - longint'(first);
    $display("FIGURE %s %0d", name, (cycles + intervals / 2) / intervals);
    $display("FIGURE steady_start_ns %0d", last_row_time[first]);
    $display("FIGURE steady_end_ns %0d", last_row_time[last]);
  endtask

  task automatic expect_requests(int expected, string what);
    if (requests_total != expected) begin
      fail($sformatf("%s: %0d bursts requested, expected %0d", what, requests_total, expected));
    end
  endtask

  function automatic bit fetched_whole(int key);
    return line_requests.exists(key) && line_requests[key] == 12;
  endfunction

  task automatic clear_requests();
    line_requests.delete();
    requests_total = 0;
  endtask

  // runs

  task automatic test_workload();
    int first;
    power_on();
    program_cached_layout();
    enable();
    $display("FIGURE filter_columns %0d", COLUMNS);
    clear_requests();
    first = next_block;
    for (int index = 0; index < 48; index++) begin
      send(blocks.cached_block(1'b1, index % 4 == 3));
    end
    wait_drained("workload");

    // eight lines, each filled once
    expect_requests(8 * 12, "workload with lines cached");
    foreach (line_requests[key]) begin
      if (line_requests[key] != 12) begin
        fail($sformatf("workload: line %h filled by %0d bursts, expected 12", key, line_requests[key]));
      end
    end
    check_figure_window(first + 12, first + 47, "bi_block_cycles");
  endtask

  task automatic test_uni_stream();
    int first;
    power_on();
    program_cached_layout();
    enable();
    clear_requests();
    first = next_block;
    for (int index = 0; index < 48; index++) begin
      send(blocks.cached_block(1'b0, 1'b0));
    end
    wait_drained("uni_stream");
    expect_requests(4 * 12, "uni_stream with lines cached");
    check_figure_window(first + 12, first + 47, "uni_block_cycles");
  endtask

  task automatic test_latency();
    command_t command;
    int block;
    longint worst;
    longint cycles;
    power_on();
    program_cached_layout();
    enable();

    // fill the lines
    send(blocks.cached_block(1'b0, 1'b0));
    wait_drained("latency warm-up");
    wait_core(40);

    worst = 0;
    for (int index = 0; index < 4; index++) begin
      clear_requests();
      command = blocks.cached_block(1'b0, 1'b0);
      command.mv[1:0] = 2'(index);
      command.mv[17:16] = 2'(3 - index);
      block = next_block;
      send(command);
      wait_drained("latency");
      expect_requests(0, "latency with lines cached");
      if (!first_valid_edge.exists(block) || !accept_edge.exists(block)) begin
        fail($sformatf("latency: no first row seen for block %0d", block));
        return;
      end
      cycles = first_valid_edge[block] - accept_edge[block];
      if (cycles > worst) begin
        worst = cycles;
      end
      wait_core(40);
    end
    $display("FIGURE first_row_cycles %0d", worst);
  endtask

  task automatic test_idle();
    logic [31:0] data;
    power_on();
    program_cached_layout();
    enable();
    ready_expected = 1'b1;
    $display("FIGURE steady_start_ns %0d", longint'($time));
    wait_core(4000);
    $display("FIGURE steady_end_ns %0d", longint'($time));
    expect_register(STATUS, STATUS_ENABLE | STATUS_IDLE, "idle status");
    expect_register(MISS_STALL_CYCLES, 32'h0, "idle miss stalls");
    ready_expected = 1'b0;
    expect_requests(0, "idle");
    if (rows_received != 0) begin
      fail("idle: rows without commands");
    end
  endtask

  task automatic test_half_load();
    int first;
    longint period;
    power_on();
    program_cached_layout();
    enable();

    // one block's time at full rate, with the lines filled
    for (int index = 0; index < 6; index++) begin
      send(blocks.cached_block(1'b0, 1'b0));
    end
    wait_drained("half_load calibration");
    period = (last_row_edge[next_block - 1] - last_row_edge[next_block - 4]) / 3;

    // one command every two block times
    first = next_block;
    for (int index = 0; index < 40; index++) begin
      send(blocks.cached_block(1'b0, 1'b0));
      wait_core(int'(2 * period));
    end
    wait_drained("half_load");
    check_figure_window(first + 4, first + 39, "half_load_block_cycles");
  endtask

  task automatic test_random();
    int width;
    int height;
    logic [27:0] first_base;
    command_t command;
    logic [31:0] data;

    power_on();
    width = 8 * blocks.pick(12, 40);
    height = 8 * blocks.pick(10, 28);
    first_base = (28'(blocks.pick(1, 14)) << 24) | 28'(blocks.pick(0, 4095) << 8);
    program_layout(width, height, blocks.pick(0, 2), blocks.pick(0, 3), first_base, seed % 2 == 0);
    enable();
    junk_inputs = 1'b1;

    // fills landing while rows read the banks
    fabric(0, 0, 100, 0, 0);
    for (int index = 0; index < 16; index++) begin
      command = blocks.new_command(8 * (index % (picture_width / 8)), 8, 8, 8, index % 3 == 2);
      command = blocks.with_list(command, 0, index % 4, 1, 6);
      command = blocks.with_list(command, 1, 4 + index % 4, -7, 2);
      send(blocks.random_weights(command, 0));
    end
    wait_drained("random walking stream");

    // bi-predicted tiles needing 20 lines
    fabric(4, 30, 80, 20, 0);
    for (int index = 0; index < 6; index++) begin
      send(blocks.split_block(index < 4 ? 8 : 16, index < 4 ? 8 : 16));
    end
    wait_drained("random split windows");

    // half-sample sums and weights at their limits
    for (int index = 0; index < 8; index++) begin
      command = blocks.new_command(8 * blocks.pick(0, picture_width / 8 - 2), 8 * blocks.pick(0, picture_height / 8 - 1),
                            index < 4 ? 8 : 16, 8, index % 2 == 1);
      command = blocks.with_list(command, 0, EXTREME_SLOT, 4 * blocks.pick(-20, 20) + 2, 4 * blocks.pick(-20, 20) + 2);
      command = blocks.with_list(command, 1, index % 4 == 1 ? EXTREME_SLOT : blocks.pick(0, 14),
                          4 * blocks.pick(-20, 20) + blocks.pick(0, 3), 4 * blocks.pick(-20, 20) + 2);
      send(blocks.random_weights(command, 60));
    end

    // same vector, two pictures
    for (int index = 0; index < 4; index++) begin
      command = blocks.new_command(8 * blocks.pick(0, picture_width / 8 - 1), 8 * blocks.pick(0, picture_height / 8 - 1), 8, 8, 1'b1);
      command = blocks.with_list(command, 0, index, 4 * blocks.pick(-16, 16) + blocks.pick(0, 3), 4 * blocks.pick(-16, 16) + blocks.pick(0, 3));
      command.mv[63:32] = command.mv[31:0];
      command.ref_slot[7:4] = 4'(index + 8);
      send(blocks.random_weights(command, 0));
    end
    wait_drained("random extremes");

    // mixed traffic
    fabric(1, 40, 75, 15, 0);
    pred_ready_percent = 85;
    command_gap_percent = 10;
    blocks.large_left = 2;
    for (int index = 0; index < 36; index++) begin
      send(blocks.random_block());
    end
    wait_drained("random mix");

    // clipping of a sum just above 2^21, in each lane in turn
    for (int lane = 0; lane < COLUMNS; lane++) begin
      command = blocks.new_command(16, 40, 8, 8, 1'b0);
      command = blocks.with_list(command, 0, EXTREME_SLOT, 4 * (3 - lane) + 2, 2);
      command = blocks.random_weights(command, 0);
      command.log2_denom[2:0] = 3'd0;
      command.weight[8:0] = 9'd255;
      command.offset[11:0] = 12'(blocks.pick(-64, 64));
      send(command);
    end
    wait_drained("random clipping");
    poll_status(STATUS_IDLE | STATUS_FLUSH_PENDING, STATUS_IDLE, 50, "random end", data);
  endtask

  task automatic test_backpressure();
    int accepted;
    power_on();
    program_cached_layout();
    enable();
    junk_inputs = 1'b1;

    // random pred_ready with cached lines
    pred_ready_percent = 50;
    for (int index = 0; index < 24; index++) begin
      send(blocks.cached_block(index % 2 == 1, index % 6 == 5));
    end
    wait_drained("backpressure random ready");

    // output buffer full
    pred_hold = 1'b1;
    accepted = blocks_accepted;
    for (int index = 0; index < 8; index++) begin
      send(blocks.cached_block(index % 2 == 0, 1'b0));
    end
    wait_core(800);
    if (!pred_valid || blocks_accepted == accepted) begin
      fail("backpressure: nothing accepted or no pred_valid after 800 cycles of pred_ready low");
    end
    pred_hold = 1'b0;
    wait_drained("backpressure after a full output buffer");

    // ready on every other cycle, with a slow fabric and mixed blocks
    pred_alternate = 1'b1;
    fabric(2, 30, 60, 30, 0);
    blocks.large_left = 1;
    for (int index = 0; index < 14; index++) begin
      send(blocks.random_block());
    end
    wait_drained("backpressure alternating ready");
    pred_alternate = 1'b0;
  endtask

  task automatic test_axi_faults();
    command_t command;
    key_queue_t lines;
    logic [31:0] data;
    int errors;
    power_on();
    program_cached_layout();
    enable();

    // error line used once, then fetched again
    command = blocks.new_command(32, 16, 8, 8, 1'b0);
    command = blocks.with_list(command, 0, 4, 4 * (70 - 32) + 1, 4 * (36 - 16) + 2);
    lines = block_lines(command, 1'b1, picture_width, picture_height);
    error_line_key = lines[lines.size() / 2];
    error_line_armed = 1'b1;
    clear_requests();
    send(command);
    wait_drained("axi_faults error line");
    if (error_line_armed) begin
      fail("axi_faults: the line chosen for an error response was never requested");
    end
    expect_register(STATUS, STATUS_ENABLE | STATUS_IDLE | STATUS_FILL_ERROR, "fill error set");
    read_register(MISS_STALL_CYCLES, data);
    if (data == 0) begin
      fail("axi_faults: MISS_STALL_CYCLES still 0 after a block waited for its lines");
    end

    clear_requests();
    send(command);
    wait_drained("axi_faults after the error line");
    if (!line_requests.exists(error_line_key) || line_requests[error_line_key] != 12 || requests_total != 12) begin
      fail($sformatf("axi_faults: after an error fill expected only line %h fetched again, got %0d bursts",
                     error_line_key, requests_total));
    end
    clear_requests();
    send(command);
    wait_drained("axi_faults third pass");
    expect_requests(0, "axi_faults lines cached after the refill");

    // sticky fill error
    write_register(STATUS, 32'h0);
    expect_register(STATUS, STATUS_ENABLE | STATUS_IDLE | STATUS_FILL_ERROR, "fill error after writing 0");
    write_register(STATUS, STATUS_FILL_ERROR);
    expect_register(STATUS, STATUS_ENABLE | STATUS_IDLE, "fill error after writing 1");

    // slow fabric with error responses
    fabric(20, 120, 35, 45, 8);
    junk_inputs = 1'b1;
    pred_ready_percent = 80;
    errors = error_bursts;
    blocks.large_left = 1;
    for (int index = 0; index < 16; index++) begin
      if (index % 5 == 2) begin
        send(blocks.split_block(8, 8));
      end else begin
        send(blocks.random_block());
      end
    end
    wait_drained("axi_faults slow fabric");
    if (error_bursts == errors) begin
      fail("axi_faults: no error response was given in the slow phase");
    end
    expect_register(STATUS, STATUS_ENABLE | STATUS_IDLE | STATUS_FILL_ERROR, "fill error after the slow phase");
    write_register(STATUS, STATUS_FILL_ERROR);
    expect_register(STATUS, STATUS_ENABLE | STATUS_IDLE, "fill error cleared");
  endtask

  localparam int PAIR_MIX [12] = '{2, 3, 0, 9, 7, 2, 11, 1, 11, 10, 5, 1};

  // one block on the pair's two lines, with the bursts it must cause
  task automatic visit_pair(int pair, int expected, string what);
    command_t command;
    int slot;
    int line_x;
    bit whole;

    slot = pair / 3;
    line_x = 2 * (pair % 3);
    command = blocks.new_command(8, 8, 8, 8, 1'b0);
    command = blocks.with_list(command, 0, slot, 4 * (32 * line_x + 27 - 8) + 1, -4 * 64);
    clear_requests();
    send(command);
    wait_drained(what);
    whole = fetched_whole(line_key(slot, line_x, 0)) && fetched_whole(line_key(slot, line_x + 1, 0));
    if (requests_total != expected || (expected != 0 && !whole)) begin
      fail($sformatf("%s, pair %0d: %0d bursts, expected %0d", what, pair, requests_total, expected));
    end
  endtask

  // Each block reads the two lines of one pair on the top edge, so a cache of 16 lines holds 8 pairs
  // and true least-recently-used replacement always evicts one whole pair.
  task automatic replacement_order();
    logic [31:0] status;
    int visits [$];
    int recent [$];
    int found [$];
    int pair;

    write_register(CONTROL, 32'h3);
    poll_status(STATUS_FLUSH_PENDING, 32'h0, 50, "flush before replacement", status);

    // nine pairs in a cycle, then the last eight backwards, then a mix over twelve
    for (int round = 0; round < 2; round++) begin
      for (int index = 0; index < 9; index++) begin
        visits.push_back(index);
      end
    end
    for (int index = 8; index >= 1; index--) begin
      visits.push_back(index);
    end
    foreach (PAIR_MIX[index]) begin
      visits.push_back(PAIR_MIX[index]);
    end

    foreach (visits[step]) begin
      pair = visits[step];
      found = recent.find_first_index(entry) with (entry == pair);
      if (found.size() != 0) begin
        recent.delete(found[0]);
        visit_pair(pair, 0, $sformatf("replacement step %0d", step));
      end else begin
        if (recent.size() == 8) begin
          void'(recent.pop_front());
        end
        visit_pair(pair, 24, $sformatf("replacement step %0d", step));
      end
      recent.push_back(pair);
    end

    // Each pair gets a flush of its own before it is fetched anew, so that every line of the full
    // cache is, in turn, among the first lookups after a flush.
    foreach (recent[index]) begin
      write_register(CONTROL, 32'h3);
      poll_status(STATUS_FLUSH_PENDING, 32'h0, 50, "flush of a full cache", status);
      visit_pair(recent[index], 24, "refetch after a flush");
    end
  endtask

  // Cache model for directed visits: the line in each place and the step of its last use. While a place
  // is invalid the lowest one is filled, otherwise the least recently used line that no window of the
  // visit holds. Two present lines of one window row are used at the same step, the lower place first.
  int model_key [16];
  longint model_used [16];
  longint model_step = 0;
  int model_fills [$];

  function automatic void model_flush();
    for (int place = 0; place < 16; place++) begin
      model_key[place] = -1;
      model_used[place] = 0;
    end
  endfunction

  function automatic int model_place(int key);
    for (int place = 0; place < 16; place++) begin
      if (model_key[place] == key) begin
        return place;
      end
    end
    return -1;
  endfunction

  function automatic bit model_before(int first, int second);
    return model_used[first] < model_used[second] || (model_used[first] == model_used[second] && first < second);
  endfunction

  function automatic void model_use(int place, ref bit held [16]);
    model_used[place] = model_step;
    held[place] = 1'b1;
  endfunction

  function automatic void model_allocate(int key, ref bit held [16]);
    int victim;
    victim = -1;
    for (int place = 0; place < 16; place++) begin
      if (victim < 0 && model_key[place] < 0) begin
        victim = place;
      end
    end
    if (victim < 0) begin
      for (int place = 0; place < 16; place++) begin
        if (!held[place] && (victim < 0 || model_before(place, victim))) begin
          victim = place;
        end
      end
    end
    model_key[victim] = key;
    model_use(victim, held);
    model_fills.push_back(key);
  endfunction

  // one tile's window on a single line row, resolved left before right and a present line before a
  // missing one, with two present lines used together
  function automatic void model_tile(int left, int right, ref bit held [16]);
    int order [$];
    bit together;
    int place;

    together = left != right && model_place(left) >= 0 && model_place(right) >= 0;
    if (left == right) begin
      order.push_back(left);
    end else if (model_place(left) < 0 && model_place(right) >= 0) begin
      order = '{right, left};
    end else begin
      order = '{left, right};
    end
    foreach (order[index]) begin
      place = model_place(order[index]);
      if (place >= 0) begin
        model_use(place, held);
      end else begin
        model_allocate(order[index], held);
      end
      if (!together) begin
        model_step++;
      end
    end
    model_step++;
  endfunction

  // A block on the top edge whose two tiles read line column line_x of the slot, and line_x + 1 as well
  // when pair is set. The bursts it causes must be those of the model.
  task automatic model_visit(int slot, int line_x, bit pair, string what);
    command_t command;
    key_queue_t lines;
    bit held [16];
    int left;
    int right;

    command = blocks.new_command(8, 8, 8, 8, 1'b0);
    command = blocks.with_list(command, 0, slot, pair ? 4 * (32 * line_x + 19) + 1 : 4 * (32 * line_x - 5) + 1, -4 * 64);
    left = line_key(slot, line_x, 0);
    right = pair ? line_key(slot, line_x + 1, 0) : left;
    lines = block_lines(command, 1'b0, picture_width, picture_height);
    if (lines.size() != (pair ? 2 : 1)) begin
      fail($sformatf("%s: block reads %0d lines, expected %0d", what, lines.size(), pair ? 2 : 1));
    end

    for (int place = 0; place < 16; place++) begin
      held[place] = 1'b0;
    end
    model_fills.delete();
    for (int tile = 0; tile < 2; tile++) begin
      model_tile(left, right, held);
    end

    clear_requests();
    send(command);
    wait_drained(what);
    if (requests_total != 12 * model_fills.size()) begin
      fail($sformatf("%s: slot %0d line columns %0d to %0d: %0d bursts, expected %0d", what, slot, line_x,
                     line_x + (pair ? 1 : 0), requests_total, 12 * model_fills.size()));
    end
    foreach (model_fills[index]) begin
      if (!fetched_whole(model_fills[index])) begin
        fail($sformatf("%s: line %h not fetched whole", what, model_fills[index]));
      end
    end
  endtask

  localparam int TIE_LEFT [3] = '{3, 9, 0};
  localparam int TIE_RIGHT [3] = '{7, 2, 15};

  // Lines X and Y lie side by side in slot 2 and are placed at left_place and right_place. The line in
  // the higher place is used first, then one window uses both at once, which ranks the lower place as
  // older. Every other place is used after that, so the next missing line must replace the lower place.
  task automatic tie_order(int left_place, int right_place);
    logic [31:0] status;
    int visits [$];
    int fillers [$];
    int filler;
    int low_x;
    int high_x;
    int top;
    string what;

    what = $sformatf("tie of places %0d and %0d", left_place, right_place);
    write_register(CONTROL, 32'h3);
    poll_status(STATUS_FLUSH_PENDING, 32'h0, 50, "flush before a tie", status);
    model_flush();

    // visits coded as slot, line column and pair flag
    low_x = left_place < right_place ? 3 : 4;
    high_x = left_place < right_place ? 4 : 3;
    top = left_place > right_place ? left_place : right_place;
    filler = 0;
    for (int place = 0; place <= top; place++) begin
      if (place == left_place) begin
        visits.push_back(2 * 16 + 3 * 2);
      end else if (place == right_place) begin
        visits.push_back(2 * 16 + 4 * 2);
      end else begin
        visits.push_back((8 + filler / 6) * 16 + (filler % 6) * 2);
        fillers.push_back(filler);
        filler++;
      end
    end
    visits.push_back(2 * 16 + low_x * 2);
    visits.push_back(2 * 16 + 3 * 2 + 1);
    for (int place = top + 1; place < 16; place++) begin
      visits.push_back((8 + filler / 6) * 16 + (filler % 6) * 2);
      filler++;
    end
    foreach (fillers[index]) begin
      visits.push_back((8 + fillers[index] / 6) * 16 + (fillers[index] % 6) * 2);
    end
    visits.push_back(13 * 16);
    visits.push_back(2 * 16 + high_x * 2);
    visits.push_back(2 * 16 + low_x * 2);

    foreach (visits[index]) begin
      model_visit(visits[index] / 16, (visits[index] % 16) / 2, visits[index][0], what);
      if (index == visits.size() - 3
          && (model_place(line_key(2, low_x, 0)) >= 0 || model_place(line_key(2, high_x, 0)) < 0)) begin
        fail($sformatf("%s: the model kept the lower place", what));
      end
    end
  endtask

  task automatic test_flush_disable();
    command_t command;
    key_queue_t lines;
    logic [31:0] data;
    logic [31:0] status;
    int accepted;
    power_on();
    program_layout(192, 128, 0, 0, 28'h123_4000, 1'b1);
    enable();

    // flush invalidates lines
    command = blocks.new_command(40, 24, 8, 8, 1'b0);
    command = blocks.with_list(command, 0, 6, 4 * 30 + 3, -4 * 5 + 1);
    send(command);
    wait_drained("flush first fetch");
    clear_requests();
    send(command);
    wait_drained("flush cached");
    expect_requests(0, "flush_disable block cached");
    write_register(CONTROL, 32'h3);
    poll_status(STATUS_FLUSH_PENDING, 32'h0, 50, "flush on an idle slice", status);
    expect_register(CONTROL, 32'h1, "control after the flush");
    clear_requests();
    send(command);
    wait_drained("flush refetch");
    lines = block_lines(command, 1'b1, picture_width, picture_height);
    foreach (lines[index]) begin
      if (!line_requests.exists(lines[index]) || line_requests[lines[index]] != 12) begin
        fail($sformatf("flush_disable: line %h not fetched again after the flush", lines[index]));
      end
    end

    replacement_order();
    foreach (TIE_LEFT[index]) begin
      tie_order(TIE_LEFT[index], TIE_RIGHT[index]);
    end

    // flush under a full queue
    accepted = blocks_accepted;
    for (int index = 0; index < 6; index++) begin
      send(blocks.split_block(32, 32));
    end
    while (blocks_accepted < accepted + 2) begin
      wait_core(1);
    end
    write_register(CONTROL, 32'h3);
    expect_register(CONTROL, 32'h3, "control with a flush pending");
    read_register(STATUS, status);
    if ((status & (STATUS_ENABLE | STATUS_FLUSH_PENDING | STATUS_IDLE | STATUS_DRAINING))
        != (STATUS_ENABLE | STATUS_FLUSH_PENDING)) begin
      fail($sformatf("flush_disable: STATUS %h with a flush pending under load", status));
    end
    expect_rejected(REF_BASE + 12'h00c, 32'h0abc_d000, "base address write while enabled");
    expect_rejected(PICTURE_SIZE, 32'h0010_0010, "picture size write while enabled");
    poll_status(STATUS_FLUSH_PENDING, 32'h0, 2000, "flush under load", status);
    while (blocks_accepted < accepted + 4) begin
      wait_core(1);
    end

    // disable under load
    write_register(CONTROL, 32'h0);
    read_register(STATUS, status);
    if ((status & (STATUS_ENABLE | STATUS_IDLE | STATUS_DRAINING)) != STATUS_DRAINING) begin
      fail($sformatf("flush_disable: STATUS %h while draining", status));
    end
    expect_rejected(PICTURE_SIZE, 32'h0010_0010, "picture size write while draining");
    expect_rejected(REF_BASE, 32'h0000_1000, "base address write while draining");
    poll_status(STATUS_IDLE, STATUS_IDLE, 2000, "drain after disable", status);
    if (status != STATUS_IDLE) begin
      fail($sformatf("flush_disable: STATUS %h after draining, expected %h", status, STATUS_IDLE));
    end
    if (expected_rows.size() != 0 || bursts.size() != 0) begin
      fail($sformatf("flush_disable: IDLE with %0d rows and %0d bursts outstanding", expected_rows.size(), bursts.size()));
    end
    if (command_queue.size() == 0) begin
      fail("flush_disable: no command left waiting while disabled");
    end
    wait_core(200);

    // reconfigure and go on
    program_layout(256, 160, 2, 1, 28'hf00_0000, 1'b0);
    expect_register(PICTURE_SIZE, {3'b000, 13'd159, 3'b000, 13'd255}, "picture size after reconfiguration");
    expect_register(REF_BASE + 12'h03c, 32'(reference_base[15]), "base address after reconfiguration");
    write_register(CONTROL, 32'h2);
    poll_status(STATUS_FLUSH_PENDING, 32'h0, 50, "flush while disabled", status);
    new_pictures();
    enable();
    for (int index = 0; index < 6; index++) begin
      send(blocks.cached_block(index % 2 == 0, 1'b0));
    end
    wait_drained("flush_disable after reconfiguration");

    // a slot given a new base address while disabled, with no flush
    command = blocks.new_command(0, 0, 8, 8, 1'b0);
    command = blocks.with_list(command, 0, 3, 1, 2);
    send(command);
    wait_drained("flush_disable first picture at slot 3");
    write_register(CONTROL, 32'h0);
    poll_status(STATUS_ENABLE | STATUS_IDLE | STATUS_DRAINING, STATUS_IDLE, 50, "disable before a new base address",
                status);
    write_register(REF_BASE + 12'h00c, 32'h00a_0000);
    picture_generation[3]++;
    enable();
    clear_requests();
    send(command);
    wait_drained("flush_disable second picture at slot 3");
    lines = block_lines(command, 1'b1, picture_width, picture_height);
    foreach (lines[index]) begin
      if (!fetched_whole(lines[index])) begin
        fail($sformatf("flush_disable: line %h not fetched from the new base address", lines[index]));
      end
    end
    expect_requests(12 * lines.size(), "flush_disable after a new base address");
  endtask

  // A core reset that meets a write leaves it failed and without effect, or performed once, before the
  // reset (which then clears the register) or after it.
  int sweep_errors = 0;
  int sweep_kept = 0;
  int sweep_cleared = 0;

  task automatic write_meets_reset(logic [11:0] address, logic [31:0] value, real offset_ns, real width_ns);
    logic [31:0] read_data;
    logic [31:0] readback;
    logic [31:0] stored;
    bit error;
    bit first_error;
    bit aborted;
    int waits;
    realtime fall_time;
    realtime rise_time;
    realtime end_time;
    string what;

    what = $sformatf("apb: write of %h to %h with a core reset %.1f ns into it for %.1f ns", value, address,
                     offset_ns, width_ns);
    stored = (address == CONTROL) ? value & 32'h1 : value & 32'h0fff_ffff;
    outcome_open = 1'b1;
    ready_forbidden = 1'b0;
    fork
      begin
        apb_access(1'b1, address, value, read_data, error, aborted, waits);
        end_time = $realtime;
      end
      begin
        wait (apb_psel);
        #(offset_ns);
        fall_time = $realtime;
        reset_slack = 1;
        core_rst_n = 1'b0;
        #(width_ns);
        core_rst_n = 1'b1;
        rise_time = $realtime;
      end
    join
    if (waits > 8) begin
      fail($sformatf("%s: ended after %0d wait states", what, waits));
    end

    // an access in the first cycle after the reset reads the reset value or fails
    if (rise_time > end_time) begin
      apb_access(1'b0, address, '0, read_data, first_error, aborted, waits);
      if (read_data != 0) begin
        fail($sformatf("%s: first access after the reset read %h, apb_pslverr %b", what, read_data, first_error));
      end
    end
    repeat (4) @(negedge pclk);
    read_register(address, readback);

    if (error) begin
      sweep_errors++;
      if (readback != 0) begin
        fail($sformatf("%s: ended with apb_pslverr, register reads %h", what, readback));
      end
    end else if (readback == stored && end_time > fall_time) begin
      sweep_kept++;
    end else if (readback == 0) begin
      sweep_cleared++;
    end else begin
      fail($sformatf("%s: ended normally, register reads %h", what, readback));
    end

    if (address == CONTROL) begin
      wait_core(8);
      if (cmd_ready != readback[0]) begin
        fail($sformatf("%s: cmd_ready %b with CONTROL %h", what, cmd_ready, readback));
      end
      enable_state = readback[0];
      ready_forbidden = !readback[0];
    end else begin
      reference_base[4'((address - REF_BASE) >> 2)] = readback[27:0];
    end
    outcome_open = 1'b0;
    if (readback != 0) begin
      write_register(address, 32'h0);
    end
  endtask

  // A core reset falls 2 ns after pclk edge 0 and rises 2 ns after edge 8, and one access is taken at edge
  // edge_index. Edges up to 0 are answered by the core before its reset acts, edges 1 and 2 by the core in
  // its reset, edges 3 to 10 at once by the apb side, and accesses from edge 11 on are performed.
  localparam int RESET_EDGES = 8;

  task automatic access_at_reset_edge(int edge_index);
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] read_data;
    logic [31:0] readback;
    logic [31:0] expected;
    bit error;
    bit aborted;
    int waits;
    bit write;
    bit performed;
    string what;

    address = REF_BASE + 12'h018;
    value = 32'h0123_4000 + 32'(edge_index + 2);
    write = edge_index > 0;
    performed = edge_index <= 0 || edge_index > RESET_EDGES + 2;
    what = $sformatf("apb: %s at pclk edge %0d of a core reset from edge 0 to %0d", write ? "write" : "read",
                     edge_index, RESET_EDGES);

    // a read finds the value written before, and the handshake is at rest
    if (!write) begin
      write_register(address, value);
    end
    repeat (6) @(negedge pclk);

    @(posedge pclk);
    fork
      begin
        repeat (edge_index + 1) @(posedge pclk);
        apb_access(write, address, value, read_data, error, aborted, waits);
      end
      begin
        repeat (2) @(posedge pclk);
        #2.0;
        reset_slack = 1;
        core_rst_n = 1'b0;
        repeat (RESET_EDGES) @(posedge pclk);
        #2.0;
        core_rst_n = 1'b1;
      end
    join

    expected = (performed && !write) ? value : 32'h0;
    if (error == performed || read_data != expected || waits > 8) begin
      fail($sformatf("%s: apb_pslverr %b after %0d wait states, read %h", what, error, waits, read_data));
    end
    if (edge_index >= 1 && edge_index <= 2 && waits == 0) begin
      fail($sformatf("%s: ended with no wait state, before the core could answer", what));
    end
    if (edge_index >= 3 && edge_index <= RESET_EDGES + 2 && waits != 0) begin
      fail($sformatf("%s: %0d wait states where the apb side answers at once", what, waits));
    end

    // only a write performed after the reset leaves a value
    repeat (4) @(negedge pclk);
    read_register(address, readback);
    expected = (performed && write) ? value : 32'h0;
    if (readback != expected) begin
      fail($sformatf("%s: register reads %h afterwards, expected %h", what, readback, expected));
    end
    if (readback != 0) begin
      write_register(address, 32'h0);
    end
  endtask

  task automatic test_apb();
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] pattern [16];
    logic [31:0] read_data;
    bit error;
    bit aborted;
    int waits;
    command_t command;
    key_queue_t lines;
    logic [11:0] unmapped [9];
    real offsets [15];
    real widths [3];
    unmapped = '{12'h018, 12'h01c, 12'h020, 12'h03c, 12'h080, 12'h084, 12'h100, 12'h7fc, 12'hffc};
    offsets = '{1.0, 2.5, 4.0, 5.5, 7.0, 8.5, 10.0, 12.0, 14.0, 16.0, 18.0, 20.0, 22.0, 26.0, 30.0};
    widths = '{45.0, 12.0, 4.0 * period_ns + 0.05};
    power_on();

    // reset values
    expect_register(CONTROL, 32'h0, "reset value");
    expect_register(STATUS, STATUS_IDLE, "reset value");
    expect_register(PICTURE_SIZE, 32'h0, "reset value");
    expect_register(ROW_PITCH, 32'h0, "reset value");
    expect_register(PLANE_PITCH, 32'h0, "reset value");
    expect_register(MISS_STALL_CYCLES, 32'h0, "reset value");
    for (int slot = 0; slot < 16; slot++) begin
      expect_register(REF_BASE + 12'(4 * slot), 32'h0, "reset value");
    end

    // fields and unused bits
    write_register(PICTURE_SIZE, 32'hffff_ffff);
    expect_register(PICTURE_SIZE, 32'h1fff_1fff, "picture size fields");
    write_register(ROW_PITCH, 32'hffff_ffff);
    expect_register(ROW_PITCH, 32'h0000_03ff, "row pitch field");
    write_register(PLANE_PITCH, 32'hffff_ffff);
    expect_register(PLANE_PITCH, 32'h0fff_ffff, "plane pitch field");
    for (int slot = 0; slot < 16; slot++) begin
      pattern[slot] = (32'h1 << (slot + 8)) ^ (32'h00f0_0f0f + 32'(slot * 32'h0011_1111)) ^ 32'hf000_0000;
      write_register(REF_BASE + 12'(4 * slot), pattern[slot]);
    end
    for (int slot = 0; slot < 16; slot++) begin
      expect_register(REF_BASE + 12'(4 * slot), pattern[slot] & 32'h0fff_ffff, "base address field");
    end

    // the two low address bits are ignored
    expect_register(REF_BASE + 12'h003, pattern[0] & 32'h0fff_ffff, "base address read at a byte offset");
    write_register(REF_BASE + 12'h00a, 32'h0555_aaaa);
    expect_register(REF_BASE + 12'h008, 32'h0555_aaaa, "base address written at a byte offset");

    // unmapped addresses
    foreach (unmapped[index]) begin
      apb_access(1'b0, unmapped[index], '0, read_data, error, aborted, waits);
      if (!error || read_data != 0) begin
        fail($sformatf("read of unmapped %h: apb_pslverr %b data %h", unmapped[index], error, read_data));
      end
      apb_access(1'b1, unmapped[index], 32'hffff_ffff, read_data, error, aborted, waits);
      if (!error) begin
        fail($sformatf("write of unmapped %h ended without apb_pslverr", unmapped[index]));
      end
    end
    expect_register(CONTROL, 32'h0, "control after unmapped writes");
    expect_register(PICTURE_SIZE, 32'h1fff_1fff, "picture size after unmapped writes");
    expect_register(REF_BASE + 12'h008, 32'h0555_aaaa, "base address after unmapped writes");

    // read-only registers
    apb_access(1'b1, MISS_STALL_CYCLES, 32'h0000_1234, read_data, error, aborted, waits);
    expect_register(MISS_STALL_CYCLES, 32'h0, "miss stall count after a write");
    write_register(STATUS, 32'hffff_fff7);
    expect_register(STATUS, STATUS_IDLE, "status after a write");

    // enable
    program_cached_layout();
    write_register(CONTROL, 32'hffff_fffd);
    expect_register(CONTROL, 32'h1, "control after enable");
    expect_register(STATUS, STATUS_ENABLE | STATUS_IDLE, "status after enable");

    // layout registers reject writes while enabled
    expect_rejected(PICTURE_SIZE, 32'h0001_0001, "picture size while enabled");
    expect_rejected(ROW_PITCH, 32'h0000_0001, "row pitch while enabled");
    expect_rejected(PLANE_PITCH, 32'h0000_0001, "plane pitch while enabled");
    for (int slot = 0; slot < 16; slot++) begin
      expect_rejected(REF_BASE + 12'(4 * slot), 32'h0000_0001, "base address while enabled");
    end

    // fill error and miss stall count
    command = blocks.cached_block(1'b0, 1'b0);
    lines = block_lines(command, 1'b1, picture_width, picture_height);
    error_line_key = lines[0];
    error_line_armed = 1'b1;
    send(command);
    wait_drained("apb fill error");
    expect_register(STATUS, STATUS_ENABLE | STATUS_IDLE | STATUS_FILL_ERROR, "status after an error response");
    read_register(MISS_STALL_CYCLES, data);
    if (data == 0) begin
      fail("apb: MISS_STALL_CYCLES still 0 after a cold block");
    end
    write_register(STATUS, 32'h0);
    expect_register(STATUS, STATUS_ENABLE | STATUS_IDLE | STATUS_FILL_ERROR, "fill error after writing 0");
    write_register(STATUS, STATUS_FILL_ERROR);
    expect_register(STATUS, STATUS_ENABLE | STATUS_IDLE, "fill error after writing 1");

    // flush on an idle slice
    write_register(CONTROL, 32'h3);
    poll_status(STATUS_FLUSH_PENDING, 32'h0, 50, "apb flush", status);
    expect_register(CONTROL, 32'h1, "control after the flush");

    // layout registers reject writes while draining
    command = blocks.new_command(0, 0, 64, 64, 1'b1);
    command = blocks.with_list(command, 0, 2, 4 * 101 + 1, 4 * 29 + 3);
    command = blocks.with_list(command, 1, 3, -4 * 7 + 2, 4 * 35 + 1);
    send(command);
    while (command_queue.size() != 0) begin
      wait_core(1);
    end
    write_register(CONTROL, 32'h0);
    read_register(STATUS, status);
    if (status != STATUS_DRAINING) begin
      fail($sformatf("apb: STATUS %h while draining, expected %h", status, STATUS_DRAINING));
    end
    expect_rejected(PICTURE_SIZE, 32'h0001_0001, "picture size while draining");
    expect_rejected(REF_BASE + 12'h004, 32'h0000_0001, "base address while draining");
    poll_status(STATUS_IDLE, STATUS_IDLE, 2000, "apb drain", status);
    read_register(MISS_STALL_CYCLES, read_data);
    if (read_data <= data) begin
      fail($sformatf("apb: MISS_STALL_CYCLES went from %0d to %0d over a cold 64x64 block", data, read_data));
    end
    write_register(PICTURE_SIZE, 32'h007f_00ff);
    expect_register(PICTURE_SIZE, 32'h007f_00ff, "picture size written while idle");

    // writes meeting a core reset, at offsets from the setup phase
    for (int width = 0; width < 3; width++) begin
      foreach (offsets[index]) begin
        write_meets_reset(CONTROL, 32'h1, offsets[index], widths[width]);
        if (index % 3 == 0) begin
          write_meets_reset(REF_BASE + 12'h00c, 32'h0abc_d000, offsets[index], widths[width]);
        end
      end
    end

    // The shortest pulse can end before the request reaches the core while the apb side still sees it,
    // so it is swept finely over the first cycle of the access.
    for (int step = 1; step <= 24; step++) begin
      write_meets_reset(CONTROL, 32'h1, 0.25 * step, widths[2]);
    end
    $display("apb: of %0d writes meeting a core reset, %0d ended with apb_pslverr, %0d took effect, %0d were cleared",
             sweep_errors + sweep_kept + sweep_cleared, sweep_errors, sweep_kept, sweep_cleared);

    // one access at each pclk edge around a core reset
    for (int edge_index = -1; edge_index <= RESET_EDGES + 4; edge_index++) begin
      access_at_reset_edge(edge_index);
    end
  endtask

  // wait for the bursts from before a reset, then predict from new pictures
  task automatic recover(string what);
    logic [31:0] status;
    logic [31:0] read_data;
    bit error;
    bit aborted;
    int waits;

    // an access at once may fail, and otherwise finds the old bursts still owed
    apb_access(1'b0, STATUS, '0, read_data, error, aborted, waits);
    if (!error && (read_data & STATUS_IDLE) != 0 && old_outstanding() != 0) begin
      fail($sformatf("%s: STATUS %h with %0d bursts from before the reset outstanding", what, read_data,
                     old_outstanding()));
    end
    repeat (3) @(negedge pclk);
    poll_status(STATUS_IDLE, STATUS_IDLE, 1000, what, status);
    if (old_outstanding() != 0) begin
      fail($sformatf("%s: IDLE read 1 with %0d bursts from before the core reset outstanding", what, old_outstanding()));
    end
    new_pictures();
    fabric(2, 20, 90, 10, 0);
    program_cached_layout();
    enable();
    for (int index = 0; index < 4; index++) begin
      send(blocks.cached_block(index % 2 == 1, 1'b0));
    end
    send(blocks.split_block(8, 8));
    wait_drained(what);
  endtask

  // an address offered before a core reset stays offered through it
  task automatic address_through_reset();
    logic [ADDRESS_BITS-1:0] held;

    fabric(300, 500, 100, 0, 0);
    send(blocks.split_block(8, 8));
    while (bursts.size() < 3) begin
      wait_core(1);
    end
    arready_percent = 0;
    while (!address_waiting) begin
      wait_core(1);
    end
    held = address_held;
    wait_core(5);
    core_reset_fall();
    wait_core(30);
    core_reset_rise();

    // a command offered at once waits for ENABLE
    send(blocks.cached_block(1'b0, 1'b0));
    wait_core(40);
    if (!m_axi_arvalid || m_axi_araddr != held) begin
      fail($sformatf("resets: address %h offered before the core reset is no longer offered (%b %h)", held,
                     m_axi_arvalid, m_axi_araddr));
    end
    if (old_outstanding() < 4) begin
      fail($sformatf("resets: %0d bursts from before the core reset, expected the held address and 3 more",
                     old_outstanding()));
    end

    // the held address alone keeps IDLE low
    while (bursts.size() != 0) begin
      wait_core(1);
    end
    expect_register(STATUS, STATUS_DRAINING, "resets: status with only the held address owed");
    arready_percent = 100;
    recover("resets after an address held through a core reset");
  endtask

  // core and apb resets at once, or overlapping, with a dozen bursts returning slowly
  task automatic both_resets(bit overlapping);
    fabric(400, 600, 100, 0, 0);
    send(blocks.split_block(16, 16));
    send(blocks.split_block(16, 16));
    while (bursts.size() < 12) begin
      wait_core(1);
    end
    for (int index = 0; index < bursts.size(); index++) begin
      bursts[index].ready_edge = 64'(core_edge + 600 + 250 * index);
    end
    if (!overlapping) begin
      @(negedge pclk);
      #1.7;
      reset_slack = 1;
      core_rst_n = 1'b0;
      presetn = 1'b0;
      #40.0;
      core_rst_n = 1'b1;
      presetn = 1'b1;
    end else begin
      core_reset_fall();
      #7.3;
      presetn = 1'b0;
      wait_core(48);
      core_reset_rise();
      #15.2;
      presetn = 1'b1;
    end
    $display("resets: %0d bursts outstanding after both resets%s", old_outstanding(), overlapping ? ", overlapping" : "");
    recover(overlapping ? "resets after overlapping core and apb resets" : "resets after core and apb resets at once");
  endtask

  // resets at a free phase of both clocks, with reads outstanding
  task automatic free_phase_reset(int variant);
    real fall_phase [3];
    real rise_phase [3];
    fall_phase = '{0.013, 0.377, 0.929};
    rise_phase = '{0.611, 0.021, 0.936};

    fabric(100, 200, 90, 10, 0);
    send(blocks.split_block(8, 8));
    send(blocks.cached_block(1'b1, 1'b0));
    while (bursts.size() < 4) begin
      wait_core(1);
    end
    @(posedge core_clk);
    #(fall_phase[variant]);
    reset_slack = 1;
    core_rst_n = 1'b0;
    if (variant == 1) begin
      #2.9;
      presetn = 1'b0;
      #35.0;
      presetn = 1'b1;
    end
    wait_core(40);
    @(posedge core_clk);
    #(rise_phase[variant]);
    core_rst_n = 1'b1;
    recover($sformatf("resets after a reset at a free phase, variant %0d", variant));
  endtask

  // power-on in mid-traffic, where the fabric drops every read it owes
  task automatic fabric_reset();
    logic [31:0] read_data;
    bit error;
    bit aborted;
    int waits;

    fabric(300, 500, 100, 0, 0);
    send(blocks.split_block(8, 8));
    while (bursts.size() < 3) begin
      wait_core(1);
    end
    arready_percent = 0;
    while (!address_waiting) begin
      wait_core(1);
    end
    core_reset_fall();
    #3.1;
    presetn = 1'b0;
    wait_core(5);
    @(negedge core_clk);
    m_axi_aresetn = 1'b0;
    wait_core(6);
    @(negedge core_clk);
    m_axi_aresetn = 1'b1;
    arready_percent = 100;
    wait_core(30);
    @(negedge pclk);
    presetn = 1'b1;
    core_reset_rise();

    apb_access(1'b0, STATUS, '0, read_data, error, aborted, waits);
    if (!error && read_data != STATUS_IDLE) begin
      fail($sformatf("resets: STATUS %h in the first cycle after the fabric reset", read_data));
    end
    repeat (3) @(negedge pclk);
    expect_register(STATUS, STATUS_IDLE, "status after the fabric reset");
    recover("resets after a fabric reset");
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] saved [16];
    logic [31:0] read_data;
    bit error;
    bit aborted;
    int waits;
    int rows;
    command_t command;

    power_on();
    program_cached_layout();
    enable();

    // core reset alone in mid-block
    fabric(150, 300, 90, 10, 0);
    for (int index = 0; index < 4; index++) begin
      send(blocks.split_block(16, 16));
    end
    rows = rows_received;
    while (rows_received < rows + 30 || bursts.size() == 0) begin
      wait_core(1);
    end
    core_reset_fall();
    wait_core(1);
    if (old_outstanding() == 0) begin
      fail("resets: no burst outstanding at the core reset");
    end

    // old bursts return after the slice is back
    for (int index = 0; index < bursts.size(); index++) begin
      bursts[index].ready_edge = 64'(core_edge + 2500 + 150 * index);
    end
    repeat (4) @(negedge pclk);
    apb_access(1'b1, CONTROL, 32'h1, read_data, error, aborted, waits);
    if (!error || waits > 4) begin
      fail($sformatf("resets: write during core reset: apb_pslverr %b after %0d wait cycles", error, waits));
    end
    apb_access(1'b0, PICTURE_SIZE, '0, read_data, error, aborted, waits);
    if (!error || waits > 4) begin
      fail($sformatf("resets: read during core reset: apb_pslverr %b after %0d wait cycles", error, waits));
    end
    wait_core(30);

    // The reset rises 2 ns after a pclk edge, and the access below has its setup phase at the second
    // pclk edge after the rise, the last at which the apb side still sees the core reset.
    @(posedge pclk);
    #2.0;
    core_reset_rise();
    repeat (2) @(negedge pclk);
    apb_access(1'b0, PICTURE_SIZE, '0, read_data, error, aborted, waits, 1'b1);
    if (!error || waits > 4 || read_data != 0) begin
      fail($sformatf("resets: access at the second pclk edge after the core reset: apb_pslverr %b after %0d wait cycles, read %h",
                     error, waits, read_data));
    end

    // reset values
    expect_register(CONTROL, 32'h0, "control after core reset");
    expect_register(PICTURE_SIZE, 32'h0, "picture size after core reset");
    expect_register(REF_BASE + 12'h020, 32'h0, "base address after core reset");
    expect_register(MISS_STALL_CYCLES, 32'h0, "miss stall count after core reset");

    // bursts from before the reset keep IDLE low, and with it the layout registers locked
    if (old_outstanding() == 0) begin
      fail("resets: the bursts from before the core reset returned too early to test IDLE");
    end
    read_register(STATUS, status);
    if (old_outstanding() != 0 && status != STATUS_DRAINING) begin
      fail($sformatf("resets: STATUS %h with %0d bursts from before the core reset outstanding, expected %h",
                     status, old_outstanding(), STATUS_DRAINING));
    end
    apb_access(1'b1, ROW_PITCH, 32'h0000_0005, read_data, error, aborted, waits);
    if (!error && old_outstanding() != 0) begin
      fail("resets: ROW_PITCH written while bursts from before the core reset were outstanding");
    end
    if (error) begin
      expect_register(ROW_PITCH, 32'h0, "row pitch after a refused write");
    end

    poll_status(STATUS_IDLE, STATUS_IDLE, 400, "idle after core reset", status);
    if (old_outstanding() != 0) begin
      fail($sformatf("resets: IDLE read 1 with %0d bursts from before the core reset outstanding", old_outstanding()));
    end
    if (status != STATUS_IDLE) begin
      fail($sformatf("resets: STATUS %h after core reset, expected %h", status, STATUS_IDLE));
    end

    // new pictures and commands while old beats return
    new_pictures();
    fabric(2, 10, 100, 0, 0);
    program_cached_layout();
    enable();
    $display("resets: %0d bursts from before the core reset outstanding at enable", old_outstanding());
    for (int index = 0; index < 10; index++) begin
      send(blocks.cached_block(index % 2 == 1, 1'b0));
    end
    send(blocks.split_block(8, 8));
    wait_drained("resets after core reset");

    // apb reset alone in mid-access
    for (int slot = 0; slot < 16; slot++) begin
      saved[slot] = 32'(reference_base[slot]);
    end

    // The split block above evicted some of the cached lines. Fetch them again first, so that rows
    // flow with no fill stall while the apb reset is held.
    send(blocks.cached_block(1'b1, 1'b0));
    wait_drained("resets refill");
    for (int index = 0; index < 30; index++) begin
      send(blocks.cached_block(index % 2 == 1, 1'b0));
    end
    rows = rows_received;
    while (rows_received < rows + 20) begin
      wait_core(1);
    end
    fork
      apb_access(1'b0, REF_BASE + 12'h008, '0, read_data, error, aborted, waits);
      begin
        wait (apb_penable);
        @(negedge pclk);
        #2.7;
        presetn = 1'b0;
      end
    join
    if (!aborted && (error || read_data != saved[2])) begin
      fail($sformatf("resets: read cut by apb reset returned %h, apb_pslverr %b", read_data, error));
    end
    rows = rows_received;
    repeat (5) @(negedge pclk);
    if (rows_received == rows) begin
      fail("resets: no rows delivered during the apb reset");
    end
    presetn = 1'b1;
    apb_access(1'b0, REF_BASE + 12'h008, '0, read_data, error, aborted, waits, 1'b1);
    if (error || read_data != saved[2]) begin
      fail($sformatf("resets: first access after apb reset returned %h, apb_pslverr %b", read_data, error));
    end
    expect_register(CONTROL, 32'h1, "control after apb reset");
    expect_register(PICTURE_SIZE, {3'b000, 13'(picture_height - 1), 3'b000, 13'(picture_width - 1)},
                    "picture size after apb reset");
    for (int slot = 0; slot < 16; slot++) begin
      expect_register(REF_BASE + 12'(4 * slot), saved[slot], "base address after apb reset");
    end
    wait_drained("resets after apb reset");

    // write cut by apb reset
    write_register(CONTROL, 32'h0);
    poll_status(STATUS_IDLE, STATUS_IDLE, 400, "idle original the cut write", status);
    fork
      apb_access(1'b1, REF_BASE + 12'h014, 32'h0a5a_5000, read_data, error, aborted, waits);
      begin
        wait (apb_penable);
        @(negedge pclk);
        #4.1;
        presetn = 1'b0;
      end
    join
    repeat (3) @(negedge pclk);
    presetn = 1'b1;
    apb_access(1'b0, REF_BASE + 12'h014, '0, read_data, error, aborted, waits, 1'b1);
    if (error || (read_data != saved[5] && read_data != 32'h0a5a_5000)) begin
      fail($sformatf("resets: base address %h after a write cut by apb reset (was %h), apb_pslverr %b",
                     read_data, saved[5], error));
    end
    reference_base[5] = read_data[27:0];
    enable();

    address_through_reset();
    both_resets(1'b0);
    both_resets(1'b1);
    for (int variant = 0; variant < 3; variant++) begin
      free_phase_reset(variant);
    end
    fabric_reset();
  endtask

  // run
  initial begin
    longint limit_ns;
    logic [31:0] status;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    blocks = new(32'h2545f491 ^ (32'(seed) * 32'h9e3779b9));
    port_state = port_state ^ (32'(seed) * 32'h85ebca6b);
    for (int slot = 0; slot < 16; slot++) begin
      reference_base[slot] = '0;
    end

    case (test_name)
      "random": limit_ns = 400000;
      "axi_faults", "resets", "backpressure": limit_ns = 300000;
      default: limit_ns = 150000;
    endcase
    fork
      begin
        #(limit_ns * 1.0);
        fail($sformatf("watchdog: run still going at %0d ns", limit_ns));
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "uni_stream": test_uni_stream();
      "latency": test_latency();
      "idle": test_idle();
      "half_load": test_half_load();
      "random": test_random();
      "backpressure": test_backpressure();
      "axi_faults": test_axi_faults();
      "flush_disable": test_flush_disable();
      "apb": test_apb();
      "resets": test_resets();
      default: fail($sformatf("unknown run %s", test_name));
    endcase

    // every run ends drained and idle
    wait_drained("end of run");
    if (enable_state) begin
      poll_status(STATUS_IDLE | STATUS_FLUSH_PENDING | STATUS_DRAINING, STATUS_IDLE, 50, "end of run", status);
    end
    if (!failed) begin
      $display("blocks %0d, rows %0d, bursts %0d, %0d ns", blocks_finished, rows_received, requests_total, $time);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
