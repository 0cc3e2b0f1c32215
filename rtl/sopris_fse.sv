// Sopris-FSE new-flow setup lookup engine.
module sopris_fse #(
  parameter int NUM_CONTEXTS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axil_rst_n,

  input  logic         hdr_valid,
  output logic         hdr_ready,
  input  logic [255:0] hdr_data,

  output logic         flow_valid,
  input  logic         flow_ready,
  output logic [255:0] flow_data,

  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [15:0]  axil_awaddr,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  input  logic [15:0]  axil_araddr,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,
  output logic         axil_phase,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // SCAN
  // The chains are stitched after placement, which connects scan_in and drives scan_out.
  assign scan_out = '0;

  // RESETS
  // Each reset is registered at its pin. The third pipeline is asserted only when both
  // resets are sampled low at one edge, for the hash seeds and the generation.
  logic core_rst_n;
  logic axil_reset_n;
  logic both_rst_n;

  fse_reset_pipe u_core_reset (
    .clk               (clk),
    .reset_n           (rst_n),
    .pipelined_reset_n (core_rst_n)
  );

  fse_reset_pipe u_axil_reset (
    .clk               (clk),
    .reset_n           (axil_rst_n),
    .pipelined_reset_n (axil_reset_n)
  );

  fse_reset_pipe u_both_reset (
    .clk               (clk),
    .reset_n           (rst_n | axil_rst_n),
    .pipelined_reset_n (both_rst_n)
  );

  // CLOCK DIVIDER
  logic axil_clk;

  fse_clk_div u_clk_div (
    .clk        (clk),
    .both_rst_n (both_rst_n),
    .scan_mode  (scan_mode),
    .axil_clk   (axil_clk),
    .axil_phase (axil_phase)
  );

  // AXI4-LITE REGISTERS
  logic            enable;
  logic [4:0][31:0] hash_seed;
  logic [31:0]     age_tick;
  logic [7:0]      age_timeout;
  logic            generation_bump_request;
  logic [7:0]      generation;
  logic [7:0]      age_stamp;
  logic            fst_clearing;
  logic            bump_pending;
  logic            bump_taken;
  logic            draining;
  logic            idle;
  logic            table_command_valid;
  logic            table_command_write;
  logic [3:0]      table_command_table;
  logic [7:0]      table_command_row;
  logic [255:0]    table_command_data;
  logic            table_command_done;
  logic [255:0]    table_command_read_data;
  logic [3:0]      counter_read_number;
  logic [31:0]     counter_read_value;
  logic [12:0]     counter_clear;

  fse_axil #(.NUM_CONTEXTS(NUM_CONTEXTS)) u_axil (
    .axil_clk                (axil_clk),
    .rst_n                   (axil_reset_n),
    .both_reset              (~both_rst_n),
    .scan_en                 (scan_en),
    .axil_awvalid            (axil_awvalid),
    .axil_awready            (axil_awready),
    .axil_awaddr             (axil_awaddr),
    .axil_wvalid             (axil_wvalid),
    .axil_wready             (axil_wready),
    .axil_wdata              (axil_wdata),
    .axil_wstrb              (axil_wstrb),
    .axil_bvalid             (axil_bvalid),
    .axil_bready             (axil_bready),
    .axil_bresp              (axil_bresp),
    .axil_arvalid            (axil_arvalid),
    .axil_arready            (axil_arready),
    .axil_araddr             (axil_araddr),
    .axil_rvalid             (axil_rvalid),
    .axil_rready             (axil_rready),
    .axil_rdata              (axil_rdata),
    .axil_rresp              (axil_rresp),
    .enable                  (enable),
    .hash_seed               (hash_seed),
    .age_tick                (age_tick),
    .age_timeout             (age_timeout),
    .generation_bump_request (generation_bump_request),
    .generation              (generation),
    .age_stamp               (age_stamp),
    .core_reset              (~core_rst_n),
    .fst_clearing            (fst_clearing),
    .bump_pending            (bump_pending),
    .draining                (draining),
    .idle                    (idle),
    .table_command_valid     (table_command_valid),
    .table_command_write     (table_command_write),
    .table_command_table     (table_command_table),
    .table_command_row       (table_command_row),
    .table_command_data      (table_command_data),
    .table_command_done      (table_command_done),
    .table_command_read_data (table_command_read_data),
    .counter_read_number     (counter_read_number),
    .counter_read_value      (counter_read_value),
    .counter_clear           (counter_clear)
  );

  // TABLE ACCESS
  logic         bucket_table_valid;
  logic [1:0]   bucket_table_index;
  logic         bucket_table_done;
  logic [63:0]  bucket_table_read_data;
  logic         trie_table_valid;
  logic         trie_table_index;
  logic         trie_table_done;
  logic [127:0] trie_table_read_data;
  logic         rule_table_valid;
  logic         rule_table_index;
  logic         rule_table_done;
  logic [255:0] rule_table_read_data;
  logic         fst_table_valid;
  logic [1:0]   fst_table_index;
  logic         fst_table_done;
  logic [127:0] fst_table_read_data;

  fse_table_port u_table_port (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .scan_en                 (scan_en),
    .table_command_valid     (table_command_valid),
    .table_command_table     (table_command_table),
    .table_command_done      (table_command_done),
    .table_command_read_data (table_command_read_data),
    .bucket_table_valid      (bucket_table_valid),
    .bucket_table_index      (bucket_table_index),
    .bucket_table_done       (bucket_table_done),
    .bucket_table_read_data  (bucket_table_read_data),
    .trie_table_valid        (trie_table_valid),
    .trie_table_index        (trie_table_index),
    .trie_table_done         (trie_table_done),
    .trie_table_read_data    (trie_table_read_data),
    .rule_table_valid        (rule_table_valid),
    .rule_table_index        (rule_table_index),
    .rule_table_done         (rule_table_done),
    .rule_table_read_data    (rule_table_read_data),
    .fst_table_valid         (fst_table_valid),
    .fst_table_index         (fst_table_index),
    .fst_table_done          (fst_table_done),
    .fst_table_read_data     (fst_table_read_data)
  );

  // INGRESS
  logic [NUM_CONTEXTS-1:0] context_free;
  logic                    alloc_valid;
  logic [4:0]              alloc_context;
  logic                    alloc_malformed;
  logic [127:0]            alloc_key;
  logic                    alloc_direction;
  logic [7:0]              alloc_tcp_flags;
  logic [15:0]             alloc_cookie;
  logic [31:0]             alloc_metadata;
  logic                    buffer_empty;
  logic                    header_event;

  fse_ingress #(.NUM_CONTEXTS(NUM_CONTEXTS)) u_ingress (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .rst_n_pin       (rst_n),
    .scan_en         (scan_en),
    .enable          (enable),
    .fst_clearing    (fst_clearing),
    .hdr_valid       (hdr_valid),
    .hdr_ready       (hdr_ready),
    .hdr_data        (hdr_data),
    .context_free    (context_free),
    .alloc_valid     (alloc_valid),
    .alloc_context   (alloc_context),
    .alloc_malformed (alloc_malformed),
    .alloc_key       (alloc_key),
    .alloc_direction (alloc_direction),
    .alloc_tcp_flags (alloc_tcp_flags),
    .alloc_cookie    (alloc_cookie),
    .alloc_metadata  (alloc_metadata),
    .buffer_empty    (buffer_empty),
    .header_event    (header_event)
  );

  // HASH
  logic            hash_valid;
  logic [4:0]      hash_context;
  logic [3:0][7:0] hash_bucket_index;
  logic [7:0]      hash_fst_index;

  fse_hash u_hash (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .hash_request_valid   (alloc_valid & ~alloc_malformed),
    .hash_request_context (alloc_context),
    .hash_request_vpc_id  (alloc_key[127:104]),
    .hash_request_dst_ip  (alloc_key[63:32]),
    .hash_request_key     (alloc_key),
    .hash_seed            (hash_seed),
    .hash_valid           (hash_valid),
    .hash_context         (hash_context),
    .hash_bucket_index    (hash_bucket_index),
    .hash_fst_index       (hash_fst_index)
  );

  // PROBE, WALK AND RULE SIGNALS
  logic            probe_valid;
  logic            bucket_probe_ready;
  logic            fst_probe_ready;
  logic [4:0]      probe_context;
  logic [3:0][7:0] probe_bucket_index;
  logic [7:0]      probe_fst_index;
  logic [23:0]     probe_vpc_id;
  logic [31:0]     probe_dst_ip;
  logic [127:0]    probe_key;
  logic            probe_direction;
  logic            bucket_done_valid;
  logic [4:0]      bucket_done_context;
  logic [3:0]      bucket_done_hit;
  logic [3:0]      bucket_done_collision;
  logic [3:0][7:0] bucket_done_root;
  logic            fst_done_valid;
  logic [4:0]      fst_done_context;
  logic            fst_done_hit;
  logic            fst_done_expired;
  logic            fst_done_stale;
  logic [10:0]     fst_done_route_pointer;
  logic [7:0]      fst_done_generation;

  logic            walk_valid;
  logic            walk_ready;
  logic [4:0]      walk_context;
  logic [3:0]      walk_hit;
  logic [3:0]      walk_collision;
  logic [3:0][7:0] walk_root;
  logic [31:0]     walk_dst_ip;
  logic            route_valid;
  logic            route_ready;
  logic [4:0]      route_context;
  logic [10:0]     route_pointer;
  logic            walk_done_valid;
  logic [4:0]      walk_done_context;
  logic [1:0]      walk_done_status;
  logic [31:0]     walk_done_route;
  logic [5:0]      walk_done_prefix_length;
  logic [10:0]     walk_done_route_pointer;

  logic            rule_valid;
  logic            rule_ready;
  logic [4:0]      rule_context;
  logic [31:0]     rule_route;
  logic [127:0]    rule_key;
  logic            rule_direction;
  logic            rule_done_valid;
  logic [4:0]      rule_done_context;
  logic            rule_done_acl_hit;
  logic [5:0]      rule_done_acl_row;
  logic            rule_done_sg_hit;
  logic [5:0]      rule_done_sg_row;

  logic            fst_request_valid;
  logic            fst_request_ready;
  logic            fst_request_delete;
  logic [7:0]      fst_request_index;
  logic [127:0]    fst_request_key;
  logic            fst_request_direction;
  logic [10:0]     fst_request_route_pointer;
  logic [7:0]      fst_request_generation;

  // CONTEXT STORE
  logic [NUM_CONTEXTS-1:0][127:0]    context_key;
  logic [NUM_CONTEXTS-1:0]           context_direction;
  logic [NUM_CONTEXTS-1:0][7:0]      context_tcp_flags;
  logic [NUM_CONTEXTS-1:0][15:0]     context_cookie;
  logic [NUM_CONTEXTS-1:0][31:0]     context_metadata;
  logic [NUM_CONTEXTS-1:0][7:0]      context_generation;
  logic [NUM_CONTEXTS-1:0][3:0][7:0] context_bucket_index;
  logic [NUM_CONTEXTS-1:0][7:0]      context_fst_index;
  logic [NUM_CONTEXTS-1:0][3:0]      context_hit;
  logic [NUM_CONTEXTS-1:0][3:0]      context_collision;
  logic [NUM_CONTEXTS-1:0][3:0][7:0] context_root;
  logic [NUM_CONTEXTS-1:0]           context_fst_expired;
  logic [NUM_CONTEXTS-1:0]           context_fst_stale;
  logic [NUM_CONTEXTS-1:0][10:0]     context_route_pointer;
  logic [NUM_CONTEXTS-1:0][31:0]     context_route;
  logic [NUM_CONTEXTS-1:0][5:0]      context_prefix_length;
  logic [NUM_CONTEXTS-1:0]           context_acl_hit;
  logic [NUM_CONTEXTS-1:0][5:0]      context_acl_row;
  logic [NUM_CONTEXTS-1:0]           context_sg_hit;
  logic [NUM_CONTEXTS-1:0][5:0]      context_sg_row;

  fse_ctx_store #(.NUM_CONTEXTS(NUM_CONTEXTS)) u_ctx_store (
    .clk                   (clk),
    .scan_en               (scan_en),
    .header_valid          (alloc_valid),
    .header_context        (alloc_context),
    .header_key            (alloc_key),
    .header_direction      (alloc_direction),
    .header_tcp_flags      (alloc_tcp_flags),
    .header_cookie         (alloc_cookie),
    .header_metadata       (alloc_metadata),
    .header_generation     (generation),
    .index_valid           (hash_valid),
    .index_context         (hash_context),
    .index_bucket          (hash_bucket_index),
    .index_fst             (hash_fst_index),
    .probe_valid           (bucket_done_valid),
    .probe_context         (bucket_done_context),
    .probe_hit             (bucket_done_hit),
    .probe_collision       (bucket_done_collision),
    .probe_root            (bucket_done_root),
    .fst_valid             (fst_done_valid),
    .fst_context           (fst_done_context),
    .fst_expired           (fst_done_expired),
    .fst_stale             (fst_done_stale),
    .fst_route_pointer     (fst_done_route_pointer),
    .fst_generation        (fst_done_generation),
    .walk_valid            (walk_done_valid),
    .walk_context          (walk_done_context),
    .walk_route            (walk_done_route),
    .walk_prefix_length    (walk_done_prefix_length),
    .walk_route_pointer    (walk_done_route_pointer),
    .rule_valid            (rule_done_valid),
    .rule_context          (rule_done_context),
    .rule_acl_hit          (rule_done_acl_hit),
    .rule_acl_row          (rule_done_acl_row),
    .rule_sg_hit           (rule_done_sg_hit),
    .rule_sg_row           (rule_done_sg_row),
    .context_key           (context_key),
    .context_direction     (context_direction),
    .context_tcp_flags     (context_tcp_flags),
    .context_cookie        (context_cookie),
    .context_metadata      (context_metadata),
    .context_generation    (context_generation),
    .context_bucket_index  (context_bucket_index),
    .context_fst_index     (context_fst_index),
    .context_hit           (context_hit),
    .context_collision     (context_collision),
    .context_root          (context_root),
    .context_fst_expired   (context_fst_expired),
    .context_fst_stale     (context_fst_stale),
    .context_route_pointer (context_route_pointer),
    .context_route         (context_route),
    .context_prefix_length (context_prefix_length),
    .context_acl_hit       (context_acl_hit),
    .context_acl_row       (context_acl_row),
    .context_sg_hit        (context_sg_hit),
    .context_sg_row        (context_sg_row)
  );

  // SCHEDULER
  logic                    assemble_valid;
  logic                    assemble_ready;
  logic [NUM_CONTEXTS-1:0] assemble_select;
  logic                    assemble_direct;
  logic [3:0]              assemble_reason;
  logic                    assemble_fst_hit;
  logic                    assemble_fst_insert;
  logic                    assemble_fst_delete;
  logic                    queue_empty;

  fse_sched #(.NUM_CONTEXTS(NUM_CONTEXTS)) u_sched (
    .clk                       (clk),
    .rst_n                     (core_rst_n),
    .alloc_valid               (alloc_valid),
    .alloc_context             (alloc_context),
    .alloc_malformed           (alloc_malformed),
    .alloc_protocol            (alloc_key[103:96]),
    .alloc_syn                 (alloc_tcp_flags[1]),
    .alloc_ack                 (alloc_tcp_flags[4]),
    .context_free              (context_free),
    .hash_bucket_index         (hash_bucket_index),
    .hash_fst_index            (hash_fst_index),
    .context_key               (context_key),
    .context_direction         (context_direction),
    .context_generation        (context_generation),
    .context_bucket_index      (context_bucket_index),
    .context_fst_index         (context_fst_index),
    .context_hit               (context_hit),
    .context_collision         (context_collision),
    .context_root              (context_root),
    .context_route_pointer     (context_route_pointer),
    .context_route             (context_route),
    .probe_valid               (probe_valid),
    .bucket_probe_ready        (bucket_probe_ready),
    .fst_probe_ready           (fst_probe_ready),
    .probe_context             (probe_context),
    .probe_bucket_index        (probe_bucket_index),
    .probe_fst_index           (probe_fst_index),
    .probe_vpc_id              (probe_vpc_id),
    .probe_dst_ip              (probe_dst_ip),
    .probe_key                 (probe_key),
    .probe_direction           (probe_direction),
    .bucket_done_valid         (bucket_done_valid),
    .bucket_done_context       (bucket_done_context),
    .bucket_done_hit           (bucket_done_hit),
    .bucket_done_collision     (bucket_done_collision),
    .bucket_done_root          (bucket_done_root),
    .fst_done_hit              (fst_done_hit),
    .fst_done_stale            (fst_done_stale),
    .fst_done_route_pointer    (fst_done_route_pointer),
    .walk_valid                (walk_valid),
    .walk_ready                (walk_ready),
    .walk_context              (walk_context),
    .walk_hit                  (walk_hit),
    .walk_collision            (walk_collision),
    .walk_root                 (walk_root),
    .walk_dst_ip               (walk_dst_ip),
    .route_valid               (route_valid),
    .route_ready               (route_ready),
    .route_context             (route_context),
    .route_pointer             (route_pointer),
    .walk_done_valid           (walk_done_valid),
    .walk_done_context         (walk_done_context),
    .walk_done_status          (walk_done_status),
    .walk_done_route           (walk_done_route),
    .rule_valid                (rule_valid),
    .rule_ready                (rule_ready),
    .rule_context              (rule_context),
    .rule_route                (rule_route),
    .rule_key                  (rule_key),
    .rule_direction            (rule_direction),
    .rule_done_valid           (rule_done_valid),
    .rule_done_context         (rule_done_context),
    .rule_done_acl_hit         (rule_done_acl_hit),
    .rule_done_sg_hit          (rule_done_sg_hit),
    .fst_request_valid         (fst_request_valid),
    .fst_request_ready         (fst_request_ready),
    .fst_request_delete        (fst_request_delete),
    .fst_request_index         (fst_request_index),
    .fst_request_key           (fst_request_key),
    .fst_request_direction     (fst_request_direction),
    .fst_request_route_pointer (fst_request_route_pointer),
    .fst_request_generation    (fst_request_generation),
    .assemble_valid            (assemble_valid),
    .assemble_ready            (assemble_ready),
    .assemble_select           (assemble_select),
    .assemble_direct           (assemble_direct),
    .assemble_reason           (assemble_reason),
    .assemble_fst_hit          (assemble_fst_hit),
    .assemble_fst_insert       (assemble_fst_insert),
    .assemble_fst_delete       (assemble_fst_delete),
    .buffer_empty              (buffer_empty),
    .queue_empty               (queue_empty),
    .bump_taken                (bump_taken),
    .draining                  (draining),
    .idle                      (idle)
  );

  // BUCKET TABLES
  fse_bucket u_bucket (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .probe_valid           (probe_valid),
    .bucket_probe_ready    (bucket_probe_ready),
    .probe_context         (probe_context),
    .probe_bucket_index    (probe_bucket_index),
    .probe_vpc_id          (probe_vpc_id),
    .probe_dst_ip          (probe_dst_ip),
    .bucket_done_valid     (bucket_done_valid),
    .bucket_done_context   (bucket_done_context),
    .bucket_done_hit       (bucket_done_hit),
    .bucket_done_collision (bucket_done_collision),
    .bucket_done_root      (bucket_done_root),
    .table_valid           (bucket_table_valid),
    .table_write           (table_command_write),
    .table_index           (bucket_table_index),
    .table_row             (table_command_row),
    .table_data            (table_command_data[63:0]),
    .table_done            (bucket_table_done),
    .table_read_data       (bucket_table_read_data)
  );

  // FLOW SETUP TABLE
  logic       fst_insert_count;
  logic [1:0] fst_delete_count;
  logic       fst_eviction_count;
  logic [1:0] fst_sweep_count;
  logic       fst_drop_count;

  fse_fst u_fst (
    .clk                       (clk),
    .rst_n                     (core_rst_n),
    .both_reset                (~both_rst_n),
    .scan_en                   (scan_en),
    .axil_phase                (axil_phase),
    .probe_valid               (probe_valid),
    .fst_probe_ready           (fst_probe_ready),
    .probe_context             (probe_context),
    .probe_fst_index           (probe_fst_index),
    .probe_key                 (probe_key),
    .probe_direction           (probe_direction),
    .fst_done_valid            (fst_done_valid),
    .fst_done_context          (fst_done_context),
    .fst_done_hit              (fst_done_hit),
    .fst_done_expired          (fst_done_expired),
    .fst_done_stale            (fst_done_stale),
    .fst_done_route_pointer    (fst_done_route_pointer),
    .fst_done_generation       (fst_done_generation),
    .fst_request_valid         (fst_request_valid),
    .fst_request_ready         (fst_request_ready),
    .fst_request_delete        (fst_request_delete),
    .fst_request_index         (fst_request_index),
    .fst_request_key           (fst_request_key),
    .fst_request_direction     (fst_request_direction),
    .fst_request_route_pointer (fst_request_route_pointer),
    .fst_request_generation    (fst_request_generation),
    .table_valid               (fst_table_valid),
    .table_write               (table_command_write),
    .table_index               (fst_table_index),
    .table_row                 (table_command_row),
    .table_data                (table_command_data[127:0]),
    .table_done                (fst_table_done),
    .table_read_data           (fst_table_read_data),
    .age_tick                  (age_tick),
    .age_timeout               (age_timeout),
    .generation_bump_request   (generation_bump_request),
    .generation                (generation),
    .age_stamp                 (age_stamp),
    .fst_clearing              (fst_clearing),
    .bump_pending              (bump_pending),
    .bump_taken                (bump_taken),
    .count_inserts             (fst_insert_count),
    .count_deletes             (fst_delete_count),
    .count_evictions           (fst_eviction_count),
    .count_sweeps              (fst_sweep_count),
    .count_drops               (fst_drop_count)
  );

  // TRIE
  fse_trie u_trie (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .scan_en                 (scan_en),
    .walk_valid              (walk_valid),
    .walk_ready              (walk_ready),
    .walk_context            (walk_context),
    .walk_hit                (walk_hit),
    .walk_collision          (walk_collision),
    .walk_root               (walk_root),
    .walk_dst_ip             (walk_dst_ip),
    .route_valid             (route_valid),
    .route_ready             (route_ready),
    .route_context           (route_context),
    .route_pointer           (route_pointer),
    .walk_done_valid         (walk_done_valid),
    .walk_done_context       (walk_done_context),
    .walk_done_status        (walk_done_status),
    .walk_done_route         (walk_done_route),
    .walk_done_prefix_length (walk_done_prefix_length),
    .walk_done_route_pointer (walk_done_route_pointer),
    .table_valid             (trie_table_valid),
    .table_write             (table_command_write),
    .table_index             (trie_table_index),
    .table_row               (table_command_row),
    .table_data              (table_command_data[127:0]),
    .table_done              (trie_table_done),
    .table_read_data         (trie_table_read_data)
  );

  // RULES
  fse_rule u_rule (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .rule_valid        (rule_valid),
    .rule_ready        (rule_ready),
    .rule_context      (rule_context),
    .rule_route        (rule_route),
    .rule_key          (rule_key),
    .rule_direction    (rule_direction),
    .rule_done_valid   (rule_done_valid),
    .rule_done_context (rule_done_context),
    .rule_done_acl_hit (rule_done_acl_hit),
    .rule_done_acl_row (rule_done_acl_row),
    .rule_done_sg_hit  (rule_done_sg_hit),
    .rule_done_sg_row  (rule_done_sg_row),
    .table_valid       (rule_table_valid),
    .table_write       (table_command_write),
    .table_index       (rule_table_index),
    .table_row         (table_command_row[5:0]),
    .table_data        (table_command_data),
    .table_done        (rule_table_done),
    .table_read_data   (rule_table_read_data)
  );

  // ASSEMBLER
  logic entry_event;
  logic malformed_event;
  logic fst_hit_event;
  logic acl_deny_event;
  logic sg_deny_event;
  logic software_event;
  logic collision_event;

  fse_assembler #(.NUM_CONTEXTS(NUM_CONTEXTS)) u_assembler (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .rst_n_pin             (rst_n),
    .scan_en               (scan_en),
    .assemble_valid        (assemble_valid),
    .assemble_ready        (assemble_ready),
    .assemble_select       (assemble_select),
    .assemble_direct       (assemble_direct),
    .assemble_reason       (assemble_reason),
    .assemble_fst_hit      (assemble_fst_hit),
    .assemble_fst_insert   (assemble_fst_insert),
    .assemble_fst_delete   (assemble_fst_delete),
    .rule_done_acl_hit     (rule_done_acl_hit),
    .rule_done_acl_row     (rule_done_acl_row),
    .rule_done_sg_hit      (rule_done_sg_hit),
    .rule_done_sg_row      (rule_done_sg_row),
    .context_key           (context_key),
    .context_direction     (context_direction),
    .context_tcp_flags     (context_tcp_flags),
    .context_cookie        (context_cookie),
    .context_metadata      (context_metadata),
    .context_generation    (context_generation),
    .context_route         (context_route),
    .context_prefix_length (context_prefix_length),
    .context_fst_expired   (context_fst_expired),
    .context_fst_stale     (context_fst_stale),
    .context_acl_hit       (context_acl_hit),
    .context_acl_row       (context_acl_row),
    .context_sg_hit        (context_sg_hit),
    .context_sg_row        (context_sg_row),
    .flow_valid            (flow_valid),
    .flow_ready            (flow_ready),
    .flow_data             (flow_data),
    .queue_empty           (queue_empty),
    .entry_event           (entry_event),
    .malformed_event       (malformed_event),
    .fst_hit_event         (fst_hit_event),
    .acl_deny_event        (acl_deny_event),
    .sg_deny_event         (sg_deny_event),
    .software_event        (software_event),
    .collision_event       (collision_event)
  );

  // COUNTERS
  // Counter n sits at address 0x100 + 4n.
  logic [12:0][1:0] count_increment;

  assign count_increment[0] = {1'b0, header_event};
  assign count_increment[1] = {1'b0, entry_event};
  assign count_increment[2] = {1'b0, malformed_event};
  assign count_increment[3] = {1'b0, fst_hit_event};
  assign count_increment[4] = {1'b0, fst_insert_count};
  assign count_increment[5] = fst_delete_count;
  assign count_increment[6] = {1'b0, fst_eviction_count};
  assign count_increment[7] = fst_sweep_count;
  assign count_increment[8] = {1'b0, fst_drop_count};
  assign count_increment[9] = {1'b0, acl_deny_event};
  assign count_increment[10] = {1'b0, sg_deny_event};
  assign count_increment[11] = {1'b0, software_event};
  assign count_increment[12] = {1'b0, collision_event};

  fse_counters u_counters (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .axil_phase          (axil_phase),
    .count_increment     (count_increment),
    .counter_clear       (counter_clear),
    .counter_read_number (counter_read_number),
    .counter_read_value  (counter_read_value)
  );

endmodule
