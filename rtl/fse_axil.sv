// AXI4-Lite slave for the configuration, status, table access and counter registers.
module fse_axil #(
  parameter int NUM_CONTEXTS = 16
) (
  input  logic             axil_clk,
  input  logic             rst_n,
  input  logic             both_reset,
  input  logic             scan_en,

  // AXI4-Lite
  input  logic             axil_awvalid,
  output logic             axil_awready,
  input  logic [15:0]      axil_awaddr,
  input  logic             axil_wvalid,
  output logic             axil_wready,
  input  logic [31:0]      axil_wdata,
  input  logic [3:0]       axil_wstrb,
  output logic             axil_bvalid,
  input  logic             axil_bready,
  output logic [1:0]       axil_bresp,
  input  logic             axil_arvalid,
  output logic             axil_arready,
  input  logic [15:0]      axil_araddr,
  output logic             axil_rvalid,
  input  logic             axil_rready,
  output logic [31:0]      axil_rdata,
  output logic [1:0]       axil_rresp,

  // Configuration
  output logic             enable,
  output logic [4:0][31:0] hash_seed,
  output logic [31:0]      age_tick,
  output logic [7:0]       age_timeout,
  output logic             generation_bump_request,

  // Status
  input  logic [7:0]       generation,
  input  logic [7:0]       age_stamp,
  input  logic             core_reset,
  input  logic             fst_clearing,
  input  logic             bump_pending,
  input  logic             draining,
  input  logic             idle,

  // Table commands
  output logic             table_command_valid,
  output logic             table_command_write,
  output logic [3:0]       table_command_table,
  output logic [7:0]       table_command_row,
  output logic [255:0]     table_command_data,
  input  logic             table_command_done,
  input  logic [255:0]     table_command_read_data,

  // Counters
  output logic [3:0]       counter_read_number,
  input  logic [31:0]      counter_read_value,
  output logic [12:0]      counter_clear
);

  localparam logic [1:0] RESPONSE_OKAY   = 2'd0;
  localparam logic [1:0] RESPONSE_SLVERR = 2'd2;
  localparam logic [1:0] RESPONSE_DECERR = 2'd3;

  // Word addresses
  localparam logic [13:0] WORD_ID              = 14'h000;
  localparam logic [13:0] WORD_CAPABILITY      = 14'h001;
  localparam logic [13:0] WORD_CONTROL         = 14'h002;
  localparam logic [13:0] WORD_STATUS          = 14'h003;
  localparam logic [13:0] WORD_HASH_SEED1      = 14'h004;
  localparam logic [13:0] WORD_HASH_SEED_FST   = 14'h008;
  localparam logic [13:0] WORD_GENERATION      = 14'h009;
  localparam logic [13:0] WORD_GENERATION_BUMP = 14'h00A;
  localparam logic [13:0] WORD_AGE_TICK        = 14'h00B;
  localparam logic [13:0] WORD_AGE_TIMEOUT     = 14'h00C;
  localparam logic [13:0] WORD_AGE_STAMP       = 14'h00D;
  localparam logic [13:0] WORD_TABLE_ADDR      = 14'h010;
  localparam logic [13:0] WORD_TABLE_CMD       = 14'h011;
  localparam logic [13:0] WORD_TABLE_DATA0     = 14'h018;
  localparam logic [13:0] WORD_TABLE_DATA7     = 14'h01F;
  localparam logic [13:0] WORD_COUNTER0        = 14'h040;
  localparam logic [13:0] WORD_COUNTER12       = 14'h04C;

  localparam logic [31:0] ID_VALUE          = 32'h46530002;
  localparam logic [31:0] AGE_TICK_RESET    = 32'h32A9F87F;
  localparam logic [7:0]  AGE_TIMEOUT_RESET = 8'h78;

  localparam logic [1:0] COMMAND_IDLE    = 2'd0;
  localparam logic [1:0] COMMAND_WAITING = 2'd1;
  localparam logic [1:0] COMMAND_ISSUED  = 2'd2;

  logic [7:0]  table_row;
  logic [3:0]  table_id;
  logic [31:0] table_data [8];
  logic        table_error;
  logic        table_busy;
  logic [1:0]  command_state;
  logic        command_write;

  // RESET STATE
  // The ready outputs come from axil_clk registers alone, because the ports have only
  // the cycle after the 940 ps budget and a core-clock gate in front of them misses it.
  logic        reset_active;

  always_ff @(posedge axil_clk) begin
    reset_active <= !rst_n;
  end

  // WRITE CHANNELS
  logic        aw_full;
  logic        w_full;
  logic        b_valid;
  logic [1:0]  b_response;
  logic [13:0] write_word;
  logic [31:0] write_value;
  logic [3:0]  write_strobe;
  logic        write_execute;

  assign axil_awready  = !reset_active && !aw_full;
  assign axil_wready   = !reset_active && !w_full;
  assign axil_bvalid   = b_valid;
  assign axil_bresp    = b_response;
  // A write that has not executed when the reset is seen is abandoned whole, so a kept register
  // and a command pulse agree on it.
  assign write_execute = rst_n && aw_full && w_full && !b_valid;

  always_ff @(posedge axil_clk) begin
    if (!rst_n) begin
      aw_full <= 1'b0;
      w_full  <= 1'b0;
      b_valid <= 1'b0;
    end else if (b_valid && axil_bready) begin
      aw_full <= 1'b0;
      w_full  <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      if (axil_awvalid && axil_awready) begin
        aw_full <= 1'b1;
      end
      if (axil_wvalid && axil_wready) begin
        w_full <= 1'b1;
      end
      if (write_execute) begin
        b_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge axil_clk) begin
    if (axil_awvalid && axil_awready) begin
      write_word <= axil_awaddr[15:2];
    end
    if (axil_wvalid && axil_wready) begin
      write_value  <= axil_wdata;
      write_strobe <= axil_wstrb;
    end
  end

  // WRITE DECODE
  logic [1:0]  write_response;
  logic        write_control;
  logic [4:0]  write_seed;
  logic        write_age_tick;
  logic        write_age_timeout;
  logic        write_table_addr;
  logic [7:0]  write_table_data;
  logic        write_bump;
  logic [12:0] write_counter;
  logic        command_accept;
  logic        command_refuse;
  logic        command_malformed;
  logic [31:0] strobe_mask;

  assign strobe_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}},
                        {8{write_strobe[0]}}};

  // Exactly one of read and write, a table ID up to 10, and a row below 64 for the rule tables
  assign command_malformed = write_value[0] == write_value[1] || table_id > 4'd10 ||
                             ((table_id == 4'd6 || table_id == 4'd7) && table_row > 8'd63);

  always_comb begin
    write_response    = RESPONSE_OKAY;
    write_control     = 1'b0;
    write_seed        = '0;
    write_age_tick    = 1'b0;
    write_age_timeout = 1'b0;
    write_table_addr  = 1'b0;
    write_table_data  = '0;
    write_bump        = 1'b0;
    write_counter     = '0;
    command_accept    = 1'b0;
    command_refuse    = 1'b0;
    if (write_word == WORD_ID || write_word == WORD_CAPABILITY || write_word == WORD_STATUS ||
        write_word == WORD_GENERATION || write_word == WORD_AGE_STAMP) begin
      write_response = RESPONSE_SLVERR;
    end else if (write_word == WORD_CONTROL) begin
      write_control = 1'b1;
    end else if (write_word >= WORD_HASH_SEED1 && write_word <= WORD_HASH_SEED_FST) begin
      write_seed[write_word[2:0] - 3'd4] = 1'b1;
    end else if (write_word == WORD_GENERATION_BUMP) begin
      write_bump = 1'b1;
    end else if (write_word == WORD_AGE_TICK) begin
      write_age_tick = 1'b1;
    end else if (write_word == WORD_AGE_TIMEOUT) begin
      write_age_timeout = 1'b1;
    end else if (write_word == WORD_TABLE_ADDR || write_word == WORD_TABLE_CMD ||
                 (write_word >= WORD_TABLE_DATA0 && write_word <= WORD_TABLE_DATA7)) begin
      if (table_busy) begin
        write_response = RESPONSE_SLVERR;
      end else if (write_word == WORD_TABLE_ADDR) begin
        write_table_addr = 1'b1;
      end else if (write_word == WORD_TABLE_CMD) begin
        if (command_malformed) begin
          write_response = RESPONSE_SLVERR;
          command_refuse = 1'b1;
        end else begin
          command_accept = 1'b1;
        end
      end else begin
        write_table_data[write_word[2:0]] = 1'b1;
      end
    end else if (write_word >= WORD_COUNTER0 && write_word <= WORD_COUNTER12) begin
      write_counter[write_word[3:0]] = 1'b1;
    end else begin
      write_response = RESPONSE_DECERR;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (write_execute) begin
      b_response <= write_response;
    end
  end

  // CONFIGURATION REGISTERS
  logic register_update;
  logic register_clk;
  logic read_data_load;

  assign read_data_load  = command_state == COMMAND_ISSUED && table_command_done && !command_write;
  assign register_update = !rst_n || both_reset || read_data_load ||
                           (write_execute && write_response == RESPONSE_OKAY);

  fse_clk_gate u_register_gate (
    .clk         (axil_clk),
    .enable      (register_update),
    .test_enable (scan_en),
    .gated_clk   (register_clk)
  );

  // The seeds are kept over a reset of one domain alone, because the tables were built with them.
  always_ff @(posedge register_clk) begin
    for (int n = 0; n < 5; n++) begin
      if (both_reset) begin
        hash_seed[n] <= '0;
      end else if (write_execute && write_seed[n]) begin
        hash_seed[n] <= (hash_seed[n] & ~strobe_mask) | (write_value & strobe_mask);
      end
    end
  end

  always_ff @(posedge register_clk) begin
    if (!rst_n) begin
      enable      <= 1'b0;
      age_tick    <= AGE_TICK_RESET;
      age_timeout <= AGE_TIMEOUT_RESET;
      table_row   <= '0;
      table_id    <= '0;
    end else if (write_execute) begin
      if (write_control && write_strobe[0]) begin
        enable <= write_value[0];
      end
      if (write_age_tick) begin
        age_tick <= (age_tick & ~strobe_mask) | (write_value & strobe_mask);
      end
      if (write_age_timeout && write_strobe[0]) begin
        age_timeout <= write_value[7:0];
      end
      if (write_table_addr && write_strobe[0]) begin
        table_row <= write_value[7:0];
      end
      if (write_table_addr && write_strobe[2]) begin
        table_id <= write_value[19:16];
      end
    end
  end

  always_ff @(posedge register_clk) begin
    for (int n = 0; n < 8; n++) begin
      if (!rst_n) begin
        table_data[n] <= '0;
      end else if (read_data_load) begin
        table_data[n] <= table_command_read_data[32*n +: 32];
      end else if (write_execute && write_table_data[n]) begin
        table_data[n] <= (table_data[n] & ~strobe_mask) | (write_value & strobe_mask);
      end
    end
  end

  // COMMAND PULSES
  always_ff @(posedge axil_clk) begin
    if (!rst_n) begin
      generation_bump_request <= 1'b0;
      counter_clear           <= '0;
    end else begin
      generation_bump_request <= write_execute && write_bump;
      counter_clear           <= write_execute ? write_counter : 13'd0;
    end
  end

  // TABLE COMMAND
  // A command lost to a core reset is issued again once the reset ends. The done owed by the
  // core is tracked across an AXI4-Lite reset, so that the done of an abandoned command is
  // never taken for the next one.
  //
  // At the first edge of an AXI4-Lite reset, an accepted command moves to one of two stores with
  // its table, row, data and direction, whatever the other reset does:
  // - The held store takes a command that is not on its way to its macro (waiting for its issue,
  //   for the end of a core reset or for an owed done). While it holds one, TABLE_BUSY is set and
  //   every table register write is refused with SLVERR.
  // - The abandoned store takes a command in progress, issued with the core out of reset. It does
  //   not set TABLE_BUSY, so a new command is accepted after the reset; that command waits until
  //   the abandoned one is done. A core reset that comes before the abandoned command reaches its
  //   macro drops it in the core, and the store issues it again once that reset ends.
  // Each store issues its command once the core is out of reset and no done is owed, the abandoned
  // store first, since its command was accepted first, and holds it until its done, whose read data
  // is discarded. A command in progress is never held (its reset found the held store empty), and
  // a command reaches the abandoned store only when issued, which waits for that store to empty,
  // so neither store is ever asked to take a second command, and every accepted command is kept
  // over any sequence of resets.
  //
  // The stores' valid flags survive the resets of both domains, so they start from their power-up
  // values. They and the mark of an accepted command are each a pair of 32-bit registers whose XOR
  // is a code, so that a power-up value passes for a command with a chance of 2^-32 each. Both
  // registers of a pair load a data value at the set, rather than a constant: synthesis keeps
  // every flop of a register that loads data, while it folds a register that only ever loads one
  // constant into a single flop.
  localparam logic [31:0] COMMAND_MARK = 32'h6D2B79C5;
  localparam logic [31:0] HELD_MARK    = 32'h93A4E61B;
  localparam logic [31:0] ABANDONED_MARK = 32'h5C0E2F87;

  logic        command_owed;
  logic        command_issue;
  logic [31:0] command_mark_a;
  logic [31:0] command_mark_b;
  logic        command_marked;
  logic        command_keep;
  logic [31:0] held_mark_a;
  logic [31:0] held_mark_b;
  logic        held_valid;
  logic        held_issued;
  logic        held_issue;
  logic        held_clk;
  logic        held_write;
  logic [3:0]  held_table;
  logic [7:0]  held_row;
  logic [31:0] held_data [8];
  logic        abandon_keep;
  logic [31:0] abandoned_mark_a;
  logic [31:0] abandoned_mark_b;
  logic        abandoned_valid;
  logic        abandoned_issued;
  logic        abandoned_issue;
  logic        abandoned_clk;
  logic        abandoned_write;
  logic [3:0]  abandoned_table;
  logic [7:0]  abandoned_row;
  logic [31:0] abandoned_data [8];

  assign table_busy     = command_state != COMMAND_IDLE || held_valid;
  assign command_marked = (command_mark_a ^ command_mark_b) == COMMAND_MARK;
  assign held_valid     = (held_mark_a ^ held_mark_b) == HELD_MARK;
  assign abandoned_valid = (abandoned_mark_a ^ abandoned_mark_b) == ABANDONED_MARK;
  assign abandoned_issue = abandoned_valid && !abandoned_issued && !core_reset && !command_owed;
  assign held_issue     = held_valid && !held_issued && !abandoned_valid && !core_reset && !command_owed;
  assign command_issue  = rst_n && command_state == COMMAND_WAITING && !held_valid && !abandoned_valid &&
                          !core_reset && !command_owed;
  // A command taken off its macro by a core reset is waiting again, even at the edge at which
  // the state still shows it issued.
  assign command_keep   = !rst_n && command_marked &&
                          (command_state == COMMAND_WAITING || (command_state == COMMAND_ISSUED && core_reset));
  // A command in progress: issued with the core out of reset and not yet done
  assign abandon_keep   = !rst_n && command_marked && command_state == COMMAND_ISSUED && !core_reset &&
                          !table_command_done;

  always_ff @(posedge axil_clk) begin
    if (!rst_n) begin
      command_state <= COMMAND_IDLE;
      command_write <= 1'b0;
      table_error   <= 1'b0;
    end else begin
      if (write_execute && command_accept) begin
        command_state <= COMMAND_WAITING;
        command_write <= write_value[1];
      end else if (command_issue) begin
        command_state <= COMMAND_ISSUED;
      end else if (command_state == COMMAND_ISSUED) begin
        if (table_command_done) begin
          command_state <= COMMAND_IDLE;
        end else if (core_reset) begin
          command_state <= COMMAND_WAITING;
        end
      end
      if (write_execute && command_refuse) begin
        table_error <= 1'b1;
      end else if (write_execute && command_accept) begin
        table_error <= 1'b0;
      end
    end
  end

  // Marked from the accept to the done or the reset
  always_ff @(posedge axil_clk) begin
    if (!rst_n) begin
      command_mark_a <= '0;
      command_mark_b <= ~COMMAND_MARK;
    end else if (write_execute && command_accept) begin
      command_mark_a <= write_value;
      command_mark_b <= write_value ^ COMMAND_MARK;
    end else if (command_state == COMMAND_ISSUED && table_command_done) begin
      command_mark_b <= command_mark_a ^ ~COMMAND_MARK;
    end
  end

  always_ff @(posedge axil_clk) begin
    table_command_valid <= command_issue || held_issue || abandoned_issue;
  end

  always_ff @(posedge axil_clk) begin
    if (core_reset || table_command_done) begin
      command_owed <= 1'b0;
    end else if (command_issue || held_issue || abandoned_issue) begin
      command_owed <= 1'b1;
    end
  end

  // HELD COMMAND
  // Valid from the keep to the held command's done
  always_ff @(posedge axil_clk) begin
    if (command_keep) begin
      held_mark_a <= command_mark_a;
      held_mark_b <= command_mark_a ^ HELD_MARK;
    end else if (held_issued && table_command_done) begin
      held_mark_b <= held_mark_a ^ ~HELD_MARK;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (!held_valid || core_reset || table_command_done) begin
      held_issued <= 1'b0;
    end else if (held_issue) begin
      held_issued <= 1'b1;
    end
  end

  fse_clk_gate u_held_gate (
    .clk         (axil_clk),
    .enable      (command_keep),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_write <= command_write;
    held_table <= table_id;
    held_row   <= table_row;
    for (int n = 0; n < 8; n++) begin
      held_data[n] <= table_data[n];
    end
  end

  // ABANDONED COMMAND
  // Valid from the keep to the abandoned command's done. The command is on its way to its macro
  // at the keep, so it counts as issued until a core reset drops it.
  always_ff @(posedge axil_clk) begin
    if (abandon_keep) begin
      abandoned_mark_a <= command_mark_a;
      abandoned_mark_b <= command_mark_a ^ ABANDONED_MARK;
    end else if (abandoned_issued && table_command_done) begin
      abandoned_mark_b <= abandoned_mark_a ^ ~ABANDONED_MARK;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (abandon_keep) begin
      abandoned_issued <= 1'b1;
    end else if (!abandoned_valid || core_reset || table_command_done) begin
      abandoned_issued <= 1'b0;
    end else if (abandoned_issue) begin
      abandoned_issued <= 1'b1;
    end
  end

  fse_clk_gate u_abandoned_gate (
    .clk         (axil_clk),
    .enable      (abandon_keep),
    .test_enable (scan_en),
    .gated_clk   (abandoned_clk)
  );

  always_ff @(posedge abandoned_clk) begin
    abandoned_write <= command_write;
    abandoned_table <= table_id;
    abandoned_row   <= table_row;
    for (int n = 0; n < 8; n++) begin
      abandoned_data[n] <= table_data[n];
    end
  end

  // The oldest command drives the port: abandoned, then held, then the accepted one.
  assign table_command_write = abandoned_valid ? abandoned_write : held_valid ? held_write : command_write;
  assign table_command_table = abandoned_valid ? abandoned_table : held_valid ? held_table : table_id;
  assign table_command_row   = abandoned_valid ? abandoned_row : held_valid ? held_row : table_row;

  for (genvar n = 0; n < 8; n++) begin : g_command_data
    assign table_command_data[32*n +: 32] = abandoned_valid ? abandoned_data[n] :
                                            held_valid ? held_data[n] : table_data[n];
  end

  // READ CHANNELS
  logic        ar_full;
  logic        r_valid;
  logic [13:0] read_word;
  logic [31:0] read_value;
  logic [1:0]  read_response;
  logic        read_execute;

  assign axil_arready = !reset_active && !ar_full;
  assign axil_rvalid  = r_valid;
  assign read_execute = ar_full && !r_valid;

  always_ff @(posedge axil_clk) begin
    if (!rst_n) begin
      ar_full <= 1'b0;
      r_valid <= 1'b0;
    end else if (r_valid && axil_rready) begin
      ar_full <= 1'b0;
      r_valid <= 1'b0;
    end else begin
      if (axil_arvalid && axil_arready) begin
        ar_full <= 1'b1;
      end
      if (read_execute) begin
        r_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge axil_clk) begin
    if (axil_arvalid && axil_arready) begin
      read_word <= axil_araddr[15:2];
    end
  end

  // Counter values come straight from the core registers and are sampled at the edge
  // that sets rvalid.
  assign counter_read_number = read_word[3:0];

  // READ DECODE
  always_comb begin
    read_value    = '0;
    read_response = RESPONSE_OKAY;
    if (read_word == WORD_ID) begin
      read_value = ID_VALUE;
    end else if (read_word == WORD_CAPABILITY) begin
      read_value = {16'd0, 4'd4, 4'd4, 8'(NUM_CONTEXTS)};
    end else if (read_word == WORD_CONTROL) begin
      read_value = {31'd0, enable};
    end else if (read_word == WORD_STATUS) begin
      read_value = {25'd0, draining, idle, bump_pending, table_error, table_busy, fst_clearing, core_reset};
    end else if (read_word >= WORD_HASH_SEED1 && read_word <= WORD_HASH_SEED_FST) begin
      read_value = hash_seed[read_word[2:0] - 3'd4];
    end else if (read_word == WORD_GENERATION) begin
      read_value = {24'd0, generation};
    end else if (read_word == WORD_GENERATION_BUMP || read_word == WORD_TABLE_CMD) begin
      read_value = '0;
    end else if (read_word == WORD_AGE_TICK) begin
      read_value = age_tick;
    end else if (read_word == WORD_AGE_TIMEOUT) begin
      read_value = {24'd0, age_timeout};
    end else if (read_word == WORD_AGE_STAMP) begin
      read_value = {24'd0, age_stamp};
    end else if (read_word == WORD_TABLE_ADDR) begin
      read_value = {12'd0, table_id, 8'd0, table_row};
    end else if (read_word >= WORD_TABLE_DATA0 && read_word <= WORD_TABLE_DATA7) begin
      read_value = table_data[read_word[2:0]];
    end else if (read_word >= WORD_COUNTER0 && read_word <= WORD_COUNTER12) begin
      read_value = counter_read_value;
    end else begin
      read_response = RESPONSE_DECERR;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (read_execute) begin
      axil_rdata <= read_value;
      axil_rresp <= read_response;
    end
  end

endmodule
