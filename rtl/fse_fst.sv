// Flow setup table with its probe, write engine, aging sweep and table generation.
module fse_fst (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         both_reset,
  input  logic         scan_en,
  input  logic         axil_phase,

  // Probe
  input  logic         probe_valid,
  output logic         fst_probe_ready,
  input  logic [4:0]   probe_context,
  input  logic [7:0]   probe_fst_index,
  input  logic [127:0] probe_key,
  input  logic         probe_direction,
  output logic         fst_done_valid,
  output logic [4:0]   fst_done_context,
  output logic         fst_done_hit,
  output logic         fst_done_expired,
  output logic         fst_done_stale,
  output logic [10:0]  fst_done_route_pointer,
  output logic [7:0]   fst_done_generation,

  // Insert and delete requests
  input  logic         fst_request_valid,
  output logic         fst_request_ready,
  input  logic         fst_request_delete,
  input  logic [7:0]   fst_request_index,
  input  logic [127:0] fst_request_key,
  input  logic         fst_request_direction,
  input  logic [10:0]  fst_request_route_pointer,
  input  logic [7:0]   fst_request_generation,

  // Table access
  input  logic         table_valid,
  input  logic         table_write,
  input  logic [1:0]   table_index,
  input  logic [7:0]   table_row,
  input  logic [127:0] table_data,
  output logic         table_done,
  output logic [127:0] table_read_data,

  // Configuration and status
  input  logic [31:0]  age_tick,
  input  logic [7:0]   age_timeout,
  input  logic         generation_bump_request,
  output logic [7:0]   generation,
  output logic [7:0]   age_stamp,
  output logic         fst_clearing,
  output logic         bump_pending,
  output logic         bump_taken,

  // Counter events
  output logic         count_inserts,
  output logic [1:0]   count_deletes,
  output logic         count_evictions,
  output logic [1:0]   count_sweeps,
  output logic         count_drops
);

  localparam logic [2:0] KIND_PROBE       = 3'd0;
  localparam logic [2:0] KIND_INSERT      = 3'd1;
  localparam logic [2:0] KIND_DELETE      = 3'd2;
  localparam logic [2:0] KIND_SWEEP       = 3'd3;
  localparam logic [2:0] KIND_TABLE_READ  = 3'd4;
  localparam logic [2:0] KIND_TABLE_WRITE = 3'd5;

  // A due sweep reaches the port within four more cycles, so visits stay within 16 cycles.
  localparam logic [3:0] SWEEP_DUE_CYCLES = 4'd11;

  // AGE STAMP
  logic [31:0] prescaler;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prescaler <= '0;
      age_stamp <= '0;
    end else if (prescaler >= age_tick) begin
      prescaler <= '0;
      age_stamp <= age_stamp + 8'd1;
    end else begin
      prescaler <= prescaler + 32'd1;
    end
  end

  // CLEAR AFTER CORE RESET
  logic       clearing;
  logic [7:0] clear_pointer;
  logic       clear_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing      <= 1'b1;
      clear_pointer <= '0;
    end else if (clearing) begin
      clear_pointer <= clear_pointer + 8'd1;
      if (clear_pointer == 8'd255) begin
        clearing <= 1'b0;
      end
    end
  end

  assign clear_write  = rst_n && clearing;
  assign fst_clearing = clearing;

  // REQUEST QUEUE
  typedef struct packed {
    logic         remove;
    logic [7:0]   index;
    logic [127:0] key;
    logic         direction;
    logic [10:0]  route_pointer;
    logic [7:0]   generation;
  } request_t;

  request_t     queue_head;
  logic [1:0]   queue_write_pointer;
  logic [1:0]   queue_read_pointer;
  logic [2:0]   queue_count;
  logic         queue_push;
  logic         queue_pop;
  logic         queue_empty;
  logic         queue_full_next;
  logic [3:0]   entry_load;

  assign fst_request_ready = !queue_count[2] && !clearing;
  assign queue_push        = fst_request_valid && fst_request_ready;
  assign queue_empty       = queue_count == 3'd0;
  assign entry_load        = {4{queue_push}} & (4'd1 << queue_write_pointer);

  for (genvar n = 0; n < 4; n++) begin : g_entry
    logic entry_clk;

    fse_clk_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[n]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    request_t entry;

    always_ff @(posedge entry_clk) begin
      entry.remove        <= fst_request_delete;
      entry.index         <= fst_request_index;
      entry.key           <= fst_request_key;
      entry.direction     <= fst_request_direction;
      entry.route_pointer <= fst_request_route_pointer;
      entry.generation    <= fst_request_generation;
    end

  end

  always_comb begin
    case (queue_read_pointer)
      2'd0:    queue_head = g_entry[0].entry;
      2'd1:    queue_head = g_entry[1].entry;
      2'd2:    queue_head = g_entry[2].entry;
      default: queue_head = g_entry[3].entry;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_pointer <= '0;
      queue_read_pointer  <= '0;
      queue_count         <= '0;
    end else begin
      if (queue_push) begin
        queue_write_pointer <= queue_write_pointer + 2'd1;
      end
      if (queue_pop) begin
        queue_read_pointer <= queue_read_pointer + 2'd1;
      end
      queue_count <= queue_count + {2'd0, queue_push} - {2'd0, queue_pop};
    end
  end

  assign queue_full_next = (queue_count == 3'd4 && !queue_pop) ||
                           (queue_count == 3'd3 && queue_push && !queue_pop);

  // TABLE COMMAND SLOT
  // The command is held here because an AXI4-Lite reset may change the fields before done.
  logic         table_pending;
  logic         slot_write;
  logic [1:0]   slot_index;
  logic [7:0]   slot_row;
  logic [127:0] slot_data;
  logic         slot_clk;
  logic         table_issue;

  fse_clk_gate u_slot_gate (
    .clk         (clk),
    .enable      (table_valid),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot_write <= table_write;
    slot_index <= table_index;
    slot_row   <= table_row;
    slot_data  <= table_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_pending <= 1'b0;
    end else if (table_valid) begin
      table_pending <= 1'b1;
    end else if (table_issue) begin
      table_pending <= 1'b0;
    end
  end

  // SWEEP SCHEDULE
  logic [7:0] sweep_pointer;
  logic [3:0] sweep_wait;   // cycles since the last visit
  logic       sweep_due;
  logic       sweep_issue;
  logic       sweep_due_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_pointer <= '0;
      sweep_wait    <= '0;
    end else if (sweep_issue) begin
      sweep_pointer <= sweep_pointer + 8'd1;
      sweep_wait    <= '0;
    end else if (sweep_wait != 4'hF) begin
      sweep_wait <= sweep_wait + 4'd1;
    end
  end

  assign sweep_due      = sweep_wait >= SWEEP_DUE_CYCLES;
  assign sweep_due_next = !sweep_issue && sweep_wait >= SWEEP_DUE_CYCLES - 4'd1;

  // ENGINE CANDIDATE
  // A due sweep goes first, then a table command, then the queue head, and the sweep
  // takes every cycle that is left.
  logic         candidate_sweep;
  logic         candidate_table;
  logic         candidate_queue;
  logic [2:0]   candidate_kind;
  logic [7:0]   candidate_index;
  logic [127:0] candidate_key;
  logic [10:0]  candidate_aux;
  logic         candidate_reads_keys;
  logic         candidate_reads_result;

  assign candidate_sweep = sweep_due || (!table_pending && queue_empty);
  assign candidate_table = !sweep_due && table_pending;
  assign candidate_queue = !sweep_due && !table_pending && !queue_empty;

  always_comb begin
    if (candidate_sweep) begin
      candidate_kind = KIND_SWEEP;
    end else if (candidate_table) begin
      candidate_kind = slot_write ? KIND_TABLE_WRITE : KIND_TABLE_READ;
    end else begin
      candidate_kind = queue_head.remove ? KIND_DELETE : KIND_INSERT;
    end
  end

  always_comb begin
    if (candidate_sweep) begin
      candidate_index = sweep_pointer;
    end else if (candidate_table) begin
      candidate_index = slot_row;
    end else begin
      candidate_index = queue_head.index;
    end
  end

  assign candidate_key = candidate_table ? slot_data : queue_head.key;
  assign candidate_aux = candidate_table ? {9'd0, slot_index} : queue_head.route_pointer;

  assign candidate_reads_keys   = candidate_queue || (candidate_table && !slot_write && !slot_index[1]);
  assign candidate_reads_result = candidate_sweep || candidate_queue ||
                                  (candidate_table && !slot_write && slot_index[1]);

  // PIPELINE REGISTERS
  // Stage 1 holds the operation whose read is on the macro outputs, stage 2 the one
  // whose read data is registered, stage 3 the write of a decided operation.
  logic         s1_valid;
  logic [2:0]   s1_kind;
  logic [7:0]   s1_index;
  logic [127:0] s1_key;
  logic         s1_direction;
  logic [10:0]  s1_aux;   // context, route pointer or table index
  logic [7:0]   s1_generation;

  logic         s2_valid;
  logic [2:0]   s2_kind;
  logic [7:0]   s2_index;
  logic [127:0] s2_key;
  logic         s2_direction;
  logic [10:0]  s2_aux;
  logic [7:0]   s2_generation;

  logic [127:0] read_key [2];
  logic [63:0]  read_result;

  logic         s3_write;
  logic         s3_write_key [2];
  logic         s3_write_result;
  logic [7:0]   s3_index;
  logic [127:0] s3_key;
  logic [63:0]  s3_result;

  // PORT ARBITRATION
  // Stage 3 writes in a cycle claimed one cycle ahead. Otherwise a probe wins, and the
  // engine reads when the probe leaves the port free or the engine has claimed it.
  logic probe_take;
  logic engine_issue;
  logic hazard;
  logic write_next;
  logic claim_next;

  function automatic logic writes_set(input logic [2:0] kind);
    return kind == KIND_INSERT || kind == KIND_DELETE || kind == KIND_SWEEP ||
           kind == KIND_TABLE_WRITE;
  endfunction

  // An operation on a set waits until the write of an earlier one on that set is done.
  assign hazard = (s1_valid && writes_set(s1_kind) && s1_index == candidate_index) ||
                  (s2_valid && writes_set(s2_kind) && s2_index == candidate_index);

  assign probe_take   = probe_valid && fst_probe_ready;
  assign engine_issue = rst_n && !clearing && !s3_write && !probe_take && !hazard;
  assign sweep_issue  = engine_issue && candidate_sweep;
  assign table_issue  = engine_issue && candidate_table;
  assign queue_pop    = engine_issue && candidate_queue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fst_probe_ready <= 1'b0;
    end else begin
      fst_probe_ready <= !claim_next;
    end
  end

  // MACROS
  logic [7:0]  port_address;
  logic        read_keys;
  logic        read_result_row;
  logic [63:0] result_read_data;
  logic [127:0] key_read_data [2];

  assign port_address    = probe_take ? probe_fst_index : (s3_write ? s3_index : candidate_index);
  assign read_keys       = probe_take || (engine_issue && candidate_reads_keys);
  assign read_result_row = probe_take || (engine_issue && candidate_reads_result);

  fse_sram_256x128 u_key_ram0 (
    .clk          (clk),
    .enable       (read_keys || s3_write_key[0]),
    .write_enable (s3_write_key[0]),
    .address      (port_address),
    .write_data   (s3_key),
    .read_data    (key_read_data[0]),
    .test_enable  (scan_en)
  );

  fse_sram_256x128 u_key_ram1 (
    .clk          (clk),
    .enable       (read_keys || s3_write_key[1]),
    .write_enable (s3_write_key[1]),
    .address      (port_address),
    .write_data   (s3_key),
    .read_data    (key_read_data[1]),
    .test_enable  (scan_en)
  );

  fse_sram_256x64 u_result_ram (
    .clk          (clk),
    .enable       (read_result_row || s3_write_result),
    .write_enable (s3_write_result),
    .address      (port_address),
    .write_data   (s3_result),
    .read_data    (result_read_data),
    .test_enable  (scan_en)
  );

  // STAGE 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= probe_take || engine_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (probe_take) begin
      s1_kind       <= KIND_PROBE;
      s1_index      <= probe_fst_index;
      s1_key        <= probe_key;
      s1_direction  <= probe_direction;
      s1_aux        <= {6'd0, probe_context};
      s1_generation <= generation;
    end else begin
      s1_kind       <= candidate_kind;
      s1_index      <= candidate_index;
      s1_key        <= candidate_key;
      s1_direction  <= queue_head.direction;
      s1_aux        <= candidate_aux;
      s1_generation <= queue_head.generation;
    end
  end

  // STAGE 2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_kind       <= s1_kind;
    s2_index      <= s1_index;
    s2_key        <= s1_key;
    s2_direction  <= s1_direction;
    s2_aux        <= s1_aux;
    s2_generation <= s1_generation;
    read_key[0]   <= key_read_data[0];
    read_key[1]   <= key_read_data[1];
    read_result   <= result_read_data;
  end

  // WAY FIELDS
  logic       way_valid [2];
  logic       way_direction [2];
  logic [7:0] way_stamp [2];
  logic [7:0] way_generation [2];
  logic [7:0] way_age [2];
  logic       way_match [2];
  logic       way_expired [2];
  logic       way_captured [2];   // generation captured at the probe
  logic       way_current [2];    // generation now

  for (genvar w = 0; w < 2; w++) begin : g_way
    assign way_valid[w]      = read_result[32*w+31];
    assign way_direction[w]  = read_result[32*w+30];
    assign way_stamp[w]      = read_result[32*w+29 -: 8];
    assign way_generation[w] = read_result[32*w+21 -: 8];
    assign way_age[w]        = age_stamp - way_stamp[w];
    assign way_match[w]      = way_valid[w] && read_key[w] == s2_key;
    assign way_expired[w]    = age_timeout != 8'd0 && way_age[w] >= age_timeout;
    assign way_captured[w]   = way_generation[w] == s2_generation;
    assign way_current[w]    = way_generation[w] == generation;
  end

  // DECISION
  logic        is_probe;
  logic        is_insert;
  logic        is_delete;
  logic        is_sweep;
  logic        is_table_read;
  logic        is_table_write;
  logic        way_hit [2];
  logic        probe_expired;
  logic        probe_stale;
  logic        insert_drop;
  logic        insert_way;
  logic        insert_evict;
  logic        insert_write;
  logic        way_clear [2];
  logic [31:0] new_half;
  logic [63:0] result_next;
  logic        write_key_next [2];
  logic        write_result_next;

  assign is_probe       = s2_valid && s2_kind == KIND_PROBE;
  assign is_insert      = s2_valid && s2_kind == KIND_INSERT;
  assign is_delete      = s2_valid && s2_kind == KIND_DELETE;
  assign is_sweep       = s2_valid && s2_kind == KIND_SWEEP;
  assign is_table_read  = s2_valid && s2_kind == KIND_TABLE_READ;
  assign is_table_write = s2_valid && s2_kind == KIND_TABLE_WRITE;

  // Probe outcome
  for (genvar w = 0; w < 2; w++) begin : g_hit
    assign way_hit[w] = way_match[w] && way_direction[w] == s2_direction && way_captured[w] &&
                        !way_expired[w];
  end

  assign probe_expired = (way_match[0] && way_direction[0] == s2_direction && way_captured[0] &&
                          way_expired[0]) ||
                         (way_match[1] && way_direction[1] == s2_direction && way_captured[1] &&
                          way_expired[1]);
  assign probe_stale   = (way_match[0] && !way_captured[0]) || (way_match[1] && !way_captured[1]);

  // Insert way: the key's own way, else an invalid way, else the older way
  assign insert_drop  = s2_generation != generation;
  assign insert_write = is_insert && !insert_drop;
  assign insert_evict = !way_match[0] && !way_match[1] && way_valid[0] && way_valid[1];

  always_comb begin
    if (way_match[0]) begin
      insert_way = 1'b0;
    end else if (way_match[1]) begin
      insert_way = 1'b1;
    end else if (!way_valid[0]) begin
      insert_way = 1'b0;
    end else if (!way_valid[1]) begin
      insert_way = 1'b1;
    end else begin
      insert_way = way_age[1] > way_age[0];
    end
  end

  // Delete and sweep clears
  for (genvar w = 0; w < 2; w++) begin : g_clear
    assign way_clear[w] = (is_delete && way_match[w]) ||
                          (is_sweep && way_valid[w] && (way_expired[w] || !way_current[w]));
  end

  // Result row
  assign new_half = {1'b1, s2_direction, age_stamp, generation, 3'b000, s2_aux};

  always_comb begin
    if (is_table_write) begin
      result_next = s2_key[63:0];
    end else begin
      result_next[31:0]  = {way_valid[0] && !way_clear[0], read_result[30:0]};
      result_next[63:32] = {way_valid[1] && !way_clear[1], read_result[62:32]};
      if (insert_write && !insert_way) begin
        result_next[31:0] = new_half;
      end
      if (insert_write && insert_way) begin
        result_next[63:32] = new_half;
      end
    end
  end

  assign write_key_next[0]  = (insert_write && !insert_way) ||
                              (is_table_write && s2_aux[1:0] == 2'd0);
  assign write_key_next[1]  = (insert_write && insert_way) ||
                              (is_table_write && s2_aux[1:0] == 2'd1);
  assign write_result_next  = insert_write || way_clear[0] || way_clear[1] ||
                              (is_table_write && s2_aux[1]);

  assign write_next = clear_write || write_key_next[0] || write_key_next[1] || write_result_next;

  // The engine claims the next cycle for its write, and for a read when the sweep is due
  // or the queue is full.
  assign claim_next = write_next || sweep_due_next || queue_full_next;

  // STAGE 3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_write        <= 1'b0;
      s3_write_key[0] <= 1'b0;
      s3_write_key[1] <= 1'b0;
      s3_write_result <= 1'b0;
    end else if (clear_write) begin
      s3_write        <= 1'b1;
      s3_write_key[0] <= 1'b0;
      s3_write_key[1] <= 1'b0;
      s3_write_result <= 1'b1;
    end else begin
      s3_write        <= write_next;
      s3_write_key[0] <= write_key_next[0];
      s3_write_key[1] <= write_key_next[1];
      s3_write_result <= write_result_next;
    end
  end

  always_ff @(posedge clk) begin
    s3_key <= s2_key;
    if (clear_write) begin
      s3_index  <= clear_pointer;
      s3_result <= '0;
    end else begin
      s3_index  <= s2_index;
      s3_result <= result_next;
    end
  end

  // PROBE DONE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fst_done_valid   <= 1'b0;
      fst_done_hit     <= 1'b0;
      fst_done_expired <= 1'b0;
      fst_done_stale   <= 1'b0;
    end else begin
      fst_done_valid   <= is_probe;
      fst_done_hit     <= is_probe && (way_hit[0] || way_hit[1]);
      fst_done_expired <= is_probe && probe_expired;
      fst_done_stale   <= is_probe && probe_stale;
    end
  end

  always_ff @(posedge clk) begin
    fst_done_context       <= s2_aux[4:0];
    fst_done_route_pointer <= way_hit[0] ? read_result[10:0] : read_result[42:32];
    fst_done_generation    <= s2_generation;
  end

  // TABLE DONE
  logic read_data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_done <= 1'b0;
    end else begin
      table_done <= is_table_read || is_table_write;
    end
  end

  fse_clk_gate u_read_data_gate (
    .clk         (clk),
    .enable      (is_table_read),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    if (s2_aux[1]) begin
      table_read_data <= {64'd0, read_result};
    end else begin
      table_read_data <= read_key[s2_aux[0]];
    end
  end

  // COUNTER EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_inserts   <= 1'b0;
      count_deletes   <= '0;
      count_evictions <= 1'b0;
      count_sweeps    <= '0;
      count_drops     <= 1'b0;
    end else begin
      count_inserts   <= insert_write;
      count_deletes   <= is_delete ? {way_clear[0] && way_clear[1], way_clear[0] ^ way_clear[1]} : 2'd0;
      count_evictions <= insert_write && insert_evict;
      count_sweeps    <= is_sweep ? {way_clear[0] && way_clear[1], way_clear[0] ^ way_clear[1]} : 2'd0;
      count_drops     <= is_insert && insert_drop;
    end
  end

  // GENERATION
  // A bump waits until a whole sweep pass has started and ended after the previous bump or
  // the clear, so no way older than the previous generation survives it.
  logic pass_started;
  logic pass_complete;
  logic bump_take;

  assign bump_take = bump_pending && pass_complete;

  always_ff @(posedge clk) begin
    if (!rst_n || bump_take) begin
      pass_started  <= 1'b0;
      pass_complete <= 1'b0;
    end else if (sweep_issue) begin
      if (sweep_pointer == 8'd0) begin
        pass_started <= 1'b1;
      end
      if (sweep_pointer == 8'd255 && pass_started) begin
        pass_complete <= 1'b1;
      end
    end
  end

  // A bump request lasts one axil_clk cycle, so it is taken in the core cycle that ends
  // on an axil_clk edge.
  assign bump_taken = !both_reset && bump_pending && pass_complete;

  always_ff @(posedge clk) begin
    if (both_reset) begin
      generation   <= '0;
      bump_pending <= 1'b0;
    end else if (bump_pending) begin
      if (pass_complete) begin
        generation   <= generation + 8'd1;
        bump_pending <= 1'b0;
      end
    end else if (generation_bump_request && axil_phase) begin
      bump_pending <= 1'b1;
    end
  end

endmodule
