module pmc_ref_cache
  import pmc_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      reset,
  input  logic                                      scan_en,

  input  logic                                      context_load,
  input  logic                                      context_load_index,
  input  logic [3:0]                                load_reference,
  input  logic [7:0]                                load_line_x_left,
  input  logic [7:0]                                load_line_x_right,
  input  logic [10:0]                               load_line_y_first,
  input  logic [2:0]                                load_line_y_count_m1,
  input  logic                                      context_release,
  input  logic                                      context_release_index,

  input  logic                                      lookup_context,
  input  logic [2:0]                                lookup_line_offset,
  input  logic                                      lookup_even_right,
  input  logic [1:0]                                lookup_component,
  input  logic [1:0]                                lookup_row_low,
  output logic                                      lookup_present,
  output logic                                      lookup_conflict,
  input  logic                                      row_issue,

  input  logic                                      flush_apply,

  output logic                                      fetch_valid,
  input  logic                                      fetch_ready,
  output logic [3:0]                                fetch_line,
  output logic [TAG_BITS-1:0]                       fetch_tag,

  input  logic                                      beat_valid,
  input  logic [2:0]                                beat_bank,
  input  logic [3:0]                                beat_line,
  input  logic [1:0]                                beat_row,
  input  logic                                      beat_error,
  input  logic                                      beat_line_done,
  input  logic [WORD_SAMPLES*SAMPLE_BITS-1:0]       beat_data,

  output logic                                      cache_idle,
  output logic                                      fill_error,

  output logic [BANKS*WORD_SAMPLES*SAMPLE_BITS-1:0] bank_rdata
);

  localparam int CONTEXTS = 2;
  localparam int MAP_ROWS = 5;
  localparam int WORD_BITS = WORD_SAMPLES * SAMPLE_BITS;

  // line state
  logic [TAG_BITS-1:0] tag [LINES];
  logic [LINES-1:0]    tag_valid;
  logic [LINES-1:0]    filling;
  logic [LINES-1:0]    fill_failed;
  logic [LINES-1:0]    pin [CONTEXTS];
  logic [LINES-1:0]    pinned;
  logic [LINES-1:0]    evictable;
  logic [LINES-1:0]    line_ready;

  assign pinned = pin[0] | pin[1];
  assign evictable = ~pinned & ~filling;
  assign line_ready = tag_valid & ~filling;

  // contexts as loaded, waiting for the resolver
  logic                context_loaded [CONTEXTS];
  logic                context_taken [CONTEXTS];
  logic [2:0]          context_resolved [CONTEXTS];
  logic [3:0]          context_reference [CONTEXTS];
  logic [7:0]          context_line_x_left [CONTEXTS];
  logic [7:0]          context_line_x_right [CONTEXTS];
  logic [10:0]         context_line_y_first [CONTEXTS];
  logic [2:0]          context_line_y_count_m1 [CONTEXTS];
  logic [3:0]          map_left [CONTEXTS][MAP_ROWS];
  logic [3:0]          map_right [CONTEXTS][MAP_ROWS];

  // resolver job: one context, one line row at a time, keys in registers
  logic                take_pointer;
  logic                take_stored;
  logic                take_direct;
  logic                take;
  logic                job_valid;
  logic                job_context;
  logic [2:0]          job_row;
  logic [2:0]          job_rows_m1;
  logic                job_single;
  logic [TAG_BITS-1:0] key_left;
  logic [TAG_BITS-1:0] key_right;
  logic                job_last_row;
  logic                job_finished;
  logic                left_done;
  logic                right_done;
  logic [LINES-1:0]    hit_left_vector;
  logic [LINES-1:0]    hit_right_vector;
  logic                hit_left;
  logic                hit_right;
  logic [3:0]          hit_left_line;
  logic [3:0]          hit_right_line;
  logic                need_left;
  logic                need_right;
  logic [3:0]          victim;
  logic                victim_valid;
  logic                victim_usable;
  logic                allocate_left;
  logic                allocate_right;
  logic                allocate;
  logic [TAG_BITS-1:0] allocate_tag;
  logic                write_left;
  logic                write_right;
  logic [3:0]          left_line;
  logic [3:0]          right_line;
  logic                row_resolved;
  logic [LINES-1:0]    touch;

  function automatic logic [3:0] encode(input logic [LINES-1:0] vector);
    logic [3:0] result;
    result = '0;
    for (int index = 0; index < LINES; index++) begin
      if (vector[index]) begin
        result = result | 4'(index);
      end
    end
    return result;
  endfunction

  // take the next context in load order, straight from the load when idle
  assign job_last_row = (job_row == job_rows_m1);
  assign job_finished = row_resolved && job_last_row;
  assign take_stored = context_loaded[take_pointer] && !context_taken[take_pointer];
  assign take_direct = context_load && (context_load_index == take_pointer);
  assign take = (!job_valid || job_finished) && (take_stored || take_direct);

  always_ff @(posedge clk) begin
    if (reset) begin
      take_pointer <= 1'b0;
      job_valid <= 1'b0;
      job_context <= 1'b0;
      job_row <= '0;
      left_done <= 1'b0;
      right_done <= 1'b0;
    end else begin
      if (take) begin
        take_pointer <= !take_pointer;
        job_valid <= 1'b1;
        job_context <= take_pointer;
        job_row <= '0;
      end else if (job_finished) begin
        job_valid <= 1'b0;
      end else if (row_resolved) begin
        job_row <= job_row + 3'd1;
      end
      if (take || row_resolved) begin
        left_done <= 1'b0;
        right_done <= 1'b0;
      end else begin
        left_done <= left_done || write_left;
        right_done <= right_done || write_right;
      end
    end
  end

  logic job_clock;

  pmc_clock_gate u_job_gate (
    .clk         (clk),
    .enable      (take || row_resolved),
    .test_enable (scan_en),
    .gated_clk   (job_clock)
  );

  always_ff @(posedge job_clock) begin
    if (take && take_stored) begin
      job_rows_m1 <= context_line_y_count_m1[take_pointer];
      job_single <= (context_line_x_left[take_pointer] == context_line_x_right[take_pointer]);
      key_left <= {context_reference[take_pointer], context_line_y_first[take_pointer], context_line_x_left[take_pointer]};
      key_right <= {context_reference[take_pointer], context_line_y_first[take_pointer], context_line_x_right[take_pointer]};
    end else if (take) begin
      job_rows_m1 <= load_line_y_count_m1;
      job_single <= (load_line_x_left == load_line_x_right);
      key_left <= {load_reference, load_line_y_first, load_line_x_left};
      key_right <= {load_reference, load_line_y_first, load_line_x_right};
    end else begin
      key_left[18:8] <= key_left[18:8] + 11'd1;
      key_right[18:8] <= key_right[18:8] + 11'd1;
    end
  end

  // tag compare, a line that failed its fill is never hit again
  always_comb begin
    for (int index = 0; index < LINES; index++) begin
      hit_left_vector[index] = tag_valid[index] && !fill_failed[index] && (tag[index] == key_left);
      hit_right_vector[index] = tag_valid[index] && !fill_failed[index] && (tag[index] == key_right);
    end
  end

  assign hit_left = |hit_left_vector;
  assign hit_right = |hit_right_vector;
  assign hit_left_line = encode(hit_left_vector);
  assign hit_right_line = encode(hit_right_vector);

  assign need_left = job_valid && !left_done;
  assign need_right = job_valid && !right_done && !job_single;

  // the victim register is a cycle old, so it is checked against the present
  // flags, and nothing is allocated in a cycle in which a side hits, because
  // the line hit may be the victim
  assign victim_usable = victim_valid && evictable[victim];
  assign allocate_left = need_left && !hit_left && victim_usable && !(need_right && hit_right);
  assign allocate_right = need_right && !hit_right && victim_usable && !allocate_left && !(need_left && hit_left);
  assign allocate = allocate_left || allocate_right;
  assign allocate_tag = allocate_left ? key_left : key_right;

  assign left_line = hit_left ? hit_left_line : victim;
  assign right_line = hit_right ? hit_right_line : victim;
  assign write_left = need_left && (hit_left || allocate_left);
  assign write_right = need_right && (hit_right || allocate_right);

  assign row_resolved = job_valid && (left_done || write_left) && (job_single || right_done || write_right);

  always_comb begin
    for (int index = 0; index < LINES; index++) begin
      touch[index] = (write_left && (left_line == 4'(index))) || (write_right && (right_line == 4'(index)));
    end
  end

  // context state
  for (genvar context_index = 0; context_index < CONTEXTS; context_index++) begin : g_context
    logic load_here;
    logic job_here;
    logic context_clock;

    assign load_here = context_load && (context_load_index == 1'(context_index));
    assign job_here = job_valid && (job_context == 1'(context_index));

    always_ff @(posedge clk) begin
      if (reset) begin
        context_loaded[context_index] <= 1'b0;
        context_taken[context_index] <= 1'b0;
        context_resolved[context_index] <= '0;
        pin[context_index] <= '0;
      end else begin
        if (load_here) begin
          context_loaded[context_index] <= 1'b1;
          context_taken[context_index] <= take && take_direct;
          context_resolved[context_index] <= '0;
        end else begin
          if (take && (take_pointer == 1'(context_index))) begin
            context_taken[context_index] <= 1'b1;
          end
          if (job_here && row_resolved) begin
            context_resolved[context_index] <= context_resolved[context_index] + 3'd1;
          end
        end
        if (context_release && (context_release_index == 1'(context_index))) begin
          context_loaded[context_index] <= 1'b0;
          pin[context_index] <= '0;
        end else if (job_here) begin
          pin[context_index] <= pin[context_index] | touch;
        end
      end
    end

    pmc_clock_gate u_context_gate (
      .clk         (clk),
      .enable      (load_here),
      .test_enable (scan_en),
      .gated_clk   (context_clock)
    );

    logic [3:0]  stored_reference;
    logic [7:0]  stored_line_x_left;
    logic [7:0]  stored_line_x_right;
    logic [10:0] stored_line_y_first;
    logic [2:0]  stored_line_y_count_m1;

    always_ff @(posedge context_clock) begin
      stored_reference <= load_reference;
      stored_line_x_left <= load_line_x_left;
      stored_line_x_right <= load_line_x_right;
      stored_line_y_first <= load_line_y_first;
      stored_line_y_count_m1 <= load_line_y_count_m1;
    end

    assign context_reference[context_index] = stored_reference;
    assign context_line_x_left[context_index] = stored_line_x_left;
    assign context_line_x_right[context_index] = stored_line_x_right;
    assign context_line_y_first[context_index] = stored_line_y_first;
    assign context_line_y_count_m1[context_index] = stored_line_y_count_m1;

    // line map, one gate for each line row
    for (genvar map_row = 0; map_row < MAP_ROWS; map_row++) begin : g_map
      logic       map_here;
      logic       map_clock;
      logic [3:0] stored_left;
      logic [3:0] stored_right;

      assign map_here = job_here && (job_row == 3'(map_row));

      pmc_clock_gate u_map_gate (
        .clk         (clk),
        .enable      (map_here && (write_left || write_right)),
        .test_enable (scan_en),
        .gated_clk   (map_clock)
      );

      // a window inside one line column maps both sides to the same line
      always_ff @(posedge map_clock) begin
        if (write_left) begin
          stored_left <= left_line;
        end
        if (write_right) begin
          stored_right <= right_line;
        end else if (write_left && job_single) begin
          stored_right <= left_line;
        end
      end

      assign map_left[context_index][map_row] = stored_left;
      assign map_right[context_index][map_row] = stored_right;
    end
  end

  // line flags
  for (genvar line = 0; line < LINES; line++) begin : g_line
    logic                allocate_here;
    logic                tag_clock;
    logic [TAG_BITS-1:0] stored_tag;

    assign allocate_here = allocate && (victim == 4'(line));

    always_ff @(posedge clk) begin
      if (reset) begin
        tag_valid[line] <= 1'b0;
        filling[line] <= 1'b0;
        fill_failed[line] <= 1'b0;
      end else if (flush_apply) begin
        tag_valid[line] <= 1'b0;
        fill_failed[line] <= 1'b0;
      end else if (allocate_here) begin
        tag_valid[line] <= 1'b1;
        filling[line] <= 1'b1;
        fill_failed[line] <= 1'b0;
      end else begin
        if (beat_valid && beat_line_done && (beat_line == 4'(line))) begin
          filling[line] <= 1'b0;
        end
        if (beat_valid && beat_error && (beat_line == 4'(line))) begin
          fill_failed[line] <= 1'b1;
        end
        // a failed line is dropped once no pass holds it
        if (tag_valid[line] && fill_failed[line] && !pinned[line] && !filling[line]) begin
          tag_valid[line] <= 1'b0;
          fill_failed[line] <= 1'b0;
        end
      end
    end

    pmc_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (allocate_here),
      .test_enable (scan_en),
      .gated_clk   (tag_clock)
    );

    always_ff @(posedge tag_clock) begin
      stored_tag <= allocate_tag;
    end

    assign tag[line] = stored_tag;
  end

  // least recently used order, older[i][j] set when line i was used before line j
  logic [LINES-1:0] older [LINES];
  logic [LINES-1:0] free;
  logic [LINES-1:0] candidate;
  logic [LINES-1:0] oldest;
  logic [3:0]       free_line;
  logic [3:0]       victim_next;
  logic             age_clock;

  pmc_clock_gate u_age_gate (
    .clk         (clk),
    .enable      (reset || write_left || write_right),
    .test_enable (scan_en),
    .gated_clk   (age_clock)
  );

  // only the upper triangle is stored, the lower one is its complement
  always_ff @(posedge age_clock) begin
    for (int row = 0; row < LINES; row++) begin
      for (int column = 0; column < LINES; column++) begin
        if (column > row) begin
          if (reset) begin
            older[row][column] <= 1'b0;
          end else if (touch[row] && touch[column]) begin
            older[row][column] <= 1'b1;
          end else if (touch[row]) begin
            older[row][column] <= 1'b0;
          end else if (touch[column]) begin
            older[row][column] <= 1'b1;
          end
        end
      end
    end
  end

  assign free = evictable & ~tag_valid;
  assign candidate = evictable & tag_valid;

  always_comb begin
    for (int row = 0; row < LINES; row++) begin
      oldest[row] = candidate[row];
      for (int column = 0; column < LINES; column++) begin
        if (column > row) begin
          oldest[row] = oldest[row] && (!candidate[column] || older[row][column]);
        end else if (column < row) begin
          oldest[row] = oldest[row] && (!candidate[column] || !older[column][row]);
        end
      end
    end
  end

  always_comb begin
    free_line = '0;
    for (int index = LINES - 1; index >= 0; index--) begin
      if (free[index]) begin
        free_line = 4'(index);
      end
    end
  end

  assign victim_next = (free != '0) ? free_line : encode(oldest);

  always_ff @(posedge clk) begin
    if (reset) begin
      victim <= '0;
      victim_valid <= 1'b0;
    end else begin
      victim <= victim_next;
      victim_valid <= (evictable != '0);
    end
  end

  // lines waiting for their fill, in allocation order
  logic [3:0] fetch_entry [LINES];
  logic [3:0] fetch_write_pointer;
  logic [3:0] fetch_read_pointer;
  logic [4:0] fetch_count;
  logic       fetch_pop;
  logic       fetch_clock;

  assign fetch_pop = fetch_valid && fetch_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_write_pointer <= '0;
      fetch_read_pointer <= '0;
      fetch_count <= '0;
    end else begin
      fetch_count <= fetch_count + 5'(allocate) - 5'(fetch_pop);
      if (allocate) begin
        fetch_write_pointer <= fetch_write_pointer + 4'd1;
      end
      if (fetch_pop) begin
        fetch_read_pointer <= fetch_read_pointer + 4'd1;
      end
    end
  end

  pmc_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (allocate),
    .test_enable (scan_en),
    .gated_clk   (fetch_clock)
  );

  always_ff @(posedge fetch_clock) begin
    fetch_entry[fetch_write_pointer] <= victim;
  end

  assign fetch_valid = (fetch_count != '0);
  assign fetch_line = fetch_entry[fetch_read_pointer];
  assign fetch_tag = tag[fetch_line];

  // row lookup at stage A
  logic [3:0] row_left;
  logic [3:0] row_right;
  logic [3:0] even_line;
  logic [3:0] odd_line;
  logic       row_resolved_here;

  always_comb begin
    row_left = map_left[lookup_context][0];
    row_right = map_right[lookup_context][0];
    for (int map_row = 1; map_row < MAP_ROWS; map_row++) begin
      if (lookup_line_offset == 3'(map_row)) begin
        row_left = map_left[lookup_context][map_row];
        row_right = map_right[lookup_context][map_row];
      end
    end
  end

  assign even_line = lookup_even_right ? row_right : row_left;
  assign odd_line = row_left;
  assign row_resolved_here = (lookup_line_offset < context_resolved[lookup_context]);
  assign lookup_present = row_resolved_here && line_ready[even_line] && line_ready[odd_line];

  // a beat in the port register is written on the next edge but one, the
  // same edge at which a row issued now would read
  assign lookup_conflict = beat_valid && (beat_bank[2:1] == lookup_component);

  // bank ports, registered at stage I
  logic                         bank_enable [BANKS];
  logic                         bank_write [BANKS];
  logic [BANK_ADDRESS_BITS-1:0] bank_address [BANKS];
  logic [WORD_BITS-1:0]         write_data;
  logic                         write_clock;

  pmc_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_data <= beat_data;
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic                         read_here;
    logic                         write_here;
    logic                         address_clock;
    logic [BANK_ADDRESS_BITS-1:0] stored_address;

    assign read_here = row_issue && (lookup_component == 2'(bank / 2));
    assign write_here = beat_valid && (beat_bank == 3'(bank));

    always_ff @(posedge clk) begin
      if (reset) begin
        bank_enable[bank] <= 1'b0;
        bank_write[bank] <= 1'b0;
      end else begin
        bank_enable[bank] <= read_here || write_here;
        bank_write[bank] <= write_here;
      end
    end

    pmc_clock_gate u_address_gate (
      .clk         (clk),
      .enable      (read_here || write_here),
      .test_enable (scan_en),
      .gated_clk   (address_clock)
    );

    always_ff @(posedge address_clock) begin
      if (write_here) begin
        stored_address <= {beat_line, beat_row};
      end else if (bank % 2 == 0) begin
        stored_address <= {even_line, lookup_row_low};
      end else begin
        stored_address <= {odd_line, lookup_row_low};
      end
    end

    assign bank_address[bank] = stored_address;

    pmc_bank u_bank (
      .clk          (clk),
      .chip_enable  (bank_enable[bank]),
      .write_enable (bank_write[bank]),
      .address      (bank_address[bank]),
      .write_data   (write_data),
      .read_data    (bank_rdata[WORD_BITS*bank +: WORD_BITS])
    );
  end

  // status
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_error <= 1'b0;
    end else begin
      fill_error <= beat_valid && beat_error;
    end
  end

  assign cache_idle = (filling == '0);

endmodule
