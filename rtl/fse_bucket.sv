// Bucket tables of the four prefix groups with the probe tag compare.
module fse_bucket (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            probe_valid,
  output logic            bucket_probe_ready,
  input  logic [4:0]      probe_context,
  input  logic [3:0][7:0] probe_bucket_index,   // group 1 in [0]
  input  logic [23:0]     probe_vpc_id,
  input  logic [31:0]     probe_dst_ip,

  output logic            bucket_done_valid,
  output logic [4:0]      bucket_done_context,
  output logic [3:0]      bucket_done_hit,
  output logic [3:0]      bucket_done_collision,
  output logic [3:0][7:0] bucket_done_root,

  input  logic            table_valid,
  input  logic            table_write,
  input  logic [1:0]      table_index,
  input  logic [7:0]      table_row,
  input  logic [63:0]     table_data,
  output logic            table_done,
  output logic [63:0]     table_read_data
);

  // TABLE COMMAND
  logic        table_clk;
  logic        table_pending;
  logic        table_read;
  logic        table_write_q;
  logic [1:0]  table_index_q;
  logic [7:0]  table_row_q;
  logic [63:0] table_data_q;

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

  // The command owns the macros in the cycle after table_valid, so probes see ready low then.
  assign bucket_probe_ready = !table_pending;

  // MACROS
  logic            probe_accept;
  logic [3:0][63:0] read_data;

  assign probe_accept = probe_valid && bucket_probe_ready;

  for (genvar g = 0; g < 4; g++) begin : g_group
    logic table_select;

    assign table_select = table_pending && (table_index_q == 2'(g));

    fse_sram_256x64 u_ram (
      .clk          (clk),
      .enable       (probe_accept || table_select),
      .write_enable (table_select && table_write_q),
      .address      (table_pending ? table_row_q : probe_bucket_index[g]),
      .write_data   (table_data_q),
      .read_data    (read_data[g]),
      .test_enable  (scan_en)
    );
  end

  // PIPELINE CONTROL
  logic read_valid;
  logic compare_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_pending <= 1'b0;
      table_read <= 1'b0;
      table_done <= 1'b0;
      read_valid <= 1'b0;
      compare_valid <= 1'b0;
      bucket_done_valid <= 1'b0;
    end else begin
      table_pending <= table_valid;
      table_read <= table_pending;
      table_done <= table_read;
      read_valid <= probe_accept;
      compare_valid <= read_valid;
      bucket_done_valid <= compare_valid;
    end
  end

  // PIPELINE DATA
  // Every stage holds its value for one cycle only, so one gate covers the three stages.
  logic             data_clk;
  logic [4:0]       read_context;
  logic [23:0]      read_vpc_id;
  logic [31:7]      read_dst_ip;
  logic [4:0]       compare_context;
  logic [23:0]      compare_vpc_id;
  logic [31:7]      compare_dst_ip;
  logic [3:0][63:0] row;
  logic [3:0]       row_hit;
  logic [3:0]       row_collision;
  logic [3:0][7:0]  row_root;

  fse_clk_gate u_data_gate (
    .clk         (clk),
    .enable      (probe_accept || read_valid || table_read || compare_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  for (genvar g = 0; g < 4; g++) begin : g_compare
    localparam int PREFIX_BITS = 8*g + 1;
    logic [48:0] tag;
    logic        equal;

    assign tag = 49'({compare_vpc_id, compare_dst_ip[31 -: PREFIX_BITS]});
    assign equal = (row[g][56:8] == tag);
    assign row_hit[g] = row[g][58] && equal;
    assign row_collision[g] = row[g][58] && row[g][57] && !equal;
    assign row_root[g] = row[g][7:0];
  end

  always_ff @(posedge data_clk) begin
    read_context <= probe_context;
    read_vpc_id <= probe_vpc_id;
    read_dst_ip <= probe_dst_ip[31:7];
    compare_context <= read_context;
    compare_vpc_id <= read_vpc_id;
    compare_dst_ip <= read_dst_ip;
    row <= read_data;
    bucket_done_context <= compare_context;
    bucket_done_hit <= row_hit;
    bucket_done_collision <= row_collision;
    bucket_done_root <= row_root;
  end

  assign table_read_data = row[table_index_q];

endmodule
