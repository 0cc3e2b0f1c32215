// ACL and security-group tables with the parallel list walk and rule matchers.
module fse_rule (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         rule_valid,
  output logic         rule_ready,
  input  logic [4:0]   rule_context,
  input  logic [31:0]  rule_route,
  input  logic [127:0] rule_key,
  input  logic         rule_direction,

  output logic         rule_done_valid,
  output logic [4:0]   rule_done_context,
  output logic         rule_done_acl_hit,
  output logic [5:0]   rule_done_acl_row,
  output logic         rule_done_sg_hit,
  output logic [5:0]   rule_done_sg_row,

  input  logic         table_valid,
  input  logic         table_write,
  input  logic         table_index,          // 0 ACL, 1 SG
  input  logic [5:0]   table_row,
  input  logic [255:0] table_data,
  output logic         table_done,
  output logic [255:0] table_read_data
);

  localparam int ACL = 0;
  localparam int SG = 1;

  // TABLE COMMAND
  logic         table_clk;
  logic         table_pending;
  logic         table_read;
  logic         table_write_q;
  logic         table_index_q;
  logic [5:0]   table_row_q;
  logic [255:0] table_data_q;

  fse_clk_gate u_table_gate (
    .clk         (clk),
    .enable      (table_valid),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    table_write_q <= table_write;
    table_index_q <= table_index;
    table_row_q <= table_row;
    table_data_q <= table_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_pending <= 1'b0;
      table_read <= 1'b0;
      table_done <= 1'b0;
    end else begin
      table_pending <= table_valid;
      table_read <= table_pending;
      table_done <= table_read;
    end
  end

  // REQUEST
  logic        busy;
  logic        accept;
  logic        lookup_clk;
  logic [4:0]  context_q;
  logic [31:0] src_ip;
  logic [31:0] dst_ip;
  logic [15:0] src_port;
  logic [15:0] dst_port;
  logic [7:0]  protocol;
  logic        direction;

  // Table commands take the port one cycle ahead of lookups.
  assign rule_ready = !busy && !table_pending;
  assign accept = rule_valid && rule_ready;

  fse_clk_gate u_lookup_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    context_q <= rule_context;
    src_ip <= rule_key[31:0];
    dst_ip <= rule_key[63:32];
    src_port <= rule_key[79:64];
    dst_port <= rule_key[95:80];
    protocol <= rule_key[103:96];
    direction <= rule_direction;
  end

  assign rule_done_context = context_q;

  // LIST WALK
  // Both lists run in parallel. Reads go ahead of the compares by two cycles, so up to two
  // rows past the end of a list are read and their results dropped.
  logic [1:0]        list_done_next;
  logic [1:0]        read_enable;
  logic [1:0][5:0]   read_address;
  logic [1:0][255:0] read_data;
  logic              finish;
  logic              data_clk;
  logic [1:0][255:0] row;

  for (genvar l = 0; l < 2; l++) begin : g_list
    logic [5:0] start;
    logic [2:0] count;
    logic       table_select;
    logic [5:0] next_row;
    logic [2:0] rows_left;
    logic       issue;
    logic       issue_final;
    logic       read_valid;
    logic [5:0] read_row;
    logic       read_final;
    logic       compare_valid;
    logic [5:0] compare_row;
    logic       compare_final;
    logic       hit;
    logic [5:0] hit_row;
    logic       match;
    logic [5:0] address;
    logic       done;
    logic       done_next;

    if (l == ACL) begin : g_acl_fields
      assign start = rule_route[29:24];
      assign count = rule_route[23:21];
    end else begin : g_sg_fields
      assign start = rule_route[20:15];
      assign count = rule_route[14:12];
    end

    assign table_select = table_pending && (table_index_q == 1'(l));

    // Row issue
    always_comb begin
      issue = 1'b0;
      issue_final = 1'b0;
      address = table_row_q;
      if (table_select) begin
        address = table_row_q;
      end else if (accept) begin
        issue = (count != 3'd0);
        issue_final = (count == 3'd1);
        address = start;
      end else if (busy && !done && (rows_left != 3'd0)) begin
        issue = 1'b1;
        issue_final = (rows_left == 3'd1);
        address = next_row;
      end
    end

    assign read_enable[l] = issue || table_select;
    assign read_address[l] = address;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rows_left <= 3'd0;
        read_valid <= 1'b0;
        compare_valid <= 1'b0;
      end else begin
        if (accept) begin
          rows_left <= (count == 3'd0) ? 3'd0 : count - 3'd1;
        end else if (issue) begin
          rows_left <= rows_left - 3'd1;
        end
        read_valid <= issue && !finish;
        compare_valid <= read_valid && !finish;
      end
    end

    always_ff @(posedge clk) begin
      if (issue) begin
        next_row <= address + 6'd1;
      end
      read_row <= address;
      read_final <= issue_final;
      compare_row <= read_row;
      compare_final <= read_final;
    end

    // Matcher
    fse_rule_match u_match (
      .rule      (row[l][157:0]),
      .row_valid (row[l][159]),
      .src_ip    (src_ip),
      .dst_ip    (dst_ip),
      .src_port  (src_port),
      .dst_port  (dst_port),
      .protocol  (protocol),
      .direction (direction),
      .match     (match)
    );

    // First match and end of list
    assign done_next = done || (compare_valid && (match || row[l][158] || compare_final));
    assign list_done_next[l] = done_next;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        done <= 1'b1;
        hit <= 1'b0;
      end else if (accept) begin
        done <= (count == 3'd0);
        hit <= 1'b0;
      end else if (busy && !done) begin
        done <= done_next;
        hit <= hit || (compare_valid && match);
      end
    end

    always_ff @(posedge clk) begin
      if (accept) begin
        hit_row <= 6'd0;
      end else if (busy && !done && compare_valid && match) begin
        hit_row <= compare_row;
      end
    end

    if (l == ACL) begin : g_acl_done
      assign rule_done_acl_hit = hit;
      assign rule_done_acl_row = hit_row;
    end else begin : g_sg_done
      assign rule_done_sg_hit = hit;
      assign rule_done_sg_row = hit_row;
    end
  end

  // The done edge also drops the rows still in flight, so they never reach the next lookup.
  assign finish = busy && (&list_done_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      rule_done_valid <= 1'b0;
    end else begin
      busy <= accept || (busy && !finish);
      rule_done_valid <= finish;
    end
  end

  // MACROS
  fse_sram_64x256 u_acl_ram (
    .clk          (clk),
    .enable       (read_enable[ACL]),
    .write_enable (g_list[ACL].table_select && table_write_q),
    .address      (read_address[ACL]),
    .write_data   (table_data_q),
    .read_data    (read_data[ACL]),
    .test_enable  (scan_en)
  );

  fse_sram_64x256 u_sg_ram (
    .clk          (clk),
    .enable       (read_enable[SG]),
    .write_enable (g_list[SG].table_select && table_write_q),
    .address      (read_address[SG]),
    .write_data   (table_data_q),
    .read_data    (read_data[SG]),
    .test_enable  (scan_en)
  );

  // READ DATA REGISTERS
  fse_clk_gate u_data_gate (
    .clk         (clk),
    .enable      (g_list[ACL].read_valid || g_list[SG].read_valid || table_read),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    row <= read_data;
  end

  assign table_read_data = row[table_index_q];

endmodule
