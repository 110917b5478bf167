module hai #(
  parameter int TRACKER_ENTRIES = 40
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         ioa_req_valid,
  output logic         ioa_req_ready,
  input  logic [63:0]  ioa_req_hdr,
  input  logic [511:0] ioa_req_data,

  output logic         ioa_rsp_valid,
  input  logic         ioa_rsp_ready,
  output logic [63:0]  ioa_rsp_hdr,
  output logic [511:0] ioa_rsp_data,

  output logic         mesh_req_valid,
  output logic [63:0]  mesh_req_hdr,
  output logic [511:0] mesh_req_data,

  input  logic         mesh_slc_crd_valid,
  input  logic [5:0]   mesh_slc_crd_id,
  input  logic         mesh_chn_crd_valid,
  input  logic [2:0]   mesh_chn_crd_id,

  input  logic         mesh_cpl_valid,
  input  logic [63:0]  mesh_cpl_hdr,
  input  logic [511:0] mesh_cpl_data,
  output logic         mesh_cpl_crd_rtn,
  output logic         mesh_cfg_crd_rtn,
  output logic         mesh_hold,

  input  logic         scan_en,
  // scan inputs reach the chains only when they are stitched
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out
);

  // reset
  logic       reset_synchronized;
  logic [4:0] reset_delay;
  logic       reset_coming;
  logic       rst;

  // ingress to hash
  logic        slot_valid;
  logic [63:0] slot_header;
  logic        slot_take;

  // write data
  logic         data_ready;
  logic [511:0] data_head;
  logic         data_pop;

  // hash to issue
  logic            request_valid;
  logic [63:0]     request_header;
  logic [3:0][5:0] request_slice;
  logic [3:0][2:0] request_channel;
  logic            request_done;

  // issue loop
  logic       hazard;
  logic       free_any;
  logic [5:0] free_entry;
  logic       allocate;
  logic       issue_fire;
  logic [5:0] issue_slice;
  logic [2:0] issue_channel;
  logic [39:0] slice_room;
  logic [7:0]  channel_room;

  // issue to egress
  logic        line_load;
  logic        line_write;
  logic [63:0] line_header;

  // tracker state
  logic [63:0]      entry_valid;
  logic [63:0]      entry_write;
  logic [63:0]      entry_relaxed;
  logic [63:0][1:0] entry_length;
  logic [63:0][3:0] entry_done;
  logic [63:0]      entry_error;

  // completions and retire
  logic       cpl_done_valid;
  logic [5:0] cpl_done_entry;
  logic [1:0] cpl_done_line;
  logic       cpl_done_poison;
  logic       cpl_done_last;
  logic       cpl_unexpected;
  logic       rsp_retire_valid;
  logic [5:0] rsp_retire_entry;

  // configuration
  logic              cfg_wr_valid;
  logic              cfg_rd_valid;
  logic [7:0]        cfg_addr;
  logic [7:0]        cfg_tag;
  logic [63:0]       cfg_wdata;
  logic [7:0][39:0]  slice_mask;
  logic [2:0][39:0]  channel_mask;
  logic [1:0][39:0]  cluster_mask;
  logic [1:0]        cluster_mode;
  logic [39:0][5:0]  slice_limit;
  logic [7:0][5:0]   channel_limit;
  logic              request_stop;
  logic              cfg_rsp_valid;
  logic [7:0]        cfg_rsp_addr;
  logic [7:0]        cfg_rsp_tag;
  logic [63:0]       cfg_rsp_data;

  // status events and quiesce
  logic slice_return_error;
  logic channel_return_error;
  logic dropped_beat;
  logic ingress_idle;
  logic hash_idle;
  logic tracker_idle;
  logic pipeline_idle;

  // read buffer
  logic                 rdbuf_write_valid;
  logic [1:0]           rdbuf_write_bank;
  logic [5:0]           rdbuf_write_address;
  logic [511:0]         rdbuf_write_data;
  logic                 rdbuf_read_valid;
  logic [1:0]           rdbuf_read_bank;
  logic [5:0]           rdbuf_read_address;
  logic [3:0][511:0]    rdbuf_read_data;
  logic [3:0][1:0]      rdbuf_slot_valid;
  logic [3:0][1:0][5:0] rdbuf_slot_address;

  // ready queue
  logic       ready_push_valid;
  logic [5:0] ready_push_entry;

  // register files
  logic        hdr_rf_wen;
  logic [5:0]  hdr_rf_waddr;
  logic [63:0] hdr_rf_wdata;
  logic        hdr_rf_ren;
  logic [5:0]  hdr_rf_raddr;
  logic [63:0] hdr_rf_rdata;
  logic        sts_rf_wen;
  logic [5:0]  sts_rf_waddr;
  logic [63:0] sts_rf_wdata;
  logic [63:0] sts_rf_wmask;
  logic        sts_rf_ren;
  logic [5:0]  sts_rf_raddr;
  logic [63:0] sts_rf_rdata;

  // chains are stitched after synthesis
  assign scan_out = '0;

  assign pipeline_idle = ingress_idle & hash_idle & tracker_idle;

  hai_sync u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (reset_synchronized)
  );

  // The internal reset trails the synchronizer by five cycles while mesh_hold
  // rises one cycle after it, so a packet that the mesh stop sent before it saw
  // mesh_hold, a configuration read included, is finished before the reset.
  always_ff @(posedge clk) begin
    reset_delay <= {reset_delay[3:0], reset_synchronized};
  end

  assign rst = reset_delay[4];

  assign reset_coming = reset_synchronized | (|reset_delay);

  always_ff @(posedge clk) begin
    mesh_hold <= reset_coming;
  end

  hai_ingress u_ingress (
    .clk           (clk),
    .rst           (rst),
    .reset_next    (reset_coming),
    .scan_en       (scan_en),
    .ioa_req_valid (ioa_req_valid),
    .ioa_req_ready (ioa_req_ready),
    .ioa_req_hdr   (ioa_req_hdr),
    .ioa_req_data  (ioa_req_data),
    .request_stop  (request_stop),
    .slot_valid    (slot_valid),
    .slot_header   (slot_header),
    .slot_take     (slot_take),
    .data_ready    (data_ready),
    .data_head     (data_head),
    .data_pop      (data_pop),
    .dropped_beat  (dropped_beat),
    .ingress_idle  (ingress_idle)
  );

  hai_hash u_hash (
    .clk             (clk),
    .rst             (rst),
    .slot_valid      (slot_valid),
    .slot_header     (slot_header),
    .slot_take       (slot_take),
    .slice_mask      (slice_mask),
    .channel_mask    (channel_mask),
    .cluster_mask    (cluster_mask),
    .cluster_mode    (cluster_mode),
    .request_valid   (request_valid),
    .request_header  (request_header),
    .request_slice   (request_slice),
    .request_channel (request_channel),
    .request_done    (request_done),
    .hash_idle       (hash_idle)
  );

  hai_issue u_issue (
    .clk             (clk),
    .rst             (rst),
    .request_valid   (request_valid),
    .request_header  (request_header),
    .request_slice   (request_slice),
    .request_channel (request_channel),
    .request_done    (request_done),
    .hazard          (hazard),
    .free_any        (free_any),
    .free_entry      (free_entry),
    .allocate        (allocate),
    .slice_room      (slice_room),
    .channel_room    (channel_room),
    .issue_fire      (issue_fire),
    .issue_slice     (issue_slice),
    .issue_channel   (issue_channel),
    .data_ready      (data_ready),
    .data_pop        (data_pop),
    .egress_busy     (cfg_rsp_valid),
    .line_load       (line_load),
    .line_write      (line_write),
    .line_header     (line_header),
    .hdr_rf_wen      (hdr_rf_wen),
    .hdr_rf_waddr    (hdr_rf_waddr),
    .hdr_rf_wdata    (hdr_rf_wdata)
  );

  hai_tracker #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_tracker (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .request_block    (request_header[63:26]),
    .request_write    (request_header[0]),
    .request_relaxed  (request_header[1]),
    .request_length   (request_header[3:2]),
    .hazard           (hazard),
    .free_any         (free_any),
    .free_entry       (free_entry),
    .allocate         (allocate),
    .cpl_done_valid   (cpl_done_valid),
    .cpl_done_entry   (cpl_done_entry),
    .cpl_done_line    (cpl_done_line),
    .cpl_done_poison  (cpl_done_poison),
    .cpl_done_last    (cpl_done_last),
    .rsp_retire_valid (rsp_retire_valid),
    .rsp_retire_entry (rsp_retire_entry),
    .entry_valid      (entry_valid),
    .entry_write      (entry_write),
    .entry_relaxed    (entry_relaxed),
    .entry_length     (entry_length),
    .entry_done       (entry_done),
    .entry_error      (entry_error),
    .tracker_idle     (tracker_idle)
  );

  hai_credit u_credit (
    .clk                  (clk),
    .rst                  (rst),
    .mesh_slc_crd_valid   (mesh_slc_crd_valid),
    .mesh_slc_crd_id      (mesh_slc_crd_id),
    .mesh_chn_crd_valid   (mesh_chn_crd_valid),
    .mesh_chn_crd_id      (mesh_chn_crd_id),
    .slice_limit          (slice_limit),
    .channel_limit        (channel_limit),
    .issue_fire           (issue_fire),
    .issue_slice          (issue_slice),
    .issue_channel        (issue_channel),
    .slice_room           (slice_room),
    .channel_room         (channel_room),
    .slice_return_error   (slice_return_error),
    .channel_return_error (channel_return_error)
  );

  hai_egress u_egress (
    .clk            (clk),
    .rst            (rst),
    .issue_fire     (issue_fire),
    .line_load      (line_load),
    .line_write     (line_write),
    .line_header    (line_header),
    .data_head      (data_head),
    .cfg_rsp_valid  (cfg_rsp_valid),
    .cfg_rsp_addr   (cfg_rsp_addr),
    .cfg_rsp_tag    (cfg_rsp_tag),
    .cfg_rsp_data   (cfg_rsp_data),
    .mesh_req_valid (mesh_req_valid),
    .mesh_req_hdr   (mesh_req_hdr),
    .mesh_req_data  (mesh_req_data)
  );

  hai_cfg u_cfg (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .cfg_wr_valid         (cfg_wr_valid),
    .cfg_rd_valid         (cfg_rd_valid),
    .cfg_addr             (cfg_addr),
    .cfg_tag              (cfg_tag),
    .cfg_wdata            (cfg_wdata),
    .cpl_unexpected       (cpl_unexpected),
    .slice_return_error   (slice_return_error),
    .channel_return_error (channel_return_error),
    .dropped_beat         (dropped_beat),
    .pipeline_idle        (pipeline_idle),
    .entry_valid          (entry_valid),
    .entry_write          (entry_write),
    .entry_relaxed        (entry_relaxed),
    .entry_error          (entry_error),
    .slice_mask           (slice_mask),
    .channel_mask         (channel_mask),
    .cluster_mask         (cluster_mask),
    .cluster_mode         (cluster_mode),
    .slice_limit          (slice_limit),
    .channel_limit        (channel_limit),
    .request_stop         (request_stop),
    .cfg_rsp_valid        (cfg_rsp_valid),
    .cfg_rsp_addr         (cfg_rsp_addr),
    .cfg_rsp_tag          (cfg_rsp_tag),
    .cfg_rsp_data         (cfg_rsp_data)
  );

  hai_cpl u_cpl (
    .clk                 (clk),
    .rst                 (rst),
    .mesh_cpl_valid      (mesh_cpl_valid),
    .mesh_cpl_hdr        (mesh_cpl_hdr),
    .mesh_cpl_data       (mesh_cpl_data),
    .mesh_cpl_crd_rtn    (mesh_cpl_crd_rtn),
    .mesh_cfg_crd_rtn    (mesh_cfg_crd_rtn),
    .entry_valid         (entry_valid),
    .entry_write         (entry_write),
    .entry_length        (entry_length),
    .entry_done          (entry_done),
    .allocate            (allocate),
    .allocate_entry      (free_entry),
    .cpl_done_valid      (cpl_done_valid),
    .cpl_done_entry      (cpl_done_entry),
    .cpl_done_line       (cpl_done_line),
    .cpl_done_poison     (cpl_done_poison),
    .cpl_done_last       (cpl_done_last),
    .cpl_unexpected      (cpl_unexpected),
    .cfg_wr_valid        (cfg_wr_valid),
    .cfg_rd_valid        (cfg_rd_valid),
    .cfg_addr            (cfg_addr),
    .cfg_tag             (cfg_tag),
    .cfg_wdata           (cfg_wdata),
    .rdbuf_write_valid   (rdbuf_write_valid),
    .rdbuf_write_bank    (rdbuf_write_bank),
    .rdbuf_write_address (rdbuf_write_address),
    .rdbuf_write_data    (rdbuf_write_data),
    .sts_rf_wen          (sts_rf_wen),
    .sts_rf_waddr        (sts_rf_waddr),
    .sts_rf_wdata        (sts_rf_wdata),
    .sts_rf_wmask        (sts_rf_wmask),
    .ready_push_valid    (ready_push_valid),
    .ready_push_entry    (ready_push_entry)
  );

  hai_rdbuf u_rdbuf (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .write_valid   (rdbuf_write_valid),
    .write_bank    (rdbuf_write_bank),
    .write_address (rdbuf_write_address),
    .write_data    (rdbuf_write_data),
    .read_valid    (rdbuf_read_valid),
    .read_bank     (rdbuf_read_bank),
    .read_address  (rdbuf_read_address),
    .read_data     (rdbuf_read_data),
    .slot_valid    (rdbuf_slot_valid),
    .slot_address  (rdbuf_slot_address)
  );

  hai_rsp #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_rsp (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .ready_push_valid    (ready_push_valid),
    .ready_push_entry    (ready_push_entry),
    .entry_length        (entry_length),
    .entry_error         (entry_error),
    .rdbuf_read_valid    (rdbuf_read_valid),
    .rdbuf_read_bank     (rdbuf_read_bank),
    .rdbuf_read_address  (rdbuf_read_address),
    .rdbuf_read_data     (rdbuf_read_data),
    .rdbuf_slot_valid    (rdbuf_slot_valid),
    .rdbuf_slot_address  (rdbuf_slot_address),
    .hdr_rf_ren          (hdr_rf_ren),
    .hdr_rf_raddr        (hdr_rf_raddr),
    .hdr_rf_rdata        (hdr_rf_rdata),
    .sts_rf_ren          (sts_rf_ren),
    .sts_rf_raddr        (sts_rf_raddr),
    .sts_rf_rdata        (sts_rf_rdata),
    .ioa_rsp_valid       (ioa_rsp_valid),
    .ioa_rsp_ready       (ioa_rsp_ready),
    .ioa_rsp_hdr         (ioa_rsp_hdr),
    .ioa_rsp_data        (ioa_rsp_data),
    .rsp_retire_valid    (rsp_retire_valid),
    .rsp_retire_entry    (rsp_retire_entry)
  );

  hai_rf_64x64 u_hdr_rf (
    .clk           (clk),
    .read_enable   (hdr_rf_ren),
    .read_address  (hdr_rf_raddr),
    .read_data     (hdr_rf_rdata),
    .write_enable  (hdr_rf_wen),
    .write_address (hdr_rf_waddr),
    .write_data    (hdr_rf_wdata),
    .write_mask    ('1)
  );

  hai_rf_64x64 u_sts_rf (
    .clk           (clk),
    .read_enable   (sts_rf_ren),
    .read_address  (sts_rf_raddr),
    .read_data     (sts_rf_rdata),
    .write_enable  (sts_rf_wen),
    .write_address (sts_rf_waddr),
    .write_data    (sts_rf_wdata),
    .write_mask    (sts_rf_wmask)
  );

endmodule
