`timescale 1ns / 1ps

`define BUCKET sopris_fse_tb.dut.u_bucket
`define FST sopris_fse_tb.dut.u_fst
`define TRIE sopris_fse_tb.dut.u_trie
`define RULE sopris_fse_tb.dut.u_rule

module access_count (
  input logic clk,
  input logic hdr_valid,
  input logic hdr_ready,
  input logic flow_valid,
  input logic flow_ready
);

  localparam int MACROS = 11;
  localparam int KEY0 = 4;
  localparam int RESULT = 6;
  localparam int ACL = 7;
  localparam int BANK0 = 9;

  // Trie slot states, as in fse_trie
  localparam logic [3:0] ROOT_WAIT = 4'd1;
  localparam logic [3:0] READ0_WAIT = 4'd5;
  localparam logic [3:0] READ1_WAIT = 4'd6;
  localparam logic [3:0] TABLE_WAIT = 4'd9;

  // CAUSES
  typedef enum int {
    BUCKET_PROBE,
    BUCKET_PROBE_FST_HIT,
    BUCKET_TABLE_READ,
    BUCKET_TABLE_WRITE,
    FST_PROBE,
    FST_SWEEP,
    FST_INSERT,
    FST_DELETE,
    FST_TABLE_READ,
    FST_TABLE_OTHER_KEY,
    FST_INSERT_WRITE,
    FST_DELETE_CLEAR,
    FST_SWEEP_CLEAR,
    FST_TABLE_WRITE,
    FST_RESET_CLEAR,
    TRIE_ROOT,
    TRIE_RESTART_ROOT,
    TRIE_CHILD,
    TRIE_STEP0_RESULT,
    TRIE_STEP1_RESULT,
    TRIE_ROOT_RESULT,
    TRIE_ROUTE,
    TRIE_TABLE_READ,
    TRIE_TABLE_WRITE,
    RULE_ROW_COMPARED,
    RULE_ROW_DROPPED,
    RULE_TABLE_READ,
    RULE_TABLE_WRITE,
    NO_CAUSE
  } cause_t;

  localparam int CAUSES = int'(NO_CAUSE) + 1;

  string  macro_name [MACROS];
  string  cause_name [CAUSES];
  bit     cause_write [CAUSES];
  string  cause_used [CAUSES];
  string  cause_line [CAUSES];
  bit     possible [MACROS][CAUSES];
  longint run_count [MACROS][CAUSES];
  longint window_count [MACROS][CAUSES];
  longint macro_edges [MACROS];

  function automatic void describe(cause_t cause, string name, bit write, string used, string line);
    cause_name[cause] = name;
    cause_write[cause] = write;
    cause_used[cause] = used;
    cause_line[cause] = line;
  endfunction

  function automatic void allow(int first, int last, cause_t low, cause_t high);
    for (int m = first; m <= last; m++)
      for (int c = int'(low); c <= int'(high); c++)
        possible[m][c] = 1;
  endfunction

  initial begin
    for (int g = 0; g < 4; g++)
      macro_name[g] = $sformatf("u_bucket.g_group[%0d].u_ram", g);
    macro_name[4] = "u_fst.u_key_ram0";
    macro_name[5] = "u_fst.u_key_ram1";
    macro_name[6] = "u_fst.u_result_ram";
    macro_name[7] = "u_rule.u_acl_ram";
    macro_name[8] = "u_rule.u_sg_ram";
    macro_name[9] = "u_trie.u_bank0";
    macro_name[10] = "u_trie.u_bank1";

    describe(BUCKET_PROBE, "probe, FST miss", 0, "yes", "fse_sched.sv:170");
    describe(BUCKET_PROBE_FST_HIT, "probe, FST hit", 0, "no", "fse_sched.sv:178");
    describe(BUCKET_TABLE_READ, "table read", 0, "yes", "fse_bucket.sv:146");
    describe(BUCKET_TABLE_WRITE, "table write", 1, "-", "fse_bucket.sv:69");
    describe(FST_PROBE, "probe", 0, "yes", "fse_fst.sv:449");
    describe(FST_SWEEP, "aging sweep", 0, "yes", "fse_fst.sv:516");
    describe(FST_INSERT, "insert", 0, "yes", "fse_fst.sv:497");
    describe(FST_DELETE, "delete", 0, "yes", "fse_fst.sv:515");
    describe(FST_TABLE_READ, "table read, returned", 0, "yes", "fse_fst.sv:622");
    describe(FST_TABLE_OTHER_KEY, "table read, other key", 0, "no", "fse_fst.sv:624");
    describe(FST_INSERT_WRITE, "insert write-back", 1, "-", "fse_fst.sv:537");
    describe(FST_DELETE_CLEAR, "delete write-back", 1, "-", "fse_fst.sv:515");
    describe(FST_SWEEP_CLEAR, "sweep write-back", 1, "-", "fse_fst.sv:516");
    describe(FST_TABLE_WRITE, "table write", 1, "-", "fse_fst.sv:537");
    describe(FST_RESET_CLEAR, "clear after reset", 1, "-", "fse_fst.sv:557");
    describe(TRIE_ROOT, "root node", 0, "yes", "fse_trie.sv:250");
    describe(TRIE_RESTART_ROOT, "step 1 restart root", 0, "yes", "fse_trie.sv:250");
    describe(TRIE_CHILD, "step 0 child node", 0, "yes", "fse_trie.sv:213");
    describe(TRIE_STEP0_RESULT, "step 0 route row", 0, "partly", "fse_trie.sv:674");
    describe(TRIE_STEP1_RESULT, "step 1 route row", 0, "partly", "fse_trie.sv:680");
    describe(TRIE_ROOT_RESULT, "root route row", 0, "partly", "fse_trie.sv:674");
    describe(TRIE_ROUTE, "route read of FST hit", 0, "partly", "fse_trie.sv:674/680");
    describe(TRIE_TABLE_READ, "table read", 0, "yes", "fse_trie.sv:647");
    describe(TRIE_TABLE_WRITE, "table write", 1, "-", "fse_trie.sv:499");
    describe(RULE_ROW_COMPARED, "list row, compared", 0, "yes", "fse_rule.sv:218");
    describe(RULE_ROW_DROPPED, "list row, dropped", 0, "no", "fse_rule.sv:216");
    describe(RULE_TABLE_READ, "table read", 0, "yes", "fse_rule.sv:285");
    describe(RULE_TABLE_WRITE, "table write", 1, "-", "fse_rule.sv:256");
    describe(NO_CAUSE, "no cause found", 0, "?", "-");

    foreach (possible[m, c])
      possible[m][c] = 0;
    allow(0, 3, BUCKET_PROBE, BUCKET_TABLE_WRITE);
    allow(4, 6, FST_PROBE, FST_RESET_CLEAR);
    allow(7, 8, RULE_ROW_COMPARED, RULE_TABLE_WRITE);
    allow(9, 10, TRIE_ROOT, TRIE_TABLE_WRITE);
    for (int w = 0; w < 2; w++) begin
      possible[KEY0 + w][FST_SWEEP] = 0;
      possible[KEY0 + w][FST_DELETE_CLEAR] = 0;
      possible[KEY0 + w][FST_SWEEP_CLEAR] = 0;
      possible[KEY0 + w][FST_RESET_CLEAR] = 0;
    end
    possible[RESULT][FST_TABLE_OTHER_KEY] = 0;
    possible[BANK0][TRIE_CHILD] = 0;
    possible[BANK0][TRIE_STEP0_RESULT] = 0;
    possible[BANK0][TRIE_ROOT_RESULT] = 0;
    possible[BANK0 + 1][TRIE_ROOT] = 0;
    possible[BANK0 + 1][TRIE_RESTART_ROOT] = 0;
    possible[BANK0 + 1][TRIE_STEP1_RESULT] = 0;

    foreach (run_count[m, c]) begin
      run_count[m][c] = 0;
      window_count[m][c] = 0;
    end
    foreach (macro_edges[m])
      macro_edges[m] = 0;
  end

  // MACRO CLOCK EDGES
  always @(posedge `BUCKET.g_group[0].u_ram.u_macro.clk) macro_edges[0]++;
  always @(posedge `BUCKET.g_group[1].u_ram.u_macro.clk) macro_edges[1]++;
  always @(posedge `BUCKET.g_group[2].u_ram.u_macro.clk) macro_edges[2]++;
  always @(posedge `BUCKET.g_group[3].u_ram.u_macro.clk) macro_edges[3]++;
  always @(posedge `FST.u_key_ram0.u_macro.clk) macro_edges[4]++;
  always @(posedge `FST.u_key_ram1.u_macro.clk) macro_edges[5]++;
  always @(posedge `FST.u_result_ram.u_macro.clk) macro_edges[6]++;
  always @(posedge `RULE.u_acl_ram.u_macro.clk) macro_edges[7]++;
  always @(posedge `RULE.u_sg_ram.u_macro.clk) macro_edges[8]++;
  always @(posedge `TRIE.u_bank0.u_macro.clk) macro_edges[9]++;
  always @(posedge `TRIE.u_bank1.u_macro.clk) macro_edges[10]++;

  // MACRO PORTS
  logic [MACROS-1:0] enable;
  logic [MACROS-1:0] write_enable;

  assign enable[0] = `BUCKET.g_group[0].u_ram.enable;
  assign enable[1] = `BUCKET.g_group[1].u_ram.enable;
  assign enable[2] = `BUCKET.g_group[2].u_ram.enable;
  assign enable[3] = `BUCKET.g_group[3].u_ram.enable;
  assign enable[4] = `FST.u_key_ram0.enable;
  assign enable[5] = `FST.u_key_ram1.enable;
  assign enable[6] = `FST.u_result_ram.enable;
  assign enable[7] = `RULE.u_acl_ram.enable;
  assign enable[8] = `RULE.u_sg_ram.enable;
  assign enable[9] = `TRIE.u_bank0.enable;
  assign enable[10] = `TRIE.u_bank1.enable;

  assign write_enable[0] = `BUCKET.g_group[0].u_ram.write_enable;
  assign write_enable[1] = `BUCKET.g_group[1].u_ram.write_enable;
  assign write_enable[2] = `BUCKET.g_group[2].u_ram.write_enable;
  assign write_enable[3] = `BUCKET.g_group[3].u_ram.write_enable;
  assign write_enable[4] = `FST.u_key_ram0.write_enable;
  assign write_enable[5] = `FST.u_key_ram1.write_enable;
  assign write_enable[6] = `FST.u_result_ram.write_enable;
  assign write_enable[7] = `RULE.u_acl_ram.write_enable;
  assign write_enable[8] = `RULE.u_sg_ram.write_enable;
  assign write_enable[9] = `TRIE.u_bank0.write_enable;
  assign write_enable[10] = `TRIE.u_bank1.write_enable;

  // UNIT TERMS
  logic [3:0] bucket_table_select;
  logic [1:0] rule_issue;
  logic [1:0] rule_table_select;
  logic [1:0] rule_compare;

  assign bucket_table_select[0] = `BUCKET.g_group[0].table_select;
  assign bucket_table_select[1] = `BUCKET.g_group[1].table_select;
  assign bucket_table_select[2] = `BUCKET.g_group[2].table_select;
  assign bucket_table_select[3] = `BUCKET.g_group[3].table_select;

  assign rule_issue[0] = `RULE.g_list[0].issue;
  assign rule_issue[1] = `RULE.g_list[1].issue;
  assign rule_table_select[0] = `RULE.g_list[0].table_select;
  assign rule_table_select[1] = `RULE.g_list[1].table_select;
  assign rule_compare[0] = `RULE.g_list[0].compare_valid && `RULE.busy && !`RULE.g_list[0].done;
  assign rule_compare[1] = `RULE.g_list[1].compare_valid && `RULE.busy && !`RULE.g_list[1].done;

  // WINDOW
  bit     in_window;
  bit     window_open;
  bit     window_closed;
  bit [3:0] window_history;   // bit k: edge k + 1 cycles back
  longint run_cycles;
  longint window_cycles;
  longint headers;
  longint entries;
  longint probe_mismatches;

  initial begin
    window_open = 0;
    window_closed = 0;
    window_history = '0;
    run_cycles = 0;
    window_cycles = 0;
    headers = 0;
    entries = 0;
    probe_mismatches = 0;
  end

  function automatic void count(int macro, cause_t cause);
    run_count[macro][cause]++;
    if (in_window)
      window_count[macro][cause]++;
  endfunction

  // A cause known only some cycles after the access moves the count from one row to another.
  function automatic void move(int macro, cause_t from, cause_t to, bit window);
    run_count[macro][from]--;
    run_count[macro][to]++;
    if (window) begin
      window_count[macro][from]--;
      window_count[macro][to]++;
    end
  endfunction

  // CLASSIFICATION
  cause_t fst_write_cause;
  cause_t bank_cause [2];
  bit [3:0] slot_route;

  initial begin
    fst_write_cause = NO_CAUSE;
    bank_cause[0] = NO_CAUSE;
    bank_cause[1] = NO_CAUSE;
    slot_route = '0;
  end

  always @(posedge clk) begin
    cause_t cause;
    logic [1:0] owner;

    run_cycles++;
    in_window = 0;
    if (!window_closed && !window_open && hdr_valid === 1'b1)
      window_open = 1;
    if (window_open && !window_closed) begin
      in_window = 1;
      window_cycles++;
      if (hdr_valid === 1'b1 && hdr_ready === 1'b1)
        headers++;
      if (flow_valid === 1'b1 && flow_ready === 1'b1)
        entries++;
      if (entries == headers && hdr_valid !== 1'b1 && flow_valid === 1'b1 && flow_ready === 1'b1)
        window_closed = 1;
    end

    // Bucket tables
    for (int g = 0; g < 4; g++) begin
      if (enable[g]) begin
        if (write_enable[g])
          cause = bucket_table_select[g] ? BUCKET_TABLE_WRITE : NO_CAUSE;
        else if (`BUCKET.probe_accept)
          cause = BUCKET_PROBE;
        else if (bucket_table_select[g])
          cause = BUCKET_TABLE_READ;
        else
          cause = NO_CAUSE;
        count(g, cause);
      end
    end

    // Both probe results leave three cycles after the probe
    if (`BUCKET.bucket_done_valid != `FST.fst_done_valid)
      probe_mismatches++;
    if (`BUCKET.bucket_done_valid && `FST.fst_done_hit)
      for (int g = 0; g < 4; g++)
        move(g, BUCKET_PROBE, BUCKET_PROBE_FST_HIT, window_history[2]);

    // Flow setup table
    for (int m = KEY0; m <= RESULT; m++) begin
      if (enable[m]) begin
        if (write_enable[m])
          cause = fst_write_cause;
        else if (`FST.probe_take)
          cause = FST_PROBE;
        else if (`FST.queue_pop)
          cause = `FST.queue_head.remove ? FST_DELETE : FST_INSERT;
        else if (m == RESULT && `FST.sweep_issue)
          cause = FST_SWEEP;
        else if (`FST.table_issue && !`FST.slot_write && m == RESULT && `FST.slot_index[1])
          cause = FST_TABLE_READ;
        else if (`FST.table_issue && !`FST.slot_write && m != RESULT && !`FST.slot_index[1])
          cause = (`FST.slot_index[0] == 1'(m - KEY0)) ? FST_TABLE_READ : FST_TABLE_OTHER_KEY;
        else
          cause = NO_CAUSE;
        count(m, cause);
      end
    end

    if (`FST.clear_write)
      fst_write_cause = FST_RESET_CLEAR;
    else if (`FST.is_table_write)
      fst_write_cause = FST_TABLE_WRITE;
    else if (`FST.insert_write)
      fst_write_cause = FST_INSERT_WRITE;
    else if (`FST.is_delete)
      fst_write_cause = FST_DELETE_CLEAR;
    else if (`FST.is_sweep)
      fst_write_cause = FST_SWEEP_CLEAR;
    else
      fst_write_cause = NO_CAUSE;

    // Rule tables
    for (int l = 0; l < 2; l++) begin
      if (enable[ACL + l]) begin
        if (write_enable[ACL + l])
          cause = rule_table_select[l] ? RULE_TABLE_WRITE : NO_CAUSE;
        else if (rule_table_select[l])
          cause = RULE_TABLE_READ;
        else if (rule_issue[l])
          cause = RULE_ROW_DROPPED;
        else
          cause = NO_CAUSE;
        count(ACL + l, cause);
      end
      if (rule_compare[l])
        move(ACL + l, RULE_ROW_DROPPED, RULE_ROW_COMPARED, window_history[1]);
    end

    // Trie banks
    if (enable[BANK0]) begin
      if (write_enable[BANK0])
        cause = `TRIE.access_write[0] ? TRIE_TABLE_WRITE : NO_CAUSE;
      else if (`TRIE.step_active[1])
        cause = `TRIE.step_match[1] ? TRIE_STEP1_RESULT : `TRIE.restart_hit ? TRIE_RESTART_ROOT : NO_CAUSE;
      else if (`TRIE.access_enable[0])
        cause = bank_cause[0];
      else
        cause = NO_CAUSE;
      count(BANK0, cause);
    end

    if (enable[BANK0 + 1]) begin
      if (write_enable[BANK0 + 1])
        cause = `TRIE.access_write[1] ? TRIE_TABLE_WRITE : NO_CAUSE;
      else if (`TRIE.step_active[0])
        cause = `TRIE.child_exists ? TRIE_CHILD : `TRIE.step_match[0] ? TRIE_STEP0_RESULT : NO_CAUSE;
      else if (`TRIE.access_enable[1])
        cause = bank_cause[1];
      else
        cause = NO_CAUSE;
      count(BANK0 + 1, cause);
    end

    // Registered bank enables take the cause of the cycle before
    owner = `TRIE.bank0_owner;
    if (`TRIE.table_pick[owner] && !`TRIE.table_bank)
      bank_cause[0] = TRIE_TABLE_READ;
    else if (`TRIE.walk_pick[owner])
      bank_cause[0] = TRIE_ROOT;
    else if (`TRIE.route_pick[owner])
      bank_cause[0] = TRIE_ROUTE;
    else if (`TRIE.owner0_state == ROOT_WAIT)
      bank_cause[0] = TRIE_ROOT;
    else if (`TRIE.owner0_state == READ0_WAIT)
      bank_cause[0] = TRIE_ROUTE;
    else if (`TRIE.owner0_state == TABLE_WAIT)
      bank_cause[0] = TRIE_TABLE_READ;
    else
      bank_cause[0] = NO_CAUSE;

    owner = `TRIE.bank1_owner;
    if (`TRIE.table_pick[owner] && `TRIE.table_bank)
      bank_cause[1] = TRIE_TABLE_READ;
    else if (`TRIE.route_pick[owner])
      bank_cause[1] = TRIE_ROUTE;
    else if (`TRIE.owner1_state == READ1_WAIT)
      bank_cause[1] = slot_route[owner] ? TRIE_ROUTE : TRIE_ROOT_RESULT;
    else if (`TRIE.owner1_state == TABLE_WAIT)
      bank_cause[1] = TRIE_TABLE_READ;
    else
      bank_cause[1] = NO_CAUSE;

    for (int k = 0; k < 4; k++) begin
      if (`TRIE.walk_pick[k])
        slot_route[k] = 0;
      else if (`TRIE.route_pick[k])
        slot_route[k] = 1;
    end

    window_history = {window_history[2:0], in_window};
  end

  // REPORT
  function automatic string per_lookup(longint value);
    return headers == 0 ? "-" : $sformatf("%0.3f", real'(value) / real'(headers));
  endfunction

  // The simulator keeps a left-justify flag for the rest of a format, so text is padded here.
  function automatic string left(string text, int width);
    string padded;
    padded = text;
    while (padded.len() < width)
      padded = {padded, " "};
    return padded;
  endfunction

  final begin
    longint reads [2];
    longint writes [2];
    longint total_reads;
    longint total_writes;
    bit     failed;

    failed = 0;
    total_reads = 0;
    total_writes = 0;

    $display("ACCESS lookups %0d entries %0d run_cycles %0d window_cycles %0d", headers, entries, run_cycles,
             window_cycles);
    if (!window_closed)
      $display("ACCESS window: no drain seen");
    $display("ACCESS %s %8s %8s %8s %8s %9s %9s %8s", left("macro", 26), "run_rd", "run_wr", "win_rd", "win_wr",
             "rd/lookup", "wr/lookup", "clk_edge");
    for (int m = 0; m < MACROS; m++) begin
      reads = '{0, 0};
      writes = '{0, 0};
      for (int c = 0; c < CAUSES; c++) begin
        if (cause_write[c]) begin
          writes[0] += run_count[m][c];
          writes[1] += window_count[m][c];
        end else begin
          reads[0] += run_count[m][c];
          reads[1] += window_count[m][c];
        end
      end
      total_reads += reads[1];
      total_writes += writes[1];
      $display("ACCESS %s %8d %8d %8d %8d %9s %9s %8d", left(macro_name[m], 26), reads[0], writes[0], reads[1],
               writes[1], per_lookup(reads[1]), per_lookup(writes[1]), macro_edges[m]);
      if (reads[0] + writes[0] == 0) begin
        $display("ACCESS FAIL %s has no access", macro_name[m]);
        failed = 1;
      end
      if (run_count[m][NO_CAUSE] != 0) begin
        $display("ACCESS FAIL %s has %0d accesses without a known cause", macro_name[m], run_count[m][NO_CAUSE]);
        failed = 1;
      end
    end
    $display("ACCESS %s %8s %8s %8d %8d %9s %9s", left("all macros", 26), "", "", total_reads, total_writes,
             per_lookup(total_reads), per_lookup(total_writes));

    $display("ACCESS");
    $display("ACCESS %s %s %8s %8s %8s %8s %7s %s %s", left("macro", 26), left("cause", 22), "run_rd", "run_wr",
             "win_rd", "win_wr", "/lookup", left("used", 6), "decided at");
    for (int m = 0; m < MACROS; m++)
      for (int c = 0; c < CAUSES; c++)
        if (possible[m][c] || run_count[m][c] != 0)
          $display("ACCESS %s %s %8d %8d %8d %8d %7s %s %s", left(macro_name[m], 26), left(cause_name[c], 22),
                   cause_write[c] ? 0 : run_count[m][c], cause_write[c] ? run_count[m][c] : 0,
                   cause_write[c] ? 0 : window_count[m][c], cause_write[c] ? window_count[m][c] : 0,
                   per_lookup(window_count[m][c]), left(cause_used[c], 6), cause_line[c]);

    if (!window_closed || headers == 0) begin
      $display("ACCESS FAIL no lookup window from the first header to the drain");
      failed = 1;
    end
    if (probe_mismatches != 0) begin
      $display("ACCESS FAIL bucket and FST probe results left apart %0d times", probe_mismatches);
      failed = 1;
    end
    if (failed)
      $display("ACCESS FAIL");
    else
      $display("ACCESS PASS");
  end

endmodule

bind sopris_fse_tb access_count u_access_count (
  .clk        (clk),
  .hdr_valid  (hdr_valid),
  .hdr_ready  (hdr_ready),
  .flow_valid (flow_valid),
  .flow_ready (flow_ready)
);

`undef BUCKET
`undef FST
`undef TRIE
`undef RULE
