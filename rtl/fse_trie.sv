// Trie banks with four interleaved walk slots, the step units and route reads.
module fse_trie (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            walk_valid,
  output logic            walk_ready,
  input  logic [4:0]      walk_context,
  input  logic [3:0]      walk_hit,             // group 1 in bit 0
  input  logic [3:0]      walk_collision,
  input  logic [3:0][7:0] walk_root,
  input  logic [31:0]     walk_dst_ip,

  input  logic            route_valid,
  output logic            route_ready,
  input  logic [4:0]      route_context,
  input  logic [10:0]     route_pointer,

  output logic            walk_done_valid,
  output logic [4:0]      walk_done_context,
  output logic [1:0]      walk_done_status,
  output logic [31:0]     walk_done_route,
  output logic [5:0]      walk_done_prefix_length,
  output logic [10:0]     walk_done_route_pointer,

  input  logic            table_valid,
  input  logic            table_write,
  input  logic            table_index,          // bank
  input  logic [7:0]      table_row,
  input  logic [127:0]    table_data,
  output logic            table_done,
  output logic [127:0]    table_read_data
);

  localparam logic [1:0] MATCHED = 2'd0;
  localparam logic [1:0] NO_ROUTE = 2'd1;
  localparam logic [1:0] COLLISION = 2'd2;

  // Slot states
  localparam logic [3:0] FREE = 4'd0;
  localparam logic [3:0] ROOT_WAIT = 4'd1;     // root read at the next bank 0 cycle
  localparam logic [3:0] ROOT = 4'd2;          // root read, step 0 follows
  localparam logic [3:0] CHILD = 4'd3;         // child read, step 1 follows
  localparam logic [3:0] RESULT0 = 4'd4;       // result read in bank 0
  localparam logic [3:0] READ0_WAIT = 4'd5;    // route read in bank 0 at the next bank 0 cycle
  localparam logic [3:0] READ1_WAIT = 4'd6;    // result read in bank 1 at the next bank 1 cycle
  localparam logic [3:0] RESULT1 = 4'd7;       // result read in bank 1
  localparam logic [3:0] DONE_WAIT = 4'd8;     // no route or collision, reported at the next done edge
  localparam logic [3:0] TABLE_WAIT = 4'd9;
  localparam logic [3:0] TABLE_ACCESS = 4'd10;

  // Highest group below limit with a hit or a collision, as {hit, collision, group}
  function automatic logic [3:0] next_group(input logic [3:0] hit, input logic [3:0] collision,
                                            input logic [2:0] limit);
    logic [3:0] result;
    result = 4'd0;
    for (int g = 0; g < 4; g++) begin
      if ((3'(g) < limit) && (hit[g] || collision[g])) begin
        result = {hit[g], collision[g], 2'(g)};
      end
    end
    return result;
  endfunction

  // First free slot, trying the slots from first upwards.
  function automatic logic [3:0] first_free(input logic [3:0] free, input logic [1:0] first);
    logic [3:0] pick;
    pick = 4'd0;
    for (int i = 3; i >= 0; i--) begin
      if (free[first + 2'(i)]) begin
        pick = 4'd0;
        pick[first + 2'(i)] = 1'b1;
      end
    end
    return pick;
  endfunction

  // Position of the prefix with l extra bits: 2**l - 1 + nibble[3:4-l]
  function automatic logic [3:0] prefix_position(input logic [3:0] nibble, input int l);
    return 4'((1 << l) - 1) + 4'(nibble >> (4 - l));
  endfunction

  // Adder tree, so the step sees four adder levels rather than a chain
  function automatic logic [4:0] count_ones(input logic [15:0] bits);
    logic [7:0][1:0] pairs;
    logic [3:0][2:0] quads;
    logic [1:0][3:0] octets;
    for (int i = 0; i < 8; i++) begin
      pairs[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      quads[i] = {1'b0, pairs[2*i]} + {1'b0, pairs[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      octets[i] = {1'b0, quads[2*i]} + {1'b0, quads[2*i+1]};
    end
    return {1'b0, octets[0]} + {1'b0, octets[1]};
  endfunction

  // FRAME
  // Slot k owns bank 0 in the cycles with phase k and bank 1 in those with phase k + 2.
  logic [1:0] phase;
  logic [1:0] bank0_owner;
  logic [1:0] bank1_owner;
  logic [1:0] done_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  assign bank0_owner = phase + 2'd1;
  assign bank1_owner = phase + 2'd3;
  assign done_slot = phase + 2'd3;

  // TABLE COMMAND
  logic         table_clk;
  logic         table_pending;
  logic         table_write_q;
  logic         table_bank;
  logic [7:0]   table_row_q;
  logic [127:0] table_data_q;

  fse_clk_gate u_table_gate (
    .clk         (clk),
    .enable      (table_valid),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    table_write_q <= table_write;
    table_bank <= table_index;
    table_row_q <= table_row;
    table_data_q <= table_data;
  end

  // SLOT ALLOCATION
  // A waiting table command takes the next free slot. With one slot left, walks and route
  // reads take turns by cycle parity so that ready never depends on the other request.
  logic [3:0][3:0]   state;
  logic [3:0]        free;
  logic [2:0]        free_count;
  logic [2:0]        available;
  logic [3:0]        table_pick;
  logic [3:0]        walk_choice;
  logic [3:0]        walk_pick;
  logic [3:0]        route_free;
  logic [3:0]        route_pick;
  logic [3:0]        walk_first;

  always_comb begin
    free_count = 3'd0;
    for (int k = 0; k < 4; k++) begin
      free[k] = (state[k] == FREE);
      free_count = free_count + 3'(free[k]);
    end
  end

  assign available = (table_pending && (free_count != 3'd0)) ? free_count - 3'd1 : free_count;
  assign walk_ready = (available >= 3'd2) || ((available == 3'd1) && !phase[0]);
  assign route_ready = (available >= 3'd2) || ((available == 3'd1) && phase[0]);

  // The route read avoids the walk's slot whenever two slots are available, whether or not a
  // walk comes, so that walk_valid stays out of the route pick.
  assign table_pick = table_pending ? first_free(free, table_bank ? bank1_owner : bank0_owner) : 4'd0;
  assign walk_choice = first_free(free & ~table_pick, bank0_owner);
  assign walk_pick = (walk_valid && walk_ready) ? walk_choice : 4'd0;
  assign route_free = (available >= 3'd2) ? free & ~table_pick & ~walk_choice : free & ~table_pick;
  assign route_pick = (route_valid && route_ready)
                      ? first_free(route_free, route_pointer[10] ? bank1_owner : bank0_owner)
                      : 4'd0;
  assign walk_first = next_group(walk_hit, walk_collision, 3'd4);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_pending <= 1'b0;
    end else if (table_valid) begin
      table_pending <= 1'b1;
    end else if (table_pick != 4'd0) begin
      table_pending <= 1'b0;
    end
  end

  // STEP UNITS
  // Step 0 works on the root in node register 0 and drives bank 1, step 1 works on the child
  // in node register 1 and drives bank 0. Node fields sit in bits 127:79.
  logic [1:0][127:0]      node;
  logic [1:0][3:1][14:0]  prefix_select;   // bit of the prefix with l extra bits
  logic [1:0][3:1][14:0]  prefix_below;    // bits below it
  logic [15:0]            child_select;
  logic [15:0]            child_below;
  logic [1:0]        step_active;
  logic [1:0]        step_match;
  logic [1:0][1:0]   step_extra_bits;
  logic [1:0][9:0]   step_result_index;
  logic [1:0][7:0]   step_row;
  logic              child_exists;
  logic [7:0]        restart_root;
  logic              restart_hit;

  for (genvar b = 0; b < 2; b++) begin : g_step
    logic [14:0]     prefix_bitmap;
    logic [9:0]      result_base;
    logic [3:0]      candidate;
    logic [3:0][4:0] level_count;
    logic [4:0]      count;

    assign prefix_bitmap = node[b][111:97];
    assign result_base = node[b][88:79];

    // The set bits below each candidate are counted in parallel and the longest match
    // picks one count, which keeps the priority logic off the counting path.
    assign candidate[0] = prefix_bitmap[0];
    assign level_count[0] = 5'd0;

    for (genvar l = 1; l < 4; l++) begin : g_level
      assign candidate[l] = |(prefix_bitmap & prefix_select[b][l]);
      assign level_count[l] = count_ones({1'b0, prefix_bitmap & prefix_below[b][l]});
    end

    always_comb begin
      count = level_count[0];
      step_extra_bits[b] = 2'd0;
      if (candidate[3]) begin
        count = level_count[3];
        step_extra_bits[b] = 2'd3;
      end else if (candidate[2]) begin
        count = level_count[2];
        step_extra_bits[b] = 2'd2;
      end else if (candidate[1]) begin
        count = level_count[1];
        step_extra_bits[b] = 2'd1;
      end
    end

    assign step_match[b] = |candidate;
    assign step_result_index[b] = result_base + 10'(count);
  end

  // Child of the root
  logic [15:0] child_bitmap;
  logic [7:0]  child_base;
  logic [7:0]  child_row;

  assign child_bitmap = node[0][127:112];
  assign child_base = node[0][96:89];
  assign child_exists = |(child_bitmap & child_select);
  assign child_row = child_base + 8'(count_ones(child_bitmap & child_below));

  assign step_row[0] = child_exists ? child_row : step_result_index[0][9:2];
  assign step_row[1] = step_match[1] ? step_result_index[1][9:2] : restart_root;

  // SLOTS
  logic [3:0][4:0]      slot_context;
  logic [3:0][31:0]     slot_dst_ip;
  logic [3:0][3:0]      slot_hit;
  logic [3:0][3:0]      slot_collision;
  logic [3:0][3:0][7:0] slot_root;
  logic [3:0][1:0]      slot_group;
  logic [3:0]           slot_root_match;
  logic [3:0][10:0]     slot_pointer;
  logic [3:0][5:0]      slot_length;
  logic [3:0][1:0]      slot_status;
  logic [3:0][3:0]      slot_next;
  logic [3:0][1:0]      slot_next_group;
  logic [3:0]           slot_next_hit;
  logic [3:0][7:0]      slot_result_row;
  logic [3:0][1:0]      slot_result_word;
  logic [3:0][3:0]      slot_root_nibble;
  logic [3:0][3:0]      slot_child_nibble;
  logic [3:0]           table_access;

  for (genvar k = 0; k < 4; k++) begin : g_slot
    logic            request_clk;
    logic            at_bank0;
    logic            at_done;
    logic            at_bank1;
    logic [5:0]      base_length;
    logic [4:0]      context_q;
    logic [31:0]     dst_ip;
    logic [3:0]      hit;
    logic [3:0]      collision;
    logic [3:0][7:0] root;

    // Request fields
    fse_clk_gate u_request_gate (
      .clk         (clk),
      .enable      (walk_pick[k] || route_pick[k]),
      .test_enable (scan_en),
      .gated_clk   (request_clk)
    );

    always_ff @(posedge request_clk) begin
      context_q <= walk_pick[k] ? walk_context : route_context;
      dst_ip <= walk_dst_ip;
      hit <= walk_hit;
      collision <= walk_collision;
      root <= walk_root;
    end

    assign slot_context[k] = context_q;
    assign slot_dst_ip[k] = dst_ip;
    assign slot_hit[k] = hit;
    assign slot_collision[k] = collision;
    assign slot_root[k] = root;

    // Derived walk fields
    assign slot_next[k] = next_group(slot_hit[k], slot_collision[k], {1'b0, slot_group[k]});
    assign slot_next_group[k] = slot_next[k][1:0];
    assign slot_next_hit[k] = slot_next[k][3];
    assign slot_result_row[k] = slot_pointer[k][9:2];
    assign slot_result_word[k] = slot_pointer[k][1:0];

    always_comb begin
      case (slot_group[k])
        2'd0: slot_root_nibble[k] = slot_dst_ip[k][30:27];
        2'd1: slot_root_nibble[k] = slot_dst_ip[k][22:19];
        2'd2: slot_root_nibble[k] = slot_dst_ip[k][14:11];
        default: slot_root_nibble[k] = slot_dst_ip[k][6:3];
      endcase
      case (slot_group[k])
        2'd0: slot_child_nibble[k] = slot_dst_ip[k][26:23];
        2'd1: slot_child_nibble[k] = slot_dst_ip[k][18:15];
        2'd2: slot_child_nibble[k] = slot_dst_ip[k][10:7];
        default: slot_child_nibble[k] = {slot_dst_ip[k][2:0], 1'b0};
      endcase
    end

    assign base_length = {1'b0, slot_group[k], 3'd1};
    assign at_bank0 = (phase == 2'(k));
    assign at_done = (phase == 2'(k + 1));
    assign at_bank1 = (phase == 2'(k + 2));
    assign table_access[k] = (state[k] == TABLE_ACCESS);

    // Walk state
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state[k] <= FREE;
      end else begin
        case (state[k])
          FREE: begin
            if (table_pick[k]) begin
              state[k] <= TABLE_WAIT;
            end else if (walk_pick[k]) begin
              state[k] <= walk_first[3] ? ROOT_WAIT : DONE_WAIT;
            end else if (route_pick[k]) begin
              state[k] <= route_pointer[10] ? READ1_WAIT : READ0_WAIT;
            end
          end
          ROOT_WAIT: begin
            if (at_bank0) begin
              state[k] <= ROOT;
            end
          end
          ROOT: begin
            if (at_bank1) begin
              if (child_exists) begin
                state[k] <= CHILD;
              end else if (step_match[0]) begin
                state[k] <= RESULT1;
              end else if (slot_next[k][3]) begin
                state[k] <= ROOT_WAIT;
              end else begin
                state[k] <= DONE_WAIT;
              end
            end
          end
          CHILD: begin
            if (at_bank0) begin
              if (step_match[1]) begin
                state[k] <= RESULT0;
              end else if (slot_root_match[k]) begin
                state[k] <= READ1_WAIT;
              end else if (slot_next[k][3]) begin
                state[k] <= ROOT;
              end else begin
                state[k] <= DONE_WAIT;
              end
            end
          end
          READ0_WAIT: begin
            if (at_bank0) begin
              state[k] <= RESULT0;
            end
          end
          READ1_WAIT: begin
            if (at_bank1) begin
              state[k] <= RESULT1;
            end
          end
          RESULT0, RESULT1, DONE_WAIT: begin
            if (at_done) begin
              state[k] <= FREE;
            end
          end
          TABLE_WAIT: begin
            if (table_bank ? at_bank1 : at_bank0) begin
              state[k] <= TABLE_ACCESS;
            end
          end
          default: begin
            state[k] <= FREE;
          end
        endcase
      end
    end

    // Walk data
    always_ff @(posedge clk) begin
      case (state[k])
        FREE: begin
          if (walk_pick[k] || route_pick[k]) begin
            slot_group[k] <= walk_first[1:0];
            slot_status[k] <= walk_first[2] ? COLLISION : NO_ROUTE;
            slot_pointer[k] <= walk_pick[k] ? 11'd0 : route_pointer;
            slot_length[k] <= 6'd0;
          end
        end
        ROOT: begin
          if (at_bank1) begin
            slot_root_match[k] <= step_match[0];
            if (step_match[0]) begin
              slot_pointer[k] <= {1'b1, step_result_index[0]};
              slot_length[k] <= base_length + 6'(step_extra_bits[0]);
            end else if (!child_exists) begin
              slot_group[k] <= slot_next[k][1:0];
              slot_status[k] <= slot_next[k][2] ? COLLISION : NO_ROUTE;
              slot_pointer[k] <= 11'd0;
              slot_length[k] <= 6'd0;
            end
          end
        end
        CHILD: begin
          if (at_bank0) begin
            if (step_match[1]) begin
              slot_pointer[k] <= {1'b0, step_result_index[1]};
              slot_length[k] <= base_length + 6'd4 + 6'(step_extra_bits[1]);
            end else if (!slot_root_match[k]) begin
              slot_group[k] <= slot_next[k][1:0];
              slot_status[k] <= slot_next[k][2] ? COLLISION : NO_ROUTE;
              slot_pointer[k] <= 11'd0;
              slot_length[k] <= 6'd0;
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Fields of the slots that own the banks in the next cycle
  logic [3:0]      owner0_state;
  logic [3:0][7:0] owner0_root;
  logic [1:0]      owner0_group;
  logic [3:0]      owner1_state;
  logic [3:0]      owner0_child_nibble;
  logic [3:0]      owner1_root_nibble;
  logic [7:0]      owner0_result_row;
  logic [1:0]      owner0_next_group;
  logic            owner0_next_hit;
  logic [7:0]      owner1_result_row;

  assign owner0_state = state[bank0_owner];
  assign owner0_root = slot_root[bank0_owner];
  assign owner0_group = slot_group[bank0_owner];
  assign owner1_state = state[bank1_owner];
  assign owner0_child_nibble = slot_child_nibble[bank0_owner];
  assign owner1_root_nibble = slot_root_nibble[bank1_owner];
  assign owner0_result_row = slot_result_row[bank0_owner];
  assign owner0_next_group = slot_next_group[bank0_owner];
  assign owner0_next_hit = slot_next_hit[bank0_owner];
  assign owner1_result_row = slot_result_row[bank1_owner];

  // BANK ADDRESS REGISTERS
  // Each bank address is the step output or a registered address, with the select set one
  // cycle ahead from the owning slot, so nothing but a 2:1 mux follows the step.
  logic [1:0]      access_enable;
  logic [1:0]      access_write;
  logic [1:0][7:0] access_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_enable <= 2'b00;
      access_write <= 2'b00;
      step_active <= 2'b00;
    end else begin
      access_enable <= 2'b00;
      access_write <= 2'b00;
      step_active <= 2'b00;

      if (table_pick[bank0_owner] && !table_bank) begin
        access_enable[0] <= 1'b1;
        access_write[0] <= table_write_q;
      end else if (walk_pick[bank0_owner]) begin
        access_enable[0] <= walk_first[3];
      end else if (route_pick[bank0_owner]) begin
        access_enable[0] <= !route_pointer[10];
      end else begin
        case (owner0_state)
          ROOT_WAIT, READ0_WAIT: begin
            access_enable[0] <= 1'b1;
          end
          TABLE_WAIT: begin
            access_enable[0] <= !table_bank;
            access_write[0] <= !table_bank && table_write_q;
          end
          CHILD: begin
            step_active[1] <= 1'b1;
          end
          default: begin
          end
        endcase
      end

      if (table_pick[bank1_owner] && table_bank) begin
        access_enable[1] <= 1'b1;
        access_write[1] <= table_write_q;
      end else if (route_pick[bank1_owner]) begin
        access_enable[1] <= route_pointer[10];
      end else begin
        case (owner1_state)
          READ1_WAIT: begin
            access_enable[1] <= 1'b1;
          end
          TABLE_WAIT: begin
            access_enable[1] <= table_bank;
            access_write[1] <= table_bank && table_write_q;
          end
          ROOT: begin
            step_active[0] <= 1'b1;
          end
          default: begin
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (table_pick[bank0_owner] || owner0_state == TABLE_WAIT) begin
      access_address[0] <= table_row_q;
    end else if (walk_pick[bank0_owner]) begin
      access_address[0] <= walk_root[walk_first[1:0]];
    end else if (route_pick[bank0_owner]) begin
      access_address[0] <= route_pointer[9:2];
    end else if (owner0_state == READ0_WAIT) begin
      access_address[0] <= owner0_result_row;
    end else begin
      access_address[0] <= owner0_root[owner0_group];
    end

    if (table_pick[bank1_owner] || owner1_state == TABLE_WAIT) begin
      access_address[1] <= table_row_q;
    end else if (route_pick[bank1_owner]) begin
      access_address[1] <= route_pointer[9:2];
    end else begin
      access_address[1] <= owner1_result_row;
    end

    // Step inputs of the owning slots, decoded here to keep the decode out of the loop
    for (int l = 1; l < 4; l++) begin
      prefix_select[0][l] <= 15'(16'd1 << prefix_position(owner1_root_nibble, l));
      prefix_below[0][l] <= 15'((16'd1 << prefix_position(owner1_root_nibble, l)) - 16'd1);
      prefix_select[1][l] <= 15'(16'd1 << prefix_position(owner0_child_nibble, l));
      prefix_below[1][l] <= 15'((16'd1 << prefix_position(owner0_child_nibble, l)) - 16'd1);
    end
    child_select <= 16'd1 << owner1_root_nibble;
    child_below <= (16'd1 << owner1_root_nibble) - 16'd1;
    restart_root <= owner0_root[owner0_next_group];
    restart_hit <= !slot_root_match[bank0_owner] && owner0_next_hit;
  end

  // MACROS
  logic [1:0]        bank_enable;
  logic [1:0][7:0]   bank_address;
  logic [1:0][127:0] read_data;
  logic [1:0]        bank_read;

  assign bank_enable[0] = step_active[1] ? (step_match[1] || restart_hit) : access_enable[0];
  assign bank_address[0] = step_active[1] ? step_row[1] : access_address[0];
  assign bank_enable[1] = step_active[0] ? (child_exists || step_match[0]) : access_enable[1];
  assign bank_address[1] = step_active[0] ? step_row[0] : access_address[1];

  fse_sram_256x128 u_bank0 (
    .clk          (clk),
    .enable       (bank_enable[0]),
    .write_enable (access_write[0]),
    .address      (bank_address[0]),
    .write_data   (table_data_q),
    .read_data    (read_data[0]),
    .test_enable  (scan_en)
  );

  fse_sram_256x128 u_bank1 (
    .clk          (clk),
    .enable       (bank_enable[1]),
    .write_enable (access_write[1]),
    .address      (bank_address[1]),
    .write_data   (table_data_q),
    .read_data    (read_data[1]),
    .test_enable  (scan_en)
  );

  // NODE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_read <= 2'b00;
    end else begin
      bank_read <= bank_enable;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_node
    logic         node_clk;
    logic [127:0] row;

    fse_clk_gate u_node_gate (
      .clk         (clk),
      .enable      (bank_read[b]),
      .test_enable (scan_en),
      .gated_clk   (node_clk)
    );

    always_ff @(posedge node_clk) begin
      row <= read_data[b];
    end

    assign node[b] = row;
  end

  // TABLE DONE
  // Read data of a table access is in the node register during the done cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_done <= 1'b0;
    end else begin
      table_done <= |table_access;
    end
  end

  assign table_read_data = node[table_bank];

  // WALK DONE
  // Slot k reports only at the end of phase k + 1. A bank 1 result comes two cycles later
  // than a bank 0 result, so it waits in result1_word to keep the slots' dones apart.
  logic        done_clk;
  logic        done_due;
  logic        result1_load;
  logic [31:0] result1_word;
  logic [3:0]  done_state;
  logic [10:0] done_pointer;
  logic [1:0]  result1_index;

  assign done_state = state[done_slot];
  assign done_pointer = slot_pointer[done_slot];
  assign result1_index = slot_result_word[phase];
  assign done_due = (done_state == RESULT0) || (done_state == RESULT1) || (done_state == DONE_WAIT);
  assign result1_load = (state[phase] == RESULT1);

  fse_clk_gate u_done_gate (
    .clk         (clk),
    .enable      (done_due || result1_load),
    .test_enable (scan_en),
    .gated_clk   (done_clk)
  );

  always_ff @(posedge done_clk) begin
    result1_word <= node[1][32*result1_index +: 32];
    walk_done_context <= slot_context[done_slot];
    walk_done_status <= (done_state == DONE_WAIT) ? slot_status[done_slot] : MATCHED;
    walk_done_prefix_length <= slot_length[done_slot];
    walk_done_route_pointer <= done_pointer;
    case (done_state)
      RESULT0: walk_done_route <= read_data[0][32*done_pointer[1:0] +: 32];
      RESULT1: walk_done_route <= result1_word;
      default: walk_done_route <= 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_done_valid <= 1'b0;
    end else begin
      walk_done_valid <= done_due;
    end
  end

endmodule
